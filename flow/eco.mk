# -----------------------------------------------------------------------------
# eco.mk : release 1.1 rebuild, verdict patch and ECO stage
# -----------------------------------------------------------------------------

# =============================================================================
# Settings
# =============================================================================

RELEASE_1_1_COMMIT      := c463154
RELEASE_1_1_DIR         := build/release_1.1
START_DIR               := $(RELEASE_1_1_DIR)/build/flow
PATCH                   := $(FLOW_DIR)/eco_patch.tcl
ECO_THREADS             ?= 8
# The margins, the router's last pass and the memory cap are in flow/eco_session.mk.
include $(FLOW_DIR)/eco_session.mk
ECO_SETTINGS            := $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_MACRO_HOLD_MARGIN) $(ECO_ROUTE_END_ITERATION) $(ECO_THREADS)
CALIBRATION_DIR         := $(BUILD_DIR)/calibration
CALIBRATION_CORNERS     := SS FF

.PHONY: release-1.1 patch eco eco-trial route-calibration

# =============================================================================
# Release 1.1, the start of the ECO
# =============================================================================

# Release 1.1's tree is extracted from its commit into a folder of its own and built there by its own
# Makefile, at its own thread counts, up to the views of its routed block R7. Its content stamps decide what
# it rebuilds, and a tree that no longer matches the commit is extracted again. The outline's figures, which
# this flow exports, are taken out of its environment, since its floorplan stamp hashes CORE_WIDTH and
# CORE_HEIGHT.
RELEASE_1_1_SUMS := $(RELEASE_1_1_DIR).$(RELEASE_1_1_COMMIT).sha256

release-1.1:
	set -o pipefail; \
	if ! (cd $(RELEASE_1_1_DIR) && sha256sum --quiet --strict -c $(CURDIR)/$(RELEASE_1_1_SUMS)) > /dev/null 2>&1; then \
	    rm -f $(RELEASE_1_1_SUMS); mkdir -p $(RELEASE_1_1_DIR); \
	    find $(RELEASE_1_1_DIR) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +; \
	    git archive --format=tar $(RELEASE_1_1_COMMIT) | tar -x -C $(RELEASE_1_1_DIR) || exit 1; \
	    git archive --format=tar $(RELEASE_1_1_COMMIT) | tar -t | grep -v '/$$' \
	        | (cd $(RELEASE_1_1_DIR) && xargs -d '\n' sha256sum) > $(RELEASE_1_1_SUMS) || exit 1; \
	fi
	cd $(RELEASE_1_1_DIR) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(foreach name,$(OUTLINE_FIGURES),-u $(name)) $(MAKE) views

# =============================================================================
# Verdict patch
# =============================================================================

# The committed patch must be the one that the generator writes from R7's netlist and the new synthesized
# netlist, so the stage never runs on a stale patch.
patch: $(BUILD_DIR)/1_synth.odb release-1.1
	mkdir -p $(FINAL_REPORT_DIR)
	python3 $(SCRIPT_DIR)/eco_patch.py --old $(START_DIR)/views/$(TOP).v --new $(BUILD_DIR)/1_synth.v \
	    --lib-dir $(LIB_COPY_DIR) --out $(FINAL_DIR)/eco_patch.tcl
	diff -q $(PATCH) $(FINAL_DIR)/eco_patch.tcl \
	    || { echo "patch: $(PATCH) differs from the generated $(FINAL_DIR)/eco_patch.tcl"; exit 1; }

# =============================================================================
# ECO stage
# =============================================================================

ECO_INPUTS := $(START_DIR)/final.odb $(START_DIR)/views/$(TOP)_ss.spef $(START_DIR)/views/$(TOP)_ff.spef \
              $(START_DIR)/reports/8_route_drc.rpt $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/cut_ends.tcl $(PATCH) \
              $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/timing.tcl $(FLOW_DIR)/shift_case.tcl $(FLOW_DIR)/hold_share.tcl \
              $(SCRIPT_DIR)/wire_shapes.tcl $(FLOW_DIR)/route_margin.tcl \
              $(SDC_FILES) $(MACRO_VIEWS)

