# Hand-off views and the whole sign-off

VIEW_DIR := $(FLOW_DIR)/views
SIGNOFF_DIR := build/signoff/scd

.PHONY: views signoff signoff-own

# Timing views a corner a session, then the abstract and the constraints
views: $(FINAL_GDS)
	@mkdir -p $(VIEW_DIR)
	VIEW_CORNER=slow $(PLACE_AND_ROUTE) flow/write_views.tcl > $(VIEW_DIR)/slow.log 2>&1 || { tail -20 $(VIEW_DIR)/slow.log; exit 1; }
	VIEW_CORNER=fast $(PLACE_AND_ROUTE) flow/write_views.tcl > $(VIEW_DIR)/fast.log 2>&1 || { tail -20 $(VIEW_DIR)/fast.log; exit 1; }
	cp constraints/scd_func.sdc constraints/scd_shift.sdc $(VIEW_DIR)/
	cp $(FLOW_DIR)/final/scd.gds $(FLOW_DIR)/final/scd.v $(FLOW_DIR)/final/scd.spef $(VIEW_DIR)/
	@ls -l $(VIEW_DIR)

# Rebuild everything, run the sign-off command and the project's own checks
signoff: views
	signoff run signoff/scd.toml -j 4 --out $(SIGNOFF_DIR); \
	  code=$$?; $(MAKE) signoff-own || code=1; exit $$code

signoff-own:
	$(MAKE) check-flow check-floorplan-final checks-final checks-fails bench-four-state bench-four-state-fails
