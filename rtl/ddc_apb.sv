// APB slave and clk side requester

module ddc_apb
  import ddc_regs_pkg::*;
#(
  parameter int MACS_PER_RAIL = 4
) (
  input  logic                      pclk,
  input  logic                      reset_n,
  input  logic                      scan_en,
  input  logic                      psel,
  input  logic                      penable,
  input  logic                      pwrite,
  input  logic [11:0]               paddr,
  input  logic [31:0]               pwdata,
  output logic [31:0]               prdata,
  output logic                      pready,
  output logic                      pslverr,
  output logic                      write_enable,
  output logic [9:0]                access_word,
  output logic [31:0]               write_data,
  output logic                      load_coef_tap,
  output logic                      load_record_p,
  input  logic [31:0]               read_data,
  input  logic                      ctrl_enable,
  input  logic [7:0]                coef_index,
  input  logic [8:0]                record_index,
  output logic                      state_running,
  output logic                      state_core_reset,
  input  logic                      core_running,
  input  logic                      core_in_reset,
  output logic                      state_drained,
  input  logic                      core_drained,
  output logic                      request,
  output access_op_t                request_op,
  output logic [8:0]                request_index,
  input  logic                      acknowledge,
  input  logic                      abort,
  input  logic                      response_error,
  input  logic [63:0]               response_data
);

  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [9:0]  paddr_q;
  logic [31:0] pwdata_q;
  logic [1:0]  unused_paddr;
  logic        access_seen;
  logic        access_start;

  logic        is_config;
  logic        is_coef_tap;
  logic        is_local_rw;
  logic        is_local_ro;
  logic        is_coef_command;
  logic        is_clk_read;
  logic        decim_invalid;
  logic        refused;
  logic        goes_to_clk;
  access_op_t  access_op;

  logic        busy;
  logic        busy_next;
  logic        request_next;
  logic        load_request;
  logic        quiet;
  logic        acknowledge_sync;
  logic        abort_sync;
  logic        complete;
  logic        complete_error;
  logic [31:0] complete_data;
  logic [31:0] response_word;
  logic        prdata_clk;

  // Register the bus beside the pins
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      psel_q      <= 1'b0;
      penable_q   <= 1'b0;
      access_seen <= 1'b0;
    end else begin
      psel_q      <= psel;
      penable_q   <= penable;
      access_seen <= psel_q && penable_q;
    end
  end

  always_ff @(posedge pclk) begin
    pwrite_q <= pwrite;
    paddr_q  <= paddr[11:2];
    pwdata_q <= pwdata;
  end

  assign unused_paddr = paddr[1:0];

  // Decode each access once, in the first cycle of its access phase
  assign access_start = psel_q && penable_q && !access_seen;
  assign access_word  = paddr_q;
  assign write_data   = pwdata_q;

  // Bring the clk side state and handshake into pclk
  ddc_sync u_running_sync (
    .clk      (pclk),
    .data_in  (core_running),
    .data_out (state_running)
  );

  ddc_sync u_core_reset_sync (
    .clk      (pclk),
    .data_in  (core_in_reset),
    .data_out (state_core_reset)
  );

  ddc_sync u_drained_sync (
    .clk      (pclk),
    .data_in  (core_drained),
    .data_out (state_drained)
  );

  ddc_sync u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  ddc_sync u_abort_sync (
    .clk      (pclk),
    .data_in  (abort),
    .data_out (abort_sync)
  );

  assign quiet = !acknowledge_sync && !abort_sync;

  // Sort the address
  assign is_config       = paddr_q >= WORD_FTW && paddr_q <= WORD_POST_COUNT;
  assign is_coef_tap     = paddr_q >= WORD_COEF_TAP && paddr_q < WORD_COEF_TAP + 10'(MACS_PER_RAIL);
  assign is_local_rw     = paddr_q == WORD_CTRL || is_config || paddr_q == WORD_COEF_INDEX || is_coef_tap
                           || paddr_q == WORD_RECORD_INDEX;
  assign is_local_ro     = paddr_q == WORD_ID || paddr_q == WORD_STATE || paddr_q == WORD_RECORD_P;
  assign is_coef_command = paddr_q == WORD_COEF_WRITE || paddr_q == WORD_COEF_READ;
  assign is_clk_read     = paddr_q == WORD_RECORD_IQ || (paddr_q >= WORD_STATUS && paddr_q <= WORD_OVERFLOW);
  assign decim_invalid   = paddr_q == WORD_DECIM && (pwdata_q < 32'd2 || pwdata_q > 32'd256);

  // Decide whether the access is refused or needs the clk side
  always_comb begin
    refused     = 1'b0;
    goes_to_clk = 1'b0;
    if (pwrite_q) begin
      if (is_local_rw) begin
        refused = (is_config && ctrl_enable) || decim_invalid;
      end else if (is_coef_command) begin
        refused     = ctrl_enable || state_running || state_core_reset;
        goes_to_clk = !refused;
      end else begin
        refused = 1'b1;
      end
    end else begin
      if (is_clk_read) begin
        refused     = state_core_reset;
        goes_to_clk = !refused;
      end else begin
        refused = !(is_local_rw || is_local_ro || is_coef_command);
      end
    end
  end

  always_comb begin
    case (paddr_q)
      WORD_COEF_WRITE:   access_op = OP_COEF_WRITE;
      WORD_COEF_READ:    access_op = OP_COEF_READ;
      WORD_RECORD_IQ:    access_op = OP_RECORD_READ;
      WORD_RECORD_COUNT: access_op = OP_RECORD_COUNT;
      WORD_TRIG_INDEX:   access_op = OP_TRIG_INDEX;
      WORD_OVERFLOW:     access_op = OP_OVERFLOW;
      default:           access_op = OP_STATUS;
    endcase
  end

  // Hold the request data, without reset, while the clk side uses it
  always_ff @(posedge pclk) begin
    if (load_request) begin
      request_op    <= access_op;
      request_index <= is_coef_command ? {1'b0, coef_index} : record_index;
    end
  end

  // Pick the answer out of the response
  always_comb begin
    response_word = '0;
    case (request_op)
      OP_RECORD_READ:  response_word = response_data[63:32];
      OP_STATUS:       response_word[3:0] = response_data[STATUS_LSB +: 4];
      OP_RECORD_COUNT: response_word[9:0] = response_data[RECORD_COUNT_LSB +: 10];
      OP_TRIG_INDEX:   response_word[8:0] = response_data[TRIG_INDEX_LSB +: 9];
      OP_OVERFLOW:     response_word[15:0] = response_data[OVERFLOW_LSB +: 16];
      default:         response_word = '0;
    endcase
  end

  // Step the access
  always_comb begin
    busy_next      = busy;
    request_next   = request;
    load_request   = 1'b0;
    write_enable   = 1'b0;
    load_coef_tap  = 1'b0;
    load_record_p  = 1'b0;
    complete       = 1'b0;
    complete_error = 1'b0;
    complete_data  = '0;
    if (!busy) begin
      if (access_start && goes_to_clk) begin
        load_request = 1'b1;
        busy_next    = 1'b1;
        request_next = quiet;
      end else if (access_start) begin
        complete       = 1'b1;
        complete_error = refused;
        write_enable   = pwrite_q && !refused;
        if (!pwrite_q && !refused) begin
          complete_data = read_data;
        end
      end
    end else if (!request) begin
      // Wait for the clk side to drop the previous answer before asking again
      request_next = quiet;
    end else if (state_core_reset || abort_sync) begin
      complete       = 1'b1;
      complete_error = 1'b1;
      busy_next      = 1'b0;
      request_next   = 1'b0;
    end else if (acknowledge_sync) begin
      complete       = 1'b1;
      complete_error = response_error;
      busy_next      = 1'b0;
      request_next   = 1'b0;
      if (!response_error) begin
        complete_data = response_word;
        load_coef_tap = request_op == OP_COEF_READ;
        load_record_p = request_op == OP_RECORD_READ;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      busy    <= 1'b0;
      request <= 1'b0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      busy    <= busy_next;
      request <= request_next;
      pready  <= complete;
      pslverr <= complete && complete_error;
    end
  end

  // Drive the read data from a register beside the pins
  ddc_clock_gate u_prdata_gate (
    .clk         (pclk),
    .enable      (complete || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (prdata_clk)
  );

  always_ff @(posedge prdata_clk) begin
    if (!reset_n) begin
      prdata <= '0;
    end else begin
      prdata <= complete_data;
    end
  end

endmodule
