# Core size from the synthesized netlist: 48% starting utilization at 1.3:1
#
# The area counts every standard cell and macro, with each plain flop taken at the
# size of the scan flop that replaces it after the floorplan (scan_swap.tcl), so the
# start figure is the one that placement sees.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Cell and macro area
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set flop_count 0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[$master isSequential]} {
    incr flop_count
  }
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]
      && ![regexp $::env(SCAN_KEEP_PATTERN) [$inst getName]]} {
    set scan_master [$db findMaster "SDFHx${drive}_$suffix"]
    set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
  }
}
if {$macro_area == 0.0} {
  utl::error FLW 901 "floorplan.tcl: the netlist holds no macro"
}

# Core outline, snapped to whole sites and an even number of rows
set utilization $::env(START_UTILIZATION)
set aspect $::env(CORE_ASPECT)
set core_area [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]
set core_width [expr {round(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set row_pairs [expr {round($core_area / $core_width / (2 * $row_height))}]
set core_height [expr {$row_pairs * 2 * $row_height}]

# A margin of four rows keeps the port shapes clear of the first row.
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set start [expr {($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]
odb::dbDoubleProperty_create $block start_utilization $start
odb::dbDoubleProperty_create $block start_cell_area [expr {$cell_area + $scan_growth}]

puts [format "Netlist: %d standard cells (%d flops), %.1f um2, %.1f um2 more after the scan swap" \
  $cell_count $flop_count $cell_area $scan_growth]
puts [format "Macros: %.1f um2" $macro_area]
puts [format "Core: %.3f x %.3f um (%.0f um2), start utilization %.2f%%, die %.3f x %.3f um" \
  $core_width $core_height [expr {$core_width * $core_height}] [expr {100 * $start}] \
  $die_width $die_height]