$(FINAL_DIR):
	mkdir -p $@ $(FINAL_REPORT_DIR)

$(eval $(call stamp,$(FINAL_DIR)/10_eco,$(ECO_INPUTS),$(ECO_SETTINGS),$(FINAL_DIR) patch))

# The patch, repair on the patch alone, fill in the gaps and routing of the changed nets, on R7 as it stands
# (flow/eco_session.mk). ECO_TRIAL stops after global routing with the patch paths' slack and the wire counts.

eco: $(FINAL_DIR)/final.odb
$(FINAL_DIR)/final.odb: $(FINAL_DIR)/10_eco.sha
	$(call eco_session,$@,$(FINAL_REPORT_DIR),0,\
	    $(START_DIR)/final.odb,$(START_DIR)/views/$(TOP),$(START_DIR)/reports/8_route_drc.rpt,$(PATCH),$(ECO_THREADS))

eco-trial: patch $(MACRO_VIEWS) | $(FINAL_DIR)
	mkdir -p $(FINAL_DIR)/trial
	$(call eco_session,$(FINAL_DIR)/trial/eco_trial.odb,$(FINAL_DIR)/trial,1,\
	    $(START_DIR)/final.odb,$(START_DIR)/views/$(TOP),$(START_DIR)/reports/8_route_drc.rpt,$(PATCH),$(ECO_THREADS))

# =============================================================================
# Route calibration
# =============================================================================

# Endpoint slack on the global-route estimate of R7's final_groute.odb against the extracted slack of its
# final.odb, one corner a session, then the loss by path group.
route-calibration: | $(LIB_COPY_DIR)/.done
	test -f $(START_DIR)/final_groute.odb -a -f $(START_DIR)/final.odb -a -f $(START_DIR)/views/$(TOP)_ss.spef \
	    -a -f $(START_DIR)/views/$(TOP)_ff.spef \
	    || { echo "route-calibration: routed databases or parasitics missing in $(START_DIR)"; exit 1; }
	mkdir -p $(CALIBRATION_DIR) $(REPORT_DIR)
	for corner in $(CALIBRATION_CORNERS); do \
	    STEP=endpoints IN=$(START_DIR)/final_groute.odb CORNER=$$corner PARASITICS=global SDC=$(FLOW_SDC) \
	        OUT=$(CALIBRATION_DIR)/estimated_$$corner.tsv \
	        $(OPENROAD) $(SCRIPT_DIR)/route_calibration.tcl > $(CALIBRATION_DIR)/estimated_$$corner.log 2>&1 \
	        || { tail -5 $(CALIBRATION_DIR)/estimated_$$corner.log; exit 1; }; \
	    STEP=endpoints IN=$(START_DIR)/final.odb CORNER=$$corner SDC=$(FLOW_SDC) \
	        PARASITICS=$(START_DIR)/views/$(TOP)_$$(echo $$corner | tr A-Z a-z).spef \
	        OUT=$(CALIBRATION_DIR)/extracted_$$corner.tsv \
	        $(OPENROAD) $(SCRIPT_DIR)/route_calibration.tcl > $(CALIBRATION_DIR)/extracted_$$corner.log 2>&1 \
	        || { tail -5 $(CALIBRATION_DIR)/extracted_$$corner.log; exit 1; }; \
	done
	STEP=compare TABLE_DIR=$(CALIBRATION_DIR) CORNERS='$(CALIBRATION_CORNERS)' OUT=$(REPORT_DIR)/route_calibration.txt \
	    $(OPENROAD) $(SCRIPT_DIR)/route_calibration.tcl > $(CALIBRATION_DIR)/compare.log 2>&1 \
	    || { tail -5 $(CALIBRATION_DIR)/compare.log; exit 1; }
	cat $(REPORT_DIR)/route_calibration.txt
