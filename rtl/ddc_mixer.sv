// Real-by-complex mixers

module ddc_mixer #(
  parameter int LANES = 4
) (
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,
  input  logic                         enable,
  input  logic                         in_valid,
  input  logic [LANES*12-1:0]          in_data,
  input  logic [LANES-1:0][10:0]       in_sine,
  input  logic [LANES-1:0]             in_sine_negative,
  input  logic [LANES-1:0][10:0]       in_cosine,
  input  logic [LANES-1:0]             in_cosine_negative,
  output logic                         out_valid,
  output logic [1:0][LANES-1:0][15:0]  out_data
);

  localparam int WIDTH = 23;

  // Partial product rows: row j spans bits j to j + 11, and the correction row
  // holds the complement of the magnitude above a constant top bit
  function automatic logic [11:0][WIDTH-1:0] row_variable();
    logic [11:0][WIDTH-1:0] variable;
    for (int row = 0; row < 11; row++) begin
      variable[row] = WIDTH'(12'hFFF) << row;
    end
    variable[11] = {1'b0, 11'h7FF, 11'b0};
    return variable;
  endfunction

  localparam logic [11:0][WIDTH-1:0] ROW_VARIABLE = row_variable();
  localparam logic [11:0][WIDTH-1:0] ROW_CONSTANT = {{1'b1, 22'b0}, {11{WIDTH'(0)}}};

  logic clear;
  assign clear = !reset_n || !enable;

  // Stage valids
  logic product_valid;

  always_ff @(posedge clk) begin
    if (clear) begin
      product_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
      out_valid <= product_valid;
    end
  end

  // Stage clocks
  logic product_clock;
  logic round_clock;

  ddc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (in_valid || clear),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  ddc_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (product_valid || clear),
    .test_enable (scan_en),
    .gated_clk   (round_clock)
  );

  // Rail 0 is I = x * cos, rail 1 is Q = -x * sin
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [11:0] sample;
    logic [11:0] offset_sample;
    assign sample = in_data[12 * lane +: 12];

    // Flip the sign bit so that x = offset_sample - 2048 and every row is unsigned
    assign offset_sample = {~sample[11], sample[10:0]};

    for (genvar rail = 0; rail < 2; rail++) begin : g_rail
      logic [10:0] magnitude;
      logic negative;
      logic [11:0][WIDTH-1:0] rows;

      if (rail == 0) begin : g_i
        assign magnitude = in_cosine[lane];
        assign negative = in_cosine_negative[lane];
      end else begin : g_q
        assign magnitude = in_sine[lane];
        assign negative = !in_sine_negative[lane];
      end

      // Build the partial product rows of offset_sample * magnitude
      for (genvar row = 0; row < 11; row++) begin : g_row
        assign rows[row] = magnitude[row] ? WIDTH'(offset_sample) << row : '0;
      end

      // Subtract 2048 * magnitude as its complement; the missing +2048 is in the rounding constant
      assign rows[11] = {1'b1, ~magnitude, 11'b0};

      // Reduce the rows to a product in carry-save form
      logic [WIDTH-1:0] product_sum;
      logic [WIDTH-1:0] product_carry;
      logic product_negative;

      ddc_front_compressor_tree #(
        .OPERANDS (12),
        .WIDTH    (WIDTH),
        .VARIABLE (ROW_VARIABLE),
        .CONSTANT (ROW_CONSTANT)
      ) u_tree (
        .clk      (product_clock),
        .operands (rows),
        .sum      (product_sum),
        .carry    (product_carry)
      );

      always_ff @(posedge product_clock) begin
        product_negative <= negative;
      end

      // Negate and round in one add
      // The product is sum + carry + 2048, and its negation is
      // ~sum + ~carry + 2 - 2048; either gets 64 for the rounding.
      logic [WIDTH-1:0] flipped_sum;
      logic [WIDTH-1:0] flipped_carry;
      logic [WIDTH-1:0] constant;
      logic [WIDTH-1:0] rounded_sum;
      logic [WIDTH-1:0] rounded_carry;
      logic [15:0] rounded;

      assign flipped_sum = product_sum ^ {WIDTH{product_negative}};
      assign flipped_carry = product_carry ^ {WIDTH{product_negative}};
      assign constant = product_negative ? WIDTH'(66 - 2048) : WIDTH'(64 + 2048);
      assign rounded_sum = flipped_sum ^ flipped_carry ^ constant;
      assign rounded_carry = ((flipped_sum & flipped_carry) | (flipped_sum & constant) | (flipped_carry & constant)) << 1;
      assign rounded = 16'((rounded_sum + rounded_carry) >> 7);

      // The product magnitude stays below 2^22, so the result never saturates
      always_ff @(posedge round_clock) begin
        out_data[rail][lane] <= rounded;
      end
    end
  end

endmodule
