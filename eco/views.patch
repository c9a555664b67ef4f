diff --git a/signoff/bf_ring.toml b/signoff/bf_ring.toml
index 5b91b3d..a034418 100644
--- a/signoff/bf_ring.toml
+++ b/signoff/bf_ring.toml
@@ -11,9 +11,9 @@ power_run = "test=sustained"
 tile_views = "build/bf_tile/results/asap7/bf_tile/base"
 
 [files]
-synth = "build/bf_ring/synth/bf_ring.v"
-def = "build/bf_ring/results/asap7/bf_ring/eco/6_final.def"
-gds = "build/bf_ring/results/asap7/bf_ring/eco/6_final.gds"
+synth = "build/bf_ring_fix/synth/bf_ring.v"
+def = "build/bf_ring/results/asap7/bf_ring/fix/6_final.def"
+gds = "build/bf_ring/results/asap7/bf_ring/fix/6_final.gds"
 
 # MODES
 [[mode]]
