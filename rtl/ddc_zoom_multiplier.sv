// Booth partial products of one rail

module ddc_zoom_multiplier (
  input  logic [7:0]  negative,
  input  logic [7:0]  single,
  input  logic [7:0]  double,
  input  logic [19:0] tap,
  output logic [35:0] sum,
  output logic [35:0] carry
);

  localparam int DIGITS = 8;
  localparam int ROWS = DIGITS + 1;

  // Subtract the flipped sign bits of all rows in one constant
  function automatic logic [35:0] sign_constant();
    logic [35:0] total = '0;
    for (int k = 0; k < DIGITS; k++) total = total + (36'd1 << (21 + 2 * k));
    return -total;
  endfunction

  localparam logic [35:0] SIGN_CONSTANT = sign_constant();

  logic [21:0]        extended;
  logic [ROWS*36-1:0] rows;
  logic [35:0]        correction;

  assign extended = {{2{tap[19]}}, tap};

  // Form one row per digit with its sign bit flipped
  for (genvar k = 0; k < DIGITS; k++) begin : digit
    logic [21:0] magnitude;
    logic [21:0] signed_row;

    assign magnitude = single[k] ? extended : (double[k] ? {extended[20:0], 1'b0} : '0);
    assign signed_row = magnitude ^ {22{negative[k]}};
    assign rows[k*36 +: 36] = 36'({~signed_row[21], signed_row[20:0]}) << (2 * k);
  end

  // Add the negation ones below the constant
  always_comb begin
    correction = SIGN_CONSTANT;
    for (int k = 0; k < DIGITS; k++) correction[2*k] = negative[k];
  end

  assign rows[DIGITS*36 +: 36] = correction;

  ddc_zoom_compressor #(
    .ROWS  (ROWS),
    .WIDTH (36)
  ) u_compressor (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
