--- a/tb/pingtung_ddc_tb.sv
+++ b/tb/pingtung_ddc_tb.sv
@@ -42,6 +42,7 @@
     sample_t sample;
     longint block_end;
     bit fire;
+    bit pulse;
   } pending_t;
 
   virtual pingtung_ddc_pins pins;
@@ -80,6 +81,13 @@
   longint trig_seen = 0;
   bit trig_before = 1'b0;
 
+  // Firings and pulses for the single-shot checks
+  longint fires_arrived = 0;
+  longint first_fire_trig = -1;
+  longint first_trig_cycle = -1;
+  longint pulse_base = 0;
+  longint fire_base = 0;
+
   // Output accounting
   longint delivered = 0;
   longint first_taken = -1;
@@ -281,6 +289,7 @@
         item.sample = result.sample;
         item.block_end = cycle;
         item.fire = result.fire;
+        item.pulse = result.pulse;
         pending.push_back(item);
       end
     end
@@ -308,6 +317,10 @@
     if (arriving) begin
       item = pending.pop_front();
       if (item.fire) begin
+        fires_arrived++;
+        if (first_fire_trig < 0) first_fire_trig = cycle + 6;
+      end
+      if (item.pulse) begin
         trig_expected.push_back(cycle + 6);
         last_fire_zoom_edge = cycle - 1;
       end
