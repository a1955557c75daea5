# Hold one flop of a chain in capture by tying its scan enable low
/\\g_engine\[2\]\.u_engine\.apri_second\[3\]\$_DFF_P_ /,/;/s/\.SE([^)]*)/.SE(1'b0)/
