# Own checks of scd_compact_m1

# Inputs of the checks
#
# The stage's final database is judged with the derivative's settings,
# constraints and stitch report, and with the stage's table of used spares.
CM1_CHECK_DIR := $(CM1_DIR)/checks
CM1_FINAL_NETLIST := $(CM1_FLOW)/final/scd.v
CM1_USED := $(CM1_FLOW)/reports/spares_used.tsv
CM1_CHAIN_REPORT := $(COMPACT_FLOW)/reports/scan_chains.txt
CM1_CENSUS := python3 scripts/spare_census.py --settings $(COMPACT_TREE)/flow/settings.tcl \
  --used-table $(CM1_USED) --reference $(CM1_SYNTH)
CM1_SCAN := python3 checks/scan_shift.py --chain-report $(CM1_CHAIN_REPORT) --insertions $(CM1_USED)

# Flow check on a netlist, $(1), and the ECO-point check with a settings
# file, $(1), each in the derivative's tree
CM1_FLOW_CHECK = (cd $(COMPACT_TREE) && python3 $(abspath scripts/check_flow.py) \
  --reports $(abspath $(CM1_FLOW))/flow_check --log $(abspath $(CM1_FLOW))/flow_check/reports.log \
  --drc $(abspath $(CM1_FLOW))/reports/m1_route_drc.rpt --netlist $(abspath $(1)))
CM1_ECO_SLACK = (cd $(COMPACT_TREE) && $(if $(1),CHECK_SETTINGS=$(abspath $(1))) CHECK_DB=$(abspath $(CM1_FLOW))/final/scd.odb \
  CHECK_SPEF=$(abspath $(CM1_FLOW))/final/scd.spef CHECK_RESERVE_SPENT=1 FLOW_THREADS=$(CHECK_THREADS) \
  $(TIMING_SHELL) $(abspath checks/eco_slack.tcl))

.PHONY: cm1-own-checks cm1-spare-census cm1-spare-census-fails cm1-scan cm1-scan-fails \
        cm1-check-flow cm1-check-flow-fails cm1-eco-slack cm1-eco-slack-fails

# Spares used by kind and slot, and the clock of every new sink
cm1-spare-census: $(CM1_FINAL_DEF)
	$(CM1_CENSUS) $(CM1_FINAL_DEF)

# Show that the census fails on a used flop behind engine 0's datapath clock
# gate, and on one whose clock is still on its tie net
cm1-spare-census-fails: $(CM1_FINAL_DEF)
	$(call bad_copy,tests/cases/cm1_check_gated_leaf.sed,$(CM1_FINAL_DEF),$(CM1_CHECK_DIR)/census_gated_leaf/scd.def)
	$(call must_fail,$(CM1_CHECK_DIR)/census_gated_leaf/check.log,FAIL: spare_e0_n4_flop .* behind the clock gate,$(CM1_CENSUS) $(CM1_CHECK_DIR)/census_gated_leaf/scd.def)
	$(call bad_copy,tests/cases/cm1_check_tied_clock.sed,$(CM1_FINAL_DEF),$(CM1_CHECK_DIR)/census_tied_clock/scd.def)
	$(call must_fail,$(CM1_CHECK_DIR)/census_tied_clock/check.log,FAIL: spare_e0_n5_flop .* clock still on the tie net,$(CM1_CENSUS) $(CM1_CHECK_DIR)/census_tied_clock/scd.def)

# Chain lengths against the stitch report and the planned insertions, and a
# shift through every chain
cm1-scan: $(CM1_FINAL_DEF)
	$(CM1_SCAN) $(CM1_FINAL_NETLIST) --work $(CM1_CHECK_DIR)/scan

# Show that the scan check fails on a used flop left off its chain
cm1-scan-fails: $(CM1_FINAL_DEF)
	$(call bad_copy,tests/cases/cm1_check_off_chain.sed,$(CM1_FINAL_NETLIST),$(CM1_CHECK_DIR)/scan_off_chain/scd.v)
	$(call must_fail,$(CM1_CHECK_DIR)/scan_off_chain/check.log,FAIL: used spare flop spare_s_n3_flop is on no chain,$(CM1_SCAN) $(CM1_CHECK_DIR)/scan_off_chain/scd.v --work $(CM1_CHECK_DIR)/scan_off_chain)

# Flow check of the final database in the derivative's tree
#
# It writes its reports into the stage's folder, beside the final database,
# where the flow check finds the netlist and the table of used spares.
cm1-check-flow: $(CM1_FINAL_DEF) compact-tree
	$(COMPACT_MAKE) check-flow LEVEL_DIR=$(abspath $(CM1_FLOW)) CHECK_DRC_REPORT=$(abspath $(CM1_FLOW))/reports/m1_route_drc.rpt

# Show that the flow check fails on the reports of the final database with a
# netlist in which a used flop is left off its chain, or has its clock tied
cm1-check-flow-fails: cm1-check-flow
	$(call bad_copy,tests/cases/cm1_check_off_chain.sed,$(CM1_FINAL_NETLIST),$(CM1_CHECK_DIR)/flow_off_chain/scd.v)
	$(call must_fail,$(CM1_CHECK_DIR)/flow_off_chain/check.log,spare_s_n3_flop drives no scan input,$(call CM1_FLOW_CHECK,$(CM1_CHECK_DIR)/flow_off_chain/scd.v))
	$(call bad_copy,tests/cases/cm1_check_tied_clock_netlist.sed,$(CM1_FINAL_NETLIST),$(CM1_CHECK_DIR)/flow_tied_clock/scd.v)
	$(call must_fail,$(CM1_CHECK_DIR)/flow_tied_clock/check.log,spare_e0_n5_flop has its clock on spare_e0_n5_tie_low,$(call CM1_FLOW_CHECK,$(CM1_CHECK_DIR)/flow_tied_clock/scd.v))

# Reserve left at the second a-priori register, the level's figure
cm1-eco-slack: $(CM1_FINAL_DEF)
	@mkdir -p $(CM1_CHECK_DIR)/eco_slack
	@status=0; $(call CM1_ECO_SLACK,) > $(CM1_CHECK_DIR)/eco_slack/check.log 2>&1 || status=$$?; \
	    grep -E '^(PASS|FAIL|slack check|Error)' $(CM1_CHECK_DIR)/eco_slack/check.log; exit $$status

# Show that the check fails on a floor that the reserve cannot meet
cm1-eco-slack-fails: $(CM1_FINAL_DEF)
	$(call must_fail,$(CM1_CHECK_DIR)/eco_slack_fails/check.log,below 1000.0 ps,$(call CM1_ECO_SLACK,tests/cases/cm1_check_reserve_floor.tcl))

# All checks of the level and their bad inputs, run with make -k to see each result
cm1-own-checks: cm1-spare-census cm1-spare-census-fails cm1-scan cm1-scan-fails cm1-check-flow cm1-check-flow-fails \
                cm1-eco-slack cm1-eco-slack-fails
	@echo "PASS: own checks of scd_compact_m1"
