# Hand-off SDC of one mode at one corner, written from the project's SDC as sign-off reads it

# Run under the flow's environment (make run). The project's SDC is read the way
# sign-off reads it, one corner to a session, and every SDC command that it calls is
# written out again, with the clock arrivals that its port budgets count from resolved
# to numbers.
set revision $::env(HANDOFF_REVISION)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set project_sdc $::env(HANDOFF_SDC)
set written_sdc $::env(HANDOFF_SDC_OUT)

# Libraries of the corner, as sign-off reads them
# Sign-off times with its own copies of the kit's sequential Liberty files, whose clock
# gate arcs carry no condition, and keeps them under the kit's paths in its liberty
# folder. With the kit's files OpenSTA passes no rising edge through a gate whose SE
# is held at 1, so the shift mode would count from another register.
set copies $::env(HANDOFF_SIGNOFF_LIBERTY)
if {![file isdirectory $copies]} {
  error "handoff_sdc.tcl: sign-off's Liberty folder $copies is missing"
}
set corner_libs [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($corner_libs) $::env(ADDITIONAL_LIBS)] {
  read_liberty [expr {[file exists $copies$lib] ? "$copies$lib" : $lib}]
}

# Database and parasitics
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# SDC commands by section of the written file
set sections {
  clocks {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_sense set_clock_gating_check
    set_ideal_latency set_ideal_network set_ideal_transition set_disable_inferred_clock_gating}
  derates {set_timing_derate}
  case {set_case_analysis set_logic_zero set_logic_one set_logic_dc}
  environment {set_driving_cell set_drive set_load set_input_transition set_fanout_load
    set_port_fanout_number set_operating_conditions set_wire_load_model set_wire_load_mode
    set_wire_load_min_block_size set_wire_load_selection_group set_resistance}
  budgets {set_input_delay set_output_delay}
  exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups
    set_disable_timing set_sense set_data_check set_max_time_borrow set_min_pulse_width group_path}
  rules {set_max_fanout set_max_transition set_max_capacitance set_min_capacitance set_max_area}
}
set headings {
  clocks "Clocks" derates "On-chip variation" case "Case analysis" environment "Port environment"
  exceptions "Exceptions" rules "Design rules"
}
# A later command that takes back an earlier one would need the file's order kept
set refused {unset_case_analysis unset_clock_latency unset_clock_transition unset_clock_uncertainty
  unset_data_check unset_disable_timing unset_input_delay unset_output_delay unset_path_exceptions
  unset_propagated_clock unset_timing_derate unset_clock_groups delete_clock delete_generated_clock}

# Recording
# Each call that comes straight from a file under the project's root is kept with its
# file and line. Calls from inside other procedures, such as the timer's own or the
# helper's, are left out.
namespace eval handoff_sdc {
  variable root [file normalize [pwd]]
  variable calls {}
  variable sdc_files {}

