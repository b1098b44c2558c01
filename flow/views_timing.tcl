# Timing model of the routed block at one corner and mode

set out $::env(VIEWS_OUT)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set platform $::env(FLOW_HOME)/platforms/asap7

# Libraries of both flavours at the corner
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach flavour {LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
}

# The macros have only a typical view, used at every corner
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_db $::env(VIEWS_DATABASE)
set block [ord::get_db_block]
set design [$block getName]

# Every cell with a signal pin needs a timing view
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [get_lib_cells -quiet */$name] eq ""} {
      error "$name has no Liberty view at the $corner corner"
    }
  }
}

read_spef $out/${design}_$corner.spef
report_parasitic_annotation

# Constraints with the built tree
set ::clock_tree_built 1
source flow/views_sdc.tcl
report_worst_slack -max
report_worst_slack -min

set liberty_file $out/${design}_${mode}_$corner.lib
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $liberty_file

# Cell area and supply pins
# write_timing_model gives the cell the area of its instances, with no semicolon after it, and
# lists VDD and VSS as signal inputs. We give the cell the die's area, as in the LEF, and drop the
# supply pins, which the netlist leaves out too.
set channel [open $liberty_file]
set liberty [read $channel]
close $channel
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [format %.4f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
if {[regsub -line {^(\s*area :) [0-9.]+\s*;?\s*$} $liberty "\\1 $area ;" liberty] != 1} {
  error "no cell area in $liberty_file"
}
if {[regsub -all {\n\s*pin\("(VDD|VSS)"\) \{[^\}]*\}} $liberty {} liberty] != 2} {
  error "no supply pins VDD and VSS in $liberty_file"
}
set channel [open $liberty_file w]
puts -nonewline $channel $liberty
close $channel
