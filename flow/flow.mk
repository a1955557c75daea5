# Implementation flow

FLOW_DIR := build/flow
KEY_DIR := $(FLOW_DIR)/keys
FLOW_THREADS ?= 8
export FLOW_THREADS

DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])' 2>/dev/null)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
CONSTRAINTS := constraints/scd_func.sdc constraints/scd_shift.sdc
FLOW_COMMON := flow/settings.tcl flow/read_design.tcl flow/eco_reserve.tcl flow/macro_columns.tcl $(CONSTRAINTS)

SYNTH_NETLIST := $(FLOW_DIR)/synth/scd.v
FLOORPLAN_DEF := $(FLOW_DIR)/1_floorplan.def
GRID_DEF := $(FLOW_DIR)/2_grid.def
PLACED_DEF := $(FLOW_DIR)/3_place.def
CTS_DEF := $(FLOW_DIR)/4_cts.def
GROUTE_DEF := $(FLOW_DIR)/5_1_groute.def
ROUTED_DEF := $(FLOW_DIR)/5_2_route.def
ECO_DEF := $(FLOW_DIR)/5_3_eco.def
ROUTED_STAGE ?= 5_3_eco
export ROUTED_STAGE
FINAL_DEF := $(FLOW_DIR)/final/scd.def
FINAL_GDS := $(FLOW_DIR)/final/scd.gds
LAYOUT_COMMON := $(FLOW_COMMON) flow/read_corners.tcl flow/read_modes.tcl flow/clock_report.tcl

.PHONY: synth floorplan grid place cts groute route final eco pictures layout-pictures check-flow check-flow-fails route-picture check-floorplan check-floorplan-fails flow-picture flow-early flow-clean FORCE

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DEF)
grid: $(GRID_DEF)
place: $(PLACED_DEF)
cts: $(CTS_DEF)
groute: $(GROUTE_DEF)
route: $(ROUTED_DEF)
final: $(FINAL_GDS)
eco: $(ECO_DEF)

# Rewrite a key only when the content of its inputs changes, so that a fresh
# checkout over a kept build folder reruns nothing.
define content_key
	@mkdir -p $(KEY_DIR)
	@test -n "$(strip $(2))" || { echo "flow: no inputs for $(1)"; exit 1; }
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "flow: $(notdir $(1)) changed"; fi
endef

# A level that lays out another level's synthesized netlist names it in
# SYNTH_FROM, and takes a copy of that synthesis folder in place of
# synthesis, its stages included for the equivalence check.
ifdef SYNTH_FROM
$(KEY_DIR)/synth.key: FORCE
	$(call content_key,$@,$(SYNTH_FROM))
else
$(KEY_DIR)/synth.key: FORCE
	$(call content_key,$@,design.json $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl flow/settings.tcl)
endif

