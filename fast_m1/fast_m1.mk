# Metal-only ECO scd_fast_m1 of the speed grade

M1_DIR := build/fast_m1
M1_SRC := $(M1_DIR)/src
M1_PATCHES := fast_m1/rtl.patch fast_m1/bench.patch
M1_DESIGN := $(M1_DIR)/design.json
M1_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(M1_DESIGN)"))["files"]))' 2>/dev/null)
M1_BENCH_FILES = $(M1_SRC)/tb/scd_model.sv $(M1_SRC)/tb/scd_tb.sv
M1_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(M1_DESIGN)"))["clocks"][0]["period_ns"])' 2>/dev/null)
M1_BENCH_DIR := $(M1_DIR)/bench
M1_COMPARE_DIR := $(M1_DIR)/compare

.PHONY: m1-src m1-bench m1-bench-two-state m1-bench-four-state m1-bench-compare m1-bench-compare-fails

m1-src: $(M1_DESIGN)

# Apply the patches to a copy of the sources, with the key in the level's own folder
$(M1_DIR)/keys/src.key: KEY_DIR := $(M1_DIR)/keys
$(M1_DIR)/keys/src.key: FORCE
	$(call content_key,$@,$(M1_PATCHES) design.json $(RTL_FILES) $(wildcard tb/*.sv) fast/make_tree.py fast_m1/m1_design.py)

$(M1_DESIGN): $(M1_DIR)/keys/src.key
	@rm -rf $(M1_SRC) && mkdir -p $(M1_SRC)
	cp -r rtl tb $(M1_SRC)/
	@for patch in $(M1_PATCHES); do echo "applying $$patch"; patch -p1 -s -d $(M1_SRC) < $$patch || exit 1; done
	python3 fast_m1/m1_design.py design.json $(M1_SRC) > $@.new
	@mv $@.new $@

# Build a two-state bench: $(1) folder, $(2) RTL
define m1_verilate
	@mkdir -p $(1)
	@echo "building the two-state bench in $(1)"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique \
	  --top-module $(BENCH_TOP) --Mdir $(1)/obj -o ../bench -j 4 \
	  --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  $(BENCH_MODELS) $(2) $(M1_BENCH_FILES) > $(1)/build.log 2>&1 || { grep -m 5 '%Error' $(1)/build.log; exit 1; }
endef

# The speed grade's RTL and the patched RTL, each with the patched bench
$(M1_BENCH_DIR)/fast/bench: $(M1_DESIGN) $(BENCH_MODELS)
	$(call m1_verilate,$(M1_BENCH_DIR)/fast,$(RTL_FILES))

$(M1_BENCH_DIR)/m1/bench: $(M1_DESIGN) $(BENCH_MODELS)
	$(call m1_verilate,$(M1_BENCH_DIR)/m1,$(M1_RTL))

# Four-state file lists of the same pairs
define m1_four_state_lists
	@$(if $(value SIMULATE_FOUR_STATE),true,echo "FAIL: no four-state simulator is configured"; exit 1)
	@mkdir -p $(M1_BENCH_DIR)/four_state
	@printf '%s\n' $(BENCH_MODELS) $(RTL_FILES) $(M1_BENCH_FILES) > $(M1_BENCH_DIR)/four_state/fast.f
	@printf '%s\n' $(BENCH_MODELS) $(M1_RTL) $(M1_BENCH_FILES) > $(M1_BENCH_DIR)/four_state/m1.f
endef

# One run of a revision: $(1) fast or m1, $(2) plusargs
m1_two_state = $(M1_BENCH_DIR)/$(1)/bench $(2)
m1_four_state = $(call SIMULATE_FOUR_STATE,$(M1_BENCH_DIR)/four_state/$(1).f,$(BENCH_TOP),$(2))

# Stop at a design description without the clock period, which would leave
# the bench at its own default.
define m1_check_period
	@[ -n "$(M1_PERIOD)" ] || { echo "FAIL: no clk_core period in $(M1_DESIGN)"; exit 1; }
endef

# Judge one run's log: $(1) log, $(2) run, $(3) list of failed runs
define m1_verdict
	last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^TRACE ' -e '^ *$$' $(1) | tail -1); \
	if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $(1); then \
	  echo "pass  $(2)  $$(grep '^FIGURE' $(1) | tr '\n' ' ')"; \
	else echo "FAIL  $(2)  see $(1)"; echo $(2) >> $(3); fi
endef

# Every run of a simulator on the patched RTL: $(1) simulator, $(2) folder, $(3) its name
define m1_bench_runs
	@mkdir -p $(2)
	@rm -f $(2)/failed
	@$(foreach run,$(BENCH_RUNS),\
	  echo "running $(run) in $(3)"; \
	  start=$$(date +%s%N); \
	  $(call $(1),m1,$(BENCH_ARGS_$(run)) +period_ns=$(M1_PERIOD)) > $(2)/$(run).log 2>&1; \
	  code=$$?; echo "$(run) took $$((($$(date +%s%N) - start) / 1000000)) ms"; \
	  $(call m1_verdict,$(2)/$(run).log,$(run),$(2)/failed);)
	@[ ! -f $(2)/failed ] || { echo "failed in $(3): $$(cat $(2)/failed | tr '\n' ' ')"; exit 1; }
endef

# Testbench of scd_fast_m1
m1-bench: m1-bench-two-state m1-bench-four-state

m1-bench-two-state: $(M1_BENCH_DIR)/m1/bench
	$(m1_check_period)
	$(call m1_bench_runs,m1_two_state,$(M1_BENCH_DIR)/two_state,two states)

m1-bench-four-state: $(M1_DESIGN)
	$(m1_four_state_lists)
	$(m1_check_period)
	$(call m1_bench_runs,m1_four_state,$(M1_BENCH_DIR)/four_state,four states)

# Trace one run on both revisions side by side and compare the traces:
# $(1) simulator, $(2) folder, $(3) its name, $(4) run
define m1_compare_run
	echo "comparing $(4) in $(3)"; \
	$(call $(1),fast,$(BENCH_ARGS_$(4)) +revision=1 +trace +period_ns=$(M1_PERIOD)) > $(2)/$(4).fast.log 2>&1 & \
	$(call $(1),m1,$(BENCH_ARGS_$(4)) +trace +period_ns=$(M1_PERIOD)) > $(2)/$(4).m1.log 2>&1; \
	wait; \
	python3 fast_m1/compare_traces.py --run $(4) --fast $(2)/$(4).fast.log --m1 $(2)/$(4).m1.log \
	  --counts $(2)/$(4).counts || echo "$(4) in $(3)" >> $(M1_COMPARE_DIR)/failed;
endef

# Cycle-exact comparison with the speed grade, every run in both simulators
m1-bench-compare: $(M1_BENCH_DIR)/fast/bench $(M1_BENCH_DIR)/m1/bench
	$(m1_four_state_lists)
	$(m1_check_period)
	@rm -rf $(M1_COMPARE_DIR) && mkdir -p $(M1_COMPARE_DIR)/two_state $(M1_COMPARE_DIR)/four_state
	@$(foreach run,$(BENCH_RUNS),$(call m1_compare_run,m1_two_state,$(M1_COMPARE_DIR)/two_state,two states,$(run)))
	@$(foreach run,$(BENCH_RUNS),$(call m1_compare_run,m1_four_state,$(M1_COMPARE_DIR)/four_state,four states,$(run)))
	@[ ! -f $(M1_COMPARE_DIR)/failed ] || { echo "differing runs: $$(paste -s -d, $(M1_COMPARE_DIR)/failed)"; exit 1; }
	@python3 fast_m1/compare_traces.py --total \
	  $(foreach folder,two_state four_state,$(foreach run,$(BENCH_RUNS),$(M1_COMPARE_DIR)/$(folder)/$(run).counts))
	@echo "every run matches scd_fast in both simulators"

# Show that the comparison rejects a bad copy of the patched RTL, traced in
# four states, where the bench builds in seconds
M1_FAIL_DIR := $(M1_DIR)/compare_fails
m1_case_dir = $(M1_FAIL_DIR)/$(basename $(notdir $(1)))

# Compare one bad case: $(1) case, $(2) file of rtl/, $(3) run, $(4) expected line, $(5) what it breaks
define m1_compare_case
	@mkdir -p $(call m1_case_dir,$(1))
	sed -f $(1) $(M1_SRC)/rtl/$(2) > $(call m1_case_dir,$(1))/$(2)
	@if cmp -s $(M1_SRC)/rtl/$(2) $(call m1_case_dir,$(1))/$(2); then echo "FAIL: $(1) changed nothing"; exit 1; fi
	@printf '%s\n' $(BENCH_MODELS) $(patsubst $(M1_SRC)/rtl/$(2),$(call m1_case_dir,$(1))/$(2),$(M1_RTL)) \
	  $(M1_BENCH_FILES) > $(call m1_case_dir,$(1))/bad.f
	@echo "comparing $(3) with $(5)"
	@$(call m1_four_state,fast,$(BENCH_ARGS_$(3)) +revision=1 +trace +period_ns=$(M1_PERIOD)) \
	  > $(call m1_case_dir,$(1))/fast.log 2>&1 & \
	$(call SIMULATE_FOUR_STATE,$(call m1_case_dir,$(1))/bad.f,$(BENCH_TOP),$(BENCH_ARGS_$(3)) +trace +period_ns=$(M1_PERIOD)) \
	  > $(call m1_case_dir,$(1))/bad.log 2>&1; \
	wait
	@if python3 fast_m1/compare_traces.py --run $(3) --fast $(call m1_case_dir,$(1))/fast.log \
	    --m1 $(call m1_case_dir,$(1))/bad.log --counts $(call m1_case_dir,$(1))/counts > $(call m1_case_dir,$(1))/compare.log 2>&1; then \
	    tail -5 $(call m1_case_dir,$(1))/compare.log; echo "FAIL: the comparison passed $(1)"; exit 1; \
	elif grep -q '$(4)' $(call m1_case_dir,$(1))/compare.log; then \
	    grep -m 3 '$(4)' $(call m1_case_dir,$(1))/compare.log; echo "PASS: the comparison failed $(1) as it must"; \
	else \
	    tail -5 $(call m1_case_dir,$(1))/compare.log; echo "FAIL: the comparison failed $(1), but not on $(5)"; exit 1; \
	fi
endef

m1-bench-compare-fails: $(M1_DESIGN)
	$(m1_four_state_lists)
	$(m1_check_period)
	@rm -rf $(M1_FAIL_DIR)
	$(call m1_compare_case,tests/cases/m1_lane_not_negated.sed,scd.sv,workload,^FAIL  workload  cycle [0-9]*: det_ext lane 2 ,lane 2 of det_ext not negated)
	$(call m1_compare_case,tests/cases/m1_revision_left_at_1.sed,scd_regport.sv,registers,^FAIL  registers  register cycle [0-9]*: ID read ,the revision field left at 1)
