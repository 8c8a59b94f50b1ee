# -----------------------------------------------------------------------------
# flow.mk : synthesis to hand-off views of peridot_dcc
# -----------------------------------------------------------------------------

# =============================================================================
# Settings
# =============================================================================

TOP               := peridot_dcc
FLOW_DIR          := flow
SCRIPT_DIR        := scripts
# Global placement script; the outline may name its own (flow/outline/$(OUTLINE).mk)
PLACE_SCRIPT      ?= $(FLOW_DIR)/place_global.tcl
# Macro tap trim script of the taps stage; the outline may name its own
TAP_TRIM_SCRIPT   ?= $(FLOW_DIR)/macro_tap_trim.tcl
# BUILD_DIR, FINAL_DIR (the routed block, its views and its reports) and the outline's figures come from
# flow/outline/$(OUTLINE).mk.
REPORT_DIR        := $(BUILD_DIR)/reports
FINAL_REPORT_DIR  := $(FINAL_DIR)/reports
LIB_COPY_DIR      := $(BUILD_DIR)/lib
THREADS           ?= 4
ROUTE_THREADS     ?= 8
SETUP_REPAIR_ITERATIONS ?=
# Rounds of register tree balancing after the tree is built, and the least error in ps for which an early
# unit takes a delay cell (flow/cts.tcl; the outline may set it)
CLOCK_BALANCE_ROUNDS ?= 4
CLOCK_BALANCE_DELAY_ERROR ?= 0.0

CLOCK_PERIOD_PS   := 941
SYNTH_VT          ?= LVT RVT SLVT
MACRO_HALO        := 2
MAX_ROUTING_LAYER := M7
TOP_SUPPLY_LAYER  := M9
SCAN_CHAINS       := 16
LOCKUP_CELL       := DLLx1_ASAP7_75t_$(patsubst %VT,%,$(firstword $(SYNTH_VT)))

PLATFORM_DIR      := $(FLOW_HOME)/platforms/asap7
SITE              := asap7sc7p5t
TAP_CELL          := TAPCELL_ASAP7_75t_$(patsubst %VT,%,$(firstword $(SYNTH_VT)))
FLOW_SDC          := constraints/flow.sdc
SDC_FILES         := constraints/func.sdc constraints/shift.sdc constraints/flow.sdc

# The RTL list comes from design.json, without the macros' simulation models.
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("macros/")))' 2>/dev/null)

# Macro views of every corner, and what they are derived from
MACRO_MASTERS      := fakeregfile_64x64 fakeram_256x128 fakeram7_256x32
KIT_LIB_DIR        := $(PLATFORM_DIR)/lib/NLDM
MACRO_VIEWS        := $(foreach corner,SS TT FF,$(foreach master,$(MACRO_MASTERS),$(LIB_COPY_DIR)/$(master)_$(corner).lib))
MACRO_VIEW_SOURCES := $(SCRIPT_DIR)/macro_views.py $(foreach master,$(MACRO_MASTERS),$(KIT_LIB_DIR)/$(master).lib) \
                      $(sort $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_*VT_[SFT][SFT]_nldm_*.lib*))

OPENROAD := openroad -exit -no_init -threads $(THREADS)
PYROAD   := openroad -python -exit -threads $(THREADS)
export FLOW_DIR LIB_COPY_DIR SYNTH_VT MAX_ROUTING_LAYER
# The outline's figures, for the floorplan, the power grid and the floorplan check
OUTLINE_FIGURES   := CORE_WIDTH CORE_HEIGHT CORE_MARGIN FIFO_DATA_GAP PHY_PIN_SPAN GRID_PITCHES UTILIZATION_BAND DIE_AREA_BAND
export $(OUTLINE_FIGURES)

# Each stage appends its wall time in seconds.
TIMED = $(FLOW_DIR)/timed.sh $(REPORT_DIR)/times.txt

# =============================================================================
# Content stamps
# =============================================================================

# A stamp changes only when the hash of its inputs and settings does, so a stage reruns on content, not dates.
# The stage before it is brought up to date first, as an order-only prerequisite.
define stamp
$(1).sha: FORCE | $(REPORT_DIR) $(4)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE synth floorplan pdn scan place cts taps groute route views clock-report slack-report hold-report setup-group-report check-floorplan
FORCE:

$(REPORT_DIR):
	mkdir -p $@

