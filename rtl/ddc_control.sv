// Control unit

module ddc_control
  import ddc_regs_pkg::*;
#(
  parameter int MACS_PER_RAIL = 4
) (
  input  logic                        pclk,
  input  logic                        presetn,
  input  logic                        psel,
  input  logic                        penable,
  input  logic                        pwrite,
  input  logic [11:0]                 paddr,
  input  logic [31:0]                 pwdata,
  output logic [31:0]                 prdata,
  output logic                        pready,
  output logic                        pslverr,
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  output logic                        reset_n,
  output logic                        enable,
  output logic                        start,
  output logic [31:0]                 cfg_ftw,
  output logic [31:0]                 cfg_phase_offset,
  output logic [8:0]                  cfg_decim,
  output logic [5:0]                  cfg_zoom_shift,
  output logic [3:0]                  cfg_smooth_k,
  output logic [31:0]                 cfg_arm_level,
  output logic [31:0]                 cfg_rearm_level,
  output logic [15:0]                 cfg_min_duration,
  output logic [8:0]                  cfg_post_count,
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
  input  logic [15:0]                 overflow_count,
  input  logic                        stream_empty
);

  localparam int TAP_BITS       = 20 * MACS_PER_RAIL;
  localparam int RESPONSE_WIDTH = TAP_BITS > 64 ? TAP_BITS : 64;

  logic                      preset_n;
  logic                      write_enable;
  logic [9:0]                access_word;
  logic [31:0]               write_data;
  logic                      load_coef_tap;
  logic                      load_record_p;
  logic [31:0]               register_data;
  logic                      ctrl_enable;
  logic                      state_running;
  logic                      state_core_reset;
  logic                      running;
  logic                      core_in_reset;
  logic                      drained;
  logic                      state_drained;
  logic [31:0]               ftw;
  logic [31:0]               phase_offset;
  logic [8:0]                decim;
  logic [5:0]                zoom_shift;
  logic [3:0]                smooth_k;
  logic [31:0]               arm_level;
  logic [31:0]               rearm_level;
  logic [15:0]               min_duration;
  logic [8:0]                post_count;
  logic [7:0]                apb_coef_index;
  logic [8:0]                record_index;
  logic [TAP_BITS-1:0]       coef_tap;
  logic                      request;
  access_op_t                request_op;
  logic [8:0]                request_index;
  logic                      acknowledge;
  logic                      abort;
  logic                      response_error;
  logic [RESPONSE_WIDTH-1:0] response_data;

  // Synchronize both resets
  ddc_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (reset_n)
  );

  ddc_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .reset_out_n (preset_n)
  );

  // APB side
  ddc_apb #(
    .MACS_PER_RAIL (MACS_PER_RAIL)
  ) u_apb (
    .pclk             (pclk),
    .reset_n          (preset_n),
    .scan_en          (scan_en),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .paddr            (paddr),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .write_enable     (write_enable),
    .access_word      (access_word),
    .write_data       (write_data),
    .load_coef_tap    (load_coef_tap),
    .load_record_p    (load_record_p),
    .read_data        (register_data),
    .ctrl_enable      (ctrl_enable),
    .coef_index       (apb_coef_index),
    .record_index     (record_index),
    .state_running    (state_running),
    .state_core_reset (state_core_reset),
    .core_running     (running),
    .core_in_reset    (core_in_reset),
    .state_drained    (state_drained),
    .core_drained     (drained),
    .request          (request),
    .request_op       (request_op),
    .request_index    (request_index),
    .acknowledge      (acknowledge),
    .abort            (abort),
    .response_error   (response_error),
    .response_data    (response_data[63:0])
  );

  ddc_regs #(
    .MACS_PER_RAIL (MACS_PER_RAIL)
  ) u_regs (
    .pclk               (pclk),
    .reset_n            (preset_n),
    .scan_en            (scan_en),
    .write_enable       (write_enable),
    .write_word         (access_word),
    .write_data         (write_data),
    .load_coef_tap      (load_coef_tap),
    .coef_tap_load_data (response_data[TAP_BITS-1:0]),
    .load_record_p      (load_record_p),
    .record_p_load_data (response_data[31:0]),
    .state_running      (state_running),
    .state_core_reset   (state_core_reset),
    .state_drained      (state_drained),
    .read_word          (access_word),
    .read_data          (register_data),
    .ctrl_enable        (ctrl_enable),
    .ftw                (ftw),
    .phase_offset       (phase_offset),
    .decim              (decim),
    .zoom_shift         (zoom_shift),
    .smooth_k           (smooth_k),
    .arm_level          (arm_level),
    .rearm_level        (rearm_level),
    .min_duration       (min_duration),
    .post_count         (post_count),
    .coef_index         (apb_coef_index),
    .record_index       (record_index),
    .coef_tap           (coef_tap)
  );

  // clk side
  ddc_cdc_config u_cdc_config (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .ctrl_enable      (ctrl_enable),
    .ftw              (ftw),
    .phase_offset     (phase_offset),
    .decim            (decim),
    .zoom_shift       (zoom_shift),
    .smooth_k         (smooth_k),
    .arm_level        (arm_level),
    .rearm_level      (rearm_level),
    .min_duration     (min_duration),
    .post_count       (post_count),
    .enable           (enable),
    .start            (start),
    .running          (running),
    .in_reset         (core_in_reset),
    .stream_empty     (stream_empty),
    .drained          (drained),
    .cfg_ftw          (cfg_ftw),
    .cfg_phase_offset (cfg_phase_offset),
    .cfg_decim        (cfg_decim),
    .cfg_zoom_shift   (cfg_zoom_shift),
    .cfg_smooth_k     (cfg_smooth_k),
    .cfg_arm_level    (cfg_arm_level),
    .cfg_rearm_level  (cfg_rearm_level),
    .cfg_min_duration (cfg_min_duration),
    .cfg_post_count   (cfg_post_count)
  );

  ddc_access #(
    .MACS_PER_RAIL  (MACS_PER_RAIL),
    .RESPONSE_WIDTH (RESPONSE_WIDTH)
  ) u_access (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .request        (request),
    .request_op     (request_op),
    .request_index  (request_index),
    .request_wdata  (coef_tap),
    .acknowledge    (acknowledge),
    .abort          (abort),
    .response_error (response_error),
    .response_data  (response_data),
    .coef_request   (coef_request),
    .coef_write     (coef_write),
    .coef_index     (coef_index),
    .coef_wdata     (coef_wdata),
    .coef_done      (coef_done),
    .coef_rdata     (coef_rdata),
    .read_request   (read_request),
    .read_index     (read_index),
    .read_done      (read_done),
    .read_data      (read_data),
    .read_error     (read_error),
    .triggered      (triggered),
    .frozen         (frozen),
    .stall          (stall),
    .armed          (armed),
    .record_count   (record_count),
    .trig_index     (trig_index),
    .overflow_count (overflow_count)
  );

endmodule
