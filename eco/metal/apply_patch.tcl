# Metal stepping: the patch netlist put onto the nearest free spare cells
# Usage (make run): METAL_IN and METAL_OUT name the stems (.odb, .sdc), METAL_PATCH the
# patch netlist that eco/metal/synth_patch.py wrote
#
# Only connections change. Every cell keeps its master, place and orientation, and the
# nets whose pins change lose their wires and get new route guides, for a detailed route
# of their own (flow/eco_route_run.tcl) that holds every other wire.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(METAL_IN).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step_start [clock seconds]

proc fail {text} {
  puts "ERROR apply_patch: $text"
  exit 1
}

# Odb names escape the brackets of bus bits
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_iterm {pin} {
  set slash [string last / $pin]
  set inst [$::block findInst [escaped [string range $pin 0 [expr {$slash - 1}]]]]
  if {$inst eq "NULL"} {
    fail "no cell for $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    fail "no pin $pin"
  }
  return $iterm
}

proc stem {master_name} {
  regsub {x[0-9p]+_ASAP7_75t_(L|R|SL)$} $master_name {}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock gate or port at the root of a clock pin, through the tree's buffers and inverters
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[lindex [lmap candidate [$driver getITerms] { if {[$candidate isInputSignal]} { set candidate } else continue }] 0] getNet]
  }
  return ""
}

# Patch netlist: for each module its cells (master, name, pin-net pairs)
proc read_patch {path} {
  set modules [dict create]
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {[regexp {\massign\M} $text]} {
    fail "the patch netlist has an assign, which the mapping does not take"
  }
  # Tcl takes a whole expression as greedy or lazy by its first quantifier, so the text is
  # cut at each endmodule first
  foreach part [lrange [split [string map {endmodule \x01} $text] \x01] 0 end-1] {
    if {![regexp {module\s+(\w+)\s*\([^;]*\);(.*)$} $part whole module body]} {
      fail "a module of the patch netlist cannot be read"
    }
    set cells {}
    foreach {whole master name pins} [regexp -all -inline {(\w+)\s+(\S+)\s*\(((?:\s*\.\w+\([^)]*\),?)+)\s*\);} $body] {
      set connections {}
      foreach {whole pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
        lappend connections $pin [string trim $net]
      }
      lappend cells [list $master $name $connections]
    }
    if {[llength $cells] == 0} {
      fail "module $module of the patch netlist has no cell"
    }
    dict set modules $module $cells
  }
  return $modules
}

# Bindings of each patch instance: port (bit) to the base netlist. 'net' reads the net on
# a pin, 'drive' moves a pin onto the port's net, 'clock' names a register whose clock
# gate a spare flip-flop of the patch must share.
set instances {}
for {set slot 0} {$slot < 12} {incr slot} {
  set code [expr {16 * $slot}]
  set alu "u_execute.gen_slot\[$slot\].gen_alu"
  set bind [dict create]
  foreach bit {1 2 3} {
    dict set bind read_$bit [list net "u_action.instruction_s5\[[expr {$code + $bit}]\]\$_DFF_P_/D"]
  }
  dict set bind instruction_1 [list drive "u_action.instruction_s5\[[expr {$code + 1}]\]\$_DFF_P_/D"]
  dict set bind clock_s5 [list clock "u_action.instruction_s5\[[expr {$code + 1}]\]\$_DFF_P_"]
  foreach side {a b} {
    set register [lindex [lmap inst [$block getInsts] {
      if {[string first [escaped "$alu.operand_${side}_s6\[31\]\$"] [$inst getName]] == 0} { $inst getName } else continue
    }] 0]
    if {$register eq ""} {
      fail "no sign-bit register of operand $side in slot $slot"
    }
    set register [string map {\\[ [ \\] ]} $register]
    dict set bind operand_${side}_31 [list net "$register/D"]
    dict set bind operand_${side}_31_next [list drive "$register/D"]
  }
  dict set bind clock_s6 [list clock "$alu.opcode_s6\[0\]\$_SDFF_PP0_"]
  set out "u_execute.vector_out\[[expr {32 * $slot + 31}]\]\$_DFF_P_"
  dict set bind result_31 [list net "$out/D"]
  dict set bind result_31_next [list drive "$out/D"]
  lappend instances [list slot$slot metal_patch_slot $bind]
}
set bind [dict create]
foreach {port register width} {kind_n word_kind 2 hop_n word_hop 5 address_n word_address 16} {
  for {set bit 0} {$bit < $width} {incr bit} {
    dict set bind "$port\[$bit\]" [list net "u_ring.$register\[$bit\]\$_DFF_P_/QN"]
  }
}
dict set bind data_12 [list net "u_ring.ring_out_data\[12\]\$_DFF_P_/D"]
dict set bind data_12_next [list drive "u_ring.ring_out_data\[12\]\$_DFF_P_/D"]
lappend instances [list ident metal_patch_ident $bind]

