# Spare map: the spare cells within the outline and its macros, those that a metal fix
# uses (green) apart from the free ones (yellow)
# Usage: ODB=db.odb IMAGE=map.png openroad -gui flow/spare_map.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Used spares drive a net; free ones leave their outputs open
set free {}
set used {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match spare_*_tie* [$inst getName]]} continue
  set driving 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set driving 1
    }
  }
  if {$driving} {
    lappend used [$inst getName]
  } else {
    lappend free [$inst getName]
  }
}
if {[llength $free] + [llength $used] == 0} {
  puts "ERROR spare_map: no spare cell in $::env(ODB)"
  exit 1
}

# Only the macros' outlines and the spares are drawn: with the standard cells and wires
# shown, the spares (a few cell widths each) are lost among them. Highlight group 0 is
# drawn green (used spares), group 1 yellow (free spares).
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
foreach name $free {
  select -type Inst -name $name -highlight 1
}
foreach name $used {
  select -type Inst -name $name -highlight 0
}
gui::clear_selections
save_image -area $area -width 1600 $::env(IMAGE)
puts "Spare map: [llength $free] free and [llength $used] used spare cells in $::env(IMAGE)"
exit
