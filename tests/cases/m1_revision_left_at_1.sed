# Leave the revision field of ID at the speed grade's value
s/{16'h5CD0, 8'd3, 8'(ENGINES)}/{16'h5CD0, 8'd1, 8'(ENGINES)}/
