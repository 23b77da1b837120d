// Carry-save compressor tree

module ddc_front_compressor_tree #(
  parameter int OPERANDS = 3,
  parameter int WIDTH = 16,
  parameter logic [OPERANDS-1:0][WIDTH-1:0] VARIABLE = '1,
  parameter logic [OPERANDS-1:0][WIDTH-1:0] CONSTANT = '0,
  parameter int DISCARD = 0
) (
  input  logic                           clk,
  input  logic [OPERANDS-1:0][WIDTH-1:0] operands,
  output logic [WIDTH-1:0]               sum,
  output logic [WIDTH-1:0]               carry
);

  // Operand bits outside VARIABLE are taken as their CONSTANT value. Only sum
  // and carry bits that can change are registered. When the consumer drops the
  // low DISCARD bits of sum + carry, the low sum bits below the first carry
  // bit that can be set are not registered either, because they never carry.

  // Count the rows left after a number of full-adder levels
  function automatic int rows_after(int levels);
    int rows;
    rows = OPERANDS;
    for (int level = 0; level < levels; level++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Follow constant bits through the tree
  // Returns {sum variable, sum value, carry variable, carry value}.
  function automatic logic [4*WIDTH-1:0] fixed_outputs();
    logic [OPERANDS-1:0][WIDTH-1:0] row_variable;
    logic [OPERANDS-1:0][WIDTH-1:0] row_value;
    logic [OPERANDS-1:0][WIDTH-1:0] next_variable;
    logic [OPERANDS-1:0][WIDTH-1:0] next_value;
    int rows;
    int groups;
    int known_ones;
    int known_zeros;
    row_variable = VARIABLE;
    row_value = CONSTANT & ~VARIABLE;
    rows = OPERANDS;
    for (int level = 0; level < LEVELS; level++) begin
      groups = rows / 3;
      next_variable = '0;
      next_value = '0;
      for (int group = 0; group < groups; group++) begin
        for (int position = 0; position < WIDTH; position++) begin
          known_ones = 0;
          known_zeros = 0;
          for (int input_index = 3 * group; input_index < 3 * group + 3; input_index++) begin
            if (!row_variable[input_index][position]) begin
              if (row_value[input_index][position]) known_ones++;
              else known_zeros++;
            end
          end
          if (known_ones + known_zeros == 3) begin
            next_value[2 * group][position] = known_ones % 2 == 1;
          end else begin
            next_variable[2 * group][position] = 1'b1;
          end
          if (position + 1 < WIDTH) begin
            if (known_ones >= 2) begin
              next_value[2 * group + 1][position + 1] = 1'b1;
            end else if (known_zeros < 2) begin
              next_variable[2 * group + 1][position + 1] = 1'b1;
            end
          end
        end
      end
      for (int row = 3 * groups; row < rows; row++) begin
        next_variable[row - groups] = row_variable[row];
        next_value[row - groups] = row_value[row];
      end
      rows = rows_after(level + 1);
      row_variable = next_variable;
      row_value = next_value;
    end
    return {row_variable[0], row_value[0], row_variable[1], row_value[1]};
  endfunction

  localparam logic [4*WIDTH-1:0] FIXED = fixed_outputs();
  localparam logic [WIDTH-1:0] SUM_VARIABLE = FIXED[4*WIDTH-1:3*WIDTH];
  localparam logic [WIDTH-1:0] SUM_VALUE = FIXED[3*WIDTH-1:2*WIDTH];
  localparam logic [WIDTH-1:0] CARRY_VARIABLE = FIXED[2*WIDTH-1:WIDTH];
  localparam logic [WIDTH-1:0] CARRY_VALUE = FIXED[WIDTH-1:0];

  // Low sum bits that reach the kept part of sum + carry
  function automatic logic [WIDTH-1:0] sum_needed();
    logic [WIDTH-1:0] needed;
    logic quiet;
    needed = '1;
    quiet = 1'b1;
    for (int position = 0; position < DISCARD && position < WIDTH; position++) begin
      quiet = quiet && !CARRY_VARIABLE[position] && !CARRY_VALUE[position];
      if (quiet) needed[position] = 1'b0;
    end
    return needed;
  endfunction

  localparam logic [WIDTH-1:0] SUM_REGISTERED = SUM_VARIABLE & sum_needed();

  // Tie the constant operand bits
  logic [OPERANDS-1:0][WIDTH-1:0] inputs;
  assign inputs = (operands & VARIABLE) | (CONSTANT & ~VARIABLE);

  // Fixed and dropped bits of the tree outputs stay unread
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] tree_sum;
  logic [WIDTH-1:0] tree_carry;
  /* verilator lint_on UNUSEDSIGNAL */

  if (LEVELS == 0) begin : g_flat
    assign tree_sum = inputs[0];
    assign tree_carry = inputs[1];
  end else begin : g_tree
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int IN_ROWS = rows_after(level);
      localparam int GROUPS = IN_ROWS / 3;
      localparam int OUT_ROWS = rows_after(level + 1);

      logic [IN_ROWS-1:0][WIDTH-1:0] in_rows;
      logic [OUT_ROWS-1:0][WIDTH-1:0] out_rows;

      if (level == 0) begin : g_first
        assign in_rows = inputs;
      end else begin : g_next
        assign in_rows = g_level[level - 1].out_rows;
      end

      // Compress each group of three rows into a sum and a carry row
      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        assign a = in_rows[3 * group];
        assign b = in_rows[3 * group + 1];
        assign c = in_rows[3 * group + 2];
        assign out_rows[2 * group] = a ^ b ^ c;
        assign out_rows[2 * group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      // Pass the rows left over
      for (genvar row = 3 * GROUPS; row < IN_ROWS; row++) begin : g_pass
        assign out_rows[row - GROUPS] = in_rows[row];
      end
    end

    assign tree_sum = g_level[LEVELS - 1].out_rows[0];
    assign tree_carry = g_level[LEVELS - 1].out_rows[1];
  end

  // Register the bits that vary
  for (genvar position = 0; position < WIDTH; position++) begin : g_bit
    if (SUM_REGISTERED[position]) begin : g_sum
      logic stored;
      always_ff @(posedge clk) begin
        stored <= tree_sum[position];
      end
      assign sum[position] = stored;
    end else begin : g_sum_fixed
      assign sum[position] = SUM_VALUE[position];
    end

    if (CARRY_VARIABLE[position]) begin : g_carry
      logic stored;
      always_ff @(posedge clk) begin
        stored <= tree_carry[position];
      end
      assign carry[position] = stored;
    end else begin : g_carry_fixed
      assign carry[position] = CARRY_VALUE[position];
    end
  end

endmodule
