# Continuous integration

CI_DIR := build/ci

.PHONY: ci ci-function ci-flow ci-early

ci: ci-function ci-flow ci-early
	@echo "ci: all steps passed"

# Lock, design description, testbench, coverage and mutants, then the
# four-state runs and their bad case
ci-function:
	signoff run signoff/scd.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_DIR)/function
	$(MAKE) bench-four-state bench-four-state-fails

# Flow at full size through detailed routing, its own checks, and the
# equivalence of the final netlist with the RTL
ci-flow:
	$(MAKE) route
	$(MAKE) check-flow check-flow-fails check-floorplan check-floorplan-fails
	$(MAKE) final
	$(MAKE) check-equiv-final

# Constraints and taps on the placed design
ci-early: place
	signoff run signoff/scd.toml --early $(PLACED_DEF) --out $(CI_DIR)/early
