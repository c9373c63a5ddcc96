# Bad chain list for the scan simulation: two neighbours of one chain swapped
# Usage: tclsh tests/cases/targets/swap_scan_flops.tcl scan_chains.txt bad_chains.txt

lassign $argv source target
set chain 3
set position 100

set input [open $source]
set output [open $target w]
set swapped 0
while {[gets $input line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq $chain} {
    set first [expr {3 + $position}]
    set second [expr {$first + 1}]
    set name [lindex $fields $first]
    lset fields $first [lindex $fields $second]
    lset fields $second $name
    set line [join $fields " "]
    set swapped 1
  }
  puts $output $line
}
close $input
close $output
if {!$swapped} {
  puts stderr "swap_scan_flops.tcl: no chain $chain in $source"
  exit 1
}
puts "chain $chain: positions $position and [expr {$position + 1}] swapped in $target"
