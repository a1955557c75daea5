# Speed grade scd_fast: the base RTL closed with clk_core at 769 ps
#
# The speed grade runs the base revision's make targets in a tree of its own
# (fast/make_tree.py), so that the base's and the ECO's inputs never change.
# Its flow uses FAST_THREADS threads, so that it can run beside the base's.

FAST_DIR := build/fast
FAST_TREE := $(FAST_DIR)/tree
FAST_DESIGN := $(FAST_DIR)/design.json
FAST_FLOW := $(FAST_TREE)/build/flow
FAST_THREADS ?= 7
FAST_MAKE = $(MAKE) -C $(FAST_TREE) FLOW_THREADS=$(FAST_THREADS)

.PHONY: fast-tree fast-synth fast-place fast-cts fast-groute fast-route fast-final fast-early \
        fast-check-flow fast-checks

fast-tree:
	@python3 fast/make_tree.py $(FAST_TREE) $(FAST_DESIGN)

$(FAST_DESIGN): fast-tree

fast-synth fast-place fast-cts fast-groute fast-route: fast-tree
	$(FAST_MAKE) $(patsubst fast-%,%,$@)

fast-final: fast-tree
	$(FAST_MAKE) final
