# Timing view of one routed revision at one corner, and its abstract

# Run under the flow's environment (make run) with CORNERS set to one corner, because
# with both corners loaded the fast view gets the slow corner's clock-to-output and
# hides hold misses at the top level.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
if {[llength $::env(CORNERS)] != 1} {
  error "handoff.tcl: set CORNERS to one corner, not '$::env(CORNERS)'"
}
# read_liberty.tcl unsets its own variable "corner"
set view_corner $::env(CORNERS)

# Sign-off's copies of the sequential Liberty files stand in for the kit's. With the
# kit's clock gate arcs, scan_en held at 1 in the shift mode stops the clock at every
# gate (see handoff_sdc.tcl), and the gated registers would fall out of the view.
set copies $::env(HANDOFF_SIGNOFF_LIBERTY)
if {![file isdirectory $copies]} {
  error "handoff.tcl: sign-off's Liberty folder $copies is missing"
}
set corner_libs "[string toupper $view_corner]_LIB_FILES"
set ::env($corner_libs) [lmap lib $::env($corner_libs) {
  expr {[file exists $copies$lib] ? "$copies$lib" : $lib}
}]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)

# Constraints and parasitics
# The func views are written from the revision's implementation constraints, which
# leave scan_en and scan_mode free, so they keep the scan paths. The shift views hold
# both at 1 by case analysis. With ::handoff_views the clock ports get no driving cell,
# because the timing model would count its delay into every arc and the top level
# would then count it a second time on its own tree.
set ::clock_tree_built 1
set ::handoff_views 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

# Timing model
# The model holds the clock tree's insertion delay, counted from the clock port.
set_clock_latency -source 0 [all_clocks]
set view_file $::env(HANDOFF_LIB)
write_timing_model -scene $view_corner -library_name [file rootname [file tail $view_file]] -cell_name mau $view_file

# Abstract
# It does not depend on the corner, so only the session that names a file writes it.
# write_abstract_lef gives every pin USE SIGNAL. The clock ports are marked USE CLOCK,
# so that the chip's tree builder and router treat them as clocks.
if {[env_var_exists_and_non_empty HANDOFF_LEF]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      if {[llength [get_ports -quiet $name]]} {
        lappend clock_ports $name
      }
    }
  }
  set clock_ports [lsort -unique $clock_ports]
  set lef [open $::env(HANDOFF_LEF)]
  set lines [split [read $lef] "\n"]
  close $lef
  set pin ""
  set marked {}
  set out {}
  foreach text $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $text -> name]} {
      set pin $name
    } elseif {[regexp {^\s*END\s+(\S+)} $text -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin in $clock_ports && [regexp {^(\s*)USE\s+SIGNAL\s*;} $text -> indent]} {
      set text "${indent}USE CLOCK ;"
      lappend marked $pin
    }
    lappend out $text
  }
  if {[lsort $marked] ne $clock_ports} {
    error "handoff.tcl: marked USE CLOCK on {$marked}, the clock ports are {$clock_ports}"
  }
  set lef [open $::env(HANDOFF_LEF) w]
  puts -nonewline $lef [join $out "\n"]
  close $lef
  puts "Clock ports marked USE CLOCK in the abstract: $clock_ports"
}
