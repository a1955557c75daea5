# Project checks beside the sign-off command

include tools/checks_tools.mk

CHECK_DIR := build/checks

# Netlists and databases of the flow
#
# The checks judge what the flow has left and never start it, so run the
# flow first. Each path can be set on the make command line.
CHECK_SYNTH_NETLIST ?= build/flow/synth/scd.v
CHECK_PLACED_NETLIST ?= build/flow/3_place.v
CHECK_PLACED_DB ?= build/flow/3_place.odb
CHECK_CHAIN_REPORT ?= build/flow/reports/scan_chains.txt
CHECK_FINAL_NETLIST ?= build/flow/final/scd.v
CHECK_FINAL_DEF ?= build/flow/final/scd.def
CHECK_FINAL_DB ?= build/flow/final/scd.odb
CHECK_FINAL_SPEF ?= build/flow/final/scd.spef

# Timing databases, with parasitics estimated where no SPEF is given
CHECK_CLOCK_DB ?= $(CHECK_FINAL_DB)
CHECK_CLOCK_SPEF ?= $(CHECK_FINAL_SPEF)
CHECK_ROUTED_DB ?= $(CHECK_FINAL_DB)
CHECK_ROUTED_SPEF ?= $(CHECK_FINAL_SPEF)
CHECK_CORNERS := slow fast
CHECK_MODES := func shift

.PHONY: port-hold checks-synth checks-placed checks-final checks-fails \
        check-scan-placed check-scan-final check-scan-fails \
        check-reset-synth check-reset-placed check-reset-final check-reset-fails \
        check-clocks check-clocks-fails check-eco-slack check-eco-slack-preview check-eco-slack-fails \
        check-equiv-synth check-equiv-placed check-equiv-final check-equiv-fails \
        check-census-final check-floorplan-final check-start-utilization

checks-synth: check-reset-synth check-equiv-synth
checks-placed: check-scan-placed check-equiv-placed
checks-final: check-scan-final check-reset-final check-clocks check-eco-slack check-equiv-final \
              check-census-final check-floorplan-final
checks-fails: check-scan-fails check-reset-fails check-clocks-fails check-eco-slack-fails check-equiv-fails

# Make a bad input from a good one by a sed case of tests/cases
# $(1) case, $(2) good input, $(3) bad copy
define bad_copy
	@test -f $(2) || { echo "FAIL: no input $(2) for the case $(1)"; exit 1; }
	@mkdir -p $(dir $(3))
	sed -f $(1) $(2) > $(3)
	@if cmp -s $(2) $(3); then echo "FAIL: the case $(1) changed nothing in $(2)"; exit 1; fi
endef

# Pass only if a check fails, and for the reason named
# $(1) log, $(2) expected failure line, $(3) command
define must_fail
	@mkdir -p $(dir $(1))
	@if $(3) > $(1) 2>&1; then \
	    tail -20 $(1); echo "FAIL: the check passed a bad input"; exit 1; \
	elif grep -q -e '$(2)' $(1); then \
	    grep -e '^FAIL' $(1) | head -5; echo "PASS: the check failed the bad input as it must"; \
	else \
	    tail -20 $(1); echo "FAIL: the check failed, but not with '$(2)'"; exit 1; \
	fi
endef

# Scan shift
check-scan-placed:
	python3 checks/scan_shift.py $(CHECK_PLACED_NETLIST) --chain-report $(CHECK_CHAIN_REPORT) --work $(CHECK_DIR)/scan_placed

check-scan-final:
	python3 checks/scan_shift.py $(CHECK_FINAL_NETLIST) --chain-report $(CHECK_CHAIN_REPORT) --work $(CHECK_DIR)/scan_final

check-scan-fails:
	$(call bad_copy,tests/cases/scan_flop_held_in_capture.sed,$(CHECK_PLACED_NETLIST),$(CHECK_DIR)/scan_fails/scd.v)
	$(call must_fail,$(CHECK_DIR)/scan_fails/check.log,does not shift,python3 checks/scan_shift.py $(CHECK_DIR)/scan_fails/scd.v --work $(CHECK_DIR)/scan_fails)

