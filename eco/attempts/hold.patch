--- eco/flag.tcl
+++ eco/flag.tcl
@@ -707,7 +707,11 @@
         $net setNonDefaultRule NULL
     }
 }
+# attempt: every clock net that the patch does not change is held while the router runs (eco/attempts/hold_wires.tcl)
+source $::env(FBRX_ROOT)/eco/attempts/hold_wires.tcl
+hold_clock_nets $block $changed
 set route_arguments [list -output_drc $::env(REPORTS_DIR)/flag_route_drc.rpt -verbose 1]
+clear_held_guides
 detailed_route {*}$route_arguments
 # A diode needs a free site next to its pin, so all fill goes while antennas are repaired, and the placer reads the
 # rows again before the repair. Every cell of 1.1 stays locked, and the fill placed again at the end takes the same
@@ -719,6 +723,7 @@
     repair_antennas
     check_placement
     global_connect
+    clear_held_guides
     detailed_route {*}$route_arguments
 }
 foreach {net rule} $rule_nets {
@@ -727,6 +732,7 @@
 foreach net $spaced {
     $net setNonDefaultRule NULL
 }
+release_clock_nets
 check_antennas -report_file $::env(REPORTS_DIR)/flag_antennas.log
 
 # fill where the new cells left room
