# Leave the clock of engine 0's pass-state scale flop on its group's tie net
s/ ( spare_e0_n5_flop CLK )//
s/^\( *- spare_e0_n5_tie_low \)/\1( spare_e0_n5_flop CLK ) /
