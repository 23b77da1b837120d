// Zoom complex MAC

module ddc_zoom_mac #(
  parameter int MACS = 4
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               clear,

  input  logic               valid,
  input  logic               first,
  input  logic               last,
  input  logic               half,
  input  logic               direct,
  input  logic               from_bank,
  input  logic [MACS-1:0]    age_select,
  input  logic [20*MACS-1:0] taps,
  input  logic [15:0]        direct_i,
  input  logic [15:0]        direct_q,
  input  logic [63:0]        bank_data,

  output logic [47:0]        partial_i,
  output logic [47:0]        partial_q
);

  // Recode a sample into radix-4 Booth digits
  function automatic logic [23:0] booth(logic [15:0] sample);
    logic [7:0] negative;
    logic [7:0] single;
    logic [7:0] double;
    for (int k = 0; k < 8; k++) begin
      logic high;
      logic middle;
      logic low;
      high = sample[2*k+1];
      middle = sample[2*k];
      low = (k == 0) ? 1'b0 : sample[2*k-1];
      negative[k] = high;
      single[k] = middle ^ low;
      double[k] = (high & ~middle & ~low) | (~high & middle & low);
    end
    return {negative, single, double};
  endfunction

  // Pick the tap of this bank's age
  logic [19:0] tap;

  always_comb begin
    tap = '0;
    for (int a = 0; a < MACS; a++) tap = tap | (taps[20*a +: 20] & {20{age_select[a]}});
  end

  // Select the operand, zero for a bank not yet written
  logic [15:0] operand_i, operand_q;

  assign operand_i = ({16{direct}} & direct_i)
                   | ({16{from_bank && !half}} & bank_data[31:16])
                   | ({16{from_bank && half}} & bank_data[63:48]);
  assign operand_q = ({16{direct}} & direct_q)
                   | ({16{from_bank && !half}} & bank_data[15:0])
                   | ({16{from_bank && half}} & bank_data[47:32]);

  // Register the clear beside the MAC. A sample reaches stage 4 three cycles after it is taken, so the
  // extra cycle still clears every stage before new data arrives.
  logic local_clear;

  always_ff @(posedge clk) begin
    local_clear <= clear;
  end

  // Pipeline the controls
  logic valid_4, valid_5, valid_6;
  logic first_4, first_5;
  logic last_4, last_5, last_6;
  logic done_7;

  always_ff @(posedge clk) begin
    if (local_clear) begin
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
      done_7 <= 1'b0;
    end else begin
      valid_4 <= valid;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
      done_7 <= valid_6 && last_6;
    end
    first_4 <= first;
    first_5 <= first_4;
    last_4 <= last;
    last_5 <= last_4;
    last_6 <= last_5;
  end

  // Decide one cycle ahead, per rail, whether the accumulator keeps its sum and whether the product
  // counts, so the loop holds only one gate ahead of the adder
  logic keep_i_6, keep_q_6;
  logic count_i_6, count_q_6;

  always_ff @(posedge clk) begin
    keep_i_6 <= !first_5 && !clear;
    keep_q_6 <= !first_5 && !clear;
    count_i_6 <= !clear;
    count_q_6 <= !clear;
  end

  // Gate every stage on its valid
  logic clock_4, clock_5, clock_6, clock_7, clock_8;

  ddc_clock_gate u_gate_4 (.clk(clk), .enable(valid),                  .test_enable(scan_en), .gated_clk(clock_4));
  ddc_clock_gate u_gate_5 (.clk(clk), .enable(valid_4),                .test_enable(scan_en), .gated_clk(clock_5));
  ddc_clock_gate u_gate_6 (.clk(clk), .enable(valid_5),                .test_enable(scan_en), .gated_clk(clock_6));
  ddc_clock_gate u_gate_7 (.clk(clk), .enable(valid_6 || local_clear), .test_enable(scan_en), .gated_clk(clock_7));
  ddc_clock_gate u_gate_8 (.clk(clk), .enable(done_7),                 .test_enable(scan_en), .gated_clk(clock_8));

  // Stage 4: sample digits and tap, one copy per rail
  logic [7:0]  negative_i_4, single_i_4, double_i_4;
  logic [7:0]  negative_q_4, single_q_4, double_q_4;
  logic [19:0] tap_i_4, tap_q_4;

  always_ff @(posedge clock_4) begin
    {negative_i_4, single_i_4, double_i_4} <= booth(operand_i);
    {negative_q_4, single_q_4, double_q_4} <= booth(operand_q);
    tap_i_4 <= tap;
    tap_q_4 <= tap;
  end

  // Stage 5: partial products in carry-save form
  logic [35:0] sum_i, carry_i, sum_q, carry_q;
  logic [35:0] sum_i_5, carry_i_5, sum_q_5, carry_q_5;

  ddc_zoom_multiplier u_multiplier_i (
    .negative (negative_i_4),
    .single   (single_i_4),
    .double   (double_i_4),
    .tap      (tap_i_4),
    .sum      (sum_i),
    .carry    (carry_i)
  );

  ddc_zoom_multiplier u_multiplier_q (
    .negative (negative_q_4),
    .single   (single_q_4),
    .double   (double_q_4),
    .tap      (tap_q_4),
    .sum      (sum_q),
    .carry    (carry_q)
  );

  always_ff @(posedge clock_5) begin
    sum_i_5 <= sum_i;
    carry_i_5 <= carry_i;
    sum_q_5 <= sum_q;
    carry_q_5 <= carry_q;
  end

  // Stage 6: products
  logic [35:0] product_i_6, product_q_6;

  always_ff @(posedge clock_6) begin
    product_i_6 <= sum_i_5 + carry_i_5;
    product_q_6 <= sum_q_5 + carry_q_5;
  end

  // Stage 7: accumulate, cleared by zero inputs while the clear holds
  logic [47:0] accumulator_i, accumulator_q;

  always_ff @(posedge clock_7) begin
    accumulator_i <= (accumulator_i & {48{keep_i_6}}) + ({{12{product_i_6[35]}}, product_i_6} & {48{count_i_6}});
    accumulator_q <= (accumulator_q & {48{keep_q_6}}) + ({{12{product_q_6[35]}}, product_q_6} & {48{count_q_6}});
  end

  // Stage 8: hold the block's partial sum for the adder tree
  always_ff @(posedge clock_8) begin
    partial_i <= accumulator_i;
    partial_q <= accumulator_q;
  end

endmodule
