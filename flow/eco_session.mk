# -----------------------------------------------------------------------------
# eco_session.mk : one session of flow/eco.tcl on a routed database
# -----------------------------------------------------------------------------

# Serves release 1.3's ECO on R7 (flow/eco.mk) and the compact derivative's post-route repair on its own routed
# database (flow/repair.mk). Arguments: 1 the database written, 2 its report folder, 3 1 for a trial that stops
# after global routing, 4 the routed database read, 5 the prefix of its extracted parasitics (_ss.spef and
# _ff.spef), 6 its detailed routing report (the count of violations that the session may not exceed), 7 the
# patch sourced before repair (may be empty), 8 the threads of detailed routing.
define eco_session
	ulimit -v $(ECO_MEMORY_KB); \
	IN=$(strip $(4)) OUT=$(1) DEF=$(basename $(1)).def SDC=$(FLOW_SDC) REPORT_DIR=$(2) \
	    SPEF_SS=$(5)_ss.spef SPEF_FF=$(5)_ff.spef \
	    ROUTE_THREADS=$(8) ROUTED_VIOLATIONS=$$(grep -c "violation type" $(6)) \
	    ECO_PATCH=$(7) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	    ECO_MACRO_HOLD_MARGIN=$(ECO_MACRO_HOLD_MARGIN) \
	    ECO_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) ECO_TRIAL=$(3) \
	    $(FLOW_DIR)/timed.sh $(2)/times.txt eco $(OPENROAD) $(FLOW_DIR)/eco.tcl > $(basename $(1)).log 2>&1 \
	    || { rm -f $(1); cat $(2)/eco.txt; tail -5 $(basename $(1)).log; exit 1; }
	cat $(2)/eco.txt $(2)/times.txt
endef
