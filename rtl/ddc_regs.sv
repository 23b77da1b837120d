// APB register file

module ddc_regs
  import ddc_regs_pkg::*;
#(
  parameter int MACS_PER_RAIL = 4
) (
  input  logic                        pclk,
  input  logic                        reset_n,
  input  logic                        scan_en,
  input  logic                        write_enable,
  input  logic [9:0]                  write_word,
  input  logic [31:0]                 write_data,
  input  logic                        load_coef_tap,
  input  logic [20*MACS_PER_RAIL-1:0] coef_tap_load_data,
  input  logic                        load_record_p,
  input  logic [31:0]                 record_p_load_data,
  input  logic                        state_running,
  input  logic                        state_core_reset,
  input  logic                        state_drained,
  input  logic [9:0]                  read_word,
  output logic [31:0]                 read_data,
  output logic                        ctrl_enable,
  output logic [31:0]                 ftw,
  output logic [31:0]                 phase_offset,
  output logic [8:0]                  decim,
  output logic [5:0]                  zoom_shift,
  output logic [3:0]                  smooth_k,
  output logic [31:0]                 arm_level,
  output logic [31:0]                 rearm_level,
  output logic [15:0]                 min_duration,
  output logic [8:0]                  post_count,
  output logic [7:0]                  coef_index,
  output logic [8:0]                  record_index,
  output logic [20*MACS_PER_RAIL-1:0] coef_tap
);

  localparam int TAPS = MACS_PER_RAIL;

  logic [31:0] record_p;

  function automatic logic write_to(input logic [9:0] word);
    return write_enable && write_word == word;
  endfunction

  // Control
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      ctrl_enable <= 1'b0;
    end else if (write_to(WORD_CTRL)) begin
      ctrl_enable <= write_data[0];
    end
  end

  // Configuration
  ddc_regs_field #(.WIDTH(32)) u_ftw (
    .clk        (pclk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .write      (write_to(WORD_FTW)),
    .write_data (write_data),
    .value      (ftw)
  );

  ddc_regs_field #(.WIDTH(32)) u_phase_offset (
    .clk        (pclk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .write      (write_to(WORD_PHASE_OFFSET)),
    .write_data (write_data),
    .value      (phase_offset)
  );

  ddc_regs_field #(.WIDTH(9), .RESET_VALUE(DECIM_RESET)) u_decim (
    .clk        (pclk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .write      (write_to(WORD_DECIM)),
    .write_data (write_data[8:0]),
    .value      (decim)
  );

  ddc_regs_field #(.WIDTH(6)) u_zoom_shift (
    .clk        (pclk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .write      (write_to(WORD_ZOOM_SHIFT)),
    .write_data (write_data[5:0]),
    .value      (zoom_shift)
  );

  ddc_regs_field #(.WIDTH(4)) u_smooth_k (
    .clk        (pclk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .write      (write_to(WORD_SMOOTH_K)),
    .write_data (write_data[3:0]),
    .value      (smooth_k)
  );

  ddc_regs_field #(.WIDTH(32)) u_arm_level (
    .clk        (pclk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .write      (write_to(WORD_ARM_LEVEL)),
    .write_data (write_data),
    .value      (arm_level)
  );

  ddc_regs_field #(.WIDTH(32)) u_rearm_level (
    .clk        (pclk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .write      (write_to(WORD_REARM_LEVEL)),
    .write_data (write_data),
    .value      (rearm_level)
  );

  ddc_regs_field #(.WIDTH(16), .RESET_VALUE(MIN_DURATION_RESET)) u_min_duration (
    .clk        (pclk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .write      (write_to(WORD_MIN_DURATION)),
    .write_data (write_data[15:0]),
    .value      (min_duration)
  );

  ddc_regs_field #(.WIDTH(9)) u_post_count (
    .clk        (pclk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .write      (write_to(WORD_POST_COUNT)),
    .write_data (write_data[8:0]),
    .value      (post_count)
  );

  // Windows into the coefficient memory and the record
  ddc_regs_field #(.WIDTH(8)) u_coef_index (
    .clk        (pclk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .write      (write_to(WORD_COEF_INDEX)),
    .write_data (write_data[7:0]),
    .value      (coef_index)
  );

  ddc_regs_field #(.WIDTH(9)) u_record_index (
    .clk        (pclk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .write      (write_to(WORD_RECORD_INDEX)),
    .write_data (write_data[8:0]),
    .value      (record_index)
  );

  // Staged coefficient word and record power, without reset: the clk side may be sampling them
  for (genvar a = 0; a < TAPS; a++) begin : g_coef_tap
    logic        tap_clk;
    logic        tap_write;
    logic [19:0] tap;

    assign tap_write = write_to(WORD_COEF_TAP + 10'(a));

    ddc_clock_gate u_gate (
      .clk         (pclk),
      .enable      (tap_write || load_coef_tap),
      .test_enable (scan_en),
      .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      if (load_coef_tap) begin
        tap <= coef_tap_load_data[20*a +: 20];
      end else begin
        tap <= write_data[19:0];
      end
    end

    assign coef_tap[20*a +: 20] = tap;
  end

  logic record_p_clk;

  ddc_clock_gate u_record_p_gate (
    .clk         (pclk),
    .enable      (load_record_p),
    .test_enable (scan_en),
    .gated_clk   (record_p_clk)
  );

  always_ff @(posedge record_p_clk) begin
    record_p <= record_p_load_data;
  end

  // Select the local read data
  always_comb begin
    read_data = '0;
    case (read_word)
      WORD_ID:           read_data = {ID_PREFIX, 8'(MACS_PER_RAIL)};
      WORD_CTRL:         read_data[0] = ctrl_enable;
      WORD_STATE:        read_data[2:0] = {state_drained, state_core_reset, state_running};
      WORD_FTW:          read_data = ftw;
      WORD_PHASE_OFFSET: read_data = phase_offset;
      WORD_DECIM:        read_data[8:0] = decim;
      WORD_ZOOM_SHIFT:   read_data[5:0] = zoom_shift;
      WORD_SMOOTH_K:     read_data[3:0] = smooth_k;
      WORD_ARM_LEVEL:    read_data = arm_level;
      WORD_REARM_LEVEL:  read_data = rearm_level;
      WORD_MIN_DURATION: read_data[15:0] = min_duration;
      WORD_POST_COUNT:   read_data[8:0] = post_count;
      WORD_COEF_INDEX:   read_data[7:0] = coef_index;
      WORD_RECORD_INDEX: read_data[8:0] = record_index;
      WORD_RECORD_P:     read_data = record_p;
      default: begin
        for (int a = 0; a < TAPS; a++) begin
          if (read_word == WORD_COEF_TAP + 10'(a)) begin
            read_data[19:0] = coef_tap[20*a +: 20];
          end
        end
      end
    endcase
  end

endmodule
