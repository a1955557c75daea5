# Functional ECO: the revision scd_eco, built on the final scd
#
# The base revision's RTL, testbench and scripts stay as they are. The RTL and
# bench changes are patches, applied here to a copy under build/eco/src.

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_FLOW := $(ECO_DIR)/flow
ECO_SYNTH := $(ECO_DIR)/synth/scd.v
ECO_FINAL_DEF := $(ECO_FLOW)/final/scd.def
ECO_FINAL_GDS := $(ECO_FLOW)/final/scd.gds
ECO_LIBERTY = $(shell python3 -c 'import sys; print(" ".join(sys.argv[1:]))' \
  $(foreach vt,RVT LVT SLVT,$(foreach group,SIMPLE AO OA INVBUF,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib))

.PHONY: eco-src eco-synth eco-patch eco-layout eco-final eco-bench eco-bench-base

eco-src: $(ECO_DESIGN)
eco-synth: $(ECO_SYNTH)
eco-patch: $(ECO_FLOW)/patch.tcl
eco-layout eco-final: $(ECO_FINAL_GDS)

# Apply the patches to a copy of the base sources
$(KEY_DIR)/eco_src.key: FORCE
	$(call content_key,$@,$(ECO_PATCHES) design.json $(RTL_FILES) $(wildcard tb/*.sv) $(wildcard sim/*.sv) eco/eco_design.py)

$(ECO_DESIGN): $(KEY_DIR)/eco_src.key
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb sim design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do echo "applying $$patch"; patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	python3 eco/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) > $@

ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null)

# Synthesize the patched RTL with the base revision's settings, and a bound
# that makes the scaler fit the setup reserve
$(KEY_DIR)/eco_synth.key: $(ECO_DESIGN) FORCE
	$(call content_key,$@,$(ECO_DESIGN) $(ECO_RTL) $(CONSTRAINTS) eco/synth_scaler.sdc tools/synth.tcl flow/settings.tcl)

$(ECO_SYNTH): $(KEY_DIR)/eco_synth.key
	@mkdir -p $(@D)
	cat constraints/scd_func.sdc eco/synth_scaler.sdc > $(@D)/synth.sdc
	$(SYNTHESIZE) $(@D) $(@D)/synth.sdc $(DESIGN_TOP) $(ECO_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	python3 scripts/netlist_census.py $@ | tee $(@D)/reports/census.txt

# Find the changed logic and write it as a patch of the final database
#
# The kept net apri_effective of each engine takes the place of the second
# a-priori register's output, so the logic behind it stays as routed.
ECO_SUBSTITUTE := apri_effective=apri_second

$(KEY_DIR)/eco_patch.key: $(ECO_SYNTH) $(FINAL_DEF) FORCE
	$(call content_key,$@,$(ECO_SYNTH) $(FLOW_DIR)/final/scd.v scripts/eco_patch.py)

$(ECO_FLOW)/patch.tcl: $(KEY_DIR)/eco_patch.key
	@mkdir -p $(ECO_FLOW)/reports
	python3 scripts/eco_patch.py --base $(FLOW_DIR)/final/scd.v --new $(ECO_SYNTH) --liberty $(ECO_LIBERTY) \
	  --substitute $(ECO_SUBSTITUTE) --work $(ECO_FLOW)/proof --out $@ --report $(ECO_FLOW)/reports/patch.txt

# Carry the patch into the database, route it and fill
$(KEY_DIR)/eco_layout.key: $(ECO_FLOW)/patch.tcl FORCE
	$(call content_key,$@,$(ECO_FLOW)/patch.tcl $(FLOW_DIR)/final/scd.def $(LAYOUT_COMMON) flow/eco_function.tcl)

$(ECO_FINAL_DEF): $(KEY_DIR)/eco_layout.key
	FLOW_BUILD=$(ECO_FLOW) $(PLACE_AND_ROUTE) flow/eco_function.tcl > $(ECO_FLOW)/eco.log 2>&1 || { tail -20 $(ECO_FLOW)/eco.log; exit 1; }
	@cat $(ECO_FLOW)/reports/eco_summary.txt

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF)
	klayout -zz -r flow/stream_gds.py -rd def_file=$(ECO_FINAL_DEF) -rd gds_file=$@ > $(ECO_FLOW)/stream_gds.log 2>&1 || { tail -20 $(ECO_FLOW)/stream_gds.log; exit 1; }

# Hold the ECO's power grid to the base revision's
.PHONY: check-power-grid-eco check-power-grid-eco-fails
check-power-grid-eco: $(ECO_FINAL_DEF)
	python3 scripts/check_power_grid.py $(FINAL_DEF) $(ECO_FINAL_DEF)

check-power-grid-eco-fails: $(ECO_FINAL_DEF)
	$(call bad_copy,tests/cases/power_grid_strap_removed.sed,$(ECO_FINAL_DEF),$(ECO_DIR)/checks/power_grid_fails/scd.def)
	$(call must_fail,$(ECO_DIR)/checks/power_grid_fails/check.log,FAIL: the power grid changed,python3 scripts/check_power_grid.py $(FINAL_DEF) $(ECO_DIR)/checks/power_grid_fails/scd.def)
