// Pretrigger record

module ddc_record (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        start,
  input  logic        entry_valid,
  input  logic [15:0] entry_i,
  input  logic [15:0] entry_q,
  input  logic [31:0] entry_power,
  input  logic        entry_fire,
  input  logic [8:0]  cfg_post_count,
  input  logic        read_request,
  input  logic [8:0]  read_index,
  output logic        read_done,
  output logic [63:0] read_data,
  output logic        read_error,
  output logic        triggered,
  output logic        frozen,
  output logic [9:0]  record_count,
  output logic [8:0]  trig_index
);

  logic       status_clear;
  logic       clk_status;
  logic       write;
  logic       first_fire;
  logic       last_entry;
  logic [8:0] write_index;
  logic [8:0] post_left;
  logic       refuse;
  logic       read_issue;
  logic [1:0] read_pending;
  logic [1:0] error_pending;

  assign status_clear = !reset_n || start;

  // Write every entry while enabled until the record freezes
  assign write = entry_valid && enable && !frozen;
  assign first_fire = entry_fire && !triggered;
  assign last_entry = first_fire ? (cfg_post_count == 9'd0) : (triggered && post_left == 9'd1);

  ddc_clock_gate u_gate_status (
    .clk         (clk),
    .enable      (write || status_clear),
    .test_enable (scan_en),
    .gated_clk   (clk_status)
  );

  always_ff @(posedge clk_status) begin
    if (status_clear) begin
      write_index <= '0;
      record_count <= '0;
      triggered <= 1'b0;
      frozen <= 1'b0;
      trig_index <= '0;
      post_left <= '0;
    end else if (write) begin
      write_index <= write_index + 9'd1;
      if (record_count != 10'd512) begin
        record_count <= record_count + 10'd1;
      end
      if (first_fire) begin
        triggered <= 1'b1;
        trig_index <= write_index;
        post_left <= cfg_post_count;
      end else if (triggered) begin
        post_left <= post_left - 9'd1;
      end
      if (last_entry) begin
        frozen <= 1'b1;
      end
    end
  end

  // Refuse a read while the record is being written, without touching the memory
  assign refuse = enable && !frozen;
  assign read_issue = read_request && !refuse;

  ddc_record_memory u_memory (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .access     (write || read_issue),
    .write      (write),
    .address    (write ? write_index : read_index),
    .write_data ({entry_i, entry_q, entry_power}),
    .read_data  (read_data)
  );

  // Answer three cycles after the request, when the captured word is on read_data
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pending <= 2'b00;
      error_pending <= 2'b00;
      read_done <= 1'b0;
      read_error <= 1'b0;
    end else begin
      read_pending <= {read_pending[0], read_request};
      error_pending <= {error_pending[0], refuse};
      read_done <= read_pending[1];
      if (read_pending[1]) begin
        read_error <= error_pending[1];
      end
    end
  end

endmodule
