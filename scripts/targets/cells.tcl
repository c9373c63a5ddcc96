# Utilization, SLVT share and cell count of a database
# Usage: ODB=final.odb FLOORPLAN=2_floorplan.odb openroad -exit scripts/targets/cells.tcl

proc target {key measured limit status reason} {
  puts "TARGET $key $measured $limit $status $reason"
  if {$status eq "MISS"} {
    set ::misses 1
  }
}

proc fail {text} {
  puts "ERROR cells: $text"
  exit 1
}

proc square_microns {block width height} {
  set dbu [$block getDbUnitsPerMicron]
  return [expr {double($width) * $height / $dbu / $dbu}]
}

# Fill and taps carry no logic, and tie cells are left out of the Vt share only.
proc physical_only {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
    || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

# Areas and counts of one block
proc survey {block} {
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set slvt 0
  set ties 0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [square_microns $block [$master getWidth] [$master getHeight]]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[physical_only $master]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {![$inst isPlaced]} {
      incr unplaced
    }
    if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
      incr ties
    } elseif {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [square_microns $block [$core dx] [$core dy]]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [square_microns $block [$box dx] [$box dy]]}]
  }
  if {$cells == 0 || $macro_area == 0.0 || $core_area == 0.0 || $row_area == 0.0} {
    fail "[$block getName]: $cells standard cells, $macro_area um2 of macros, $core_area um2 of core, $row_area um2 of rows"
  }
  return [dict create cell_area $cell_area macro_area $macro_area cells $cells slvt $slvt \
    ties $ties unplaced $unplaced core_area $core_area row_area $row_area]
}

foreach name {ODB FLOORPLAN} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "$name is not set or names no file"
  }
}
set misses 0

# Start figure from the floorplan. The flow sizes the core for standard cells and
# macros together over the whole core, so the limit applies to that figure. The
# cell density over the rows, which leave out the macros and their halos, is given
# beside it.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(FLOORPLAN)
set start [survey [[$start_db getChip] getBlock]]
dict with start {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set density [expr {100.0 * $cell_area / $row_area}]
}
set status [expr {$utilization >= 47.5 && $utilization <= 48.5 ? "PASS" : "MISS"}]
target utilization_start [format %.2f%% $utilization] 47.5-48.5% $status \
  [format "(%.0f um2 cells + %.0f um2 macros) / %.0f um2 core, [file tail $::env(FLOORPLAN)]" \
    [dict get $start cell_area] [dict get $start macro_area] [dict get $start core_area]]
target density_start [format %.2f%% $density] - REPORT \
  [format "%.0f um2 cells / %.0f um2 of rows (core less macros and halos)" \
    [dict get $start cell_area] [dict get $start row_area]]

# Final figures from the routed database
read_db $::env(ODB)
set final [survey [ord::get_db_block]]
if {[dict get $final unplaced] > 0} {
  fail "[dict get $final unplaced] standard cells of $::env(ODB) are not placed"
}
dict with final {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set density [expr {100.0 * $cell_area / $row_area}]
  set share [expr {100.0 * $slvt / ($cells - $ties)}]
}
target utilization_final [format %.2f%% $utilization] - REPORT \
  [format "(%.0f um2 cells + %.0f um2 macros) / %.0f um2 core, no fill or taps, [file tail $::env(ODB)]" \
    [dict get $final cell_area] [dict get $final macro_area] [dict get $final core_area]]
target density_final [format %.2f%% $density] - REPORT \
  [format "%.0f um2 cells / %.0f um2 of rows" [dict get $final cell_area] [dict get $final row_area]]

# SLVT share, over standard cells without fill, taps and ties
set status [expr {$share <= 28.0 ? "PASS" : "MISS"}]
target slvt_share [format %.2f%% $share] <=28% $status \
  [format "%d of %d cells end in _SL (fill, taps and %d ties left out)" \
    [dict get $final slvt] [expr {[dict get $final cells] - [dict get $final ties]}] [dict get $final ties]]

# The plan's size is the first routed run's 74,835 cells (commit fdb660f), and the
# block may grow by 10% over it.
set cells [dict get $final cells]
set status [expr {$cells <= 82318 ? "PASS" : "MISS"}]
target placed_cells $cells <=82318 $status "standard cells without fill and taps, ties counted"

# Cells that drive nothing
# The tree builder's dummy loads (clkload*) balance its leaves and drive nothing by
# design, so they are counted apart.
# Spare cells (spare_*, specification "Spare cells") are counted apart too: their
# outputs stay open until a metal fix uses them.
set dead {}
set dummies 0
set spares 0
set spare_ties 0
set spares_used 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
      incr spare_ties
      continue
    }
    incr spares
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr spares_used
        break
      }
    }
    continue
  }
  set outputs 0
  set drives 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      set drives 1
    }
    foreach load [$net getITerms] {
      if {$load ne $iterm && [$load isInputSignal]} {
        set drives 1
      }
    }
  }
  if {$outputs == 0 || $drives} {
    continue
  }
  if {[string match clkload* [$inst getName]]} {
    incr dummies
  } else {
    lappend dead "[$inst getName] ([$master getName])"
  }
}
# The plan of the specification: 377 spare gates and flip-flops with 94 tie cells
set status [expr {$spares == 377 && $spare_ties == 94 ? "PASS" : "MISS"}]
target spare_cells [expr {$spares + $spare_ties}] 471 $status \
  "spare gates and flip-flops $spares (of them used by a metal fix $spares_used), spare tie cells $spare_ties"

set status [expr {[llength $dead] == 0 ? "PASS" : "MISS"}]
target dead_cells [llength $dead] 0 $status \
  "cells whose outputs reach no load or port, the tree builder's $dummies dummy loads left out[expr {[llength $dead] ? ": [join [lrange $dead 0 4] {, }]" : ""}]"

exit $misses
