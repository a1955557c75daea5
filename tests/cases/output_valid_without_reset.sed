# Take the reset off the detector-side output valid register of every engine
/^ *det_ext_valid <= 1'b0;$/d
