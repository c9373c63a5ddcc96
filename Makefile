# Jacana-MAU build: RTL checks, bench, physical flow and sign-off.
# `make test` is what CI runs; `make signoff` rebuilds everything to GDS and signs off.

SHELL = /bin/bash
.DEFAULT_GOAL = test
SIGNOFF_CONFIG = signoff/mau.toml
SIGNOFF_OUT = build/signoff
SIGNOFF_THREADS = 6
PYTHON = python3

include flow/flow.mk
include flow/targets.mk
include flow/eco_raise.mk
include flow/metal.mk
include formal/formal.mk
include flow/flat.mk

.PHONY: test cases cases-check lint xcheck bench ci-function early signoff signoff-only clean netlist-check \
  netlist-check-bad

# Generated bench cases
cases:
	$(PYTHON) model/make_cases.py

cases-check: cases
	git diff --exit-code --stat -- tests/cases

# RTL lint of the base and of metal stepping 1. The clock gate is a kit cell, so lint sees a plain AND in its place. The reset
# synchronizers sample their reset pin as data in scan mode, which lint would flag.
lint:
	mkdir -p build/lint
	printf 'module ICGx2_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);\nassign GCLK = CLK & (ENA | SE);\nendmodule\n' > build/lint/icg.v
	for defines in "" "$(METAL_DEFINES)"; do \
	  verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-SPECIFYIGN -Wno-SYNCASYNCNET $$defines \
	    --top-module mau $(RTL_FILES) macros/fakeram7_64x256.v macros/fakeregfile_128x64.v \
	    $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v \
	    build/lint/icg.v || exit 1; \
	done

# Four-state reset check in Icarus, outside sign-off
xcheck:
	tests/xcheck/run.sh

# The base's synthesized netlist is release 1.2's, source attributes aside, and the check
# must fail on that netlist with one cell renamed
netlist-check: $(SYNTH_NETLIST)
	scripts/netlist/same_netlist.sh $(SYNTH_NETLIST) tests/cases/netlist/base_netlist.sha256

netlist-check-bad: $(SYNTH_NETLIST)
	mkdir -p build/netlist
	tests/cases/netlist/renamed_cell.sh $(SYNTH_NETLIST) build/netlist/renamed_cell.v
	! scripts/netlist/same_netlist.sh build/netlist/renamed_cell.v tests/cases/netlist/base_netlist.sha256

# Sign-off's function checks on the sources: design, bench (and mutants and coverage in CI,
# for the base's instruction set and metal stepping 1's)
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function
	signoff run $(METAL_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only design,bench,mutants,coverage \
	  --out $(SIGNOFF_OUT)/function_metal

# Constraints and taps on the globally placed database
early: $(GLOBAL_PLACE_ODB)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --early $(GLOBAL_PLACE_ODB) --out $(SIGNOFF_OUT)/early

# Whole sign-off on the three delivered steppings, then the project's own checks: the base's
# netlist against release 1.2's, the four-state
# reset check, the targets that sign-off does not measure and the scan shift simulation,
# the flat timing of two abutted stages, the proof on the surviving mutant, and each
# script's failure on its bad input. Every part runs even when one before it
# failed, and make fails if any did. SIGNOFF OPEN (every miss listed in signoff/pending)
# counts as a pass here, SIGNOFF FAIL does not, and the same holds for the own targets:
# a miss listed under its key in signoff/pending leaves them open, not failed.
signoff: $(ECO_GDS) $(RAISE_GDS) $(METAL_GDS)
	$(MAKE) signoff-only

signoff-only:
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/mau || status=1; \
	signoff run $(RAISE_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/mau_eco || status=1; \
	signoff run $(METAL_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/mau_metal || status=1; \
	$(MAKE) netlist-check netlist-check-bad || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) targets || status=1; \
	$(MAKE) targets-bad || status=1; \
	$(MAKE) flat flat-bad || status=1; \
	$(MAKE) mutant-proof mutant-proof-bad || status=1; \
	exit $$status

# The flow's own make runs its steps in order, so the stages here run one after another.
test: cases-check lint xcheck
	$(MAKE) ci-function
	$(MAKE) ci-place
	$(MAKE) early check-floorplan-bad

clean:
	rm -rf build/*
