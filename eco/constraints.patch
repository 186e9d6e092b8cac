diff -ru a/constraints/common.sdc b/constraints/common.sdc
--- a/constraints/common.sdc
+++ b/constraints/common.sdc
@@ -84,11 +84,12 @@
 # From clk to hclk
 set to_hclk_sources [get_cells {
     u_cfg_cdc.run$* u_cfg_cdc.result_ok$* u_cfg_cdc.overrun_flag$* u_cfg_cdc.in_reset$*
-    u_cfg_cdc.refused$* u_seg_sched.perf_segment[*]* u_seg_sched.perf_transform[*]*
+    u_cfg_cdc.refused$* u_cfg_cdc.active$* u_seg_sched.perf_segment[*]* u_seg_sched.perf_transform[*]*
 }]
 set to_hclk_ends [concat \
     [synchronizer_inputs run] [synchronizer_inputs result_ok] \
     [synchronizer_inputs overrun] [synchronizer_inputs creset] [synchronizer_inputs refused] \
+    [synchronizer_inputs active] \
     [get_pins {u_cfg_cdc.held_segment[*]*/D u_cfg_cdc.held_transform[*]*/D}]]
 
 # The clocks are asynchronous. Each crossing runs from its source register to
diff -ru a/constraints/func.sdc b/constraints/func.sdc
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -32,7 +32,7 @@
 set_case_analysis 0 [get_ports test_mode]
 
 # Paths count from the project root, where every tool reads the constraints.
-source constraints/common.sdc
+source build/eco/src/constraints/common.sdc
 
 # -----------------------------------------------------------------------------
 # Scan ports
diff -ru a/constraints/shift.sdc b/constraints/shift.sdc
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -33,7 +33,7 @@
 set_case_analysis 1 [get_ports test_mode]
 
 # Paths count from the project root, where every tool reads the constraints.
-source constraints/common.sdc
+source build/eco/src/constraints/common.sdc
 
 # -----------------------------------------------------------------------------
 # Scan chains: 0 to 6 on clk, 7 on hclk
