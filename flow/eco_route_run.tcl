# Detailed route of an ECO database whose changed nets have no wire, then fill and the
# timing on extracted wires
# Usage (make run): ECO_ROUTE_IN and ECO_ROUTE_OUT name the stems (.odb, .sdc, .spef)

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ROUTE_IN).odb
set block [ord::get_db_block]
set stem [file tail $::env(ECO_ROUTE_OUT)]

# Route
source $::env(FLOW_DIR)/eco_route.tcl
set route_start [clock seconds]
set open_nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
    dict set open_nets [$net getName] 1
  }
}
set drc_report $::env(REPORTS_DIR)/${stem}_route_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
# A metal ECO may keep its new wires under a layer (ECO_ROUTE_TOP_LAYER), so that the
# masks above it stay as they are. The router takes its layers from set_routing_layers
# (its own -top_routing_layer stops with DRT-0510).
if {[env_var_exists_and_non_empty ECO_ROUTE_TOP_LAYER]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_ROUTE_TOP_LAYER)
}
# A round that changed no net leaves the router nothing, and the router stops on a
# database without guides (DRT-0626), so the route is left out and the database goes on
# as it is.
if {[dict size $open_nets] == 0} {
  set violations 0
  puts "ECO detailed route: no net without a wire, route left out"
} else {
  eco_detailed_route $route_args
  set violations [detailed_route_num_drvs]
  puts "ECO detailed route: $violations violations, [expr {[clock seconds] - $route_start}] s"
}

# A new cell can land under a held wire that leaves one of its pins no access, and the
# router then shorts the new net to the held one, which it may not move. Such a cell
# (one whose signal nets are all routed here, so new or resized) moves to the nearest
# free sites clear of the violation, and its nets lose their wires and get new guides.
# That database is written as ECO_ROUTE_RETRY for a route in a fresh session: a second
# detailed route in the same session stopped on DRT-0053.
#
# A metal ECO may move no cell. There the nets of each violation lose their wires
# instead, the held net that blocks a new pin among them (a spare's output was open in
# the base, so wires ran over it), and the next session routes them all again. The
# held nets given up so are added to the file ECO_ROUTE_RELEASE, which the wire check
# reads (eco_route_check.tcl).
if {$violations > 0 && [env_var_exists_and_non_empty ECO_ROUTE_RETRY]
    && [env_var_exists_and_non_empty ECO_ROUTE_RELEASE]} {
  set released [eco_violation_nets $drc_report]
  if {[llength $released] == 0} {
    error "eco_route_run.tcl: $violations routing violations, and the report names no net"
  }
  # A held clock net is given up only when the violations name no other held net, so
  # that the clock tree keeps its wires wherever another net can make room. Its new
  # wire would change the skew that the clock raise was timed with.
  set held_clock {}
  set held_other 0
  foreach name $released {
    if {[dict exists $open_nets $name]} {
      continue
    }
    if {[[$block findNet $name] getSigType] eq "CLOCK" || [string match clknet* $name]} {
      lappend held_clock $name
    } else {
      incr held_other
    }
  }
  if {$held_other > 0 && [llength $held_clock] > 0} {
    puts "ECO route: held clock nets kept this time: $held_clock"
    set released [lmap name $released {expr {$name in $held_clock ? [continue] : $name}}]
  }
  source $::env(FLOW_DIR)/grt_prepare.tcl
  global_route -start_incremental -infinite_cap
  set held {}
  foreach name $released {
    set net [$block findNet $name]
    if {![dict exists $open_nets $name]} {
      lappend held $name
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -infinite_cap
  set reroute $open_nets
  foreach name $released {
    dict set reroute $name 1
  }
  set restored [eco_restore_wires $::env(ECO_ROUTE_IN).odb $reroute]
  puts "ECO route: [llength $restored] untouched nets given back their wires: $restored"
  set file [open $::env(ECO_ROUTE_RELEASE) a]
  foreach name $held {
    puts $file $name
  }
  close $file
  write_db $::env(ECO_ROUTE_RETRY).odb
  file copy -force $::env(ECO_ROUTE_IN).sdc $::env(ECO_ROUTE_RETRY).sdc
  puts "ECO route: $violations violations; [llength $released] nets lose their wires, [llength $held] of them\
    held until now ($held); routed again from $::env(ECO_ROUTE_RETRY).odb"
  exit 0
}
if {$violations > 0 && [env_var_exists_and_non_empty ECO_ROUTE_RETRY]} {
  set moved [eco_move_blocked_cells $drc_report $open_nets]
  if {[llength $moved] == 0} {
    error "eco_route_run.tcl: $violations routing violations, and no new cell lies next to them"
  }
  source $::env(FLOW_DIR)/grt_prepare.tcl
  global_route -start_incremental -infinite_cap
  foreach {inst x y orient} $moved {
    $inst setOrient $orient
    $inst setLocation $x $y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental -infinite_cap

  # The incremental global route drops the wires of some nets next to a moved cell
  # (those of hold50319 beside a moved hold cell on the 1.2 base). Every net that this
  # route was not given gets its wire back from the route's input.
  set restored [eco_restore_wires $::env(ECO_ROUTE_IN).odb $open_nets]
  puts "ECO route: [llength $restored] untouched nets given back their wires: $restored"
  check_placement -verbose
  write_db $::env(ECO_ROUTE_RETRY).odb
  file copy -force $::env(ECO_ROUTE_IN).sdc $::env(ECO_ROUTE_RETRY).sdc
  puts "ECO route: $violations violations, [expr {[llength $moved] / 4}] cells moved; routed again from\
    $::env(ECO_ROUTE_RETRY).odb"
  exit 0
}
if {$violations > 0} {
  error "eco_route_run.tcl: $violations routing violations remain after the detailed route"
}

# The platform has no diode cell, so a rerouted net that breaks the antenna rule is
# only reported here, and sign-off's antenna check judges it.
check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_ROUTE_OUT).odb

# Timing on the extracted wires
set ::clock_tree_built 1
read_sdc $::env(ECO_ROUTE_IN).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_ROUTE_OUT).spef
file delete [$block getName].totCap
foreach corner_name $::env(CORNERS) {
  read_spef -corner $corner_name $::env(ECO_ROUTE_OUT).spef
}
puts [format "ECO after the route, extracted: setup WNS %.1f ps, TNS %.1f ps, %d endpoints; hold WNS %.1f ps,\
  %d endpoints; %d slew and %d capacitance violations" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::endpoint_violation_count max] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
write_sdc -no_timestamp $::env(ECO_ROUTE_OUT).sdc

# The worst hold slack over the corners, for the stage's hold pass (flow/eco.mk)
set file [open $::env(ECO_ROUTE_OUT).hold w]
puts $file [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $file