$(eval $(call stamp,$(BUILD_DIR)/1_synth,$(RTL_FILES) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/link.tcl $(FLOW_DIR)/synth_report.py $(MACRO_VIEWS),$(CLOCK_PERIOD_PS) $(SYNTH_VT),$(LIB_COPY_DIR)/.done $(MACRO_VIEWS)))
$(eval $(call stamp,$(BUILD_DIR)/2_floorplan,$(BUILD_DIR)/1_synth.v $(SCRIPT_DIR)/floorplan.py $(FLOW_DIR)/tapcell.tcl,$(MACRO_HALO) $(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN) $(FIFO_DATA_GAP) $(PHY_PIN_SPAN),$(BUILD_DIR)/1_synth.odb))
$(eval $(call stamp,$(BUILD_DIR)/3_pdn,$(BUILD_DIR)/2_floorplan.odb $(SCRIPT_DIR)/pdn.tcl,$(GRID_PITCHES),$(BUILD_DIR)/2_floorplan.odb))
$(eval $(call stamp,$(BUILD_DIR)/4_scan,$(BUILD_DIR)/3_pdn.odb $(SCRIPT_DIR)/scan_swap.py,,$(BUILD_DIR)/3_pdn.odb))
$(eval $(call stamp,$(BUILD_DIR)/5_gpl,$(BUILD_DIR)/4_scan.odb $(PLACE_SCRIPT) $(FLOW_DIR)/timing.tcl $(FLOW_DIR)/shift_case.tcl $(SDC_FILES) $(MACRO_VIEWS),$(PLACE_DENSITY),$(BUILD_DIR)/4_scan.odb))
$(eval $(call stamp,$(BUILD_DIR)/5_stitch,$(BUILD_DIR)/5_gpl.odb $(SCRIPT_DIR)/scan_stitch.py,$(SCAN_CHAINS) $(LOCKUP_CELL),$(BUILD_DIR)/5_gpl.odb))
$(eval $(call stamp,$(BUILD_DIR)/6_dpl,$(BUILD_DIR)/5_stitch.odb $(FLOW_DIR)/place_detail.tcl $(FLOW_DIR)/report_mode.tcl $(FLOW_DIR)/timing.tcl $(FLOW_DIR)/shift_case.tcl $(SDC_FILES) $(SCRIPT_DIR)/layout_image.py $(FLOW_DIR)/write_def.tcl $(MACRO_VIEWS),,$(BUILD_DIR)/5_stitch.odb))
VIEW_DIR          := $(FINAL_DIR)/views
CORNERS           := SS TT FF
MODES             := func shift
CELL_GDS          := $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
LAYOUT_LEFS       := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                     $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
                     $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                     $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

$(eval $(call stamp,$(BUILD_DIR)/7_cts,$(BUILD_DIR)/6_dpl.odb $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/macro_taps.tcl $(FLOW_DIR)/tap_report.tcl $(FLOW_DIR)/clock_gates.tcl $(FLOW_DIR)/test_nets.tcl $(FLOW_DIR)/scan_reorder.tcl $(FLOW_DIR)/reset_delay.tcl $(SCRIPT_DIR)/clock_arrivals.tcl $(FLOW_DIR)/clock_balance.tcl $(FLOW_DIR)/hold_shift.tcl $(FLOW_DIR)/shift_case.tcl $(FLOW_DIR)/hold_share.tcl $(FLOW_DIR)/report_mode.tcl $(FLOW_DIR)/timing.tcl $(SDC_FILES) $(MACRO_VIEWS),$(SETUP_REPAIR_ITERATIONS) $(CLOCK_BALANCE_ROUNDS) $(CLOCK_BALANCE_DELAY_ERROR),$(BUILD_DIR)/6_dpl.odb))
$(eval $(call stamp,$(BUILD_DIR)/8_groute,$(BUILD_DIR)/7_taps.odb $(FLOW_DIR)/route.tcl $(FLOW_DIR)/route_margin.tcl $(FLOW_DIR)/shift_case.tcl $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/timing.tcl $(SDC_FILES) $(MACRO_VIEWS),$(MAX_ROUTING_LAYER),$(BUILD_DIR)/7_taps.odb))
$(eval $(call stamp,$(BUILD_DIR)/8_groute_shift,$(BUILD_DIR)/8_groute_func.odb $(FLOW_DIR)/route_shift.tcl $(FLOW_DIR)/route_margin.tcl $(FLOW_DIR)/shift_case.tcl $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/timing.tcl $(SDC_FILES) $(MACRO_VIEWS),$(MAX_ROUTING_LAYER),$(BUILD_DIR)/8_groute_func.odb))
# With ROUTE_SETUP_SESSION = 1 (an outline's setting) a functional setup session follows the shift session
# (flow/route_setup.tcl), and the shift session's database is its input.
ROUTE_SETUP_SESSION ?= 0
ifeq ($(ROUTE_SETUP_SESSION),1)
SHIFT_ODB := $(BUILD_DIR)/8_groute_shift.odb
$(eval $(call stamp,$(BUILD_DIR)/8_groute_setup,$(SHIFT_ODB) $(FLOW_DIR)/route_setup.tcl $(FLOW_DIR)/route_margin.tcl $(FLOW_DIR)/shift_case.tcl $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/timing.tcl $(SDC_FILES) $(MACRO_VIEWS),$(MAX_ROUTING_LAYER),$(SHIFT_ODB)))
else
SHIFT_ODB := $(BUILD_DIR)/final_groute.odb
endif
$(eval $(call stamp,$(BUILD_DIR)/8_route,$(BUILD_DIR)/final_groute.odb $(FLOW_DIR)/route_detail.tcl $(FLOW_DIR)/platform.tcl,$(MAX_ROUTING_LAYER),$(BUILD_DIR)/final_groute.odb))
$(eval $(call stamp,$(FINAL_DIR)/9_views,$(FINAL_DIR)/final.odb $(FLOW_DIR)/views.tcl $(FLOW_DIR)/timing_model.tcl $(SCRIPT_DIR)/gds_merge.py constraints/func.sdc constraints/shift.sdc $(MACRO_VIEWS),$(CORNERS),$(FINAL_DIR)/final.odb))

