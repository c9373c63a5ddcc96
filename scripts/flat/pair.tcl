# Two abutted copies of one routed block: top netlist, top-level parasitics and hop list
# Usage: NETLIST=final.v DEF=final.def LAYER_RC=flow/set_rc.tcl HOP_LAYER=M6 OUT=dir tclsh scripts/flat/pair.tcl

proc fail {text} {
  puts "ERROR pair: $text"
  exit 1
}

foreach name {NETLIST DEF LAYER_RC HOP_LAYER OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach name {NETLIST DEF LAYER_RC} {
  if {![file isfile $::env($name)]} {
    fail "no file $::env($name)"
  }
}
set out $::env(OUT)
file mkdir $out

# Block ports from the netlist header
set block ""
set ports {}
set file [open $::env(NETLIST)]
while {[gets $file line] >= 0} {
  if {$block eq "" && [regexp {^module\s+(\S+)\s*\(} $line -> block]} {
    continue
  }
  if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction msb lsb name]} {
    dict set ports $name [list $direction $msb $lsb]
  } elseif {$block ne "" && [regexp {^\s*(wire|endmodule)\M} $line]} {
    break
  }
}
close $file
if {$block eq "" || [dict size $ports] == 0} {
  fail "no module header with ports in $::env(NETLIST)"
}

proc bits {port} {
  lassign [dict get $::ports $port] direction msb lsb
  if {$msb eq ""} {
    return [list $port]
  }
  set names {}
  for {set bit $lsb} {$bit <= $msb} {incr bit} {
    lappend names "$port\[$bit\]"
  }
  return $names
}

# Pin shapes and the die from the routed DEF
set file [open $::env(DEF)]
set scale ""
set width ""
set pins {}
set pin ""
while {[gets $file line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> scale]} {
    continue
  }
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set width [expr {double($x1 - $x0) / $scale}]
    continue
  }
  if {[regexp {^END PINS} $line]} {
    break
  }
  if {[regexp {^\s*- (\S+) \+ NET} $line -> pin]} {
    continue
  }
  if {$pin ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer a b c d]} {
    dict set pins $pin shape [list $a $b $c $d]
    dict set pins $pin layer $layer
  }
  if {$pin ne "" && [regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
    if {$orient ne "N"} {
      fail "pin $pin has orientation $orient; only N is read"
    }
    lassign [dict get $pins $pin shape] a b c d
    dict set pins $pin box [list [expr {double($x + $a) / $scale}] [expr {double($y + $b) / $scale}] \
      [expr {double($x + $c) / $scale}] [expr {double($y + $d) / $scale}]]
    set pin ""
  }
}
close $file
if {$width eq "" || [dict size $pins] == 0} {
  fail "no die area or pins in $::env(DEF)"
}

# Wire RC of the hop layer, per micron in kohm and fF
set r_per_um ""
set file [open $::env(LAYER_RC)]
while {[gets $file line] >= 0} {
  if {[regexp "^set_layer_rc -layer $::env(HOP_LAYER) -resistance (\\S+) -capacitance (\\S+)" $line -> r c]} {
    set r_per_um $r
    set c_per_um $c
  }
}
close $file
if {$r_per_um eq ""} {
  fail "no set_layer_rc line for $::env(HOP_LAYER) in $::env(LAYER_RC)"
}

# Hops: every output of stage A meets the input of stage B of the same name with _in
# for _out. Inputs that no output feeds are shared by both stages.
set hops {}
set fed {}
dict for {port spec} $ports {
  if {[lindex $spec 0] ne "output"} {
    continue
  }
  set partner [regsub {_out(_|$)} $port {_in\1}]
  if {$partner eq $port || ![dict exists $ports $partner] || [lindex [dict get $ports $partner] 0] ne "input"} {
    fail "output $port has no input to meet in the next stage"
  }
  if {[llength [bits $port]] != [llength [bits $partner]]} {
    fail "$port and $partner differ in width"
  }
  dict set hops $port $partner
  dict set fed $partner 1
}
set shared {}
dict for {port spec} $ports {
  if {[lindex $spec 0] eq "input" && ![dict exists $fed $port]} {
    lappend shared $port
  }
}

# Distance between the facing pin shapes, with stage B one die width east of stage A.
# Shapes that touch give 0.
proc gap {from to} {
  foreach name [list $from $to] {
    if {![dict exists $::pins $name box]} {
      fail "pin $name is not placed in $::env(DEF)"
    }
  }
  lassign [dict get $::pins $from box] ax0 ay0 ax1 ay1
  lassign [dict get $::pins $to box] bx0 by0 bx1 by1
  set bx0 [expr {$bx0 + $::width}]
  set bx1 [expr {$bx1 + $::width}]
  set dx [expr {max(0.0, max($ax0, $bx0) - min($ax1, $bx1))}]
  set dy [expr {max(0.0, max($ay0, $by0) - min($ay1, $by1))}]
  return [expr {$dx + $dy}]
}

