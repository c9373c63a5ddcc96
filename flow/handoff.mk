# Hand-off views of both revisions for chip integration, and their read-back

# Each revision is a flow variant: the base at 1.08 GHz and the clock raise at
# 1.125 GHz. The variant names are spelled out here, because this file is read
# before eco_raise.mk.
HANDOFF = build/handoff
HANDOFF_REVISIONS = base raise
HANDOFF_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Sign-off configuration and the make target that runs it, the implementation
# constraints that the Liberty views are written from, each mode's SDC, and the SDC
# files to copy. The clock raise's func mode reads the base files from ../constraints,
# so they keep the repository's folders.
HANDOFF_SIGNOFF_base = mau
HANDOFF_SIGNOFF_RUN_base = signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/mau, a part of make signoff-only
HANDOFF_FLOW_SDC_base = flow/flow.sdc
HANDOFF_MODES_base = func constraints/func.sdc shift constraints/shift.sdc
HANDOFF_SDC_FILES_base = constraints/mau.sdc constraints/func.sdc constraints/shift.sdc

HANDOFF_SIGNOFF_raise = mau_eco
HANDOFF_SIGNOFF_RUN_raise = make raise-signoff
HANDOFF_FLOW_SDC_raise = eco/flow.sdc
HANDOFF_MODES_raise = func eco/func.sdc shift constraints/shift.sdc
HANDOFF_SDC_FILES_raise = $(HANDOFF_SDC_FILES_base) eco/func.sdc

.PHONY: handoff handoff-check handoff-check-bad $(addprefix handoff-,$(HANDOFF_REVISIONS)) \
  $(addprefix handoff-check-,$(HANDOFF_REVISIONS))

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))
handoff-check: $(addprefix handoff-check-,$(HANDOFF_REVISIONS))

# Views of one revision. The parasitics are sign-off's own extraction of each corner,
# and each Liberty view is timed with its corner's file in a session that loads that
# corner alone (handoff.tcl). The slow session also writes the abstract.
# $(call handoff_liberty,REVISION,FLOW_CORNER,CORNER,ABSTRACT)
handoff_results = $(FLOW_WORK)/results/asap7/mau/$(1)
handoff_parasitics = $(SIGNOFF_OUT)/$(HANDOFF_SIGNOFF_$(1))/parasitics
handoff_liberty = HANDOFF_ODB=$(abspath $(call handoff_results,$(1))/6_final.odb) HANDOFF_SDC=$(HANDOFF_FLOW_SDC_$(1)) \
  HANDOFF_SPEF=$(abspath $(call handoff_parasitics,$(1))/$(3).spef) HANDOFF_LIB=$(abspath $(HANDOFF)/$(1)/mau_$(3).lib) \
  HANDOFF_LEF=$(4) $(ORFS_LAYOUT) FLOW_VARIANT=$(1) CORNERS=$(2) \
  run RUN_SCRIPT=flow/handoff.tcl RUN_LOG_NAME_STEM=handoff_$(3)

$(addprefix handoff-,$(HANDOFF_REVISIONS)): handoff-%: $(call handoff_results,%)/6_final.gds flow/handoff.tcl
	@for corner in SS TT FF; do \
	  if [ ! -s $(call handoff_parasitics,$*)/$$corner.spef ]; then \
	    echo "handoff-$*: $(call handoff_parasitics,$*)/$$corner.spef is missing or empty." \
	      "Run the sign-off of this revision first ($(HANDOFF_SIGNOFF_RUN_$*))."; \
	    exit 1; \
	  fi; \
	done
	rm -rf $(HANDOFF)/$*
	mkdir -p $(HANDOFF)/$*
	$(call handoff_liberty,$*,slow,SS,$(abspath $(HANDOFF)/$*/mau.lef))
	$(call handoff_liberty,$*,fast,FF,)
	cp $(call handoff_results,$*)/6_final.gds $(HANDOFF)/$*/mau.gds
	cp $(call handoff_results,$*)/6_final.v $(HANDOFF)/$*/mau.v
	for corner in SS TT FF; do \
	  cp $(call handoff_parasitics,$*)/$$corner.spef $(HANDOFF)/$*/mau_$$corner.spef || exit 1; \
	done
	cp --parents $(HANDOFF_SDC_FILES_$*) $(HANDOFF)/$*/

