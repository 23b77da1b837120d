// Carry-save compressor

module ddc_zoom_compressor #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 36
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  function automatic int reduced(int count);
    return (count / 3) * 2 + count % 3;
  endfunction

  function automatic int rows_at(int level);
    int count = ROWS;
    for (int step = 0; step < level; step++) count = reduced(count);
    return count;
  endfunction

  function automatic int level_count();
    int count = ROWS;
    int levels = 0;
    for (int step = 0; step < 32; step++) begin
      if (count > 2) begin
        count = reduced(count);
        levels++;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Reduce three rows to two at every level, Wallace style
  for (genvar l = 0; l <= LEVELS; l++) begin : level
    localparam int COUNT = rows_at(l);

    logic [COUNT*WIDTH-1:0] bits;

    if (l == 0) begin : inputs
      assign bits = rows;
    end else begin : adders
      localparam int PREVIOUS = rows_at(l - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : full_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-2:0] majority;

        assign a = level[l-1].bits[(3*g)*WIDTH +: WIDTH];
        assign b = level[l-1].bits[(3*g+1)*WIDTH +: WIDTH];
        assign c = level[l-1].bits[(3*g+2)*WIDTH +: WIDTH];
        assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0])
                        | (b[WIDTH-2:0] & c[WIDTH-2:0]);

        assign bits[(2*g)*WIDTH +: WIDTH] = a ^ b ^ c;
        assign bits[(2*g+1)*WIDTH +: WIDTH] = {majority, 1'b0};
      end

      for (genvar r = 0; r < PREVIOUS % 3; r++) begin : pass
        assign bits[(2*GROUPS+r)*WIDTH +: WIDTH] = level[l-1].bits[(3*GROUPS+r)*WIDTH +: WIDTH];
      end
    end
  end

  // Hand out the last two rows
  if (rows_at(LEVELS) == 1) begin : single
    assign sum = level[LEVELS].bits;
    assign carry = '0;
  end else begin : pair
    assign sum = level[LEVELS].bits[0 +: WIDTH];
    assign carry = level[LEVELS].bits[WIDTH +: WIDTH];
  end

endmodule