set patch [read_patch $::env(METAL_PATCH)]

# Free spares by function, with their places
set free [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match spare_*_tie* [$inst getName]]} {
    continue
  }
  dict lappend free [stem [[$inst getMaster] getName]] $inst
}

# Global route state of the routed database, before any edit. A dry run (METAL_DRY) only
# maps the patch and connects it, on a database of any stage, and routes nothing.
set dry [env_var_exists_and_non_empty METAL_DRY]
if {!$dry} {
  source $::env(FLOW_DIR)/grt_prepare.tcl
  # The patch's wires may be kept under a layer (METAL_TOP_LAYER), so that the masks
  # above it stay as they are
  if {[env_var_exists_and_non_empty METAL_TOP_LAYER]} {
    set_routing_layers -signal M2-$::env(METAL_TOP_LAYER)
  }
  global_route -start_incremental
}

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}
# A spare's tie net is dont_touch, and odb then refuses to change its pins
set relock [dict create]
proc connect {iterm net} {
  set old [$iterm getNet]
  touch $old
  if {$old ne "NULL"} {
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      dict set ::relock [$old getName] $old
    }
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

set used {}
set report {}
set assignments {}
foreach instance $instances {
  lassign $instance instance_name module bind
  if {![dict exists $patch $module]} {
    fail "the patch netlist has no module $module"
  }
  set cells [dict get $patch $module]

  # Nets of the instance: ports bound to the base, the rest new
  set nets [dict create]
  set places [dict create]
  set drives {}
  dict for {port binding} $bind {
    lassign $binding kind target
    switch $kind {
      net {
        set iterm [find_iterm $target]
        if {[$iterm getNet] eq "NULL"} {
          fail "$target has no net"
        }
        dict set nets $port [$iterm getNet]
        dict set places $port [centre [$iterm getInst]]
      }
      drive {
        set iterm [find_iterm $target]
        lappend drives $port $iterm
        dict set places $port [centre [$iterm getInst]]
      }
      clock {
        set inst [$block findInst [escaped $target]]
        if {$inst eq "NULL"} {
          fail "no register $target"
        }
        dict set nets $port [list clock [clock_root [$inst findITerm CLK]]]
      }
    }
  }
  foreach cell $cells {
    foreach {pin net} [lindex $cell 2] {
      if {![dict exists $nets $net]} {
        set name metal_${instance_name}_[string map {[ _ ] _} $net]
        dict set nets $net [odb::dbNet_create $block $name]
      }
    }
  }
  # Drive ports take their new nets now, and keep the pin's old net as an input where the
  # patch reads it
  foreach {port iterm} $drives {
    if {![dict exists $nets $port]} {
      fail "output $port of $module is driven by no cell of the patch netlist"
    }
    connect $iterm [dict get $nets $port]
  }

  # Each cell's target: the centre of the base pins on its nets, else of its neighbours
  set targets [dict create]
  foreach cell $cells {
    lassign $cell master name connections
    set xs {}
    set ys {}
    foreach {pin net} $connections {
      if {[dict exists $places $net]} {
        lassign [dict get $places $net] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set targets $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach cell $cells {
      lassign $cell master name connections
      if {[dict exists $targets $name]} continue
      set xs {}
      set ys {}
      foreach other $cells {
        set other_name [lindex $other 1]
        if {![dict exists $targets $other_name]} continue
        set shared 0
        foreach net [dict values $connections] {
          if {$net in [dict values [lindex $other 2]]} {
            set shared 1
          }
        }
        if {$shared} {
          lassign [dict get $targets $other_name] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs]} {
        dict set targets $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      }
    }
  }

  # Flip-flops first, since they must also share the clock gate
  set ordered [concat [lmap cell $cells { if {[string match DFF* [lindex $cell 0]]} { set cell } else continue }] \
    [lmap cell $cells { if {![string match DFF* [lindex $cell 0]]} { set cell } else continue }]]
  foreach cell $ordered {
    lassign $cell master name connections
    if {![dict exists $targets $name]} {
      fail "cell $name of $module has no place to aim at"
    }
    lassign [dict get $targets $name] target_x target_y
    set function [stem $master]
    set clock_needed ""
    foreach {pin net} $connections {
      if {$pin eq "CLK"} {
        set clock_needed [lindex [dict get $nets $net] 1]
      }
    }
    set best ""
    set best_distance 0
    foreach spare [expr {[dict exists $free $function] ? [dict get $free $function] : {}}] {
      if {$clock_needed ne "" && [clock_root [$spare findITerm CLK]] ne $clock_needed} continue
      lassign [centre $spare] x y
      set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $spare
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      fail "no free spare $function for $instance_name/$name[expr {$clock_needed ne "" ? " on the clock of $clock_needed" : ""}]"
    }
    dict set free $function [lsearch -all -inline -not -exact [dict get $free $function] $best]
    lappend assignments [list $instance_name $name $function $clock_needed $target_x $target_y $connections $nets $best]
  }
}

# Pairs of cells of one function (and clock) trade spares where that lowers the sum of
# their squared distances, since the order of the first choice can leave one far from its
# target. The square weighs one long wire above several short ones: summing plain
# distances, the result gates of six slots each took the next slot's spare, and the last
# was left 34 um from its target, 28 ps short of setup.
proc distance {assignment spare} {
  lassign [centre $spare] x y
  set manhattan [expr {double(abs($x - [lindex $assignment 4]) + abs($y - [lindex $assignment 5]))}]
  expr {$manhattan * $manhattan}
}
for {set pass 0} {$pass < 20} {incr pass} {
  set swaps 0
  for {set first 0} {$first < [llength $assignments]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $assignments]} {incr second} {
      set one [lindex $assignments $first]
      set two [lindex $assignments $second]
      if {[lindex $one 2] ne [lindex $two 2] || [lindex $one 3] ne [lindex $two 3]} continue
      set now [expr {[distance $one [lindex $one 8]] + [distance $two [lindex $two 8]]}]
      set traded [expr {[distance $one [lindex $two 8]] + [distance $two [lindex $one 8]]}]
      if {$traded < $now} {
        set spare [lindex $one 8]
        lset assignments $first 8 [lindex $two 8]
        lset assignments $second 8 $spare
        incr swaps
      }
    }
  }
  if {$swaps == 0} break
}

# Each spare's pins onto the patch's nets; the clock stays as the base built it
foreach assignment $assignments {
  lassign $assignment instance_name name function clock_needed target_x target_y connections nets spare
  $spare setDoNotTouch 0
  foreach {pin net} $connections {
    if {$pin eq "CLK"} continue
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "spare [$spare getName] has no pin $pin"
    }
    connect $iterm [dict get $nets $net]
  }
  $spare setDoNotTouch 1
  lappend used $spare
  lappend report [format "%-8s %-14s %-30s %-24s %6.1f um from its target" $instance_name $name [$spare getName] \
    [[$spare getMaster] getName] [expr {sqrt([distance $assignment $spare]) / $dbu}]]
}

