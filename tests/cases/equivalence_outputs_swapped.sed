# Swap the drivers of two detector extrinsic bits at the port
s/\([^.]\)det_ext\[0\]/\1det_ext_swapped/g
s/\([^.]\)det_ext\[1\]/\1det_ext[0]/g
s/\([^.]\)det_ext_swapped/\1det_ext[1]/g
