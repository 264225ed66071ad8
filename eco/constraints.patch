--- a/constraints/rex_tile_bist.sdc
+++ b/constraints/rex_tile_bist.sdc
@@ -1,3 +1,3 @@
 # Tile constraints, memory BIST
 set tile_mode bist
-source constraints/rex_tile_common.tcl
+source [file join [file dirname [info script]] rex_tile_common.tcl]
--- a/constraints/rex_tile_common.tcl
+++ b/constraints/rex_tile_common.tcl
@@ -17,17 +17,20 @@
 set_timing_derate -cell_delay -late 1.10 $sram_cells
 
 # hold the mode's constants
-set bist_select [get_pins {u_bist.select_q$_DFF_P_/QN}]
+# Each SRAM wrapper registers the controller's select, so the controller's register and the six
+# wrapper registers are held together.
+set bist_select [get_pins {u_bist.select_q$_DFF_P_/QN gen_class*.u_sram.select_q$_DFF_P_/QN
+    u_config.u_image.select_q$_DFF_P_/QN u_record.u_queue.select_q$_DFF_P_/QN}]
 switch $tile_mode {
     func {
-        # Functional mode holds scan off and the BIST select register at 0 (QN high), so only the
+        # Functional mode holds scan off and the BIST select registers at 0 (QN high), so only the
         # functional inputs of the SRAMs are timed.
         set_case_analysis 0 [get_ports scan_en]
         set_case_analysis 1 $bist_select
     }
     bist {
-        # BIST mode holds scan off and leaves the BIST select register free, so the SRAM inputs are
-        # timed from the BIST controller, from the functional logic and from the select itself.
+        # BIST mode holds scan off and leaves the BIST select registers free, so the SRAM inputs are
+        # timed from the BIST controller, from the functional logic and from the wrapper registers.
         set_case_analysis 0 [get_ports scan_en]
     }
     shift {
@@ -36,16 +39,6 @@
     }
 }
 
-# give the BIST select two cycles to the SRAMs
-# The select changes a cycle before the first BIST access and a cycle before the functional side may
-# access again, so no SRAM enable is active at the first edge after it changes. The bench's SRAM
-# checks assert this on every change.
-if {$tile_mode eq "bist"} {
-    set bist_select_register [get_cells {u_bist.select_q$_DFF_P_}]
-    set_multicycle_path 2 -setup -from $bist_select_register -to [get_cells {*u_macro}]
-    set_multicycle_path 1 -hold -from $bist_select_register -to [get_cells {*u_macro}]
-}
-
 # drive and load the ports
 # The tile's timing views are written without the driving cell, which would be counted into every
 # arc of the view and then again by the top.
--- a/constraints/rex_tile_func.sdc
+++ b/constraints/rex_tile_func.sdc
@@ -1,3 +1,3 @@
 # Tile constraints, functional mode
 set tile_mode func
-source constraints/rex_tile_common.tcl
+source [file join [file dirname [info script]] rex_tile_common.tcl]
--- a/constraints/rex_tile_shift.sdc
+++ b/constraints/rex_tile_shift.sdc
@@ -1,3 +1,3 @@
 # Tile constraints, scan shift
 set tile_mode shift
-source constraints/rex_tile_common.tcl
+source [file join [file dirname [info script]] rex_tile_common.tcl]
