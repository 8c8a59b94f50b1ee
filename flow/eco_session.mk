# -----------------------------------------------------------------------------
# eco_session.mk : one session of flow/eco.tcl on a routed database
# -----------------------------------------------------------------------------

# Settings of every session: the setup and hold margins of repair, the extra hold margin at the macro inputs
# (the route stage's, flow/route_margin.tcl), the router's last pass, and the virtual memory cap of the session
# in kB: with every wired net open to the router, the first pass of the block's detailed routing peaked at
# 31.1 GB (run E6) and the stage at 17.9 GB since the rules keep their nets (E12); virtual memory runs a few GB
# above that.
ECO_SETUP_MARGIN        ?= 5.0
ECO_HOLD_MARGIN         ?= 5.0
ECO_MACRO_HOLD_MARGIN   ?= 13.0
ECO_ROUTE_END_ITERATION ?= 16
ECO_MEMORY_KB           ?= 40000000

# A session repairs an outline's own routed database (flow/repair.mk). Arguments: 1 the database written, 2 its
# report folder, 3 1 for a trial that stops after global routing, 4 the routed database read, 5 the prefix of
# its extracted parasitics (_ss.spef and _ff.spef), 6 its detailed routing report (the count of violations that
# the session may not exceed), 7 the patch sourced before repair (may be empty), 8 the threads of detailed
# routing, 9 the constraints read (the flow's constraints when empty).
define eco_session
	ulimit -v $(ECO_MEMORY_KB); \
	IN=$(strip $(4)) OUT=$(1) DEF=$(basename $(1)).def SDC=$(or $(strip $(9)),$(FLOW_SDC)) REPORT_DIR=$(2) \
	    SPEF_SS=$(5)_ss.spef SPEF_FF=$(5)_ff.spef \
	    ROUTE_THREADS=$(8) ROUTED_VIOLATIONS=$$(grep -c "violation type" $(6)) \
	    ECO_PATCH=$(7) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	    ECO_MACRO_HOLD_MARGIN=$(ECO_MACRO_HOLD_MARGIN) \
	    ECO_ROUTE_END_ITERATION=$(ECO_ROUTE_END_ITERATION) ECO_TRIAL=$(3) \
	    $(FLOW_DIR)/timed.sh $(2)/times.txt eco $(OPENROAD) $(FLOW_DIR)/eco.tcl > $(basename $(1)).log 2>&1 \
	    || { rm -f $(1); cat $(2)/eco.txt; tail -5 $(basename $(1)).log; exit 1; }
	cat $(2)/eco.txt $(2)/times.txt
endef
