# Spare cells for metal-only fixes (specification, "Spare cells")
#
# Put in after global placement, so that the placer has seen the logic and the clusters
# can sit where it put the logic that is likeliest to change. Each cluster is placed at
# the centre of its reference cells; the flow's repair leaves them alone (dont_touch) and
# detailed placement legalizes them beside that logic. Gate inputs and flip-flop data
# inputs are tied low through tie cells of eight loads at most, and every output is left
# open. Spare flip-flops are not dont_touch, since a dont_touch flip-flop stops the tree
# builder: each is clocked from the clock net of its cluster's reference register, so
# that the tree is built with it as a sink and a fix that uses it changes no clock wire.
#
# Every spare cell is named spare_<cluster>_<cell>_<n>, its tie cells spare_<cluster>_tie<n>
# and their nets spare_<cluster>_low<n> (a netlist may not give a cell and a net one name).
# The own cell count (scripts/targets/cells.tcl) counts them apart by that prefix.

set ::spare_block [ord::get_db_block]
set ::spare_db [ord::get_db]
set spare_dbu [$::spare_block getDbUnitsPerMicron]

# Cluster contents: cell, Vt, count. Gates are SLVT, because a patch lands on paths
# that were closed without it; the flip-flops are LVT like the design's.
set ::spare_kinds {
  decode {
    {INVx2 SL 2} {NAND2x1 SL 1} {NOR2x1 SL 2} {AND2x2 SL 2} {OR2x2 SL 1} {AO21x2 SL 1}
    {OA21x2 SL 1} {XNOR2x1 SL 1} {DFFHQNx1 L 1}
  }
  operand {
    {XNOR2x2 SL 2} {XOR2x2 SL 1} {INVx2 SL 1} {NAND2x1 SL 1} {NOR2x1 SL 1} {AO21x2 SL 1}
    {BUFx4 SL 1} {DFFHQNx1 L 1}
  }
  result {
    {XOR2x2 SL 1} {XNOR2x2 SL 1} {INVx2 SL 1} {NAND2x1 SL 1}
  }
  ring {
    {AND5x1 SL 4} {AND4x1 SL 3} {OR2x2 SL 2} {INVx2 SL 2} {NAND2x1 SL 1} {NOR2x1 SL 1}
    {XOR2x1 SL 1} {AO21x2 SL 1} {DFFHQNx1 L 2}
  }
  block {
    {XOR2x1 SL 1} {XNOR2x1 SL 1} {INVx2 SL 2} {NAND2x1 SL 1} {NOR2x1 SL 1} {AND2x2 SL 1}
    {OR2x2 SL 1} {AO21x2 SL 1} {OA21x2 SL 1} {DFFHQNx1 L 2}
  }
}

# Odb names escape the brackets of bus bits
proc spare_escaped {name} {
  string map {[ \\[ ] \\]} $name
}

# Clusters: name, kind, reference cells (name prefixes), clock reference register
set ::spare_clusters {}
# Each ALU slot has three: at its opcode field in the instruction register (decode), at its
# opcode and the operands' sign bits (operand), and at the top byte of its result in the
# output register (result).
for {set slot 0} {$slot < 12} {incr slot} {
  set code [expr {16 * $slot}]
  lappend ::spare_clusters [list decode$slot decode \
    [lmap bit {0 1 2 3} { format {u_action.instruction_s5[%d]$} [expr {$code + $bit}] }] \
    "u_action.instruction_s5\[[expr {$code + 1}]\]"]
  set alu "u_execute.gen_slot\[$slot\].gen_alu"
  lappend ::spare_clusters [list operand$slot operand \
    [list $alu.opcode_s6 $alu.operand_a_s6\[31\] $alu.operand_b_s6\[31\]] $alu.opcode_s6\[0\]]
  lappend ::spare_clusters [list result$slot result \
    [lmap bit {24 25 26 27 28 29 30 31} { format {u_execute.vector_out[%d]$} [expr {32 * $slot + $bit}] }] {}]
}
foreach {name prefix} {
  control u_control. table u_control.u_table_engine. salu0 gen_salu\[0\].u_salu.
  salu1 gen_salu\[1\].u_salu. match u_match.
} {
  lappend ::spare_clusters [list $name block [list $prefix] $prefix]
}
# The ring's register decode is 23 bits wide (kind, hop and address), so its cluster
# holds wide ANDs
lappend ::spare_clusters [list ring ring [list u_ring.] u_ring.]