# =============================================================================
# Run-time library copies
# =============================================================================

# ABC reads no compressed Liberty.
$(LIB_COPY_DIR)/.done:
	mkdir -p $(LIB_COPY_DIR)
	for file in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_[SFT][SFT]_nldm_*.lib*; do \
	    zcat -f $$file > $(LIB_COPY_DIR)/$$(basename $$file .gz); \
	done
	touch $@

# The kit has one typical view of each macro. The slow and fast views are derived from it by the kit's
# flip-flop delays, under the names that macro_libs in flow/platform.tcl returns.
$(eval $(call stamp,$(LIB_COPY_DIR)/macro_views,$(MACRO_VIEW_SOURCES),$(MACRO_MASTERS),$(LIB_COPY_DIR)/.done))

$(MACRO_VIEWS) &: $(LIB_COPY_DIR)/macro_views.sha
	python3 $(SCRIPT_DIR)/macro_views.py --platform-lib $(KIT_LIB_DIR) --out-dir $(LIB_COPY_DIR) \
	    --macros $(MACRO_MASTERS) --report $(LIB_COPY_DIR)/macro_views.txt > $(LIB_COPY_DIR)/macro_views.log 2>&1 \
	    || { rm -f $(MACRO_VIEWS); tail -5 $(LIB_COPY_DIR)/macro_views.log; exit 1; }
	cat $(LIB_COPY_DIR)/macro_views.txt

.PHONY: macro-views macro-view-check macro-view-check-unscaled
macro-views: $(MACRO_VIEWS)

# OpenSTA on one instance of each master: clock-to-output, setup and hold of each corner against typical
macro-view-check: $(MACRO_VIEWS)
	LIB_DIR=$(LIB_COPY_DIR) NETLIST=tests/cases/macro_check.v \
	    sta -no_init -exit $(SCRIPT_DIR)/macro_view_check.tcl 2>&1 | tee $(LIB_COPY_DIR)/macro_view_check.log | grep -v "^ \|^$$"; \
	    grep -q "^MACRO VIEW CHECK PASS" $(LIB_COPY_DIR)/macro_view_check.log

# The same check on views from a copy of the generator with its scaling taken out must fail.
UNSCALED_DIR := $(BUILD_DIR)/lib_unscaled
macro-view-check-unscaled: $(LIB_COPY_DIR)/.done
	rm -rf $(UNSCALED_DIR)
	mkdir -p $(UNSCALED_DIR)
	sed 's/^\(        delay_factor = \).*/\11.0/; s/^\(        constraint_factor = \).*/\11.0/' \
	    $(SCRIPT_DIR)/macro_views.py > $(UNSCALED_DIR)/macro_views.py
	! cmp -s $(SCRIPT_DIR)/macro_views.py $(UNSCALED_DIR)/macro_views.py
	python3 $(UNSCALED_DIR)/macro_views.py --platform-lib $(KIT_LIB_DIR) --out-dir $(UNSCALED_DIR) \
	    --macros $(MACRO_MASTERS) --report $(UNSCALED_DIR)/macro_views.txt > $(UNSCALED_DIR)/macro_views.log 2>&1
	LIB_DIR=$(UNSCALED_DIR) NETLIST=tests/cases/macro_check.v \
	    sta -no_init -exit $(SCRIPT_DIR)/macro_view_check.tcl > $(UNSCALED_DIR)/macro_view_check.log 2>&1; \
	    status=$$?; grep "^MACRO VIEW CHECK" $(UNSCALED_DIR)/macro_view_check.log; \
	    if [ $$status -ne 0 ] && grep -q "^MACRO VIEW CHECK FAIL" $(UNSCALED_DIR)/macro_view_check.log; then \
	        echo "macro-view-check-unscaled: the check fails on unscaled views, as it must"; \
	    else \
	        echo "macro-view-check-unscaled: the check did not fail on unscaled views"; exit 1; \
	    fi

# =============================================================================
# Stages
# =============================================================================

synth: $(BUILD_DIR)/1_synth.odb
$(BUILD_DIR)/1_synth.odb: $(BUILD_DIR)/1_synth.sha
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing or lists none"; exit 1; }
	TOP=$(TOP) OUT_DIR=$(BUILD_DIR) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) RTL_FILES="$(RTL_FILES)" \
	    $(TIMED) synth yosys -c $(FLOW_DIR)/synth.tcl > $(BUILD_DIR)/1_synth.log 2>&1
	python3 $(FLOW_DIR)/synth_report.py $(BUILD_DIR)/synth_stat.json $(TOP) $(REPORT_DIR)/1_synth_units.txt
	NETLIST=$(BUILD_DIR)/1_synth.v TOP=$(TOP) OUT=$@ \
	    $(OPENROAD) $(FLOW_DIR)/link.tcl > $(BUILD_DIR)/1_link.log 2>&1

