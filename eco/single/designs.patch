--- a/designs/b.json
+++ b/designs/b.json
@@ -74,11 +74,11 @@
       "+test=decim256",
       "+test=odd_decim +seed=3",
       "+test=ready,stream_disable +seed=1,13",
-      "+test=saturation +seed=2",
-      "+test=registers +seed=4",
+      "+test=saturation,single_shot +seed=2,23",
+      "+test=registers,single_control +seed=4,21",
       "+test=record,record_rearm +seed=5,10",
       "+test=smoother,trigger_entry +seed=1,11",
-      "+test=core_reset +seed=6",
+      "+test=core_reset,single_reset +seed=6,22",
       "+test=apb_reset,record_reset +seed=7,14 +pclk_ns=10,100",
       "+test=record_reset,reset_read +seed=8,12",
       "+test=mixed +seed=9"
