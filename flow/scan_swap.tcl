# Scan flops: every DFFHQNx* becomes the SDFHx* of the same drive and Vt
#
# scan_replace crashes on ASAP7, so the swap is done in the database. Each flop is
# rebuilt under its own name with SE on scan_en; SI stays open until the chains are
# stitched after global placement (scan_stitch.tcl). Synchronizer flops keep their
# plain cells: the reset synchronizers are DFFASRHQN, and the crossing synchronizers
# match SCAN_KEEP_PATTERN.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 930 "scan_swap.tcl: the design has no scan_en port"
}
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

set swapped 0
set kept {}
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> drive suffix]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name] && ![regexp {^DFFASRHQN} $master_name]} {
      lappend others "[$inst getName] ($master_name)"
    }
    continue
  }
  set name [$inst getName]
  if {[regexp $::env(SCAN_KEEP_PATTERN) $name]} {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_$suffix"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 931 "scan_swap.tcl: no SDFHx${drive}_$suffix for $name"
  }

  # Rebuild the flop under the same name and place
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  if {$status ne "NONE"} {
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}

puts "Scan swap: $swapped flops replaced by SDFH, [llength $kept] synchronizer flops kept"
foreach name $kept {
  puts "  kept $name"
}
if {[llength $others] > 0} {
  foreach name $others {
    puts "  not replaced: $name"
  }
  utl::error FLW 932 "scan_swap.tcl: [llength $others] flops of other kinds have no scan replacement"
}
