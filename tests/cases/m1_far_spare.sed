# Map the last gate of lane 0's bit 5 onto a free spare of the east slot
s/spare_e0_n4_xnor2_0/spare_e5_n2_xnor2_1/g
