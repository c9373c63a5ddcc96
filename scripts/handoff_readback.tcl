# Read-back of one revision's hand-off views in OpenROAD

# PART=abstract reads the LEF and Liberty views beside the technology LEF alone.
# PART=netlist reads the netlist, each mode's SDC and each corner's SPEF, and runs
# under the flow's environment (make run) for the kit's cells.
set failures 0
set part $::env(PART)
set result [open $::env(RESULT) [expr {$part eq "abstract" ? "w" : "a"}]]
proc line {text} {
  puts $text
  puts $::result $text
}
proc fail {text} {
  line "FAIL: $text"
  incr ::failures
}
proc present {path} {
  if {![file exists $path]} {
    fail "[file tail $path] is missing"
    return 0
  }
  if {[file size $path] == 0} {
    fail "[file tail $path] is empty"
    return 0
  }
  return 1
}

set views $::env(VIEWS)
read_lef $::env(TECH_LEF)

switch $part {
  abstract {
    line "Read-back of [file normalize $views]"

    # Abstract
    set lef_pins {}
    set lef [file join $views mau.lef]
    if {[present $lef]} {
      if {[catch {read_lef -library $lef} message]} {
        fail "mau.lef was not read ($message)"
      } elseif {[set master [[ord::get_db] findMaster mau]] eq "NULL"} {
        fail "mau.lef holds no macro mau"
      } else {
        set microns [[ord::get_db_tech] getDbUnitsPerMicron]
        set width [expr {double([$master getWidth]) / $microns}]
        set height [expr {double([$master getHeight]) / $microns}]
        set kinds {}
        foreach mterm [$master getMTerms] {
          lappend lef_pins [$mterm getName]
          dict incr kinds [string tolower [$mterm getSigType]]
        }
        line [format "LEF mau.lef: macro mau, class %s, %.3f x %.3f um, %d pins (%s), %d obstruction shapes" \
          [$master getType] $width $height [llength $lef_pins] \
          [join [lmap {kind count} $kinds {format "%d %s" $count $kind}] ", "] [llength [$master getObstructions]]]
        if {$width <= 0 || $height <= 0} {
          fail "the macro mau has no area"
        }
        if {![llength $lef_pins]} {
          fail "the macro mau has no pins"
        }
      }
    }

    # Liberty views, one a corner
    foreach corner {SS FF} {
      set path [file join $views mau_$corner.lib]
      if {![present $path]} {
        continue
      }
      if {[catch {read_liberty $path} message]} {
        fail "mau_$corner.lib was not read ($message)"
        continue
      }
      set library [sta::find_liberty mau_$corner]
      if {$library eq "NULL"} {
        fail "mau_$corner.lib holds no library mau_$corner"
        continue
      }
      set cells [get_lib_cells -quiet mau_$corner/*]
      set cell [$library find_liberty_cell mau]
      if {$cell eq "NULL"} {
        fail "mau_$corner.lib holds no cell mau"
        continue
      }

      # Pins, each bus bit counted
      set pins {}
      set buses 0
      set ports [$cell liberty_port_iterator]
      while {[$ports has_next]} {
        set port [$ports next]
        if {[$port is_bus]} {
          incr buses
          set members [$port member_iterator]
          while {[$members has_next]} {
            lappend pins [[$members next] name]
          }
          $members finish
        } else {
          lappend pins [$port name]
        }
      }
      $ports finish

      # Timing arcs by role
      set arc_sets [$cell timing_arc_sets]
      set arcs 0
      set roles {}
      foreach arc_set $arc_sets {
        incr arcs [llength [$arc_set timing_arcs]]
        dict incr roles [$arc_set role]
      }
      line [format "Liberty mau_%s.lib: %d cell, %d pins (%d buses), %d arc sets, %d arcs (%s)" \
        $corner [llength $cells] [llength $pins] $buses [llength $arc_sets] $arcs \
        [join [lmap {role count} $roles {format "%d %s" $count $role}] ", "]]
      if {[llength $cells] != 1} {
        fail "mau_$corner.lib holds [llength $cells] cells, not one"
      }
      if {![llength $pins] || !$arcs} {
        fail "mau_$corner.lib has no pins or no timing arcs"
      }

      # Clock insertion
      foreach pin [get_lib_pins mau_$corner/mau/*] {
        if {![get_property $pin is_clock]} {
          continue
        }
        set name [get_property $pin name]
        lappend clock_pins $name
        set tree_arcs 0
        foreach arc_set $arc_sets {
          if {[[$arc_set to] name] eq $name && [string match "* clock tree path" [$arc_set role]]} {
            incr tree_arcs
          }
        }
        if {!$tree_arcs} {
          line "  clock $name: no insertion figures"
          continue
        }
        foreach side {min max} {
          foreach edge {rise fall} {
            dict set insertion $corner $name $side $edge [get_property $pin intrinsic_delay_${side}_$edge]
          }
        }
        line [format "  clock %s: insertion min %.1f/%.1f ps, max %.1f/%.1f ps (rise/fall)" $name \
          {*}[lmap {side edge} {min rise min fall max rise max fall} {dict get $insertion $corner $name $side $edge}]]
      }

      # The Liberty view and the abstract name the same pins
      if {[llength $lef_pins] && [lsort $pins] ne [lsort $lef_pins]} {
        set only_lib [lmap pin $pins {if {$pin in $lef_pins} continue; set pin}]
        set only_lef [lmap pin $lef_pins {if {$pin in $pins} continue; set pin}]
        fail "mau_$corner.lib and mau.lef differ in pins: [llength $only_lib] only in the Liberty\
          ([lrange $only_lib 0 4]), [llength $only_lef] only in the LEF ([lrange $only_lef 0 4])"
      }
    }

    # The abstract marks the Liberty views' clock pins USE CLOCK
    if {[info exists clock_pins] && [info exists master] && $master ne "NULL"} {
      foreach name [lsort -unique $clock_pins] {
        set mterm [$master findMTerm $name]
        if {$mterm ne "NULL" && [$mterm getSigType] ne "CLOCK"} {
          fail "mau.lef gives the clock pin $name USE [$mterm getSigType], not USE CLOCK"
        }
      }
      line "Clock pins in the Liberty views: [lsort -unique $clock_pins]"
    }

    # The fast view must have its own, shorter insertion. Written with both corners
    # loaded in one session, it got the slow corner's delays.
    if {[info exists insertion] && [dict exists $insertion SS] && [dict exists $insertion FF]} {
      dict for {name figures} [dict get $insertion SS] {
        if {![dict exists $insertion FF $name]} {
          fail "mau_FF.lib has no insertion figures for $name"
        } elseif {[dict get $insertion FF $name max rise] >= [dict get $insertion SS $name max rise]} {
          fail "the insertion of $name is no shorter at FF than at SS"
        }
      }
    }
  }

  netlist {
    # Netlist, linked to the kit's cells
    source $::env(SCRIPTS_DIR)/util.tcl
    source_env_var_if_exists PLATFORM_TCL
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
      read_lef $lef
    }
    foreach lib $::env(SLOW_LIB_FILES) {
      read_liberty $lib
    }
    set netlist [file join $views mau.v]
    set linked 0
    if {[present $netlist]} {
      if {[catch {read_verilog $netlist; link_design mau} message]} {
        fail "mau.v was not linked ($message)"
      } else {
        set linked 1
        set instances [llength [get_cells *]]
        line [format "Netlist mau.v: %d instances, %d nets, %d ports" \
          $instances [llength [get_nets *]] [llength [get_ports *]]]
        if {!$instances} {
          fail "mau.v holds no instances"
        }
      }
    }

    # Constraints of each mode. The modes read into one session, and each defines its
    # clocks again, so the clocks listed are that mode's own.
    foreach {mode file} $::env(MODES) {
      set path [file join $views $file]
      if {![present $path] || !$linked} {
        continue
      }
      if {[catch {read_sdc $path} message]} {
        fail "the $mode mode's $file was not read ($message)"
        continue
      }
      set clocks [lmap clock [all_clocks] {format "%s %.1f ps" [get_name $clock] [get_property $clock period]}]
      line "SDC $mode mode ($file): [join $clocks {, }]"
      if {![llength $clocks]} {
        fail "the $mode mode's $file defines no clock"
      }
    }

    # Parasitics of each corner
    foreach corner {SS TT FF} {
      set path [file join $views mau_$corner.spef]
      if {![present $path] || !$linked} {
        continue
      }
      if {[catch {read_spef $path} message]} {
        fail "mau_$corner.spef was not read ($message)"
        continue
      }
      sta::redirect_string_begin
      report_parasitic_annotation
      set annotation [sta::redirect_string_end]
      if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
          || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        fail "report_parasitic_annotation gave no figures for mau_$corner.spef"
        continue
      }
      line "SPEF mau_$corner.spef: $unannotated drivers unannotated, $partial partially"
    }
  }

  default {
    error "handoff_readback.tcl: PART is abstract or netlist, not '$part'"
  }
}

close $result
if {$failures} {
  puts "handoff_readback.tcl: $failures failures"
  exit 1
}
