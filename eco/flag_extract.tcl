# parasitics of release 1.1's signed-off database, in a session that writes no database
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../eco/6_final.odb ../eco/6_final.sdc
source $::env(FBRX_ROOT)/flow/eco_parasitics.tcl
extract_corners flag_before
