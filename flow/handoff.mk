# Hand-off views of every revision for chip integration, and their read-back

# Each revision is a flow variant: the base at 1.08 GHz, delivered after its ECO stage
# (variant 'eco'), the clock raise at 1.125 GHz, and the metal stepping on the clock
# raise. The variant names are spelled out here, because this file is read before
# eco_raise.mk and metal.mk.
HANDOFF = build/handoff
HANDOFF_REVISIONS = base raise metal
HANDOFF_VARIANT_base = eco
HANDOFF_VARIANT_raise = raise
HANDOFF_VARIANT_metal = metal
HANDOFF_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Sign-off configuration and the make target that runs it, the implementation
# constraints that the func Liberty views are written from, and the project's SDC of
# each mode, from which the shift Liberty views and the views' own SDC at each corner
# of the parasitics are written.
HANDOFF_MODES = func shift
HANDOFF_CORNERS = SS TT FF

HANDOFF_SIGNOFF_base = mau
HANDOFF_SIGNOFF_RUN_base = signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/mau, a part of make signoff-only
HANDOFF_FLOW_SDC_base = flow/eco.sdc
HANDOFF_SDC_base_func = constraints/func.sdc
HANDOFF_SDC_base_shift = constraints/shift.sdc

HANDOFF_SIGNOFF_raise = mau_eco
HANDOFF_SIGNOFF_RUN_raise = make raise-signoff
HANDOFF_FLOW_SDC_raise = eco/flow.sdc
HANDOFF_SDC_raise_func = eco/func.sdc
HANDOFF_SDC_raise_shift = constraints/shift.sdc

HANDOFF_SIGNOFF_metal = mau_metal
HANDOFF_SIGNOFF_RUN_metal = make metal-signoff
HANDOFF_FLOW_SDC_metal = eco/flow.sdc
HANDOFF_SDC_metal_func = eco/func.sdc
HANDOFF_SDC_metal_shift = constraints/shift.sdc

# The project's SDC takes its port budgets' reference register from the sign-off
# installation's helper, which the views' SDC must do without.
HANDOFF_SIGNOFF_HOME = /opt/signoff

.PHONY: handoff handoff-check handoff-check-bad $(addprefix handoff-,$(HANDOFF_REVISIONS)) \
  $(addprefix handoff-check-,$(HANDOFF_REVISIONS))

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))
handoff-check: $(addprefix handoff-check-,$(HANDOFF_REVISIONS))

# Views of one revision. The parasitics are sign-off's own extraction of each corner,
# and each Liberty view is timed with its corner's file in a session that loads that
# corner alone (handoff.tcl), with sign-off's copies of the sequential cells. The func
# views are mau_SS.lib and mau_FF.lib, the shift views mau_shift_SS.lib and
# mau_shift_FF.lib. The slow func session also writes the abstract.
# $(call handoff_liberty,REVISION,FLOW_CORNER,CORNER,SDC,VIEW,ABSTRACT)
handoff_results = $(FLOW_WORK)/results/asap7/mau/$(HANDOFF_VARIANT_$(1))
handoff_parasitics = $(SIGNOFF_OUT)/$(HANDOFF_SIGNOFF_$(1))/parasitics
handoff_signoff_liberty = $(abspath $(SIGNOFF_OUT)/$(HANDOFF_SIGNOFF_$(1)))/liberty
handoff_liberty = HANDOFF_ODB=$(abspath $(call handoff_results,$(1))/6_final.odb) HANDOFF_SDC=$(4) \
  HANDOFF_SPEF=$(abspath $(call handoff_parasitics,$(1))/$(3).spef) HANDOFF_LIB=$(abspath $(HANDOFF)/$(1)/mau_$(5).lib) \
  HANDOFF_SIGNOFF_LIBERTY=$(call handoff_signoff_liberty,$(1)) HANDOFF_LEF=$(6) $(ORFS_LAYOUT) FLOW_VARIANT=$(1) \
  CORNERS=$(2) run RUN_SCRIPT=flow/handoff.tcl RUN_LOG_NAME_STEM=handoff_$(5)

