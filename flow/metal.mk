# Metal stepping 1 (SMIN, SMAX): a functional ECO on the clock raise's delivered database,
# through the spare cells that the base placed, in the flow variant 'metal'. Only wires and
# vias change, and eco/metal/masks.tcl lists the layers whose wiring differs from the
# start. Included after eco_raise.mk.

METAL_VARIANT = metal
METAL_RESULTS = $(FLOW_WORK)/results/asap7/mau/$(METAL_VARIANT)
METAL_LOGS = $(FLOW_WORK)/logs/asap7/mau/$(METAL_VARIANT)
METAL_ODB = $(METAL_RESULTS)/6_final.odb
METAL_GDS = $(METAL_RESULTS)/6_final.gds
METAL_DEFINES = -DMAU_SIGNED_MINMAX
METAL_ORFS = $(ORFS_LAYOUT) FLOW_VARIANT=$(METAL_VARIANT) NUM_CORES=$(DETAIL_ROUTE_THREADS)
METAL_START = $(RAISE_ODB)
METAL_SIGNOFF_CONFIG = signoff/mau_metal.toml

# Top layer of the patch's wires; empty leaves the block's own (M7)
METAL_TOP_LAYER =

.PHONY: metal metal-synth metal-signoff metal-patch-bad

# The stepping's RTL, synthesized as the base is. Sign-off's equiv compares the layout
# with files.synth, and could not decide 28 match-index registers, whose CRC trees two
# independent ABC runs build differently. So files.synth is the base's netlist with the
# fan-in cone of every register that the stepping changes (METAL_CHANGED) or adds taken
# from the new synthesis, and the old logic that then drives nothing swept
# (eco/metal/hybrid_netlist.py). rtl proves the layout against the new RTL itself.
$(METAL_RESULTS)/1_2_yosys.v: $(RTL_FILES) flow/synth.mk flow/sources.mk flow/metal.mk
	$(ORFS_SYNTH) FLOW_VARIANT=$(METAL_VARIANT) VERILOG_DEFINES=$(METAL_DEFINES) do-yosys-canonicalize do-yosys

METAL_CHANGED = '^\\u_action\.instruction_s5\[(1|17|33|49|65|81|97|113|129|145|161|177)\]' \
  '^\\u_execute\.gen_slot\[[0-9]+\]\.gen_alu\.operand_[ab]_s6\[31\]' \
  '^\\u_execute\.vector_out\[(31|63|95|127|159|191|223|255|287|319|351|383)\]' \
  '^\\u_ring\.ring_out_data\[12\]'

$(METAL_RESULTS)/1_synth.v: $(METAL_RESULTS)/1_2_yosys.v $(SYNTH_NETLIST) eco/metal/hybrid_netlist.py
	$(PYTHON) eco/metal/hybrid_netlist.py $(SYNTH_NETLIST) $< $@ $(addprefix --changed ,$(METAL_CHANGED))

metal-synth: $(METAL_RESULTS)/1_synth.v

# The patch (eco/metal/patch.v) on the spare gates' functions
$(METAL_RESULTS)/metal_patch.v: eco/metal/patch.v eco/metal/synth_patch.py
	mkdir -p $(METAL_RESULTS)
	$(PYTHON) eco/metal/synth_patch.py $< $@

# The mapping must stop on a patch whose gate has no spare of its function
metal-patch-bad: $(METAL_RESULTS)/metal_0_start.odb
	! METAL_DRY=1 METAL_IN=$(abspath $(METAL_RESULTS))/metal_0_start METAL_OUT=$(abspath $(METAL_RESULTS))/metal_bad \
	  METAL_PATCH=$(abspath tests/cases/metal/unmapped_gate.v) \
	  $(METAL_ORFS) run RUN_SCRIPT=eco/metal/apply_patch.tcl RUN_LOG_NAME_STEM=metal_patch_bad
	grep '^ERROR apply_patch: no free spare MAJ for slot0/_8_' $(METAL_LOGS)/metal_patch_bad.log

# Start: the clock raise's delivered database
$(METAL_RESULTS)/metal_0_start.odb: $(METAL_START)
	mkdir -p $(METAL_RESULTS)
	cp $(RAISE_RESULTS)/6_final.sdc $(METAL_RESULTS)/metal_0_start.sdc
	cp $< $@

# The patch onto the nearest free spares, and route guides for the nets that changed
$(METAL_RESULTS)/metal_1_patch.odb: $(METAL_RESULTS)/metal_0_start.odb $(METAL_RESULTS)/metal_patch.v \
  eco/metal/apply_patch.tcl flow/grt_prepare.tcl flow/eco_route.tcl flow/metal.mk
	METAL_IN=$(abspath $(METAL_RESULTS))/metal_0_start METAL_OUT=$(abspath $(METAL_RESULTS))/metal_1_patch \
	  METAL_PATCH=$(abspath $(METAL_RESULTS))/metal_patch.v METAL_TOP_LAYER=$(METAL_TOP_LAYER) \
	  $(METAL_ORFS) run RUN_SCRIPT=eco/metal/apply_patch.tcl RUN_LOG_NAME_STEM=metal_1_patch

