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
                 $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/cut_ends.tcl $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/timing.tcl \
                 $(FLOW_DIR)/shift_case.tcl $(FLOW_DIR)/hold_share.tcl $(FLOW_DIR)/route_margin.tcl \
                 $(SCRIPT_DIR)/wire_shapes.tcl $(SDC_FILES) $(MACRO_VIEWS)

$(FINAL_DIR):
	mkdir -p $@ $(FINAL_REPORT_DIR)

$(eval $(call stamp,$(FINAL_DIR)/10_repair,$(REPAIR_INPUTS),$(REPAIR_SETTINGS),$(FINAL_DIR) $(BUILD_DIR)/final.odb))

# One repair session: the database that it reads is extracted as the views stage extracts (flow/views.tcl), and
# flow/eco.tcl times every unchanged net from that extraction. Arguments: 1 the database written, 2 the database
# read, 3 the folder of its extraction, 4 the extraction's name in its log and the stage times, 5 the report
# folder, 6 the patch sourced before repair (may be empty), 7 the constraints (the flow's when empty).
define repair_session
	mkdir -p $(3) $(5)
	IN=$(2) VIEW_DIR=$(3) \
	    $(TIMED) $(4) $(OPENROAD) $(FLOW_DIR)/views.tcl > $(FINAL_DIR)/10_$(4).log 2>&1 \
	    || { tail -5 $(FINAL_DIR)/10_$(4).log; exit 1; }
	$(call eco_session,$(1),$(5),0,$(2),$(3)/$(TOP),$(REPORT_DIR)/8_route_drc.rpt,$(6),$(ROUTE_THREADS),$(7))
endef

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
	$(call repair_session,$@,$(BUILD_DIR)/final.odb,$(ROUTED_VIEW_DIR),routed_views,$(FINAL_REPORT_DIR),$(REPAIR_PATCH))

ifeq ($(REPAIR_SHIFT_SESSION),1)
REPAIRED_VIEW_DIR := $(FINAL_DIR)/repaired_views
$(eval $(call stamp,$(FINAL_DIR)/10_repair_shift,$(REPAIR_FUNC_ODB) $(filter-out $(BUILD_DIR)/final.odb,$(REPAIR_INPUTS)),$(REPAIR_SETTINGS),$(REPAIR_FUNC_ODB)))
# The second session reads the shift constraints (flow/shift_case.tcl). Its summary is
# $(FINAL_REPORT_DIR)/shift/eco.txt, whose 'on func' names the session's own constraints, here the shift
# constraints.
$(FINAL_DIR)/final.odb: $(FINAL_DIR)/10_repair_shift.sha
	$(call repair_session,$@,$(REPAIR_FUNC_ODB),$(REPAIRED_VIEW_DIR),repaired_views,$(FINAL_REPORT_DIR)/shift,,constraints/shift.sdc)
endif
