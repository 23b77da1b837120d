// Reset synchronizer

module ddc_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  // Take the asynchronous reset through two flops; scan flops have no asynchronous reset pin
  ddc_sync u_sync (
    .clk      (clk),
    .data_in  (reset_in_n),
    .data_out (reset_out_n)
  );

endmodule