# Read-back with the tools that chip integration uses: OpenROAD for the abstract and
# Liberty views, then for the netlist, SDC and SPEF, and KLayout for the GDS. Every
# part runs, each adds its lines to readback.txt, and any failure fails the whole.
# $(call handoff_readback,VIEWS,REVISION,LOG_STEM)
HANDOFF_LAYERS = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
HANDOFF_PYTHON = $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
handoff_readback = ( status=0; \
  PART=abstract VIEWS=$(1) TECH_LEF=$(HANDOFF_TECH_LEF) RESULT=$(1)/readback.txt \
    $(OPENROAD_BATCH) scripts/handoff_readback.tcl || status=1; \
  PART=netlist VIEWS=$(abspath $(1)) MODES="$(HANDOFF_MODES_$(2))" RESULT=$(abspath $(1))/readback.txt \
    $(ORFS_LAYOUT) FLOW_VARIANT=$(2) run RUN_SCRIPT=scripts/handoff_readback.tcl RUN_LOG_NAME_STEM=$(3) || status=1; \
  $(HANDOFF_PYTHON) scripts/handoff_readback.py $(1)/mau.gds --top mau --lef $(1)/mau.lef \
    --layers $(HANDOFF_LAYERS) --result $(1)/readback.txt || status=1; \
  exit $$status )

$(addprefix handoff-check-,$(HANDOFF_REVISIONS)): handoff-check-%:
	@test -d $(HANDOFF)/$* || { echo "handoff-check-$*: $(HANDOFF)/$* does not exist. Run make handoff-$* first."; exit 1; }
	$(call handoff_readback,$(HANDOFF)/$*,$*,handoff_readback)

# The read-back must fail on an abstract cut off halfway, on one whose clock pin is
# USE SIGNAL, and on a GDS without its top cell, each beside the base revision's other
# views, with that failure alone.
HANDOFF_BAD = $(HANDOFF)/bad

handoff-check-bad:
	@test -d $(HANDOFF)/base || { echo "handoff-check-bad: $(HANDOFF)/base does not exist. Run make handoff-base first."; exit 1; }
	rm -rf $(HANDOFF_BAD)
	$(HANDOFF_PYTHON) tests/cases/handoff/break_views.py $(HANDOFF)/base $(HANDOFF_BAD)
	! $(call handoff_readback,$(HANDOFF_BAD)/truncated_lef,base,handoff_readback_truncated_lef) \
	  > $(HANDOFF_BAD)/truncated_lef.log 2>&1
	grep '^FAIL: mau.lef was not read' $(HANDOFF_BAD)/truncated_lef.log
	test $$(grep -c '^FAIL' $(HANDOFF_BAD)/truncated_lef.log) -eq 1
	! $(call handoff_readback,$(HANDOFF_BAD)/clock_as_signal,base,handoff_readback_clock_as_signal) \
	  > $(HANDOFF_BAD)/clock_as_signal.log 2>&1
	grep '^FAIL: mau.lef gives the clock pin clk USE SIGNAL' $(HANDOFF_BAD)/clock_as_signal.log
	test $$(grep -c '^FAIL' $(HANDOFF_BAD)/clock_as_signal.log) -eq 1
	! $(call handoff_readback,$(HANDOFF_BAD)/no_top_cell,base,handoff_readback_no_top_cell) \
	  > $(HANDOFF_BAD)/no_top_cell.log 2>&1
	grep '^FAIL: the GDS has no cell mau' $(HANDOFF_BAD)/no_top_cell.log
	test $$(grep -c '^FAIL' $(HANDOFF_BAD)/no_top_cell.log) -eq 1
