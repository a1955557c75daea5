# Top-level testbench runs

BENCH_DIR := build/bench
BENCH_TOP := scd_tb
BENCH_PERIOD := 0.833
BENCH_RTL := $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))
BENCH_MODELS := $(wildcard sim/fakeram7_*.sv) \
                $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_FILES := tb/scd_model.sv tb/scd_tb.sv

# Runs and their plusargs
BENCH_RUNS := workload arithmetic framing seeds reset_core reset_reg reset_both reset_sweep registers \
              counters mixed_1 mixed_2
$(foreach run,$(filter-out mixed_%,$(BENCH_RUNS)),$(eval BENCH_ARGS_$(run) := +test=$(run)))
BENCH_ARGS_mixed_1 := +test=mixed +seed=1
BENCH_ARGS_mixed_2 := +test=mixed +seed=2

RUN ?= $(BENCH_RUNS)

# A run passes when its last line is BENCH PASS and nothing failed on the way
bench_verdict = last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$$' $(1) | tail -1); \
  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $(1); then \
    echo "pass  $(2)  $$(grep '^FIGURE' $(1) | tr '\n' ' ')"; \
  else \
    echo "FAIL  $(2)  see $(1)"; echo $(2) >> $(BENCH_DIR)/failed; \
  fi

.PHONY: bench bench-four-state bench-four-state-fails bench-plusargs

bench-plusargs:
	@$(foreach run,$(BENCH_RUNS),echo '"$(BENCH_ARGS_$(run))"';)

# Two-state build, then every run
$(BENCH_DIR)/verilator/bench: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) tests/bench.mk
	@mkdir -p $(BENCH_DIR)/verilator
	@echo "building the bench"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique \
	  --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/verilator/obj -o ../bench -j 8 \
	  --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/verilator/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(BENCH_DIR)/verilator/build.log; exit 1; }

bench: $(BENCH_DIR)/verilator/bench
	@rm -f $(BENCH_DIR)/failed
	@$(foreach run,$(RUN),\
	  echo "running $(run)"; \
	  start=$$(date +%s%N); \
	  $(BENCH_DIR)/verilator/bench $(BENCH_ARGS_$(run)) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$(run).log 2>&1; \
	  code=$$?; echo "$(run) took $$((($$(date +%s%N) - start) / 1000000)) ms"; \
	  $(call bench_verdict,$(BENCH_DIR)/$(run).log,$(run));)
	@[ ! -f $(BENCH_DIR)/failed ] || { echo "failed: $$(cat $(BENCH_DIR)/failed | tr '\n' ' ')"; exit 1; }

# Stop a four-state target when no four-state simulator is configured
#
# The setting is tested in make. Its text holds $(1) to $(3), which a shell
# test would run as commands.
four_state_required = $(if $(strip $(value SIMULATE_FOUR_STATE)),,$(error no four-state simulator is configured))

# Four-state runs. SIMULATE_FOUR_STATE comes from the tool settings and is
# called with the file list, the top and the plusargs.
bench-four-state:
	$(four_state_required)
	@mkdir -p $(BENCH_DIR)/four_state
	@rm -f $(BENCH_DIR)/failed
	@printf '%s\n' $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/four_state/files.f
	@$(foreach run,$(RUN),\
	  echo "running $(run) in four states"; \
	  start=$$(date +%s%N); \
	  $(call SIMULATE_FOUR_STATE,$(BENCH_DIR)/four_state/files.f,$(BENCH_TOP),$(BENCH_ARGS_$(run)) +period_ns=$(BENCH_PERIOD)) \
	    > $(BENCH_DIR)/four_state/$(run).log 2>&1; \
	  code=$$?; echo "$(run) took $$((($$(date +%s%N) - start) / 1000000)) ms"; \
	  $(call bench_verdict,$(BENCH_DIR)/four_state/$(run).log,$(run));)
	@[ ! -f $(BENCH_DIR)/failed ] || { echo "failed: $$(cat $(BENCH_DIR)/failed | tr '\n' ' ')"; exit 1; }

# Show that a four-state run fails on a control flop without reset
FOUR_STATE_CASE := tests/cases/output_valid_without_reset.sed
FOUR_STATE_CASE_DIR := $(BENCH_DIR)/four_state_fails

bench-four-state-fails:
	$(four_state_required)
	@rm -rf $(FOUR_STATE_CASE_DIR) && mkdir -p $(FOUR_STATE_CASE_DIR)/rtl
	@cp $(BENCH_RTL) $(FOUR_STATE_CASE_DIR)/rtl/
	sed -f $(FOUR_STATE_CASE) rtl/scd_output_reorder.sv > $(FOUR_STATE_CASE_DIR)/rtl/scd_output_reorder.sv
	@if cmp -s rtl/scd_output_reorder.sv $(FOUR_STATE_CASE_DIR)/rtl/scd_output_reorder.sv; then \
	    echo "FAIL: $(FOUR_STATE_CASE) changed nothing"; exit 1; fi
	@printf '%s\n' $(BENCH_MODELS) $(addprefix $(FOUR_STATE_CASE_DIR)/,$(BENCH_RTL)) $(BENCH_FILES) > $(FOUR_STATE_CASE_DIR)/files.f
	@echo "running reset_both in four states without the output valid reset"
	@if $(call SIMULATE_FOUR_STATE,$(FOUR_STATE_CASE_DIR)/files.f,$(BENCH_TOP),+test=reset_both +period_ns=$(BENCH_PERIOD)) \
	    > $(FOUR_STATE_CASE_DIR)/reset_both.log 2>&1 && grep -q '^BENCH PASS' $(FOUR_STATE_CASE_DIR)/reset_both.log; then \
	    echo "FAIL: the four-state run passed a design with an unknown output valid"; exit 1; \
	elif grep -q 'got valid [01x]/x' $(FOUR_STATE_CASE_DIR)/reset_both.log; then \
	    grep -m 3 'got valid [01x]/x' $(FOUR_STATE_CASE_DIR)/reset_both.log; \
	    echo "PASS: the four-state run failed the bad input as it must"; \
	else \
	    tail -5 $(FOUR_STATE_CASE_DIR)/reset_both.log; echo "FAIL: the run failed, but not on an unknown valid"; exit 1; \
	fi
