# Physical flow targets, included by the top Makefile and run from the project root.
# Every stage reads the database that the stage before it saved, and make reruns a
# stage only when that database or the stage's own scripts and settings changed.

FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS = 8
FLOW_WORK = build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/mau/base
FLOW_IMAGES = $(FLOW_WORK)/reports

include flow/sources.mk
include flow/synth.mk

# Output paths
SYNTH_NETLIST = $(FLOW_RESULTS)/1_synth.v
SYNTH_ODB = $(FLOW_RESULTS)/1_synth.odb
FLOORPLAN_ODB = $(FLOW_RESULTS)/2_floorplan.odb
GLOBAL_PLACE_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb
PLACE_ODB = $(FLOW_RESULTS)/3_place.odb
PLACE_SDC = $(FLOW_RESULTS)/3_place.sdc
CTS_ODB = $(FLOW_RESULTS)/4_cts.odb
GRT_ODB = $(FLOW_RESULTS)/5_1_grt.odb
DETAIL_ROUTE_ODB = $(FLOW_RESULTS)/5_2_route.odb
ROUTE_ODB = $(FLOW_RESULTS)/5_route.odb
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
FINAL_GDS = $(FLOW_RESULTS)/6_final.gds

# After synthesis every Vt is open to repair, and the scan flops may be resized.
DONT_USE_LAYOUT = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*

# CI skips the stage reports, which take about half a minute a stage.
FLOW_SKIP_REPORTS = 0
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) \
  SKIP_REPORT_METRICS=$(FLOW_SKIP_REPORTS)
ORFS_SYNTH = $(ORFS) DONT_USE_CELLS="$(DONT_USE_SYNTH)"
ORFS_LAYOUT = $(ORFS) DONT_USE_CELLS="$(DONT_USE_LAYOUT)"
OPENROAD_BATCH = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

CONSTRAINT_FILES = constraints/mau.sdc constraints/func.sdc constraints/shift.sdc flow/flow.sdc
LAYOUT_SETTINGS = flow/config.mk flow/sources.mk flow/set_rc.tcl

.PHONY: synth floorplan place cts grt route final gds eco slots16-maps ci-place flow-images final-images check-floorplan check-floorplan-bad flow-clean

synth: $(SYNTH_ODB)
floorplan: $(FLOORPLAN_ODB)
place: $(PLACE_ODB)
cts: $(CTS_ODB)
grt: $(GRT_ODB)
route: $(ROUTE_ODB)
final: $(FINAL_ODB)
gds: $(FINAL_GDS)

# Synthesis
$(FLOW_RESULTS)/1_2_yosys.v: $(RTL_FILES) $(wildcard design.json) flow/synth.mk flow/sources.mk
	$(ORFS_SYNTH) do-yosys-canonicalize do-yosys

$(SYNTH_NETLIST): $(FLOW_RESULTS)/1_2_yosys.v
	cp $< $@

# ORFS copies the SDC only when Yosys runs, so a constraint change is copied here.
$(SYNTH_ODB): $(SYNTH_NETLIST) $(CONSTRAINT_FILES) $(LAYOUT_SETTINGS)
	cp flow/flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS_LAYOUT) do-1_synth

# Floorplan: size, scan swap, macros and pins, taps, power grid
$(FLOW_RESULTS)/2_1_floorplan.odb: $(SYNTH_ODB) flow/floorplan.tcl flow/scan_swap.tcl
	$(ORFS_LAYOUT) do-2_1_floorplan do-2_floorplan.sdc

$(FLOW_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_RESULTS)/2_1_floorplan.odb flow/macros.tcl flow/pins.tcl
	$(ORFS_LAYOUT) do-2_2_floorplan_macro

$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb: $(FLOW_RESULTS)/2_2_floorplan_macro.odb
	$(ORFS_LAYOUT) do-2_3_floorplan_tapcell

$(FLOW_RESULTS)/2_4_floorplan_pdn.odb: $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb flow/pdn.tcl
	$(ORFS_LAYOUT) do-2_4_floorplan_pdn

$(FLOORPLAN_ODB): $(FLOW_RESULTS)/2_4_floorplan_pdn.odb
	$(ORFS_LAYOUT) do-2_floorplan

# Placement: global placement, scan stitching, repair, detailed placement
$(FLOW_RESULTS)/3_1_place_gp_skip_io.odb: $(FLOORPLAN_ODB)
	$(ORFS_LAYOUT) do-3_1_place_gp_skip_io

$(FLOW_RESULTS)/3_2_place_iop.odb: $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb
	$(ORFS_LAYOUT) do-3_2_place_iop

$(GLOBAL_PLACE_ODB): $(FLOW_RESULTS)/3_2_place_iop.odb flow/global_place.tcl flow/scan_stitch.tcl flow/spares.tcl
	$(ORFS_LAYOUT) do-3_3_place_gp

