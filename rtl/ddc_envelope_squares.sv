// Sum of two squares in carry-save form

module ddc_envelope_squares (
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic [31:0] sum,
  output logic [31:0] carry
);

  localparam int WIDTH = 32;
  localparam int MAGNITUDE_BITS = 15;

  localparam int KIND_NONE = 0;
  localparam int KIND_SIGN = 1;
  localparam int KIND_SQUARE = 2;
  localparam int KIND_CORRECTION = 3;
  localparam int KIND_PAIR = 4;

  // Each square is taken as y*y + s*(2*y + 1), where s is the sign and y the
  // ones' complement magnitude, so that no negation sits in front of the tree.
  // The products y[a]*y[b] and y[b]*y[a] are folded into one bit one column up.
  // A term is coded as kind * 1024 + first index * 32 + second index.
  function automatic int term(int column, int slot);
    int found;
    int code;
    int second;
    found = 0;
    code = KIND_NONE;
    if (column == 0) begin
      if (found == slot) code = KIND_SIGN * 1024;
      found = found + 1;
    end
    if (column % 2 == 0 && column / 2 < MAGNITUDE_BITS) begin
      if (found == slot) code = KIND_SQUARE * 1024 + (column / 2) * 32;
      found = found + 1;
    end
    if (column >= 1 && column <= MAGNITUDE_BITS) begin
      if (found == slot) code = KIND_CORRECTION * 1024 + (column - 1) * 32;
      found = found + 1;
    end
    for (int first = 0; first < MAGNITUDE_BITS; first++) begin
      second = column - 1 - first;
      if (second > first && second < MAGNITUDE_BITS) begin
        if (found == slot) code = KIND_PAIR * 1024 + first * 32 + second;
        found = found + 1;
      end
    end
    return code;
  endfunction

  function automatic int column_height(int column);
    int height;
    height = 0;
    for (int slot = 0; slot < WIDTH; slot++) begin
      if (term(column, slot) != KIND_NONE) height = slot + 1;
    end
    return height;
  endfunction

  function automatic int square_rows();
    int rows;
    rows = 0;
    for (int column = 0; column < WIDTH; column++) begin
      if (column_height(column) > rows) rows = column_height(column);
    end
    return rows;
  endfunction

  localparam int SQUARE_ROWS = square_rows();
  localparam int ROWS = 2 * SQUARE_ROWS;

  // Rows left after each level of 3:2 counters
  function automatic int rows_at(int level);
    int rows;
    rows = ROWS;
    for (int step = 0; step < level; step++) rows = rows - rows / 3;
    return rows;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (rows_at(level) > 2) level = level + 1;
    return level;
  endfunction

  function automatic int level_base(int level);
    int base;
    base = 0;
    for (int step = 0; step < level; step++) base = base + rows_at(step);
    return base;
  endfunction

  localparam int LEVELS = level_count();
  localparam int NODES = level_base(LEVELS + 1);

  wire [WIDTH-1:0] node [NODES];
  logic [1:0] sign;
  logic [1:0][MAGNITUDE_BITS-1:0] magnitude;

  // Split each sample into sign and ones' complement magnitude
  assign sign[0] = in_i[15];
  assign sign[1] = in_q[15];
  assign magnitude[0] = in_i[MAGNITUDE_BITS-1:0] ^ {MAGNITUDE_BITS{in_i[15]}};
  assign magnitude[1] = in_q[MAGNITUDE_BITS-1:0] ^ {MAGNITUDE_BITS{in_q[15]}};

  // Pack the partial products of both squares into rows
  for (genvar square = 0; square < 2; square++) begin : g_square
    for (genvar slot = 0; slot < SQUARE_ROWS; slot++) begin : g_slot
      for (genvar column = 0; column < WIDTH; column++) begin : g_column
        localparam int CODE = term(column, slot);
        localparam int KIND = CODE / 1024;
        localparam int FIRST = (CODE / 32) % 32;
        localparam int SECOND = CODE % 32;
        localparam int ROW = square * SQUARE_ROWS + slot;
        if (KIND == KIND_SIGN) begin : g_sign
          assign node[ROW][column] = sign[square];
        end else if (KIND == KIND_SQUARE) begin : g_square_bit
          assign node[ROW][column] = magnitude[square][FIRST];
        end else if (KIND == KIND_CORRECTION) begin : g_correction
          assign node[ROW][column] = sign[square] & magnitude[square][FIRST];
        end else if (KIND == KIND_PAIR) begin : g_pair
          assign node[ROW][column] = magnitude[square][FIRST] & magnitude[square][SECOND];
        end else begin : g_empty
          assign node[ROW][column] = 1'b0;
        end
      end
    end
  end

  // Reduce the rows to two with levels of 3:2 counters
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN_BASE = level_base(level);
    localparam int OUT_BASE = level_base(level + 1);
    localparam int IN_ROWS = rows_at(level);
    localparam int GROUPS = IN_ROWS / 3;
    for (genvar group = 0; group < GROUPS; group++) begin : g_counter
      wire [WIDTH-1:0] a = node[IN_BASE + 3 * group];
      wire [WIDTH-1:0] b = node[IN_BASE + 3 * group + 1];
      wire [WIDTH-1:0] c = node[IN_BASE + 3 * group + 2];
      wire [WIDTH-2:0] majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign node[OUT_BASE + 2 * group] = a ^ b ^ c;
      assign node[OUT_BASE + 2 * group + 1] = {majority, 1'b0};
    end
    for (genvar rest = 0; rest < IN_ROWS % 3; rest++) begin : g_pass
      assign node[OUT_BASE + 2 * GROUPS + rest] = node[IN_BASE + 3 * GROUPS + rest];
    end
  end

  assign sum = node[level_base(LEVELS)];
  assign carry = node[level_base(LEVELS) + 1];

endmodule
