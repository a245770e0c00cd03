--- a/tb/efov_tb.sv
+++ b/tb/efov_tb.sv
@@ -527,6 +527,11 @@
       return;
     end
 
+    // Singular flag against the level flags
+    if (result_word == 0 && data[17] !== (|data[22:20]))
+      fail($sformatf("result word 0 is %h, its singular flag disagrees with the level flags %b",
+                     data, data[22:20]));
+
     expected = result_store[base + result_word];
     mask = mask_store[base + result_word];
     if ((data & mask) !== (expected & mask))
@@ -1419,7 +1424,7 @@
         run_workload();
       "backpressure":
         run_vectors(case_exists("backpressure") ? "backpressure" : "workload");
-      "drop", "config_between", "sweep", "texture", "notiles", "settings":
+      "drop", "config_between", "sweep", "texture", "notiles", "settings", "singular_levels":
         run_vectors(test_name);
       "resets_alone":
         run_resets_alone();
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -44,6 +44,7 @@
                                     levels, a system singular by the ratio alone, a system
                                     whose x-gradient sum is cut to one bit by the common
                                     exponent, and iteration counts above 7 in both sets
+``+test=singular_levels``           each level singular alone, and two levels in one frame
 ``+test=resets_alone +seed=1``      each reset alone, in mid-frame and in mid-tile (R2)
 ``+test=resets_together +seed=2``   all three together, then swept across the first crossings
 ``+test=resets_abort +seed=3``      core resets with an output held, and a core-reset sweep
@@ -57,6 +58,8 @@
 
 - Every result word is compared with ``result.hex`` in the bits that ``result_mask.hex`` sets,
   and ``tlast`` must mark word 7 and no other.
+- Word 0 bit 17 (singular) must equal the OR of bits 22:20 (singular by level) in every
+  packet.
 - Every ``m_tile`` beat is compared with ``tile_out.hex`` in full, ``tuser`` and ``tlast``
   included. A packet must begin with a header beat.
 - On both outputs an offered beat must stay, unchanged, until it is accepted. Only a fabric
--- a/design.json
+++ b/design.json
@@ -84,6 +84,7 @@
       "+test=texture",
       "+test=notiles",
       "+test=settings",
+      "+test=singular_levels",
       "+test=resets_alone +seed=1",
       "+test=resets_together +seed=2",
       "+test=resets_abort +seed=3"
