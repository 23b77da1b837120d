// Front end

module ddc_front_end (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        start,
  input  logic        in_valid,
  input  logic [47:0] in_data,
  input  logic [31:0] cfg_ftw,
  input  logic [31:0] cfg_phase_offset,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  localparam int LANES = 4;

  // Oscillator
  logic nco_valid;
  logic [47:0] nco_data;
  logic [LANES-1:0][10:0] sine;
  logic [LANES-1:0] sine_negative;
  logic [LANES-1:0][10:0] cosine;
  logic [LANES-1:0] cosine_negative;

  ddc_nco #(
    .LANES (LANES)
  ) u_nco (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .enable              (enable),
    .start               (start),
    .in_valid            (in_valid),
    .in_data             (in_data),
    .cfg_ftw             (cfg_ftw),
    .cfg_phase_offset    (cfg_phase_offset),
    .out_valid           (nco_valid),
    .out_data            (nco_data),
    .out_sine            (sine),
    .out_sine_negative   (sine_negative),
    .out_cosine          (cosine),
    .out_cosine_negative (cosine_negative)
  );

  // Mixers
  logic mixer_valid;
  logic [1:0][LANES-1:0][15:0] mixer_data;

  ddc_mixer #(
    .LANES (LANES)
  ) u_mixer (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .enable             (enable),
    .in_valid           (nco_valid),
    .in_data            (nco_data),
    .in_sine            (sine),
    .in_sine_negative   (sine_negative),
    .in_cosine          (cosine),
    .in_cosine_negative (cosine_negative),
    .out_valid          (mixer_valid),
    .out_data           (mixer_data)
  );

  // Halfband 1
  logic first_valid;
  logic [1:0][LANES/2-1:0][15:0] first_data;

  ddc_halfband #(
    .LANES        (LANES),
    .TAPS         (ddc_halfband_pkg::H1_TAPS),
    .COEFFICIENTS (ddc_halfband_pkg::H1)
  ) u_first_halfband (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .enable    (enable),
    .in_valid  (mixer_valid),
    .in_data   (mixer_data),
    .out_valid (first_valid),
    .out_data  (first_data)
  );

  // Halfband 2
  logic [1:0][0:0][15:0] second_data;

  ddc_halfband #(
    .LANES        (LANES / 2),
    .TAPS         (ddc_halfband_pkg::H2_TAPS),
    .COEFFICIENTS (ddc_halfband_pkg::H2)
  ) u_second_halfband (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .enable    (enable),
    .in_valid  (first_valid),
    .in_data   (first_data),
    .out_valid (out_valid),
    .out_data  (second_data)
  );

  assign out_i = second_data[0][0];
  assign out_q = second_data[1][0];

endmodule
