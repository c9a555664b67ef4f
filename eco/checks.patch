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
+      } elseif {[string match {u_tcc.phase_en*} [$flop getName]]} {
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
diff --git a/scripts/handoff.mk b/scripts/handoff.mk
index 5a7f896..6f52111 100644
--- a/scripts/handoff.mk
+++ b/scripts/handoff.mk
@@ -29,7 +29,7 @@ handoff_libs     = $(foreach vt,$(FLOW_VTS),\
                      $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
                      $(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
 
-HANDOFF_ARGS = --out $(HANDOFF) --runs $(HANDOFF_RUNS) --workloads $(IR_WORKLOADS) \
+HANDOFF_ARGS = --out $(HANDOFF) --runs $(HANDOFF_RUNS) --run-name bf_ring=$(RING_RUN) $(HANDOFF_LEVEL_ROOTS) --workloads $(IR_WORKLOADS) \
                --flat-timing $(FLAT_OUT)/compare.log --ir-sum $(HIER)/ir_sum.log \
                --view-corners $(HANDOFF_VIEWS) --database bf_tile $(HANDOFF_TILE_DB) --database bf_ring $(HANDOFF_RING_DB) \
                $(if $(filter 1,$(HANDOFF_WAIVE)),--waive)
@@ -73,10 +73,10 @@ handoff-abstract:
 handoff-timing-%:
 	@mkdir -p $(HANDOFF_LOGS)
 	VIEW_KIND=timing VIEW_CORNER=$* VIEW_OUT=$(HANDOFF)/bf_ring VIEW_WORK=$(HANDOFF_LOGS) \
-	  VIEW_DB=$(HANDOFF_RUNS)/bf_ring-func/layout/final.def \
+	  VIEW_DB=$(HANDOFF_RUNS)/$(RING_RUN)-func/layout/final.def \
 	  VIEW_LEFS='$(TECH_LEF_FILE) $(CELL_LEF_FILE) $(TILE_RESULTS)/bf_tile.lef' \
 	  VIEW_LIBS='$(call handoff_libs,$(call handoff_corner,$*)) $(TILE_RESULTS)/bf_tile_$*.lib' \
-	  VIEW_SPEF=$(HANDOFF_RUNS)/bf_ring-func/parasitics/$(call handoff_corner,$*).spef \
+	  VIEW_SPEF=$(HANDOFF_RUNS)/$(RING_RUN)-func/parasitics/$(call handoff_corner,$*).spef \
 	  VIEW_SDC='$(HANDOFF_RING_SDC)' VIEW_SDC_HELPERS=$(SIGNOFF_SDC_DIR)/sdc.tcl \
 	  $(HANDOFF_PNR) scripts/handoff_views.tcl > $(HANDOFF_LOGS)/timing_$*.log 2>&1 \
 	  || { tail -20 $(HANDOFF_LOGS)/timing_$*.log; exit 1; }
diff --git a/scripts/handoff_collect.py b/scripts/handoff_collect.py
index 83f96e9..4b93283 100644
--- a/scripts/handoff_collect.py
+++ b/scripts/handoff_collect.py
@@ -78,10 +78,10 @@ def failed_checks(folder, report):
 
 
 # Every input that a run recorded must still hold the contents that it judged.
-def stale_inputs(folder, report):
+def stale_inputs(folder, report, root=ROOT):
     changed = []
     for name, recorded in sorted(report.get("inputs", {}).items()):
-        path = ROOT / name
+        path = root / name
         if not path.is_file():
             changed.append(f"{name} is gone since {folder.name}")
         elif sha256(path) != recorded:
@@ -187,9 +187,11 @@ class Handoff:
         self.stale = []
         self.configs = {level: load_config(level) for level in LEVELS}
         self.reports = {}
+        self.names = dict(entry.split("=", 1) for entry in self.args.run_name)
+        self.roots = {level: Path(path) for level, path in (entry.split("=", 1) for entry in self.args.level_root)}
 
     def run_folder(self, level, workload):
-        return self.runs / f"{level}-{workload}"
+        return self.runs / f"{self.names.get(level, level)}-{workload}"
 
     # INPUTS
     def check(self):
@@ -211,11 +213,11 @@ class Handoff:
             attempt(lambda: need(config["files"]["def"].with_suffix(".odb")))
             for workload in self.args.workloads:
                 folder = self.run_folder(level, workload)
-                report = attempt(lambda: read_run(folder, f"{level}-{workload}"))
+                report = attempt(lambda: read_run(folder, folder.name))
                 if report is None:
                     continue
                 self.reports[(level, workload)] = report
-                self.stale += failed_checks(folder, report) + stale_inputs(folder, report)
+                self.stale += failed_checks(folder, report) + stale_inputs(folder, report, self.roots.get(level, ROOT))
                 attempt(lambda: [need(folder / "ir" / f"{item['name'].removeprefix('drop/')}.log")
                                  for item in items(report, "ir")])
             report = self.reports.get((level, "func"))
@@ -481,6 +483,10 @@ def main():
     parser.add_argument("step", choices=["check", "collect"])
     parser.add_argument("--out", required=True)
     parser.add_argument("--runs", required=True, help="folder of the sign-off runs LEVEL-WORKLOAD")
+    parser.add_argument("--run-name", action="append", default=[], metavar="LEVEL=NAME",
+                        help="a level whose runs are named NAME-WORKLOAD")
+    parser.add_argument("--level-root", action="append", default=[], metavar="LEVEL=PATH",
+                        help="a level whose runs are judged against the sources in PATH")
     parser.add_argument("--workloads", nargs="+", required=True)
     parser.add_argument("--flat-timing", required=True)
     parser.add_argument("--ir-sum", required=True)
diff --git a/scripts/hier.mk b/scripts/hier.mk
index 27f10fb..5244eff 100644
--- a/scripts/hier.mk
+++ b/scripts/hier.mk
@@ -3,8 +3,9 @@
 # named on the command line (TILE_SIGNOFF=build/signoff/bf_tile-func, say).
 HIER         := $(BUILD)/hier
 SIGNOFF_RUNS ?= $(BUILD)/signoff
+RING_RUN     ?= bf_ring
 TILE_SIGNOFF ?= $(SIGNOFF_RUNS)/bf_tile-func
-RING_SIGNOFF ?= $(SIGNOFF_RUNS)/bf_ring-func
+RING_SIGNOFF ?= $(SIGNOFF_RUNS)/$(RING_RUN)-func
 HIER_PNR      = $(PNR_EXE) -threads 1 -no_init -no_splash -exit
 
 .PHONY: flat-timing flat-timing-placed ir-sum hier-cases
@@ -109,7 +110,7 @@ ir-sum:
 	@mkdir -p $(HIER)
 	set -o pipefail; python3 scripts/ir_sum.py --tile $(SIGNOFF_RUNS)/bf_tile-{workload} \
 	  --tile-def $(SIGNOFF_RUNS)/bf_tile-{workload}/layout/final.def \
-	  --top $(SIGNOFF_RUNS)/bf_ring-{workload} --sources signoff/bf_ring.toml --tile-copies 8 --workloads $(IR_WORKLOADS) \
+	  --top $(SIGNOFF_RUNS)/$(RING_RUN)-{workload} --sources signoff/bf_ring.toml --tile-copies 8 --workloads $(IR_WORKLOADS) \
 	  --supply $(IR_SUPPLY_V) --limit 3.0 --power-factor 1.25 2>&1 | tee $(HIER)/ir_sum.log
 
 # FAILING INPUTS
diff --git a/scripts/ir_sum.py b/scripts/ir_sum.py
index 92a0079..00e9090 100755
--- a/scripts/ir_sum.py
+++ b/scripts/ir_sum.py
@@ -41,7 +41,7 @@ def main():
             else:
                 pins = {rail: [("(no tile DEF given)", [(0.0, 0.0, 0.0, 0.0)])] for rail in bumps}
             tile = named_level(tile_run, f"bf_tile-{workload}", args.supply, pins)
-            top = named_level(top_run, f"bf_ring-{workload}", args.supply, bumps)
+            top = named_level(top_run, top_run.name, args.supply, bumps)
         except (Missing, OSError, json.JSONDecodeError) as error:
             problems.append(f"{workload}: {error}")
             continue
