# Picture of the metal-only change of revision dmm_meco: its cells and wires on the layout
#
# The spare cells that the change uses are those whose outputs have nets (ties aside); the change's
# nets are their nets but the tie nets, and its cells are the spares and the other cells on the new
# nets. Every other net is hidden, and the change's cells and nets are highlighted over the cells of
# the whole block.

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set cells {}
set nets [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *_tie [$inst getName]]
      || [string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    continue
  }
  lappend cells [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![string match spare_*_tie_low [$net getName]]} {
      dict set nets [$net getName] 1
    }
  }
}
if {[llength $cells] == 0} {
  error "MECO image: no spare cell is used"
}
# The other cells on the change's new nets (the NOR2 that drives the flag's D)
foreach name [dict keys $nets] {
  if {![string match meco_* $name]} {
    continue
  }
  foreach iterm [[$block findNet $name] getITerms] {
    set cell [[$iterm getInst] getName]
    if {$cell ni $cells} {
      lappend cells $cell
    }
  }
}
puts "MECO image cells [lsort $cells] nets [lsort [dict keys $nets]]"

proc save_change_image {path cells nets} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $nets {
    select -type Net -name $name -highlight 0
  }
  foreach name $cells {
    select -type Inst -name $name -highlight 1
  }
  gui::fit
  save_image -resolution 0.1 $path
}

gui::show "save_change_image $::env(REPORTS_DIR)/6_final_change.png [list $cells] [list [dict keys $nets]]" false