proc spare_master {cell vt} {
  set master [$::spare_db findMaster ${cell}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    error "spares: no cell ${cell}_ASAP7_75t_$vt"
  }
  return $master
}

# Reference cells of a cluster: instances whose names start with one of the prefixes
proc spare_references {prefixes} {
  set escaped [lmap prefix $prefixes { spare_escaped $prefix }]
  set found {}
  foreach inst [$::spare_block getInsts] {
    set name [$inst getName]
    foreach prefix $escaped {
      if {[string first $prefix $name] == 0} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Clock net of the first register whose name starts with the prefix
proc spare_clock_net {prefix references} {
  set escaped [spare_escaped $prefix]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $references] {
    if {[string first $escaped [$inst getName]] != 0} continue
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      return [$clock getNet]
    }
  }
  error "spares: no clocked register named $prefix*"
}

set spare_count 0
set spare_ties 0
set untouchable {}
foreach cluster $::spare_clusters {
  lassign $cluster name kind prefixes clock_prefix
  set references [spare_references $prefixes]
  if {[llength $references] == 0} {
    error "spares: cluster $name has no reference cell"
  }
  # Centre of the reference cells, on the core's site grid
  set sum_x 0
  set sum_y 0
  foreach inst $references {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set centre_x [expr {$sum_x / [llength $references]}]
  set centre_y [expr {$sum_y / [llength $references]}]
  if {[llength [lsearch -all -index 0 [dict get $::spare_kinds $kind] DFFHQNx1]]} {
    set clock_net [spare_clock_net $clock_prefix $references]
  }

  # The cells, in rows of four around the centre; detailed placement legalizes them
  set inputs {}
  set index 0
  foreach entry [dict get $::spare_kinds $kind] {
    lassign $entry cell vt count
    set master [spare_master $cell $vt]
    for {set n 0} {$n < $count} {incr n} {
      set inst_name spare_${name}_[string tolower $cell]_$n
      set inst [odb::dbInst_create $::spare_block $master $inst_name]
      set x [expr {$centre_x + ($index % 4 - 2) * int(1.0 * $spare_dbu)}]
      set y [expr {$centre_y + ($index / 4 - 1) * int(0.27 * $spare_dbu)}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr index
      incr spare_count
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          lappend inputs $iterm
        }
      }
      if {$cell ne "DFFHQNx1"} {
        lappend untouchable $inst
      }
    }
  }

  # Tie cells, eight inputs each
  set tie_master [spare_master TIELOx1 SL]
  for {set first 0} {$first < [llength $inputs]} {incr first 8} {
    set tie_index [expr {$first / 8}]
    set tie [odb::dbInst_create $::spare_block $tie_master spare_${name}_tie$tie_index]
    $tie setLocation [expr {$centre_x + ($tie_index - 1) * int(1.0 * $spare_dbu)}] \
      [expr {$centre_y + 2 * int(0.27 * $spare_dbu)}]
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $::spare_block spare_${name}_low$tie_index]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + 7}]] {
      $iterm connect $net
    }
    lappend untouchable $tie $net
    incr spare_ties
  }
  puts [format "Spares: %-8s %2d cells at (%.1f, %.1f) um, beside %d reference cells" $name \
    $index [expr {1.0 * $centre_x / $spare_dbu}] [expr {1.0 * $centre_y / $spare_dbu}] [llength $references]]
}
# Odb refuses to connect a dont_touch cell, and global_connect skips one, so the mark
# comes last
global_connect
foreach object $untouchable {
  $object setDoNotTouch 1
}
puts "Spares: $spare_count spare cells and $spare_ties tie cells in [llength $::spare_clusters] clusters"
