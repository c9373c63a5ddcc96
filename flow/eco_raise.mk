# Clock raise to 1.125 GHz: timing ECO rounds on a copy of the delivered base database,
# the routed base after its ECO stage (flow/eco.mk)

# Each round reads the database, parasitics and SDC that the round before it wrote,
# under the stem raise_N_NAME in the results of the flow variant 'raise'.

RAISE_VARIANT = raise
RAISE_RESULTS = $(FLOW_WORK)/results/asap7/mau/$(RAISE_VARIANT)
RAISE_ODB = $(RAISE_RESULTS)/6_final.odb
RAISE_GDS = $(RAISE_RESULTS)/6_final.gds
RAISE_THREADS = $(FLOW_THREADS)
RAISE_ORFS = $(ORFS_LAYOUT) FLOW_VARIANT=$(RAISE_VARIANT) NUM_CORES=$(RAISE_THREADS)
RAISE_CONSTRAINTS = eco/func.sdc eco/flow.sdc $(CONSTRAINT_FILES)

# Setup repair aims a little above zero, since sign-off extracts the wires afresh.
# Hold repair aims 18 ps above the SDC's 10 ps hold uncertainty, because the chip's flat
# timing can read hold inside a block several ps worse than the block alone, and the
# base left only +3.7 ps at FF. Round 1 may take SLVT to 26% of the cells, which leaves
# two points of the 28% cap to later rounds.
RAISE_SETUP_MARGIN = 5
RAISE_HOLD_MARGIN = 18
RAISE_SLVT_SHARE = 26

.PHONY: raise raise-round1 raise-round2 raise-route-check-bad

# Copy of the delivered base database with its parasitics
RAISE_START = $(ECO_ODB)

$(RAISE_RESULTS)/raise_0_base.odb: $(RAISE_START)
	mkdir -p $(RAISE_RESULTS)
	cp $(ECO_RESULTS)/6_final.spef $(RAISE_RESULTS)/raise_0_base.spef
	cp $(RAISE_START) $@

# Round 1: Vt swaps by slack, no routing change, so the base parasitics still hold
$(RAISE_RESULTS)/raise_1_vt.odb: $(RAISE_RESULTS)/raise_0_base.odb eco/round1_vt.tcl $(RAISE_CONSTRAINTS)
	RAISE_IN=$(abspath $(RAISE_RESULTS))/raise_0_base RAISE_OUT=$(abspath $(RAISE_RESULTS))/raise_1_vt \
	  RAISE_SETUP_MARGIN=$(RAISE_SETUP_MARGIN) RAISE_SLVT_SHARE=$(RAISE_SLVT_SHARE) \
	  $(RAISE_ORFS) run RUN_SCRIPT=eco/round1_vt.tcl RUN_LOG_NAME_STEM=raise_1_vt
	cp $(RAISE_RESULTS)/raise_0_base.spef $(RAISE_RESULTS)/raise_1_vt.spef

raise-round1: $(RAISE_RESULTS)/raise_1_vt.odb

# Round 2: sizing and buffers, then an incremental route of the changed nets in a
# session of its own. Every other net must keep the base's wire, or the result is set
# aside.
RAISE_LOGS = $(FLOW_WORK)/logs/asap7/mau/$(RAISE_VARIANT)

$(RAISE_RESULTS)/raise_2_placed.odb: $(RAISE_RESULTS)/raise_1_vt.odb eco/round2_size.tcl flow/grt_prepare.tcl \
  flow/hold_cells.tcl flow/eco_route.tcl $(RAISE_CONSTRAINTS)
	RAISE_IN=$(abspath $(RAISE_RESULTS))/raise_1_vt RAISE_OUT=$(abspath $(RAISE_RESULTS))/raise_2_placed \
	  RAISE_SETUP_MARGIN=$(RAISE_SETUP_MARGIN) RAISE_HOLD_MARGIN=$(RAISE_HOLD_MARGIN) \
	  $(RAISE_ORFS) run RUN_SCRIPT=eco/round2_size.tcl RUN_LOG_NAME_STEM=raise_2_size

