--- a/design.json
+++ b/design.json
@@ -73,6 +73,8 @@
       "+test=core_reset",
       "+test=cfg_reset",
       "+test=regs",
+      "+test=conflict",
+      "+test=conflict_reset",
       "+test=workload"
     ]
   },
