# The specification's targets that sign-off does not measure, on one routed database.
# The flow builds the databases, so these targets rebuild nothing.

TARGETS_ODB ?= $(ECO_ODB)
FLOORPLAN ?= $(FLOORPLAN_ODB)
TARGETS_CHAINS ?= $(FLOW_RESULTS)/scan_chains.txt
TARGETS_PARASITICS ?= extract
TARGETS_OUT = build/targets
TARGETS_BAD = $(TARGETS_OUT)/bad
TARGETS_ENV = FLOW_HOME=$(FLOW_HOME)

.PHONY: targets targets-bad

targets targets-bad: FLOW_THREADS = 4

# Run one script, keep its log and its TARGET lines, and note a failure without stopping
# the others: $(call run_target,NAME,COMMAND). A script exits 1 when a target misses;
# that counts as a miss only with a MISS line and no ERROR line, and any other exit
# that is not 0 is a failure. The misses are judged against the pending list after.
run_target = $(2) > $(TARGETS_OUT)/$(1).log 2>&1; code=$$?; \
  grep -h '^ERROR' $(TARGETS_OUT)/$(1).log && failed=1; \
  grep '^TARGET' $(TARGETS_OUT)/$(1).log > $(TARGETS_OUT)/$(1).txt || { echo "ERROR $(1): no TARGET line in $(TARGETS_OUT)/$(1).log"; failed=1; }; \
  if [ $$code -ne 0 ] && ! { [ $$code -eq 1 ] && grep -q '^TARGET .* MISS ' $(TARGETS_OUT)/$(1).txt; }; then \
    echo "ERROR $(1): exit $$code without a miss"; failed=1; fi; \
  cat $(TARGETS_OUT)/$(1).txt;

targets:
	mkdir -p $(TARGETS_OUT)
	@failed=0; \
	$(call run_target,cells,$(TARGETS_ENV) ODB=$(TARGETS_ODB) FLOORPLAN=$(FLOORPLAN) $(OPENROAD_BATCH) scripts/targets/cells.tcl) \
	$(call run_target,clocks_slow,$(TARGETS_ENV) ODB=$(TARGETS_ODB) CORNER=slow PARASITICS=$(TARGETS_PARASITICS) \
	  SPEF=$(TARGETS_OUT)/clocks_slow.spef $(OPENROAD_BATCH) scripts/targets/clocks.tcl) \
	$(call run_target,clocks_fast,$(TARGETS_ENV) ODB=$(TARGETS_ODB) CORNER=fast PARASITICS=$(TARGETS_PARASITICS) \
	  SPEF=$(TARGETS_OUT)/clocks_fast.spef $(OPENROAD_BATCH) scripts/targets/clocks.tcl) \
	$(call run_target,scan,$(TARGETS_ENV) ODB=$(TARGETS_ODB) CHAINS=$(TARGETS_CHAINS) WORK=$(TARGETS_OUT)/scan \
	  THREADS=$(FLOW_THREADS) scripts/targets/scan_sim.sh) \
	scripts/targets/verdict.sh signoff/pending $(addprefix $(TARGETS_OUT)/,$(addsuffix .txt,$(TARGET_NAMES))) || failed=1; \
	if [ $$failed -ne 0 ]; then echo "targets: a script failed, or a miss is not in signoff/pending"; fi; \
	exit $$failed

TARGET_NAMES = cells clocks_slow clocks_fast scan

# Each script must fail on its bad input, with the failure that the input was made for.
targets-bad:
	mkdir -p $(TARGETS_BAD)

