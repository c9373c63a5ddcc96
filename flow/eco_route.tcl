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

# Signal nets named in the violations of a route's DRC report, each once
proc eco_violation_nets {drc_report} {
  set block [ord::get_db_block]
  set report [open $drc_report]
  set names [dict create]
  while {[gets $report line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {net:\S+} $sources] {
        set net [$block findNet [string range $source 4 end]]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          dict set names [$net getName] 1
        }
      }
    }
  }
  close $report
  return [dict keys $names]
}

# New places for the cells behind the violations of a route's DRC report: for each
# violation, the cells within 2 um of it whose signal nets are all in open_nets (the
# nets that the route was given) go to the nearest free sites of their own row or the
# rows next to it, at least 2 um from the violation. Returns {inst x y orient ...}.
proc eco_move_blocked_cells {drc_report open_nets} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {2 * $dbu}]
  set report [open $drc_report]
  set violations {}
  set nets {}
  while {[gets $report line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set nets [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend violations [list $nets [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]]
    }
  }
  close $report
  set cells [dict create]
  foreach violation $violations {
    lassign $violation nets box
    lassign $box x1 y1 x2 y2
    foreach name $nets {
      if {![dict exists $open_nets $name]} {
        continue
      }
      foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        set bbox [$inst getBBox]
        if {[$bbox xMax] < $x1 - $margin || [$bbox xMin] > $x2 + $margin
            || [$bbox yMax] < $y1 - $margin || [$bbox yMin] > $y2 + $margin} {
          continue
        }
        set movable 1
        foreach pin [$inst getITerms] {
          set pin_net [$pin getNet]
          if {$pin_net ne "NULL" && [$pin_net getSigType] ni {POWER GROUND}
              && ![dict exists $open_nets [$pin_net getName]]} {
            set movable 0
          }
        }
        if {$movable && [$inst getPlacementStatus] eq "PLACED"} {
          dict lappend cells [$inst getName] $box
        }
      }
    }
  }
  set moved {}
  dict for {name boxes} $cells {
    set inst [$block findInst $name]
    set place [eco_free_site $block $inst $boxes $margin]
    if {$place eq ""} {
      puts "ECO route: no free site found for $name"
      continue
    }
    lassign $place x y orient
    puts "ECO route: $name moves from [$inst getLocation] to $x $y $orient, clear of a violation"
    lappend moved $inst $x $y $orient
  }
  return $moved
}

# Nearest free place {x y orient} for a cell in its row or the two rows next to it,
# clear of boxes by margin, or "" if none lies within 20 um
proc eco_free_site {block inst boxes margin} {
  set bbox [$inst getBBox]
  set width [$bbox getDX]
  set height [$bbox getDY]
  lassign [$inst getLocation] x0 y0
  set best ""
  set best_cost 1e12
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {abs([$row_box yMin] - $y0) > 2 * $height || [$row_box dy] != $height} {
      continue
    }
    set site [[$row getSite] getWidth]
    set row_y [$row_box yMin]
    # Occupied spans of the row, other cells and macros
    set spans {}
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {$other eq $inst || [$other_box yMax] <= $row_y || [$other_box yMin] >= $row_y + $height} {
        continue
      }
      if {[$other_box xMax] < $x0 - 25000 || [$other_box xMin] > $x0 + 25000} {
        continue
      }
      lappend spans [list [$other_box xMin] [$other_box xMax]]
    }
    for {set step 0} {$step <= 20000 / $site} {incr step} {
      foreach x [list [expr {$x0 - $step * $site}] [expr {$x0 + $step * $site}]] {
        if {($x - [$row_box xMin]) % $site != 0 || $x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
          continue
        }
        set cost [expr {abs($x - $x0) + abs($row_y - $y0)}]
        if {$cost >= $best_cost} {
          continue
        }
        set free 1
        foreach span $spans {
          if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            set free 0
            break
          }
        }
        foreach box $boxes {
          lassign $box bx1 by1 bx2 by2
          if {$x < $bx2 + $margin && $x + $width > $bx1 - $margin
              && $row_y < $by2 + $margin && $row_y + $height > $by1 - $margin} {
            set free 0
          }
        }
        if {$free} {
          set best [list $x $row_y [$row getOrient]]
          set best_cost $cost
        }
      }
    }
  }
  return $best
}