# Each mode's SDC at one corner, read as sign-off reads it, with its Liberty files,
# and written with the budgets' clock arrivals at that corner as numbers
# (handoff_sdc.tcl)
# $(call handoff_sdc,REVISION,MODE,CORNER)
handoff_sdc = HANDOFF_REVISION=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SDC=$(HANDOFF_SDC_$(1)_$(2)) \
  HANDOFF_SIGNOFF_LIBERTY=$(call handoff_signoff_liberty,$(1)) HANDOFF_ODB=$(abspath $(call handoff_results,$(1))/6_final.odb) \
  HANDOFF_SPEF=$(abspath $(call handoff_parasitics,$(1))/$(3).spef) \
  HANDOFF_SDC_OUT=$(abspath $(HANDOFF)/$(1)/mau_$(2)_$(3).sdc) $(ORFS_LAYOUT) FLOW_VARIANT=$(1) \
  run RUN_SCRIPT=flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$(2)_$(3)

# The views are written from the database that sign-off judged, so the target only
# checks that it is there. A prerequisite on it would let make rebuild the database
# after sign-off whenever a flow script is newer than it.
$(addprefix handoff-,$(HANDOFF_REVISIONS)): handoff-%: flow/handoff.tcl \
  flow/handoff_sdc.tcl
	@for file in 6_final.odb 6_final.gds 6_final.v; do \
	  if [ ! -s $(call handoff_results,$*)/$$file ]; then \
	    echo "handoff-$*: $(call handoff_results,$*)/$$file is missing or empty." \
	      "Build and sign off this revision first ($(HANDOFF_SIGNOFF_RUN_$*))."; \
	    exit 1; \
	  fi; \
	done
	@for corner in SS TT FF; do \
	  if [ ! -s $(call handoff_parasitics,$*)/$$corner.spef ]; then \
	    echo "handoff-$*: $(call handoff_parasitics,$*)/$$corner.spef is missing or empty." \
	      "Run the sign-off of this revision first ($(HANDOFF_SIGNOFF_RUN_$*))."; \
	    exit 1; \
	  fi; \
	done
	rm -rf $(HANDOFF)/$*
	mkdir -p $(HANDOFF)/$*
	$(call handoff_liberty,$*,slow,SS,$(HANDOFF_FLOW_SDC_$*),SS,$(abspath $(HANDOFF)/$*/mau.lef))
	$(call handoff_liberty,$*,fast,FF,$(HANDOFF_FLOW_SDC_$*),FF,)
	$(call handoff_liberty,$*,slow,SS,$(HANDOFF_SDC_$*_shift),shift_SS,)
	$(call handoff_liberty,$*,fast,FF,$(HANDOFF_SDC_$*_shift),shift_FF,)
	cp $(call handoff_results,$*)/6_final.gds $(HANDOFF)/$*/mau.gds
	cp $(call handoff_results,$*)/6_final.v $(HANDOFF)/$*/mau.v
	for corner in SS TT FF; do \
	  cp $(call handoff_parasitics,$*)/$$corner.spef $(HANDOFF)/$*/mau_$$corner.spef || exit 1; \
	done
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_sdc,$*,$(mode),$(corner)) && )) true

