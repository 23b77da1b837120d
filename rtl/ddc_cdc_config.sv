// Enable and configuration crossing

module ddc_cdc_config (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        ctrl_enable,
  input  logic [31:0] ftw,
  input  logic [31:0] phase_offset,
  input  logic [8:0]  decim,
  input  logic [5:0]  zoom_shift,
  input  logic [3:0]  smooth_k,
  input  logic [31:0] arm_level,
  input  logic [31:0] rearm_level,
  input  logic [15:0] min_duration,
  input  logic [8:0]  post_count,
  output logic        enable,
  output logic        start,
  output logic        running,
  output logic        in_reset,
  input  logic        stream_empty,
  output logic        drained,
  output logic [31:0] cfg_ftw,
  output logic [31:0] cfg_phase_offset,
  output logic [8:0]  cfg_decim,
  output logic [5:0]  cfg_zoom_shift,
  output logic [3:0]  cfg_smooth_k,
  output logic [31:0] cfg_arm_level,
  output logic [31:0] cfg_rearm_level,
  output logic [15:0] cfg_min_duration,
  output logic [8:0]  cfg_post_count
);

  logic       enable_sync;
  logic       shadow_clk;
  logic [4:0] reset_hold;

  ddc_sync u_enable_sync (
    .clk      (clk),
    .data_in  (ctrl_enable),
    .data_out (enable_sync)
  );

  // Run only out of reset, and mark the first running cycle
  assign enable = reset_n && enable_sync;

  always_ff @(posedge clk) begin
    running <= enable;
  end

  assign start = enable && !running;

  // Hold the reset flag for 32 cycles after the reset ends. A reset of a few clk cycles would
  // otherwise fall between two pclk edges, and a waiting access must still end with an error.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_hold <= '1;
    end else if (reset_hold != '0) begin
      reset_hold <= reset_hold - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    in_reset <= !reset_n || reset_hold != '0;
  end

  // Flag a stopped data path with an empty stream for pclk
  always_ff @(posedge clk) begin
    drained <= !enable && stream_empty;
  end

  // Copy the configuration whenever the data path is stopped, reset included
  ddc_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (!enable),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    cfg_ftw          <= ftw;
    cfg_phase_offset <= phase_offset;
    cfg_decim        <= decim;
    cfg_zoom_shift   <= zoom_shift;
    cfg_smooth_k     <= smooth_k;
    cfg_arm_level    <= arm_level;
    cfg_rearm_level  <= rearm_level;
    cfg_min_duration <= min_duration;
    cfg_post_count   <= post_count;
  end

endmodule
