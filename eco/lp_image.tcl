# Picture of revision dmm_lp's change: the macro clock gates, their tie cells and the hold stage's
# delay cells, with the gated clock, leaf and tie nets, over the cells of the whole block
#
# The gates are found as the drivers of the macro clock pins, the ties as the drivers of the gates'
# test enables, and the delay cells by the hold stage's names.

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set cells {}
set nets [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set gate [[$net getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "LP image: [$inst getName]/[[$iterm getMTerm] getName] is driven by [$gate getName], not a clock gate"
    }
    lappend cells [$gate getName]
    dict set nets [$net getName] 1
    dict set nets [[[$gate findITerm CLK] getNet] getName] 1
    set tie_net [[$gate findITerm SE] getNet]
    dict set nets [$tie_net getName] 1
    lappend cells [[[$tie_net getFirstOutput] getInst] getName]
  }
}
foreach inst [$block getInsts] {
  if {[string match post_route_hold_* [$inst getName]]} {
    lappend cells [$inst getName]
  }
}
set cells [lsort -unique $cells]
if {[llength $cells] == 0} {
  error "LP image: no macro clock gate found"
}
puts "LP image cells [llength $cells] nets [dict size $nets]"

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
