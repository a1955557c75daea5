# Miter of one engine, scd_eco against the variant

# Read the macros as black boxes and model the library clock gate
read_verilog -sv -lib ../models/fakeram7_128x64.sv ../models/fakeram7_256x32.sv ../models/fakeram7_64x256.sv
read_verilog -sv <<EOT
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(*) if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOT
design -save cells

# Read the variant
read_slang -f gate.f
hierarchy -top scd_engine
proc
flatten
rename scd_engine gate
design -stash gate

# Read scd_eco's RTL
design -load cells
read_slang -f gold.f
hierarchy -top scd_engine
proc
flatten
rename scd_engine gold
design -copy-from gate -as gate gate

# Cut out the macros
#
# Their inputs become compared outputs and their read data inputs shared by
# both engines, so the memories drop out of the proof.
chformal -remove
memory
opt_clean
expose -evert t:fakeram7_*

# Build the miter
miter -equiv -flatten -ignore_gold_x gold gate miter
hierarchy -top miter

# Clock the registers behind the clock gates only when the gate opens
clk2fflogic

# Start both engines from the same state
#
# Do this before any optimization. The AIGER writer would give every register
# without a start value a free start value of its own, and optimization may
# merge the two engines' copies of a register that has none.
setundef -undriven -zero
setundef -init -zero
techmap
opt -fast
aigmap
opt_clean
stat
write_aiger -zinit miter.aig
