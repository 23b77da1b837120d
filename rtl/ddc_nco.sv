// Block-parallel NCO

module ddc_nco #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic                    enable,
  input  logic                    start,
  input  logic                    in_valid,
  input  logic [LANES*12-1:0]     in_data,
  input  logic [31:0]             cfg_ftw,
  input  logic [31:0]             cfg_phase_offset,
  output logic                    out_valid,
  output logic [LANES*12-1:0]     out_data,
  output logic [LANES-1:0][10:0]  out_sine,
  output logic [LANES-1:0]        out_sine_negative,
  output logic [LANES-1:0][10:0]  out_cosine,
  output logic [LANES-1:0]        out_cosine_negative
);

  logic clear;
  assign clear = !reset_n || !enable;

  // Stage valids
  logic accept;
  logic input_valid;
  logic index_valid;
  assign accept = in_valid && !clear;

  always_ff @(posedge clk) begin
    if (clear) begin
      input_valid <= 1'b0;
      index_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      input_valid <= accept;
      index_valid <= input_valid;
      out_valid <= index_valid;
    end
  end

  // Lane offsets and step from the configuration
  // The shadows are stable from the first enabled cycle, which is the start
  // cycle, so the copies load while cleared and once more at start. The
  // accumulator steps by 4 * FTW, so phase bits 1 and 0 never carry and are
  // not kept.
  logic config_clock;
  logic [29:0] step;
  logic [LANES-1:0][29:0] lane_offset;

  ddc_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (clear || start),
    .test_enable (scan_en),
    .gated_clk   (config_clock)
  );

  always_ff @(posedge config_clock) begin
    step <= cfg_ftw[29:0];
    for (int lane = 0; lane < LANES; lane++) begin
      lane_offset[lane] <= 30'((cfg_phase_offset + 32'(lane) * cfg_ftw) >> 2);
    end
  end

  // Input register
  logic input_clock;
  logic [LANES*12-1:0] input_data;

  ddc_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (in_valid || clear),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_data <= in_data;
  end

  // Phase accumulator and lane phases
  // Only the accumulate closes in one cycle; each lane adds its offset to the
  // accumulator value of the word in the input register.
  logic phase_clock;
  logic [29:0] accumulator;
  logic [LANES*12-1:0] index_data;
  logic [LANES-1:0][9:0] phase_index;

  ddc_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (input_valid || clear),
    .test_enable (scan_en),
    .gated_clk   (phase_clock)
  );

  always_ff @(posedge phase_clock) begin
    if (clear) begin
      accumulator <= '0;
    end else begin
      accumulator <= accumulator + step;
    end
  end

  always_ff @(posedge phase_clock) begin
    index_data <= input_data;
    for (int lane = 0; lane < LANES; lane++) begin
      phase_index[lane] <= 10'((accumulator + lane_offset[lane]) >> 20);
    end
  end

  // Table read with quadrant mapping
  logic table_clock;
  logic [LANES-1:0][10:0] sine_value;
  logic [LANES-1:0][10:0] cosine_value;

  ddc_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (index_valid || clear),
    .test_enable (scan_en),
    .gated_clk   (table_clock)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0] quadrant;
    logic [7:0] address;
    assign quadrant = phase_index[lane][9:8];
    assign address = phase_index[lane][7:0];

    ddc_sine_table u_table (
      .sine_address   (quadrant[0] ? ~address : address),
      .cosine_address (quadrant[0] ? address : ~address),
      .sine_value     (sine_value[lane]),
      .cosine_value   (cosine_value[lane])
    );

    always_ff @(posedge table_clock) begin
      out_sine[lane] <= sine_value[lane];
      out_cosine[lane] <= cosine_value[lane];
      out_sine_negative[lane] <= quadrant[1];
      out_cosine_negative[lane] <= quadrant[1] ^ quadrant[0];
    end
  end

  always_ff @(posedge table_clock) begin
    out_data <= index_data;
  end

endmodule
