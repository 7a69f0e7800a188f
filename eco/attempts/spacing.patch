--- eco/flag.tcl
+++ eco/flag.tcl
@@ -680,6 +680,20 @@
     }
 }
 puts "[dict size $changed] nets changed, $count wires removed"
+
+# attempt: the changed signal nets keep twice the minimum spacing from every other wire while they are routed, so that
+# no new wire runs beside a clock leaf at minimum spacing
+create_ndr -name eco_spacing -spacing {Metal1 0.36 Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42} \
+    -width {Metal1 0.16 Metal2 0.2 Metal3 0.2 Metal4 0.2 Metal5 0.2}
+set spacing_rule [$block findNonDefaultRule eco_spacing]
+set spaced {}
+foreach net [dict keys $changed] {
+    if {[$net getSigType] eq "SIGNAL" && [$net getNonDefaultRule] eq "NULL"} {
+        $net setNonDefaultRule $spacing_rule
+        lappend spaced $net
+    }
+}
+puts "nets routed with twice the minimum spacing: [llength $spaced]"
 global_route -end_incremental
 
 # detailed routing
@@ -710,6 +724,9 @@
 foreach {net rule} $rule_nets {
     $net setNonDefaultRule $rule
 }
+foreach net $spaced {
+    $net setNonDefaultRule NULL
+}
 check_antennas -report_file $::env(REPORTS_DIR)/flag_antennas.log
 
 # fill where the new cells left room
