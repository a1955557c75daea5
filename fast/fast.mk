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
        fast-checks fast-pins fast-pictures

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
fast-checks: fast-final
	$(FAST_MAKE) check-flow check-floorplan-final checks-final checks-fails

# Write the pin commands again from the base's final layout
fast-pins: $(FINAL_DEF)
	python3 fast/base_pins.py $(FINAL_DEF) > fast/base_pins.tcl

# Picture of the speed grade's routed layout for runs/
fast-pictures: fast-final
	@mkdir -p $(FAST_TREE)/runs
	$(FAST_MAKE) pictures
	cp $(FAST_TREE)/runs/scd_routed_full.png runs/scd_fast_routed_full.png