floorplan: $(BUILD_DIR)/2_floorplan.odb
$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.sha
	IN=$(BUILD_DIR)/1_synth.odb OUT=$(BUILD_DIR)/2_floorplan_macros.odb SITE=$(SITE) TAP_CELL=$(TAP_CELL) \
	    MAKE_TRACKS=$(PLATFORM_DIR)/openRoad/make_tracks.tcl \
	    $(TIMED) floorplan $(PYROAD) $(SCRIPT_DIR)/floorplan.py > $(BUILD_DIR)/2_floorplan.log 2>&1 \
	    || { tail -5 $(BUILD_DIR)/2_floorplan.log; exit 1; }
	IN=$(BUILD_DIR)/2_floorplan_macros.odb OUT=$@ MACRO_HALO=$(MACRO_HALO) \
	    $(TIMED) tapcell $(OPENROAD) $(FLOW_DIR)/tapcell.tcl > $(BUILD_DIR)/2_tapcell.log 2>&1
	grep -h -A7 "^Outline derivation" $(BUILD_DIR)/2_floorplan.log > $(REPORT_DIR)/2_floorplan.txt
	grep -h "^Bands\|^Floorplan\|^  u_" $(BUILD_DIR)/2_floorplan.log $(BUILD_DIR)/2_tapcell.log >> $(REPORT_DIR)/2_floorplan.txt

pdn: $(BUILD_DIR)/3_pdn.odb
$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/3_pdn.sha
	IN=$(BUILD_DIR)/2_floorplan.odb OUT=$@ \
	    $(TIMED) pdn $(OPENROAD) $(SCRIPT_DIR)/pdn.tcl > $(BUILD_DIR)/3_pdn.log 2>&1
	grep -h "PSM-0040\|PSM-00[0-9][0-9]" $(BUILD_DIR)/3_pdn.log > $(REPORT_DIR)/3_pdn.txt

scan: $(BUILD_DIR)/4_scan.odb
$(BUILD_DIR)/4_scan.odb: $(BUILD_DIR)/4_scan.sha
	IN=$(BUILD_DIR)/3_pdn.odb OUT=$@ \
	    $(TIMED) scan_swap $(PYROAD) $(SCRIPT_DIR)/scan_swap.py > $(BUILD_DIR)/4_scan.log 2>&1 \
	    || { tail -5 $(BUILD_DIR)/4_scan.log; exit 1; }
	grep -h "^Scan swap" $(BUILD_DIR)/4_scan.log > $(REPORT_DIR)/4_scan.txt

$(BUILD_DIR)/5_gpl.odb: $(BUILD_DIR)/5_gpl.sha
	IN=$(BUILD_DIR)/4_scan.odb OUT=$@ SDC=$(FLOW_SDC) PLACE_DENSITY=$(PLACE_DENSITY) \
	    $(TIMED) global_place $(OPENROAD) $(PLACE_SCRIPT) > $(BUILD_DIR)/5_gpl.log 2>&1

$(BUILD_DIR)/5_stitch.odb: $(BUILD_DIR)/5_stitch.sha
	IN=$(BUILD_DIR)/5_gpl.odb OUT=$@ SCAN_CHAINS=$(SCAN_CHAINS) LOCKUP_CELL=$(LOCKUP_CELL) \
	    $(TIMED) scan_stitch $(PYROAD) $(SCRIPT_DIR)/scan_stitch.py > $(BUILD_DIR)/5_stitch.log 2>&1 \
	    || { tail -5 $(BUILD_DIR)/5_stitch.log; exit 1; }
	grep -h "^Scan stitch" $(BUILD_DIR)/5_stitch.log > $(REPORT_DIR)/5_stitch.txt

place: $(BUILD_DIR)/6_dpl.odb
$(BUILD_DIR)/6_dpl.odb: $(BUILD_DIR)/6_dpl.sha
	IN=$(BUILD_DIR)/5_stitch.odb OUT=$@ SDC=$(FLOW_SDC) REPORT_DIR=$(REPORT_DIR) \
	    $(TIMED) detail_place $(OPENROAD) $(FLOW_DIR)/place_detail.tcl > $(BUILD_DIR)/6_dpl.log 2>&1
	for mode in $(MODES); do \
	    IN=$@ SDC=constraints/$$mode.sdc MODE=$$mode STAGE=6 REPORT_DIR=$(REPORT_DIR) \
	        $(TIMED) report_$$mode $(OPENROAD) $(FLOW_DIR)/report_mode.tcl > $(BUILD_DIR)/6_report_$$mode.log 2>&1 || exit 1; \
	done
	@# The repair constraints must leave no endpoint unconstrained and name nothing that is missing.
	$(SCRIPT_DIR)/constraint_gate.sh $(REPORT_DIR)/6_func_check_setup.txt $(BUILD_DIR)/6_dpl.log $(BUILD_DIR)/6_report_func.log
	IN=$@ OUT=$(BUILD_DIR)/6_dpl.def $(OPENROAD) $(FLOW_DIR)/write_def.tcl > /dev/null 2>&1
	$(PYTHON_EXE) $(SCRIPT_DIR)/layout_image.py $(BUILD_DIR)/6_dpl.def $(REPORT_DIR)/6_dpl.png 900 \
	    $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_[LRS]*_1x_220121a.lef \
	    $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

