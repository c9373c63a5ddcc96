# Timing ECO on the routed block (eco_repair.tcl), written as the fill stage of the
# flow variant 'eco', whose final report and GDS the flow builds as for the base run.
# Its result is the delivered base. It runs at the detailed router's thread count,
# since it ends in a detailed route.

ECO_VARIANT = eco
ECO_SOURCE_RESULTS = $(FLOW_RESULTS)
ECO_RESULTS = $(FLOW_WORK)/results/asap7/mau/$(ECO_VARIANT)
ECO_FILL_ODB = $(ECO_RESULTS)/6_1_fill.odb
ECO_ODB = $(ECO_RESULTS)/6_final.odb
ECO_GDS = $(ECO_RESULTS)/6_final.gds
ECO_THREADS = $(DETAIL_ROUTE_THREADS)

# Constraints and parasitics of the start: sign-off's budgets with the scan pins free
# (flow/eco.sdc), on sign-off's own extraction of the routed base at SS and FF. With
# ECO_PARASITICS empty, the flow's 6_final.spef serves both corners.
ECO_SDC = flow/eco.sdc
ECO_PARASITICS = $(SIGNOFF_OUT)/mau_routed/parasitics
ECO_SPEF = $(if $(ECO_PARASITICS),$(ECO_PARASITICS)/SS.spef)

$(SIGNOFF_OUT)/mau_routed/parasitics/SS.spef: $(FINAL_GDS)
	signoff run $(SIGNOFF_CONFIG) -D stage=base -j $(SIGNOFF_THREADS) --only parasitics --out $(SIGNOFF_OUT)/mau_routed
	test -s $(SIGNOFF_OUT)/mau_routed/parasitics/SS.spef
	test -s $(SIGNOFF_OUT)/mau_routed/parasitics/FF.spef

# Repair settings. ECO_REPAIRS names the repair steps (design for slew and
# capacitance, setup, hold). The clock slew target is only reported. It is the 60 ps limit at
# TT less 5%, because these wire-bound slews read about 5% higher at SS.
# Hold repair aims at ECO_HOLD_MARGIN ps of hold slack in the block alone, so that the
# block keeps hold when the chip times it flat beside its neighbours (make flat). The
# nets that the repair changes are timed on estimates here, and a hold cell that takes
# a load off a net speeds up the net's other paths. On the 1.1 base an aim of 15 ps
# gave +10.7 ps at sign-off, on such a sibling path.
ECO_REPAIRS = design setup hold
ECO_SETUP_MARGIN = 15
ECO_SETUP_LOSS = 5
ECO_HOLD_MARGIN = 20
ECO_CLOCK_SLEW = 58
ECO_PORT_BUFFER = BUFx2_ASAP7_75t_L

ECO_ENV = ECO_SOURCE=$(abspath $(ECO_SOURCE_RESULTS)) ECO_SDC=$(abspath $(ECO_SDC)) \
  ECO_PARASITICS=$(if $(ECO_PARASITICS),$(abspath $(ECO_PARASITICS))) \
  ECO_REPAIRS="$(ECO_REPAIRS)" ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) \
  ECO_SETUP_LOSS=$(ECO_SETUP_LOSS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_PORT_BUFFER=$(ECO_PORT_BUFFER)

.PHONY: eco

# Repair and legalization, then the route of the changed nets in a session of its own.
# Every net that the repair left alone must keep the base's wire.
ECO_PLACED = $(ECO_RESULTS)/6_0_eco_placed
ECO_LOGS = $(FLOW_WORK)/logs/asap7/mau/$(ECO_VARIANT)

$(ECO_PLACED).odb: $(FINAL_ODB) $(ECO_SPEF) $(ECO_SDC) $(CONSTRAINT_FILES) flow/eco_repair.tcl flow/eco_route.tcl \
  flow/hold_cells.tcl flow/eco.mk
	$(ECO_ENV) $(ORFS_LAYOUT) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS) \
	  run RUN_SCRIPT=flow/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco

