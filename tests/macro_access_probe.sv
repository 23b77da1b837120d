// Macro access probe

`timescale 1ns / 1ps

// Count the rising clock edges at which a macro samples its enable high
// The enable register is read before the edge's own update, which is the value that the macro samples.
module ddc_macro_access_probe #(
  parameter string MACRO = "",
  parameter string CLOCK_PIN = "",
  parameter string ENABLE_PIN = ""
) (
  input logic clk,
  input logic scan_en,
  input logic enable
);

  longint edges = 0;
  longint enabled = 0;
  longint shifted = 0;

  always_ff @(posedge clk) begin
    edges <= edges + 1;
    if (scan_en) shifted <= shifted + 1;
    else if (enable) enabled <= enabled + 1;
  end

  final $display("macro_access: pin %m %s %s %s edges %0d enabled %0d shift %0d",
                 MACRO, CLOCK_PIN, ENABLE_PIN, edges, enabled, shifted);

endmodule

// Count the core clock cycles and note the end of the run
module ddc_run_probe (
  input logic clk
);

  longint cycles = 0;

  always_ff @(posedge clk) begin
    cycles <= cycles + 1;
  end

  final $display("macro_access: run %m cycles %0d end_ns %0.3f", cycles, $realtime);

endmodule

bind pingtung_ddc ddc_run_probe u_run_probe (.clk(clk));

// Delay-line banks
bind ddc_delay_bank ddc_macro_access_probe #(.MACRO("u_macro"), .CLOCK_PIN("wclk"), .ENABLE_PIN("wen_in"))
  u_access_wclk (.clk(clk), .scan_en(scan_en), .enable(write_enable));
bind ddc_delay_bank ddc_macro_access_probe #(.MACRO("u_macro"), .CLOCK_PIN("rclk"), .ENABLE_PIN("ren_in"))
  u_access_rclk (.clk(clk), .scan_en(scan_en), .enable(read_enable));

// Coefficient memory
`ifdef PINGTUNG_DDC_VARIANT_B
bind ddc_coef_memory ddc_macro_access_probe #(.MACRO("u_macro_low"), .CLOCK_PIN("clk"), .ENABLE_PIN("ce_in"))
  u_access_low (.clk(clk), .scan_en(scan_en), .enable(select_q));
bind ddc_coef_memory ddc_macro_access_probe #(.MACRO("u_macro_high"), .CLOCK_PIN("clk"), .ENABLE_PIN("ce_in"))
  u_access_high (.clk(clk), .scan_en(scan_en), .enable(select_q));
`else
bind ddc_coef_memory ddc_macro_access_probe #(.MACRO("u_macro"), .CLOCK_PIN("clk"), .ENABLE_PIN("ce_in"))
  u_access (.clk(clk), .scan_en(scan_en), .enable(select_q));
`endif

// Record memory
bind ddc_record_memory ddc_macro_access_probe #(.MACRO("u_low"), .CLOCK_PIN("clk"), .ENABLE_PIN("ce_in"))
  u_access_low (.clk(clk), .scan_en(scan_en), .enable(chip_enable[0]));
bind ddc_record_memory ddc_macro_access_probe #(.MACRO("u_high"), .CLOCK_PIN("clk"), .ENABLE_PIN("ce_in"))
  u_access_high (.clk(clk), .scan_en(scan_en), .enable(chip_enable[1]));
