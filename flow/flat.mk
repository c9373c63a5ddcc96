# Flat timing of two abutted stages of each revision, on sign-off's netlist and parasitics.
# It is the project's own analysis, not a sign-off check. Run after the sign-off of every
# revision (make signoff), which writes the layout and parasitics that it reads.

FLAT_BASE ?= $(SIGNOFF_OUT)/mau
FLAT_RAISE ?= $(SIGNOFF_OUT)/mau_eco
FLAT_METAL ?= $(SIGNOFF_OUT)/mau_metal
FLAT_OUT ?= build/flat
FLAT_STA = sta -threads 4 -no_splash -exit
FLAT_CORNERS = SS FF

# Chip wiring of the ring and scan hops, per micron from the flow's fitted layer RC
FLAT_HOP_LAYER ?= M6

# Skews between neighbouring stages (ps, stage B later than stage A): the sweep, and the
# figure that the integration notes allow, which every verdict is taken at both ways
FLAT_SKEWS ?= -100 -50 -25 0 25 50 100
FLAT_ALLOWED ?= 40

# Each revision's sign-off folder, and each mode with its SDC
FLAT_DIR_base = $(FLAT_BASE)
FLAT_DIR_raise = $(FLAT_RAISE)
FLAT_DIR_metal = $(FLAT_METAL)
FLAT_MODES_base = func constraints/func.sdc shift constraints/shift.sdc
FLAT_MODES_raise = func eco/func.sdc shift constraints/shift.sdc
FLAT_MODES_metal = $(FLAT_MODES_raise)

.PHONY: flat flat-base flat-raise flat-metal flat-bad

# One revision: the pair's netlist and top parasitics, then each corner and mode alone
# and flat, each in a session of its own. Every session runs even when one before it
# failed, and the verdict reads what they wrote.
# $(call flat_revision,NAME,SIGNOFF_FOLDER,MODES,CORNERS,SKEWS,ALLOWED,OUT)
flat_revision = ( status=0; out=$(7)/$(1); rm -rf $$out; mkdir -p $$out; \
  for file in layout/final.v layout/final.def parasitics/SS.spef parasitics/FF.spef; do \
    test -s $(2)/$$file || { echo "flat-$(1): no $(2)/$$file; run the revision's sign-off first"; exit 1; }; \
  done; \
  NETLIST=$(2)/layout/final.v DEF=$(2)/layout/final.def LAYER_RC=flow/set_rc.tcl HOP_LAYER=$(FLAT_HOP_LAYER) \
    OUT=$$out/pair tclsh scripts/flat/pair.tcl > $$out/pair.log 2>&1 || { cat $$out/pair.log; exit 1; }; \
  cat $$out/pair.log; \
  for corner in $(4); do \
    set -- $(3); \
    while [ -n "$$1" ]; do \
      mode=$$1; sdc=$$2; shift 2; \
      for role in alone flat; do \
        session=$$out/$$corner/$$mode/$$role; \
        mkdir -p $$session; \
        FLOW_HOME=$(FLOW_HOME) ROLE=$$role REVISION=$(2) CORNER=$$corner MODE=$$mode SDC=$$sdc OUT=$$session \
          PAIR=$$out/pair SKEWS="$(5)" ALLOWED=$(6) SAME=$$out/$$corner/$$mode/alone/result.tsv \
          /usr/bin/time -f '%e s, %M kB' -o $$session/time.txt $(FLAT_STA) scripts/flat/flat.tcl \
          > $$session/log.txt 2>&1 || { echo "flat-$(1): $$corner $$mode $$role failed, see $$session/log.txt"; status=1; }; \
        echo "flat-$(1): $$corner $$mode $$role done in $$(cat $$session/time.txt)"; \
      done; \
    done; \
  done; \
  exit $$status )

# $(call flat_verdict,OUT,REVISIONS,SUMMARY)
flat_verdict = tclsh scripts/flat/verdict.tcl $(1) $(2) > $(1)/$(3); code=$$?; cat $(1)/$(3)

# The three revisions run side by side, at 4 threads and about 2.3 GB each.
flat:
	@status=0; mkdir -p $(FLAT_OUT); \
	$(call flat_revision,base,$(FLAT_DIR_base),$(FLAT_MODES_base),$(FLAT_CORNERS),$(FLAT_SKEWS),$(FLAT_ALLOWED),$(FLAT_OUT)) \
	  > $(FLAT_OUT)/base.log 2>&1 & base_job=$$!; \
	$(call flat_revision,raise,$(FLAT_DIR_raise),$(FLAT_MODES_raise),$(FLAT_CORNERS),$(FLAT_SKEWS),$(FLAT_ALLOWED),$(FLAT_OUT)) \
	  > $(FLAT_OUT)/raise.log 2>&1 & raise_job=$$!; \
	$(call flat_revision,metal,$(FLAT_DIR_metal),$(FLAT_MODES_metal),$(FLAT_CORNERS),$(FLAT_SKEWS),$(FLAT_ALLOWED),$(FLAT_OUT)) \
	  > $(FLAT_OUT)/metal.log 2>&1 & metal_job=$$!; \
	wait $$base_job || status=1; wait $$raise_job || status=1; wait $$metal_job || status=1; \
	cat $(FLAT_OUT)/base.log $(FLAT_OUT)/raise.log $(FLAT_OUT)/metal.log; \
	$(call flat_verdict,$(FLAT_OUT),base raise metal,summary.txt); [ $$code -eq 0 ] || status=1; \
	exit $$status

flat-base flat-raise flat-metal: flat-%:
	@status=0; \
	$(call flat_revision,$*,$(FLAT_DIR_$*),$(FLAT_MODES_$*),$(FLAT_CORNERS),$(FLAT_SKEWS),$(FLAT_ALLOWED),$(FLAT_OUT)) \
	  || status=1; \
	$(call flat_verdict,$(FLAT_OUT),$*,summary_$*.txt); [ $$code -eq 0 ] || status=1; \
	exit $$status

# The analysis must fail on its bad input: the base at FF in func mode with stage B's
# clocks later than the hold slack across the vector hop allows.
include tests/cases/flat/late_clock.mk
FLAT_BAD = $(FLAT_OUT)/bad

flat-bad:
	@$(call flat_revision,base,$(FLAT_DIR_base),func constraints/func.sdc,FF,0,$(FLAT_BAD_SKEW),$(FLAT_BAD))
	! CORNERS=FF MODES=func tclsh scripts/flat/verdict.tcl $(FLAT_BAD) base > $(FLAT_BAD)/summary.txt
	grep -E '$(FLAT_BAD_FAILURE)' $(FLAT_BAD)/summary.txt
	grep '^FLAT FAIL$$' $(FLAT_BAD)/summary.txt
	@echo "flat-bad: the flat analysis failed on its bad input"
