# Constraints of one mode for the timing models, without input drivers

# write_timing_model adds the delay of an input's driving cell to every arc it writes (about 25 ps
# here), and the top level times its own driver into the model again. So we read the committed
# constraints with their set_driving_cell line left out.
set sdc_file $::env(VIEWS_MODE_SDC)
set channel [open $sdc_file]
set constraints [read $channel]
close $channel
if {[regsub -all -line {^\s*set_driving_cell\M.*$} $constraints {} constraints] != 1} {
  error "$sdc_file must hold exactly one set_driving_cell line"
}

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so with scan_en held
# the shift model would have no arc to scan_out and none into the gated flops. The shift model is
# written with scan_en free instead. It then holds the scan paths and also the functional paths,
# timed at the scan clock.
if {$::env(VIEWS_MODE) eq "shift" &&
    [regsub -all -line {^\s*set_case_analysis 1 \[get_ports scan_en\]\s*$} $constraints {} constraints] != 1} {
  error "$sdc_file must hold exactly one set_case_analysis on scan_en"
}
eval $constraints
