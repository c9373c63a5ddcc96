# Bad ECO database for the wire check: one untouched net loses its patches, as under a
# full detailed route, and one buffer is resized and its output net loses its wire.
# With RELEASED set, that file gets a list of released nets that names the resized
# buffer's output net, which the ECO touched and so may not be listed.
# Usage: BASE=base.odb ODB=eco.odb BAD=bad.odb [RELEASED=list.txt] openroad -exit tests/cases/eco/wires_changed.tcl

proc fail {text} {
  puts "wires_changed.tcl: $text"
  exit 1
}

proc raw_wire {wire} {
  set code {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend code [$wire getOpcode $index] [$wire getData $index]
  }
  return $code
}

set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(BASE)
set base [[$base_db getChip] getBlock]
read_db $::env(ODB)
set block [ord::get_db_block]

# An untouched net: plain signal net, wire as in the base, with a patch, and no rule,
# short or virtual wire in its encoding (opcodes 3, 1 and 13)
set victim NULL
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  set base_net [$base findNet [$net getName]]
  if {$base_net eq "NULL" || [$base_net getWire] eq "NULL"} {
    continue
  }
  set code [raw_wire [$net getWire]]
  set opcodes [lmap {opcode data} $code {expr {$opcode & 31}}]
  if {14 in $opcodes && 3 ni $opcodes && 1 ni $opcodes && 13 ni $opcodes
      && $code eq [raw_wire [$base_net getWire]]} {
    set victim $net
    break
  }
}
if {$victim eq "NULL"} {
  fail "no untouched net with a patch found"
}

# Its wire, decoded, then written again without the patches. Junction ids count
# entries of the encoding, so each is mapped to the id of the rewritten point.
set decoder [odb::dbWireDecoder]
$decoder begin [$victim getWire]
set steps {}
while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
  switch -- $opcode \
    $::odb::dbWireDecoder_PATH {
      lappend steps [list path [$decoder getLayer] [$decoder getWireType]]
    } \
    $::odb::dbWireDecoder_JUNCTION {
      lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType]]
    } \
    $::odb::dbWireDecoder_POINT {
      lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
    } \
    $::odb::dbWireDecoder_POINT_EXT {
      lappend steps [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
    } \
    $::odb::dbWireDecoder_VIA {
      lappend steps [list via [$decoder getJunctionId] [$decoder getVia]]
    } \
    $::odb::dbWireDecoder_TECH_VIA {
      lappend steps [list tech_via [$decoder getJunctionId] [$decoder getTechVia]]
    } \
    $::odb::dbWireDecoder_ITERM {
      lappend steps [list iterm [$decoder getITerm]]
    } \
    $::odb::dbWireDecoder_BTERM {
      lappend steps [list bterm [$decoder getBTerm]]
    }
}
odb::dbWire_destroy [$victim getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $victim]
set junctions [dict create]
foreach step $steps {
  set rest [lassign $step kind]
  switch $kind {
    path {
      $encoder newPath {*}$rest
    }
    junction {
      lassign $rest junction type
      $encoder newPath [dict get $junctions $junction] $type
    }
    point {
      lassign $rest junction x y
      dict set junctions $junction [$encoder addPoint $x $y]
    }
    point_ext {
      lassign $rest junction x y extension
      dict set junctions $junction [$encoder addPoint $x $y $extension]
    }
    via {
      lassign $rest junction via
      dict set junctions $junction [$encoder addVia $via]
    }
    tech_via {
      lassign $rest junction via
      dict set junctions $junction [$encoder addTechVia $via]
    }
    iterm {
      $encoder addITerm {*}$rest
    }
    bterm {
      $encoder addBTerm {*}$rest
    }
  }
}
$encoder end

# A touched net: the output of a buffer that is given another footprint here
set cut NULL
set wider [[ord::get_db] findMaster BUFx3_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "BUFx2_ASAP7_75t_L"} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && $net ne $victim && [$net getWire] ne "NULL"} {
    $inst swapMaster $wider
    set cut $net
    break
  }
}
if {$cut eq "NULL"} {
  fail "no routed buffer output found"
}
odb::dbWire_destroy [$cut getWire]

write_db $::env(BAD)
if {[info exists ::env(RELEASED)]} {
  set file [open $::env(RELEASED) w]
  puts $file [$cut getName]
  close $file
}
puts "wires_changed.tcl: patches of [$victim getName] dropped, wire of [$cut getName] removed, in $::env(BAD)"
