# Clock arrival at every register clock pin at one corner, and the skew over all of them
#
# Run as: CORNER=slow|fast [MODE=func|shift] ODB=4_cts.odb [SPEF=6_final.spef] OUT=dir \
#         openroad -no_init -no_splash -exit -threads 2 scripts/clock_skew.tcl
# Without a SPEF the wires are estimated from placement with the flow's parasitics.
# Writes OUT/arrival_CORNER.tsv (arrival_CORNER_shift.tsv in mode shift: register, kind, x and y
# in um, arrival in ps) and exits with 1 when the skew is over 80 ps or anything is missing.

set skew_limit 80.0

proc fail {message} {
  puts "FAIL clock_skew: $message"
  exit 1
}

foreach name {CORNER ODB OUT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set label [expr {$mode eq "func" ? $corner : "${corner}_shift"}]
set odb_file $::env(ODB)
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set out_dir $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
if {![file exists $odb_file]} {
  fail "no database $odb_file"
}
if {$spef_file ne "" && ![file exists $spef_file]} {
  fail "no SPEF $spef_file"
}

# Libraries of every flavour at the corner
switch $corner {
  slow { set tag SS }
  fast { set tag FF }
  default { fail "corner $corner is neither slow nor fast" }
}
foreach flavour {RVT LVT SLVT} {
  foreach file [list AO_${flavour}_${tag}_nldm_211120.lib.gz INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
                  OA_${flavour}_${tag}_nldm_211120.lib.gz SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz \
                  SEQ_${flavour}_${tag}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}

# The macros have only a typical view
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_db $odb_file
set ::clock_tree_built 1
read_sdc constraints/dmm_$mode.sdc
set_propagated_clock [all_clocks]

# OpenSTA passes no rising clock edge through a clock gate whose SE is held at 1, which mode shift
# does with scan_en. The arrivals do not depend on the enables, so scan_en is freed here.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "SPEF $spef_file"
} else {
  source flow/parasitics.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Arrival of the rising clock edge at each register clock pin
# all_registers gives one clock pin of a macro, so the macros' pins are those on the clock network.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pins(flop) {}
set pins(macro) {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    lappend pins(flop) $pin
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
      if {[get_property $pin is_clock]} {
        lappend pins(macro) $pin
      }
    }
  }
}

file mkdir $out_dir
set table [open $out_dir/arrival_$label.tsv w]
puts $table "register\tkind\tx_um\ty_um\tarrival_ps"
foreach kind {flop macro} {
  set arrivals($kind) {}
  foreach pin $pins($kind) {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e30} {
      fail "no rising clock arrival at [get_full_name $pin]"
    }
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    lappend arrivals($kind) $arrival
    puts $table [format "%s\t%s\t%.2f\t%.2f\t%.1f" [get_full_name $pin] $kind \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $arrival]
  }
}
close $table

# Skew of the flops, of the macros, and over every register
if {[llength $arrivals(flop)] == 0 || [llength $arrivals(macro)] != 20} {
  fail "[llength $arrivals(flop)] flop and [llength $arrivals(macro)] macro clock pins found (20 macro pins)"
}
proc spread {values} {
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}
lassign [spread $arrivals(flop)] flop_min flop_max flop_skew
lassign [spread $arrivals(macro)] macro_min macro_max macro_skew
lassign [spread [concat $arrivals(flop) $arrivals(macro)]] all_min all_max all_skew
puts "clock_skew [string map {_ { }} $label]: mode $mode, parasitics $parasitics"
puts [format "  flops  %5d pins, arrival %.1f to %.1f ps, skew %.1f ps" [llength $arrivals(flop)] $flop_min $flop_max $flop_skew]
puts [format "  macros %5d pins, arrival %.1f to %.1f ps, skew %.1f ps" [llength $arrivals(macro)] $macro_min $macro_max $macro_skew]

# Arrival against x, in the eight regions of the clock tree, and the insertion delay
set core [[ord::get_db_block] getCoreArea]
set region_width [expr {([$core xMax] - [$core xMin]) / 8.0 / $dbu}]
set rows [open $out_dir/arrival_$label.tsv]
gets $rows
while {[gets $rows line] >= 0} {
  lassign [split $line \t] name kind x y arrival
  set region [expr {min(7, int(($x - [$core xMin] / double($dbu)) / $region_width))}]
  lappend by_x($kind,$region) $arrival
}
close $rows
for {set region 0} {$region < 8} {incr region} {
  set text [format "  x %5.1f to %5.1f um:" [expr {[$core xMin] / double($dbu) + $region * $region_width}] \
    [expr {[$core xMin] / double($dbu) + ($region + 1) * $region_width}]]
  foreach kind {flop macro} {
    if {[info exists by_x($kind,$region)]} {
      set values $by_x($kind,$region)
      append text [format " %ss %4d at %.1f / %.1f / %.1f ps," $kind [llength $values] [tcl::mathfunc::min {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
    }
  }
  puts [string trimright $text ,]
}
set all [concat $arrivals(flop) $arrivals(macro)]
puts [format "  insertion delay %.1f ps (mean over every register)" [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]]

set verdict [expr {$all_skew <= $skew_limit ? "PASS" : "FAIL"}]
puts [format "%s clock_skew %s: %.1f ps over every register (at most %.0f ps), arrivals in %s" \
  $verdict [string map {_ { }} $label] $all_skew $skew_limit $out_dir/arrival_$label.tsv]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