$(RAISE_RESULTS)/raise_2_size.odb: $(RAISE_RESULTS)/raise_2_placed.odb flow/eco_route.tcl flow/eco_route_run.tcl \
  flow/eco_route_check.tcl
	$(call eco_route,$(abspath $(RAISE_RESULTS))/raise_2_placed,$(abspath $(RAISE_RESULTS))/raise_2_size,$(RAISE_ORFS),raise_2_route)
	BASE=$(RAISE_START) ODB=$@ $(OPENROAD_BATCH) flow/eco_route_check.tcl > $(RAISE_LOGS)/raise_2_wires.log 2>&1 \
	  || { grep '^WIRES\|^ERROR' $(RAISE_LOGS)/raise_2_wires.log; mv $@ $(@:.odb=_rejected.odb); exit 1; }
	grep '^WIRES' $(RAISE_LOGS)/raise_2_wires.log

raise-round2: $(RAISE_RESULTS)/raise_2_size.odb

# The wire check must fail on round 1's result with one untouched net's patches
# dropped and one resized buffer's output net left without a wire, and on the same
# database with a list of released nets that names that touched net.
raise-route-check-bad: $(RAISE_RESULTS)/raise_1_vt.odb
	mkdir -p $(TARGETS_BAD)
	BASE=$(RAISE_START) ODB=$< BAD=$(TARGETS_BAD)/raise_wires.odb RELEASED=$(TARGETS_BAD)/raise_released.txt \
	  $(OPENROAD_BATCH) tests/cases/eco/wires_changed.tcl > $(TARGETS_BAD)/raise_wires_make.log 2>&1
	! BASE=$(RAISE_START) ODB=$(TARGETS_BAD)/raise_wires.odb $(OPENROAD_BATCH) flow/eco_route_check.tcl \
	  > $(TARGETS_BAD)/raise_wires.log 2>&1
	grep '^WIRES 1 untouched nets with other wires' $(TARGETS_BAD)/raise_wires.log
	grep '^WIRES 1 touched nets without a wire' $(TARGETS_BAD)/raise_wires.log
	! RELEASED=$(TARGETS_BAD)/raise_released.txt BASE=$(RAISE_START) ODB=$(TARGETS_BAD)/raise_wires.odb \
	  $(OPENROAD_BATCH) flow/eco_route_check.tcl > $(TARGETS_BAD)/raise_released.log 2>&1
	grep '^ERROR eco_route_check: released net .* is touched by the ECO' $(TARGETS_BAD)/raise_released.log

# The last round's database and SDC as the variant's fill stage, then the flow's own
# final report (extraction, netlist, SPEF) and GDS. The synthesized netlist is the
# base's, since no round changes the function.
RAISE_LAST = raise_2_size

$(RAISE_RESULTS)/6_1_fill.odb: $(RAISE_RESULTS)/$(RAISE_LAST).odb
	cp $(RAISE_RESULTS)/$(RAISE_LAST).sdc $(RAISE_RESULTS)/6_1_fill.sdc
	cp $(RAISE_RESULTS)/6_1_fill.sdc $(RAISE_RESULTS)/6_final.sdc
	cp $(SYNTH_NETLIST) $(RAISE_RESULTS)/1_synth.v
	cp $< $@

$(RAISE_ODB): $(RAISE_RESULTS)/6_1_fill.odb flow/layer_rc.tcl
	$(RAISE_ORFS) do-6_report

$(RAISE_GDS): $(RAISE_ODB)
	$(RAISE_ORFS) do-gds

raise: $(RAISE_GDS)

# Sign-off of the clock-raise stepping with its own configuration
RAISE_SIGNOFF_CONFIG = signoff/mau_eco.toml