cts: $(BUILD_DIR)/7_cts.odb
$(BUILD_DIR)/7_cts.odb: $(BUILD_DIR)/7_cts.sha
	IN=$(BUILD_DIR)/6_dpl.odb OUT=$(BUILD_DIR)/7_cts_func.odb SDC=$(FLOW_SDC) REPORT_DIR=$(REPORT_DIR) \
	    SETUP_REPAIR_ITERATIONS=$(SETUP_REPAIR_ITERATIONS) CLOCK_BALANCE_ROUNDS=$(CLOCK_BALANCE_ROUNDS) \
	    CLOCK_BALANCE_DELAY_ERROR=$(CLOCK_BALANCE_DELAY_ERROR) \
	    $(TIMED) cts $(OPENROAD) $(FLOW_DIR)/cts.tcl > $(BUILD_DIR)/7_cts.log 2>&1 \
	    || { tail -5 $(BUILD_DIR)/7_cts.log; exit 1; }
	IN=$(BUILD_DIR)/7_cts_func.odb OUT=$@ SDC=constraints/shift.sdc REPORT_DIR=$(REPORT_DIR) \
	    $(TIMED) hold_shift $(OPENROAD) $(FLOW_DIR)/hold_shift.tcl > $(BUILD_DIR)/7_hold_shift.log 2>&1 \
	    || { tail -5 $(BUILD_DIR)/7_hold_shift.log; exit 1; }

# The repairs of the tree stage move the launching registers' arrival, so each macro tap outside its advance
# limits, or within the guard of one, steps its leaf buffer's drive size (flow/macro_tap_trim.tcl); then the
# tap report judges every tap, and the slack by clock is reported.
$(eval $(call stamp,$(BUILD_DIR)/7_taps,$(BUILD_DIR)/7_cts.odb $(TAP_TRIM_SCRIPT) $(FLOW_DIR)/tap_report.tcl $(FLOW_DIR)/macro_taps.tcl $(FLOW_DIR)/report_mode.tcl $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/timing.tcl $(SDC_FILES) $(MACRO_VIEWS),,$(BUILD_DIR)/7_cts.odb))
taps: $(BUILD_DIR)/7_taps.odb
$(BUILD_DIR)/7_taps.odb: $(BUILD_DIR)/7_taps.sha
	IN=$(BUILD_DIR)/7_cts.odb OUT=$@ SDC=constraints/func.sdc REPORT_DIR=$(REPORT_DIR) \
	    $(TIMED) tap_trim $(OPENROAD) $(TAP_TRIM_SCRIPT) > $(BUILD_DIR)/7_tap_trim.log 2>&1 \
	    || { tail -5 $(BUILD_DIR)/7_tap_trim.log; rm -f $@; exit 1; }
	cat $(REPORT_DIR)/7_macro_tap_trim.txt
	for mode in $(MODES); do \
	    IN=$@ SDC=constraints/$$mode.sdc MODE=$$mode STAGE=7 REPORT_DIR=$(REPORT_DIR) CLOCK_TREE_BUILT=1 \
	        $(TIMED) report_$$mode $(OPENROAD) $(FLOW_DIR)/report_mode.tcl > $(BUILD_DIR)/7_report_$$mode.log 2>&1 || exit 1; \
	done
	IN=$@ SDC=constraints/func.sdc REPORT_DIR=$(REPORT_DIR) \
	    $(TIMED) tap_report $(OPENROAD) $(FLOW_DIR)/tap_report.tcl > $(BUILD_DIR)/7_tap_report.log 2>&1 \
	    || { tail -5 $(BUILD_DIR)/7_tap_report.log; mv $@ $(BUILD_DIR)/7_taps_failed.odb; exit 1; }

