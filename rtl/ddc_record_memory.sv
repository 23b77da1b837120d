// Record memory wrapper

module ddc_record_memory (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        access,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        clk_request;
  logic        clk_write_data;
  logic        clk_low;
  logic        clk_high;

  logic [1:0]  chip_enable;
  logic        write_enable;
  logic [7:0]  macro_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_read_low;
  logic [63:0] macro_read_high;

  logic [1:0]  capture;
  logic [63:0] read_low;
  logic [63:0] read_high;
  logic        select_high;

  ddc_clock_gate u_gate_request (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (clk_request)
  );

  ddc_clock_gate u_gate_write_data (
    .clk         (clk),
    .enable      (access && write),
    .test_enable (scan_en),
    .gated_clk   (clk_write_data)
  );

  ddc_clock_gate u_gate_low (
    .clk         (clk),
    .enable      (capture[0]),
    .test_enable (scan_en),
    .gated_clk   (clk_low)
  );

  ddc_clock_gate u_gate_high (
    .clk         (clk),
    .enable      (capture[1]),
    .test_enable (scan_en),
    .gated_clk   (clk_high)
  );

  // Register every macro input beside the macro pins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      chip_enable <= 2'b00;
    end else if (access) begin
      chip_enable <= address[8] ? 2'b10 : 2'b01;
    end else begin
      chip_enable <= 2'b00;
    end
  end

  always_ff @(posedge clk_request) begin
    write_enable <= write;
    macro_address <= address[7:0];
  end

  always_ff @(posedge clk_write_data) begin
    macro_write_data <= write_data;
  end

  // Entries 0 to 255
  fakeram_256x64 u_low (
    .clk     (clk),
    .ce_in   (chip_enable[0]),
    .we_in   (write_enable),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (macro_read_low)
  );

  // Entries 256 to 511
  fakeram_256x64 u_high (
    .clk     (clk),
    .ce_in   (chip_enable[1]),
    .we_in   (write_enable),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (macro_read_high)
  );

  // Capture each macro output in a register of its own, one cycle after the read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capture <= 2'b00;
    end else begin
      capture <= write_enable ? 2'b00 : chip_enable;
    end
  end

  always_ff @(posedge clk_low) begin
    read_low <= macro_read_low;
  end

  always_ff @(posedge clk_high) begin
    read_high <= macro_read_high;
  end

  always_ff @(posedge clk) begin
    if (capture != 2'b00) begin
      select_high <= capture[1];
    end
  end

  assign read_data = select_high ? read_high : read_low;

endmodule
