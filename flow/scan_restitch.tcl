# Scan chains after the clock tree: each chain keeps its flops, in its order along the
# strip, but the flops of one leaf clock net now follow each other
#
# Stitched by location alone, neighbours in a chain often hang on different branches
# of the tree, up to 110 ps apart, and most of the hold buffers went on those SI pins.
# Within one leaf net the clock skew is a few picoseconds, so regrouping leaves only
# one hop between branches for each leaf net. Sourced from cts_repair.tcl.

set block [ord::get_db_block]
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set chain_lines {}
set source [open $chain_file]
foreach line [split [read $source] "\n"] {
  if {$line ne "" && ![string match "#*" $line]} {
    lappend chain_lines $line
  }
}
close $source
if {[llength $chain_lines] != 16} {
  utl::error FLW 950 "scan_restitch.tcl: $chain_file lists [llength $chain_lines] chains, expected 16"
}

# The pin through which the old last flop reaches scan_out, past any buffers: a
# buffer's input, or the port itself where the flop drives it directly
proc scan_out_entry {bterm last} {
  set net [$bterm getNet]
  set entry $bterm
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {$inst eq $last} {
      return $entry
    }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      break
    }
    set entry [$inst findITerm A]
    set net [$entry getNet]
  }
  utl::error FLW 953 "scan_restitch.tcl: [$bterm getName] is not driven from [$last getName] through buffers"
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
foreach line $chain_lines {
  # Instance names hold backslashes, so the line is split on spaces, not read as a list
  set fields [split $line " "]
  set chain [lindex $fields 0]
  set clock [lindex $fields 1]
  set length [lindex $fields 2]
  set flops {}
  foreach name [lrange $fields 3 end] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 951 "scan_restitch.tcl: chain $chain names $name, which is not in the design"
    }
    lappend flops $inst
  }
  if {[llength $flops] != $length} {
    utl::error FLW 952 "scan_restitch.tcl: chain $chain lists [llength $flops] flops, not $length"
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
  set regrouped {}
  foreach leaf $order {
    lappend regrouped {*}[dict get $groups $leaf]
  }

  # The chain's ends stay where they were: the scan_in side feeds the first flop, and
  # the buffers in front of scan_out move to the new last flop's QN.
  set previous [[[lindex $flops 0] findITerm SI] getNet]
  set out_load [scan_out_entry [$block findBTerm "scan_out\[$chain\]"] [lindex $flops end]]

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
  if {[$out_load getNet] ne $previous} {
    $out_load disconnect
    $out_load connect $previous
  }
  puts $report "$chain $clock $length [join $names { }]"
  puts [format "Scan chain %2d on %-8s %4d flops in %3d leaf groups" $chain $clock $length [llength $order]]
}
close $report
set removed [remove_unloaded_buffers $block]
puts "Scan restitch moved $moved SI connections and removed $removed buffers left without a load"
