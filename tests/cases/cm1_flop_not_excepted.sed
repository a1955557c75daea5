s/"spare_e0_n1_flop", //
