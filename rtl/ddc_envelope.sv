// Envelope and trigger

module ddc_envelope (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        start,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [3:0]  cfg_smooth_k,
  input  logic [31:0] cfg_arm_level,
  input  logic [31:0] cfg_rearm_level,
  input  logic [15:0] cfg_min_duration,
  output logic        trigger,
  output logic        entry_valid,
  output logic [15:0] entry_i,
  output logic [15:0] entry_q,
  output logic [31:0] entry_power,
  output logic        entry_fire,
  output logic        armed
);

  localparam int AVERAGE_BITS = 47;

  logic clear;
  logic square_valid;
  logic power_valid;
  logic smooth_valid;
  logic compare_valid;

  logic clk_square;
  logic clk_power;
  logic clk_average;
  logic clk_smooth;
  logic clk_compare;
  logic clk_state;
  logic clk_entry;

  logic [31:0] square_sum_next;
  logic [31:0] square_carry_next;
  logic [31:0] square_sum;
  logic [31:0] square_carry;
  logic [15:0] square_i;
  logic [15:0] square_q;

  logic [31:0] power;
  logic [15:0] power_i;
  logic [15:0] power_q;

  logic [15:0] smooth_select;
  logic [AVERAGE_BITS-1:0] average;
  logic [AVERAGE_BITS-1:0] decay;
  logic [AVERAGE_BITS-1:0] addend;
  logic [AVERAGE_BITS-1:0] subtrahend;
  logic [AVERAGE_BITS-1:0] partial_sum;
  logic [AVERAGE_BITS-1:0] partial_carry;
  logic [AVERAGE_BITS-1:0] average_next;
  logic [31:0] smooth_power;
  logic [15:0] smooth_i;
  logic [15:0] smooth_q;

  logic [31:0] smoothed;
  logic        above_arm;
  logic        below_rearm;
  logic [31:0] compare_power;
  logic [15:0] compare_i;
  logic [15:0] compare_q;

  logic [15:0] last_count;
  logic [15:0] run_count;
  logic        reached;
  logic        fire;

  assign clear = !reset_n || !enable;

  // Advance the valid bits
  always_ff @(posedge clk) begin
    if (clear) begin
      square_valid <= 1'b0;
      power_valid <= 1'b0;
      smooth_valid <= 1'b0;
      compare_valid <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      square_valid <= in_valid;
      power_valid <= square_valid;
      smooth_valid <= power_valid;
      compare_valid <= smooth_valid;
      entry_valid <= compare_valid;
    end
  end

  // Gate each stage on its input valid, and open the gates of cleared registers on the clear too
  ddc_clock_gate u_gate_square (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_square)
  );

  ddc_clock_gate u_gate_power (
    .clk         (clk),
    .enable      (square_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_power)
  );

  ddc_clock_gate u_gate_average (
    .clk         (clk),
    .enable      (power_valid || clear),
    .test_enable (scan_en),
    .gated_clk   (clk_average)
  );

  ddc_clock_gate u_gate_smooth (
    .clk         (clk),
    .enable      (power_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_smooth)
  );

  ddc_clock_gate u_gate_compare (
    .clk         (clk),
    .enable      (smooth_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_compare)
  );

  ddc_clock_gate u_gate_state (
    .clk         (clk),
    .enable      (compare_valid || clear || start),
    .test_enable (scan_en),
    .gated_clk   (clk_state)
  );

  ddc_clock_gate u_gate_entry (
    .clk         (clk),
    .enable      (compare_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_entry)
  );

  // Cycle 1: compress the partial products of both squares
  ddc_envelope_squares u_squares (
    .in_i  (in_i),
    .in_q  (in_q),
    .sum   (square_sum_next),
    .carry (square_carry_next)
  );

  always_ff @(posedge clk_square) begin
    square_sum <= square_sum_next;
    square_carry <= square_carry_next;
    square_i <= in_i;
    square_q <= in_q;
  end

  // Cycle 2: add the two rows to the exact power
  always_ff @(posedge clk_power) begin
    power <= square_sum + square_carry;
    power_i <= square_i;
    power_q <= square_q;
  end

  // Decode the smoothing shift from its static register
  always_ff @(posedge clk) begin
    smooth_select <= 16'd1 << cfg_smooth_k;
  end

  function automatic logic [AVERAGE_BITS-1:0] shift_down(
    input logic [AVERAGE_BITS-1:0] value,
    input logic [15:0]             select
  );
    logic [AVERAGE_BITS-1:0] result;
    result = '0;
    for (int k = 0; k < 16; k++) begin
      result = result | ((value >> k) & {AVERAGE_BITS{select[k]}});
    end
    return result;
  endfunction

  // Cycle 3: update the smoother as A + P + ~(A >> k) + 1, one 3:2 row and one adder
  assign decay = shift_down(average, smooth_select);
  assign addend = {{(AVERAGE_BITS - 32){1'b0}}, power};
  assign subtrahend = ~decay;
  assign partial_sum = average ^ addend ^ subtrahend;
  assign partial_carry = {(average[AVERAGE_BITS-2:0] & addend[AVERAGE_BITS-2:0]) |
                          (average[AVERAGE_BITS-2:0] & subtrahend[AVERAGE_BITS-2:0]) |
                          (addend[AVERAGE_BITS-2:0] & subtrahend[AVERAGE_BITS-2:0]), 1'b1};
  assign average_next = partial_sum + partial_carry;

  always_ff @(posedge clk_average) begin
    if (clear) begin
      average <= '0;
    end else begin
      average <= average_next;
    end
  end

  always_ff @(posedge clk_smooth) begin
    smooth_power <= power;
    smooth_i <= power_i;
    smooth_q <= power_q;
  end

  // Cycle 4: compare S = A >> k with both levels
  // S never exceeds 2^31, so the bits of A >> k above 31 are always zero.
  assign smoothed = decay[31:0];

  always_ff @(posedge clk_compare) begin
    above_arm <= smoothed > cfg_arm_level;
    below_rearm <= smoothed < cfg_rearm_level;
    compare_power <= smooth_power;
    compare_i <= smooth_i;
    compare_q <= smooth_q;
  end

  // Cycle 5: count the run and fire at the minimum duration
  // Take the last count from the static duration register into a local one, which
  // keeps the decrement out of the path to the arm state.
  always_ff @(posedge clk) begin
    last_count <= (cfg_min_duration == 16'd0) ? 16'd0 : cfg_min_duration - 16'd1;
  end

  // The count only grows while it is below the last count and clears on firing,
  // so it stays below 65535 and never needs to saturate.
  assign reached = run_count == last_count;
  assign fire = compare_valid && armed && above_arm && reached;

  always_ff @(posedge clk_state) begin
    if (clear) begin
      run_count <= '0;
    end else if (compare_valid) begin
      if (armed && above_arm && !reached) begin
        run_count <= run_count + 16'd1;
      end else begin
        run_count <= '0;
      end
    end
  end

  // Keep the armed state while disabled so that the status can be read after a stop
  always_ff @(posedge clk_state) begin
    if (!reset_n) begin
      armed <= 1'b0;
    end else if (start) begin
      armed <= 1'b1;
    end else if (enable && compare_valid) begin
      if (armed) begin
        armed <= !fire;
      end else begin
        armed <= below_rearm;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      trigger <= 1'b0;
    end else begin
      trigger <= fire;
    end
  end

  assign entry_fire = trigger;

  always_ff @(posedge clk_entry) begin
    entry_i <= compare_i;
    entry_q <= compare_q;
    entry_power <= compare_power;
  end

endmodule
