# CI checks on a placed database in one mode: constraints that match nothing,
# unconstrained endpoints, illegal macros and unconnected supplies. Runs under the
# flow's environment (make run) with CI_ODB and CI_MODE set, and exits 1 on a miss.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CI_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc miss {text} {
  upvar misses misses
  puts "MISS: $text"
  incr misses
}

# Constraints as sign-off reads them, after the tree
set mode $::env(CI_MODE)
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $::env(CONSTRAINTS_DIR)/$mode.sdc} message]
set sdc_log [sta::redirect_string_end]
puts $sdc_log
if {$failed} {
  miss "$mode.sdc does not read: $message"
}
foreach line [split $sdc_log "\n"] {
  if {[regexp {(WARNING|ERROR) STA-} $line]} {
    miss "$mode.sdc: $line"
  }
}
puts "Checked: $mode.sdc reads without a warning"

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, as scan_en
# is in shift, and leaves the registers behind it unclocked; sign-off times them. So
# in this session shift holds the scan flops' SE pins at 1 in place of the port.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach flop [get_cells -quiet -filter "ref_name =~ SDFH*"] {
    lappend scan_enables [get_pins [get_full_name $flop]/SE]
  }
  if {[llength $scan_enables] > 0} {
    set_case_analysis 1 $scan_enables
  }
}

# Unconstrained endpoints and other setup faults
sta::redirect_string_begin
check_setup -verbose
set setup_log [string trim [sta::redirect_string_end]]
if {$setup_log ne ""} {
  puts $setup_log
  miss "check_setup in $mode reports the lines above"
}
puts "Checked: check_setup in $mode"

# Macros: placed and fixed, inside the core, no overlap
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 11} {
  miss "[llength $macros] macros in the database, 11 expected"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "FIXED"} {
    miss "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    miss "macro $name is rotated ([$inst getOrient])"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      miss "macros $name and [$other getName] overlap"
    }
  }
}
puts "Checked: [llength $macros] macros placed, fixed, inside the core and apart"

# Standard cells are legal, and sit on the rails, only after detailed placement.
set legal [expr {[info exists ::env(CI_LEGAL)] && $::env(CI_LEGAL)}]
if {$legal} {
  if {[catch {check_placement -verbose} message]} {
    miss "check_placement: $message"
  }
  puts "Checked: check_placement"
}

# Supplies: every supply pin on its net, and each net a connected grid
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 20} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_pins > 0} {
  miss "$open_pins supply pins are not on their nets"
}
set grid_scope [expr {$legal ? "" : "-floorplanning"}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_scope} message]} {
    miss "check_power_grid $net: $message"
  }
}
puts "Checked: supply pins and the VDD and VSS grids [expr {$legal ? {} : {(macros and taps only)}}]"

if {$misses > 0} {
  puts "CI checks in $mode: $misses misses"
  exit 1
}
puts "CI checks in $mode: no miss"