$(KEY_DIR)/floorplan.key: $(SYNTH_NETLIST) FORCE
	$(call content_key,$@,$(SYNTH_NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl)

$(KEY_DIR)/grid.key: $(FLOORPLAN_DEF) FORCE
	$(call content_key,$@,$(FLOORPLAN_DEF) $(FLOW_COMMON) flow/power_grid.tcl)

$(KEY_DIR)/place.key: $(GRID_DEF) FORCE
	$(call content_key,$@,$(GRID_DEF) $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl tools/repair_design.tcl)

$(KEY_DIR)/cts.key: $(PLACED_DEF) FORCE
	$(call content_key,$@,$(PLACED_DEF) $(LAYOUT_COMMON) flow/clock_tree.tcl)

$(KEY_DIR)/groute.key: $(CTS_DEF) FORCE
	$(call content_key,$@,$(CTS_DEF) $(LAYOUT_COMMON) flow/global_route.tcl tools/repair_design.tcl tools/repair_hold.tcl)

$(KEY_DIR)/route.key: $(GROUTE_DEF) FORCE
	$(call content_key,$@,$(GROUTE_DEF) $(LAYOUT_COMMON) flow/detailed_route.tcl tools/wiring_faults.tcl)

$(KEY_DIR)/eco.key: $(ROUTED_DEF) FORCE
	$(call content_key,$@,$(ROUTED_DEF) $(LAYOUT_COMMON) flow/eco.tcl tools/repair_hold_missed.tcl)

$(KEY_DIR)/final.key: $(FLOW_DIR)/$(ROUTED_STAGE).def FORCE
	$(call content_key,$@,$(FLOW_DIR)/$(ROUTED_STAGE).def $(LAYOUT_COMMON) flow/final.tcl flow/stream_gds.py)

ifdef SYNTH_FROM
$(SYNTH_NETLIST): $(KEY_DIR)/synth.key
	@test -f $(SYNTH_FROM) || { echo "flow: no netlist $(SYNTH_FROM)"; exit 1; }
	@test -d $(dir $(SYNTH_FROM))stages || { echo "flow: no synthesis stages beside $(SYNTH_FROM)"; exit 1; }
	@rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(dir $(SYNTH_FROM)). $(@D)/
	python3 scripts/netlist_census.py $@ | tee $(@D)/reports/census.txt
else
$(SYNTH_NETLIST): $(KEY_DIR)/synth.key
	@mkdir -p $(@D)
	$(SYNTHESIZE) $(@D) constraints/scd_func.sdc $(DESIGN_TOP) $(RTL_FILES) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	python3 scripts/netlist_census.py $@ | tee $(@D)/reports/census.txt
endif

$(FLOORPLAN_DEF): $(KEY_DIR)/floorplan.key
	$(PLACE_AND_ROUTE) flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1 || { tail -20 $(FLOW_DIR)/floorplan.log; exit 1; }

$(GRID_DEF): $(KEY_DIR)/grid.key
	$(PLACE_AND_ROUTE) flow/power_grid.tcl > $(FLOW_DIR)/power_grid.log 2>&1 || { tail -20 $(FLOW_DIR)/power_grid.log; exit 1; }

$(PLACED_DEF): $(KEY_DIR)/place.key
	$(PLACE_AND_ROUTE) flow/place.tcl > $(FLOW_DIR)/place.log 2>&1 || { tail -20 $(FLOW_DIR)/place.log; exit 1; }
	python3 scripts/netlist_census.py $(FLOW_DIR)/3_place.v | tee $(FLOW_DIR)/reports/place_census.txt

$(CTS_DEF): $(KEY_DIR)/cts.key
	$(PLACE_AND_ROUTE) flow/clock_tree.tcl > $(FLOW_DIR)/clock_tree.log 2>&1 || { tail -20 $(FLOW_DIR)/clock_tree.log; exit 1; }

$(GROUTE_DEF): $(KEY_DIR)/groute.key
	$(PLACE_AND_ROUTE) flow/global_route.tcl > $(FLOW_DIR)/global_route.log 2>&1 || { tail -20 $(FLOW_DIR)/global_route.log; exit 1; }

$(ROUTED_DEF): $(KEY_DIR)/route.key
	$(PLACE_AND_ROUTE) flow/detailed_route.tcl > $(FLOW_DIR)/detailed_route.log 2>&1 || { tail -20 $(FLOW_DIR)/detailed_route.log; exit 1; }

$(ECO_DEF): $(KEY_DIR)/eco.key
	$(PLACE_AND_ROUTE) flow/eco.tcl > $(FLOW_DIR)/eco.log 2>&1 || { tail -20 $(FLOW_DIR)/eco.log; exit 1; }

$(FINAL_DEF): $(KEY_DIR)/final.key
	$(PLACE_AND_ROUTE) flow/final.tcl > $(FLOW_DIR)/final.log 2>&1 || { tail -20 $(FLOW_DIR)/final.log; exit 1; }

$(FINAL_GDS): $(FINAL_DEF)
	klayout -zz -r flow/stream_gds.py -rd def_file=$(FINAL_DEF) -rd gds_file=$@ > $(FLOW_DIR)/stream_gds.log 2>&1 || { tail -20 $(FLOW_DIR)/stream_gds.log; exit 1; }

# Hold the placed design to the floorplan and scan targets
check-floorplan: $(PLACED_DEF)
	CHECK_DEF=$(PLACED_DEF) openroad -exit -no_init scripts/check_floorplan.tcl

flow-picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(FLOW_DIR)/placed.png PICTURE_RESOLUTION=1.0 \
	    openroad -exit -no_init flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1
	cp $(FLOW_DIR)/placed.png runs/scd_placed.png

# Shipped database of a level
#
# The flow check and the pictures read the final database in LEVEL_DIR, with
# the constraints and settings of the tree that make runs in. A level built on
# another's layout sets LEVEL_DIR and CHECK_DRC_REPORT on the command line, as
# absolute paths when make runs in the speed grade's tree. Never set FLOW_DIR
# for this, because the final stage's rule would then rebuild that database.
LEVEL_DIR ?= $(FLOW_DIR)
LEVEL_DEF = $(LEVEL_DIR)/final/scd.def
CHECK_DRC_REPORT ?= $(FLOW_DIR)/reports/$(if $(filter 5_3_eco,$(ROUTED_STAGE)),eco_drc.rpt,route_drc.rpt)
CHECK_THREADS ?= 4

# Fail on what the shipped database must not have, unless signoff/pending lists it
check-flow: $(LEVEL_DEF)
	@rm -rf $(LEVEL_DIR)/flow_check && mkdir -p $(LEVEL_DIR)/flow_check
	@echo "flow check: reports of $(LEVEL_DIR)/final in $(LEVEL_DIR)/flow_check"
	FLOW_BUILD=$(LEVEL_DIR) FLOW_THREADS=$(CHECK_THREADS) $(PLACE_AND_ROUTE) flow/flow_reports.tcl \
	  > $(LEVEL_DIR)/flow_check/reports.log 2>&1 || { tail -20 $(LEVEL_DIR)/flow_check/reports.log; exit 1; }
	python3 scripts/check_flow.py --reports $(LEVEL_DIR)/flow_check --log $(LEVEL_DIR)/flow_check/reports.log \
	  --drc $(CHECK_DRC_REPORT)

# Show that the flow check fails on reports of a bad route, the router's
# violations among them
BAD_ROUTE := tests/cases/flow_bad_route
check-flow-fails:
	@mkdir -p $(FLOW_DIR)
	@if python3 scripts/check_flow.py --reports $(BAD_ROUTE) --log $(BAD_ROUTE)/reports.log \
	    --drc $(BAD_ROUTE)/route_drc.rpt --pending $(BAD_ROUTE)/pending > $(FLOW_DIR)/check_flow_fails.log; then \
	    cat $(FLOW_DIR)/check_flow_fails.log; echo "check_flow passed a bad route"; exit 1; \
	elif ! grep -q '^FAIL router_drc: 3 faults' $(FLOW_DIR)/check_flow_fails.log; then \
	    cat $(FLOW_DIR)/check_flow_fails.log; echo "check_flow missed the router's violations"; exit 1; \
	else cat $(FLOW_DIR)/check_flow_fails.log; echo "check_flow failed a bad route as it must"; fi

route-picture: $(ROUTED_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ROUTED_DEF) PICTURE_PNG=$(FLOW_DIR)/routed.png PICTURE_RESOLUTION=1.3 \
	    openroad -exit -no_init flow/picture.tcl > $(FLOW_DIR)/route_picture.log 2>&1
	cp $(FLOW_DIR)/routed.png runs/scd_routed.png

flow-early: $(PLACED_DEF)
	signoff run signoff/scd.toml --early $(PLACED_DEF)

flow-clean:
	rm -rf $(FLOW_DIR)

# Show that the check fails on targets the layout does not meet
check-floorplan-fails: $(PLACED_DEF)
	@if CHECK_DEF=$(PLACED_DEF) CHECK_SETTINGS=tests/cases/floorplan_wrong_targets.tcl \
	    openroad -exit -no_init scripts/check_floorplan.tcl; then \
	    echo "check_floorplan passed wrong targets"; exit 1; \
	else echo "check_floorplan failed wrong targets as it must"; fi

# Pictures of the shipped layout for runs/: the whole block, engine slot 2 and
# the power grid from the final DEF in LEVEL_DIR, and the congestion of the
# global route. They are drawn in 64 colours to keep them small. The whole
# block is a picture of the cells blended with one of the routing at 40%, so
# that the cells show through the wires, and fill is hidden. In the base, slot
# 2 starts after the core margin, the 35.1 um west end and two slots of
# 93.51 um; a level with other slots gives its own.
PICTURE_DIR = $(LEVEL_DIR)/pictures
PICTURE_NAME ?= scd
PICTURE_SLOT_LEFT ?= 224.28
PICTURE_SLOT_RIGHT ?= 317.79

layout-pictures: $(LEVEL_DEF)
	@mkdir -p $(PICTURE_DIR)
	@echo "pictures: drawing $(LEVEL_DEF)"
	QT_QPA_PLATFORM=offscreen PICTURE_DIR=$(PICTURE_DIR) PICTURE_ROUTED_DEF=$(LEVEL_DEF) \
	  PICTURE_SLOT_LEFT=$(PICTURE_SLOT_LEFT) PICTURE_SLOT_RIGHT=$(PICTURE_SLOT_RIGHT) \
	  openroad -exit -no_init -threads 4 flow/pictures.tcl > $(PICTURE_DIR)/pictures.log 2>&1 || { tail -20 $(PICTURE_DIR)/pictures.log; exit 1; }
	convert $(PICTURE_DIR)/full_cells.png $(PICTURE_DIR)/full_routing.png \
	  -compose blend -define compose:args=40 -composite \
	  -compose over -draw "$$(cat $(PICTURE_DIR)/macro_labels.mvg)" +dither -colors 64 PNG8:runs/$(PICTURE_NAME)_routed_full.png
	@ls -l runs/$(PICTURE_NAME)_routed_full.png

pictures: layout-pictures $(GROUTE_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DIR=$(PICTURE_DIR) PICTURE_DEF=$(GROUTE_DEF) \
	  openroad -exit -no_init -threads 4 flow/congestion_picture.tcl > $(PICTURE_DIR)/congestion.log 2>&1
	@for picture in scd_slot_2 scd_congestion scd_grid; do \
	  convert $(PICTURE_DIR)/$$picture.png -colors 64 PNG8:runs/$$picture.png; done
	@ls -l runs/*.png