# Four-state reset
check-reset-synth:
	python3 checks/reset_state.py $(CHECK_SYNTH_NETLIST) --work $(CHECK_DIR)/reset_synth

check-reset-placed:
	python3 checks/reset_state.py $(CHECK_PLACED_NETLIST) --work $(CHECK_DIR)/reset_placed

check-reset-final:
	python3 checks/reset_state.py $(CHECK_FINAL_NETLIST) --work $(CHECK_DIR)/reset_final

check-reset-fails:
	$(call bad_copy,tests/cases/reset_valid_undriven.sed,$(CHECK_SYNTH_NETLIST),$(CHECK_DIR)/reset_fails/scd.v)
	$(call must_fail,$(CHECK_DIR)/reset_fails/check.log,FAIL: det_ext_valid unknown,python3 checks/reset_state.py $(CHECK_DIR)/reset_fails/scd.v --work $(CHECK_DIR)/reset_fails)

# Clock skew and port registers, one session a corner and mode
check-clocks:
	@failed=0; for corner in $(CHECK_CORNERS); do for mode in $(CHECK_MODES); do \
	    log=$(CHECK_DIR)/clocks/$${corner}_$${mode}.log; mkdir -p $(CHECK_DIR)/clocks; \
	    echo "clock check: $$corner $$mode, log in $$log"; \
	    CHECK_DB=$(CHECK_CLOCK_DB) CHECK_SPEF=$(CHECK_CLOCK_SPEF) CHECK_CORNER=$$corner CHECK_MODE=$$mode \
	        $(TIMING_SHELL) checks/clock_skew.tcl > $$log 2>&1 || failed=1; \
	    grep -E '^(PASS|FAIL|clk_|  |Error)' $$log; \
	done; done; \
	if [ $$failed -ne 0 ]; then echo "FAIL: clock checks"; exit 1; fi; echo "PASS: clock checks"

check-clocks-fails:
	@test -f $(CHECK_CLOCK_DB) || { echo "FAIL: no database $(CHECK_CLOCK_DB)"; exit 1; }
	$(call must_fail,$(CHECK_DIR)/clocks_fails/check.log,FAIL: clk_core skew,env CHECK_DB=$(CHECK_CLOCK_DB) CHECK_SPEF=$(CHECK_CLOCK_SPEF) CHECK_CORNER=slow CHECK_MODE=func CHECK_SETTINGS=tests/cases/clock_limits_tight.tcl $(TIMING_SHELL) checks/clock_skew.tcl)

# Slack at the ECO insertion point
check-eco-slack:
	@mkdir -p $(CHECK_DIR)/eco_slack
	@status=0; CHECK_DB=$(CHECK_ROUTED_DB) CHECK_SPEF=$(CHECK_ROUTED_SPEF) $(TIMING_SHELL) checks/eco_slack.tcl \
	    > $(CHECK_DIR)/eco_slack/check.log 2>&1 || status=$$?; \
	    grep -E '^(PASS|FAIL|slack check|Error)' $(CHECK_DIR)/eco_slack/check.log; exit $$status

check-eco-slack-preview:
	@mkdir -p $(CHECK_DIR)/eco_slack_preview
	@status=0; CHECK_DB=$(CHECK_PLACED_DB) CHECK_IDEAL_CLOCKS=1 $(TIMING_SHELL) checks/eco_slack.tcl \
	    > $(CHECK_DIR)/eco_slack_preview/check.log 2>&1 || status=$$?; \
	    grep -E '^(PASS|FAIL|slack check|Error)' $(CHECK_DIR)/eco_slack_preview/check.log; exit $$status

check-eco-slack-fails:
	@test -f $(CHECK_ROUTED_DB) || { echo "FAIL: no database $(CHECK_ROUTED_DB)"; exit 1; }
	$(call must_fail,$(CHECK_DIR)/eco_slack_fails/check.log,below 1000.0 ps,env CHECK_DB=$(CHECK_ROUTED_DB) CHECK_SPEF=$(CHECK_ROUTED_SPEF) CHECK_SETTINGS=tests/cases/eco_slack_goal_unreachable.tcl $(TIMING_SHELL) checks/eco_slack.tcl)

