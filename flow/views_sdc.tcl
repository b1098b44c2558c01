# Functional constraints for the timing models, without input drivers

# write_timing_model adds the delay of an input's driving cell to every arc it writes (about 25 ps
# here), and the top level times its own driver into the model again. So we read the committed
# constraints with their set_driving_cell line left out.
set sdc_file $::env(VIEWS_FUNC_SDC)
set channel [open $sdc_file]
set constraints [read $channel]
close $channel
if {[regsub -all -line {^\s*set_driving_cell\M.*$} $constraints {} constraints] != 1} {
  error "$sdc_file must hold exactly one set_driving_cell line"
}
eval $constraints
