# After the tree: split the clock leaves whose far registers miss the clock slew limit
#
# The tree builder clusters the sinks of a clock net only from 200 sinks up. The
# smaller trees (the 50 registers without a clock gate, the configuration gate's
# 147) hang on H-tree leaves that follow the dense register groups, so a leaf can
# drive a register 80 um away through one long wire. Here each register clock pin
# whose slow-corner slew, on the placement estimate, exceeds CLOCK_LEAF_SLEW gets a
# buffer beside it, shared with the other registers of its leaf within
# CLOCK_LEAF_REACH of it. Only leaf nets (driven by a tree buffer, loading
# registers) are split, so the trunks and every other register keep their arrival.

set leaf_slew [expr {double($::env(CLOCK_LEAF_SLEW))}]
set leaf_reach [expr {double($::env(CLOCK_LEAF_REACH))}]
set leaf_cell $::env(CLOCK_LEAF_CELL)
set leaf_levels $::env(CLOCK_LEAF_LEVELS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc leaf_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Register clock pins, with their slow-corner slew on the estimate. Clock gates are
# part of the tree, not leaves, and keep their place.
proc leaf_register_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [regexp {^ICG} [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set slew [get_property [get_pins [leaf_pin_name $iterm]] slew_max]
      if {![string is double -strict $slew]} {
        utl::error FLW 930 "clock_leaves.tcl: no slew at [leaf_pin_name $iterm]"
      }
      lappend pins [list $iterm $slew]
    }
  }
  return $pins
}

proc leaf_worst {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [lindex $pin 1])}]
  }
  return $worst
}

proc leaf_over {pins limit} {
  set over 0
  foreach pin $pins {
    if {[lindex $pin 1] > $limit} {
      incr over
    }
  }
  return $over
}

# The output pin that drives a net, if it is a buffer's
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# One get_pins a name: a list of names loses the escapes in register names
proc leaf_sta_pins {iterms} {
  set pins {}
  foreach iterm $iterms {
    lappend pins {*}[get_pins [leaf_pin_name $iterm]]
  }
  if {[llength $pins] != [llength $iterms]} {
    utl::error FLW 934 "clock_leaves.tcl: found [llength $pins] of [llength $iterms] register clock pins"
  }
  return $pins
}

# Mean slow-corner arrival at a group of register clock pins
proc leaf_arrival {iterms} {
  set total 0.0
  foreach pin [leaf_sta_pins $iterms] {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      utl::error FLW 935 "clock_leaves.tcl: no clock arrival at [get_full_name $pin]"
    }
    set total [expr {$total + $value}]
  }
  return [expr {$total / [llength $iterms]}]
}

# A leaf net and the tree nets above it, up to a clock gate or the root
proc leaf_sources {net levels} {
  set sources {}
  while {[llength $sources] < $levels} {
    lappend sources $net
    set driver [leaf_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $sources
}

proc leaf_dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

estimate_parasitics -placement
set pins [leaf_register_pins $block]
puts [format "clock leaves: %d register clock pins, worst slew %.1f ps, %d over %.1f ps (SS, estimate)" \
  [llength $pins] [leaf_worst $pins] [leaf_over $pins $leaf_slew] $leaf_slew]

set added 0
for {set pass 1} {$pass <= 3} {incr pass} {
  # Pins over the limit, by the net that drives them
  set by_net [dict create]
  foreach pin $pins {
    lassign $pin iterm slew
    if {$slew > $leaf_slew} {
      dict lappend by_net [[$iterm getNet] getName] $iterm
    }
  }
  if {[dict size $by_net] == 0} {
    break
  }
  dict for {net_name bad} $by_net {
    set net [$block findNet $net_name]
    set driver [leaf_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 931 "clock_leaves.tcl: $net_name, which drives [leaf_pin_name [lindex $bad 0]], is not a leaf of the tree"
    }
    # A leaf drives registers, and perhaps the tree builder's dummy loads (cells
    # whose output drives nothing), which stay where they are
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      if {[[[$iterm getInst] getMaster] isSequential]} {
        lappend loads $iterm
      } elseif {![leaf_dummy_load [$iterm getInst]]} {
        utl::error FLW 932 "clock_leaves.tcl: $net_name also drives [leaf_pin_name $iterm], so it is not a leaf"
      }
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    # Farthest first: each group is the far pin and its leaf's registers near it
    set taken {}
    set bad [lsort -command [list apply {{x y a b} {
      lassign [$a getAvgXY] f ax ay
      lassign [$b getAvgXY] f bx by
      expr {(abs($bx - $x) + abs($by - $y)) - (abs($ax - $x) + abs($ay - $y)) > 0 ? 1 : -1}
    }} $driver_x $driver_y] $bad]
    foreach far $bad {
      if {$far in $taken} {
        continue
      }
      lassign [$far getAvgXY] found far_x far_y
      set group {}
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $loads {
        if {$iterm in $taken} {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        if {(abs($x - $far_x) + abs($y - $far_y)) / double($dbu) <= $leaf_reach} {
          lappend group $iterm
          lappend taken $iterm
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
      }
      set n [llength $group]
      set location [list [expr {$sum_x / $n / $dbu}] [expr {$sum_y / $n / $dbu}]]
      set target [leaf_arrival $group]
      insert_buffer -buffer_cell $leaf_cell -location $location \
        -load_pins [leaf_sta_pins $group] \
        -buffer_name clock_leaf_buffer_$added -net_name clock_leaf_$added
      # The buffer's input goes to the net, of the leaf and the tree nets above it
      # up to the clock gate, that brings the group nearest its old arrival
      set input [[leaf_driver [[lindex $group 0] getNet]] getInst]
      set input [$input findITerm A]
      set best ""
      set best_cost 1e9
      set best_arrival 0.0
      set input_pin [get_pins [leaf_pin_name $input]]
      foreach source [leaf_sources $net $leaf_levels] {
        disconnect_pin [get_nets -of_objects $input_pin] $input_pin
        connect_pin [get_nets [$source getName]] $input_pin
        estimate_parasitics -placement
        set arrival [leaf_arrival $group]
        if {abs($arrival - $target) < $best_cost} {
          set best $source
          set best_cost [expr {abs($arrival - $target)}]
          set best_arrival $arrival
        }
      }
      disconnect_pin [get_nets -of_objects $input_pin] $input_pin
      connect_pin [get_nets [$best getName]] $input_pin
      estimate_parasitics -placement
      puts [format "clock leaf %d: %s, %d registers around (%.1f, %.1f) um, fed from %s, arrival %.1f ps, was %.1f ps" \
        $added $net_name $n {*}$location [$best getName] $best_arrival $target]
      incr added
    }
  }
  detailed_placement
  estimate_parasitics -placement
  set pins [leaf_register_pins $block]
}

set after_over [leaf_over $pins $leaf_slew]
puts [format "clock leaves: %d buffers added, worst slew %.1f ps, %d pins over %.1f ps (SS, estimate)" \
  $added [leaf_worst $pins] $after_over $leaf_slew]
if {$after_over > 0} {
  utl::error FLW 933 "clock_leaves.tcl: $after_over register clock pins still over $leaf_slew ps after three passes"
}
