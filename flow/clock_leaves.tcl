# After the tree: split the clock leaves whose far registers miss the clock slew limit
#
# The tree builder clusters the sinks of a clock net only from 200 sinks up. The
# smaller trees (the 50 registers without a clock gate, the configuration gate's
# 147) hang on H-tree leaves that follow the dense register groups, so a leaf can
# drive a register 80 um away through one long wire. Here each register clock pin
# whose slow-corner slew, on the placement estimate, exceeds CLOCK_LEAF_SLEW, or that
# lies more than CLOCK_LEAF_LENGTH um from its leaf buffer, gets a buffer beside it,
# shared with the other registers of its leaf within CLOCK_LEAF_REACH of it. Only leaf
# nets (driven by a tree buffer, loading registers) are split; the trunks keep their
# cells, and each new buffer's feed is chosen to keep every register's arrival. A leaf
# buffer left driving nothing is removed at once (leaf_remove_if_empty).

# The flow sources this file inside a procedure, so the limits are global by name.
set ::leaf_slew [expr {double($::env(CLOCK_LEAF_SLEW))}]
set ::leaf_length [expr {double($::env(CLOCK_LEAF_LENGTH))}]
set leaf_slew $::leaf_slew
set leaf_length $::leaf_length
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
      # Distance from the leaf buffer that drives the pin; 0 where no buffer does
      set distance 0.0
      set driver [leaf_driver [$iterm getNet]]
      if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        lassign [$driver getAvgXY] found driver_x driver_y
        lassign [$iterm getAvgXY] found x y
        set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double([$block getDbUnitsPerMicron])}]
      }
      lappend pins [list $iterm $slew $distance]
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

# A pin is over when its estimated slew or its distance from its leaf buffer is
proc leaf_is_over {pin} {
  return [expr {[lindex $pin 1] > $::leaf_slew || [lindex $pin 2] > $::leaf_length}]
}

proc leaf_over {pins} {
  set over 0
  foreach pin $pins {
    if {[leaf_is_over $pin]} {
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

# Slow-corner arrival at every register clock pin outside a group
proc leaf_arrivals {group} {
  set arrivals {}
  foreach pin $::leaf_all_pins {
    if {[lindex $pin 0] in $group} {
      continue
    }
    set value [get_property [get_pins [leaf_pin_name [lindex $pin 0]]] arrival_max_rise]
    lappend arrivals [lindex $pin 0] $value
  }
  return $arrivals
}

# The largest change of arrival against such a list
proc leaf_moved {arrivals} {
  set moved 0.0
  foreach {iterm value} $arrivals {
    set now [get_property [get_pins [leaf_pin_name $iterm]] arrival_max_rise]
    set moved [expr {max($moved, abs($now - $value))}]
  }
  return $moved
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

# A leaf buffer whose registers have all moved to new buffers, each fed from a net
# above it, drives nothing but the tree builder's dummy loads, if any. It is removed
# in the same step, with those loads and its output net, and so is each buffer above
# it that is left driving nothing, up to a clock gate or the root. A buffer that still
# feeds a new leaf buffer stays.
set ::leaf_removed 0
proc leaf_remove_if_empty {net} {
  while {1} {
    set driver [leaf_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set dummies {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      if {![leaf_dummy_load [$iterm getInst]] || [[[$iterm getInst] getMaster] isSequential]} {
        return
      }
      lappend dummies [$iterm getInst]
    }
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    set buffer [$driver getInst]
    set above [[$buffer findITerm A] getNet]
    puts [format "clock leaves: %s emptied, buffer %s removed with %d dummy loads" \
      [$net getName] [$buffer getName] [llength $dummies]]
    # Through the timing network, so that the parasitics estimate drops them too
    foreach dummy $dummies {
      delete_instance [get_cells [$dummy getName]]
    }
    delete_instance [get_cells [$buffer getName]]
    delete_net [get_nets [$net getName]]
    incr ::leaf_removed
    # The estimate marks the edited nets stale, and the next buffer insertion stops
    # on stale parasitics (EST-0104) unless they are estimated again first.
    estimate_parasitics -placement
    if {$above eq "NULL"} {
      return
    }
    set net $above
  }
}

estimate_parasitics -placement
set pins [leaf_register_pins $block]
puts [format "clock leaves: %d register clock pins, worst slew %.1f ps, %d over %.1f ps (SS, estimate) or %.1f um from their leaf buffer" \
  [llength $pins] [leaf_worst $pins] [leaf_over $pins] $leaf_slew $leaf_length]

set added 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set ::leaf_all_pins $pins
  # Pins over the limit, by the net that drives them
  set by_net [dict create]
  foreach pin $pins {
    lassign $pin iterm slew
    if {[leaf_is_over $pin]} {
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
      set others [leaf_arrivals $group]
      insert_buffer -buffer_cell $leaf_cell -location $location \
        -load_pins [leaf_sta_pins $group] \
        -buffer_name clock_leaf_buffer_$added -net_name clock_leaf_$added
      # The buffer's input goes to the net, of the leaf and the tree nets above it
      # up to the clock gate, that keeps both the group's arrival and every other
      # register's nearest where they were: the cost is the larger of the group's
      # change and the largest change elsewhere, since a long wire on a net near
      # the root moves a whole gated tree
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
        set moved [leaf_moved $others]
        set cost [expr {max(abs($arrival - $target), $moved)}]
        if {$cost < $best_cost} {
          set best $source
          set best_cost $cost
          set best_arrival $arrival
          set best_moved $moved
        }
      }
      disconnect_pin [get_nets -of_objects $input_pin] $input_pin
      connect_pin [get_nets [$best getName]] $input_pin
      estimate_parasitics -placement
      puts [format "clock leaf %d: %s, %d registers around (%.1f, %.1f) um, fed from %s, arrival %.1f ps, was %.1f ps; other registers moved by up to %.1f ps" \
        $added $net_name $n {*}$location [$best getName] $best_arrival $target $best_moved]
      incr added
    }
    leaf_remove_if_empty $net
  }
  detailed_placement
  estimate_parasitics -placement
  set pins [leaf_register_pins $block]
}

set after_over [leaf_over $pins]
puts [format "clock leaves: %d buffers added, %d emptied tree buffers removed, worst slew %.1f ps, %d pins over %.1f ps (SS, estimate) or %.1f um from their leaf buffer" \
  $added $::leaf_removed [leaf_worst $pins] $after_over $leaf_slew $leaf_length]
if {$after_over > 0} {
  utl::error FLW 933 "clock_leaves.tcl: $after_over register clock pins still over $leaf_slew ps or $leaf_length um after three passes"
}
