# parasitics of the ECO's result for flow/clock_slew.tcl, in a session that writes no database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source [file dirname [info script]]/eco_parasitics.tcl
extract_corners slew_before
