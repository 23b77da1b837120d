--- a/tb/pingtung_ddc_model.sv
+++ b/tb/pingtung_ddc_model.sv
@@ -46,6 +46,7 @@
     logic [31:0] power;
     logic [31:0] smoothed;
     bit fire;
+    bit pulse;
   } word_result_t;
 
   typedef struct {
@@ -58,6 +59,8 @@
     logic [31:0] rearm_level;
     int min_duration;
     int post_count;
+    // CTRL.SINGLE, which the clk side copies with the configuration
+    bit single;
   } config_t;
 
   // Small deterministic generator, so that every simulator sees the same stimulus
@@ -177,6 +180,7 @@
       cfg.rearm_level = 0;
       cfg.min_duration = 1;
       cfg.post_count = 0;
+      cfg.single = 0;
       foreach (saturations[stage, sign]) saturations[stage][sign] = 0;
       foreach (rounding_edges[rail, output_index]) rounding_edges[rail][output_index] = 0;
       mixer_extremes = 0;
@@ -352,6 +356,7 @@
 
       result.produced = 0;
       result.fire = 0;
+      result.pulse = 0;
       result.power = 0;
       result.smoothed = 0;
       result.sample.i = 0;
@@ -427,6 +432,9 @@
         armed = 1;
       end
 
+      // Withhold the pulses of a single-shot run after its first firing
+      result.pulse = result.fire && !(cfg.single && triggered);
+
       // Write the record ring
       if (!frozen) begin
         record_sample[record_position] = result.sample;
@@ -561,6 +569,7 @@
       cfg.rearm_level = 0;
       cfg.min_duration = 1;
       cfg.post_count = 0;
+      cfg.single = 0;
       coef_index = 0;
       record_index = 0;
     endfunction
@@ -587,7 +596,7 @@
       value = 0;
       case (word_address)
         ADDR_ID: value = {ID_MARK, 8'(macs)};
-        ADDR_CTRL: value = ctrl;
+        ADDR_CTRL: value = {ctrl[31:2], cfg.single, ctrl[0]};
         ADDR_FTW: value = cfg.ftw;
         ADDR_PHASE_OFFSET: value = cfg.phase_offset;
         ADDR_DECIM: value = 32'(cfg.decim);
@@ -623,6 +632,8 @@
       logic [11:0] word_address;
       word_address = {address[11:2], 2'b00};
       if (word_address == ADDR_CTRL) begin
+        // Load SINGLE only in a write that finds ENABLE at 0
+        if (!ctrl[0]) cfg.single = data[1];
         ctrl = {31'd0, data[0]};
         return 0;
       end