# Top netlist
set top ${block}_pair
set file [open $out/pair.v w]
set inputs {}
set outputs {}
dict for {port spec} $ports {
  if {[lindex $spec 0] eq "input"} {
    lappend inputs $port
  } elseif {![dict exists $hops $port]} {
    fail "output $port is not a hop"
  } else {
    lappend outputs $port
  }
}
puts $file "module $top ([join [concat $inputs $outputs] {, }]);"
foreach port $inputs {
  lassign [dict get $ports $port] direction msb lsb
  puts $file [expr {$msb eq "" ? "  input $port;" : "  input \[$msb:$lsb\] $port;"}]
}
foreach port $outputs {
  lassign [dict get $ports $port] direction msb lsb
  puts $file [expr {$msb eq "" ? "  output $port;" : "  output \[$msb:$lsb\] $port;"}]
}
dict for {port partner} $hops {
  lassign [dict get $ports $port] direction msb lsb
  puts $file [expr {$msb eq "" ? "  wire hop_$port;" : "  wire \[$msb:$lsb\] hop_$port;"}]
}
foreach stage {a b} {
  set connections {}
  foreach port $shared {
    lappend connections ".$port\($port\)"
  }
  dict for {port partner} $hops {
    if {$stage eq "a"} {
      lappend connections ".$partner\($partner\)" ".$port\(hop_$port\)"
    } else {
      lappend connections ".$partner\(hop_$port\)" ".$port\($port\)"
    }
  }
  puts $file "  $block stage_$stage ([join $connections {, }]);"
}
puts $file "endmodule"
close $file

# Top-level parasitics. A net that joins touching pins or a top port gets one
# resistor of 1 mohm and no capacitance, since the pin metal is in each block's own
# extraction. A hop across the chip is a ladder of segments of at most 25 um.
set short 1e-6
set file [open $out/pair.spef w]
puts $file "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"$top\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"pair.tcl\"\n*VERSION \"1\""
puts $file "*DESIGN_FLOW \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
puts $file "*T_UNIT 1 NS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
puts $file "*PORTS"
foreach port $inputs {
  foreach bit [bits $port] {
    puts $file "$bit I"
  }
}
foreach port $outputs {
  foreach bit [bits $port] {
    puts $file "$bit O"
  }
}
puts $file ""

proc net {file name conns resistors caps} {
  set total 0.0
  foreach {node value} $caps {
    set total [expr {$total + $value}]
  }
  puts $file "*D_NET $name [format %.6g $total]\n*CONN"
  foreach conn $conns {
    puts $file $conn
  }
  if {[llength $caps]} {
    puts $file "*CAP"
    set index 0
    foreach {node value} $caps {
      puts $file "[incr index] $node [format %.6g $value]"
    }
  }
  puts $file "*RES"
  set index 0
  foreach {from to value} $resistors {
    puts $file "[incr index] $from $to [format %.6g $value]"
  }
  puts $file "*END\n"
}

foreach port $shared {
  foreach bit [bits $port] {
    net $file $bit [list "*P $bit I" "*I stage_a:$bit I" "*I stage_b:$bit I"] \
      [list $bit stage_a:$bit $short $bit stage_b:$bit $short] {}
  }
}
dict for {port partner} $hops {
  foreach bit [bits $port] {
    net $file $bit [list "*I stage_b:$bit O" "*P $bit O"] [list stage_b:$bit $bit $short] {}
  }
}
foreach port $inputs {
  if {$port in $shared} {
    continue
  }
  foreach bit [bits $port] {
    net $file $bit [list "*P $bit I" "*I stage_a:$bit I"] [list $bit stage_a:$bit $short] {}
  }
}

set hop_file [open $out/hops.tsv w]
puts $hop_file "net\tfrom\tto\tlayer\tlength_um\tres_kohm\tcap_ff"
set lengths {}
dict for {port partner} $hops {
  foreach bit [bits $port] bit_in [bits $partner] {
    set name hop_$bit
    set length [gap $bit $bit_in]
    set from stage_a:$bit
    set to stage_b:$bit_in
    set conns [list "*I $from O" "*I $to I"]
    if {$length == 0.0} {
      net $file $name $conns [list $from $to $short] {}
      puts $hop_file "$name\tstage_a/$bit\tstage_b/$bit_in\tabutted\t0\t0\t0"
      continue
    }
    set segments [expr {max(1, int(ceil($length / 25.0)))}]
    set r [expr {$r_per_um * $length / $segments}]
    set c [expr {$c_per_um * $length / $segments}]
    set resistors {}
    set caps {}
    set previous $from
    for {set i 1} {$i <= $segments} {incr i} {
      set node [expr {$i == $segments ? $to : "$name:$i"}]
      lappend resistors $previous $node $r
      set share [expr {$i == $segments ? $c / 2.0 : $c}]
      lappend caps $node $share
      set previous $node
    }
    set caps [linsert $caps 0 $from [expr {$c / 2.0}]]
    net $file $name $conns $resistors $caps
    puts $hop_file [format "%s\tstage_a/%s\tstage_b/%s\t%s\t%.3f\t%.4f\t%.3f" $name $bit $bit_in $::env(HOP_LAYER) \
      $length [expr {$r_per_um * $length}] [expr {$c_per_um * $length}]]
    lappend lengths $length
  }
}
close $hop_file
close $file

puts [format "PAIR %s: %d shared inputs, %d hop ports, %d chip hops of %.1f to %.1f um on %s (%.4g kohm/um, %.4g fF/um)" \
  $top [llength $shared] [dict size $hops] [llength $lengths] [tcl::mathfunc::min {*}$lengths] \
  [tcl::mathfunc::max {*}$lengths] $::env(HOP_LAYER) $r_per_um $c_per_um]