# The tap report on a copy of a tree database whose first macro tap's leaf buffer is a delay cell must fail on
# that pin alone, with the 32 pins counted once.
TAP_CHECK_DB  ?= $(BUILD_DIR)/7_cts.odb
TAP_CHECK_DIR := $(BUILD_DIR)/tap_check
.PHONY: tap-report-check
tap-report-check: | $(LIB_COPY_DIR)/.done $(MACRO_VIEWS)
	test -f $(TAP_CHECK_DB) || { echo "tap-report-check: no tree database $(TAP_CHECK_DB)"; exit 1; }
	rm -rf $(TAP_CHECK_DIR) && mkdir -p $(TAP_CHECK_DIR)
	IN=$(TAP_CHECK_DB) OUT=$(TAP_CHECK_DIR)/bad_tap.odb $(OPENROAD) tests/cases/bad_tap.tcl > $(TAP_CHECK_DIR)/bad_tap.log 2>&1 \
	    || { tail -5 $(TAP_CHECK_DIR)/bad_tap.log; exit 1; }
	grep "^bad tap" $(TAP_CHECK_DIR)/bad_tap.log
	IN=$(TAP_CHECK_DIR)/bad_tap.odb SDC=constraints/func.sdc REPORT_DIR=$(TAP_CHECK_DIR) \
	    $(OPENROAD) $(FLOW_DIR)/tap_report.tcl > $(TAP_CHECK_DIR)/tap_report.log 2>&1; \
	    status=$$?; pin=$$(sed -n 's/^bad tap: .*, which drives \(.*\), is now .*/\1/p' $(TAP_CHECK_DIR)/bad_tap.log); \
	    grep "^FAIL\|^macro taps" $(TAP_CHECK_DIR)/7_macro_taps.txt; \
	    if [ $$status -ne 0 ] && [ -n "$$pin" ] && [ "$$(grep -c '^FAIL' $(TAP_CHECK_DIR)/7_macro_taps.txt)" = 1 ] \
	            && grep -q "^FAIL $$pin " $(TAP_CHECK_DIR)/7_macro_taps.txt; then \
	        echo "tap-report-check: the report fails on the bad tap alone, as it must"; \
	    else \
	        echo "tap-report-check: the report did not fail on the bad tap alone"; exit 1; \
	    fi

# Global route with the functional repair and the shift hold repair on the same estimate, where ideas are
# judged; then detailed routing. The database keeps the name that sign-off reads, and the DEF feeds the GDS
# merge.
groute: $(BUILD_DIR)/final_groute.odb
$(BUILD_DIR)/8_groute_func.odb: $(BUILD_DIR)/8_groute.sha
	IN=$(BUILD_DIR)/7_taps.odb OUT=$@ SDC=$(FLOW_SDC) REPORT_DIR=$(REPORT_DIR) \
	    $(TIMED) groute_func $(OPENROAD) $(FLOW_DIR)/route.tcl > $(BUILD_DIR)/8_groute_func.log 2>&1 \
	    || { rm -f $@; tail -5 $(BUILD_DIR)/8_groute_func.log; exit 1; }
	cp $(REPORT_DIR)/8_route.txt $(REPORT_DIR)/8_groute_func.txt

# The shift session is a step of its own, so that a change to it leaves the functional session standing.
$(SHIFT_ODB): $(BUILD_DIR)/8_groute_shift.sha
	cp $(REPORT_DIR)/8_groute_func.txt $(REPORT_DIR)/8_route.txt
	IN=$(BUILD_DIR)/8_groute_func.odb OUT=$@ SDC=constraints/shift.sdc REPORT_DIR=$(REPORT_DIR) \
	    $(TIMED) groute_shift $(OPENROAD) $(FLOW_DIR)/route_shift.tcl > $(BUILD_DIR)/8_groute_shift.log 2>&1 \
	    || { rm -f $@; tail -5 $(BUILD_DIR)/8_groute_shift.log; exit 1; }
	cp $(REPORT_DIR)/8_route.txt $(REPORT_DIR)/8_groute_shift.txt
ifeq ($(ROUTE_SETUP_SESSION),1)

$(BUILD_DIR)/final_groute.odb: $(BUILD_DIR)/8_groute_setup.sha
	cp $(REPORT_DIR)/8_groute_shift.txt $(REPORT_DIR)/8_route.txt
	IN=$(SHIFT_ODB) OUT=$@ SDC=$(FLOW_SDC) REPORT_DIR=$(REPORT_DIR) \
	    $(TIMED) groute_setup $(OPENROAD) $(FLOW_DIR)/route_setup.tcl > $(BUILD_DIR)/8_groute_setup.log 2>&1 \
	    || { rm -f $@; tail -5 $(BUILD_DIR)/8_groute_setup.log; exit 1; }
endif
	$(PYROAD) $(SCRIPT_DIR)/region_report.py $@ $(REPORT_DIR)/8_regions.txt \
	    > $(BUILD_DIR)/8_regions.log 2>&1 || { tail -5 $(BUILD_DIR)/8_regions.log; exit 1; }
	{ cat $(REPORT_DIR)/8_route.txt; grep -h "GRT-0096\|^Total \|^M[1-9] " $(BUILD_DIR)/8_groute_func.log | head -12; } \
	    > $(REPORT_DIR)/8_groute.txt
	cat $(REPORT_DIR)/8_groute.txt $(REPORT_DIR)/8_regions.txt

route: $(BUILD_DIR)/final.odb
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/8_route.sha
	cp $(REPORT_DIR)/8_groute.txt $(REPORT_DIR)/8_route.txt
	IN=$(BUILD_DIR)/final_groute.odb OUT=$@ DEF=$(BUILD_DIR)/final.def REPORT_DIR=$(REPORT_DIR) \
	    ROUTE_THREADS=$(ROUTE_THREADS) \
	    $(TIMED) route $(OPENROAD) $(FLOW_DIR)/route_detail.tcl > $(BUILD_DIR)/8_route.log 2>&1 \
	    || { tail -5 $(BUILD_DIR)/8_route.log; exit 1; }
	cat $(REPORT_DIR)/8_route.txt

