# Move engine 0's payload_scale flop onto a leaf behind the engine's datapath clock gate
/spare_e0_n4_flop (/s/\.CLK([^)]*)/.CLK(clknet_leaf_13__017148_)/
