// Zoom adder tree and output rounding

module ddc_zoom_tree #(
  parameter int MACS = 4
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               clear,
  input  logic [5:0]         shift,
  input  logic               partial_valid,
  input  logic [48*MACS-1:0] partial_i,
  input  logic [48*MACS-1:0] partial_q,
  output logic               out_valid,
  output logic [15:0]        out_i,
  output logic [15:0]        out_q
);

  localparam int WIDTH = 49;
  localparam int ROWS = MACS + 1;

  // Take a local copy of the static shift, then decode it into registers: the rounding row, the bits
  // that must equal the sign after the shift, and one shift copy per rail
  logic [5:0]       shift_copy;
  logic [WIDTH-1:0] half;
  logic [WIDTH-1:0] upper;
  logic             beyond;
  logic [5:0]       shift_i, shift_q;

  always_ff @(posedge clk) begin
    shift_copy <= shift;
    for (int b = 0; b < WIDTH; b++) begin
      half[b] <= 7'(shift_copy) == 7'(b + 1);
      upper[b] <= 7'(b) >= 7'(shift_copy) + 7'd15;
    end
    beyond <= shift_copy >= 6'd48;
    shift_i <= shift_copy;
    shift_q <= shift_copy;
  end

  logic [ROWS*WIDTH-1:0] rows_i, rows_q;

  for (genvar m = 0; m < MACS; m++) begin : row
    assign rows_i[m*WIDTH +: WIDTH] = {partial_i[48*m+47], partial_i[48*m +: 48]};
    assign rows_q[m*WIDTH +: WIDTH] = {partial_q[48*m+47], partial_q[48*m +: 48]};
  end

  assign rows_i[MACS*WIDTH +: WIDTH] = half;
  assign rows_q[MACS*WIDTH +: WIDTH] = half;

  // Pipeline the valid
  logic valid_9, valid_10, valid_11;

  always_ff @(posedge clk) begin
    if (clear) begin
      valid_9 <= 1'b0;
      valid_10 <= 1'b0;
      valid_11 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_9 <= partial_valid;
      valid_10 <= valid_9;
      valid_11 <= valid_10;
      out_valid <= valid_11;
    end
  end

  logic clock_9, clock_10, clock_11, clock_12;

  ddc_clock_gate u_gate_9  (.clk(clk), .enable(partial_valid),     .test_enable(scan_en), .gated_clk(clock_9));
  ddc_clock_gate u_gate_10 (.clk(clk), .enable(valid_9),           .test_enable(scan_en), .gated_clk(clock_10));
  ddc_clock_gate u_gate_11 (.clk(clk), .enable(valid_10),          .test_enable(scan_en), .gated_clk(clock_11));
  ddc_clock_gate u_gate_12 (.clk(clk), .enable(valid_11 || clear), .test_enable(scan_en), .gated_clk(clock_12));

  // Stage 9: compress the partial sums
  logic [WIDTH-1:0] sum_i, carry_i, sum_q, carry_q;
  logic [WIDTH-1:0] sum_i_9, carry_i_9, sum_q_9, carry_q_9;

  ddc_zoom_compressor #(.ROWS(ROWS), .WIDTH(WIDTH)) u_compressor_i (.rows(rows_i), .sum(sum_i), .carry(carry_i));
  ddc_zoom_compressor #(.ROWS(ROWS), .WIDTH(WIDTH)) u_compressor_q (.rows(rows_q), .sum(sum_q), .carry(carry_q));

  always_ff @(posedge clock_9) begin
    sum_i_9 <= sum_i;
    carry_i_9 <= carry_i;
    sum_q_9 <= sum_q;
    carry_q_9 <= carry_q;
  end

  // Stage 10: carry-propagate add
  logic [WIDTH-1:0] total_i_10, total_q_10;

  always_ff @(posedge clock_10) begin
    total_i_10 <= sum_i_9 + carry_i_9;
    total_q_10 <= sum_q_9 + carry_q_9;
  end

  // Stage 11: shift out the output window and flag overflow. Any shift of 48 or more rounds every
  // 48-bit sum to zero.
  logic [15:0] window_i_11, window_q_11;
  logic        high_i_11, high_q_11, low_i_11, low_q_11;

  always_ff @(posedge clock_11) begin
    if (beyond) begin
      window_i_11 <= '0;
      window_q_11 <= '0;
      high_i_11 <= 1'b0;
      high_q_11 <= 1'b0;
      low_i_11 <= 1'b0;
      low_q_11 <= 1'b0;
    end else begin
      window_i_11 <= 16'($signed(total_i_10) >>> shift_i);
      window_q_11 <= 16'($signed(total_q_10) >>> shift_q);
      high_i_11 <= !total_i_10[WIDTH-1] && |(total_i_10 & upper);
      high_q_11 <= !total_q_10[WIDTH-1] && |(total_q_10 & upper);
      low_i_11 <= total_i_10[WIDTH-1] && !(&(total_i_10 | ~upper));
      low_q_11 <= total_q_10[WIDTH-1] && !(&(total_q_10 | ~upper));
    end
  end

  // Stage 12: saturate into the output register
  always_ff @(posedge clock_12) begin
    if (clear) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_i <= high_i_11 ? 16'h7fff : (low_i_11 ? 16'h8000 : window_i_11);
      out_q <= high_q_11 ? 16'h7fff : (low_q_11 ? 16'h8000 : window_q_11);
    end
  end

endmodule
