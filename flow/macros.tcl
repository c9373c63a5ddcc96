# Macro placement: match banks in the north row, action banks and regfiles in the south

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Index of a macro from its instance name: the number right after the key, as in
# u_match_bank[2] or u_match_bank_2, or the generate index right before it, as in
# gen_way[2].u_match_bank
proc macro_index {inst key} {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp "${key}\\W*_?(\\d+)" $name -> index]
      || [regexp "(\\d+)\\W*\\.${key}\\M" $name -> index]} {
    return $index
  }
  utl::error FLW 910 "macros.tcl: no index next to $key in $name"
}

# Find the macros
set match {}
set action {}
set instruction {}
set salu {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { dict set match [macro_index $inst u_match_bank] $inst }
    fakeram_256x64 { dict set action [macro_index $inst u_action_bank] $inst }
    fakeram7_64x256 { lappend instruction $inst }
    fakeregfile_128x64 { dict set salu [macro_index $inst u_salu] $inst }
  }
}
if {[lsort -integer [dict keys $match]] ne {0 1 2 3} || [lsort -integer [dict keys $action]] ne {0 1 2 3}
    || [llength $instruction] != 1 || [lsort -integer [dict keys $salu]] ne {0 1}} {
  utl::error FLW 911 "macros.tcl: expected match and action banks 0 to 3, one instruction bank and\
    SALU regfiles 0 and 1, found [dict keys $match], [dict keys $action], [llength $instruction],\
    [dict keys $salu]"
}
set instruction [lindex $instruction 0]

# Row y positions. The signal pins land on M4 tracks (pitch 0.048, offset 0.012), so
# the flush edge may sit up to one track pitch inside the core edge.
proc aligned_y {inst edge_y side} {
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      set offset [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
      break
    }
  }
  if {$side eq "north"} {
    set height [expr {double([$master getHeight]) / $dbu}]
    set track [expr {floor(($edge_y - $height + $offset - 0.012) / 0.048)}]
  } else {
    set track [expr {ceil(($edge_y + $offset - 0.012) / 0.048)}]
  }
  return [expr {$track * 0.048 + 0.012 - $offset}]
}

# Orientation and lower-left corner in microns; the macro is fixed there
proc put_macro {inst orient x y} {
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "Macro %-44s %-20s %-2s at (%.3f, %.3f)" [$inst getName] \
    [[$inst getMaster] getName] $orient $x $y]
}

# Column plan, west to east. The west strip holds the input register, crossbar, hash
# and ring node. A channel between facing pin edges leaves rows of at least 14 um
# once the row halo is cut on both sides.
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set west_strip 40.0
set row_halo [lindex $::env(MACRO_ROWS_HALO_X) 0]
set channel [expr {ceil((14.0 + 2 * $row_halo) / $site_width + 2) * $site_width}]
set bank_width [expr {double([[[dict get $match 0] getMaster] getWidth]) / $dbu}]
set instruction_width [expr {double([[$instruction getMaster] getWidth]) / $dbu}]
set regfile_width [expr {double([[[dict get $salu 0] getMaster] getWidth]) / $dbu}]

set column(0) [expr {$core_left + round($west_strip / $site_width) * $site_width}]
set column(1) [expr {$column(0) + $bank_width + $channel}]
set column(2) [expr {$column(1) + $bank_width}]
set column(3) [expr {$column(2) + $bank_width + $channel}]
set bank_end [expr {$column(3) + $bank_width}]
set north_end [expr {$bank_end + $instruction_width}]
set south_end [expr {$bank_end + 2 * $regfile_width + $channel}]
if {max($north_end, $south_end) > $core_right - 30.0} {
  utl::error FLW 912 "macros.tcl: the macro rows end at x = [expr {max($north_end, $south_end)}] um,\
    too close to the core's east edge at $core_right um"
}

# Match and action banks in mirrored pairs: the left bank of each pair is MY, so the
# pair's pin edges face the channel between them, and banks 1 and 2 abut pinless.
foreach way {0 1 2 3} {
  set orient [expr {$way % 2 == 0 ? "MY" : "R0"}]
  set bank [dict get $match $way]
  put_macro $bank $orient $column($way) [aligned_y $bank $core_top north]
  set bank [dict get $action $way]
  put_macro $bank $orient $column($way) [aligned_y $bank $core_bottom south]
}

# Instruction bank abuts match bank 3, its pin edge facing the ALU array to the east.
put_macro $instruction MY $bank_end [aligned_y $instruction $core_top north]

# SALU regfiles: regfile 0 abuts action bank 3, and the two pin edges face each other
# across the channel that holds the SALU adders and forwarding.
set regfile [dict get $salu 0]
put_macro $regfile MY $bank_end [aligned_y $regfile $core_bottom south]
set regfile [dict get $salu 1]
put_macro $regfile R0 [expr {$bank_end + $regfile_width + $channel}] [aligned_y $regfile $core_bottom south]

puts [format "Macro rows end at x = %.2f um (north) and %.2f um (south), core %.2f to %.2f um" \
  $north_end $south_end $core_left $core_right]
