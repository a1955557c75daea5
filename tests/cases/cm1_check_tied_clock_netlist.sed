# Leave the clock of engine 0's pass-state scale flop on its group's tie net
/ spare_e0_n5_flop /,/;/s/\.CLK([^)]*)/.CLK(spare_e0_n5_tie_low)/
