# Scan chains after the clock tree: each chain keeps its flops, in its order along the
# strip, but the flops of one leaf clock net now follow each other
#
# Stitched by location alone, neighbours in a chain often hang on different branches
# of the tree, up to 110 ps apart, and most of the hold buffers went on those SI pins.
# Within one leaf net the clock skew is a few picoseconds, so regrouping leaves only
# one hop between branches for each leaf net. Sourced from cts_repair.tcl.

set block [ord::get_db_block]
set chain_file $::env(RESULTS_DIR)/scan_chains.txt

# The chains are read from the netlist, from each scan_in port through the SI and QN
# pins to scan_out, so that a rerun of this stage starts from the placed chains and
# not from the list that the last run rewrote.
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc traced_chain {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {[llength $flops] < 1000} {
    set next [scan_loads $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] != 1} {
      utl::error FLW 955 "scan_restitch.tcl: chain $chain forks after [llength $flops] flops"
    }
    lappend flops [lindex $next 0]
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  return $flops
}

# Buffers left driving nothing, such as those that fed a moved SI pin, are removed
proc remove_unloaded_buffers {block} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getBTerms]] > 0 || [$output getSigType] eq "CLOCK"} {
        continue
      }
      set loads 0
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set again 1
      }
    }
  }
  return $removed
}

set report [open $chain_file w]
puts $report "# scan chains written by flow/scan_restitch.tcl after the clock tree: chain, clock, length, flops from scan_in to scan_out"
set moved 0
for {set chain 0} {$chain < 16} {incr chain} {
  set flops [traced_chain $block $chain]
  set length [llength $flops]
  set clock [expr {$chain < 15 ? "clk" : "ring_clk"}]
  if {$length == 0 || $length > 520} {
    utl::error FLW 952 "scan_restitch.tcl: chain $chain traces to $length flops"
  }

  # Each leaf net's flops go out together, where the first of them stood
  set groups [dict create]
  set order {}
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {![dict exists $groups $leaf]} {
      lappend order $leaf
    }
    dict lappend groups $leaf $inst
  }
  # The first and last flops stay at the ends, so the scan ports keep their wiring.
  # The last flop's QN can drive functional loads through the same buffers as
  # scan_out, so that path is not touched, and the last flop comes out of its group.
  set last [lindex $flops end]
  set last_leaf [[[$last findITerm CLK] getNet] getName]
  dict set groups $last_leaf [lsearch -all -inline -exact -not [dict get $groups $last_leaf] $last]
  set regrouped {}
  foreach leaf $order {
    lappend regrouped {*}[dict get $groups $leaf]
  }
  lappend regrouped $last
  if {[lindex $regrouped 0] ne [lindex $flops 0] || [llength $regrouped] != $length} {
    utl::error FLW 954 "scan_restitch.tcl: chain $chain would change its first flop or its length"
  }
  set previous [[[lindex $flops 0] findITerm SI] getNet]

  set names {}
  foreach inst $regrouped {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne $previous} {
      $scan_input disconnect
      $scan_input connect $previous
      incr moved
    }
    set previous [[$inst findITerm QN] getNet]
    lappend names [$inst getName]
  }
  puts $report "$chain $clock $length [join $names { }]"
  puts [format "Scan chain %2d on %-8s %4d flops in %3d leaf groups" $chain $clock $length [llength $order]]
}
close $report
set removed [remove_unloaded_buffers $block]
puts "Scan restitch moved $moved SI connections and removed $removed buffers left without a load"
