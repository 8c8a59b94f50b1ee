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
# With REPAIR_SHIFT_SESSION = 1 (an outline's setting) the session's database is repaired once more by the same
# script with the shift constraints: the first session repairs hold with both modes' paths free but cannot see
# shift hold between domains, where all four trees run in phase (flow/hold_shift.tcl); in the compact outline
# that first session left 7 shift hold misses at FF from ring_clk registers and ring_rst_n, up to -3.1 ps.
REPAIR_SHIFT_SESSION ?= 0
ifeq ($(REPAIR_SHIFT_SESSION),1)
REPAIR_FUNC_ODB := $(FINAL_DIR)/10_repair_func.odb
else
REPAIR_FUNC_ODB := $(FINAL_DIR)/final.odb
endif

repair: $(FINAL_DIR)/final.odb
$(REPAIR_FUNC_ODB): $(FINAL_DIR)/10_repair.sha
	mkdir -p $(ROUTED_VIEW_DIR) $(FINAL_REPORT_DIR)
	IN=$(BUILD_DIR)/final.odb VIEW_DIR=$(ROUTED_VIEW_DIR) \
	    $(TIMED) routed_views $(OPENROAD) $(FLOW_DIR)/views.tcl > $(FINAL_DIR)/10_routed_views.log 2>&1 \
	    || { tail -5 $(FINAL_DIR)/10_routed_views.log; exit 1; }
	$(call eco_session,$@,$(FINAL_REPORT_DIR),0,\
	    $(BUILD_DIR)/final.odb,$(ROUTED_VIEW_DIR)/$(TOP),$(REPORT_DIR)/8_route_drc.rpt,$(REPAIR_PATCH),$(ROUTE_THREADS))

ifeq ($(REPAIR_SHIFT_SESSION),1)
REPAIRED_VIEW_DIR := $(FINAL_DIR)/repaired_views
$(eval $(call stamp,$(FINAL_DIR)/10_repair_shift,$(REPAIR_FUNC_ODB) $(filter-out $(BUILD_DIR)/final.odb,$(REPAIR_INPUTS)),$(REPAIR_SETTINGS),$(REPAIR_FUNC_ODB)))
# The repaired database is extracted again, and the second session reads the shift constraints
# (flow/shift_case.tcl). Its summary is $(FINAL_REPORT_DIR)/shift/eco.txt, whose 'on func' names the session's
# own constraints, here the shift constraints.
$(FINAL_DIR)/final.odb: $(FINAL_DIR)/10_repair_shift.sha
	mkdir -p $(REPAIRED_VIEW_DIR) $(FINAL_REPORT_DIR)/shift
	IN=$(REPAIR_FUNC_ODB) VIEW_DIR=$(REPAIRED_VIEW_DIR) \
	    $(TIMED) repaired_views $(OPENROAD) $(FLOW_DIR)/views.tcl > $(FINAL_DIR)/10_repaired_views.log 2>&1 \
	    || { tail -5 $(FINAL_DIR)/10_repaired_views.log; exit 1; }
	$(call eco_session,$@,$(FINAL_REPORT_DIR)/shift,0,\
	    $(REPAIR_FUNC_ODB),$(REPAIRED_VIEW_DIR)/$(TOP),$(REPORT_DIR)/8_route_drc.rpt,,$(ROUTE_THREADS),constraints/shift.sdc)
endif
