# Table and verdict of the flat timing runs: each stage inside, the hop across, the block alone
# Usage: [CORNERS="SS FF"] [MODES="func shift"] tclsh scripts/flat/verdict.tcl OUT REVISION...

set out [lindex $argv 0]
set revisions [lrange $argv 1 end]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {SS FF}}]
set modes [expr {[info exists ::env(MODES)] ? $::env(MODES) : {func shift}}]
set errors {}
set failures {}

proc error_line {text} {
  lappend ::errors $text
}

# One session's result: figures by group, side and skew, and its other lines
proc load {file} {
  set data [dict create figures {} lines {}]
  if {![file isfile $file]} {
    error_line "no result $file"
    return $data
  }
  set handle [open $file]
  foreach line [split [string trimright [read $handle] \n] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "figure"} {
      lassign $fields kind group side skew
      dict set data figures $group $side [expr {double($skew)}] [lrange $fields 4 end]
    } else {
      dict lappend data lines $fields
    }
  }
  close $handle
  if {[lsearch -index 0 [dict get $data lines] done] < 0} {
    error_line "$file ends before its last figure"
  }
  return $data
}

proc lines {data kind} {
  lmap fields [dict get $data lines] {
    if {[lindex $fields 0] ne $kind} continue
    lrange $fields 1 end
  }
}

proc slack {data group side skew} {
  set skew [expr {double($skew)}]
  if {![dict exists $data figures $group $side $skew]} {
    return ""
  }
  return [lindex [dict get $data figures $group $side $skew] 0]
}

proc endpoint {data group side skew} {
  set skew [expr {double($skew)}]
  if {![dict exists $data figures $group $side $skew]} {
    return ""
  }
  lassign [dict get $data figures $group $side $skew] slack endpoint startpoint
  return "$endpoint from $startpoint"
}

proc smallest {values} {
  set values [lsearch -all -inline -not -exact $values ""]
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$values]
}

proc show {value} {
  if {$value eq ""} {
    return -
  }
  return [format %.2f $value]
}

set inside {inside_a inside_b}
set hops {across_vector across_ring across_scan}
set table {}
set sweep {}
set ends {}
set losses {}
set timing {}
set allowed ""
foreach revision $revisions {
  foreach corner $corners {
    foreach mode $modes {
      set session $out/$revision/$corner/$mode
      set alone [load $session/alone/result.tsv]
      set flat [load $session/flat/result.tsv]
      set where "$revision $corner $mode"

      foreach role {alone flat} {
        if {[file isfile $session/$role/time.txt]} {
          set handle [open $session/$role/time.txt]
          lappend timing "$where $role: [string trim [read $handle]]"
          close $handle
        }
      }

      # The same constraints and parasitics in both runs
      set periods {}
      foreach role {alone flat} {
        foreach fields [lines [set $role] clock] {
          dict set periods $role [lindex $fields 0] [lindex $fields 1]
        }
      }
      if {[dict exists $periods alone] && [dict exists $periods flat]
          && [dict get $periods alone] ne [dict get $periods flat]} {
        error_line "$where: clocks differ alone and flat ([dict get $periods alone] against [dict get $periods flat])"
      }
      set bare_alone [lindex [lines $alone unannotated] 0]
      set bare_flat [lindex [lines $flat unannotated] 0]
      if {[llength $bare_alone] != 2 || [llength $bare_flat] != 2} {
        error_line "$where: no parasitic annotation count"
      } elseif {[lindex $bare_flat 0] != 2 * [lindex $bare_alone 0] || [lindex $bare_flat 1] != 0} {
        error_line "$where: $bare_flat unannotated drivers flat against $bare_alone alone, not twice as many"
      }
      foreach fields [lines $flat allowed] {
        set allowed [lindex $fields 0]
      }
      if {$allowed eq ""} {
        error_line "$where: no allowed skew in the flat run"
        continue
      }

      # Figures at zero skew and at the allowed skew each way
      foreach skew [list [expr {-$allowed}] 0 $allowed] {
        set row [list $where [format %+g $skew]]
        foreach side {min max} {
          foreach group [concat $inside $hops] {
            set value [slack $flat $group $side $skew]
            if {$value eq ""} {
              error_line "$where: no $group [dict get {min hold max setup} $side] figure at skew $skew"
            } elseif {$value < 0} {
              lappend failures [format "FAIL %s skew %+g %s %s %.2f ps at %s" $where $skew $group \
                [dict get {min hold max setup} $side] $value [endpoint $flat $group $side $skew]]
            }
          }
          lappend row [show [slack $flat inside_a $side $skew]] [show [slack $flat inside_b $side $skew]] \
            [show [slack $alone inside $side 0]] \
            [show [smallest [lmap group $hops { slack $flat $group $side $skew }]]]
        }
        lappend table $row
      }

      # Hold lost inside a stage from alone to flat
      set hold_alone [slack $alone inside min 0]
      set hold_flat [smallest [list [slack $flat inside_a min 0] [slack $flat inside_b min 0]]]
      if {$hold_alone ne "" && $hold_flat ne ""} {
        lappend losses [list [expr {$hold_alone - $hold_flat}] $where $hold_alone $hold_flat]
      }

      # Across against skew. Every path across launches in stage A and captures in
      # stage B, so hold falls and setup rises by exactly the skew.
      set skews [lsort -real -unique [dict keys [dict get $flat figures across_vector min]]]
      foreach skew $skews {
        set row [list $where [format %+g $skew]]
        foreach side {min max} {
          foreach group $hops {
            lappend row [show [slack $flat $group $side $skew]]
          }
        }
        lappend sweep $row
        foreach side {min max} sign {-1 1} {
          foreach group $hops {
            set at_zero [slack $flat $group $side 0]
            set value [slack $flat $group $side $skew]
            if {$at_zero ne "" && $value ne "" && abs($value - ($at_zero + $sign * $skew)) > 0.05} {
              error_line "$where: $group $side at skew $skew is $value ps, not $at_zero ps [format %+g [expr {$sign * $skew}]]"
            }
          }
        }
      }

      # Worst endpoints at zero skew
      foreach side {min max} {
        set word [dict get {min hold max setup} $side]
        foreach group [concat inside $inside $hops ports_in ports_out] {
          set data [expr {$group eq "inside" ? $alone : $flat}]
          set label [expr {$group eq "inside" ? "alone" : $group}]
          lappend ends [format "%s %s %-14s %8s  %s" $where $word $label [show [slack $data $group $side 0]] \
            [endpoint $data $group $side 0]]
        }
      }
    }
  }
}

