# Bad database for the cell targets: every cell made SLVT where the kit has the
# variant, and an unconnected buffer added beside each, which doubles the count, adds
# area and leaves cells that drive nothing; and one spare gate taken out
# Usage: ODB=good.odb BAD=bad.odb openroad -exit tests/cases/targets/cells_bad.tcl

read_db $::env(ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set buffer [$db findMaster BUFx2_ASAP7_75t_SL]
if {$buffer eq "NULL"} {
  puts "cells_bad.tcl: no SLVT buffer in the database's libraries"
  exit 1
}

set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  $inst setDoNotTouch 0
  if {[regsub {_ASAP7_75t_(L|R)$} [$master getName] {_ASAP7_75t_SL} name]} {
    set variant [$db findMaster $name]
    if {$variant ne "NULL"} {
      $inst swapMaster $variant
    }
  }
  set copy [odb::dbInst_create $block $buffer "bad_copy_$count"]
  $copy setLocation {*}[$inst getLocation]
  $copy setPlacementStatus PLACED
  incr count
}
set removed ""
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match spare_*_tie* [$inst getName]]} {
    set removed [$inst getName]
    # A spare's tie nets are dont_touch, which stops the instance's removal
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        $net setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
    break
  }
}
if {$removed eq ""} {
  puts "cells_bad.tcl: no spare cell in the database"
  exit 1
}
write_db $::env(BAD)
puts "cells_bad.tcl: $count cells made SLVT where possible, $count buffers added, spare $removed removed, in $::env(BAD)"