raise-signoff: $(RAISE_GDS)
	signoff run $(RAISE_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/mau_eco

# Own targets of the clock raise: the ECO budget against the base, port-register skew
# under the raised clock's constraints, and the scan shift simulation of its netlist,
# since round 2 puts buffers between the flip-flops of the chains. They run ahead of
# the base's targets, and one verdict over the pending list judges both (targets.mk),
# so this file is included after that one.
TARGET_NAMES += raise_budget raise_clocks_slow raise_clocks_fast raise_scan

targets: raise-targets
targets-bad: raise-targets-bad raise-route-check-bad

.PHONY: raise-signoff raise-targets raise-targets-bad
raise-targets raise-targets-bad raise-route-check-bad: FLOW_THREADS = 4

raise-targets: $(RAISE_GDS)
	mkdir -p $(TARGETS_OUT)
	@failed=0; \
	$(call run_target,raise_budget,$(TARGETS_ENV) BASE=$(RAISE_START) ODB=$(RAISE_ODB) KEY_PREFIX=raise_ \
	  $(OPENROAD_BATCH) scripts/targets/eco_budget.tcl) \
	$(call run_target,raise_clocks_slow,$(TARGETS_ENV) ODB=$(RAISE_ODB) CORNER=slow PARASITICS=$(TARGETS_PARASITICS) \
	  SDC=eco/func.sdc KEY_PREFIX=raise_ SPEF=$(TARGETS_OUT)/raise_clocks_slow.spef $(OPENROAD_BATCH) scripts/targets/clocks.tcl) \
	$(call run_target,raise_clocks_fast,$(TARGETS_ENV) ODB=$(RAISE_ODB) CORNER=fast PARASITICS=$(TARGETS_PARASITICS) \
	  SDC=eco/func.sdc KEY_PREFIX=raise_ SPEF=$(TARGETS_OUT)/raise_clocks_fast.spef $(OPENROAD_BATCH) scripts/targets/clocks.tcl) \
	$(call run_target,raise_scan,$(TARGETS_ENV) ODB=$(RAISE_ODB) CHAINS=$(TARGETS_CHAINS) WORK=$(TARGETS_OUT)/raise_scan \
	  KEY_PREFIX=raise_ THREADS=$(FLOW_THREADS) scripts/targets/scan_sim.sh) \
	$(TARGETS_ENV) BASE=$(FINAL_ODB) ODB=$(RAISE_ODB) KEY_PREFIX=raise_total_ $(OPENROAD_BATCH) \
	  scripts/targets/eco_budget.tcl > $(TARGETS_OUT)/raise_budget_total.log 2>&1; \
	if [ $$? -gt 1 ] || grep -q '^ERROR' $(TARGETS_OUT)/raise_budget_total.log; then \
	  echo "ERROR raise_budget_total: see $(TARGETS_OUT)/raise_budget_total.log"; failed=1; fi; \
	grep '^TARGET' $(TARGETS_OUT)/raise_budget_total.log | sed 's/^TARGET/INFO over the routed base before its ECO stage:/'; \
	exit $$failed

# Each script must fail on its bad input, with the failure that the input was made for.
raise-targets-bad: $(RAISE_GDS)
	mkdir -p $(TARGETS_BAD)

# ECO budget: every cell SLVT, a tenth of them moved by a site, a buffer beside each
	$(TARGETS_ENV) ODB=$(RAISE_START) BAD=$(TARGETS_BAD)/raise_budget.odb $(OPENROAD_BATCH) \
	  tests/cases/targets/eco_budget_bad.tcl > $(TARGETS_BAD)/raise_budget_make.log 2>&1
	! $(TARGETS_ENV) BASE=$(RAISE_START) ODB=$(TARGETS_BAD)/raise_budget.odb KEY_PREFIX=raise_ $(OPENROAD_BATCH) \
	  scripts/targets/eco_budget.tcl > $(TARGETS_BAD)/raise_budget.log 2>&1
	grep -E '^TARGET raise_(cell_area_added|instances_moved|slvt_share) .* MISS' $(TARGETS_BAD)/raise_budget.log
	test $$(grep -c -E '^TARGET raise_(cell_area_added|instances_moved|slvt_share) .* MISS' $(TARGETS_BAD)/raise_budget.log) -eq 3

# Port-register skew under the raised clock: one port register delayed by a buffer chain
	$(TARGETS_ENV) ODB=$(RAISE_ODB) BAD=$(TARGETS_BAD)/raise_skew.odb $(OPENROAD_BATCH) tests/cases/targets/skew_bad.tcl \
	  > $(TARGETS_BAD)/raise_skew_make.log 2>&1
	! $(TARGETS_ENV) ODB=$(TARGETS_BAD)/raise_skew.odb CORNER=slow PARASITICS=placement SDC=eco/func.sdc KEY_PREFIX=raise_ \
	  $(OPENROAD_BATCH) scripts/targets/clocks.tcl > $(TARGETS_BAD)/raise_clocks.log 2>&1
	grep '^TARGET raise_port_register_skew_clk_slow .* MISS .* worst phv_out_valid' $(TARGETS_BAD)/raise_clocks.log