# $(call eco_route,PLACED_STEM,OUT_STEM,ORFS_COMMAND,LOG_STEM): the route session, and up
# to two more from the database that it writes when new cells had to move (eco_route_run.tcl)
eco_route = stem=$(1); for attempt in 1 2 3; do \
	  retry=$(2)_retry$$attempt; rm -f $$retry.odb; \
	  ECO_ROUTE_IN=$$stem ECO_ROUTE_OUT=$(2) ECO_ROUTE_RETRY=$$([ $$attempt -lt 3 ] && echo $$retry) \
	    $(3) run RUN_SCRIPT=flow/eco_route_run.tcl RUN_LOG_NAME_STEM=$(4)$$([ $$attempt -gt 1 ] && echo _$$attempt) || exit 1; \
	  [ -f $$retry.odb ] || break; \
	  stem=$$retry; \
	done; test -f $(2).odb

# Hold pass: the repair times its new nets on estimates, and on the base with spare cells
# an aim of 20 ps gave -2.2 ps on the extracted route, at a RAM's write enable. Where the
# route's extracted hold slack (the worst over the corners) is under ECO_HOLD_FLOOR ps,
# the routed database goes through the repair once more, hold alone, on the flow's
# extraction of that route for both corners, and its new cells are routed in the same way.
# The pass then ends the stage whatever its figure, which sign-off judges.
ECO_HOLD_FLOOR = 10
ECO_ROUTED = $(ECO_RESULTS)/6_0_eco_routed
ECO_HOLD_START = $(ECO_RESULTS)/6_0_eco_hold_start
ECO_HOLD_PLACED = 6_0_eco_hold_placed
ECO_ROUTE_ORFS = $(ORFS_LAYOUT) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS)

$(ECO_FILL_ODB): $(ECO_PLACED).odb flow/eco_route.tcl flow/eco_route_run.tcl flow/eco_route_check.tcl
	rm -f $(ECO_ROUTED).hold
	$(call eco_route,$(abspath $(ECO_PLACED)),$(abspath $(ECO_ROUTED)),$(ECO_ROUTE_ORFS),6_0_eco_route)
	test -s $(ECO_ROUTED).hold
	if awk -v slack=$$(cat $(ECO_ROUTED).hold) -v floor=$(ECO_HOLD_FLOOR) 'BEGIN { exit !(slack < floor) }'; then \
	  echo "ECO hold pass: hold slack $$(cat $(ECO_ROUTED).hold) ps after the route, under $(ECO_HOLD_FLOOR) ps"; \
	  rm -rf $(ECO_HOLD_START); mkdir -p $(ECO_HOLD_START); \
	  cp $(ECO_ROUTED).odb $(ECO_HOLD_START)/6_final.odb; \
	  cp $(ECO_ROUTED).spef $(ECO_HOLD_START)/SS.spef; cp $(ECO_ROUTED).spef $(ECO_HOLD_START)/FF.spef; \
	  $(ECO_ENV) ECO_SOURCE=$(abspath $(ECO_HOLD_START)) ECO_PARASITICS=$(abspath $(ECO_HOLD_START)) \
	    ECO_REPAIRS=hold ECO_PLACED_STEM=$(ECO_HOLD_PLACED) \
	    $(ECO_ROUTE_ORFS) run RUN_SCRIPT=flow/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco_hold || exit 1; \
	  $(call eco_route,$(abspath $(ECO_RESULTS))/$(ECO_HOLD_PLACED),$(abspath $(@:.odb=)),$(ECO_ROUTE_ORFS),6_0_eco_hold_route) \
	    || exit 1; \
	  echo "ECO hold pass: hold slack $$(cat $(@:.odb=.hold)) ps after its route"; \
	else \
	  cp $(ECO_ROUTED).odb $@; cp $(ECO_ROUTED).sdc $(@:.odb=.sdc); cp $(ECO_ROUTED).spef $(@:.odb=.spef); \
	fi
	BASE=$(FINAL_ODB) ODB=$@ $(OPENROAD_BATCH) flow/eco_route_check.tcl > $(ECO_LOGS)/6_0_eco_wires.log 2>&1 \
	  || { grep '^WIRES\|^ERROR' $(ECO_LOGS)/6_0_eco_wires.log; mv $@ $(@:.odb=_rejected.odb); exit 1; }
	grep '^WIRES' $(ECO_LOGS)/6_0_eco_wires.log
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

$(ECO_ODB): $(ECO_FILL_ODB) flow/layer_rc.tcl
	$(ORFS_LAYOUT) FLOW_VARIANT=$(ECO_VARIANT) do-6_report

$(ECO_GDS): $(ECO_ODB)
	$(ORFS_LAYOUT) FLOW_VARIANT=$(ECO_VARIANT) do-gds

eco: $(ECO_GDS)