# =============================================================================
# Hand-off views
# =============================================================================

# Extraction, netlist and abstract in one session, then the Liberty view of each corner in a session of its own.
views: $(FINAL_DIR)/final.gds
$(FINAL_DIR)/final.gds: $(FINAL_DIR)/9_views.sha
	mkdir -p $(VIEW_DIR)
	IN=$(FINAL_DIR)/final.odb VIEW_DIR=$(VIEW_DIR) \
	    $(TIMED) views $(OPENROAD) $(FLOW_DIR)/views.tcl > $(FINAL_DIR)/9_views.log 2>&1 \
	    || { tail -5 $(FINAL_DIR)/9_views.log; exit 1; }
	for corner in $(CORNERS); do \
	    IN=$(FINAL_DIR)/final.odb VIEW_DIR=$(VIEW_DIR) CORNER=$$corner SDC=constraints/func.sdc \
	        $(TIMED) timing_model_$$corner $(OPENROAD) $(FLOW_DIR)/timing_model.tcl \
	        > $(FINAL_DIR)/9_timing_model_$$corner.log 2>&1 || { tail -5 $(FINAL_DIR)/9_timing_model_$$corner.log; exit 1; }; \
	done
	TOP=$(TOP) DEF=$(FINAL_DIR)/final.def OUT=$@ KLAYOUT_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    LEF_FILES="$(LAYOUT_LEFS)" GDS_FILES="$(CELL_GDS)" GDS_ALLOW_EMPTY='fake.*' \
	    $(TIMED) gds_merge $(PYTHON_EXE) $(SCRIPT_DIR)/gds_merge.py > $(FINAL_DIR)/9_gds.log 2>&1 \
	    || { rm -f $@; tail -5 $(FINAL_DIR)/9_gds.log; exit 1; }
	grep -h "^GDS merge" $(FINAL_DIR)/9_gds.log

# =============================================================================
# Routed database reports
# =============================================================================

# Every corner and mode is run before the verdict, so one failure does not hide another.
clock-report: $(FINAL_DIR)/final.gds
	status=0; \
	for corner in $(CORNERS); do \
	    rm -f $(FINAL_REPORT_DIR)/clock_$$corner.txt; \
	    IN=$(FINAL_DIR)/final.odb CORNER=$$corner OUT=$(FINAL_REPORT_DIR)/clock_$$corner.txt \
	        PARASITICS=$(VIEW_DIR)/$(TOP)_$$(echo $$corner | tr A-Z a-z).spef \
	        $(OPENROAD) $(SCRIPT_DIR)/clock_report.tcl > $(FINAL_DIR)/clock_report_$$corner.log 2>&1 || status=1; \
	    test -s $(FINAL_REPORT_DIR)/clock_$$corner.txt || { echo "clock_report $$corner: no report"; status=1; }; \
	done; \
	cat $(FINAL_REPORT_DIR)/clock_*.txt > $(FINAL_REPORT_DIR)/clock.txt; cat $(FINAL_REPORT_DIR)/clock.txt; exit $$status

slack-report: $(FINAL_DIR)/final.gds
	for corner in $(CORNERS); do \
	    IN=$(FINAL_DIR)/final.odb CORNER=$$corner MODE=func OUT=$(FINAL_REPORT_DIR)/slack_func_$$corner.txt \
	        PARASITICS=$(VIEW_DIR)/$(TOP)_$$(echo $$corner | tr A-Z a-z).spef \
	        $(OPENROAD) $(SCRIPT_DIR)/slack_report.tcl > $(FINAL_DIR)/slack_report_$$corner.log 2>&1 || exit 1; \
	done
	cat $(FINAL_REPORT_DIR)/slack_func_*.txt

# Slack by clock on the global-route estimate of final_groute.odb at SS, for comparing outlines at global
# route beside the stage's congestion and region density (8_groute.txt, 8_regions.txt)
.PHONY: groute-report
groute-report: $(BUILD_DIR)/final_groute.odb
	IN=$< CORNER=SS MODE=func OUT=$(REPORT_DIR)/8_groute_slack_SS.txt PARASITICS=global \
	    $(OPENROAD) $(SCRIPT_DIR)/slack_report.tcl > $(BUILD_DIR)/8_groute_slack_SS.log 2>&1 \
	    || { tail -5 $(BUILD_DIR)/8_groute_slack_SS.log; exit 1; }
	cat $(REPORT_DIR)/8_groute.txt $(REPORT_DIR)/8_regions.txt $(REPORT_DIR)/8_groute_slack_SS.txt

