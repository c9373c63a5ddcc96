# Masks that a metal ECO changed: every routing and cut layer whose signal wiring differs
# between the start and the ECO database, shape by shape
# Usage: BASE=start.odb ODB=eco.odb openroad -exit eco/metal/masks.tcl

proc fail {text} {
  puts "ERROR masks: $text"
  exit 1
}

foreach name {BASE ODB} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "$name is not set or names no file"
  }
}

# Shapes of every signal net's wire, by layer: segments as boxes, vias by name and place
# on their cut layer and both metal layers. The path iterator skips the minimum-area
# patches, which lie on layers that the net's path reaches anyway.
proc layer_shapes {block} {
  set shapes [dict create]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set name [$net getName]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set point [$path_shape cget -point]
          set entry "$name [$via getName] [$point x] [$point y]"
          foreach box [$via getBoxes] {
            dict lappend shapes [[$box getTechLayer] getName] $entry
          }
        } else {
          dict lappend shapes [[$shape getTechLayer] getName] \
            "$name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        }
      }
    }
  }
  return $shapes
}

set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(BASE)
set base [[$base_db getChip] getBlock]
set base_shapes [layer_shapes $base]
read_db $::env(ODB)
set shapes [layer_shapes [ord::get_db_block]]
if {[dict size $base_shapes] == 0 || [dict size $shapes] == 0} {
  fail "no signal wiring in one of the databases"
}

set changed {}
set kept {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  set name [$layer getName]
  set before [expr {[dict exists $base_shapes $name] ? [lsort [dict get $base_shapes $name]] : {}}]
  set after [expr {[dict exists $shapes $name] ? [lsort [dict get $shapes $name]] : {}}]
  if {$before eq $after} {
    lappend kept $name
    continue
  }
  set added 0
  set removed 0
  set old [dict create]
  foreach entry $before {
    dict incr old $entry
  }
  foreach entry $after {
    if {[dict exists $old $entry] && [dict get $old $entry] > 0} {
      dict incr old $entry -1
    } else {
      incr added
    }
  }
  foreach count [dict values $old] {
    incr removed $count
  }
  lappend changed $name
  puts [format "MASKS %-5s changed: %d shapes added, %d removed, of %d" $name $added $removed [llength $after]]
}
puts "MASKS [llength $changed] layers changed: $changed"
puts "MASKS [llength $kept] layers kept: $kept"
