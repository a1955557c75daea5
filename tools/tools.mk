# Tool commands of the flow

SYNTHESIZE := gatesyn tools/synth.tcl
PLACE_AND_ROUTE := laypnr -exit
