// Polyphase halfband decimator

module ddc_halfband #(
  parameter int LANES = 4,
  parameter int TAPS = 11,
  parameter logic [TAPS-1:0][17:0] COEFFICIENTS = '0
) (
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           scan_en,
  input  logic                           enable,
  input  logic                           in_valid,
  input  logic [1:0][LANES-1:0][15:0]    in_data,
  output logic                           out_valid,
  output logic [1:0][LANES/2-1:0][15:0]  out_data
);

  localparam int OUTPUTS = LANES / 2;
  localparam int CENTRE = (TAPS - 1) / 2;
  localparam int PAIRS = (CENTRE + 1) / 2;
  localparam int DIGITS = 19;
  localparam int SHIFT = 17;

  // Tap positions
  // Output o of word t takes tap j from sample LANES*t + 2o + 1 - j, which is
  // lane lane_of(o, j) of the word word_delay(o, j) words back.
  function automatic int word_delay(int output_index, int tap);
    int offset;
    offset = 2 * output_index + 1 - tap;
    return offset >= 0 ? 0 : (LANES - 1 - offset) / LANES;
  endfunction

  function automatic int lane_of(int output_index, int tap);
    return 2 * output_index + 1 - tap + LANES * word_delay(output_index, tap);
  endfunction

  // Taps at an odd distance from the centre, and the centre, are the only nonzero ones
  function automatic int history_depth(int lane);
    int depth;
    depth = 0;
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        if ((tap == CENTRE || (tap - CENTRE) % 2 != 0) && lane_of(output_index, tap) == lane) begin
          if (word_delay(output_index, tap) > depth) depth = word_delay(output_index, tap);
        end
      end
    end
    return depth;
  endfunction

  // Canonical signed digits of the pair coefficients
  function automatic int coefficient(int pair);
    logic signed [17:0] value;
    value = COEFFICIENTS[2 * pair];
    return int'(value);
  endfunction

  function automatic int digit(int pair, int position);
    int remaining;
    int current;
    remaining = coefficient(pair);
    current = 0;
    for (int index = 0; index <= position; index++) begin
      current = (remaining & 1) != 0 ? 2 - (remaining & 3) : 0;
      remaining = (remaining - current) >>> 1;
    end
    return current;
  endfunction

  function automatic int term_count();
    int count;
    count = 0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      for (int position = 0; position < DIGITS; position++) begin
        if (digit(pair, position) != 0) count++;
      end
    end
    return count;
  endfunction

  // Pair and digit position of term number `term`, as pair * DIGITS + position
  function automatic int term_place(int term);
    int count;
    int place;
    count = 0;
    place = 0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      for (int position = 0; position < DIGITS; position++) begin
        if (digit(pair, position) != 0) begin
          if (count == term) place = pair * DIGITS + position;
          count++;
        end
      end
    end
    return place;
  endfunction

  // Sum width that holds every output before rounding and saturation
  function automatic int sum_width();
    longint bound;
    int width;
    bound = 0;
    for (int tap = 0; tap < TAPS; tap++) begin
      logic signed [17:0] value;
      value = COEFFICIENTS[tap];
      bound += value < 0 ? -longint'(value) : longint'(value);
    end
    bound = bound * 32768 + (64'sd1 << (SHIFT - 1));
    width = 1;
    while ((64'sd1 << (width - 1)) <= bound) width++;
    return width;
  endfunction

  localparam int TERMS = term_count();
  localparam int OPERANDS = TERMS + 2;
  localparam int WIDTH = sum_width();

  // Constant operand
  // Every pair sum and centre sample enters the tree with its sign bit
  // flipped, which adds 2^16 and 2^15 before the shift. The constant takes
  // those back, adds the rounding half, and adds the +1 of each negated term.
  function automatic logic [WIDTH-1:0] sum_constant();
    longint total;
    total = 64'sd1 << (SHIFT - 1);
    total -= 64'sd1 << 31;
    for (int term = 0; term < TERMS; term++) begin
      int pair;
      int position;
      pair = term_place(term) / DIGITS;
      position = term_place(term) % DIGITS;
      total -= 64'sd1 << (16 + position);
      if (digit(pair, position) < 0) total += 64'sd1 << position;
    end
    return WIDTH'(total);
  endfunction

  localparam logic [WIDTH-1:0] CONSTANT = sum_constant();

  // Bits of each operand that can change: the terms, the centre sample, and the constant
  function automatic logic [OPERANDS-1:0][WIDTH-1:0] operand_variable();
    logic [OPERANDS-1:0][WIDTH-1:0] variable;
    for (int term = 0; term < TERMS; term++) begin
      variable[term] = WIDTH'(17'h1FFFF) << (term_place(term) % DIGITS);
    end
    variable[TERMS] = WIDTH'(16'hFFFF) << 16;
    variable[TERMS + 1] = '0;
    return variable;
  endfunction

  localparam logic [OPERANDS-1:0][WIDTH-1:0] OPERAND_VARIABLE = operand_variable();
  localparam logic [OPERANDS-1:0][WIDTH-1:0] OPERAND_CONSTANT = {CONSTANT, {(OPERANDS - 1){WIDTH'(0)}}};

  logic clear;
  assign clear = !reset_n || !enable;

  // Stage valids
  logic pair_valid;
  logic tree_valid;

  always_ff @(posedge clk) begin
    if (clear) begin
      pair_valid <= 1'b0;
      tree_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      pair_valid <= in_valid;
      tree_valid <= pair_valid;
      out_valid <= tree_valid;
    end
  end

  // Stage clocks
  logic pair_clock;
  logic tree_clock;
  logic output_clock;

  ddc_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (in_valid || clear),
    .test_enable (scan_en),
    .gated_clk   (pair_clock)
  );

  ddc_clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (pair_valid || clear),
    .test_enable (scan_en),
    .gated_clk   (tree_clock)
  );

  ddc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (tree_valid || clear),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  // History of earlier words, per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_history
    localparam int DEPTH = history_depth(lane);
    if (DEPTH > 0) begin : g_line
      logic [1:0][DEPTH-1:0][15:0] line;

      always_ff @(posedge pair_clock) begin
        if (clear) begin
          line <= '0;
        end else begin
          for (int rail = 0; rail < 2; rail++) begin
            line[rail][0] <= in_data[rail][lane];
            for (int delay = 1; delay < DEPTH; delay++) begin
              line[rail][delay] <= line[rail][delay - 1];
            end
          end
        end
      end
    end
  end

  for (genvar rail = 0; rail < 2; rail++) begin : g_rail
    for (genvar output_index = 0; output_index < OUTPUTS; output_index++) begin : g_output

      // Add the sample pairs that share a coefficient
      logic [PAIRS-1:0][16:0] pair_sum;
      logic [15:0] centre_sample;

      for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
        localparam int NEAR_DELAY = word_delay(output_index, 2 * pair);
        localparam int NEAR_LANE = lane_of(output_index, 2 * pair);
        localparam int FAR_DELAY = word_delay(output_index, TAPS - 1 - 2 * pair);
        localparam int FAR_LANE = lane_of(output_index, TAPS - 1 - 2 * pair);

        logic [15:0] near_sample;
        logic [15:0] far_sample;

        if (NEAR_DELAY == 0) begin : g_near_now
          assign near_sample = in_data[rail][NEAR_LANE];
        end else begin : g_near_past
          assign near_sample = g_history[NEAR_LANE].g_line.line[rail][NEAR_DELAY - 1];
        end

        if (FAR_DELAY == 0) begin : g_far_now
          assign far_sample = in_data[rail][FAR_LANE];
        end else begin : g_far_past
          assign far_sample = g_history[FAR_LANE].g_line.line[rail][FAR_DELAY - 1];
        end

        always_ff @(posedge pair_clock) begin
          pair_sum[pair] <= {near_sample[15], near_sample} + {far_sample[15], far_sample};
        end
      end

      localparam int CENTRE_DELAY = word_delay(output_index, CENTRE);
      localparam int CENTRE_LANE = lane_of(output_index, CENTRE);

      if (CENTRE_DELAY == 0) begin : g_centre_now
        always_ff @(posedge pair_clock) begin
          centre_sample <= in_data[rail][CENTRE_LANE];
        end
      end else begin : g_centre_past
        always_ff @(posedge pair_clock) begin
          centre_sample <= g_history[CENTRE_LANE].g_line.line[rail][CENTRE_DELAY - 1];
        end
      end

      // Expand the constant products into shifted terms
      // A negative digit takes the complement of the pair sum; the +1 that
      // completes the negation is in the constant operand.
      logic [OPERANDS-1:0][WIDTH-1:0] operands;

      for (genvar term = 0; term < TERMS; term++) begin : g_term
        localparam int PAIR = term_place(term) / DIGITS;
        localparam int POSITION = term_place(term) % DIGITS;
        logic [16:0] sum_bits;
        logic [16:0] field;
        assign sum_bits = pair_sum[PAIR];
        if (digit(PAIR, POSITION) > 0) begin : g_add
          assign field = {~sum_bits[16], sum_bits[15:0]};
        end else begin : g_subtract
          assign field = {sum_bits[16], ~sum_bits[15:0]};
        end
        assign operands[term] = WIDTH'(field) << POSITION;
      end

      // Centre tap of exactly one half
      assign operands[TERMS] = WIDTH'({~centre_sample[15], centre_sample[14:0]}) << 16;
      assign operands[TERMS + 1] = CONSTANT;

      // Reduce to carry-save form
      logic [WIDTH-1:0] sum_row;
      logic [WIDTH-1:0] carry_row;

      ddc_front_compressor_tree #(
        .OPERANDS (OPERANDS),
        .WIDTH    (WIDTH),
        .VARIABLE (OPERAND_VARIABLE),
        .CONSTANT (OPERAND_CONSTANT),
        .DISCARD  (SHIFT)
      ) u_tree (
        .clk      (tree_clock),
        .operands (operands),
        .sum      (sum_row),
        .carry    (carry_row)
      );

      // Add, shift and saturate
      logic [WIDTH-SHIFT-1:0] shifted;
      logic [15:0] result;

      assign shifted = (WIDTH-SHIFT)'((sum_row + carry_row) >> SHIFT);

      if (WIDTH - SHIFT > 16) begin : g_saturate
        logic fits;
        assign fits = &shifted[WIDTH-SHIFT-1:15] || ~|shifted[WIDTH-SHIFT-1:15];
        assign result = fits ? shifted[15:0] : {shifted[WIDTH-SHIFT-1], {15{~shifted[WIDTH-SHIFT-1]}}};
      end else begin : g_direct
        assign result = 16'(signed'(shifted));
      end

      always_ff @(posedge output_clock) begin
        out_data[rail][output_index] <= result;
      end
    end
  end

endmodule
