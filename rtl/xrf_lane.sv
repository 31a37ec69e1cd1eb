// ---------------------------------------------------------------------------
// xrf_lane.sv  One detector lane from pins to banks
// ---------------------------------------------------------------------------

module xrf_lane
  import xrf_pkg::*;
#(
  parameter int unsigned LANE = 0
) (
  input  logic                          clk_sys,
  input  logic                          rst_sys_n,
  input  logic                          clk_core,
  input  logic                          rst_core_n,
  input  logic                          test_mode,

  // Event bytes and sys counters
  input  logic [7:0]                    lane_data,
  input  logic                          lane_valid,
  input  logic                          refuse,
  input  logic                          clear_sys,
  output logic [COUNT_W-1:0]            cnt_accept,
  output logic [COUNT_W-1:0]            cnt_cut,
  output logic [COUNT_W-1:0]            cnt_refused,
  output logic [COUNT_W-1:0]            cnt_overflow,
  output logic                          overflow,

  // Configuration
  input  logic [TS_W-1:0]               cfg_span,
  input  logic                          ctl_clear,

  // Samples
  input  logic                          smp_valid,
  input  logic [TS_W-1:0]               smp_t,
  input  logic [POS_W-1:0]              smp_u,
  input  logic [POS_W-1:0]              smp_du,
  input  logic [RECIP_W-1:0]            smp_r,
  input  logic                          smp_first,
  input  logic                          smp_in_line,
  input  logic                          smp_parity,
  input  logic                          lane_flush,

  // Bank table
  input  logic [BANKS-1:0][1:0]         bank_state,
  input  logic [BANKS-1:0][PIX_W-1:0]   bank_pixel,
  input  logic [BANKS-1:0]              bank_pend,
  input  logic [BANKS-1:0][PIX_W-1:0]   bank_next,
  input  logic                          line_parity,

  // Sweep
  input  logic                          sweep_valid,
  input  logic [1:0]                    sweep_lane,
  input  logic [1:0]                    sweep_bank,
  input  logic [BIN_W-1:0]              sweep_bin,
  input  logic                          sweep_start,
  output logic                          sweep_word_valid,
  output logic [WORD_W-1:0]             sweep_word,

  // Corrections
  output logic                          corr_valid,
  input  logic                          corr_ready,
  input  logic                          corr_drop,
  output logic [BIN_W-1:0]              corr_bin,
  output logic [PIX_W-1:0]              corr_pixel,
  output logic [8:0]                    corr_weight,

  // Core counters and horizon
  output logic [COUNT_W-1:0]            cnt_old,
  output logic [COUNT_W-1:0]            cnt_outside,
  output logic [COUNT_W-1:0]            cnt_corrected,
  output logic [TS_W-1:0]               lane_horizon,
  output logic                          lane_held,

  // BIST bus
  input  logic                          bist_en,
  input  logic                          bist_rd,
  input  logic [BIN_W-1:0]              bist_raddr,
  input  logic [1:0]                    bist_rcode,
  input  logic                          bist_wr,
  input  logic [BIN_W-1:0]              bist_waddr,
  input  logic [1:0]                    bist_wcode,
  input  logic                          bist_clear,
  output logic [BANKS-1:0]              bist_fail
);

  // -------------------------------------------------------------------------
  // Capture
  // -------------------------------------------------------------------------

  logic        ev_valid;
  logic        ev_ready;
  logic [31:0] ev_word;

  xrf_lane_capture u_capture (
    .clk_sys      (clk_sys),
    .rst_sys_n    (rst_sys_n),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .lane_data    (lane_data),
    .lane_valid   (lane_valid),
    .refuse       (refuse),
    .clear_sys    (clear_sys),
    .cnt_accept   (cnt_accept),
    .cnt_cut      (cnt_cut),
    .cnt_refused  (cnt_refused),
    .cnt_overflow (cnt_overflow),
    .overflow     (overflow),
    .ev_valid     (ev_valid),
    .ev_ready     (ev_ready),
    .ev_word      (ev_word)
  );

  // -------------------------------------------------------------------------
  // Reorder window
  // -------------------------------------------------------------------------

  logic             rel_valid;
  logic             rel_ready;
  logic [TS_W-1:0]  rel_t;
  logic [11:0]      rel_energy;
  logic [TS_W-1:0]  win_horizon;
  logic             win_horizon_valid;
  logic             prior_valid;
  logic [TS_W-1:0]  prior_t;

  xrf_reorder u_reorder (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .test_mode         (test_mode),
    .ev_valid          (ev_valid),
    .ev_ready          (ev_ready),
    .ev_word           (ev_word),
    .smp_valid         (smp_valid),
    .smp_t             (smp_t),
    .prior_valid       (prior_valid),
    .prior_t           (prior_t),
    .cfg_span          (cfg_span),
    .lane_flush        (lane_flush),
    .rel_valid         (rel_valid),
    .rel_ready         (rel_ready),
    .rel_t             (rel_t),
    .rel_energy        (rel_energy),
    .win_horizon       (win_horizon),
    .win_horizon_valid (win_horizon_valid)
  );

  // -------------------------------------------------------------------------
  // Interpolator
  // -------------------------------------------------------------------------

  logic             ip_valid;
  logic             ip_ready;
  logic [PIX_W-1:0] ip_p;
  logic [7:0]       ip_f;
  logic [BIN_W-1:0] ip_bin;
  logic [TS_W-1:0]  ip_t;
  logic             ip_in_line;
  logic             ip_parity;
  logic             ip_busy;
  logic [TS_W-1:0]  ip_oldest_t;
  logic             old_drop;

  xrf_interpolator u_interpolator (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .smp_valid   (smp_valid),
    .smp_t       (smp_t),
    .smp_u       (smp_u),
    .smp_du      (smp_du),
    .smp_r       (smp_r),
    .smp_first   (smp_first),
    .smp_in_line (smp_in_line),
    .smp_parity  (smp_parity),
    .prior_valid (prior_valid),
    .prior_t     (prior_t),
    .rel_valid   (rel_valid),
    .rel_ready   (rel_ready),
    .rel_t       (rel_t),
    .rel_energy  (rel_energy),
    .old_drop    (old_drop),
    .ip_valid    (ip_valid),
    .ip_ready    (ip_ready),
    .ip_p        (ip_p),
    .ip_f        (ip_f),
    .ip_bin      (ip_bin),
    .ip_t        (ip_t),
    .ip_in_line  (ip_in_line),
    .ip_parity   (ip_parity),
    .ip_busy     (ip_busy),
    .ip_oldest_t (ip_oldest_t)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cnt_old <= '0;
    end else if (ctl_clear) begin
      cnt_old <= '0;
    end else if (old_drop && (cnt_old != '1)) begin
      cnt_old <= cnt_old + 1'b1;
    end
  end

  // -------------------------------------------------------------------------
  // Broadcast registers
  // -------------------------------------------------------------------------

  // The table, the sweep commands and the BIST bus cross the chip from the
  // north and east, so each lane registers them once on arrival.
  logic [BANKS-1:0][1:0]        table_state;
  logic [BANKS-1:0][PIX_W-1:0]  table_pixel;
  logic [BANKS-1:0]             table_pend;
  logic [BANKS-1:0][PIX_W-1:0]  table_next;
  logic                         table_parity;
  logic                         command_valid;
  logic [1:0]                   command_lane;
  logic [1:0]                   command_bank;
  logic [BIN_W-1:0]             command_bin;
  logic                         command_start;
  logic                         test_en;
  logic                         test_rd;
  logic [BIN_W-1:0]             test_raddr;
  logic [1:0]                   test_rcode;
  logic                         test_wr;
  logic [BIN_W-1:0]             test_waddr;
  logic [1:0]                   test_wcode;
  logic                         test_clear;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      table_state   <= '0;
      table_pixel   <= '0;
      table_pend    <= '0;
      table_next    <= '0;
      table_parity  <= 1'b0;
      command_valid <= 1'b0;
      command_lane  <= '0;
      command_bank  <= '0;
      command_bin   <= '0;
      command_start <= 1'b0;
      test_en       <= 1'b0;
      test_rd       <= 1'b0;
      test_raddr    <= '0;
      test_rcode    <= '0;
      test_wr       <= 1'b0;
      test_waddr    <= '0;
      test_wcode    <= '0;
      test_clear    <= 1'b0;
    end else begin
      table_state   <= bank_state;
      table_pixel   <= bank_pixel;
      table_pend    <= bank_pend;
      table_next    <= bank_next;
      table_parity  <= line_parity;
      command_valid <= sweep_valid;
      command_lane  <= sweep_lane;
      command_bank  <= sweep_bank;
      command_bin   <= sweep_bin;
      command_start <= sweep_start;
      test_en       <= bist_en;
      test_rd       <= bist_rd;
      test_raddr    <= bist_raddr;
      test_rcode    <= bist_rcode;
      test_wr       <= bist_wr;
      test_waddr    <= bist_waddr;
      test_wcode    <= bist_wcode;
      test_clear    <= bist_clear;
    end
  end

  // -------------------------------------------------------------------------
  // Accumulator
  // -------------------------------------------------------------------------

  logic              acc_busy;
  logic              acc_held;
  logic [TS_W-1:0]   acc_oldest_t;
  logic              acc_word_valid;
  logic [WORD_W-1:0] acc_word;

  xrf_accumulator #(
    .LANE (LANE)
  ) u_accumulator (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .ip_valid         (ip_valid),
    .ip_ready         (ip_ready),
    .ip_p             (ip_p),
    .ip_f             (ip_f),
    .ip_bin           (ip_bin),
    .ip_t             (ip_t),
    .ip_in_line       (ip_in_line),
    .ip_parity        (ip_parity),
    .bank_state       (table_state),
    .bank_pixel       (table_pixel),
    .bank_pend        (table_pend),
    .bank_next        (table_next),
    .line_parity      (table_parity),
    .sweep_valid      (command_valid),
    .sweep_lane       (command_lane),
    .sweep_bank       (command_bank),
    .sweep_bin        (command_bin),
    .sweep_start      (command_start),
    .sweep_word_valid (acc_word_valid),
    .sweep_word       (acc_word),
    .corr_valid       (corr_valid),
    .corr_ready       (corr_ready),
    .corr_drop        (corr_drop),
    .corr_bin         (corr_bin),
    .corr_pixel       (corr_pixel),
    .corr_weight      (corr_weight),
    .ctl_clear        (ctl_clear),
    .cnt_outside      (cnt_outside),
    .cnt_corrected    (cnt_corrected),
    .acc_busy         (acc_busy),
    .acc_held         (acc_held),
    .acc_oldest_t     (acc_oldest_t),
    .bist_en          (test_en),
    .bist_rd          (test_rd),
    .bist_raddr       (test_raddr),
    .bist_rcode       (test_rcode),
    .bist_wr          (test_wr),
    .bist_waddr       (test_waddr),
    .bist_wcode       (test_wcode),
    .bist_clear       (test_clear),
    .bist_fail        (bist_fail)
  );

  // Sweep word driver toward the output
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sweep_word_valid <= 1'b0;
      sweep_word       <= '0;
    end else begin
      sweep_word_valid <= acc_word_valid;
      if (acc_word_valid) begin
        sweep_word <= acc_word;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Release horizon
  // -------------------------------------------------------------------------

  // The three terms are compared pairwise in parallel to keep the oldest
  // pick to one subtractor deep.
  logic [2:0]             term_valid;
  logic [2:0][TS_W-1:0]   term;
  logic [2:0][2:0]        older;
  logic [2:0]             oldest;

  logic             held_q;

  // The terms are registered first: the stage muxes behind them and the
  // compares do not fit one cycle together. A horizon one cycle late is
  // only more cautious. The held flag moves with the terms.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      term_valid <= '0;
      term       <= '0;
      held_q     <= 1'b0;
    end else begin
      term_valid <= {acc_busy, ip_busy, win_horizon_valid};
      term       <= {acc_oldest_t, ip_oldest_t, win_horizon};
      held_q     <= acc_held;
    end
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        older[i][j] = !term_valid[j] || (i == j) || ts_before(term[i], term[j])
                      || ((term[i] == term[j]) && (i < j));
      end
    end
    for (int i = 0; i < 3; i++) begin
      oldest[i] = term_valid[i] && (older[i] == '1);
    end
  end

  // A lane held for a pending bank can be behind the crossing whose sweep
  // frees that bank, when one sample crosses several centres. The sweeps
  // pass over a held lane, so the flag goes out beside the horizon.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      lane_horizon <= '0;
      lane_held    <= 1'b0;
    end else begin
      lane_held <= held_q;
      for (int i = 0; i < 3; i++) begin
        if (oldest[i]) begin
          lane_horizon <= term[i];
        end
      end
    end
  end

endmodule
