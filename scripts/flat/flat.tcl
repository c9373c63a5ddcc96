# Flat timing of two abutted stages, or of one stage alone, at one corner and mode
# Usage: ROLE=flat|alone REVISION=dir CORNER=SS|FF MODE=func|shift SDC=file OUT=dir [PAIR=dir SKEWS=ps... ALLOWED=ps
#   SAME=alone.tsv] sta -exit scripts/flat/flat.tcl

proc fail {text} {
  puts "ERROR flat: $text"
  exit 1
}

foreach name {FLOW_HOME ROLE REVISION CORNER MODE SDC OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set role $::env(ROLE)
set corner $::env(CORNER)
set mode $::env(MODE)
set out [file normalize $::env(OUT)]
set revision [file normalize $::env(REVISION)]
set sdc [file normalize $::env(SDC)]
set netlist $revision/layout/final.v
set spef $revision/parasitics/$corner.spef
if {$role ni {flat alone}} {
  fail "ROLE is '$role', not flat or alone"
}
if {$corner ni {SS FF}} {
  fail "CORNER is '$corner', not SS or FF"
}
if {$mode ni {func shift}} {
  fail "MODE is '$mode', not func or shift"
}
foreach file [list $netlist $spef $sdc] {
  if {![file isfile $file]} {
    fail "no file $file"
  }
}
if {$role eq "flat"} {
  foreach name {PAIR SKEWS ALLOWED} {
    if {![info exists ::env($name)]} {
      fail "$name is not set"
    }
  }
  set pair [file normalize $::env(PAIR)]
  foreach file [list $pair/pair.v $pair/pair.spef] {
    if {![file isfile $file]} {
      fail "no file $file"
    }
  }
}
file mkdir $out
set result [open $out/result.tsv w]
fconfigure $result -buffering line
set started [clock milliseconds]

proc emit {args} {
  puts $::result [join $args \t]
}

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

emit session $role $corner $mode $revision $sdc

# Libraries as sign-off loads them: every Vt at the corner and each macro in the netlist.
# The kit's clock gates put a condition on their falling output arc. Where case analysis
# holds a gate open, that condition disables the default arc and no rising clock edge
# passes, so the sequential files are read from copies without it, as sign-off does.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out/liberty
foreach vt {R L SL} {
  foreach pattern {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz SIMPLE_%s_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $pattern ${vt}VT_${corner}_nldm]
  }
  set file [open $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib]
  set text [read $file]
  close $file
  set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  set copy $out/liberty/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  emit liberty_mended $vt $mended
  read_liberty $copy
}
set file [open $netlist]
set macros {}
foreach {line master} [regexp -all -inline -line {^\s*((?:fakeram|fakeregfile)\w*)\s} [read $file]] {
  lappend macros $master
}
close $file
foreach macro [lsort -unique $macros] {
  if {![file isfile $lib_dir/$macro.lib]} {
    fail "no Liberty for macro $macro"
  }
  read_liberty $lib_dir/$macro.lib
}

# Netlist and parasitics. The top's own nets are read first, because a later file for
# the top would replace the networks that the stages' files join at their ports.
read_verilog $netlist
if {$role eq "flat"} {
  read_verilog $pair/pair.v
  link_design mau_pair
  read_spef $pair/pair.spef
  foreach stage {stage_a stage_b} {
    read_spef -path $stage $spef
  }
} else {
  link_design mau
  read_spef $spef
}
sta::redirect_string_begin
report_parasitic_annotation
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail "cannot read report_parasitic_annotation"
}
emit unannotated $unannotated $partial

# The mode's own SDC. In the flat run it is read at the top, whose ports carry the
# stage's port names, so they take the block's budgets and drivers.
set ::clock_tree_built 1
source $sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  fail "the time unit is not 1 ps"
}
foreach clock [all_clocks] {
  emit clock [get_name $clock] [get_property $clock period]
}

# The stages' clock pins, and the cells that each one feeds
set stages [expr {$role eq "flat" ? {stage_a stage_b} : {{}}}]
foreach stage $stages {
  foreach clock {clk ring_clk} {
    set net [expr {$stage eq "" ? $clock : "$stage/$clock"}]
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $net]] {
      if {[get_property $pin direction] eq "input"} {
        lappend loads $pin
      }
    }
    if {[llength $loads] == 0} {
      fail "no cell on clock net $net"
    }
    set clock_loads($stage,$clock) $loads
  }
}

proc clock_pins {skew} {
  foreach stage $::stages {
    foreach clock {clk ring_clk} {
      foreach pin $::clock_loads($stage,$clock) {
        emit clock_pin $skew [expr {$stage eq "" ? "-" : $stage}] $clock [get_full_name $pin] \
          [format %.2f [get_property $pin slew_max_rise]] [format %.2f [get_property $pin arrival_min_rise]] \
          [format %.2f [get_property $pin arrival_max_rise]]
      }
    }
  }
}

# Chip clock skew between the stages. The wire arc from the chip's clock source to a
# stage's first clock cell also carries the source's driver delay, so its delay at
# zero skew is kept and the skew is added to it, on stage B for a positive skew and
# on stage A for a negative one. The timer derates an assigned delay like any net, so
# the value is divided by the derate that it shows, to add exactly the skew at every
# corner. The skew is a bound that already holds the chip's variation.
set edges {min rise min fall max rise max fall}

proc arrivals {} {
  set found {}
  foreach stage $::stages {
    foreach clock {clk ring_clk} {
      foreach pin $::clock_loads($stage,$clock) {
        foreach {side edge} $::edges {
          set source [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]
          dict set found $pin $side $edge [expr {[get_property $pin arrival_${side}_$edge] - $source}]
        }
      }
    }
  }
  return $found
}

