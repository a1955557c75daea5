# Tool commands of the flow

SYNTHESIZE := gatesyn tools/synth.tcl
PLACE_AND_ROUTE := laypnr -exit
SIMULATE_FOUR_STATE = poppy sim -f $(1) --top $(2) $(3)
