# After the tree: SRAM clock pins joined ahead of the registers, constraints read again
# with the port budgets taken from the built tree, then setup and hold repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Walk the clk tree through buffers and clock gates. Buffer outputs that no clock
# gate lies ahead of are the points where an SRAM clock pin may join.
# The flow sources this file inside a procedure, so the lists are global by name.
proc clock_tree_walk {net gated} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$iterm isOutputSignal]} {
      continue
    }
    set name [$master getName]
    if {[regexp {^(BUF|HB)} $name] || [regexp {^ICG} $name]} {
      if {[[$iterm getMTerm] getName] ni {A CLK}} {
        continue
      }
      set output [$inst findITerm [expr {[regexp {^ICG} $name] ? "GCLK" : "Y"}]]
      set is_gate [regexp {^ICG} $name]
      # The tree builder's dummy loads drive nothing
      if {[$output getNet] eq "NULL"} {
        continue
      }
      if {!$gated && !$is_gate} {
        lappend ::tree_taps $output
      }
      clock_tree_walk [$output getNet] [expr {$gated || $is_gate}]
    } elseif {[$master isSequential]} {
      lappend ::register_pins $iterm
    }
  }
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Slow-corner arrival; a pin that no clock reaches reads as far too late
proc arrival {iterm} {
  set value [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
  if {![string is double -strict $value] || $value != $value || abs($value) > 1e6} {
    return 1e6
  }
  return $value
}

set ::tree_taps {}
set ::register_pins {}
clock_tree_walk [[$block findBTerm clk] getNet] 0
set tree_taps $::tree_taps
set register_pins $::register_pins

set total 0.0
set timed 0
set earliest 1e9
set latest -1e9
foreach iterm $register_pins {
  set value [arrival $iterm]
  if {$value < 1e6} {
    set total [expr {$total + $value}]
    set earliest [expr {min($earliest, $value)}]
    set latest [expr {max($latest, $value)}]
    incr timed
  }
}
if {$timed < [llength $register_pins] / 2} {
  utl::error FLW 923 "cts_repair.tcl: only $timed of [llength $register_pins] registers have a clock arrival"
}
set register_mean [expr {$total / $timed}]
puts [format "clk tree: %d registers, arrival %.1f to %.1f ps, mean %.1f ps, %d ungated buffer outputs" \
  [llength $register_pins] $earliest $latest $register_mean [llength $tree_taps]]

# Each SRAM clock pin joins the ungated tree through a buffer of its own beside the
# macro. The tap is the one near the pin whose arrival, plus about 25 ps for that
# buffer, lies closest to MACRO_CLOCK_ADVANCE ahead of the register mean. Clocked
# early, the SRAM inputs need less hold repair and its outputs get more setup time.
set advance $::env(MACRO_CLOCK_ADVANCE)
set tap_target [expr {$register_mean - $advance - 25.0}]
set reach 80.0
set pin_number 0
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] eq "NULL"} {
        lappend macro_pins $iterm
      }
    }
  }
}
if {[llength $macro_pins] != 13} {
  utl::error FLW 921 "cts_repair.tcl: [llength $macro_pins] macro clock pins are off the tree, expected 13"
}
foreach iterm $macro_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_cost 1e9
  foreach tap $tree_taps {
    lassign [[$tap getInst] getLocation] tap_x tap_y
    set distance [expr {(abs($tap_x - $pin_x) + abs($tap_y - $pin_y)) / double($dbu)}]
    set cost [expr {abs([arrival $tap] - $tap_target) + ($distance > $reach ? 1000.0 + $distance : 0.0)}]
    if {$cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  $iterm connect [$best getNet]
}
estimate_parasitics -placement

# The buffer sits outside the macro's pin edge, which the halo keeps free of cells
foreach iterm $macro_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set box [[$iterm getInst] getBBox]
  set on_left [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])}]
  set buffer_x [expr {($on_left ? [$box xMin] - 3.0 * $dbu : [$box xMax] + 3.0 * $dbu) / double($dbu)}]
  set buffer_y [expr {double($pin_y) / $dbu}]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins [pin_name $iterm]] \
    -location [list $buffer_x $buffer_y] \
    -buffer_name macro_clock_buffer_$pin_number -net_name macro_clock_$pin_number
  incr pin_number
}
estimate_parasitics -placement

# The buffer and its wire make the first choice miss by up to about 50 ps, so each
# buffer moves once more, to the tap that makes up its own error.
proc driver_input {iterm} {
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      return [[$candidate getInst] findITerm A]
    }
  }
  utl::error FLW 922 "cts_repair.tcl: no buffer drives [pin_name $iterm]"
}

foreach iterm $macro_pins {
  set input [driver_input $iterm]
  set error [expr {[arrival $iterm] - ($register_mean - $advance)}]
  if {abs($error) < 10.0} {
    continue
  }
  set target [expr {[arrival $input] - $error}]
  lassign [$input getAvgXY] found pin_x pin_y
  set best ""
  set best_cost 1e9
  foreach tap $tree_taps {
    lassign [[$tap getInst] getLocation] tap_x tap_y
    set distance [expr {(abs($tap_x - $pin_x) + abs($tap_y - $pin_y)) / double($dbu)}]
    set cost [expr {abs([arrival $tap] - $target) + ($distance > $reach ? 1000.0 + $distance : 0.0)}]
    if {$cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  $input disconnect
  $input connect [$best getNet]
}
detailed_placement
estimate_parasitics -placement

foreach iterm $macro_pins {
  puts [format "macro clock %-60s arrival %.1f ps, %.1f ps ahead of the register mean" \
    [pin_name $iterm] [arrival $iterm] [expr {$register_mean - [arrival $iterm]}]]
}

# Far registers of the small trees get a leaf buffer of their own (clock slew)
source $::env(FLOW_DIR)/clock_leaves.tcl

# Scan chains in tree order, with their ends near the register mean
source $::env(FLOW_DIR)/scan_restitch.tcl

# Constraints again, with budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/flow.sdc
estimate_parasitics -placement
report_clock_skew
report_tns
report_wns

source $::env(FLOW_DIR)/hold_cells.tcl
repair_timing_helper -setup_margin $::env(CTS_SETUP_MARGIN)
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
