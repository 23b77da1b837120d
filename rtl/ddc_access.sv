// clk side access engine

module ddc_access
  import ddc_regs_pkg::*;
#(
  parameter int MACS_PER_RAIL  = 4,
  parameter int RESPONSE_WIDTH = 80
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,
  input  logic                        request,
  input  access_op_t                  request_op,
  input  logic [8:0]                  request_index,
  input  logic [20*MACS_PER_RAIL-1:0] request_wdata,
  output logic                        acknowledge,
  output logic                        abort,
  output logic                        response_error,
  output logic [RESPONSE_WIDTH-1:0]   response_data,
  output logic                        coef_request,
  output logic                        coef_write,
  output logic [7:0]                  coef_index,
  output logic [20*MACS_PER_RAIL-1:0] coef_wdata,
  input  logic                        coef_done,
  input  logic [20*MACS_PER_RAIL-1:0] coef_rdata,
  output logic                        read_request,
  output logic [8:0]                  read_index,
  input  logic                        read_done,
  input  logic [63:0]                 read_data,
  input  logic                        read_error,
  input  logic                        triggered,
  input  logic                        frozen,
  input  logic                        stall,
  input  logic                        armed,
  input  logic [9:0]                  record_count,
  input  logic [8:0]                  trig_index,
  input  logic [15:0]                 overflow_count
);

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT,
    ANSWER
  } state_t;

  state_t                      state;
  logic                        request_sync;
  logic                        reset_pending;
  logic                        capture;
  logic                        capture_clk;
  access_op_t                  op;
  logic [8:0]                  index;
  logic                        op_is_coef;
  logic                        op_is_record;
  logic                        done;
  logic                        load_response;
  logic                        response_clk;
  logic [RESPONSE_WIDTH-1:0]   response_next;
  logic [SNAPSHOT_BITS-1:0]    snapshot;

  ddc_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // Take the request data once the synchronized request shows it stable
  assign capture = state == IDLE && request_sync && !reset_pending;

  ddc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    op         <= request_op;
    index      <= request_index;
    coef_wdata <= request_wdata;
  end

  assign op_is_coef   = op == OP_COEF_WRITE || op == OP_COEF_READ;
  assign op_is_record = op == OP_RECORD_READ;
  assign coef_write   = op == OP_COEF_WRITE;
  assign coef_index   = index[7:0];
  assign read_index   = index;

  // Step the handshake. A request seen before the request line has been low since reset
  // may predate the reset, so it is refused rather than served.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state         <= IDLE;
      reset_pending <= 1'b1;
      acknowledge   <= 1'b0;
      abort         <= 1'b0;
      coef_request  <= 1'b0;
      read_request  <= 1'b0;
    end else begin
      coef_request <= 1'b0;
      read_request <= 1'b0;
      case (state)
        IDLE: begin
          if (!request_sync) begin
            reset_pending <= 1'b0;
          end else if (reset_pending) begin
            abort <= 1'b1;
            state <= ANSWER;
          end else begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          if (op_is_coef) begin
            coef_request <= 1'b1;
            state        <= WAIT;
          end else if (op_is_record) begin
            read_request <= 1'b1;
            state        <= WAIT;
          end else begin
            acknowledge <= 1'b1;
            state       <= ANSWER;
          end
        end
        WAIT: begin
          if (done) begin
            acknowledge <= 1'b1;
            state       <= ANSWER;
          end
        end
        ANSWER: begin
          if (!request_sync) begin
            acknowledge   <= 1'b0;
            abort         <= 1'b0;
            reset_pending <= 1'b0;
            state         <= IDLE;
          end
        end
      endcase
    end
  end

  // Load the response in the cycle the acknowledge rises
  assign done          = op_is_coef ? coef_done : read_done;
  assign load_response = (state == ISSUE && !op_is_coef && !op_is_record) || (state == WAIT && done);

  assign snapshot = {overflow_count, trig_index, record_count, armed, stall, frozen, triggered};

  always_comb begin
    response_next = '0;
    if (op_is_record) begin
      response_next[63:0] = read_data;
    end else if (op_is_coef) begin
      response_next[20*MACS_PER_RAIL-1:0] = coef_rdata;
    end else begin
      response_next[SNAPSHOT_BITS-1:0] = snapshot;
    end
  end

  // Keep the response through a reset: the pclk side may be sampling it
  ddc_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (load_response),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data  <= response_next;
    response_error <= op_is_record && read_error;
  end

endmodule
