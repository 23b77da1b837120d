// STATE flag skew check

`timescale 1ns / 1ps

module state_skew_tb;

  localparam real PCLK_START_NS = 1.414;
  localparam real PCLK_HALF_NS = 5.0;
  localparam int RESTARTS = 300;
  localparam int APB_WAIT_LIMIT = 40;
  localparam int REPORT_LIMIT = 10;
  localparam real TIME_LIMIT_NS = 200000.0;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATE = 12'h008;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        adc_valid = 1'b0;
  logic [47:0] adc_data = '0;
  logic        out_ready = 1'b1;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic        out_valid;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic        trig_out;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic [7:0]  scan_out;

  pingtung_ddc dut (.*);

  real clk_period_ns = 0.889;
  real skew_ps = 300.0;
  real skew_ns;
  int seed = 1;
  int state;
  string phase_name = "none";

  // Counts of the present phase and of the whole run
  int restarts = 0;
  int reads = 0;
  int read_both = 0;
  int edge_both = 0;
  int split_edges = 0;
  int late_edges = 0;
  int running_rises = 0;
  int total_read_both = 0;
  int total_edge_both = 0;
  int errors = 0;
  bit checking = 1'b0;
  bit reading = 1'b0;
  bit reader_idle = 1'b1;
  logic running_seen = 1'b0;

  // Clocks, with pclk offset so that the phase of its edges against clk drifts
  initial begin
    int period_ps;
    real high_ns;
    real low_ns;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    period_ps = int'(clk_period_ns * 1000.0);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    #(PCLK_START_NS);
    forever #(PCLK_HALF_NS) pclk = !pclk;
  end

  // Delayed copies of the two flags, as a longer path from the clk side flop to the synchronizer
  logic running_late;
  logic drained_late;

  always @(dut.u_control.u_cdc_config.running) running_late <= #(skew_ns) dut.u_control.u_cdc_config.running;
  always @(dut.u_control.u_cdc_config.drained) drained_late <= #(skew_ns) dut.u_control.u_cdc_config.drained;

  // Check the synchronized flags after every pclk edge, and count the edges that caught both flags at 1 in
  // the first flops, which only the skew can give
  always @(negedge pclk) begin
    if (checking) begin
      if (dut.u_control.u_apb.u_running_sync.stage1 === 1'b1 && dut.u_control.u_apb.u_drained_sync.stage1 === 1'b1)
        split_edges++;
      if (dut.u_control.u_apb.u_running_sync.data_in !== dut.u_control.u_cdc_config.running
          || dut.u_control.u_apb.u_drained_sync.data_in !== dut.u_control.u_cdc_config.drained)
        late_edges++;
      if (dut.u_control.u_apb.state_running === 1'b1 && dut.u_control.u_apb.state_drained === 1'b1) begin
        edge_both++;
        errors++;
        if (errors <= REPORT_LIMIT) $error("state_skew: FAIL, RUNNING and DRAINED both 1 after the pclk edge at %0.3f ns (%s delayed)",
                                           $realtime - PCLK_HALF_NS, phase_name);
      end
      if (dut.u_control.u_apb.state_running === 1'b1 && running_seen === 1'b0) running_rises++;
      running_seen = dut.u_control.u_apb.state_running;
    end
  end

  // Read STATE back to back, each read starting in the cycle after the last one ended
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data,
                            output bit error);
    int waits;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    do begin
      @(negedge pclk);
      waits++;
    end while (pready !== 1'b1 && waits < APB_WAIT_LIMIT);
    if (pready !== 1'b1) begin
      errors++;
      $error("state_skew: FAIL, access to 0x%03h had no pready after %0d pclk cycles", address, waits);
    end
    read_data = prdata;
    error = pslverr;
    penable = 1'b0;
  endtask

  initial begin
    logic [31:0] data;
    bit error;
    forever begin
      wait (reading);
      reader_idle = 1'b0;
      while (reading) begin
        apb_access(1'b0, ADDR_STATE, 32'd0, data, error);
        reads++;
        if (error || data[31:3] !== 29'd0) begin
          errors++;
          $error("state_skew: FAIL, STATE read gave 0x%08h with pslverr %b", data, error);
        end else if (data[0] === 1'b1 && data[2] === 1'b1) begin
          read_both++;
          errors++;
          if (errors <= REPORT_LIMIT) $error("state_skew: FAIL, STATE reads 0x%0h at %0.3f ns, RUNNING and DRAINED both 1 (%s delayed)",
                                             data, $realtime, phase_name);
        end
      end
      psel = 1'b0;
      reader_idle = 1'b1;
    end
  end

  // Pulse rst_n 300 times with CTRL.ENABLE at 1, with one flag's path to its synchronizer longer
  task automatic restart_phase(string name);
    int wait_ps;
    int low_ps;
    phase_name = name;
    restarts = 0;
    reads = 0;
    read_both = 0;
    edge_both = 0;
    split_edges = 0;
    late_edges = 0;
    running_rises = 0;
    if (name == "drained") force dut.u_control.u_apb.u_drained_sync.data_in = drained_late;
    else force dut.u_control.u_apb.u_running_sync.data_in = running_late;
    $display("state_skew: %s delayed by %0.0f ps, %0d restarts", name, skew_ns * 1000.0, RESTARTS);
    reading = 1'b1;
    checking = 1'b1;
    for (int restart = 0; restart < RESTARTS; restart++) begin
      wait_ps = 20000 + int'($unsigned($random(state)) % 40001);
      low_ps = 4000 + int'($unsigned($random(state)) % 5001);
      #(real'(wait_ps) / 1000.0);
      rst_n = 1'b0;
      #(real'(low_ps) / 1000.0);
      rst_n = 1'b1;
      restarts++;
      if (restarts % 100 == 0) begin
        $display("state_skew: %s delayed, %0d restarts, %0d STATE reads, %0d edges between the flags, %0d reads and %0d edges with RUNNING and DRAINED both 1",
                 name, restarts, reads, split_edges, read_both, edge_both);
      end
    end
    #(100.0);
    reading = 1'b0;
    wait (reader_idle);
    checking = 1'b0;
    if (name == "drained") release dut.u_control.u_apb.u_drained_sync.data_in;
    else release dut.u_control.u_apb.u_running_sync.data_in;
    total_read_both += read_both;
    total_edge_both += edge_both;
    $display("state_skew: %s delayed: %0d restarts, RUNNING rose %0d times, %0d STATE reads, %0d pclk edges caught the flags apart, %0d reads and %0d pclk edges with RUNNING and DRAINED both 1",
             name, restarts, running_rises, reads, split_edges, read_both, edge_both);

    // The delay must have acted, and some edge must have fallen between the flags, or the phase proved nothing
    if (late_edges == 0) begin
      errors++;
      $error("state_skew: FAIL, the delayed %s never differed from its source at a pclk edge", name);
    end
    if (split_edges == 0) begin
      errors++;
      $error("state_skew: FAIL, no pclk edge fell between the two flags with %s delayed", name);
    end
    if (running_rises < RESTARTS / 10) begin
      errors++;
      $error("state_skew: FAIL, RUNNING rose only %0d times in %0d restarts", running_rises, RESTARTS);
    end
  endtask

  // Stop a run that hangs
  initial begin
    #(TIME_LIMIT_NS);
    $display("state_skew: FAIL, no end after %0.0f ns", TIME_LIMIT_NS);
    $fatal(1, "state_skew: time limit");
  end

  initial begin
    logic [31:0] data;
    bit error;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("skew_ps=%f", skew_ps));
    skew_ns = skew_ps / 1000.0;
    state = seed;
    $display("state_skew: seed %0d, clk %0.3f ns, pclk %0.1f ns, skew %0.0f ps", seed, clk_period_ns, 2.0 * PCLK_HALF_NS,
             skew_ns * 1000.0);
    if (skew_ns <= 0.0 || skew_ns >= clk_period_ns) begin
      $display("state_skew: FAIL, a skew of %0.0f ps lies outside the bound of one clk period", skew_ns * 1000.0);
      $fatal(1, "state_skew: skew");
    end

    // Leave both resets after six edges of their clocks and enable the data path, with no ADC words
    repeat (6) @(posedge pclk);
    @(negedge clk) rst_n = 1'b1;
    @(negedge pclk) presetn = 1'b1;
    repeat (3) @(negedge pclk);
    apb_access(1'b1, ADDR_CTRL, 32'd1, data, error);
    if (error) begin
      errors++;
      $error("state_skew: FAIL, the CTRL write was refused");
    end
    repeat (3) @(negedge pclk);
    apb_access(1'b0, ADDR_STATE, 32'd0, data, error);
    psel = 1'b0;
    if (data[2:0] !== 3'b001) begin
      errors++;
      $error("state_skew: FAIL, STATE reads 0x%0h after the enable, expected RUNNING alone", data);
    end
    $display("state_skew: data path enabled, STATE 0x%0h", data);

    // Restarts show a late DRAINED, reset starts a late RUNNING
    restart_phase("drained");
    restart_phase("running");

    if (errors != 0) begin
      $display("state_skew: FAIL, %0d reads and %0d pclk edges with RUNNING and DRAINED both 1, %0d errors in all",
               total_read_both, total_edge_both, errors);
    end else begin
      $display("state_skew: PASS, RUNNING and DRAINED never both 1 in %0d restarts with either flag %0.0f ps late",
               2 * RESTARTS, skew_ns * 1000.0);
    end
    $finish;
  end

endmodule
