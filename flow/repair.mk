# -----------------------------------------------------------------------------
# repair.mk : post-route repair of a new implementation on its own routed database
# -----------------------------------------------------------------------------

# Each outline's route stage makes its routed database ($(BUILD_DIR)/final.odb), and one session of flow/eco.tcl
# with no functional patch repairs it: the outline's clock edits (REPAIR_PATCH, none at present), then timing
# repair on the routed database's own extraction, fill and routing of the changed nets. The repaired database
# is $(FINAL_DIR)/final.odb, which the views, the sign-off and the hand-off read.

# =============================================================================
# Settings
# =============================================================================

# The margins, the router's last pass and the memory cap stand in flow/eco_session.mk, and detailed routing
# runs at the outline's route threads.
include $(FLOW_DIR)/eco_session.mk
REPAIR_SETTINGS         := $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_MACRO_HOLD_MARGIN) $(ECO_ROUTE_END_ITERATION) $(ROUTE_THREADS)
ROUTED_VIEW_DIR         := $(FINAL_DIR)/routed_views

.PHONY: repair

# =============================================================================
# Repair stage
# =============================================================================

REPAIR_INPUTS := $(BUILD_DIR)/final.odb $(REPORT_DIR)/8_route_drc.rpt $(REPAIR_PATCH) $(FLOW_DIR)/views.tcl \
                 $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/timing.tcl $(FLOW_DIR)/shift_case.tcl \
                 $(FLOW_DIR)/hold_share.tcl $(FLOW_DIR)/route_margin.tcl $(SCRIPT_DIR)/wire_shapes.tcl \
                 $(SDC_FILES) $(MACRO_VIEWS)

$(FINAL_DIR):
	mkdir -p $@ $(FINAL_REPORT_DIR)

$(eval $(call stamp,$(FINAL_DIR)/10_repair,$(REPAIR_INPUTS),$(REPAIR_SETTINGS),$(FINAL_DIR) $(BUILD_DIR)/final.odb))

# The routed database is extracted as the views stage extracts (flow/views.tcl), and the session times every
# unchanged net from that extraction.
repair: $(FINAL_DIR)/final.odb
$(FINAL_DIR)/final.odb: $(FINAL_DIR)/10_repair.sha
	mkdir -p $(ROUTED_VIEW_DIR) $(FINAL_REPORT_DIR)
	IN=$(BUILD_DIR)/final.odb VIEW_DIR=$(ROUTED_VIEW_DIR) \
	    $(TIMED) routed_views $(OPENROAD) $(FLOW_DIR)/views.tcl > $(FINAL_DIR)/10_routed_views.log 2>&1 \
	    || { tail -5 $(FINAL_DIR)/10_routed_views.log; exit 1; }
	$(call eco_session,$@,$(FINAL_REPORT_DIR),0,\
	    $(BUILD_DIR)/final.odb,$(ROUTED_VIEW_DIR)/$(TOP),$(REPORT_DIR)/8_route_drc.rpt,$(REPAIR_PATCH),$(ROUTE_THREADS))
