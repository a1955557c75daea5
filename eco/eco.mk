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
	$(call content_key,$@,$(ECO_FLOW)/patch.tcl $(FLOW_DIR)/final/scd.def $(LAYOUT_COMMON) flow/eco_function.tcl tools/repair_hold_missed.tcl tools/wiring_faults.tcl)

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

# Prove the ECO layout's netlist equal to the patched RTL
.PHONY: check-equiv-eco
check-equiv-eco: $(ECO_FINAL_DEF)
	$(EQUIVALENCE) $(ECO_FLOW)/final/scd.v --scan --design $(ECO_DESIGN) --synthesis $(ECO_DIR)/synth \
	  --work $(ECO_DIR)/checks/equiv

# Testbench of the ECO revision
#
# The patched bench runs every base run with the enable off, and the runs of
# the scaling. The registers run writes CTRL with bit 1 set, which the base
# ignores and the ECO revision takes as the enable, so it is the one run left
# out of the cycle-exact comparison with the base.
ECO_BENCH_DIR := $(ECO_DIR)/bench
ECO_SCALE_RUNS := scale_workload scale_arithmetic scale_edges scale_mid_pass scale_resets
ECO_BENCH_RUNS := $(BENCH_RUNS) $(ECO_SCALE_RUNS)
ECO_COMPARE_RUNS := $(filter-out registers,$(BENCH_RUNS))
$(foreach run,$(ECO_SCALE_RUNS),$(eval BENCH_ARGS_$(run) := +test=$(run)))
ECO_BENCH_FILES = $(ECO_SRC)/tb/scd_model.sv $(ECO_SRC)/tb/scd_tb.sv
ECO_BASE_SRC := $(ECO_DIR)/base_src

.PHONY: eco-bench eco-bench-four-state eco-bench-compare

# Build a two-state bench: $(1) folder, $(2) sources
define eco_verilate
	@mkdir -p $(1)
	@echo "building the bench in $(1)"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique \
	  --top-module $(BENCH_TOP) --Mdir $(1)/obj -o ../bench -j 8 \
	  --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  $(BENCH_MODELS) $(2) > $(1)/build.log 2>&1 || { grep -m 5 '%Error' $(1)/build.log; exit 1; }
endef

# Judge one run's log: $(1) log, $(2) run, $(3) list of failed runs
define eco_verdict
	last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^TRACE ' -e '^ *$$' $(1) | tail -1); \
	if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $(1); then \
	  echo "pass  $(2)  $$(grep '^FIGURE' $(1) | tr '\n' ' ')"; \
	else echo "FAIL  $(2)  see $(1)"; echo $(2) >> $(3); fi
endef

$(ECO_BENCH_DIR)/eco/bench: $(ECO_DESIGN)
	$(call eco_verilate,$(ECO_BENCH_DIR)/eco,$(ECO_RTL) $(ECO_BENCH_FILES))

# Base RTL with the patched bench, for the comparison
$(ECO_BENCH_DIR)/base/bench: $(ECO_DESIGN)
	@rm -rf $(ECO_BASE_SRC) && mkdir -p $(ECO_BASE_SRC)
	cp -r tb design.json $(ECO_BASE_SRC)/
	patch -p1 -s -d $(ECO_BASE_SRC) < eco/bench.patch
	$(call eco_verilate,$(ECO_BENCH_DIR)/base,$(BENCH_RTL) $(ECO_BASE_SRC)/tb/scd_model.sv $(ECO_BASE_SRC)/tb/scd_tb.sv)

eco-bench: $(ECO_BENCH_DIR)/eco/bench
	@rm -f $(ECO_BENCH_DIR)/failed
	@$(foreach run,$(ECO_BENCH_RUNS),\
	  echo "running $(run)"; \
	  $(ECO_BENCH_DIR)/eco/bench $(BENCH_ARGS_$(run)) +period_ns=$(BENCH_PERIOD) > $(ECO_BENCH_DIR)/$(run).log 2>&1; \
	  code=$$?; $(call eco_verdict,$(ECO_BENCH_DIR)/$(run).log,$(run),$(ECO_BENCH_DIR)/failed);)
	@[ ! -f $(ECO_BENCH_DIR)/failed ] || { echo "failed: $$(cat $(ECO_BENCH_DIR)/failed | tr '\n' ' ')"; exit 1; }

eco-bench-four-state: $(ECO_DESIGN)
	$(four_state_required)
	@mkdir -p $(ECO_BENCH_DIR)/four_state
	@rm -f $(ECO_BENCH_DIR)/four_state/failed
	@printf '%s\n' $(BENCH_MODELS) $(ECO_RTL) $(ECO_BENCH_FILES) > $(ECO_BENCH_DIR)/four_state/files.f
	@$(foreach run,$(ECO_BENCH_RUNS),\
	  echo "running $(run) in four states"; \
	  $(call SIMULATE_FOUR_STATE,$(ECO_BENCH_DIR)/four_state/files.f,$(BENCH_TOP),$(BENCH_ARGS_$(run)) +period_ns=$(BENCH_PERIOD)) \
	    > $(ECO_BENCH_DIR)/four_state/$(run).log 2>&1; \
	  code=$$?; $(call eco_verdict,$(ECO_BENCH_DIR)/four_state/$(run).log,$(run),$(ECO_BENCH_DIR)/four_state/failed);)
	@[ ! -f $(ECO_BENCH_DIR)/four_state/failed ] || { echo "failed: $$(cat $(ECO_BENCH_DIR)/four_state/failed | tr '\n' ' ')"; exit 1; }

eco-bench-compare: $(ECO_BENCH_DIR)/eco/bench $(ECO_BENCH_DIR)/base/bench
	printf '%s\n' $(foreach run,$(ECO_COMPARE_RUNS),"$(BENCH_ARGS_$(run))") | \
	  sh eco/compare_traces.sh $(ECO_BENCH_DIR)/base/bench $(ECO_BENCH_DIR)/eco/bench $(ECO_BENCH_DIR)/traces

# Own checks on the ECO layout
ECO_CHECK_DIR := $(ECO_DIR)/checks
.PHONY: checks-eco check-scan-eco check-reset-eco check-clocks-eco check-census-eco

check-scan-eco: $(ECO_FINAL_DEF)
	python3 checks/scan_shift.py $(ECO_FLOW)/final/scd.v --work $(ECO_CHECK_DIR)/scan

check-reset-eco: $(ECO_FINAL_DEF)
	python3 checks/reset_state.py $(ECO_FLOW)/final/scd.v --work $(ECO_CHECK_DIR)/reset

check-clocks-eco: $(ECO_FINAL_DEF)
	$(MAKE) check-clocks CHECK_CLOCK_DB=$(ECO_FLOW)/final/scd.odb CHECK_CLOCK_SPEF=$(ECO_FLOW)/final/scd.spef \
	  CHECK_DIR=$(ECO_CHECK_DIR)

check-census-eco: $(ECO_FINAL_DEF)
	python3 scripts/netlist_census.py $(ECO_FLOW)/final/scd.v

checks-eco: check-scan-eco check-reset-eco check-clocks-eco check-equiv-eco check-census-eco \
            check-power-grid-eco check-power-grid-eco-fails eco-bench eco-bench-four-state eco-bench-compare
