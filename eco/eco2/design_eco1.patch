diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -66,7 +66,7 @@
       "+test=saturation",
       "+test=reset_main",
       "+test=reset_ring",
-      "+test=framing",
+      "+test=framing +then=abort_boundary",
       "+test=ring",
       "+test=nodes",
       "+test=backpressure",