dict for {name net} $relock {
  $net setDoNotTouch 1
}

if {$dry} {
  puts "METAL spares used:"
  puts [join $report \n]
  puts "METAL dry run: [llength $used] spare cells used, [dict size $touched] nets touched, wires left as they were"
  write_db $::env(METAL_OUT).odb
  exit 0
}

# Every touched net loses its wire and is routed again; the spares' tie nets among them
set stripped 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
}
source $::env(FLOW_DIR)/eco_route.tcl
set restored [eco_restore_wires $::env(METAL_IN).odb $touched]
if {[llength $restored]} {
  puts "METAL [llength $restored] untouched nets given back the wires that the edits dropped: $restored"
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_metal.rpt

# Logic left without a load by the patch (tie cells of used spares aside)
set unloaded {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      lappend unloaded [$inst getName]
    }
  }
}

puts "METAL spares used:"
puts [join $report \n]
puts "METAL [llength $used] spare cells used, [llength [lsort -unique [lmap inst $used { stem [[$inst getMaster] getName] }]]] functions;\
  [dict size $touched] nets to route, $stripped of them stripped here; [llength $unloaded] cells left without a load: $unloaded;\
  [expr {[clock seconds] - $step_start}] s"
write_db $::env(METAL_OUT).odb
file copy -force $::env(METAL_IN).sdc $::env(METAL_OUT).sdc
