# After global placement: scan chains by location, then the spare cells
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/spares.tcl
