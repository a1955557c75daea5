# Register-file derivative scd_rf
#
# The base revision's RTL, testbench and scripts stay as they are. The RTL and
# bench changes are patches, applied here to a copy under build/rf/src.

RF_DIR := build/rf
RF_SRC := $(RF_DIR)/src
RF_PATCHES := rf/rtl.patch $(wildcard rf/bench.patch)
RF_DESIGN := $(RF_DIR)/design.json
RF_MODELS := $(wildcard sim/fakeram7_*.sv) sim/fakeregfile_128x64.sv

.PHONY: rf-src

rf-src: $(RF_DESIGN)

# Apply the patches to a copy of the base sources
$(KEY_DIR)/rf_src.key: FORCE
	$(call content_key,$@,$(RF_PATCHES) design.json $(RTL_FILES) $(wildcard tb/*.sv) $(wildcard sim/*.sv) eco/eco_design.py)

$(RF_DESIGN): $(KEY_DIR)/rf_src.key
	@rm -rf $(RF_SRC) && mkdir -p $(RF_SRC)
	cp -r rtl tb sim design.json $(RF_SRC)/
	@for patch in $(RF_PATCHES); do echo "applying $$patch"; patch -p1 -s -d $(RF_SRC) < $$patch || exit 1; done
	python3 eco/eco_design.py $(RF_SRC)/design.json $(RF_SRC) > $@

RF_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RF_DESIGN)"))["files"]))' 2>/dev/null)

# Lay out the derivative in a tree of its own (fast/make_tree.py, level rf),
# which holds the patched RTL and synthesizes it. The thread count is pinned,
# so that the layout repeats.
RF_TREE := $(RF_DIR)/tree
RF_TREE_DESIGN := $(RF_DIR)/tree_design.json
RF_FLOW := $(RF_TREE)/build/flow
RF_THREADS ?= 7
RF_MAKE = $(MAKE) -C $(RF_TREE) FLOW_THREADS=$(RF_THREADS) ROUTED_STAGE=5_3_eco \
  CHECK_ROUTED_DEF=build/flow/5_3_eco.def

.PHONY: rf-tree rf-synth rf-floorplan rf-grid rf-place rf-cts rf-groute rf-route rf-final

rf-tree:
	@python3 fast/make_tree.py $(RF_TREE) $(RF_TREE_DESIGN) rf
	@python3 rf/macro_abstract.py $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(RF_TREE)/build/lef/fakeregfile_128x64.lef

rf-synth: rf-tree
	$(RF_MAKE) synth

rf-floorplan rf-grid rf-place rf-cts rf-groute rf-route: rf-synth
	$(RF_MAKE) $(patsubst rf-%,%,$@)

rf-final: rf-synth
	$(RF_MAKE) final

.PHONY: rf-floorplan-checks rf-floorplan-fails rf-placed-checks rf-utilization rf-utilization-fails

RF_CHECK_FLOORPLAN = (cd $(RF_TREE) && CHECK_STAGE=floorplan CHECK_DEF=$(abspath $(1)) openroad -exit -no_init scripts/check_floorplan.tcl)

# Slot arrangement, pins and pin order on the floorplan with its grid, before placement
rf-floorplan-checks: rf-grid $(FINAL_DEF)
	$(call RF_CHECK_FLOORPLAN,$(RF_FLOW)/2_grid.def)
	python3 scripts/pin_order.py $(RF_FLOW)/2_grid.def --base $(FINAL_DEF)

# Show that those checks fail on a bad arrangement: an output buffer 3 um
# closer to the bank, a lane pin over the bank, a reset pin moved down the
# west edge
RF_PLAN_FAILS := $(RF_DIR)/floorplan_fails

rf-floorplan-fails: rf-grid $(FINAL_DEF)
	$(call bad_copy,tests/cases/rf_output_buffer_at_bank.sed,$(RF_FLOW)/2_grid.def,$(RF_PLAN_FAILS)/strip/2_grid.def)
	$(call must_fail,$(RF_PLAN_FAILS)/strip/check.log,^FAIL strips: .*u_output_buffer.u_macro faces 12,$(call RF_CHECK_FLOORPLAN,$(RF_PLAN_FAILS)/strip/2_grid.def))
	$(call bad_copy,tests/cases/rf_lane_pin_over_bank.sed,$(RF_FLOW)/2_grid.def,$(RF_PLAN_FAILS)/pin/2_grid.def)
	$(call must_fail,$(RF_PLAN_FAILS)/pin/check.log,^FAIL pins: .*ldpc_apri\[12\] at 193.00 um outside the channel,$(call RF_CHECK_FLOORPLAN,$(RF_PLAN_FAILS)/pin/2_grid.def))
	$(call bad_copy,tests/cases/pin_moved_on_west_edge.sed,$(RF_FLOW)/2_grid.def,$(RF_PLAN_FAILS)/order/2_grid.def)
	$(call must_fail,$(RF_PLAN_FAILS)/order/check.log,FAIL: west: 1 pins moved,python3 scripts/pin_order.py $(RF_PLAN_FAILS)/order/2_grid.def --base $(FINAL_DEF))

# Starting utilization and die, and its bad input: a die 40 um wider
rf-utilization: rf-place
	python3 scripts/start_utilization.py --settings $(RF_TREE)/flow/settings.tcl --limits signoff/scd_rf.limits.toml \
	  --floorplan $(RF_FLOW)/1_floorplan.def --placed $(RF_FLOW)/3_place.def

rf-utilization-fails: rf-place
	$(call bad_copy,tests/cases/rf_die_wider.sed,$(RF_FLOW)/1_floorplan.def,$(RF_PLAN_FAILS)/utilization/1_floorplan.def)
	$(call must_fail,$(RF_PLAN_FAILS)/utilization/check.log,FAIL: starting utilization,python3 scripts/start_utilization.py --settings $(RF_TREE)/flow/settings.tcl --limits signoff/scd_rf.limits.toml --floorplan $(RF_PLAN_FAILS)/utilization/1_floorplan.def --placed $(RF_FLOW)/3_place.def)

# Floorplan, scan and pin order on the placed design
rf-placed-checks: rf-place rf-utilization rf-utilization-fails $(FINAL_DEF)
	$(RF_MAKE) check-floorplan check-floorplan-fails
	python3 scripts/pin_order.py $(RF_FLOW)/3_place.def --base $(FINAL_DEF)

# Static IR drop at placement, with the macro budgets of the level's limits,
# in the level's tree, and its bad input: register files at a hundred times
# their budget
.PHONY: rf-ir-placement rf-ir-placement-fails
RF_IR_DIR := $(RF_DIR)/ir_placement
RF_IR = (cd $(RF_TREE) && python3 scripts/ir_placement.py --def build/flow/3_place.def --limits $(abspath $(1)) --out $(abspath $(2)))

rf-ir-placement: rf-place
	$(call RF_IR,signoff/scd_rf.limits.toml,$(RF_IR_DIR)/grid)

rf-ir-placement-fails: rf-place
	$(call bad_copy,tests/cases/rf_regfile_budget_high.sed,signoff/scd_rf.limits.toml,$(RF_IR_DIR)/fails/scd_rf.limits.toml)
	$(call must_fail,$(RF_IR_DIR)/fails/check.log,^FAIL: VDD drops,$(call RF_IR,$(RF_IR_DIR)/fails/scd_rf.limits.toml,$(RF_IR_DIR)/fails/grid))

# Views of the derivative, with the base's constraints, and the design
# description that the sign-off command reads (the patched copy, not the
# tree's)
.PHONY: rf-views rf-spare-census rf-checks rf-pictures
rf-views: rf-final $(RF_DESIGN)
	$(RF_MAKE) views-base

# Spare cells by kind and region on the final layout, with the derivative's slots
rf-spare-census: rf-final
	python3 $(RF_TREE)/scripts/spare_census.py $(RF_FLOW)/final/scd.def

# Every own check of the derivative: floorplan, utilization, pins, IR at
# placement, flow, project and spare checks on the final layout, the bench,
# the trace comparison, the proof, and each one's bad inputs
rf-checks: rf-final
	code=0; \
	$(MAKE) rf-floorplan-checks rf-floorplan-fails rf-placed-checks rf-ir-placement rf-ir-placement-fails rf-spare-census || code=1; \
	$(RF_MAKE) check-flow check-flow-fails check-floorplan-final checks-final checks-fails || code=1; \
	$(MAKE) rf-bench rf-bench-compare rf-bench-fails rf-proof rf-proof-fails || code=1; \
	exit $$code

# Pictures of the derivative's final layout for runs/, slot 2 from 165.24 um
rf-pictures: rf-final
	@mkdir -p $(RF_TREE)/runs
	$(RF_MAKE) pictures PICTURE_SLOT_LEFT=165.24 PICTURE_SLOT_RIGHT=238.68
	cp $(RF_TREE)/runs/scd_routed_full.png runs/scd_rf_routed_full.png
	@for picture in slot_2 congestion grid; do cp $(RF_TREE)/runs/scd_$$picture.png runs/scd_rf_$$picture.png; done
	convert runs/scd_rf_routed_full.png -resize 900x -colors 64 PNG8:runs/scd_rf_routed.png

# Density and global-route overflow of each slot, for the run record
.PHONY: rf-slot-report
rf-slot-report: rf-groute
	cd $(RF_TREE) && REPORT_DEF=build/flow/5_1_groute.def REPORT_ROUTE_LOG=build/flow/global_route.log \
	  openroad -exit -no_init scripts/slot_report.tcl > build/flow/reports/slot_report.txt 2>&1 \
	  || { tail -20 build/flow/reports/slot_report.txt; exit 1; }
	@sed -n '/^slot /,$$p' $(RF_FLOW)/reports/slot_report.txt
