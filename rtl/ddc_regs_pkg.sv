// APB register map

package ddc_regs_pkg;

  // Word addresses, paddr[11:2]
  localparam logic [9:0] WORD_ID            = 10'h000;
  localparam logic [9:0] WORD_CTRL          = 10'h001;
  localparam logic [9:0] WORD_STATE         = 10'h002;
  localparam logic [9:0] WORD_FTW           = 10'h004;
  localparam logic [9:0] WORD_PHASE_OFFSET  = 10'h005;
  localparam logic [9:0] WORD_DECIM         = 10'h006;
  localparam logic [9:0] WORD_ZOOM_SHIFT    = 10'h007;
  localparam logic [9:0] WORD_SMOOTH_K      = 10'h008;
  localparam logic [9:0] WORD_ARM_LEVEL     = 10'h009;
  localparam logic [9:0] WORD_REARM_LEVEL   = 10'h00A;
  localparam logic [9:0] WORD_MIN_DURATION  = 10'h00B;
  localparam logic [9:0] WORD_POST_COUNT    = 10'h00C;
  localparam logic [9:0] WORD_COEF_INDEX    = 10'h010;
  localparam logic [9:0] WORD_COEF_WRITE    = 10'h011;
  localparam logic [9:0] WORD_COEF_READ     = 10'h012;
  localparam logic [9:0] WORD_COEF_TAP      = 10'h014;
  localparam logic [9:0] WORD_RECORD_INDEX  = 10'h020;
  localparam logic [9:0] WORD_RECORD_IQ     = 10'h021;
  localparam logic [9:0] WORD_RECORD_P      = 10'h022;
  localparam logic [9:0] WORD_STATUS        = 10'h030;
  localparam logic [9:0] WORD_RECORD_COUNT  = 10'h031;
  localparam logic [9:0] WORD_TRIG_INDEX    = 10'h032;
  localparam logic [9:0] WORD_OVERFLOW      = 10'h033;

  localparam logic [23:0] ID_PREFIX = 24'h505444;

  // Reset values that are not zero
  localparam logic [8:0]  DECIM_RESET        = 9'd2;
  localparam logic [15:0] MIN_DURATION_RESET = 16'd1;

  // Accesses served by the clk side
  typedef enum logic [2:0] {
    OP_COEF_WRITE,
    OP_COEF_READ,
    OP_RECORD_READ,
    OP_STATUS,
    OP_RECORD_COUNT,
    OP_TRIG_INDEX,
    OP_OVERFLOW
  } access_op_t;

  // Status snapshot fields in the response
  localparam int STATUS_LSB       = 0;
  localparam int RECORD_COUNT_LSB = 4;
  localparam int TRIG_INDEX_LSB   = 14;
  localparam int OVERFLOW_LSB     = 23;
  localparam int SNAPSHOT_BITS    = 39;

endpackage
