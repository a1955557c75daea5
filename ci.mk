# Continuous integration

CI_DIR := build/ci

.PHONY: ci ci-function ci-flow ci-eco ci-early

ci: ci-function ci-flow ci-eco ci-early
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

# The ECO revision on the base layout just routed: its layout through
# detailed routing, the proof of its netlist against the patched RTL, its grid,
# and the sign-off command's lock, design and testbench groups
ci-eco:
	$(MAKE) eco-layout
	$(MAKE) check-equiv-eco check-power-grid-eco check-power-grid-eco-fails
	signoff run signoff/scd_eco.toml --only lock,design,bench -j 4 --out $(CI_DIR)/eco_function
	$(MAKE) eco-bench-compare

# Constraints and taps on the placed design
ci-early: place
	signoff run signoff/scd.toml --early $(PLACED_DEF) --out $(CI_DIR)/early
