# Incremental detailed route of an ECO on a routed database
#
# The detailed router has no incremental mode. On a routed block its first pass works
# through every region of the core and writes every signal net back from its own
# model, which drops the minimum-area patches of nets that it never had to touch. So
# every net that keeps its wire is held as special wiring while the router runs: the
# router then sees its shapes as fixed, routes only the nets without a wire, and
# leaves the held nets' own wires as they were. They become plain nets again after it.
# Nor can the router stop on a pin of an untouched net without an access point
# (DRT-1231) any more, since it no longer routes those nets.

set eco_path_iterator [odb::dbWirePathItr]
set eco_path [odb::dbWirePath]
set eco_path_shape [odb::dbWirePathShape]
set eco_decoder [odb::dbWireDecoder]
set eco_held_guides [dict create]
set eco_held_wires [dict create]

# Shapes of one net's wire, with its patches, as special wiring of the same net. The
# router stops on a special net with route guides (DRT-0218), so they are kept aside.
proc eco_hold_net {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  dict set ::eco_held_guides [$net getName] $guides
  $net clearGuides

  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]

  # Segments and vias
  set paths $::eco_path_iterator
  set path $::eco_path
  set path_shape $::eco_path_shape
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point x] [$point y] COREWIRE
      } else {
        eco_hold_rect $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }

  # Patches, which the path iterator skips. The wire stores each as an offset from the
  # point before it (opcode 14, then three operands, opcode 11), on the layer that its
  # path has reached there.
  set offsets {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
    }
  }
  if {[llength $offsets] == 0} {
    eco_detach $net $wire
    return
  }
  set decoder $::eco_decoder
  $decoder begin $wire
  set layer NULL
  set x 0
  set y 0
  set patch 0
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                      $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
      set layer [eco_via_exit [$decoder getVia] $layer]
    } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
      set layer [eco_via_exit [$decoder getTechVia] $layer]
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      lassign [lindex $offsets $patch] left bottom right top
      incr patch
      eco_hold_rect $swire $layer [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]
    }
  }
  eco_detach $net $wire
}

# A held net came out of the router with no wire at all, so the wire is taken off its
# net for the route and put back afterwards as it was.
proc eco_detach {net wire} {
  dict set ::eco_held_wires [$net getName] $wire
  $wire detach
  $net setSpecial
}

proc eco_via_exit {via layer} {
  if {[$via getTopLayer] eq $layer} {
    return [$via getBottomLayer]
  }
  return [$via getTopLayer]
}

# The router reads a special rectangle as a centre line with a width, which needs one
# even side. A rectangle odd in both is held as two overlapping ones, each a unit short
# in x.
proc eco_hold_rect {swire layer x1 y1 x2 y2} {
  if {($x2 - $x1) % 2 == 1 && ($y2 - $y1) % 2 == 1} {
    odb::dbSBox_create $swire $layer $x1 $y1 [expr {$x2 - 1}] $y2 COREWIRE
    odb::dbSBox_create $swire $layer [expr {$x1 + 1}] $y1 $x2 $y2 COREWIRE
  } else {
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE
  }
}

proc eco_release_net {net} {
  $net destroySWires
  $net clearSpecial
  [dict get $::eco_held_wires [$net getName]] attach $net
  foreach entry [dict get $::eco_held_guides [$net getName]] {
    lassign $entry layer via_layer x1 y1 x2 y2 congested jumper connected
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $connected
  }
}

# Untouched nets whose wires the repair dropped get their wire back from the database
# that the repair started from, entry for entry. The resizer drops the wire of every
# net on which it tries a move, also where it then undoes the move. Nets named in
# the reroute dict, and nets whose pins changed, are left to the router.
proc eco_restore_wires {source_odb reroute} {
  set block [ord::get_db_block]
  set source_db [odb::dbDatabase_create]
  odb::read_db $source_db $source_odb
  set source_block [[$source_db getChip] getBlock]
  set restored {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [dict exists $reroute $name]} {
      continue
    }
    set source_net [$source_block findNet $name]
    if {$source_net eq "NULL" || [$source_net getWire] eq "NULL"
        || [eco_net_pins $source_net] ne [eco_net_pins $net]} {
      continue
    }
    [odb::dbWire_create $net] append [$source_net getWire]
    lappend restored $name
  }
  return $restored
}

proc eco_net_pins {net} {
  set pins [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Detailed route of the signal nets without a wire. Every other routed signal net is
# held, and released again whether the route ends or fails.
proc eco_detailed_route {route_args} {
  set block [ord::get_db_block]
  set held {}
  set open 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr open
      continue
    }
    eco_hold_net $net
    lappend held $net
  }
  puts "ECO route: [llength $held] nets held, $open without a wire left to the router"

  # The router writes back the access point of every pin, and it crashed (signal 11 in
  # dbITerm::setAccessPoint) on the pins of held nets, which still pointed at access
  # points stored by the base route. Those are dropped, so that the router finds
  # access afresh for the pins that it routes, as on a block read from DEF.
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach access_point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
  }

  catch {detailed_route {*}$route_args} message options
  foreach net $held {
    eco_release_net $net
  }
  return -options $options $message
}
