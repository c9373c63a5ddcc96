# Bad database for the scan simulation: the scan input of one flop left undriven
# Usage: ODB=good.odb CHAINS=scan_chains.txt BAD=bad.odb openroad -exit tests/cases/targets/break_scan.tcl

set chain 5
set position 200

read_db $::env(ODB)
set block [ord::get_db_block]
set input [open $::env(CHAINS)]
set name ""
while {[gets $input line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq $chain} {
    set name [lindex $fields [expr {3 + $position}]]
  }
}
close $input
set inst [$block findInst $name]
if {$name eq "" || $inst eq "NULL"} {
  puts "break_scan.tcl: no flop at chain $chain position $position"
  exit 1
}

set scan_input [$inst findITerm SI]
$scan_input disconnect
$scan_input connect [odb::dbNet_create $block broken_scan_input]
write_db $::env(BAD)
puts "chain $chain position $position ($name): SI left undriven in $::env(BAD)"
