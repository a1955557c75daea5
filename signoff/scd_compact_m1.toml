# Sausalito-SCD compact derivative after its metal-only ECO: a-priori scaling behind CTRL.SCALE
include = "signoff/scd_compact_m1.limits.toml"
design = "build/compact_m1/design.json"
patience = 3

# The synthesized netlist is the level's own synthesis of the variant RTL, so
# that equiv proves the patched layout equal to it.
[files]
synth = "build/compact_m1/synth/scd.v"
def = "build/compact_m1/flow/final/scd.def"
gds = "build/compact_m1/flow/final/scd.gds"

# A metal-only change on the derivative's final layout: the same cells in the
# same places, fill included, the same pins, outline and clock tree. The used
# spare flops, listed from the change's table of used spares, hang on existing
# clock leaves and are the tree's only new sinks.
[frozen]
start = "build/compact/tree/build/flow/final/scd.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_e0_n10_flop", "spare_e0_n1_flop", "spare_e0_n3_flop", "spare_e0_n4_flop", "spare_e0_n5_flop", "spare_e0_n6_flop", "spare_e0_n8_flop", "spare_e0_n9_flop", "spare_e1_n10_flop", "spare_e1_n1_flop", "spare_e1_n2_flop", "spare_e1_n3_flop", "spare_e1_n4_flop", "spare_e1_n6_flop", "spare_e1_n9_flop", "spare_e2_n1_flop", "spare_e2_n3_flop", "spare_e2_n5_flop", "spare_e2_n7_flop", "spare_e2_n8_flop", "spare_e2_n9_flop", "spare_e3_n10_flop", "spare_e3_n1_flop", "spare_e3_n3_flop", "spare_e3_n6_flop", "spare_e3_n7_flop", "spare_e4_n1_flop", "spare_e4_n3_flop", "spare_e4_n4_flop", "spare_e4_n5_flop", "spare_e5_n2_flop", "spare_e5_n3_flop", "spare_e5_n6_flop", "spare_s_n3_flop", "spare_s_n4_flop", "spare_s_n5_flop", "spare_s_n6_flop"]
reason = "spare flops that the metal-only change made registers; each joins an existing leaf behind the clock gate of the register that it implements"

# The level's own bound: no cell added or moved
[[goal]]
figure = "metal_eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/scd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scd_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# Scan ports are quiet in function and keep a plain core budget there
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register map ignores the byte offset and has no field in these write-data bits"

# Register-port handshake between clk_reg and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request", "u_scheduler.acknowledge", "u_scheduler.ready"]
reason = "request, acknowledge and ready levels of the register-port handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regport.request_kind", "u_regport.request_payload", "u_scheduler.response"]
reason = "command and answer held steady while the synchronized request or acknowledge is high"

# The metal-only change built payload bit 9 in a spare flop, which keeps the
# spare's name in the layout
[[crossing]]
scheme = "qualified"
from = ["spare_s_n3_flop"]
reason = "u_regport.request_payload[9] in a spare flop, held steady with the rest of the payload while the synchronized request is high"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset pin enters its own two-flop synchronizer"

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "lock-up latch where scan chain 11 passes from core flops to register-domain flops"

# Nine registers of engine 0's command delay line match the RTL only in states
# reachable from reset. The derivative lays out the base revision's netlist,
# whose comparison with exactly these listed leaves no point on random cycles.
# The project's equivalence check proves the final netlist equal to the RTL.
[[retimed]]
registers = ["g_engine[0].u_engine.u_lane_control.apply_arm", "g_engine[0].u_engine.u_lane_control.apply_config", "g_engine[0].u_engine.u_lane_control.apply_flush", "g_engine[0].u_engine.u_lane_control.apply_push", "g_engine[0].u_engine.u_lane_control.own_clear", "g_engine[0].u_engine.u_lane_control.own_read", "g_engine[0].u_engine.u_lane_control.stage_valid[2]", "g_engine[0].u_engine.u_lane_control.stage_valid[3]", "g_engine[0].u_engine.u_lane_control.stage_valid[5]"]
reason = "synthesis rebuilt the logic of these registers of engine 0's delay line so that they match the RTL only in states reachable from reset, which a register-by-register comparison cannot follow"
