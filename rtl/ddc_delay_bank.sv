// Delay-line bank

module ddc_delay_bank (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write,
  input  logic        read,
  input  logic [6:0]  address,
  input  logic        half,
  input  logic [31:0] sample,
  output logic [63:0] read_data
);

  logic write_enable;
  logic read_enable;
  logic read_pending;

  // Drive the strobes from flops every cycle
  always_ff @(posedge clk) begin
    write_enable <= write;
    read_enable <= read;
    read_pending <= read_enable;
  end

  logic address_clock;
  logic data_clock;
  logic capture_clock;

  ddc_clock_gate u_address_gate (.clk(clk), .enable(write || read), .test_enable(scan_en), .gated_clk(address_clock));
  ddc_clock_gate u_data_gate    (.clk(clk), .enable(write),         .test_enable(scan_en), .gated_clk(data_clock));
  ddc_clock_gate u_capture_gate (.clk(clk), .enable(read_pending),  .test_enable(scan_en), .gated_clk(capture_clock));

  // Register the address and the write data
  logic [6:0]  address_q;
  logic [3:0]  mask_high;
  logic [3:0]  mask_low;
  logic [31:0] sample_q;

  always_ff @(posedge address_clock) begin
    address_q <= address;
  end

  always_ff @(posedge data_clock) begin
    mask_high <= {4{half}};
    mask_low <= {4{!half}};
    sample_q <= sample;
  end

  // Write one half of the word through the mask, one mask flop for every eight pins to keep the load
  // on each flop small
  logic [63:0] read_word;
  logic [63:0] mask;

  for (genvar b = 0; b < 4; b++) begin : mask_byte
    assign mask[8*b +: 8] = {8{mask_low[b]}};
    assign mask[32+8*b +: 8] = {8{mask_high[b]}};
  end

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (address_q),
    .wdata_in  ({sample_q, sample_q}),
    .wmask_in  (mask),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (address_q),
    .rdata_out (read_word)
  );

  // Capture the word the cycle after the read
  always_ff @(posedge capture_clock) begin
    read_data <= read_word;
  end

endmodule
