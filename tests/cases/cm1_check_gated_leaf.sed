# Move engine 0's payload_scale flop onto a leaf behind the engine's datapath clock gate
s/ ( spare_e0_n4_flop CLK )//
s/^\( *- clknet_leaf_13__017148_ \)/\1( spare_e0_n4_flop CLK ) /
