--- a/rtl/ddc_cdc_config.sv
+++ b/rtl/ddc_cdc_config.sv
@@ -5,6 +5,7 @@
   input  logic        reset_n,
   input  logic        scan_en,
   input  logic        ctrl_enable,
+  input  logic        ctrl_single,
   input  logic [31:0] ftw,
   input  logic [31:0] phase_offset,
   input  logic [8:0]  decim,
@@ -28,7 +29,8 @@
   output logic [31:0] cfg_arm_level,
   output logic [31:0] cfg_rearm_level,
   output logic [15:0] cfg_min_duration,
-  output logic [8:0]  cfg_post_count
+  output logic [8:0]  cfg_post_count,
+  output logic        cfg_single
 );
 
   logic       enable_sync;
@@ -87,6 +89,7 @@
     cfg_rearm_level  <= rearm_level;
     cfg_min_duration <= min_duration;
     cfg_post_count   <= post_count;
+    cfg_single       <= ctrl_single;
   end
 
 endmodule
--- a/rtl/ddc_control.sv
+++ b/rtl/ddc_control.sv
@@ -30,6 +30,7 @@
   output logic [31:0]                 cfg_rearm_level,
   output logic [15:0]                 cfg_min_duration,
   output logic [8:0]                  cfg_post_count,
+  output logic                        cfg_single,
   output logic                        coef_request,
   output logic                        coef_write,
   output logic [7:0]                  coef_index,
@@ -62,6 +63,7 @@
   logic                      load_record_p;
   logic [31:0]               register_data;
   logic                      ctrl_enable;
+  logic                      ctrl_single;
   logic                      state_running;
   logic                      state_core_reset;
   logic                      running;
@@ -159,6 +161,7 @@
     .read_word          (access_word),
     .read_data          (register_data),
     .ctrl_enable        (ctrl_enable),
+    .ctrl_single        (ctrl_single),
     .ftw                (ftw),
     .phase_offset       (phase_offset),
     .decim              (decim),
@@ -179,6 +182,7 @@
     .reset_n          (reset_n),
     .scan_en          (scan_en),
     .ctrl_enable      (ctrl_enable),
+    .ctrl_single      (ctrl_single),
     .ftw              (ftw),
     .phase_offset     (phase_offset),
     .decim            (decim),
@@ -202,7 +206,8 @@
     .cfg_arm_level    (cfg_arm_level),
     .cfg_rearm_level  (cfg_rearm_level),
     .cfg_min_duration (cfg_min_duration),
-    .cfg_post_count   (cfg_post_count)
+    .cfg_post_count   (cfg_post_count),
+    .cfg_single       (cfg_single)
   );
 
   ddc_access #(
--- a/rtl/ddc_regs.sv
+++ b/rtl/ddc_regs.sv
@@ -21,6 +21,7 @@
   input  logic [9:0]                  read_word,
   output logic [31:0]                 read_data,
   output logic                        ctrl_enable,
+  output logic                        ctrl_single,
   output logic [31:0]                 ftw,
   output logic [31:0]                 phase_offset,
   output logic [8:0]                  decim,
@@ -52,6 +53,16 @@
     end
   end
 
+  // Load the single-shot bit only while the data path is stopped, so that it never changes inside the clk side's
+  // last copy before a run
+  always_ff @(posedge pclk) begin
+    if (!reset_n) begin
+      ctrl_single <= 1'b0;
+    end else if (write_to(WORD_CTRL) && !ctrl_enable) begin
+      ctrl_single <= write_data[1];
+    end
+  end
+
   // Configuration
   ddc_regs_field #(.WIDTH(32)) u_ftw (
     .clk        (pclk),
@@ -197,7 +208,7 @@
     read_data = '0;
     case (read_word)
       WORD_ID:           read_data = {ID_PREFIX, 8'(MACS_PER_RAIL)};
-      WORD_CTRL:         read_data[0] = ctrl_enable;
+      WORD_CTRL:         read_data[1:0] = {ctrl_single, ctrl_enable};
       WORD_STATE:        read_data[2:0] = {state_drained, state_core_reset, state_running};
       WORD_FTW:          read_data = ftw;
       WORD_PHASE_OFFSET: read_data = phase_offset;
--- a/rtl/pingtung_ddc.sv
+++ b/rtl/pingtung_ddc.sv
@@ -41,6 +41,7 @@
   logic [31:0]         cfg_rearm_level;
   logic [15:0]         cfg_min_duration;
   logic [8:0]          cfg_post_count;
+  logic                cfg_single;
 
   logic                coef_request;
   logic                coef_write;
@@ -109,6 +110,7 @@
     .cfg_rearm_level  (cfg_rearm_level),
     .cfg_min_duration (cfg_min_duration),
     .cfg_post_count   (cfg_post_count),
+    .cfg_single       (cfg_single),
     .coef_request     (coef_request),
     .coef_write       (coef_write),
     .coef_index       (coef_index),
@@ -251,12 +253,14 @@
   );
 
   // Carry the trigger to the west pin: transport at cycle 6, port register at cycle 7
+  // In a single-shot run, hold every firing after the first. The record sets triggered from the trigger
+  // register, so the flag is still 0 when the first firing reaches the gate.
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       trigger_transport <= 1'b0;
       trig_out          <= 1'b0;
     end else begin
-      trigger_transport <= trigger;
+      trigger_transport <= trigger && !(cfg_single && triggered);
       trig_out          <= trigger_transport;
     end
   end
