# Leave the register port's request_payload[9] flop off its chain, with its neighbour's scan input restored
/\\u_regport\.request_payload\[0\]\$_DFFE_PP_ /,/;/s/\.SI([^)]*)/.SI(_012874_)/
/ spare_s_n3_flop /,/;/s/\.SI([^)]*)/.SI(spare_s_n3_tie_low)/