puts "Flat timing of two abutted stages in OpenSTA, the project's own analysis and not a sign-off check"
puts ""
puts "Worst slack (ps) by skew (stage B's clocks later than stage A's):"
puts [format "%-22s %6s | %9s %9s %9s %9s | %9s %9s %9s %9s" revision skew \
  "hold A" "hold B" alone across "setup A" "setup B" alone across]
foreach row $table {
  puts [format "%-22s %6s | %9s %9s %9s %9s | %9s %9s %9s %9s" {*}$row]
}
puts ""
puts "Across the boundary against skew (ps):"
puts [format "%-22s %6s | %9s %9s %9s | %9s %9s %9s" revision skew "vector" "ring" "scan" "vector" "ring" "scan"]
puts [format "%-22s %6s | %-29s | %-29s" "" "" "hold" "setup"]
foreach row $sweep {
  puts [format "%-22s %6s | %9s %9s %9s | %9s %9s %9s" {*}$row]
}
puts ""
puts "Worst endpoints at zero skew:"
foreach line $ends {
  puts $line
}
puts ""
if {[llength $losses]} {
  set worst [lindex [lsort -real -decreasing -index 0 $losses] 0]
  foreach loss $losses {
    puts [format "Hold lost inside a stage, alone to flat: %s %.2f ps (%.2f alone, %.2f flat)" [lindex $loss 1] \
      [lindex $loss 0] [lindex $loss 2] [lindex $loss 3]]
  }
  puts [format "Largest hold loss inside a stage: %.2f ps at %s" [lindex $worst 0] [lindex $worst 1]]
}
if {$allowed ne ""} {
  puts "Allowed skew between neighbouring stages in this run: +/-$allowed ps"
}
puts ""
foreach line $timing {
  puts "Run time and peak memory, $line"
}
foreach line $errors {
  puts "ERROR $line"
}
foreach line $failures {
  puts $line
}
if {[llength $errors] || [llength $failures] || ![llength $table]} {
  puts "FLAT FAIL"
  exit 1
}
puts "FLAT PASS"
