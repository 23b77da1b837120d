// Zoom decimator

module ddc_zoom #(
  parameter int MACS_PER_RAIL = 4
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,
  input  logic                        enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        start,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                        in_valid,
  input  logic [15:0]                 in_i,
  input  logic [15:0]                 in_q,
  input  logic [8:0]                  cfg_decim,
  input  logic [5:0]                  cfg_zoom_shift,

  input  logic                        coef_request,
  input  logic                        coef_write,
  input  logic [7:0]                  coef_index,
  input  logic [20*MACS_PER_RAIL-1:0] coef_wdata,
  output logic                        coef_done,
  output logic [20*MACS_PER_RAIL-1:0] coef_rdata,

  output logic                        out_valid,
  output logic [15:0]                 out_i,
  output logic [15:0]                 out_q
);

  localparam int MACS = MACS_PER_RAIL;
  localparam int BANK_BITS = $clog2(MACS);
  localparam logic [BANK_BITS-1:0] LAST_BANK = BANK_BITS'(MACS - 1);

  logic clear;
  logic take;

  assign clear = !reset_n || !enable;
  assign take = in_valid && !clear;

  // Count the phase and rotate the banks. A second copy of the phase drives only the bank addresses,
  // to keep the load on the counter small.
  logic [7:0]           phase;
  logic [7:0]           phase_next;
  logic [7:0]           bank_phase;
  logic                 at_last;
  logic [BANK_BITS-1:0] bank;
  logic [MACS-1:0]      written;
  logic                 block_end;

  assign block_end = take && at_last;

  always_comb begin
    phase_next = phase;
    if (clear || block_end) phase_next = '0;
    else if (take) phase_next = phase + 8'd1;
  end

  always_ff @(posedge clk) begin
    phase <= phase_next;
    bank_phase <= phase_next;
    if (clear) at_last <= 1'b0;
    else if (take) at_last <= {1'b0, phase} + 9'd2 == cfg_decim;
    if (clear) begin
      bank <= '0;
      written <= '0;
    end else if (block_end) begin
      written[bank] <= 1'b1;
      bank <= (bank == LAST_BANK) ? '0 : bank + 1'b1;
    end
  end

  // Stage 1 to 3 controls
  logic                 valid_1, valid_2, valid_3;
  logic                 first_1, first_2, first_3;
  logic                 last_1, last_2, last_3;
  logic                 half_1, half_2, half_3;
  logic [BANK_BITS-1:0] bank_1, bank_2, bank_3;
  logic [MACS-1:0]      written_1, written_2, written_3;

  always_ff @(posedge clk) begin
    if (clear) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      valid_1 <= take;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
    end
    first_1 <= phase == 8'd0;
    first_2 <= first_1;
    first_3 <= first_2;
    last_1 <= block_end;
    last_2 <= last_1;
    last_3 <= last_2;
    half_1 <= phase[0];
    half_2 <= half_1;
    half_3 <= half_2;
    bank_1 <= bank;
    bank_2 <= bank_1;
    bank_3 <= bank_2;
    written_1 <= written;
    written_2 <= written_1;
    written_3 <= written_2;
  end

  // Stage 1 to 3 direct sample
  logic        sample_clock_1, sample_clock_2, sample_clock_3;
  logic [15:0] sample_i_1, sample_q_1, sample_i_2, sample_q_2, sample_i_3, sample_q_3;

  ddc_clock_gate u_sample_gate_1 (.clk(clk), .enable(take),    .test_enable(scan_en), .gated_clk(sample_clock_1));
  ddc_clock_gate u_sample_gate_2 (.clk(clk), .enable(valid_1), .test_enable(scan_en), .gated_clk(sample_clock_2));
  ddc_clock_gate u_sample_gate_3 (.clk(clk), .enable(valid_2), .test_enable(scan_en), .gated_clk(sample_clock_3));

  always_ff @(posedge sample_clock_1) begin
    sample_i_1 <= in_i;
    sample_q_1 <= in_q;
  end

  always_ff @(posedge sample_clock_2) begin
    sample_i_2 <= sample_i_1;
    sample_q_2 <= sample_q_1;
  end

  always_ff @(posedge sample_clock_3) begin
    sample_i_3 <= sample_i_2;
    sample_q_3 <= sample_q_2;
  end

  // Coefficient port timing
  logic request_1, request_2;
  logic read_1, read_2;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_1 <= 1'b0;
      request_2 <= 1'b0;
      read_1 <= 1'b0;
      read_2 <= 1'b0;
      coef_done <= 1'b0;
    end else begin
      request_1 <= coef_request;
      request_2 <= request_1;
      read_1 <= coef_request && !coef_write;
      read_2 <= read_1;
      coef_done <= request_2;
    end
  end

  // Read word p one cycle after sample p is taken, beside the bank reads
  logic [20*MACS-1:0] taps;

  ddc_coef_memory #(
    .WIDTH (20 * MACS)
  ) u_coef_memory (
    .clk        (clk),
    .scan_en    (scan_en),
    .select     (!clear || coef_request),
    .write      (coef_request && coef_write),
    .address    (coef_request ? coef_index : phase),
    .write_data (coef_wdata),
    .capture    (valid_2 || read_2),
    .read_data  (taps)
  );

  assign coef_rdata = taps;

  // Banks and MACs
  logic [48*MACS-1:0] partial_i;
  logic [48*MACS-1:0] partial_q;

  for (genvar q = 0; q < MACS; q++) begin : lane
    localparam logic [BANK_BITS-1:0] INDEX = BANK_BITS'(q);

    logic [MACS-1:0] age_select;
    logic [63:0]     bank_data;

    // Bank q holds the block of age a when bank q + a is being written
    for (genvar a = 0; a < MACS; a++) begin : age
      assign age_select[a] = bank_3 == BANK_BITS'((q + a) % MACS);
    end

    ddc_delay_bank u_bank (
      .clk       (clk),
      .scan_en   (scan_en),
      .write     (take && bank == INDEX),
      .read      (take && bank != INDEX && written[q]),
      .address   (bank_phase[7:1]),
      .half      (bank_phase[0]),
      .sample    ({in_i, in_q}),
      .read_data (bank_data)
    );

    ddc_zoom_mac #(
      .MACS (MACS)
    ) u_mac (
      .clk        (clk),
      .scan_en    (scan_en),
      .clear      (clear),
      .valid      (valid_3),
      .first      (first_3),
      .last       (last_3),
      .half       (half_3),
      .direct     (bank_3 == INDEX),
      .from_bank  (bank_3 != INDEX && written_3[q]),
      .age_select (age_select),
      .taps       (taps),
      .direct_i   (sample_i_3),
      .direct_q   (sample_q_3),
      .bank_data  (bank_data),
      .partial_i  (partial_i[48*q +: 48]),
      .partial_q  (partial_q[48*q +: 48])
    );
  end

  // Follow the block end to the partial registers
  logic [8:4] block_done;

  always_ff @(posedge clk) begin
    if (clear) block_done <= '0;
    else block_done <= {block_done[7:4], valid_3 && last_3};
  end

  ddc_zoom_tree #(
    .MACS (MACS)
  ) u_tree (
    .clk           (clk),
    .scan_en       (scan_en),
    .clear         (clear),
    .shift         (cfg_zoom_shift),
    .partial_valid (block_done[8]),
    .partial_i     (partial_i),
    .partial_q     (partial_q),
    .out_valid     (out_valid),
    .out_i         (out_i),
    .out_q         (out_q)
  );

endmodule
