// ---------------------------------------------------------------------------
// xrf_core.sv  Core logic below the pad ring
// ---------------------------------------------------------------------------

module xrf_core
  import xrf_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_sys,
  input  logic        rst_n,

  input  logic [7:0]  lane0_data,
  input  logic        lane0_valid,
  input  logic [7:0]  lane1_data,
  input  logic        lane1_valid,
  input  logic [7:0]  lane2_data,
  input  logic        lane2_valid,
  input  logic [7:0]  lane3_data,
  input  logic        lane3_valid,
  input  logic [7:0]  enc_data,
  input  logic        enc_valid,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic [15:0] out_data,
  output logic        out_valid,
  output logic        out_frame,
  output logic        out_clk,

  input  logic        jtag_tck,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  input  logic        jtag_trst_n,

  input  logic        test_mode,
  input  logic        scan_en
);

  // -------------------------------------------------------------------------
  // Clock roots
  // -------------------------------------------------------------------------

  logic clk_sys_i;
  logic clk_tck_i;

  xrf_clock_mux u_clk_sys_mux (
    .CLK0    (clk_sys),
    .CLK1    (clk_core),
    .SELECT  (test_mode),
    .CLK_OUT (clk_sys_i)
  );

  xrf_clock_mux u_clk_tck_mux (
    .CLK0    (jtag_tck),
    .CLK1    (clk_core),
    .SELECT  (test_mode),
    .CLK_OUT (clk_tck_i)
  );

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------

  logic rst_core_n;
  logic rst_sys_n;
  logic rst_tck_n;
  logic trst_source_n;

  xrf_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  xrf_reset_sync u_rst_sys (
    .clk       (clk_sys_i),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_sys_n)
  );

  // In test mode rst_n also resets the TCK domain, so one pin holds every
  // register of the scan chains
  xrf_test_mux u_trst_select (
    .data0    (jtag_trst_n),
    .data1    (rst_n),
    .select   (test_mode),
    .data_out (trst_source_n)
  );

  xrf_reset_sync u_rst_tck (
    .clk       (clk_tck_i),
    .rst_in_n  (trst_source_n),
    .test_mode (test_mode),
    .rst_out_n (rst_tck_n)
  );

  // -------------------------------------------------------------------------
  // Registers and configuration
  // -------------------------------------------------------------------------

  logic [RECIP_W-1:0]            cfg_inv_pitch;
  logic [POS_W-1:0]              cfg_origin;
  logic [PIX_W-1:0]              cfg_pixels;
  logic [LINE_W-1:0]             cfg_lines;
  logic [TS_W-1:0]               cfg_enc_latency;
  logic [TS_W-1:0]               cfg_span;
  logic [TS_W-1:0]               cfg_enc_interval;
  logic                          ctl_run;
  logic                          ctl_flush;
  logic                          ctl_clear;
  logic                          clear_sys;
  logic                          scan_idle;
  logic                          line_active;
  logic                          map_done;
  logic                          zeroing;
  logic                          bist_active;
  logic                          refuse;
  logic                          enc_gap;
  logic [LANES-1:0][COUNT_W-1:0] cnt_accept;
  logic [LANES-1:0][COUNT_W-1:0] cnt_cut;
  logic [LANES-1:0][COUNT_W-1:0] cnt_refused;
  logic [LANES-1:0][COUNT_W-1:0] cnt_overflow;
  logic [LANES-1:0]              overflow;
  logic [LANES-1:0][COUNT_W-1:0] cnt_old;
  logic [LANES-1:0][COUNT_W-1:0] cnt_outside;
  logic [LANES-1:0][COUNT_W-1:0] cnt_corrected;

  xrf_spi u_spi (
    .clk_sys          (clk_sys_i),
    .rst_sys_n        (rst_sys_n),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .spi_sclk         (spi_sclk),
    .spi_cs_n         (spi_cs_n),
    .spi_mosi         (spi_mosi),
    .spi_miso         (spi_miso),
    .cfg_inv_pitch    (cfg_inv_pitch),
    .cfg_origin       (cfg_origin),
    .cfg_pixels       (cfg_pixels),
    .cfg_lines        (cfg_lines),
    .cfg_enc_latency  (cfg_enc_latency),
    .cfg_span         (cfg_span),
    .cfg_enc_interval (cfg_enc_interval),
    .ctl_run          (ctl_run),
    .ctl_flush        (ctl_flush),
    .ctl_clear        (ctl_clear),
    .clear_sys        (clear_sys),
    .scan_idle        (scan_idle),
    .line_active      (line_active),
    .map_done         (map_done),
    .zeroing          (zeroing),
    .bist_active      (bist_active),
    .enc_gap          (enc_gap),
    .cnt_accept       (cnt_accept),
    .cnt_cut          (cnt_cut),
    .cnt_refused      (cnt_refused),
    .cnt_overflow     (cnt_overflow),
    .overflow         (overflow),
    .cnt_old          (cnt_old),
    .cnt_outside      (cnt_outside),
    .cnt_corrected    (cnt_corrected)
  );

  // -------------------------------------------------------------------------
  // Encoder
  // -------------------------------------------------------------------------

  logic               enc_valid_o;
  logic [TS_W-1:0]    enc_t;
  logic [POS_W-1:0]   enc_u;
  logic [POS_W-1:0]   enc_du;
  logic [RECIP_W-1:0] enc_r;
  logic               enc_first;

  xrf_encoder u_encoder (
    .clk_sys          (clk_sys_i),
    .rst_sys_n        (rst_sys_n),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .enc_data         (enc_data),
    .enc_valid        (enc_valid),
    .cfg_inv_pitch    (cfg_inv_pitch),
    .cfg_origin       (cfg_origin),
    .cfg_enc_latency  (cfg_enc_latency),
    .cfg_enc_interval (cfg_enc_interval),
    .line_active      (line_active),
    .ctl_clear        (ctl_clear),
    .enc_valid_o      (enc_valid_o),
    .enc_t            (enc_t),
    .enc_u            (enc_u),
    .enc_du           (enc_du),
    .enc_r            (enc_r),
    .enc_first        (enc_first),
    .enc_gap          (enc_gap)
  );

  // -------------------------------------------------------------------------
  // Rotation
  // -------------------------------------------------------------------------

  logic                          smp_valid;
  logic [TS_W-1:0]               smp_t;
  logic [POS_W-1:0]              smp_u;
  logic [POS_W-1:0]              smp_du;
  logic [RECIP_W-1:0]            smp_r;
  logic                          smp_first;
  logic                          smp_in_line;
  logic                          smp_parity;
  logic                          lane_flush;
  logic [BANKS-1:0][1:0]         bank_state;
  logic [BANKS-1:0][PIX_W-1:0]   bank_pixel;
  logic [BANKS-1:0]              bank_pend;
  logic [BANKS-1:0][PIX_W-1:0]   bank_next;
  logic                          line_parity;
  logic [LANES-1:0][TS_W-1:0]    lane_horizon;
  logic [LANES-1:0]              lane_held;
  logic                          corr_empty;
  logic                          sweep_valid;
  logic [1:0]                    sweep_lane;
  logic [1:0]                    sweep_bank;
  logic [BIN_W-1:0]              sweep_bin;
  logic                          sweep_start;
  logic                          hdr_valid;
  logic [WORD_W-1:0]             hdr_word;
  logic [LINE_W-1:0]             cur_line;

  xrf_rotation u_rotation (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .cfg_pixels   (cfg_pixels),
    .cfg_lines    (cfg_lines),
    .ctl_run      (ctl_run),
    .ctl_flush    (ctl_flush),
    .enc_valid_o  (enc_valid_o),
    .enc_t        (enc_t),
    .enc_u        (enc_u),
    .enc_du       (enc_du),
    .enc_r        (enc_r),
    .enc_first    (enc_first),
    .smp_valid    (smp_valid),
    .smp_t        (smp_t),
    .smp_u        (smp_u),
    .smp_du       (smp_du),
    .smp_r        (smp_r),
    .smp_first    (smp_first),
    .smp_in_line  (smp_in_line),
    .smp_parity   (smp_parity),
    .lane_flush   (lane_flush),
    .bank_state   (bank_state),
    .bank_pixel   (bank_pixel),
    .bank_pend    (bank_pend),
    .bank_next    (bank_next),
    .line_parity  (line_parity),
    .lane_horizon (lane_horizon),
    .lane_held    (lane_held),
    .corr_empty   (corr_empty),
    .sweep_valid  (sweep_valid),
    .sweep_lane   (sweep_lane),
    .sweep_bank   (sweep_bank),
    .sweep_bin    (sweep_bin),
    .sweep_start  (sweep_start),
    .hdr_valid    (hdr_valid),
    .hdr_word     (hdr_word),
    .cur_line     (cur_line),
    .scan_idle    (scan_idle),
    .line_active  (line_active),
    .map_done     (map_done)
  );

  // -------------------------------------------------------------------------
  // Lanes
  // -------------------------------------------------------------------------

  logic [LANES-1:0]              sweep_word_valid;
  logic [LANES-1:0][WORD_W-1:0]  sweep_word;
  logic [LANES-1:0]              corr_valid;
  logic [LANES-1:0]              corr_ready;
  logic [LANES-1:0]              corr_drop;
  logic [LANES-1:0][BIN_W-1:0]   corr_bin;
  logic [LANES-1:0][PIX_W-1:0]   corr_pixel;
  logic [LANES-1:0][8:0]         corr_weight;
  logic                          bist_en;
  logic                          bist_rd;
  logic [BIN_W-1:0]              bist_raddr;
  logic [1:0]                    bist_rcode;
  logic                          bist_wr;
  logic [BIN_W-1:0]              bist_waddr;
  logic [1:0]                    bist_wcode;
  logic                          bist_clear;
  logic [LANES*BANKS-1:0]        bist_fail;

  xrf_lane #(
    .LANE (0)
  ) u_lane0 (
    .clk_sys          (clk_sys_i),
    .rst_sys_n        (rst_sys_n),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .test_mode        (test_mode),
    .lane_data        (lane0_data),
    .lane_valid       (lane0_valid),
    .refuse           (refuse),
    .clear_sys        (clear_sys),
    .cnt_accept       (cnt_accept[0]),
    .cnt_cut          (cnt_cut[0]),
    .cnt_refused      (cnt_refused[0]),
    .cnt_overflow     (cnt_overflow[0]),
    .overflow         (overflow[0]),
    .cfg_span         (cfg_span),
    .ctl_clear        (ctl_clear),
    .smp_valid        (smp_valid),
    .smp_t            (smp_t),
    .smp_u            (smp_u),
    .smp_du           (smp_du),
    .smp_r            (smp_r),
    .smp_first        (smp_first),
    .smp_in_line      (smp_in_line),
    .smp_parity       (smp_parity),
    .lane_flush       (lane_flush),
    .bank_state       (bank_state),
    .bank_pixel       (bank_pixel),
    .bank_pend        (bank_pend),
    .bank_next        (bank_next),
    .line_parity      (line_parity),
    .sweep_valid      (sweep_valid),
    .sweep_lane       (sweep_lane),
    .sweep_bank       (sweep_bank),
    .sweep_bin        (sweep_bin),
    .sweep_start      (sweep_start),
    .sweep_word_valid (sweep_word_valid[0]),
    .sweep_word       (sweep_word[0]),
    .corr_valid       (corr_valid[0]),
    .corr_ready       (corr_ready[0]),
    .corr_drop        (corr_drop[0]),
    .corr_bin         (corr_bin[0]),
    .corr_pixel       (corr_pixel[0]),
    .corr_weight      (corr_weight[0]),
    .cnt_old          (cnt_old[0]),
    .cnt_outside      (cnt_outside[0]),
    .cnt_corrected    (cnt_corrected[0]),
    .lane_horizon     (lane_horizon[0]),
    .lane_held        (lane_held[0]),
    .bist_en          (bist_en),
    .bist_rd          (bist_rd),
    .bist_raddr       (bist_raddr),
    .bist_rcode       (bist_rcode),
    .bist_wr          (bist_wr),
    .bist_waddr       (bist_waddr),
    .bist_wcode       (bist_wcode),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[2:0])
  );

  xrf_lane #(
    .LANE (1)
  ) u_lane1 (
    .clk_sys          (clk_sys_i),
    .rst_sys_n        (rst_sys_n),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .test_mode        (test_mode),
    .lane_data        (lane1_data),
    .lane_valid       (lane1_valid),
    .refuse           (refuse),
    .clear_sys        (clear_sys),
    .cnt_accept       (cnt_accept[1]),
    .cnt_cut          (cnt_cut[1]),
    .cnt_refused      (cnt_refused[1]),
    .cnt_overflow     (cnt_overflow[1]),
    .overflow         (overflow[1]),
    .cfg_span         (cfg_span),
    .ctl_clear        (ctl_clear),
    .smp_valid        (smp_valid),
    .smp_t            (smp_t),
    .smp_u            (smp_u),
    .smp_du           (smp_du),
    .smp_r            (smp_r),
    .smp_first        (smp_first),
    .smp_in_line      (smp_in_line),
    .smp_parity       (smp_parity),
    .lane_flush       (lane_flush),
    .bank_state       (bank_state),
    .bank_pixel       (bank_pixel),
    .bank_pend        (bank_pend),
    .bank_next        (bank_next),
    .line_parity      (line_parity),
    .sweep_valid      (sweep_valid),
    .sweep_lane       (sweep_lane),
    .sweep_bank       (sweep_bank),
    .sweep_bin        (sweep_bin),
    .sweep_start      (sweep_start),
    .sweep_word_valid (sweep_word_valid[1]),
    .sweep_word       (sweep_word[1]),
    .corr_valid       (corr_valid[1]),
    .corr_ready       (corr_ready[1]),
    .corr_drop        (corr_drop[1]),
    .corr_bin         (corr_bin[1]),
    .corr_pixel       (corr_pixel[1]),
    .corr_weight      (corr_weight[1]),
    .cnt_old          (cnt_old[1]),
    .cnt_outside      (cnt_outside[1]),
    .cnt_corrected    (cnt_corrected[1]),
    .lane_horizon     (lane_horizon[1]),
    .lane_held        (lane_held[1]),
    .bist_en          (bist_en),
    .bist_rd          (bist_rd),
    .bist_raddr       (bist_raddr),
    .bist_rcode       (bist_rcode),
    .bist_wr          (bist_wr),
    .bist_waddr       (bist_waddr),
    .bist_wcode       (bist_wcode),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[5:3])
  );

  xrf_lane #(
    .LANE (2)
  ) u_lane2 (
    .clk_sys          (clk_sys_i),
    .rst_sys_n        (rst_sys_n),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .test_mode        (test_mode),
    .lane_data        (lane2_data),
    .lane_valid       (lane2_valid),
    .refuse           (refuse),
    .clear_sys        (clear_sys),
    .cnt_accept       (cnt_accept[2]),
    .cnt_cut          (cnt_cut[2]),
    .cnt_refused      (cnt_refused[2]),
    .cnt_overflow     (cnt_overflow[2]),
    .overflow         (overflow[2]),
    .cfg_span         (cfg_span),
    .ctl_clear        (ctl_clear),
    .smp_valid        (smp_valid),
    .smp_t            (smp_t),
    .smp_u            (smp_u),
    .smp_du           (smp_du),
    .smp_r            (smp_r),
    .smp_first        (smp_first),
    .smp_in_line      (smp_in_line),
    .smp_parity       (smp_parity),
    .lane_flush       (lane_flush),
    .bank_state       (bank_state),
    .bank_pixel       (bank_pixel),
    .bank_pend        (bank_pend),
    .bank_next        (bank_next),
    .line_parity      (line_parity),
    .sweep_valid      (sweep_valid),
    .sweep_lane       (sweep_lane),
    .sweep_bank       (sweep_bank),
    .sweep_bin        (sweep_bin),
    .sweep_start      (sweep_start),
    .sweep_word_valid (sweep_word_valid[2]),
    .sweep_word       (sweep_word[2]),
    .corr_valid       (corr_valid[2]),
    .corr_ready       (corr_ready[2]),
    .corr_drop        (corr_drop[2]),
    .corr_bin         (corr_bin[2]),
    .corr_pixel       (corr_pixel[2]),
    .corr_weight      (corr_weight[2]),
    .cnt_old          (cnt_old[2]),
    .cnt_outside      (cnt_outside[2]),
    .cnt_corrected    (cnt_corrected[2]),
    .lane_horizon     (lane_horizon[2]),
    .lane_held        (lane_held[2]),
    .bist_en          (bist_en),
    .bist_rd          (bist_rd),
    .bist_raddr       (bist_raddr),
    .bist_rcode       (bist_rcode),
    .bist_wr          (bist_wr),
    .bist_waddr       (bist_waddr),
    .bist_wcode       (bist_wcode),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[8:6])
  );

  xrf_lane #(
    .LANE (3)
  ) u_lane3 (
    .clk_sys          (clk_sys_i),
    .rst_sys_n        (rst_sys_n),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .test_mode        (test_mode),
    .lane_data        (lane3_data),
    .lane_valid       (lane3_valid),
    .refuse           (refuse),
    .clear_sys        (clear_sys),
    .cnt_accept       (cnt_accept[3]),
    .cnt_cut          (cnt_cut[3]),
    .cnt_refused      (cnt_refused[3]),
    .cnt_overflow     (cnt_overflow[3]),
    .overflow         (overflow[3]),
    .cfg_span         (cfg_span),
    .ctl_clear        (ctl_clear),
    .smp_valid        (smp_valid),
    .smp_t            (smp_t),
    .smp_u            (smp_u),
    .smp_du           (smp_du),
    .smp_r            (smp_r),
    .smp_first        (smp_first),
    .smp_in_line      (smp_in_line),
    .smp_parity       (smp_parity),
    .lane_flush       (lane_flush),
    .bank_state       (bank_state),
    .bank_pixel       (bank_pixel),
    .bank_pend        (bank_pend),
    .bank_next        (bank_next),
    .line_parity      (line_parity),
    .sweep_valid      (sweep_valid),
    .sweep_lane       (sweep_lane),
    .sweep_bank       (sweep_bank),
    .sweep_bin        (sweep_bin),
    .sweep_start      (sweep_start),
    .sweep_word_valid (sweep_word_valid[3]),
    .sweep_word       (sweep_word[3]),
    .corr_valid       (corr_valid[3]),
    .corr_ready       (corr_ready[3]),
    .corr_drop        (corr_drop[3]),
    .corr_bin         (corr_bin[3]),
    .corr_pixel       (corr_pixel[3]),
    .corr_weight      (corr_weight[3]),
    .cnt_old          (cnt_old[3]),
    .cnt_outside      (cnt_outside[3]),
    .cnt_corrected    (cnt_corrected[3]),
    .lane_horizon     (lane_horizon[3]),
    .lane_held        (lane_held[3]),
    .bist_en          (bist_en),
    .bist_rd          (bist_rd),
    .bist_raddr       (bist_raddr),
    .bist_rcode       (bist_rcode),
    .bist_wr          (bist_wr),
    .bist_waddr       (bist_waddr),
    .bist_wcode       (bist_wcode),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[11:9])
  );

  // -------------------------------------------------------------------------
  // Output stream
  // -------------------------------------------------------------------------

  // Scan-out stays low here and is joined to the chain ends by scan stitching
  logic [7:0] scan_out;

  assign scan_out = '0;

  xrf_output u_output (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .corr_valid       (corr_valid),
    .corr_ready       (corr_ready),
    .corr_drop        (corr_drop),
    .corr_bin         (corr_bin),
    .corr_pixel       (corr_pixel),
    .corr_weight      (corr_weight),
    .sweep_word_valid (sweep_word_valid),
    .sweep_word       (sweep_word),
    .hdr_valid        (hdr_valid),
    .hdr_word         (hdr_word),
    .cur_line         (cur_line),
    .corr_empty       (corr_empty),
    .rec_busy         (),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_out         (scan_out),
    .out_data         (out_data),
    .out_valid        (out_valid),
    .out_frame        (out_frame),
    .out_clk          (out_clk)
  );

  // -------------------------------------------------------------------------
  // TAP and BIST
  // -------------------------------------------------------------------------

  logic                   bist_req;
  logic                   bist_ack;
  logic [LANES*BANKS-1:0] bist_pass;
  logic                   bist_refused;

  xrf_tap u_tap (
    .clk_tck      (clk_tck_i),
    .rst_tck_n    (rst_tck_n),
    .jtag_tms     (jtag_tms),
    .jtag_tdi     (jtag_tdi),
    .jtag_tdo     (jtag_tdo),
    .bist_req     (bist_req),
    .bist_ack     (bist_ack),
    .bist_pass    (bist_pass),
    .bist_refused (bist_refused)
  );

  xrf_bist u_bist (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .test_mode    (test_mode),
    .bist_req     (bist_req),
    .bist_ack     (bist_ack),
    .bist_pass    (bist_pass),
    .bist_refused (bist_refused),
    .scan_idle    (scan_idle),
    .zeroing      (zeroing),
    .bist_active  (bist_active),
    .refuse       (refuse),
    .bist_en      (bist_en),
    .bist_rd      (bist_rd),
    .bist_raddr   (bist_raddr),
    .bist_rcode   (bist_rcode),
    .bist_wr      (bist_wr),
    .bist_waddr   (bist_waddr),
    .bist_wcode   (bist_wcode),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

endmodule
