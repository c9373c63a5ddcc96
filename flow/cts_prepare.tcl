# Before the tree: clock wire estimate and SRAM clock pins off the clock net

# The platform estimates clock wires at the M1 to M3 average. The tree's trunks run
# on M5 and above, so the tree is sized with M5's resistance.
set_wire_rc -clock -layer M5

# Left on the net, the SRAM and regfile clock pins get a tree of their own that the
# builder balances against the registers with chains of delay buffers. They are taken
# off here and joined again, ahead of the registers, in cts_repair.tcl.
set macro_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      utl::error FLW 920 "cts_prepare.tcl: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
    incr macro_pins
    $iterm disconnect
  }
}
puts "Took $macro_pins macro clock pins off the clock net"

