# Clock raise, round 2: sizing and buffers where a Vt swap could not reach
# Usage (make run): RAISE_IN and RAISE_OUT name the stems (.odb, .spef, .sdc) of the input and result

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RAISE_IN).odb
set db [ord::get_db]
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc eco/flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner_name $::env(CORNERS) {
  read_spef -corner $corner_name $::env(RAISE_IN).spef
}

proc timing_summary {label} {
  puts [format "RAISE %s: setup WNS %.1f ps, TNS %.1f ps, %d endpoints; hold WNS %.1f ps, %d endpoints;\
    %d slew and %d capacitance violations" $label [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::endpoint_violation_count max] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc base_name {master_name} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $master_name {}]
}

timing_summary "round 2 before"

# Each instance's master, place and orientation before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The clock tree stays as built. Its buffers and gates are marked dont_touch for this
# round, and every register master is dont_use, so that no sink is resized or moved
# while hold buffers can still go ahead of its pins.
set kept [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isBlock] && (![$master isSequential] || [string match ICG* [$master getName]])} {
      dict set kept [$inst getName] $inst
    }
  }
}
dict for {name inst} $kept {
  $inst setDoNotTouch 1
}
set registers {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isSequential]} {
      lappend registers [$master getName]
    }
  }
}
set_dont_use [lsort -unique $registers]
puts "RAISE [dict size $kept] clock-tree cells kept, [llength [lsort -unique $registers]] register masters held"

# Repair
remove_fillers
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
# The global router reroutes only the nets whose pins change between the two calls.
source $::env(FLOW_DIR)/grt_prepare.tcl
source $::env(FLOW_DIR)/hold_cells.tcl
global_route -start_incremental

# Pin swaps would rewire kept nets, and clones and removed buffers would change the
# netlist more than sizes and buffers. Vt swaps are left to round 1, because the
# resizer drops the wires of every net on a cell that it swaps, so its own swaps would
# send untouched nets to the router.
repair_timing -setup -setup_margin $::env(RAISE_SETUP_MARGIN) -repair_tns 100 \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap -verbose

# Hold repair stops with RSZ-3009 when it buffers a net that an input port drives
# (scan_in[4] reaches its flip-flop directly), so those nets are held for this step.
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend port_nets $net
  }
}
repair_timing -hold -hold_margin $::env(RAISE_HOLD_MARGIN) -verbose
foreach net $port_nets {
  $net setDoNotTouch 0
}
timing_summary "round 2 after repair, changed nets estimated"

# Changed cells: new ones and resized ones. A swap of Vt alone keeps the footprint.
set changed [dict create]
set resized 0
set added 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    dict set changed $name 1
    incr added
    continue
  }
  set old_master [lindex [dict get $before $name] 0]
  set new_master [[$inst getMaster] getName]
  if {$old_master eq $new_master} {
    continue
  }
  if {[base_name $old_master] eq [base_name $new_master]} {
    incr swapped
  } else {
    dict set changed $name 1
    incr resized
  }
}
puts "RAISE repair: $added cells added, $resized resized, $swapped Vt swaps"

# Legalize only the changed cells, so that the rest keep their places and wires
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of new, resized and moved cells lose their wires. A resized cell has other pin
# shapes, so its nets are routed again even where it stays in place. The resizer has
# already dropped the wires of most of them.
set moved 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] old_master old_location old_orient
    set is_moved [expr {[$inst getLocation] ne $old_location || [$inst getOrient] ne $old_orient}]
    if {$is_moved} {
      incr moved
    }
    if {!$is_moved && ![dict exists $changed $name]} {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set stripped 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr stripped
  }
}
puts "RAISE $moved base cells moved; [dict size $nets] nets to route again, $stripped of them stripped here"
source $::env(FLOW_DIR)/eco_route.tcl
set restored [eco_restore_wires $::env(RAISE_IN).odb $nets]
puts "RAISE [llength $restored] untouched nets given back the wires that the repair dropped: $restored"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_raise_2.rpt
puts "RAISE round 2: $added cells added, $resized resized, $swapped Vt swaps, $moved base cells moved"

# The detailed route runs in a session of its own (flow/eco_route_run.tcl), so that
# this session's timing data does not add to the router's memory.
dict for {name inst} $kept {
  $inst setDoNotTouch 0
}
write_db $::env(RAISE_OUT).odb
write_sdc -no_timestamp $::env(RAISE_OUT).sdc
