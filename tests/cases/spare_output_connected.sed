# Hang the inverter output of one spare group on its tie net
s/^\( *- spare_e2_n1_tie_low \)/\1( spare_e2_n1_inv Y ) /