# cells: all SLVT and twice the cells, the added ones driving nothing, one spare fewer
	$(TARGETS_ENV) ODB=$(TARGETS_ODB) BAD=$(TARGETS_BAD)/cells.odb $(OPENROAD_BATCH) tests/cases/targets/cells_bad.tcl \
	  > $(TARGETS_BAD)/cells_make.log 2>&1
	! $(TARGETS_ENV) ODB=$(TARGETS_BAD)/cells.odb FLOORPLAN=$(TARGETS_BAD)/cells.odb $(OPENROAD_BATCH) \
	  scripts/targets/cells.tcl > $(TARGETS_BAD)/cells.log 2>&1
	grep -E '^TARGET (utilization_start|slvt_share|placed_cells|spare_cells|dead_cells) .* MISS' $(TARGETS_BAD)/cells.log
	test $$(grep -c -E '^TARGET (utilization_start|slvt_share|placed_cells|spare_cells|dead_cells) .* MISS' $(TARGETS_BAD)/cells.log) -eq 5

# clocks: one port register delayed by a buffer chain. Its new nets have no routes,
# so parasitics come from placement here.
	$(TARGETS_ENV) ODB=$(TARGETS_ODB) BAD=$(TARGETS_BAD)/skew.odb $(OPENROAD_BATCH) tests/cases/targets/skew_bad.tcl \
	  > $(TARGETS_BAD)/skew_make.log 2>&1
	! $(TARGETS_ENV) ODB=$(TARGETS_BAD)/skew.odb CORNER=slow PARASITICS=placement $(OPENROAD_BATCH) \
	  scripts/targets/clocks.tcl > $(TARGETS_BAD)/clocks.log 2>&1
	grep '^TARGET port_register_skew_clk_slow .* MISS' $(TARGETS_BAD)/clocks.log

# scan: two neighbours swapped in the chain list
	tclsh tests/cases/targets/swap_scan_flops.tcl $(TARGETS_CHAINS) $(TARGETS_BAD)/swapped_chains.txt
	! $(TARGETS_ENV) ODB=$(TARGETS_ODB) CHAINS=$(TARGETS_BAD)/swapped_chains.txt WORK=$(TARGETS_BAD)/scan_swapped \
	  THREADS=$(FLOW_THREADS) scripts/targets/scan_sim.sh > $(TARGETS_BAD)/scan_swapped.log 2>&1
	grep -E '^chain 3 position 10[01] .* expected' $(TARGETS_BAD)/scan_swapped.log
	grep '^TARGET scan_shift .* MISS' $(TARGETS_BAD)/scan_swapped.log

# scan: one scan input left undriven in the netlist
	$(TARGETS_ENV) ODB=$(TARGETS_ODB) CHAINS=$(TARGETS_CHAINS) BAD=$(TARGETS_BAD)/broken_scan.odb $(OPENROAD_BATCH) \
	  tests/cases/targets/break_scan.tcl > $(TARGETS_BAD)/broken_scan_make.log 2>&1
	! $(TARGETS_ENV) ODB=$(TARGETS_BAD)/broken_scan.odb CHAINS=$(TARGETS_CHAINS) WORK=$(TARGETS_BAD)/scan_broken \
	  THREADS=$(FLOW_THREADS) scripts/targets/scan_sim.sh > $(TARGETS_BAD)/scan_broken.log 2>&1
	grep '^chain 5: scan_out' $(TARGETS_BAD)/scan_broken.log
	grep '^TARGET scan_shift .* MISS' $(TARGETS_BAD)/scan_broken.log

# verdict: a miss that the pending list lacks, and a pending row with no miss under it
	! scripts/targets/verdict.sh tests/cases/targets/pending_unlisted tests/cases/targets/targets_miss.txt \
	  > $(TARGETS_BAD)/verdict_unlisted.log 2>&1
	grep '^UNLISTED placed_cells ' $(TARGETS_BAD)/verdict_unlisted.log
	! scripts/targets/verdict.sh tests/cases/targets/pending_stale tests/cases/targets/targets_miss.txt \
	  > $(TARGETS_BAD)/verdict_stale.log 2>&1
	grep '^STALE slvt_share ' $(TARGETS_BAD)/verdict_stale.log
	@echo "targets-bad: every script failed on its bad input"
