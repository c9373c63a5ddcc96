# ORFS settings for mau on ASAP7, by stage of the flow

export PLATFORM = asap7
export DESIGN_NAME = mau
export DESIGN_NICKNAME = mau

# Project paths, relative to the project root where make runs
export FLOW_DIR = flow
export CONSTRAINTS_DIR = constraints

# Threads
export NUM_CORES = 8

# Sources
include $(FLOW_DIR)/sources.mk
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(FLOW_DIR)/flow.sdc

# Macros: four match banks, four action banks, the instruction bank and two SALU regfiles
MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# Parasitic estimates before routing, fitted to the extracted wires of the first
# routed run (set_rc.tcl). Every stage's load.tcl reads this file in place of the
# platform's setRC.tcl.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# Repair targets. repair_design aims 20% under the Liberty slew and capacitance
# limits, because the estimates still miss single nets by up to about 40 ps of path
# delay, and flow.sdc caps fanout at 8 so that long nets get trees of buffers.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Corners: synthesis maps at the slow corner, and every later stage times slow and fast
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Vt plan: LVT gives the flops, the clock buffers and most logic; RVT is there for
# power recovery; SLVT is left to timing repair and must stay well under 28% of cells.
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis
include $(FLOW_DIR)/synth.mk

# Floorplan: the outline is frozen, macros and pins are placed by query, and scan
# flops replace plain ones before placement.
#
# The outline is frozen with the RTL at commit da9a2b5. It was sized from that RTL's
# netlist for 48% starting utilization at 1.3:1: 8,029 um2 of standard cells after
# the scan swap plus 10,545 um2 of macros gave a core of 224.262 x 172.800 um (whole
# sites, an even number of rows, 47.93% at the start), and four rows of margin all
# round give the die of 226.422 x 174.960 um. A change of synthesis settings can't
# move it.
export DIE_AREA = 0 0 226.422 174.960
export CORE_AREA = 1.08 1.08 225.342 173.88
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export SCAN_KEEP_PATTERN = u_sync.*stage
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Placement is timing driven. The operand select's paths are mostly wire, and
# wirelength-driven placement piled the twelve slots onto one spot, whose nets then
# came out slow once extracted. Timing-driven placement takes about 10 minutes more
# and spreads them; at a density of 0.55 the hot spot's estimated congestion falls.
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl

# Setup repair after placement aims 40 ps above zero, the margin that the clock raise
# to 1.125 GHz needs. It cost 0.2% of SLVT cells on the first full placement.
export PLACE_SETUP_MARGIN = 40

# Routing: signals on M2 to M7, M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree, routing and finishing are set in backend.mk, so that a change there
# reruns only the stages from the clock tree on.
include $(FLOW_DIR)/backend.mk
