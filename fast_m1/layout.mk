# Layout of scd_fast_m1, the speed grade's metal-only ECO

M1_DIR ?= build/fast_m1
M1_DESIGN ?= $(M1_DIR)/design.json
M1_SYNTH := $(M1_DIR)/synth/scd.v
M1_FLOW := $(M1_DIR)/flow
M1_BASE := $(FAST_FLOW)/final
M1_PATCH := $(M1_FLOW)/patch.tcl
M1_FINAL_DEF := $(M1_FLOW)/final/scd.def
M1_FINAL_GDS := $(M1_FLOW)/final/scd.gds
M1_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(M1_DESIGN)"))["files"]))' 2>/dev/null)

.PHONY: m1-synth m1-patch m1-layout check-equiv-m1

m1-synth: $(M1_SYNTH)
m1-patch: $(M1_PATCH)
m1-layout: $(M1_FINAL_GDS)

# Synthesize the patched RTL in the speed grade's tree, with its settings and
# constraints
$(KEY_DIR)/m1_synth.key: $(M1_DESIGN) fast-tree FORCE
	$(call content_key,$@,$(M1_DESIGN) $(M1_RTL) $(addprefix $(FAST_TREE)/,constraints/scd_func.sdc tools/synth.tcl flow/settings.tcl))

$(M1_SYNTH): $(KEY_DIR)/m1_synth.key
	@mkdir -p $(@D)
	(cd $(FAST_TREE) && FLOW_THREADS=$(FAST_THREADS) $(SYNTHESIZE) $(abspath $(@D)) constraints/scd_func.sdc $(DESIGN_TOP) \
	  $(abspath $(M1_RTL))) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	python3 scripts/netlist_census.py $@ | tee $(@D)/reports/census.txt

# Map the change onto the spare cells of the speed grade's final layout
$(KEY_DIR)/m1_patch.key: $(M1_SYNTH) fast-final FORCE
	$(call content_key,$@,$(M1_SYNTH) $(M1_BASE)/scd.v $(M1_BASE)/scd.def fast_m1/metal_eco.py scripts/eco_patch.py)

$(M1_PATCH): $(KEY_DIR)/m1_patch.key
	@mkdir -p $(M1_FLOW)/reports
	python3 fast_m1/metal_eco.py --netlist $(M1_BASE)/scd.v --def $(M1_BASE)/scd.def --new $(M1_SYNTH) \
	  --liberty $(ECO_LIBERTY) --out $@ --report $(M1_FLOW)/reports/patch.txt --work $(M1_FLOW)/proof

# Connect and route the spares, with every cell locked
$(KEY_DIR)/m1_layout.key: $(M1_PATCH) fast-tree FORCE
	$(call content_key,$@,$(M1_PATCH) $(M1_BASE)/scd.def flow/metal_eco.tcl \
	  $(addprefix $(FAST_TREE)/,$(LAYOUT_COMMON) tools/wiring_faults.tcl))

$(M1_FINAL_DEF): $(KEY_DIR)/m1_layout.key
	@mkdir -p $(M1_FLOW)
	(cd $(FAST_TREE) && FLOW_THREADS=$(FAST_THREADS) FLOW_BUILD=$(abspath $(M1_FLOW)) M1_BASE=$(abspath $(M1_BASE)) \
	  M1_PATCH=$(abspath $(M1_PATCH)) $(PLACE_AND_ROUTE) $(abspath flow/metal_eco.tcl)) \
	  > $(M1_FLOW)/eco.log 2>&1 || { tail -20 $(M1_FLOW)/eco.log; exit 1; }
	@cat $(M1_FLOW)/reports/m1_summary.txt

$(M1_FINAL_GDS): $(M1_FINAL_DEF)
	klayout -zz -r flow/stream_gds.py -rd def_file=$(M1_FINAL_DEF) -rd gds_file=$@ > $(M1_FLOW)/stream_gds.log 2>&1 || { tail -20 $(M1_FLOW)/stream_gds.log; exit 1; }

# Prove the layout's netlist equal to the patched RTL
check-equiv-m1: $(M1_FINAL_DEF)
	$(EQUIVALENCE) $(M1_FLOW)/final/scd.v --scan --design $(M1_DESIGN) --synthesis $(M1_DIR)/synth \
	  --work $(M1_DIR)/checks/equiv

# Own checks on the metal-only ECO's layout
#
# They run in the speed grade's tree, with its constraints, on the level's
# final database. The scan chains are the speed grade's.
M1_CHECKS := CHECK_FINAL_NETLIST=$(abspath $(M1_FLOW))/final/scd.v CHECK_FINAL_DEF=$(abspath $(M1_FLOW))/final/scd.def \
  CHECK_FINAL_DB=$(abspath $(M1_FLOW))/final/scd.odb CHECK_FINAL_SPEF=$(abspath $(M1_FLOW))/final/scd.spef \
  CHECK_DIR=$(abspath $(M1_DIR))/checks

.PHONY: m1-checks m1-check-flow m1-spare-census m1-layout-fails

m1-check-flow: $(M1_FINAL_DEF)
	$(FAST_MAKE) check-flow LEVEL_DIR=$(abspath $(M1_FLOW)) CHECK_DRC_REPORT=$(abspath $(M1_FLOW))/reports/m1_route_drc.rpt

m1-spare-census: $(M1_FINAL_DEF)
	python3 scripts/spare_census.py --used $(M1_FINAL_DEF)

# Show that the stage refuses a change mapped onto a spare of another slot
M1_FAILS_DIR := $(M1_DIR)/layout_fails

m1-layout-fails: $(M1_FINAL_DEF)
	$(call bad_copy,tests/cases/m1_far_spare.sed,$(M1_PATCH),$(M1_FAILS_DIR)/patch.tcl)
	$(call must_fail,$(abspath $(M1_FAILS_DIR))/eco.log,m1: .*setup of the changed paths,cd $(FAST_TREE) && FLOW_THREADS=$(FAST_THREADS) FLOW_BUILD=$(abspath $(M1_FAILS_DIR)) M1_BASE=$(abspath $(M1_BASE)) M1_PATCH=$(abspath $(M1_FAILS_DIR))/patch.tcl $(PLACE_AND_ROUTE) $(abspath flow/metal_eco.tcl))
	@test ! -e $(M1_FAILS_DIR)/final/scd.def || { echo "FAIL: the refused layout was saved as final"; exit 1; }

m1-checks: $(M1_FINAL_DEF)
	code=0; \
	$(MAKE) m1-check-flow m1-spare-census check-equiv-m1 m1-layout-fails || code=1; \
	$(FAST_MAKE) check-scan-final check-reset-final check-clocks check-eco-slack check-census-final $(M1_CHECKS) || code=1; \
	$(MAKE) m1-bench m1-bench-compare m1-bench-compare-fails || code=1; \
	exit $$code
