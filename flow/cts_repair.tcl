# After the tree: constraints again with the port budgets taken from the built tree,
# then setup and hold repair and legalization

set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/flow.sdc
log_cmd estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
report_tns
report_wns
