# parasitics of the routed database for the ECO's figures before its edits, in a session that writes no database
source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
source [file dirname [info script]]/eco_parasitics.tcl
extract_corners eco_before
