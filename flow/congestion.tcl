# Global route of a placed stage, for its congestion only

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(DMM_REPORT_STAGE)] ? $::env(DMM_REPORT_STAGE) : "3_place"}]
load_design $stage.odb 2_floorplan.sdc
source $::env(FASTROUTE_TCL)
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/${stage}_congestion.rpt
