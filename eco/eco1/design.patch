diff --git a/design.json b/design.json
index 57500e5..1d0981e 100644
--- a/design.json
+++ b/design.json
@@ -60,9 +60,8 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=random +seed=1",
-      "+test=random +seed=2",
-      "+test=random +seed=3",
+      "+test=workload +allow=A0001E00003",
+      "+test=random +seed=1 +last_seed=3",
       "+test=cases",
       "+test=saturation",
       "+test=reset_main",
@@ -70,7 +69,8 @@
       "+test=framing",
       "+test=ring",
       "+test=nodes",
-      "+test=backpressure"
+      "+test=backpressure",
+      "+test=allow"
     ]
   },
   "spec": "doc/interface.rst",
