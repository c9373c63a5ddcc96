# ORFS settings from the clock tree on, by stage of the flow

# Clock tree
# The SRAM and regfile clock pins are taken off the clock net before the tree is built
# and joined to it afterwards, about 60 ps ahead of the registers (cts_prepare.tcl,
# cts_repair.tcl). The tree is of BUFx12 alone, sized with M5's wire resistance.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export MACRO_CLOCK_ADVANCE = 60
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L

# The tree builder clusters no clock net under 200 sinks, so the small trees leave far
# registers on long leaf wires. Each register clock pin over CLOCK_LEAF_SLEW (slow
# corner, placement estimate; the routed base at 4140193 read 104.6 ps at TT on a pin
# that the estimate put at 58.5 ps) or over CLOCK_LEAF_LENGTH um from its leaf buffer
# (at a837046 a pin 49 um away, at 41 ps on the estimate, read 63.6 ps routed) gets a
# buffer beside it, shared with its leaf's registers within CLOCK_LEAF_REACH um. The
# buffer is fed from the leaf net or the CLOCK_LEAF_LEVELS - 1 tree nets above it,
# whichever least moves the group's arrival and every other register's; fed from
# higher up, one buffer moved a whole gated tree by 55 ps (clock_leaves.tcl).
export CLOCK_LEAF_SLEW = 45
export CLOCK_LEAF_LENGTH = 40
export CLOCK_LEAF_REACH = 15
export CLOCK_LEAF_CELL = BUFx4_ASAP7_75t_L
export CLOCK_LEAF_LEVELS = 2

# The SDC is read again after the tree, with the port budgets taken from the built
# tree, before timing repair. Setup repair keeps the 40 ps that the clock raise needs.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
export CTS_SETUP_MARGIN = 40
# Hold repair keeps 20 ps. On the routed blocks a scan hop between two gated branches
# lost 16 ps once extracted, and four such hops missed hold at FF with 10.
export HOLD_SLACK_MARGIN = 20

# Global route
# Layer adjustments and the setup margin of the repair at this stage are set in
# grt_prepare.tcl, since the placer reads the adjustments from the floorplan too.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_prepare.tcl
export ROUTE_SETUP_MARGIN = 30

# Reports: M8 and M9 need a resistance for the final IR analysis
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