@@ -358,6 +371,7 @@
     // Measure the trigger delay from the zoom output register
     if (pins.trig_out === 1'b1 && !trig_before && check) begin
       trig_seen++;
+      if (first_trig_cycle < 0) first_trig_cycle = cycle;
       if (trig_latency_seen < 0 && last_fire_zoom_edge >= 0) trig_latency_seen = cycle - last_fire_zoom_edge;
     end
     trig_before = (pins.trig_out === 1'b1);
@@ -691,14 +705,14 @@
     load_coefficients(0, decim, taps);
   endtask
 
-  task enable_path();
+  task enable_path(bit single = 1'b0);
     for (int word = 0; word < regs.cfg.decim; word++) begin
       if (!model.coef_known[word]) fail($sformatf("bench: coefficient word %0d not loaded", word));
     end
     idle_noise = 1'b0;
     adc_play = 1'b0;
     wait_cycles(8);
-    register_write(ADDR_CTRL, 32'd1);
+    register_write(ADDR_CTRL, {30'd0, single, 1'b1});
     wait_state(1'b1, 1'b0);
     model.cfg = regs.cfg;
     model.start();
@@ -2427,6 +2441,296 @@
     disable_path();
   endtask
 
+  //--------------------------------------------------------------------------
+  // Steady power between ARM_LEVEL and REARM_LEVEL at D = 2 and MIN_DURATION 0, so that every second
+  // output fires and firings come four cycles apart
+  task closest_firings(int quiet_words, int steady_words, int post_count);
+    config_t settings;
+    ddc_model probe;
+    word_result_t result;
+    logic [19:0] taps[];
+    longint unsigned steady;
+    int fires;
+
+    settings = default_config();
+    settings.decim = 2;
+    settings.zoom_shift = 16;
+    settings.smooth_k = 0;
+    settings.min_duration = 0;
+    settings.post_count = post_count;
+    taps = new[2 * macs];
+    foreach (taps[index]) taps[index] = 0;
+    taps[macs] = 20'h10000;
+    load_coefficients(0, 2, taps);
+
+    // Place the thresholds around the steady power of a constant input
+    probe = new_probe(settings);
+    for (int word = 0; word < 200; word++) result = probe.push_word({4{clamp12(300)}});
+    steady = result.power;
+    settings.arm_level = 32'(steady / 2);
+    settings.rearm_level = 32'(steady * 2);
+
+    // Quiet, then the level with a little noise
+    stimulus.delete();
+    add_constant(quiet_words, 0);
+    for (int word = 0; word < steady_words; word++) begin
+      logic [47:0] packed_word;
+      for (int lane = 0; lane < 4; lane++) packed_word[12*lane +: 12] = clamp12(300 + rng.range(-30, 30));
+      stimulus.push_back(packed_word);
+    end
+    fires = count_fires(settings);
+    if (fires < steady_words / 5) fail($sformatf("bench: %0d steady words fire only %0d times", steady_words, fires));
+    progress($sformatf("steady power %0d, ARM_LEVEL %0d, REARM_LEVEL %0d, %0d firings", steady, settings.arm_level,
+                       settings.rearm_level, fires));
+    configure(settings);
+  endtask
+
+  // Count pulses and firings from here on
+  function void mark_pulses();
+    pulse_base = trig_seen;
+    fire_base = fires_arrived;
+    first_fire_trig = -1;
+    first_trig_cycle = -1;
+    last_fire_zoom_edge = -1;
+    trig_latency_seen = -1;
+  endfunction
+
+  // Check for one pulse, at the first firing, with SINGLE set, and for a pulse at every firing without it
+  function void check_pulses(bit single, string what);
+    longint pulses;
+    longint fires;
+    pulses = trig_seen - pulse_base;
+    fires = fires_arrived - fire_base;
+    progress($sformatf("%s: %0d firings, %0d trig_out pulses", what, fires, pulses));
+    if (fires < 4) fail($sformatf("bench: %s gives only %0d firings", what, fires));
+    if (single) begin
+      if (pulses != 1) fail($sformatf("%s: %0d trig_out pulses from %0d firings with SINGLE at 1, expected 1", what, pulses, fires));
+      if (first_trig_cycle != first_fire_trig)
+        fail($sformatf("%s: first trig_out pulse at cycle %0d, the first firing's pulse is due at cycle %0d", what, first_trig_cycle, first_fire_trig));
+    end else if (pulses != fires) begin
+      fail($sformatf("%s: %0d trig_out pulses from %0d firings with SINGLE at 0", what, pulses, fires));
+    end
+  endfunction
+
+  task start_play();
+    stimulus_next = 0;
+    gap_percent = 0;
+    ready_percent = 100;
+    adc_play = 1'b1;
+  endtask
+
+  task wait_fires(longint count, string what);
+    longint start;
+    start = cycle;
+    while (fires_arrived - fire_base < count) begin
+      @(negedge pins.clk);
+      if (cycle - start > 20000) begin
+        fail($sformatf("bench: fewer than %0d firings %s", count, what));
+        break;
+      end
+    end
+  endtask
+
+  //--------------------------------------------------------------------------
+  task test_single_shot();
+    logic [11:0] status_registers[3] = '{ADDR_STATUS, ADDR_RECORD_COUNT, ADDR_TRIG_INDEX};
+    logic [31:0] single_reads[3];
+    logic [31:0] single_entries[8];
+    logic [31:0] data;
+    bit error;
+    bit single;
+    int entry;
+    string what;
+
+    closest_firings(60, 300, 12);
+
+    // Run with SINGLE at 1 and then at 0, each set with ENABLE in one write
+    for (int pass = 0; pass < 2; pass++) begin
+      single = (pass == 0);
+      what = $sformatf("firings four cycles apart, SINGLE %0d", single);
+      enable_path(single);
+      register_check(ADDR_CTRL);
+      mark_pulses();
+      progress(what);
+      play(0, 100);
+      check_accounting(what);
+      check_pulses(single, what);
+      if (single && trig_latency_seen != 7) fail($sformatf("%s: trigger delay %0d cycles", what, trig_latency_seen));
+
+      // Check STATUS, RECORD_COUNT, TRIG_INDEX and the entries around the trigger entry, which SINGLE must not change
+      check_status();
+      foreach (status_registers[index]) begin
+        register_read(status_registers[index], data, error);
+        if (single) single_reads[index] = data;
+        else if (data !== single_reads[index]) fail($sformatf("APB read 0x%03h: 0x%08h with SINGLE at 0, 0x%08h with SINGLE at 1",
+                                                              status_registers[index], data, single_reads[index]));
+      end
+      for (int offset = 0; offset < 8; offset++) begin
+        entry = (model.trig_index + offset - 3 + RECORD_ENTRIES) % RECORD_ENTRIES;
+        register_write(ADDR_RECORD_INDEX, 32'(entry));
+        register_read(ADDR_RECORD_IQ, data, error);
+        register_check(ADDR_RECORD_P);
+        if (single) single_entries[offset] = data;
+        else if (data !== single_entries[offset]) fail($sformatf("record entry %0d: 0x%08h with SINGLE at 0, 0x%08h with SINGLE at 1",
+                                                                 entry, data, single_entries[offset]));
+      end
+      disable_path();
+      register_check(ADDR_CTRL);
+    end
+  endtask
+
+  //--------------------------------------------------------------------------
+  task test_single_control();
+    closest_firings(60, 200, 20);
+
+    // A write of 3 over 1 while running leaves SINGLE at 0
+    progress("CTRL write of 3 over 1 while running");
+    enable_path(1'b0);
+    register_check(ADDR_CTRL);
+    mark_pulses();
+    start_play();
+    register_write(ADDR_CTRL, 32'd3);
+    register_check(ADDR_CTRL);
+    drain();
+    check_accounting("SINGLE written while running");
+    check_pulses(1'b0, "SINGLE written while running");
+    check_status();
+    disable_path();
+    register_check(ADDR_CTRL);
+
+    // Set and clear SINGLE while stopped, then set it with ENABLE in one write
+    progress("SINGLE changed while stopped");
+    register_write(ADDR_CTRL, 32'd2);
+    register_check(ADDR_CTRL);
+    register_write(ADDR_CTRL, 32'hFFFF_FFFC);
+    register_check(ADDR_CTRL);
+    register_write(ADDR_CTRL, 32'hFFFF_FFFE);
+    register_check(ADDR_CTRL);
+
+    // Check that writes to other addresses leave SINGLE, whatever their bit 1
+    register_write(ADDR_RECORD_INDEX, 32'd0);
+    register_write(ADDR_COEF_INDEX, 32'd0);
+    register_write(ADDR_STATUS, 32'd0);
+    register_write(12'h00C, 32'd0);
+    register_check(ADDR_CTRL);
+    register_write(ADDR_CTRL, 32'd0);
+    register_check(ADDR_CTRL);
+    register_write(ADDR_RECORD_INDEX, 32'd2);
+    register_write(ADDR_COEF_INDEX, 32'd2);
+    register_write(ADDR_STATUS, 32'hFFFF_FFFF);
+    register_write(12'h00C, 32'hFFFF_FFFF);
+    register_check(ADDR_CTRL);
+    enable_path(1'b1);
+    register_check(ADDR_CTRL);
+
+    // A write of 1 over 3 while running leaves SINGLE at 1
+    mark_pulses();
+    start_play();
+    register_write(ADDR_CTRL, 32'd1);
+    register_check(ADDR_CTRL);
+    drain();
+    check_accounting("SINGLE cleared while running");
+    check_pulses(1'b1, "SINGLE cleared while running");
+    check_status();
+
+    // The write that stops the path keeps SINGLE, and an enable with bit 1 clear loads 0
+    disable_path();
+    register_check(ADDR_CTRL);
+    progress("enable with bit 1 clear after a single-shot run");
+    enable_path(1'b0);
+    register_check(ADDR_CTRL);
+    mark_pulses();
+    play(0, 100);
+    check_accounting("enable over a set SINGLE");
+    check_pulses(1'b0, "enable over a set SINGLE");
+    check_status();
+    disable_path();
+  endtask
+
+  //--------------------------------------------------------------------------
+  task test_single_reset();
+    closest_firings(60, 700, 8);
+
+    // rst_n alone in mid-run with SINGLE set, then a CTRL write of 1 in the first pclk cycle after it
+    progress("rst_n alone in a single-shot run");
+    enable_path(1'b1);
+    mark_pulses();
+    start_play();
+    wait_fires(6, "before the core reset");
+    check_pulses(1'b1, "single-shot run before rst_n");
+    pulse_core_reset(6);
+    mark_pulses();
+    register_write(ADDR_CTRL, 32'd1);
+    register_check(ADDR_CTRL);
+    wait_fires(6, "after the core reset");
+    check_pulses(1'b1, "single-shot run restarted by rst_n");
+
+    // A CTRL write of 1 while rst_n is low, when the clk side copies the configuration
+    progress("CTRL write during a long rst_n in a single-shot run");
+    fork
+      pulse_core_reset(60);
+      begin
+        wait_cycles(2);
+        register_write(ADDR_CTRL, 32'd1);
+      end
+    join
+    mark_pulses();
+    register_check(ADDR_CTRL);
+    drain();
+    check_pulses(1'b1, "single-shot run after a CTRL write during rst_n");
+    check_accounting("single-shot run after two core resets");
+    check_status();
+    disable_path();
+    register_check(ADDR_CTRL);
+
+    // The same with SINGLE at 0 and writes of 3
+    progress("rst_n alone with SINGLE at 0");
+    enable_path(1'b0);
+    mark_pulses();
+    start_play();
+    wait_fires(6, "before the core reset");
+    pulse_core_reset(6);
+    mark_pulses();
+    register_write(ADDR_CTRL, 32'd3);
+    register_check(ADDR_CTRL);
+    wait_fires(6, "after the core reset");
+    fork
+      pulse_core_reset(60);
+      begin
+        wait_cycles(2);
+        register_write(ADDR_CTRL, 32'd3);
+      end
+    join
+    mark_pulses();
+    register_check(ADDR_CTRL);
+    drain();
+    check_pulses(1'b0, "run after a CTRL write during rst_n");
+    check_accounting("run after two core resets");
+    check_status();
+    disable_path();
+
+    // presetn alone clears SINGLE, in mid-run and while stopped
+    progress("presetn alone in a single-shot run");
+    enable_path(1'b1);
+    mark_pulses();
+    start_play();
+    wait_fires(4, "before the APB reset");
+    pulse_apb_reset(5);
+    register_check(ADDR_CTRL);
+    wait_state(1'b0, 1'b0);
+    if (!stopped) path_stopped();
+    clk_running = 1'b0;
+    adc_play = 1'b0;
+    idle_noise = 1'b1;
+    if (trig_seen - pulse_base != 1) fail($sformatf("%0d trig_out pulses in a single-shot run stopped by presetn", trig_seen - pulse_base));
+    progress("presetn alone with SINGLE set while stopped");
+    register_write(ADDR_CTRL, 32'd2);
+    register_check(ADDR_CTRL);
+    pulse_apb_reset(4);
+    register_check(ADDR_CTRL);
+    stop_window = 1'b0;
+  endtask
+
   function new(virtual pingtung_ddc_pins bench_pins);
     pins = bench_pins;
   endfunction
@@ -2493,6 +2797,11 @@
     last_fire_zoom_edge = -1;
     trig_latency_seen = -1;
     trig_seen = 0;
+    fires_arrived = 0;
+    first_fire_trig = -1;
+    first_trig_cycle = -1;
+    pulse_base = 0;
+    fire_base = 0;
     delivered = 0;
     first_taken = -1;
     last_taken = -1;
@@ -2535,6 +2844,9 @@
       "trigger_entry": test_trigger_entry();
       "reset_read": test_reset_read();
       "stream_disable": test_stream_disable();
+      "single_shot": test_single_shot();
+      "single_control": test_single_control();
+      "single_reset": test_single_reset();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
