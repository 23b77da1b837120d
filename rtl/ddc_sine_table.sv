// Quarter-wave sine table

module ddc_sine_table (
  input  logic [7:0]  sine_address,
  input  logic [7:0]  cosine_address,
  output logic [10:0] sine_value,
  output logic [10:0] cosine_value
);

  localparam int ENTRIES = 256;
  localparam int FRACTION_BITS = 60;

  // Pi with 60 fraction bits
  localparam logic [127:0] PI_SCALED = 128'd3622009729038561421;

  // Build the entries from the Taylor series of sine
  // Entry a is floor(2047 * sin(2 * pi * (a + 0.5) / 1024) + 0.5). The
  // fixed-point error stays below 1e-9, far inside the 6.7e-4 by which the
  // closest entry misses a rounding tie, so every entry is exact.
  function automatic logic [ENTRIES-1:0][10:0] build_table();
    logic [ENTRIES-1:0][10:0] entries;
    logic [127:0] angle;
    logic [127:0] square;
    logic [127:0] term;
    logic [127:0] total;
    for (int address = 0; address < ENTRIES; address++) begin
      angle = (PI_SCALED * 128'(2 * address + 1)) >> 10;
      square = (angle * angle) >> FRACTION_BITS;
      term = angle;
      total = angle;
      for (int order = 1; order <= 9; order++) begin
        term = ((term * square) >> FRACTION_BITS) / 128'((2 * order) * (2 * order + 1));
        if (order % 2 == 1) begin
          total = total - term;
        end else begin
          total = total + term;
        end
      end
      entries[address] = 11'((128'd2047 * total + (128'd1 << (FRACTION_BITS - 1))) >> FRACTION_BITS);
    end
    return entries;
  endfunction

  localparam logic [ENTRIES-1:0][10:0] TABLE = build_table();

  assign sine_value = TABLE[sine_address];
  assign cosine_value = TABLE[cosine_address];

endmodule
