# Setup repair after global placement; detailed placement legalizes what it adds

# The flow drops SETUP_SLACK_MARGIN before this stage, so the margin has its own name.
log_cmd estimate_parasitics -placement
repair_timing_helper -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
global_connect
report_tns
report_wns

# Vt mix of the standard cells, against the SLVT cap of 28%
set vt_count [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr vt_count $vt
  }
}
set cells [tcl::mathop::+ {*}[dict values $vt_count]]
puts [format "Vt mix: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%% of %d cells" \
  [expr {100.0 * [dict get $vt_count L] / $cells}] [expr {100.0 * [dict get $vt_count R] / $cells}] \
  [expr {100.0 * [dict get $vt_count SL] / $cells}] $cells]
