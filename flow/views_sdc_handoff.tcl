# Hand-off constraints of one mode, standing alone
#
# The project's SDC counts its port budgets from the clock arrival at a register near the mean,
# which a helper of the sign-off installation finds. On the routed block that register is fixed,
# so the hand-off SDC names it and needs nothing outside itself.

set out $::env(VIEWS_OUT)
set mode $::env(VIEWS_MODE)
set sdc_file $::env(VIEWS_SDC_FILE)
set platform $::env(FLOW_HOME)/platforms/asap7

foreach flavour {LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(VIEWS_DATABASE)
set design [[ord::get_db_block] getName]
read_spef $out/${design}_slow.spef

set ::clock_tree_built 1
source $sdc_file

# The register that the SDC chose
set chosen [array names ::clock_arrival::chosen]
if {[llength $chosen] != 1} {
  error "$sdc_file chose [llength $chosen] reference registers, not one"
}
lassign [split [lindex $chosen 0] ,] clock pin

set channel [open $sdc_file]
set text [read $channel]
close $channel
set replaced 0
incr replaced [regsub -line {^source /opt/signoff/sdc\.tcl\n} $text {} text]
incr replaced [regsub -line "^set outside \\\[at_mean_arrival $clock\\\]\$" $text \
  "set outside \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]" text]
incr replaced [regsub {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n\s*set_propagated_clock \[all_clocks\]\n\}} \
  $text {set_propagated_clock [all_clocks]} text]
if {$replaced != 3} {
  error "$sdc_file: $replaced of the 3 expected lines were found"
}
set channel [open $out/${design}_$mode.sdc w]
puts $channel "# Hand-off constraints of mode $mode, written by flow/views_sdc_handoff.tcl from $sdc_file"
puts $channel "# Port budgets count from the clock pin $pin, the register nearest the mean clock arrival."
puts -nonewline $channel $text
close $channel
puts "Hand-off SDC of mode $mode: reference pin $pin"
