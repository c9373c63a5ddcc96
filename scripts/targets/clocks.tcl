# Clock arrival and port-register skew at one corner, in func mode
# Usage: ODB=final.odb CORNER=slow|fast PARASITICS=extract|global|placement openroad -exit scripts/targets/clocks.tcl
# SDC (default constraints/func.sdc) and KEY_PREFIX serve another stepping's constraints and keys.
#
# Each corner runs in a session of its own, because clock latencies come out wrong
# with mixed corners in one session.

proc target {key measured limit status reason} {
  puts "TARGET $::key_prefix$key $measured $limit $status $reason"
  if {$status eq "MISS"} {
    set ::misses 1
  }
}

proc fail {text} {
  puts "ERROR clocks: $text"
  exit 1
}

foreach name {ODB CORNER PARASITICS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file isfile $::env(ODB)]} {
  fail "no database $::env(ODB)"
}
set corner $::env(CORNER)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set key_prefix [expr {[info exists ::env(KEY_PREFIX)] ? $::env(KEY_PREFIX) : ""}]
set parasitics $::env(PARASITICS)
if {$corner ni {slow fast}} {
  fail "CORNER is '$corner', not slow or fast"
}
if {$parasitics ni {extract global placement}} {
  fail "PARASITICS is '$parasitics', not extract, global or placement"
}
set process [dict get {slow SS fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

source $platform/liberty_suppressions.tcl
read_db $::env(ODB)
set block [ord::get_db_block]

# Liberty for each Vt in use and for each macro
set vts {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set macros [$master getName] 1
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict set vts $vt 1
  }
}
# Files as the platform lists them; the folder also holds later copies of some.
foreach vt [dict keys $vts] {
  foreach pattern {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz
      SIMPLE_%s_211120.lib.gz SEQ_%s_220123.lib} {
    set file $lib_dir/asap7sc7p5t_[format $pattern ${vt}VT_${process}_nldm]
    if {![file isfile $file]} {
      fail "no library $file"
    }
    read_liberty $file
  }
}
foreach macro [dict keys $macros] {
  if {![file isfile $lib_dir/$macro.lib]} {
    fail "no Liberty for macro $macro"
  }
  read_liberty $lib_dir/$macro.lib
}

# Constraints with the tree built, so that clocks are propagated
set ::clock_tree_built 1
if {![file isfile $sdc]} {
  fail "no constraints $sdc"
}
read_sdc $sdc
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  fail "the time unit is not 1 ps"
}

# Parasitics
source $platform/setRC.tcl
set wired 0
set guided 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
switch $parasitics {
  extract {
    if {$wired == 0} {
      fail "PARASITICS=extract, but the database holds no routed wires"
    }
    # The kit has one RC rule set, so both corners get the same extraction.
    set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "build/targets/clocks_$corner.spef"}]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    file delete [$block getName].totCap
    read_spef $spef
    set source "extracted parasitics"
  }
  global {
    if {$guided == 0} {
      fail "PARASITICS=global, but the database holds no global routes"
    }
    estimate_parasitics -global_routing
    set source "parasitics from global routes"
  }
  placement {
    estimate_parasitics -placement
    set source "parasitics estimated from placement"
  }
}

# A clock port that reaches registers, clock gates or macros directly has no tree.
foreach clock {clk ring_clk} {
  set direct 0
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      incr direct
    }
  }
  if {$direct > 0} {
    fail "$clock reaches $direct clock pins without a buffer: no clock tree in $::env(ODB)"
  }
}

# A pin's arrival is the mean of its early and late arrival of the active edge.
proc arrival {pin edge} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc spread {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}

# Flip-flops whose data comes from an input port or goes to an output port, the scan
# ports included, since a chain's first and last flip-flops face the top level too. The
# search runs through combinational cells and stops at every sequential cell and
# macro. Clock gates and macros are not counted.
proc port_registers {block patterns direction} {
  set found {}
  set visited {}
  set pending {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend pending [$bterm getNet]
      }
    }
  }
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        if {![$master isBlock] && ![string match ICG* [$master getName]]} {
          dict set found [$inst getName] 1
        }
        continue
      }
      foreach next [$inst getITerms] {
        if {$direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]} {
          lappend pending [$next getNet]
        }
      }
    }
  }
  return $found
}

set port_flops [dict merge \
  [port_registers $block {phv_in_* ring_in_* scan_in*} forward] \
  [port_registers $block {phv_out_* ring_out_* scan_out*} backward]]
if {[dict size $port_flops] == 0} {
  fail "no register found on a port path"
}

# Port registers may sit within 5% of the clock period of the mean arrival. For clk
# we hold them to 44 ps, which still meets 5% at 1.125 GHz (44.4 ps).
set port_limit {clk 44.0 ring_clk 250.0}
set misses 0
foreach clock {clk ring_clk} {
  set register_arrivals {}
  set port_arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set inst [$pin instance]
    set edge [expr {[string match DFFL* [get_property $inst ref_name]] ? "fall" : "rise"}]
    set time [arrival $pin $edge]
    lappend register_arrivals $time
    set name [[sta::sta_to_db_inst $inst] getName]
    if {[dict exists $port_flops $name]} {
      lappend port_arrivals [list [get_full_name $inst] $time]
    }
  }
  if {[llength $register_arrivals] == 0} {
    fail "$clock reaches no register"
  }
  lassign [spread $register_arrivals] low mean high
  target clock_register_arrival_${clock}_$corner [format %.1f/%.1f/%.1fps $low $mean $high] - REPORT \
    "min/mean/max insertion delay over [llength $register_arrivals] register clock pins, macros included, $source"
  target clock_register_skew_${clock}_$corner [format %.1fps [expr {$high - $low}]] - REPORT \
    "latest less earliest register arrival, macros included"

  set macro_arrivals {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      # The kit's regfile view gives wclk no arc, so a clock pin is any input that a clock reaches.
      if {[get_property $pin direction] eq "input" && $clock in [lmap c [get_property $pin clocks] {get_name $c}]} {
        lappend macro_arrivals [arrival $pin rise]
      }
    }
  }
  if {[llength $macro_arrivals] > 0} {
    lassign [spread $macro_arrivals] macro_low macro_mean macro_high
    target clock_macro_arrival_${clock}_$corner [format %.1f/%.1f/%.1fps $macro_low $macro_mean $macro_high] - REPORT \
      "min/mean/max insertion delay over [llength $macro_arrivals] macro clock pins"
  } else {
    target clock_macro_arrival_${clock}_$corner none - REPORT "no macro clock pin on $clock"
  }

  if {[llength $port_arrivals] == 0} {
    fail "no port register on $clock"
  }
  set worst ""
  set distance -1.0
  foreach entry $port_arrivals {
    lassign $entry name time
    if {abs($time - $mean) > $distance} {
      set distance [expr {abs($time - $mean)}]
      set worst $name
      set worst_time $time
    }
  }
  set limit [dict get $port_limit $clock]
  set status [expr {$distance <= $limit ? "PASS" : "MISS"}]
  target port_register_skew_${clock}_$corner [format %.1fps $distance] <=[format %g $limit]ps $status \
    [format "%d port registers, worst %s at %.1f ps against the mean %.1f ps" \
      [llength $port_arrivals] $worst $worst_time $mean]
}

exit $misses
