# Read-back of one revision's hand-off views in OpenROAD

# PART=abstract reads the LEF and Liberty views beside the technology LEF alone.
# PART=netlist reads the netlist, each mode's SDC at each corner and each corner's
# SPEF. PART=timing times the netlist in one mode at one corner, with the project's
# SDC (TIMING_SIDE=project) or with the views' own (TIMING_SIDE=written), and the
# written session compares its slacks with the project's. Both run under the flow's
# environment (make run) for the kit's cells.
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

# Netlist, linked to the kit's cells and the given libraries
proc link_netlist {views libraries} {
  uplevel #0 [list source $::env(SCRIPTS_DIR)/util.tcl]
  uplevel #0 source_env_var_if_exists PLATFORM_TCL
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  foreach lib $libraries {
    read_liberty $lib
  }
  set netlist [file join $views mau.v]
  if {![present $netlist]} {
    return 0
  }
  if {[catch {read_verilog $netlist; link_design mau} message]} {
    fail "mau.v was not linked ($message)"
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
    set supply_pins {}
    set clock_pins {}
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
          if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supply_pins [$mterm getName]
          }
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

    # Liberty views, one a mode and corner, each file named after its library
    foreach view {mau_SS mau_FF mau_shift_SS mau_shift_FF} {
      set path [file join $views $view.lib]
      if {![present $path]} {
        continue
      }
      if {[catch {read_liberty $path} message]} {
        fail "$view.lib was not read ($message)"
        continue
      }
      set library [sta::find_liberty $view]
      if {$library eq "NULL"} {
        fail "$view.lib holds no library $view"
        continue
      }
      set cells [get_lib_cells -quiet $view/*]
      set cell [$library find_liberty_cell mau]
      if {$cell eq "NULL"} {
        fail "$view.lib holds no cell mau"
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
      set directions {}
      foreach pin [get_lib_pins $view/mau/*] {
        dict set directions [get_property $pin name] [get_property $pin direction]
      }

      # Timing arcs by role
      set arc_sets [$cell timing_arc_sets]
      set arcs 0
      set roles {}
      set pin_roles {}
      foreach arc_set $arc_sets {
        incr arcs [llength [$arc_set timing_arcs]]
        dict incr roles [$arc_set role]
        dict lappend pin_roles [[$arc_set to] name] [$arc_set role]
        set from [$arc_set from]
        lappend arc_keys($view) [list [expr {$from eq "NULL" ? "" : [$from name]}] [[$arc_set to] name] [$arc_set role]]
      }
      line [format "Liberty %s.lib: %d cell, %d pins (%d buses), %d arc sets, %d arcs (%s)" \
        $view [llength $cells] [llength $pins] $buses [llength $arc_sets] $arcs \
        [join [lmap {role count} $roles {format "%d %s" $count $role}] ", "]]
      if {[llength $cells] != 1} {
        fail "$view.lib holds [llength $cells] cells, not one"
      }
      if {![llength $pins] || !$arcs} {
        fail "$view.lib has no pins or no timing arcs"
      }

      # Clock insertion
      foreach pin [get_lib_pins $view/mau/*] {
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
            dict set insertion $view $name $side $edge [get_property $pin intrinsic_delay_${side}_$edge]
          }
        }
        line [format "  clock %s: insertion min %.1f/%.1f ps, max %.1f/%.1f ps (rise/fall)" $name \
          {*}[lmap {side edge} {min rise min fall max rise max fall} {dict get $insertion $view $name $side $edge}]]
      }

      # Every data pin keeps its arcs
      # A view written with the kit's clock gate files lost the arcs of every gated
      # register and still read back, so each input must have a setup and a hold check
      # and each output a clock-to-output arc. The constraints leave out on purpose the
      # resets' hold (their release is synchronized), scan_en's setup in func (constant
      # there) and both test pins' checks in shift (held at 1 by case analysis).
      set omitted {{rst_n hold} {ring_rst_n hold} {scan_en setup}}
      if {[string match mau_shift_* $view]} {
        lappend omitted {scan_en hold} {scan_mode setup} {scan_mode hold}
      }
      if {![llength $supply_pins]} {
        fail "$view.lib: arcs not checked, because mau.lef gave no supply pins"
        continue
      }
      set lacking {}
      foreach pin $pins {
        if {$pin in $supply_pins || $pin in $clock_pins} {
          continue
        }
        set kept [expr {[dict exists $pin_roles $pin] ? [dict get $pin_roles $pin] : {}}]
        set wanted [expr {[dict get $directions $pin] eq "output" ? {{Reg Clk to Q}} : {setup hold}}]
        foreach role $wanted {
          if {$role ni $kept && [list $pin $role] ni $omitted} {
            lappend lacking "$pin $role"
          }
        }
      }
      if {[llength $lacking]} {
        fail "$view.lib lacks [llength $lacking] arcs that the constraints keep ([join [lrange $lacking 0 3] {, }])"
      }

      # The Liberty view and the abstract name the same pins
      if {[llength $lef_pins] && [lsort $pins] ne [lsort $lef_pins]} {
        set only_lib [lmap pin $pins {if {$pin in $lef_pins} continue; set pin}]
        set only_lef [lmap pin $lef_pins {if {$pin in $pins} continue; set pin}]
        fail "$view.lib and mau.lef differ in pins: [llength $only_lib] only in the Liberty\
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

    # Each fast view must have its own, shorter insertion. Written with both corners
    # loaded in one session, it got the slow corner's delays.
    foreach {slow fast} {mau_SS mau_FF mau_shift_SS mau_shift_FF} {
      if {![info exists insertion] || ![dict exists $insertion $slow] || ![dict exists $insertion $fast]} {
        continue
      }
      dict for {name figures} [dict get $insertion $slow] {
        if {![dict exists $insertion $fast $name]} {
          fail "$fast.lib has no insertion figures for $name"
        } elseif {[dict get $insertion $fast $name max rise] >= [dict get $insertion $slow $name max rise]} {
          fail "the insertion of $name is no shorter in $fast.lib than in $slow.lib"
        }
      }
    }

    # Views of one mode have the same arcs at both corners, and a shift view has the
    # func view's arcs but those on the two test pins
    foreach {first second} {mau_SS mau_FF mau_shift_SS mau_shift_FF mau_SS mau_shift_SS mau_FF mau_shift_FF} {
      if {![info exists arc_keys($first)] || ![info exists arc_keys($second)]} {
        continue
      }
      set only_first [lmap key $arc_keys($first) {
        if {$key in $arc_keys($second) || [string match mau_shift_* $second] && [lindex $key 1] in {scan_en scan_mode}} {
          continue
        }
        set key
      }]
      set only_second [lmap key $arc_keys($second) {if {$key in $arc_keys($first)} continue; set key}]
      if {[llength $only_first] || [llength $only_second]} {
        fail "$first.lib and $second.lib differ in arcs: [llength $only_first] only in $first.lib\
          ([join [lmap key [lrange $only_first 0 2] {join $key}] {, }]), [llength $only_second] only in $second.lib\
          ([join [lmap key [lrange $only_second 0 2] {join $key}] {, }])"
      }
    }
  }

  netlist {
    set linked [link_netlist $views $::env(SLOW_LIB_FILES)]
    if {$linked} {
      set instances [llength [get_cells *]]
      line [format "Netlist mau.v: %d instances, %d nets, %d ports" \
        $instances [llength [get_nets *]] [llength [get_ports *]]]
      if {!$instances} {
        fail "mau.v holds no instances"
      }
    }

    # Constraints of each mode at each corner. They read into one session, and each
    # file defines its clocks again, so the clocks listed are that file's own.
    foreach mode $::env(MODES) {
      foreach corner $::env(SDC_CORNERS) {
        set file mau_${mode}_$corner.sdc
        set path [file join $views $file]
        if {![present $path] || !$linked} {
          continue
        }
        if {[catch {read_sdc $path} message]} {
          fail "$file was not read ($message)"
          continue
        }
        set clocks [lmap clock [all_clocks] {format "%s %.1f ps" [get_name $clock] [get_property $clock period]}]
        line "SDC $mode mode at $corner ($file): [join $clocks {, }]"
        if {![llength $clocks]} {
          fail "$file defines no clock"
        }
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

  timing {
    set mode $::env(TIMING_MODE)
    set corner $::env(TIMING_CORNER)
    set sdc $::env(TIMING_SDC)
    set side $::env(TIMING_SIDE)
    set label "$mode mode at $corner"
    file delete $::env(TIMING_SLACKS)_$side.tcl
    set spef [file join $views mau_$corner.spef]

    # The corner's Liberty files as sign-off reads them, its own copies where it keeps
    # them (see handoff_sdc.tcl)
    set copies $::env(SIGNOFF_LIBERTY)
    set corner_libs [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
    set libraries [lmap lib [concat $::env($corner_libs) $::env(ADDITIONAL_LIBS)] {
      expr {[file exists $copies$lib] ? "$copies$lib" : $lib}
    }]
    if {![file isdirectory $copies]} {
      fail "$label: sign-off's Liberty folder $copies is missing"
      set side none
    } elseif {![link_netlist $views $libraries] || ![present $spef]} {
      fail "$label was not timed with [file tail $sdc]"
      set side none
    } else {
      read_spef $spef
    }

    # The written file must read without sign-off's installation, which this session
    # can't reach, and must source nothing.
    if {$side eq "written"} {
      set helper $::env(SIGNOFF_HELPER)
      if {[catch {uplevel #0 [list source $helper]} message]} {
        line "PASS: $label, $helper can't be read in the session of [file tail $sdc] ($message)"
      } else {
        fail "$label: the session for [file tail $sdc] could read $helper"
      }
      set sourced {}
      trace add execution source enter [list apply {{command op} {lappend ::sourced [lindex $command end]}}]
      if {[catch {read_sdc $sdc} message]} {
        fail "[file tail $sdc] was not read ($message)"
        set side none
      } elseif {[llength $sourced]} {
        fail "[file tail $sdc] sources [join $sourced {, }]"
      }
    } elseif {$side eq "project"} {
      # As sign-off reads it, on a built tree
      set ::clock_tree_built 1
      if {[catch {uplevel #0 [list source $sdc]} message]} {
        fail "$sdc was not read ($message)"
        set side none
      }
    }

    # Worst slack, the worst slack at each endpoint inside the block, and at each port
    # as startpoint or endpoint, each for setup and hold
    set figures {}
    if {$side ne "none"} {
      foreach check {max min} {
        dict set figures worst $check [format %.6f [sta::time_sta_ui [sta::worst_slack_cmd $check]]]
        foreach end [find_timing_paths -path_delay $check -group_path_count 100000000 -endpoint_path_count 1] {
          if {[[$end pin] is_top_level_port]} {
            continue
          }
          set name [get_full_name [get_property $end endpoint]]
          set slack [get_property $end slack]
          if {![dict exists $figures end $check $name] || $slack < [dict get $figures end $check $name]} {
            dict set figures end $check $name $slack
          }
        }
        foreach port [get_ports *] {
          dict set figures port $check [get_full_name $port] [get_property $port slack_$check]
        }
      }
      set channel [open $::env(TIMING_SLACKS)_$side.tcl w]
      puts $channel $figures
      close $channel
    }
    if {$side eq "written"} {
      set slacks $::env(TIMING_SLACKS)_project.tcl
      if {![file exists $slacks]} {
        fail "$label: the project's slacks ($slacks) are missing"
      } else {
        set channel [open $slacks]
        set project [read $channel]
        close $channel
        set file [file tail $sdc]

        # Worst slack, shown to 0.1 ps
        set worst {}
        set apart 0
        foreach check {max min} {
          set left [dict get $project worst $check]
          set right [dict get $figures worst $check]
          lappend worst [format "%s %.1f/%.1f ps" [dict get {max setup min hold} $check] $left $right]
          if {$left ne $right && ([catch {expr {abs($left - $right)}} gap] || $gap > 0.01)} {
            set apart 1
          }
        }
        set text "$label, worst slack with the project's SDC and with $file: [join $worst {, }]"
        if {$apart} {
          fail $text
        } else {
          line "PASS: $text"
        }

        # Every endpoint and port, to 0.01 ps
        foreach {kind noun} {end "endpoints inside the block" port ports} {
          set count 0
          set differ {}
          set largest 0.0
          foreach check {max min} {
            set left [dict get $project $kind $check]
            set right [dict get $figures $kind $check]
            foreach name [lsort -unique [concat [dict keys $left] [dict keys $right]]] {
              incr count
              if {![dict exists $left $name] || ![dict exists $right $name]} {
                lappend differ "$name [dict get {max setup min hold} $check] constrained in one only"
                continue
              }
              set one [dict get $left $name]
              set other [dict get $right $name]
              if {$one eq $other} {
                continue
              }
              if {[catch {expr {abs($one - $other)}} gap]} {
                lappend differ "$name [dict get {max setup min hold} $check] $one/$other"
                continue
              }
              set largest [expr {max($largest, $gap)}]
              if {$gap > 0.01} {
                lappend differ [format "%s %s %.3f/%.3f ps" $name [dict get {max setup min hold} $check] $one $other]
              }
            }
          }
          if {[llength $differ]} {
            fail [format "%s, %s: %d of %d setup and hold slacks differ, by up to %.3f ps (%s)" \
              $label $noun [llength $differ] $count $largest [join [lrange $differ 0 4] {; }]]
          } else {
            line [format "PASS: %s, %s: all %d setup and hold slacks alike, within %.4f ps" \
              $label $noun $count $largest]
          }
        }
      }
    }
  }

  default {
    error "handoff_readback.tcl: PART is abstract, netlist or timing, not '$part'"
  }
}

close $result
if {$failures} {
  puts "handoff_readback.tcl: $failures failures"
  exit 1
}
