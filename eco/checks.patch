diff --git a/scripts/floorplan_check.tcl b/scripts/floorplan_check.tcl
index 1c3e882..dbcf2c4 100644
--- a/scripts/floorplan_check.tcl
+++ b/scripts/floorplan_check.tcl
@@ -1268,27 +1268,34 @@ if {$level eq "ring"} {
       "[llength $::controller] flops (4), clocked from [join $roots {, }] (clk_test)"
   }
 
-  # Every flop of the top is a scan flop on one of its chains, or one of the
-  # controller's own chain.
+  # Every flop of the top is a scan flop on one of its chains, one of the
+  # controller's own chain, or one of the controller's four phase enables,
+  # which every controller shift clears.
   rule chain_coverage {
     if {[llength $top_chains] == 0 || [llength $controller] == 0} {
       error "top chains not traced"
     }
     set scan {}
     set plain {}
+    set enables 0
     foreach flop $flops {
       if {[string match SDFH* [master_of $flop]]} {
         lappend scan $flop
-      } elseif {$flop ni $controller} {
+      } elseif {$flop in $controller} {
+        continue
+      } elseif {[string match {u_tcc.phase_en\[*} [$flop getName]]} {
+        incr enables
+      } else {
         lappend plain [$flop getName]
       }
     }
     lassign [chain_coverage $top_chains $scan] missing repeated
-    set figure "$missing scan flops off chains, $repeated on two, [llength $plain] other flops off the controller chain"
+    set figure "$missing scan flops off chains, $repeated on two, $enables phase enables (4),\
+      [llength $plain] other flops off the controller chain"
     if {[llength $plain] > 0} {
       append figure ", first [lindex $plain 0]"
     }
-    list [expr {$missing == 0 && $repeated == 0 && [llength $plain] == 0}] $figure
+    list [expr {$missing == 0 && $repeated == 0 && $enables == 4 && [llength $plain] == 0}] $figure
   }
 
   rule scan_clocks {
