// Filtered stream skid buffer

module ddc_stream (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        start,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        out_ready,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic [15:0] overflow_count,
  output logic        stall,
  output logic        empty
);

  logic        clear;
  logic        status_clear;
  logic        take;
  logic        drop;
  logic        skid_valid;
  logic [15:0] skid_i;
  logic [15:0] skid_q;
  logic        head_valid_taken;
  logic        head_valid_kept;
  logic [15:0] head_i_taken;
  logic [15:0] head_q_taken;
  logic [15:0] head_i_kept;
  logic [15:0] head_q_kept;
  logic        skid_valid_taken;
  logic        skid_valid_kept;
  logic        skid_load_kept;
  logic        skid_load;
  logic        drop_event;
  logic        stall_event;

  // Leave the stream ungated, because out_ready arrives too late for a clock gate enable
  logic unused_scan_en;
  assign unused_scan_en = scan_en;

  // Clear held samples only in reset. A disable keeps them valid until they are taken.
  assign clear = !reset_n;
  assign status_clear = !reset_n || start;

  // Act on out_ready in the cycle it is sampled
  assign take = out_valid && out_ready;
  assign drop = in_valid && out_valid && skid_valid && !out_ready;

  // Prepare both outcomes so that out_ready only selects between them
  assign head_valid_taken = skid_valid || in_valid;
  assign head_i_taken = skid_valid ? skid_i : in_i;
  assign head_q_taken = skid_valid ? skid_q : in_q;
  assign head_valid_kept = out_valid || in_valid;
  assign head_i_kept = out_valid ? out_i : in_i;
  assign head_q_kept = out_valid ? out_q : in_q;
  assign skid_valid_taken = skid_valid && in_valid;
  assign skid_valid_kept = skid_valid || (out_valid && in_valid);
  assign skid_load_kept = out_valid && !skid_valid && in_valid;
  assign skid_load = take ? skid_valid_taken : skid_load_kept;

  // Update the port register
  always_ff @(posedge clk) begin
    if (clear) begin
      out_valid <= 1'b0;
      out_i <= '0;
      out_q <= '0;
    end else if (take) begin
      out_valid <= head_valid_taken;
      out_i <= head_i_taken;
      out_q <= head_q_taken;
    end else begin
      out_valid <= head_valid_kept;
      out_i <= head_i_kept;
      out_q <= head_q_kept;
    end
  end

  // Update the entry behind the port
  always_ff @(posedge clk) begin
    if (clear) begin
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= skid_valid_taken;
    end else begin
      skid_valid <= skid_valid_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_i <= in_i;
      skid_q <= in_q;
    end
  end

  // Report an empty stream with nothing arriving
  assign empty = !out_valid && !in_valid;

  // Register the drop and stall events so that out_ready reaches only the buffer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drop_event <= 1'b0;
      stall_event <= 1'b0;
    end else begin
      drop_event <= enable && drop;
      stall_event <= enable && ((out_valid && !out_ready) || drop);
    end
  end

  // Count drops and flag stalls since the enable
  always_ff @(posedge clk) begin
    if (status_clear) begin
      overflow_count <= '0;
    end else if (drop_event && overflow_count != 16'hFFFF) begin
      overflow_count <= overflow_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (status_clear) begin
      stall <= 1'b0;
    end else if (stall_event) begin
      stall <= 1'b1;
    end
  end

endmodule