# Detailed route of those nets alone, every other wire held. No cell may move: where a
# held wire blocks a new pin (a spare's output, open in the base), the nets of each
# violation lose their wires and are routed again, in up to two more sessions, and those
# held nets are listed in metal_2_released.txt. A violation after the third session
# stops the step. The wire check holds every other untouched net to the start.
METAL_RELEASED = $(METAL_RESULTS)/metal_2_released.txt

$(METAL_RESULTS)/metal_2_route.odb: $(METAL_RESULTS)/metal_1_patch.odb flow/eco_route.tcl flow/eco_route_run.tcl \
  flow/eco_route_check.tcl flow/eco.mk
	rm -f $(METAL_RELEASED)
	touch $(METAL_RELEASED)
	$(call eco_route,$(abspath $(METAL_RESULTS))/metal_1_patch,$(abspath $(METAL_RESULTS))/metal_2_route,\
	  ECO_ROUTE_RELEASE=$(abspath $(METAL_RELEASED)) ECO_ROUTE_TOP_LAYER=$(METAL_TOP_LAYER) $(METAL_ORFS),metal_2_route)
	RELEASED=$(METAL_RELEASED) BASE=$(METAL_START) ODB=$@ $(OPENROAD_BATCH) flow/eco_route_check.tcl \
	  > $(METAL_LOGS)/metal_2_wires.log 2>&1 \
	  || { grep '^WIRES\|^ERROR' $(METAL_LOGS)/metal_2_wires.log; mv $@ $(@:.odb=_rejected.odb); exit 1; }
	grep '^WIRES' $(METAL_LOGS)/metal_2_wires.log
	BASE=$(METAL_START) ODB=$@ $(OPENROAD_BATCH) eco/metal/masks.tcl > $(METAL_LOGS)/metal_2_masks.log 2>&1 \
	  || { cat $(METAL_LOGS)/metal_2_masks.log; exit 1; }
	grep '^MASKS' $(METAL_LOGS)/metal_2_masks.log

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

# Own targets of the metal stepping: port-register skew under the raised clock's
# constraints and the scan shift simulation of its netlist, since the patch rewires
# cells beside the chains' flip-flops. One verdict over the pending list judges them
# with the others (targets.mk). The patch mapping's bad input runs with the other
# scripts' bad inputs.
TARGET_NAMES += metal_clocks_slow metal_clocks_fast metal_scan

targets: metal-targets
targets-bad: metal-patch-bad

.PHONY: metal-targets
metal-targets metal-patch-bad: FLOW_THREADS = 4

metal-targets: $(METAL_GDS)
	mkdir -p $(TARGETS_OUT)
	@failed=0; \
	$(call run_target,metal_clocks_slow,$(TARGETS_ENV) ODB=$(METAL_ODB) CORNER=slow PARASITICS=$(TARGETS_PARASITICS) \
	  SDC=eco/func.sdc KEY_PREFIX=metal_ SPEF=$(TARGETS_OUT)/metal_clocks_slow.spef $(OPENROAD_BATCH) scripts/targets/clocks.tcl) \
	$(call run_target,metal_clocks_fast,$(TARGETS_ENV) ODB=$(METAL_ODB) CORNER=fast PARASITICS=$(TARGETS_PARASITICS) \
	  SDC=eco/func.sdc KEY_PREFIX=metal_ SPEF=$(TARGETS_OUT)/metal_clocks_fast.spef $(OPENROAD_BATCH) scripts/targets/clocks.tcl) \
	$(call run_target,metal_scan,$(TARGETS_ENV) ODB=$(METAL_ODB) CHAINS=$(TARGETS_CHAINS) WORK=$(TARGETS_OUT)/metal_scan \
	  KEY_PREFIX=metal_ THREADS=$(FLOW_THREADS) scripts/targets/scan_sim.sh) \
	exit $$failed

# The spare map: every spare cell over the metal stepping's layout, those that the patch
# uses apart from the free ones (flow/spare_map.tcl). The picture is committed with the
# run record as runs/images/metal1_spare_map.png.
SPARE_MAP = build/images/metal1_spare_map.png

.PHONY: spare-map
spare-map: $(METAL_ODB)
	mkdir -p $(dir $(SPARE_MAP))
	ODB=$(METAL_ODB) IMAGE=$(SPARE_MAP) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads 4 -gui flow/spare_map.tcl