$(FLOW_RESULTS)/3_4_place_resized.odb: $(GLOBAL_PLACE_ODB) flow/place_repair.tcl
	$(ORFS_LAYOUT) do-3_4_place_resized

$(FLOW_RESULTS)/3_5_place_dp.odb: $(FLOW_RESULTS)/3_4_place_resized.odb
	$(ORFS_LAYOUT) do-3_5_place_dp

$(PLACE_ODB): $(FLOW_RESULTS)/3_5_place_dp.odb
	$(ORFS_LAYOUT) do-3_place do-3_place.sdc

# Clock tree, with the SRAM clock pins joined after it, then repair
$(FLOW_RESULTS)/4_1_cts.odb: $(PLACE_ODB) flow/backend.mk flow/cts_prepare.tcl flow/cts_repair.tcl flow/clock_leaves.tcl flow/hold_cells.tcl flow/scan_restitch.tcl flow/flow.sdc
	$(ORFS_LAYOUT) do-4_1_cts

$(CTS_ODB): $(FLOW_RESULTS)/4_1_cts.odb
	$(ORFS_LAYOUT) do-4_cts

# Routing: global route with its repair, detailed route with antenna repair, fill cells
$(GRT_ODB): $(CTS_ODB) flow/grt_prepare.tcl
	$(ORFS_LAYOUT) do-5_1_grt

# Detailed routing is most of the run and nothing else runs beside it, so it takes
# 14 threads, a fixed count so that the result repeats.
DETAIL_ROUTE_THREADS = 14

$(DETAIL_ROUTE_ODB): $(GRT_ODB)
	$(ORFS_LAYOUT) NUM_CORES=$(DETAIL_ROUTE_THREADS) do-5_2_route

$(ROUTE_ODB): $(DETAIL_ROUTE_ODB)
	$(ORFS_LAYOUT) do-5_3_fillcell do-5_route do-5_route.sdc

# Metal fill, final report with extracted parasitics, GDS
$(FINAL_ODB): $(ROUTE_ODB) flow/layer_rc.tcl
	$(ORFS_LAYOUT) do-finish

$(FINAL_GDS): $(FINAL_ODB)
	$(ORFS_LAYOUT) do-gds

include flow/eco.mk

include flow/handoff.mk

# CI: through global placement, then the flow's own checks on that database
ci-place: FLOW_SKIP_REPORTS = 1
ci-place: $(GLOBAL_PLACE_ODB)
	CI_ODB=$(GLOBAL_PLACE_ODB) CI_MODE=func $(ORFS_LAYOUT) run RUN_SCRIPT=flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_func
	CI_ODB=$(GLOBAL_PLACE_ODB) CI_MODE=shift $(ORFS_LAYOUT) run RUN_SCRIPT=flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_shift
	ODB=$(GLOBAL_PLACE_ODB) SETTINGS=flow/config.mk $(OPENROAD_BATCH) scripts/check_floorplan.tcl

check-floorplan: $(PLACE_ODB)
	ODB=$(PLACE_ODB) SETTINGS=flow/config.mk $(OPENROAD_BATCH) scripts/check_floorplan.tcl

# The check must fail on settings that let signals reach M9, and on two ring bits that
# trade places.
check-floorplan-bad: $(GLOBAL_PLACE_ODB)
	! ODB=$(GLOBAL_PLACE_ODB) SETTINGS=tests/cases/floorplan/top_layer_m9.mk $(OPENROAD_BATCH) scripts/check_floorplan.tcl
	ODB=$(GLOBAL_PLACE_ODB) BAD=$(FLOW_WORK)/swapped_bits.odb $(OPENROAD_BATCH) tests/cases/floorplan/swap_ring_bits.tcl
	! ODB=$(FLOW_WORK)/swapped_bits.odb SETTINGS=flow/config.mk $(OPENROAD_BATCH) scripts/check_floorplan.tcl \
	  > $(FLOW_WORK)/swapped_bits.log 2>&1
	grep -q 'MISS: ring_in_addr\[1\] does not follow bit 0' $(FLOW_WORK)/swapped_bits.log

# Layout and density pictures of the placed database
flow-images: $(PLACE_ODB)
	mkdir -p $(FLOW_IMAGES)
	ODB=$(PLACE_ODB) IMAGES=$(FLOW_IMAGES) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(FLOW_THREADS) -gui flow/images.tcl

# The same pictures of the routed database
final-images: $(FINAL_ODB)
	mkdir -p $(FLOW_IMAGES)/final
	ODB=$(FINAL_ODB) IMAGES=$(FLOW_IMAGES)/final QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(FLOW_THREADS) -gui flow/images.tcl

# Placement at the plan's 16 ALU slots, for the density and congestion maps that
# design review R9 asks for. The build uses 12 slots, so this runs in its own folder.
slots16-maps:
	$(MAKE) place flow-images FLOW_WORK=build/flow16 FLOW_THREADS=4 VERILOG_TOP_PARAMS="ALU_SLOTS 16"

flow-clean:
	rm -rf $(FLOW_WORK)
