# Leave the spare flop of the register port's payload bit 9 out of the crossings
s/^from = \["spare_s_n3_flop"\]/from = []/