# Read-back with the tools that chip integration uses: OpenROAD for the abstract and
# Liberty views, then for the netlist, SDC and SPEF, and KLayout for the GDS. Every
# part runs, each adds its lines to readback.txt, and any failure fails the whole.
# $(call handoff_readback,VIEWS,REVISION,LOG_STEM)
HANDOFF_LAYERS = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
HANDOFF_PYTHON = $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
handoff_readback = ( status=0; \
  PART=abstract VIEWS=$(1) TECH_LEF=$(HANDOFF_TECH_LEF) RESULT=$(1)/readback.txt \
    $(OPENROAD_BATCH) scripts/handoff_readback.tcl || status=1; \
  PART=netlist VIEWS=$(abspath $(1)) MODES="$(HANDOFF_MODES)" SDC_CORNERS="$(HANDOFF_CORNERS)" RESULT=$(abspath $(1))/readback.txt \
    $(ORFS_LAYOUT) FLOW_VARIANT=$(2) run RUN_SCRIPT=scripts/handoff_readback.tcl RUN_LOG_NAME_STEM=$(3) || status=1; \
  $(HANDOFF_PYTHON) scripts/handoff_readback.py $(1)/mau.gds --top mau --lef $(1)/mau.lef \
    --layers $(HANDOFF_LAYERS) --result $(1)/readback.txt || status=1; \
  exit $$status )

# Timing of one mode at one corner, on the views' netlist and parasitics, with the
# project's SDC and then with the views' own. The second session runs in a mount
# namespace of its own, with an empty file system over the sign-off installation, so
# the written file is seen to read without it. It compares the slacks of both and
# adds its lines to readback.txt.
# $(call handoff_timing,VIEWS,REVISION,MODE,CORNER,LOG_STEM)
HANDOFF_WITHOUT_SIGNOFF = unshare --mount sh -c \
  'mount -t tmpfs -o size=1m tmpfs $(HANDOFF_SIGNOFF_HOME) && exec "$$@"' sh
handoff_timing_env = PART=timing VIEWS=$(abspath $(1)) TIMING_MODE=$(3) TIMING_CORNER=$(4) \
  SIGNOFF_LIBERTY=$(call handoff_signoff_liberty,$(2)) \
  RESULT=$(abspath $(1))/readback.txt TIMING_SLACKS=$(abspath $(FLOW_WORK)/logs/asap7/mau/$(2))/$(5)_$(3)_$(4)
handoff_timing = $(call handoff_timing_env,$(1),$(2),$(3),$(4),$(5)) TIMING_SIDE=project TIMING_SDC=$(HANDOFF_SDC_$(2)_$(3)) \
    $(ORFS_LAYOUT) FLOW_VARIANT=$(2) run RUN_SCRIPT=scripts/handoff_readback.tcl RUN_LOG_NAME_STEM=$(5)_$(3)_$(4)_project \
  && $(call handoff_timing_env,$(1),$(2),$(3),$(4),$(5)) TIMING_SIDE=written TIMING_SDC=$(abspath $(1))/mau_$(3)_$(4).sdc \
    SIGNOFF_HELPER=$(HANDOFF_SIGNOFF_HOME)/sdc.tcl $(HANDOFF_WITHOUT_SIGNOFF) \
    $(ORFS_LAYOUT) FLOW_VARIANT=$(2) run RUN_SCRIPT=scripts/handoff_readback.tcl RUN_LOG_NAME_STEM=$(5)_$(3)_$(4)_written

$(addprefix handoff-check-,$(HANDOFF_REVISIONS)): handoff-check-%:
	@test -d $(HANDOFF)/$* || { echo "handoff-check-$*: $(HANDOFF)/$* does not exist. Run make handoff-$* first."; exit 1; }
	status=0; \
	$(call handoff_readback,$(HANDOFF)/$*,$*,handoff_readback) || status=1; \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  { $(call handoff_timing,$(HANDOFF)/$*,$*,$(mode),$(corner),handoff_timing); } || status=1;)) \
	exit $$status

# The read-back must fail on an abstract cut off halfway (which also leaves each
# Liberty view's arcs unchecked, for want of its supply pins), on one whose clock pin is
# USE SIGNAL, on a GDS without its top cell, and on a slow shift Liberty view whose
# cell is renamed, each beside the base revision's other views, with that failure
# alone. A slow shift view whose vector inputs lost their checks must fail the arc
# check and both comparisons that take in that view. The timing comparison must fail
# on a written SDC whose output budget of scan_out[15] in the func mode at SS is 10 ps
# larger, on that port alone.
HANDOFF_BAD = $(HANDOFF)/bad