proc assign {shift {scale {}}} {
  foreach stage $::stages {
    set extra [expr {$stage eq "stage_a" ? max(0.0, -$shift) : max(0.0, $shift)}]
    foreach clock {clk ring_clk} {
      foreach pin $::clock_loads($stage,$clock) {
        foreach {side edge} $::edges {
          set value [expr {[dict get $::base $pin $side $edge] + $extra}]
          if {$scale ne ""} {
            set value [expr {$value / [dict get $scale $pin $side $edge]}]
          }
          set_assigned_delay -net -$side -$edge -from [get_ports $clock] -to $pin $value
        }
      }
    }
  }
}

proc apply_skew {skew} {
  assign $skew $::derate
  foreach clock {clk ring_clk} {
    foreach {side edge} $::edges {
      set a [get_property [lindex $::clock_loads(stage_a,$clock) 0] arrival_${side}_$edge]
      set b [get_property [lindex $::clock_loads(stage_b,$clock) 0] arrival_${side}_$edge]
      set measured [expr {$b - $a}]
      emit skew_measured $skew $clock $side $edge [format %.3f $measured]
      if {abs($measured - $skew) > 0.01} {
        fail "skew $skew ps reads $measured ps on $clock ($side $edge)"
      }
    }
  }
}

if {$role eq "flat"} {
  set base [arrivals]
  assign 0
  set derate {}
  set assigned [arrivals]
  foreach pin [dict keys $base] {
    foreach {side edge} $edges {
      dict set derate $pin $side $edge [expr {[dict get $assigned $pin $side $edge] / [dict get $base $pin $side $edge]}]
    }
  }
}

# Worst path of a group: slack, endpoint, startpoint, launch and capture clock
# latency, library margin and clock reconvergence credit, and the path's report
set report_options {-format full_clock_expanded -fields {slew cap input_pin} -digits 2}
sta::parse_report_path_options report_checks report_options full 0

proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  set found ""
  foreach end $ends {
    if {$found eq "" || [$end slack] < [$found slack]} {
      set found $end
    }
  }
  if {$found eq ""} {
    return {}
  }
  sta::redirect_string_begin
  sta::report_path_ends [list $found]
  set text [sta::redirect_string_end]
  set crpr 0.00
  regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> crpr

  # Launch clock arrival: the time on the line above the startpoint's pin
  set start [get_full_name [get_property $found startpoint]]
  set launch -
  set previous -
  foreach line [split $text \n] {
    if {![regexp {(-?[0-9.]+) [v^] (\S+) \(} $line -> time pin]} {
      continue
    }
    if {$pin eq $start} {
      set launch $previous
      break
    }
    set previous $time
  }
  return [list [list [ps [$found slack]] [get_full_name [$found pin]] $start $launch \
    [ps [$found target_clk_delay]] [ps [$found margin]] $crpr] $text]
}

# One figure, and at zero skew its path in paths.rpt
proc figure {group side skew args} {
  lassign [worst $side {*}$args] fields text
  if {$fields eq ""} {
    emit figure $group $side $skew none
    return
  }
  emit figure $group $side $skew {*}$fields
  if {$skew == 0} {
    set file [open $::out/paths.rpt a]
    puts $file "==== $group [dict get {max setup min hold} $side], skew $skew ps\n$text"
    close $file
  }
}
file delete $out/paths.rpt

set setup_hold {max min}
if {$role eq "alone"} {
  clock_pins 0
  set cells [get_cells *]
  foreach side $setup_hold {
    figure all $side 0
    figure inside $side 0 -from $cells -to $cells
    figure ports_in $side 0 -from [all_inputs -no_clocks]
    figure ports_out $side 0 -to [all_outputs]
  }
} else {
  set a [get_cells stage_a/*]
  set b [get_cells stage_b/*]
  set hops {vector {phv_in_*} ring {ring_in_*} scan {scan_in*}}
  set allowed $::env(ALLOWED)
  set skews [lsort -real -unique [concat $::env(SKEWS) 0 $allowed [expr {-$allowed}]]]
  emit allowed $allowed
  foreach skew $skews {
    apply_skew $skew
    if {$skew == 0 || abs($skew) == $allowed} {
      clock_pins $skew
      foreach side $setup_hold {
        figure inside_a $side $skew -from $a -to $a
        figure inside_b $side $skew -from $b -to $b
      }
    }
    foreach side $setup_hold {
      foreach {hop pattern} $hops {
        figure across_$hop $side $skew -from $a -through [get_pins stage_b/$pattern] -to $b
      }
    }
    if {$skew == 0} {
      foreach side $setup_hold {
        figure ports_in $side 0 -from [all_inputs -no_clocks]
        figure ports_out $side 0 -to [all_outputs]
      }

      # The block's worst paths alone, timed again in each stage
      if {[info exists ::env(SAME)] && [file isfile $::env(SAME)]} {
        set file [open $::env(SAME)]
        foreach line [split [read $file] \n] {
          lassign [split $line \t] kind group side at slack endpoint startpoint
          if {$kind ne "figure" || $group ne "inside" || $slack eq "none"} {
            continue
          }
          foreach stage {stage_a stage_b} {
            set launching [get_cells -of_objects [get_pins $stage/$startpoint]]
            figure same_[string index $stage end] $side 0 -from $launching -to [get_pins $stage/$endpoint]
          }
        }
        close $file
      }
    }
  }
}

emit done [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]
close $result
