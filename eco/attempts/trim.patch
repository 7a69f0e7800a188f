--- eco/flag.tcl
+++ eco/flag.tcl
@@ -707,9 +707,10 @@
         $net setNonDefaultRule NULL
     }
 }
-# attempt: every clock net that the patch does not change is held while the router runs (eco/attempts/hold_wires.tcl)
+# attempt: every clock net that the patch does not change is held while the router runs (eco/attempts/hold_wires.tcl),
+# with each rectangle shortened by the extension that the router adds to special wiring
 source $::env(FBRX_ROOT)/eco/attempts/hold_wires.tcl
-hold_clock_nets $block $changed
+hold_clock_nets $block $changed 1
 set route_arguments [list -output_drc $::env(REPORTS_DIR)/flag_route_drc.rpt -verbose 1]
 clear_held_guides
 detailed_route {*}$route_arguments
