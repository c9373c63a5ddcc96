# Netlist, clock gate models and chain probes for the scan shift simulation
# Usage: ODB=final.odb CHAINS=scan_chains.txt WORK=build/targets/scan openroad -exit scripts/targets/scan_netlist.tcl

proc fail {text} {
  puts "ERROR scan: $text"
  exit 1
}

foreach name {ODB CHAINS WORK} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach name {ODB CHAINS} {
  if {![file isfile $::env($name)]} {
    fail "no file $::env($name)"
  }
}
set work $::env(WORK)
file mkdir $work
read_db $::env(ODB)
set block [ord::get_db_block]

# Masters by use: fill and taps are left out of the netlist, clock gates get our own
# model, and every Vt in use gets its Liberty read for the other cells.
set physical {}
set gates {}
set vts {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    dict set physical $name 1
  } elseif {[string match ICG* $name]} {
    dict set gates $name 1
  }
  if {[$master findMTerm SI] ne "NULL"} {
    incr scan_flops
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    dict set vts $vt 1
  }
}
write_verilog -remove_cells [dict keys $physical] $work/mau.v

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set list [open $work/libraries.txt w]
foreach vt [dict keys $vts] {
  foreach pattern {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz
      SIMPLE_%s_211120.lib.gz SEQ_%s_220123.lib} {
    set file $lib_dir/asap7sc7p5t_[format $pattern ${vt}VT_SS_nldm]
    if {![file isfile $file]} {
      fail "no library $file"
    }
    puts $list $file
  }
}
close $list

# The Liberty function of an ICG is a state table, which Yosys does not model. The
# enable is latched while the clock is low.
set models [open $work/clock_gates.v w]
puts $models "// Clock gate models written by scripts/targets/scan_netlist.tcl"
foreach name [dict keys $gates] {
  puts $models "
module $name (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable;
  always_latch
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule"
}
close $models

# Chains: index, clock, length, then the flops from scan_in to scan_out
set file [open $::env(CHAINS)]
set chains {}
set number 0
while {[gets $file line] >= 0} {
  incr number
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  # Split on blanks, because the names hold backslashes that Tcl lists would take as escapes.
  set names [lassign [regexp -all -inline {\S+} $line] index clock length]
  if {$index != [llength $chains] || $clock ni {clk ring_clk} || ![string is integer -strict $length]
      || $length != [llength $names] || $length == 0} {
    fail "$::env(CHAINS) line $number is not 'index clock length flops', in order"
  }
  foreach name $names {
    if {[$block findInst $name] eq "NULL"} {
      fail "$::env(CHAINS) line $number names $name, which is not in [file tail $::env(ODB)]"
    }
  }
  lappend chains $names
}
close $file

set listed 0
set longest 0
foreach names $chains {
  incr listed [llength $names]
  set longest [expr {max($longest, [llength $names])}]
}
if {[llength $chains] == 0} {
  fail "$::env(CHAINS) lists no chain"
}
if {$listed != $scan_flops} {
  fail "$::env(CHAINS) lists $listed flops, but the database holds $scan_flops scan flops"
}

# Probes on each flop's output, in chain order, and the names for messages
set include [open $work/chains.vh w]
puts $include "// Written by scripts/targets/scan_netlist.tcl from $::env(CHAINS)"
puts $include "localparam int CHAINS = [llength $chains];"
puts $include "localparam int LONGEST = $longest;"
puts $include "localparam int LENGTH \[CHAINS\] = '{[join [lmap names $chains {llength $names}] {, }]};"
puts $include "wire \[LONGEST-1:0\] state \[CHAINS\];"
puts $include "string flop_name \[CHAINS\]\[LONGEST\];"
set chain 0
foreach names $chains {
  set position 0
  foreach name $names {
    set plain [string map {\\ ""} $name]
    puts $include "assign state\[$chain\]\[$position\] = dut.\\$plain .QN;"
    incr position
  }
  incr chain
}
puts $include "initial begin"
set chain 0
foreach names $chains {
  set position 0
  foreach name $names {
    puts $include "  flop_name\[$chain\]\[$position\] = \"[string map {\\ "" \" \\\"} $name]\";"
    incr position
  }
  incr chain
}
puts $include "end"
close $include

puts "scan netlist: [llength $chains] chains, $listed flops, longest $longest, [dict size $gates] clock gate masters"
