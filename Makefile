# -----------------------------------------------------------------------------
# Makefile : build, checks and sign-off of Peridot-DCC
# -----------------------------------------------------------------------------

SHELL   := /bin/bash
CORES   ?= 8

# =============================================================================
# Outline
# =============================================================================

# OUTLINE selects the outline's figures, build folder and sign-off configuration: standard (the default) or
# compact, the derivative.
OUTLINE ?= standard
ifeq ($(wildcard flow/outline/$(OUTLINE).mk),)
$(error OUTLINE=$(OUTLINE) has no flow/outline/$(OUTLINE).mk; the outlines are standard and compact)
endif
include flow/outline/$(OUTLINE).mk
CONFIG  := signoff/$(CONFIG_NAME).toml

.PHONY: all ci function model-test vectors-check early signoff model
all: place

# =============================================================================
# One make at a time
# =============================================================================

# Two invocations in one build folder race on the stage stamps, so a second one stops at once. The lock holds
# the top make's process id, and a lock whose process has ended is taken over. Each outline has a build folder
# and a lock of its own.
ifeq ($(MAKELEVEL),0)
MAKE_LOCK   := $(BUILD_ROOT)/make.pid
LOCK_HOLDER := $(shell mkdir -p $(BUILD_ROOT); \
    for attempt in 1 2; do \
        if (set -C; echo $$PPID > $(MAKE_LOCK)) 2> /dev/null; then exit 0; fi; \
        holder=$$(cat $(MAKE_LOCK) 2> /dev/null); \
        if [ -n "$$holder" ] && kill -0 $$holder 2> /dev/null; then echo $$holder; exit 0; fi; \
        rm -f $(MAKE_LOCK); \
    done; echo unknown)
ifneq ($(LOCK_HOLDER),)
$(error $(BUILD_ROOT) is in use by make process $(LOCK_HOLDER), so this make stops; run it again when that one has ended)
endif
endif

include flow/flow.mk
include flow/repair.mk
include flow/handoff.mk
-include model/Makefile.murphi

# =============================================================================
# Reference model
# =============================================================================

model-test:
	PYTHONPYCACHEPREFIX=build/pycache python3 -m unittest discover -s model -p 'test_*.py'

vectors-check:
	PYTHONPYCACHEPREFIX=build/pycache python3 model/make_vectors.py --check

# =============================================================================
# Sign-off
# =============================================================================

# Bench, design rules, coverage (from RTL freeze on) and mutants on the RTL; an OPEN or PARTIAL verdict exits 0.
function:
	signoff run $(CONFIG) -j $(CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function

early: $(BUILD_DIR)/6_dpl.odb
	signoff run $(CONFIG) -j $(CORES) --early $(BUILD_DIR)/6_dpl.odb --out build/signoff/early_$(CONFIG_NAME)

# The same on the floorplan with taps and grid, before placement
early-floorplan: $(BUILD_DIR)/3_pdn.odb
	signoff run $(CONFIG) -j $(CORES) --early $(BUILD_DIR)/3_pdn.odb --out build/signoff/early_floorplan_$(CONFIG_NAME)

# Every stage to the GDS is rebuilt where its inputs changed, then the command and the own checks all run, so
# that one failure does not hide another. SIGNOFF_ARGS=--record renews runs/signoff.csv on a release run.
SIGNOFF_ARGS ?=
signoff: $(FINAL_DIR)/final.gds
	status=0; \
	signoff run $(CONFIG) -j $(CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k $(FINAL_CHECKS) || status=1; \
	exit $$status

# =============================================================================
# Own checks
# =============================================================================

$(BUILD_DIR)/6_dpl.v: $(BUILD_DIR)/6_dpl.odb
	IN=$< OUT=$@ $(OPENROAD) $(SCRIPT_DIR)/scan_sim/write_netlist.tcl > $(BUILD_DIR)/6_dpl_netlist.log 2>&1

.PHONY: xsim scan-sim cell-share xsim-final scan-sim-final cell-share-final
xsim: $(BUILD_DIR)/1_synth.odb
	python3 $(SCRIPT_DIR)/xsim/xsim.py rtl
	python3 $(SCRIPT_DIR)/xsim/xsim.py netlist --netlist $(BUILD_DIR)/1_synth.v

scan-sim: $(BUILD_DIR)/6_dpl.v
	python3 $(SCRIPT_DIR)/scan_sim/scan_sim.py --netlist $<

cell-share: $(BUILD_DIR)/6_dpl.odb
	$(PYROAD) $(SCRIPT_DIR)/cell_share.py $<

# The same checks on the routed block's netlist and database
FINAL_CHECKS := xsim-final scan-sim-final cell-share-final clock-report slack-report hold-report check-floorplan-final

xsim-final: $(FINAL_DIR)/final.gds
	python3 $(SCRIPT_DIR)/xsim/xsim.py netlist --netlist $(VIEW_DIR)/$(TOP).v

scan-sim-final: $(FINAL_DIR)/final.gds
	python3 $(SCRIPT_DIR)/scan_sim/scan_sim.py --netlist $(VIEW_DIR)/$(TOP).v

cell-share-final: $(FINAL_DIR)/final.gds
	$(PYROAD) $(SCRIPT_DIR)/cell_share.py $(FINAL_DIR)/final.odb

check-floorplan-final: $(BUILD_DIR)/6_dpl.odb
	FLOORPLAN_DB=$(BUILD_DIR)/4_scan.odb PLACED_DB=$(BUILD_DIR)/6_dpl.odb SETTINGS=$(FLOW_DIR)/flow.mk \
	    $(PYROAD) $(SCRIPT_DIR)/check_floorplan.py

# Picture of the routed block with its macros named by unit, for the README
.PHONY: layout-picture
layout-picture: $(FINAL_DIR)/final.gds
	$(PYTHON_EXE) $(SCRIPT_DIR)/layout_image.py --label-macros $(FINAL_DIR)/final.def $(FINAL_REPORT_DIR)/final_layout.png 900 $(LAYOUT_LEFS)

# =============================================================================
# Landing checks
# =============================================================================

ci: model-test vectors-check macro-view-check macro-view-check-unscaled function place check-floorplan early \
    cell-share compact-floorplan

# The compact derivative only to its floorplan with taps and grid, from the same RTL and synthesis: the floorplan
# check's outline, macro, keep-out, pin and layer items, the check seen to fail on a die over the ceiling, and
# the sign-off's early checks on that database. The derivative is placed by its own targets.
.PHONY: compact-floorplan
compact-floorplan:
	$(MAKE) --no-print-directory OUTLINE=compact check-floorplan-early check-floorplan-ceiling early-floorplan
	cmp build/compact/flow/1_synth.v $(BUILD_DIR)/1_synth.v || { echo "compact-floorplan: the two outlines' netlists differ"; exit 1; }
