# Speed grade scd_fast

# Run the base's make targets in a tree of its own (fast/make_tree.py), so that
# the base's and the ECO's inputs never change. The thread count is pinned, so
# that the layout repeats, and leaves the base's flow its own share.

FAST_DIR := build/fast
FAST_TREE := $(FAST_DIR)/tree
FAST_DESIGN := $(FAST_DIR)/design.json
FAST_FLOW := $(FAST_TREE)/build/flow
FAST_THREADS ?= 7
FAST_MAKE = $(MAKE) -C $(FAST_TREE) FLOW_THREADS=$(FAST_THREADS) ROUTED_STAGE=5_3_eco CHECK_ROUTED_DEF=build/flow/5_3_eco.def

.PHONY: fast-tree fast-synth fast-place fast-cts fast-groute fast-route fast-final fast-views \
        fast-checks fast-pins fast-pictures fast-m1-pictures fast-spare-census fast-spare-census-fails

fast-tree:
	@python3 fast/make_tree.py $(FAST_TREE) $(FAST_DESIGN)

$(FAST_DESIGN): fast-tree

fast-synth fast-place fast-cts fast-groute fast-route: fast-tree
	$(FAST_MAKE) $(patsubst fast-%,%,$@)

fast-final: fast-tree
	$(FAST_MAKE) final

# Views of the speed grade, with its own constraints
fast-views: fast-final
	$(FAST_MAKE) views-base

# Flow, floorplan and project checks on the speed grade's layout
fast-checks: fast-final fast-spare-census fast-spare-census-fails
	$(FAST_MAKE) check-flow check-floorplan-final checks-final checks-fails

# Spare cells by kind and region on the final layout
FAST_FINAL_DEF := $(FAST_FLOW)/final/scd.def

fast-spare-census: fast-final
	@test -f $(FAST_FINAL_DEF) || { echo "FAIL: no layout $(FAST_FINAL_DEF)"; exit 1; }
	python3 scripts/spare_census.py $(FAST_FINAL_DEF)

# Show that the census fails on a spare whose output drives a net
fast-spare-census-fails: fast-final
	$(call bad_copy,tests/cases/spare_output_connected.sed,$(FAST_FINAL_DEF),$(FAST_DIR)/spare_census_fails/scd.def)
	$(call must_fail,$(FAST_DIR)/spare_census_fails/check.log,FAIL: spare_e2_n1_inv: output Y drives,python3 scripts/spare_census.py $(FAST_DIR)/spare_census_fails/scd.def)

# Write the pin file again from the base's final layout
#
# The base places its pins from this file, so the result is the same file
# unless a pin was moved in the layout.
fast-pins: $(FINAL_DEF)
	python3 fast/base_pins.py $(FINAL_DEF) > flow/pins.tcl

# Pictures of the speed grade's and the metal-only ECO's final layouts for runs/
fast-pictures: fast-final
	@mkdir -p $(FAST_TREE)/runs
	$(FAST_MAKE) layout-pictures
	cp $(FAST_TREE)/runs/scd_routed_full.png runs/scd_fast_routed_full.png

fast-m1-pictures:
	$(MAKE) layout-pictures LEVEL_DIR=build/fast_m1/flow PICTURE_NAME=scd_fast_m1
