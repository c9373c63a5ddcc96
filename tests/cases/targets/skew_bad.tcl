# Bad database for the clock targets: a chain of buffers ahead of the clock pin of
# the phv_out_valid register, which moves it far from the mean arrival
# Usage: ODB=good.odb BAD=bad.odb openroad -exit tests/cases/targets/skew_bad.tcl

set stages 16

read_db $::env(ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set buffer [$db findMaster BUFx2_ASAP7_75t_L]

# The register behind the port's own buffers
set net [[$block findBTerm phv_out_valid] getNet]
set register ""
for {set depth 0} {$depth < 8 && $register eq ""} {incr depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {[[$driver getMaster] isSequential]} {
    set register $driver
  } else {
    set net [[$driver findITerm A] getNet]
  }
}
if {$register eq ""} {
  puts "skew_bad.tcl: no register found behind phv_out_valid"
  exit 1
}

set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
for {set stage 0} {$stage < $stages} {incr stage} {
  set cell [odb::dbInst_create $block $buffer "bad_delay_$stage"]
  $cell setLocation {*}[$register getLocation]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block "bad_delay_net_$stage"]
  [$cell findITerm Y] connect $net
}
$clock_pin connect $net
write_db $::env(BAD)
puts "skew_bad.tcl: $stages buffers ahead of [$register getName]/CLK in $::env(BAD)"
