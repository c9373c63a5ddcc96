# Timing ECO on the routed block: only changed cells move, and only their nets are routed again
# The detailed route runs in a session of its own (flow/eco_route_run.tcl), so that this
# session's timing data does not add to the router's memory.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_time [clock seconds]

# Constraints, with the clocks propagated through the built tree
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Parasitics of the routed block
# Sign-off writes one SPEF for each of its corners (SS, FF). Without them, the flow's
# own extraction serves both corners.
set signoff_corner {slow SS fast FF}
foreach corner $::env(CORNERS) {
  if {[env_var_exists_and_non_empty ECO_PARASITICS]} {
    set spef $::env(ECO_PARASITICS)/[dict get $signoff_corner $corner].spef
  } else {
    set spef $::env(ECO_SOURCE)/6_final.spef
  }
  if {![file exists $spef]} {
    error "eco_repair.tcl: no parasitics for corner $corner at $spef"
  }
  log_cmd read_spef -corner $corner $spef
}

# Timing figures, kept for the summary at the end
proc timing_figures {} {
  set clock_slow 0
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} {
      incr clock_slow
    }
  }
  set figures [dict create \
    setup_wns [sta::format_time [sta::worst_slack_cmd max] 1] \
    setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 1] \
    setup_endpoints [sta::endpoint_violation_count max]]
  foreach corner $::env(CORNERS) {
    dict set figures hold_$corner \
      [sta::format_time [sta::worst_slack_scene [sta::find_scene $corner] min] 1]
  }
  dict set figures hold_endpoints [sta::endpoint_violation_count min]
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  dict set figures clock_slew $clock_slow
  return $figures
}

proc print_figures {title figures} {
  puts "ECO $title:"
  dict for {name value} $figures {
    puts [format "  %-16s %s" $name $value]
  }
}

set figures_before [timing_figures]
print_figures "before" $figures_before

remove_fillers

# Start state: each cell's master and place, and each net's pins
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] \
    [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source $::env(FLOW_DIR)/hold_cells.tcl
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

log_cmd global_route -start_incremental -infinite_cap

# Port buffers
# An input port that meets logic without a buffer between gets one beside the port.
# Scan inputs joined to their chains after the floorplan's port buffering had none.
# Hold repair put delay cells (HB*) right behind most inputs, and those count as buffers.
set clock_ports {clk ring_clk}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $name in $clock_ports || $net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set lib_cell [lindex [get_lib_cells -quiet */[[[[lindex $iterms 0] getInst] getMaster] getName]] 0]
    if {$lib_cell ne "" && [get_property $lib_cell is_buffer]} {
      continue
    }
  }
  set box [$bterm getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  # insert_buffer -net crashes on a net that a port drives, so the loads are named, and
  # without names of its own for the buffer and net it crashes as well.
  set load_pins [lmap iterm $iterms {
    get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
  }]
  set port_index [incr port_buffers]
  insert_buffer -buffer_cell $::env(ECO_PORT_BUFFER) -load_pins $load_pins -location [list $x $y] \
    -buffer_name eco_port_buffer_$port_index -net_name eco_port_net_$port_index
  puts "ECO port buffer on $name at ($x, $y)"
}

# Repair, with the steps that ECO_REPAIRS names (design, setup, hold)
# Buffer removal is left out because it deletes cells of the start netlist, which
# a frozen placement does not allow.
if {"design" in $::env(ECO_REPAIRS)} {
  repair_design_helper
}
# The resizer drops the wires of every net on a cell that it swaps to another Vt, so
# Vt swaps are left out too, to keep those nets' wires.
if {"setup" in $::env(ECO_REPAIRS)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
    -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap -verbose
}
# Hold cells go only where setup keeps all but ECO_SETUP_LOSS ps of the start's worst
# slack, so that the stage costs the block no more than that at SS.
if {"hold" in $::env(ECO_REPAIRS)} {
  set setup_floor [expr {max($::env(ECO_SETUP_MARGIN),
    [sta::time_sta_ui [sta::worst_slack_cmd max]] - $::env(ECO_SETUP_LOSS))}]
  puts [format "ECO hold repair to %.1f ps, keeping %.1f ps of setup" $::env(ECO_HOLD_MARGIN) $setup_floor]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $setup_floor -verbose
}

set figures_repaired [timing_figures]
print_figures "after repair, before routing" $figures_repaired

# Changed cells
# A Vt swap keeps the footprint and the pin shapes, so such a cell stays put and its
# nets need no new route. Every other change of master counts as a resize.
proc cell_footprint {master_name} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} base
  return $base
}

set added 0
set added_masters [dict create]
set resized 0
set swapped 0
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    dict incr added_masters [[$inst getMaster] getName]
    continue
  }
  set old_master [lindex [dict get $cells_before $name] 0]
  set new_master [[$inst getMaster] getName]
  if {$old_master eq $new_master} {
    lappend unchanged $inst
  } elseif {[cell_footprint $old_master] eq [cell_footprint $new_master]} {
    incr swapped
    lappend unchanged $inst
  } else {
    incr resized
  }
}
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]

# Legalize the new and resized cells around every other cell held in place
set locked {}
foreach inst $unchanged {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
set touched_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend touched_insts $inst
    continue
  }
  lassign [dict get $cells_before $name] old_master x y orient
  set new_master [[$inst getMaster] getName]
  set place_changed [expr {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]}]
  if {$place_changed} {
    incr moved
  }
  if {$place_changed || [cell_footprint $old_master] ne [cell_footprint $new_master]} {
    lappend touched_insts $inst
  }
}

# Nets to route again: every net whose pins changed, and every net on a cell
# that moved or changed its footprint
set reroute [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set reroute $name $net
  }
}
foreach inst $touched_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}

proc strip_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

set stripped [strip_wires [dict values $reroute]]
puts "ECO cells: $added added, $removed removed, $resized resized, $swapped Vt-swapped,\
  $moved moved; [dict size $reroute] nets to route again, $stripped with wires stripped"
source $::env(FLOW_DIR)/eco_route.tcl
set restored [eco_restore_wires $::env(ECO_SOURCE)/6_final.odb $reroute]
puts "ECO [llength $restored] untouched nets given back the wires that the repair dropped"
puts "ECO cells added by master: $added_masters"

# The changed nets get their guides with unlimited capacity. With the real
# capacities, the router's maze passes on the first test's 1,613 nets had not ended
# after 15 minutes, even with congestion allowed. The guides only steer the detailed
# router, which settles any local crowding.
log_cmd global_route -end_incremental -infinite_cap -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The stage's hold pass (flow/eco.mk) writes its result under a stem of its own
set placed_stem 6_0_eco_placed
if {[env_var_exists_and_non_empty ECO_PLACED_STEM]} {
  set placed_stem $::env(ECO_PLACED_STEM)
}
orfs_write_db $::env(RESULTS_DIR)/$placed_stem.odb
orfs_write_sdc $::env(RESULTS_DIR)/$placed_stem.sdc

puts "ECO summary ([expr {([clock seconds] - $start_time) / 60}] minutes):"
puts "  cells added $added, removed $removed, resized $resized, Vt-swapped $swapped,\
  moved $moved; nets to route again [dict size $reroute], port buffers $port_buffers"
puts [format "  %-16s %12s %12s" figure before repaired]
dict for {name value} $figures_before {
  puts [format "  %-16s %12s %12s" $name $value [dict get $figures_repaired $name]]
}
puts "  The first column reads the start's parasitics, the second those on unchanged nets\
  with estimates on new ones."
