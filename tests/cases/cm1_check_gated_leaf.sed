# Move engine 0's stage_scale[3] flop onto a leaf behind the engine's datapath clock gate
s/ ( spare_e0_n4_flop CLK )//
s/^\( *- clknet_leaf_13__017147_ \)/\1( spare_e0_n4_flop CLK ) /