handoff-check-bad:
	@test -d $(HANDOFF)/base || { echo "handoff-check-bad: $(HANDOFF)/base does not exist. Run make handoff-base first."; exit 1; }
	rm -rf $(HANDOFF_BAD)
	$(HANDOFF_PYTHON) tests/cases/handoff/break_views.py $(HANDOFF)/base $(HANDOFF_BAD)
	! $(call handoff_readback,$(HANDOFF_BAD)/truncated_lef,base,handoff_readback_truncated_lef) \
	  > $(HANDOFF_BAD)/truncated_lef.log 2>&1
	grep '^FAIL: mau.lef was not read' $(HANDOFF_BAD)/truncated_lef.log
	test $$(grep -c '^FAIL: mau[_a-zA-Z]*.lib: arcs not checked, because mau.lef gave no supply pins' $(HANDOFF_BAD)/truncated_lef.log) -eq 4
	test $$(grep -c '^FAIL' $(HANDOFF_BAD)/truncated_lef.log) -eq 5
	! $(call handoff_readback,$(HANDOFF_BAD)/clock_as_signal,base,handoff_readback_clock_as_signal) \
	  > $(HANDOFF_BAD)/clock_as_signal.log 2>&1
	grep '^FAIL: mau.lef gives the clock pin clk USE SIGNAL' $(HANDOFF_BAD)/clock_as_signal.log
	test $$(grep -c '^FAIL' $(HANDOFF_BAD)/clock_as_signal.log) -eq 1
	! $(call handoff_readback,$(HANDOFF_BAD)/no_top_cell,base,handoff_readback_no_top_cell) \
	  > $(HANDOFF_BAD)/no_top_cell.log 2>&1
	grep '^FAIL: the GDS has no cell mau' $(HANDOFF_BAD)/no_top_cell.log
	test $$(grep -c '^FAIL' $(HANDOFF_BAD)/no_top_cell.log) -eq 1
	! $(call handoff_readback,$(HANDOFF_BAD)/renamed_shift_cell,base,handoff_readback_renamed_shift_cell) \
	  > $(HANDOFF_BAD)/renamed_shift_cell.log 2>&1
	grep '^FAIL: mau_shift_SS.lib holds no cell mau' $(HANDOFF_BAD)/renamed_shift_cell.log
	test $$(grep -c '^FAIL' $(HANDOFF_BAD)/renamed_shift_cell.log) -eq 1
	! $(call handoff_readback,$(HANDOFF_BAD)/lost_arcs,base,handoff_readback_lost_arcs) \
	  > $(HANDOFF_BAD)/lost_arcs.log 2>&1
	grep '^FAIL: mau_shift_SS.lib lacks 1024 arcs that the constraints keep (phv_in_data\[511\] setup' $(HANDOFF_BAD)/lost_arcs.log
	grep '^FAIL: mau_shift_SS.lib and mau_shift_FF.lib differ in arcs: 0 only in mau_shift_SS.lib' $(HANDOFF_BAD)/lost_arcs.log
	grep '^FAIL: mau_SS.lib and mau_shift_SS.lib differ in arcs: 1024 only in mau_SS.lib' $(HANDOFF_BAD)/lost_arcs.log
	test $$(grep -c '^FAIL' $(HANDOFF_BAD)/lost_arcs.log) -eq 3
	! { $(call handoff_timing,$(HANDOFF_BAD)/changed_budget,base,func,SS,handoff_timing_changed_budget); } \
	  > $(HANDOFF_BAD)/changed_budget.log 2>&1
	grep '^FAIL: func mode at SS, ports: 1 of [0-9]* setup and hold slacks differ, by up to 10.000 ps (scan_out\[15\] setup' \
	  $(HANDOFF_BAD)/changed_budget.log
	test $$(grep -c '^FAIL' $(HANDOFF_BAD)/changed_budget.log) -eq 1
