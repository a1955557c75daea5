# Remove the first M5 strap segment of the supply grid
0,/^ *NEW M5 [0-9]* + SHAPE STRIPE/{/^ *NEW M5 [0-9]* + SHAPE STRIPE/d}
