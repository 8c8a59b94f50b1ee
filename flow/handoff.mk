# -----------------------------------------------------------------------------
# handoff.mk : hand-off set of the routed block and its read-back
# -----------------------------------------------------------------------------

# Each outline's set, limits and sign-off report are taken by its configuration's name, so that neither set
# overwrites or borrows from the other.
HANDOFF_DIR     ?= build/handoff/$(CONFIG_NAME)
HANDOFF_LIMITS  := signoff/$(CONFIG_NAME).limits.toml
HANDOFF_PENDING := signoff/pending
HANDOFF_SIGNOFF := build/signoff/$(CONFIG_NAME)/report.json
HANDOFF_HOLD    := $(FINAL_REPORT_DIR)/hold.txt
LOWER_CORNERS   := $(shell echo $(CORNERS) | tr A-Z a-z)
# Stand-alone constraints of each mode and corner, with the port slack tables of the block's own constraints
HANDOFF_SDC_DIR ?= $(VIEW_DIR)/sdc
HANDOFF_SDCS    := $(foreach mode,$(MODES),$(foreach corner,$(LOWER_CORNERS),$(mode)_$(corner)))

.PHONY: handoff handoff-sdc handoff-check

# =============================================================================
# Collection
# =============================================================================

# Every view of the views stage and every macro view is required. The reports join only when they are newer than the routed
# database, so that a summary of an earlier layout never travels with this one.
handoff: $(FINAL_DIR)/final.gds
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	$(MAKE) --no-print-directory handoff-sdc
	for file in $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP).lef $(foreach name,$(HANDOFF_SDCS),$(HANDOFF_SDC_DIR)/$(name).sdc) \
	            $(foreach corner,$(LOWER_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).lib $(VIEW_DIR)/$(TOP)_$(corner).spef) \
	            $(MACRO_VIEWS); do \
	    test -s $$file || { echo "handoff: missing or empty $$file"; exit 1; }; \
	    cp $$file $(HANDOFF_DIR)/ || exit 1; \
	done
	cp $(FINAL_DIR)/final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(HANDOFF_LIMITS) $(HANDOFF_DIR)/
	for pair in $(HANDOFF_PENDING):pending $(HANDOFF_SIGNOFF):signoff_report.json $(HANDOFF_HOLD):hold_report.txt; do \
	    file=$${pair%%:*}; \
	    if [ -s $$file ] && [ $$file -nt $(FINAL_DIR)/final.odb -o $$file = $(HANDOFF_PENDING) ]; then \
	        cp $$file $(HANDOFF_DIR)/$${pair##*:}; \
	    else \
	        echo "handoff: $$file left out (absent, or older than $(FINAL_DIR)/final.odb)"; \
	    fi; \
	done
	commit=$$(git describe --always --dirty) && cd $(HANDOFF_DIR) && { \
	    echo "# manifest.sha256 : hand-off set of $(TOP) for $(CONFIG_NAME), written by make handoff (flow/handoff.mk)"; \
	    echo "# from $(FINAL_DIR)/final.odb at commit $$commit"; \
	    sha256sum $$(ls | grep -vx manifest.sha256); \
	} > manifest.sha256
	$(MAKE) --no-print-directory handoff-check FINAL_DIR=$(FINAL_DIR) HANDOFF_DIR=$(HANDOFF_DIR)

# Each mode and corner in a session of its own, on the routed database and the corner's parasitics
handoff-sdc: $(FINAL_DIR)/final.gds
	rm -rf $(HANDOFF_SDC_DIR)
	mkdir -p $(HANDOFF_SDC_DIR)
	commit=$$(git describe --always --dirty) && \
	for name in $(HANDOFF_SDCS); do \
	    mode=$${name%_*}; corner=$${name#*_}; \
	    IN=$(FINAL_DIR)/final.odb MODE=$$mode CORNER=$$(echo $$corner | tr a-z A-Z) SDC=constraints/$$mode.sdc \
	        PARASITICS=$(VIEW_DIR)/$(TOP)_$$corner.spef OUT=$(HANDOFF_SDC_DIR)/$$name.sdc \
	        REFERENCE=$(HANDOFF_SDC_DIR)/$$name.slack COMMIT=$$commit \
	        $(TIMED) handoff_sdc_$$name $(OPENROAD) $(SCRIPT_DIR)/handoff/write_sdc.tcl \
	        > $(HANDOFF_SDC_DIR)/$$name.log 2>&1 || { tail -5 $(HANDOFF_SDC_DIR)/$$name.log; exit 1; }; \
	    tail -1 $(HANDOFF_SDC_DIR)/$$name.log; \
	done

# =============================================================================
# Read-back
# =============================================================================

# Each check runs before the verdict, so that one failure does not hide another.
handoff-check:
	@status=0; \
	unlisted=$$(comm -13 <(grep -v '^#' $(HANDOFF_DIR)/manifest.sha256 | awk '{print $$2}' | sort) \
	                     <(ls $(HANDOFF_DIR) | grep -vx manifest.sha256 | sort) | tr '\n' ' '); \
	if [ -z "$$unlisted" ] && (cd $(HANDOFF_DIR) && sha256sum --strict --quiet -c manifest.sha256); then \
	    echo "HANDOFF MANIFEST PASS $$(grep -vc '^#' $(HANDOFF_DIR)/manifest.sha256) files"; \
	else \
	    echo "HANDOFF MANIFEST FAIL, sums above, unlisted files: $${unlisted:-none}"; status=1; \
	fi; \
	TOP=$(TOP) NETLIST=$(HANDOFF_DIR)/$(TOP).v LEF=$(HANDOFF_DIR)/$(TOP).lef \
	    LIBERTY="$(foreach corner,$(LOWER_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)" \
	    MACRO_LIBERTY="$(foreach view,$(MACRO_VIEWS),$(HANDOFF_DIR)/$(notdir $(view)))" \
	    $(OPENROAD) $(SCRIPT_DIR)/handoff/ports.tcl > $(HANDOFF_DIR)_ports.log 2>&1 || status=1; \
	grep -h "^Hand-off\|^  " $(HANDOFF_DIR)_ports.log; \
	grep -q "HANDOFF PORTS PASS" $(HANDOFF_DIR)_ports.log && echo "HANDOFF PORTS PASS" \
	    || { echo "HANDOFF PORTS FAIL, see $(HANDOFF_DIR)_ports.log"; status=1; }; \
	TOP=$(TOP) GDS=$(HANDOFF_DIR)/$(TOP).gds LEF=$(HANDOFF_DIR)/$(TOP).lef \
	    $(PYTHON_EXE) $(SCRIPT_DIR)/handoff/gds_check.py || status=1; \
	for name in $(HANDOFF_SDCS); do \
	    corner=$${name#*_}; \
	    TOP=$(TOP) NETLIST=$(HANDOFF_DIR)/$(TOP).v PARASITICS=$(HANDOFF_DIR)/$(TOP)_$$corner.spef \
	        SDC=$(HANDOFF_DIR)/$$name.sdc CORNER=$$(echo $$corner | tr a-z A-Z) \
	        REFERENCE=$(HANDOFF_SDC_DIR)/$$name.slack PLATFORM_DIR=$(PLATFORM_DIR) MACRO_DIR=$(HANDOFF_DIR) \
	        sta -no_init -exit $(SCRIPT_DIR)/handoff/sdc_check.tcl > $(HANDOFF_DIR)_sdc_$$name.log 2>&1 || status=1; \
	    grep -h "^HANDOFF SDC\|^  " $(HANDOFF_DIR)_sdc_$$name.log \
	        || { echo "HANDOFF SDC FAIL $$name.sdc, no verdict in $(HANDOFF_DIR)_sdc_$$name.log"; status=1; }; \
	done; \
	exit $$status
