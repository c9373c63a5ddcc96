# Wires of an ECO database against the routed base it started from
# Usage: BASE=base.odb ODB=eco.odb openroad -exit flow/eco_route_check.tcl
#
# A net counts as touched when its pins differ from the base's or one of its cells is
# new, moved, turned or of another footprint (a swap of Vt keeps the footprint). Every
# other net must keep its wire exactly, patches included, and every touched net with
# two pins or more must be routed.
#
# A metal ECO's route may give up the held wire of an untouched net that blocks a new
# pin (eco_route_run.tcl, ECO_ROUTE_RELEASE). With RELEASED naming the file that lists
# those nets, each of them may have another wire but must be routed, and is counted
# apart. A listed net that is touched anyway, or that the base does not hold, fails.

proc fail {text} {
  puts "ERROR eco_route_check: $text"
  exit 1
}

foreach name {BASE ODB} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "$name is not set or names no file"
  }
}

proc footprint {master} {
  return [regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {}]
}

proc cell_state {inst} {
  return [list [footprint [$inst getMaster]] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# The wire's own encoding, entry by entry, with pins and block vias by name, since
# their ids are local to each database. Patches are opcode 14.
proc wire_code {block wire} {
  if {$wire eq "NULL"} {
    return [list 0 {}]
  }
  set code {}
  set patches 0
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    set opcode [$wire getOpcode $index]
    set data [$wire getData $index]
    switch [expr {$opcode & 31}] {
      7 {
        set data [[odb::dbVia_getVia $block $data] getName]
      }
      9 {
        set data [[odb::dbITerm_getITerm $block $data] getName]
      }
      10 {
        set data [[odb::dbBTerm_getBTerm $block $data] getName]
      }
      14 {
        incr patches
      }
    }
    lappend code $opcode $data
  }
  return [list $patches $code]
}

set released [dict create]
if {[info exists ::env(RELEASED)] && $::env(RELEASED) ne ""} {
  if {![file isfile $::env(RELEASED)]} {
    fail "RELEASED names no file: $::env(RELEASED)"
  }
  set file [open $::env(RELEASED)]
  foreach name [split [string trim [read $file]] "\n"] {
    if {$name ne ""} {
      dict set released $name 0
    }
  }
  close $file
}

set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(BASE)
set base [[$base_db getChip] getBlock]
read_db $::env(ODB)
set block [ord::get_db_block]

# Cells of the base
set base_cells [dict create]
foreach inst [$base getInsts] {
  dict set base_cells [$inst getName] [cell_state $inst]
}

set compared 0
set touched 0
set touched_changed 0
set kept_changed {}
set released_changed {}
set unrouted {}
set base_patches 0
set eco_patches 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  lassign [wire_code $block [$net getWire]] patches code
  incr eco_patches $patches
  set base_net [$base findNet $name]
  set is_touched [expr {$base_net eq "NULL" || [net_pins $base_net] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    if {![dict exists $base_cells $inst_name] || [dict get $base_cells $inst_name] ne [cell_state $inst]} {
      set is_touched 1
    }
  }
  set is_released [dict exists $released $name]
  if {$is_released} {
    if {$is_touched || $base_net eq "NULL"} {
      fail "released net $name is touched by the ECO or not in the base"
    }
    dict set released $name 1
  }
  if {($is_touched || $is_released) && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    lappend unrouted $name
  }
  if {$base_net eq "NULL"} {
    incr touched
    continue
  }
  lassign [wire_code $base [$base_net getWire]] patches base_code
  incr base_patches $patches
  incr compared
  if {$is_touched} {
    incr touched
    if {$code ne $base_code} {
      incr touched_changed
    }
  } elseif {$is_released} {
    if {$code ne $base_code} {
      lappend released_changed $name
    }
  } elseif {$code ne $base_code} {
    lappend kept_changed $name
  }
}
dict for {name found} $released {
  if {!$found} {
    fail "released net $name is not in $::env(ODB)"
  }
}
if {$compared == 0} {
  fail "no signal net of the base found in $::env(ODB)"
}
foreach base_net [$base getNets] {
  if {![$base_net isSpecial] && [$block findNet [$base_net getName]] eq "NULL"} {
    incr base_patches [lindex [wire_code $base [$base_net getWire]] 0]
  }
}

puts "WIRES $compared nets compared with the base, $touched touched ($touched_changed of them with other wires)"
puts "WIRES patches: $base_patches in the base, $eco_patches in the ECO database"
puts "WIRES [dict size $released] untouched nets released to the router for new pins, [llength $released_changed]\
  of them with other wires: [lrange $released_changed 0 9]"
puts "WIRES [llength $kept_changed] untouched nets with other wires: [lrange $kept_changed 0 9]"
puts "WIRES [llength $unrouted] touched nets without a wire: [lrange $unrouted 0 9]"
if {[llength $kept_changed] > 0 || [llength $unrouted] > 0} {
  puts "WIRES FAIL"
  exit 1
}
puts "WIRES PASS"