  proc sourced {command op} {
    variable root
    variable sdc_files
    set file [file normalize [lindex $command end]]
    if {[string match $root/* $file] && $file ni $sdc_files} {
      lappend sdc_files $file
    }
  }

  proc record {command op} {
    variable root
    variable calls
    set caller ""
    for {set level [expr {[info frame] - 1}]} {$level > 1} {incr level -1} {
      if {[string match "::handoff_sdc::record *" [dict get [info frame $level] cmd]]} {
        set caller [info frame [expr {$level - 1}]]
        break
      }
    }
    if {$caller eq "" || [dict get $caller type] ne "source"} {
      return
    }
    set file [file normalize [dict get $caller file]]
    if {![string match $root/* $file]} {
      return
    }
    if {[lindex $command 0] in $::refused} {
      error "handoff_sdc.tcl: [lindex $command 0] at [dict get $caller file]:[dict get $caller line] is not written"
    }
    lappend calls [list $file [dict get $caller line] [namespace tail [lindex $command 0]] [lrange $command 1 end]]
  }
}
dict for {section commands} $sections {
  foreach command $commands {
    if {[info commands ::$command] ne ""} {
      trace add execution [namespace origin ::$command] enter ::handoff_sdc::record
    }
  }
}
foreach command $refused {
  if {[info commands ::$command] ne ""} {
    trace add execution [namespace origin ::$command] enter ::handoff_sdc::record
  }
}
trace add execution source enter ::handoff_sdc::sourced

# Project's SDC, as sign-off reads it
set ::clock_tree_built 1
uplevel #0 [list source $project_sdc]
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    error "handoff_sdc.tcl: clock [get_name $clock] is ideal after $project_sdc; the views carry a built tree"
  }
}

# The pins' arrivals can be read only once the design is timed
sta::worst_slack_cmd max

# Objects back to names
# The calls hold the timer's object handles. Ports are written by bus where a list
# holds every bit of it, and as all_inputs or all_outputs where it holds all of them.
proc object_kind {word} {
  if {![llength $word]} {
    return ""
  }
  set kinds [lsort -unique [lmap item $word {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> kind]} {
      return ""
    }
    set kind
  }]]
  if {[llength $kinds] != 1} {
    error "handoff_sdc.tcl: a list mixes objects of kinds $kinds"
  }
  return [lindex $kinds 0]
}

proc port_names {ports} {
  set names [lmap port $ports {get_full_name $port}]
  foreach {query words} {all_inputs {} all_inputs -no_clocks all_outputs {}} {
    set all [lmap port [$query {*}$words] {get_full_name $port}]
    if {[lsort $all] eq [lsort $names]} {
      return [concat $query $words]
    }
  }
  set bits {}
  foreach name $names {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus]} {
      dict lappend bits $bus $name
    }
  }
  set written {}
  foreach name $names {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus]
        && [llength [dict get $bits $bus]] == [llength [get_ports -quiet "$bus\[*\]"]]} {
      if {"$bus\[*\]" ni $written} {
        lappend written "$bus\[*\]"
      }
    } else {
      lappend written $name
    }
  }
  return [list get_ports $written]
}

# Long lists go on several lines inside their braces
proc query {query names} {
  if {[llength $names] == 1 && [regexp {^[A-Za-z_][A-Za-z0-9_./]*$} [lindex $names 0]]} {
    return "\[$query [lindex $names 0]\]"
  }
  set lines {}
  set text ""
  foreach name $names {
    if {$text ne "" && [string length "$text $name"] > 72} {
      lappend lines $text
      set text $name
    } else {
      set text [string trim "$text $name"]
    }
  }
  lappend lines $text
  return "\[$query {[join $lines "\n    "]}\]"
}

proc written_word {word} {
  switch [object_kind $word] {
    "" {
      if {[regexp {^[-A-Za-z0-9_.+]+$} $word]} {
        return $word
      }
      return "{$word}"
    }
    Port {
      set words [port_names $word]
      if {[lindex $words 0] eq "get_ports"} {
        return [query get_ports [lindex $words 1]]
      }
      return "\[$words\]"
    }
    Pin {
      return [query get_pins [lmap pin $word {get_full_name $pin}]]
    }
    Clock {
      return [query get_clocks [lmap clock $word {get_name $clock}]]
    }
    Instance {
      return [query get_cells [lmap instance $word {get_full_name $instance}]]
    }
    Net {
      return [query get_nets [lmap net $word {get_full_name $net}]]
    }
    LibertyCell {
      return [query get_lib_cells [lmap cell $word {
        format %s/%s [get_name [$cell liberty_library]] [get_name $cell]
      }]]
    }
    default {
      error "handoff_sdc.tcl: objects of kind [object_kind $word] are not written"
    }
  }
}

# Port budgets counted from a register
# With -reference_pin, OpenSTA seeds an input at the reference pin's clock arrival
# plus the delay, the late arrival for -max and the early one for -min. An output
# delay is checked against the same arrival, the late one for setup and the early one
# for hold. A plain -clock delay on a propagated clock counts from the clock's edge at
# the port, so the arrival is added to each input delay and taken from each output
# delay. The arrivals are the rising edge's, as the clocks launch on it.
proc clock_of {word} {
  if {[object_kind $word] eq "Clock"} {
    return [lindex $word 0]
  }
  return [get_clocks $word]
}

proc arrival {pin clock side} {
  set clocks [lmap item [get_property $pin clocks] {get_name $item}]
  if {$clocks ne [list [get_name $clock]]} {
    error "handoff_sdc.tcl: [get_full_name $pin] is reached by {$clocks}, not by [get_name $clock] alone"
  }
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  return [expr {[get_property $pin arrival_${side}_rise] - $edge}]
}

set references {}
proc budget_lines {command words} {
  set clock ""
  set pin ""
  set sides {}
  set flags {}
  set positional {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
      -clock {
        set clock [clock_of [lindex $words [incr index]]]
      }
      -reference_pin {
        set pin [lindex $words [incr index]]
      }
      -max - -min {
        lappend sides [string range $word 1 end]
      }
      -clock_fall - -network_latency_included - -source_latency_included - -level_sensitive {
        lappend flags $word
        if {$pin ne "" || [lsearch -exact $words -reference_pin] >= 0} {
          error "handoff_sdc.tcl: $command with -reference_pin and $word is not written"
        }
      }
      default {
        if {[string match -* $word] && ![string is double $word]} {
          lappend flags $word
        } else {
          lappend positional $word
        }
      }
    }
  }
  lassign $positional delay ports
  if {[llength $positional] != 2} {
    error "handoff_sdc.tcl: $command {$words} has no delay and port list"
  }
  set clock_words [expr {$clock eq "" ? {} : [list -clock [get_name $clock]]}]
  if {$pin eq ""} {
    set line [list $command {*}$clock_words {*}$flags {*}[lmap side $sides {string cat - $side}] $delay]
    return [list [join [linsert $line end [written_word $ports]]]]
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  set lines {}
  foreach side $sides {
    set offset [arrival $pin $clock $side]
    dict set ::references [get_name $clock] [get_full_name $pin] $side $offset
    set resolved [expr {$command eq "set_input_delay" ? $delay + $offset : $delay - $offset}]
    set line [list $command {*}$clock_words -$side {*}$flags [format %.3f $resolved]]
    lappend lines [join [linsert $line end [written_word $ports]]]
  }
  return $lines
}

# Comments
# The comment lines right above a command in its file go with it, which keeps the
# written reason of every exception and case analysis.
proc comment_above {file line} {
  if {![info exists ::source_lines($file)]} {
    set channel [open $file]
    set ::source_lines($file) [split [read $channel] "\n"]
    close $channel
  }
  set comment {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $::source_lines($file) $index]]
    if {![string match "#*" $text]} {
      break
    }
    set comment [linsert $comment 0 $text]
  }
  return $comment
}

# Written file by section, the budgets by clock in the order the clocks were made
set blocks {}
set commented {}
set clock_order [lmap clock [all_clocks] {get_name $clock}]
foreach call $::handoff_sdc::calls {
  lassign $call file line command words
  set section ""
  dict for {name commands} $sections {
    if {$command in $commands} {
      set section $name
    }
  }
  if {$section eq "budgets"} {
    set at [lsearch -exact $words -clock]
    set key [expr {$at < 0 ? "" : [get_name [clock_of [lindex $words $at+1]]]}]
    set lines [budget_lines $command $words]
    set ports [lindex $words end]
    dict lappend blocks budgets:$key [list $ports $lines]
    continue
  }
  set lines {}
  if {"$file:$line" ni $commented} {
    lappend commented $file:$line
    set comment [comment_above $file $line]
    if {[llength $comment] && [string equal -nocase [lindex $comment 0] "# [dict get $headings $section]"]} {
      set comment [lrange $comment 1 end]
    }
    set lines $comment
  }
  lappend lines [join [concat $command [lmap word $words {written_word $word}]]]
  dict lappend blocks $section $lines
}

# Writing, with paths under the project's root given from there
proc shown {path} {
  set path [file normalize $path]
  if {[string match $::handoff_sdc::root/* $path]} {
    return [string range $path [string length $::handoff_sdc::root/] end]
  }
  return $path
}
set project_files [lmap file $::handoff_sdc::sdc_files {shown $file}]
set out [open $written_sdc w]
puts $out "# Hand-off SDC of mau, revision $revision, $mode mode, $corner corner"
puts $out "# Generated by flow/handoff_sdc.tcl from [join $project_files {, }]"
puts $out "# on the routed database [shown $::env(HANDOFF_ODB)]"
puts $out "# with sign-off's parasitics [shown $::env(HANDOFF_SPEF)]."
puts $out "# make handoff writes it again, so edit the project's SDC rather than this file."
puts $out "# Times are in ps and capacitances in fF."
puts $out "set_units -time ps -capacitance fF"

foreach section {clocks derates case environment} {
  if {![dict exists $blocks $section]} {
    continue
  }
  puts $out "\n# [dict get $headings $section]"
  foreach lines [dict get $blocks $section] {
    puts $out [join $lines "\n"]
  }
}

foreach clock [concat $clock_order {{}}] {
  if {![dict exists $blocks budgets:$clock]} {
    continue
  }
  if {$clock eq ""} {
    puts $out "\n# Port budgets without a clock"
  } else {
    puts $out "\n# Port budgets on $clock"
  }
  if {[dict exists $references $clock]} {
    dict for {pin sides} [dict get $references $clock] {
      set figures [lmap {side word} {min early max late} {
        if {![dict exists $sides $side]} {
          continue
        }
        format "%.3f ps %s" [dict get $sides $side] $word
      }]
      puts $out "# The project's budgets count from the arrival of $clock at $pin,"
      puts $out "# the register nearest the mean arrival at $corner: [join $figures { and }]."
      puts $out "# Each input delay below is the budget plus that arrival and each output delay the"
      puts $out "# budget minus it, the late arrival in -max and the early one in -min, so that they"
      puts $out "# time as the budgets do with that register as reference pin."
    }
  }
  set previous ""
  foreach block [dict get $blocks budgets:$clock] {
    lassign $block ports lines
    if {$previous ne "" && $ports ne $previous} {
      puts $out ""
    }
    set previous $ports
    puts $out [join $lines "\n"]
  }
}

foreach section {exceptions rules} {
  if {![dict exists $blocks $section]} {
    continue
  }
  puts $out "\n# [dict get $headings $section]"
  set first 1
  foreach lines [dict get $blocks $section] {
    if {!$first && [string match "#*" [lindex $lines 0]]} {
      puts $out ""
    }
    set first 0
    puts $out [join $lines "\n"]
  }
}
close $out
puts "handoff_sdc.tcl: wrote $written_sdc from [llength $::handoff_sdc::calls] commands of $project_files"
