# Metal stepping 1 (SMIN, SMAX): a functional ECO on the clock raise's delivered database,
# through the spare cells that the base placed, in the flow variant 'metal'. Only wires and
# vias change. Included after eco_raise.mk.

METAL_VARIANT = metal
METAL_RESULTS = $(FLOW_WORK)/results/asap7/mau/$(METAL_VARIANT)
METAL_LOGS = $(FLOW_WORK)/logs/asap7/mau/$(METAL_VARIANT)
METAL_ODB = $(METAL_RESULTS)/6_final.odb
METAL_GDS = $(METAL_RESULTS)/6_final.gds
METAL_DEFINES = -DMAU_SIGNED_MINMAX
METAL_ORFS = $(ORFS_LAYOUT) FLOW_VARIANT=$(METAL_VARIANT) NUM_CORES=$(DETAIL_ROUTE_THREADS)
METAL_START = $(RAISE_ODB)
METAL_SIGNOFF_CONFIG = signoff/mau_metal.toml

.PHONY: metal metal-synth metal-signoff

# The stepping's RTL, synthesized as the base is, for equiv
$(METAL_RESULTS)/1_2_yosys.v: $(RTL_FILES) flow/synth.mk flow/sources.mk flow/metal.mk
	$(ORFS_SYNTH) FLOW_VARIANT=$(METAL_VARIANT) VERILOG_DEFINES=$(METAL_DEFINES) do-yosys-canonicalize do-yosys

$(METAL_RESULTS)/1_synth.v: $(METAL_RESULTS)/1_2_yosys.v
	cp $< $@

metal-synth: $(METAL_RESULTS)/1_synth.v

# The patch (eco/metal/patch.v) on the spare gates' functions
$(METAL_RESULTS)/metal_patch.v: eco/metal/patch.v eco/metal/synth_patch.py
	mkdir -p $(METAL_RESULTS)
	$(PYTHON) eco/metal/synth_patch.py $< $@

# Start: the clock raise's delivered database
$(METAL_RESULTS)/metal_0_start.odb: $(METAL_START)
	mkdir -p $(METAL_RESULTS)
	cp $(RAISE_RESULTS)/6_final.sdc $(METAL_RESULTS)/metal_0_start.sdc
	cp $< $@

# The patch onto the nearest free spares, and route guides for the nets that changed
$(METAL_RESULTS)/metal_1_patch.odb: $(METAL_RESULTS)/metal_0_start.odb $(METAL_RESULTS)/metal_patch.v \
  eco/metal/apply_patch.tcl flow/grt_prepare.tcl flow/eco_route.tcl
	METAL_IN=$(abspath $(METAL_RESULTS))/metal_0_start METAL_OUT=$(abspath $(METAL_RESULTS))/metal_1_patch \
	  METAL_PATCH=$(abspath $(METAL_RESULTS))/metal_patch.v \
	  $(METAL_ORFS) run RUN_SCRIPT=eco/metal/apply_patch.tcl RUN_LOG_NAME_STEM=metal_1_patch

# Detailed route of those nets alone, every other wire held; no cell may move, so a
# routing violation stops the step. The wire check holds every untouched net to the start.
$(METAL_RESULTS)/metal_2_route.odb: $(METAL_RESULTS)/metal_1_patch.odb flow/eco_route.tcl flow/eco_route_run.tcl \
  flow/eco_route_check.tcl
	ECO_ROUTE_IN=$(abspath $(METAL_RESULTS))/metal_1_patch ECO_ROUTE_OUT=$(abspath $(METAL_RESULTS))/metal_2_route \
	  $(METAL_ORFS) run RUN_SCRIPT=flow/eco_route_run.tcl RUN_LOG_NAME_STEM=metal_2_route
	BASE=$(METAL_START) ODB=$@ $(OPENROAD_BATCH) flow/eco_route_check.tcl > $(METAL_LOGS)/metal_2_wires.log 2>&1 \
	  || { grep '^WIRES\|^ERROR' $(METAL_LOGS)/metal_2_wires.log; mv $@ $(@:.odb=_rejected.odb); exit 1; }
	grep '^WIRES' $(METAL_LOGS)/metal_2_wires.log

# The routed patch as the variant's fill stage, then the flow's final report and GDS
$(METAL_RESULTS)/6_1_fill.odb: $(METAL_RESULTS)/metal_2_route.odb $(METAL_RESULTS)/1_synth.v
	cp $(METAL_RESULTS)/metal_2_route.sdc $(METAL_RESULTS)/6_1_fill.sdc
	cp $(METAL_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_final.sdc
	cp $< $@

$(METAL_ODB): $(METAL_RESULTS)/6_1_fill.odb flow/layer_rc.tcl
	$(METAL_ORFS) do-6_report

$(METAL_GDS): $(METAL_ODB)
	$(METAL_ORFS) do-gds

metal: $(METAL_GDS)

metal-signoff: $(METAL_GDS)
	signoff run $(METAL_SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/mau_metal