# Equivalence with the RTL
check-equiv-synth:
	$(EQUIVALENCE) $(CHECK_SYNTH_NETLIST) --work $(CHECK_DIR)/equiv_synth

check-equiv-placed:
	$(EQUIVALENCE) $(CHECK_PLACED_NETLIST) --scan --work $(CHECK_DIR)/equiv_placed

check-equiv-final:
	$(EQUIVALENCE) $(CHECK_FINAL_NETLIST) --scan --work $(CHECK_DIR)/equiv_final

check-equiv-fails:
	$(call bad_copy,tests/cases/equivalence_outputs_swapped.sed,$(CHECK_SYNTH_NETLIST),$(CHECK_DIR)/equiv_fails_input/scd.v)
	$(call must_fail,$(CHECK_DIR)/equiv_fails_input/check.log,failing points,$(EQUIVALENCE) $(CHECK_DIR)/equiv_fails_input/scd.v --budget 240 --work $(CHECK_DIR)/equiv_fails)

# Threshold-voltage share and floorplan targets on the final layout
check-census-final:
	@test -f $(CHECK_FINAL_NETLIST) || { echo "FAIL: no netlist $(CHECK_FINAL_NETLIST)"; exit 1; }
	python3 scripts/netlist_census.py $(CHECK_FINAL_NETLIST)

# Judge the routed layout before fill, because the final stage removes the
# pin-room blockages so that the filler can tie every n-well.
CHECK_ROUTED_DEF ?= build/flow/5_3_eco.def

check-floorplan-final:
	@test -f $(CHECK_ROUTED_DEF) || { echo "FAIL: no layout $(CHECK_ROUTED_DEF)"; exit 1; }
	CHECK_DEF=$(CHECK_ROUTED_DEF) openroad -exit -no_init scripts/check_floorplan.tcl

# Starting utilization: the floorplan after the scan swap and the taps, with
# the spare cells of the placed layout
CHECK_FLOORPLAN_DEF ?= build/flow/1_floorplan.def
CHECK_PLACED_DEF ?= build/flow/3_place.def

check-start-utilization:
	python3 scripts/start_utilization.py --floorplan $(CHECK_FLOORPLAN_DEF) --placed $(CHECK_PLACED_DEF)

# Hold at FF in function mode from each input class and to the outputs, on a
# level's whole sign-off layout and its FF parasitics (make port-hold
# PORT_HOLD_LEVEL=scd_rf). It runs in the level's tree, whose settings and
# constraints are the level's own.
PORT_HOLD_LEVEL ?= scd
PORT_HOLD_TREE = $(if $(filter scd scd_eco,$(PORT_HOLD_LEVEL)),.,build/$(patsubst scd_%,%,$(patsubst %_m1,%,$(PORT_HOLD_LEVEL)))/tree)
PORT_HOLD_RUN = $(abspath $(SIGNOFF_DIR)/$(PORT_HOLD_LEVEL))

port-hold:
	@test -f $(PORT_HOLD_RUN)/layout/final.odb || { echo "FAIL: no sign-off layout of $(PORT_HOLD_LEVEL)"; exit 1; }
	cd $(PORT_HOLD_TREE) && PORT_DB=$(PORT_HOLD_RUN)/layout/final.odb PORT_SPEF=$(PORT_HOLD_RUN)/parasitics/FF.spef \
	  PORT_SDC=constraints/scd_func.sdc openroad -no_splash -threads 4 -exit $(abspath checks/port_hold.tcl) \
	  > $(PORT_HOLD_RUN)/port_hold.log 2>&1 || { tail -20 $(PORT_HOLD_RUN)/port_hold.log; exit 1; }
	@grep -q '^all .* ps ' $(PORT_HOLD_RUN)/port_hold.log || { echo "FAIL: no hold figure in $(PORT_HOLD_RUN)/port_hold.log"; exit 1; }
	@grep -v -e '^\[INFO' -e '^\[WARNING' -e '^read ' $(PORT_HOLD_RUN)/port_hold.log