# Slack by path group for one check ($(1): hold or setup), every mode and corner, then the reports together.
# Setup by the same groups serves a re-timing of the routed block beside its hold report; setup is judged
# by the sign-off.
define group_report
	status=0; \
	for mode in $(MODES); do for corner in $(CORNERS); do \
	    rm -f $(FINAL_REPORT_DIR)/$(1)_$${mode}_$$corner.txt; \
	    CHECK=$(1) IN=$(FINAL_DIR)/final.odb CORNER=$$corner MODE=$$mode OUT=$(FINAL_REPORT_DIR)/$(1)_$${mode}_$$corner.txt \
	        PARASITICS=$(VIEW_DIR)/$(TOP)_$$(echo $$corner | tr A-Z a-z).spef \
	        $(OPENROAD) $(SCRIPT_DIR)/hold_report.tcl > $(FINAL_DIR)/$(1)_report_$${mode}_$$corner.log 2>&1 || status=1; \
	    test -s $(FINAL_REPORT_DIR)/$(1)_$${mode}_$$corner.txt || { echo "$(1)_report $$mode $$corner: no report"; status=1; }; \
	done; done; \
	cat $(FINAL_REPORT_DIR)/$(1)_*_*.txt > $(FINAL_REPORT_DIR)/$(1).txt; cat $(FINAL_REPORT_DIR)/$(1).txt; exit $$status
endef

hold-report: $(FINAL_DIR)/final.gds
	$(call group_report,hold)

setup-group-report: $(FINAL_DIR)/final.gds
	$(call group_report,setup)

# Core clock delays by gate, region and branch against the placement estimate. The database, corner and
# parasitics can be set on the command line, for a global-route trial or PARASITICS=placement.
DIAGNOSIS_DB         ?= $(FINAL_DIR)/final.odb
DIAGNOSIS_CORNER     ?= SS
DIAGNOSIS_PARASITICS ?= $(VIEW_DIR)/$(TOP)_$(shell echo $(DIAGNOSIS_CORNER) | tr A-Z a-z).spef

.PHONY: clock-diagnosis
clock-diagnosis:
	rm -f $(FINAL_REPORT_DIR)/core_clk_diagnosis.txt
	IN=$(DIAGNOSIS_DB) CORNER=$(DIAGNOSIS_CORNER) PARASITICS=$(DIAGNOSIS_PARASITICS) \
	    OUT=$(FINAL_REPORT_DIR)/core_clk_diagnosis.txt \
	    $(OPENROAD) $(SCRIPT_DIR)/clock_diagnosis.tcl > $(FINAL_DIR)/clock_diagnosis.log 2>&1 \
	    || { tail -5 $(FINAL_DIR)/clock_diagnosis.log; exit 1; }

# =============================================================================
# Floorplan and scan targets
# =============================================================================

check-floorplan: $(BUILD_DIR)/6_dpl.odb
	FLOORPLAN_DB=$(BUILD_DIR)/4_scan.odb PLACED_DB=$(BUILD_DIR)/6_dpl.odb SETTINGS=$(FLOW_DIR)/flow.mk \
	    $(PYROAD) $(SCRIPT_DIR)/check_floorplan.py

# The outline, macro, keep-out, pin and layer items on the floorplan with taps and grid, before placement
.PHONY: check-floorplan-early check-floorplan-ceiling
check-floorplan-early: $(BUILD_DIR)/3_pdn.odb
	FLOORPLAN_DB=$(BUILD_DIR)/3_pdn.odb PLACED_DB=$(BUILD_DIR)/3_pdn.odb SCAN_CHAINS_STITCHED=0 \
	    SETTINGS=$(FLOW_DIR)/flow.mk $(PYROAD) $(SCRIPT_DIR)/check_floorplan.py

# The same check on a copy of the floorplan whose die is one site row pitch (2.16 um) wider must fail on the
# die area, which for the compact outline lies over its 39,700 um2 ceiling.
CEILING_DIR := $(BUILD_DIR)/ceiling
check-floorplan-ceiling: $(BUILD_DIR)/3_pdn.odb
	rm -rf $(CEILING_DIR) && mkdir -p $(CEILING_DIR)
	IN=$(BUILD_DIR)/3_pdn.odb OUT=$(CEILING_DIR)/wide.odb GROW_UM=2.16 $(PYROAD) tests/cases/grow_die.py \
	    > $(CEILING_DIR)/grow_die.log 2>&1 || { tail -5 $(CEILING_DIR)/grow_die.log; exit 1; }
	FLOORPLAN_DB=$(CEILING_DIR)/wide.odb PLACED_DB=$(CEILING_DIR)/wide.odb SCAN_CHAINS_STITCHED=0 \
	    SETTINGS=$(FLOW_DIR)/flow.mk $(PYROAD) $(SCRIPT_DIR)/check_floorplan.py > $(CEILING_DIR)/check.log 2>&1; \
	    status=$$?; grep "die area\|items failed" $(CEILING_DIR)/check.log; \
	    if [ $$status -ne 0 ] && grep -q "^FAIL  die area" $(CEILING_DIR)/check.log; then \
	        echo "check-floorplan-ceiling: the check fails on the wider die, as it must"; \
	    else \
	        echo "check-floorplan-ceiling: the check did not fail on the die area of the wider die"; exit 1; \
	    fi
