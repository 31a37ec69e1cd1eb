// ---------------------------------------------------------------------------
// xrf_accumulator.sv  Share split, bank lookup and slices
// ---------------------------------------------------------------------------

module xrf_accumulator
  import xrf_pkg::*;
#(
  parameter int unsigned LANE = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // Interpolated events
  input  logic                          ip_valid,
  output logic                          ip_ready,
  input  logic [PIX_W-1:0]              ip_p,
  input  logic [7:0]                    ip_f,
  input  logic [BIN_W-1:0]              ip_bin,
  input  logic [TS_W-1:0]               ip_t,
  input  logic                          ip_in_line,
  input  logic                          ip_parity,

  // Bank table
  input  logic [BANKS-1:0][1:0]         bank_state,
  input  logic [BANKS-1:0][PIX_W-1:0]   bank_pixel,
  input  logic [BANKS-1:0]              bank_pend,
  input  logic [BANKS-1:0][PIX_W-1:0]   bank_next,
  input  logic                          line_parity,

  // Sweep commands and words
  input  logic                          sweep_valid,
  input  logic [1:0]                    sweep_lane,
  input  logic [1:0]                    sweep_bank,
  input  logic [BIN_W-1:0]              sweep_bin,
  input  logic                          sweep_start,
  output logic                          sweep_word_valid,
  output logic [WORD_W-1:0]             sweep_word,

  // Correction requests
  output logic                          corr_valid,
  input  logic                          corr_ready,
  input  logic                          corr_drop,
  output logic [BIN_W-1:0]              corr_bin,
  output logic [PIX_W-1:0]              corr_pixel,
  output logic [8:0]                    corr_weight,

  // Counters
  input  logic                          ctl_clear,
  output logic [COUNT_W-1:0]            cnt_outside,
  output logic [COUNT_W-1:0]            cnt_corrected,

  // Oldest stamp before its bank write
  output logic                          acc_busy,
  output logic                          acc_held,
  output logic [TS_W-1:0]               acc_oldest_t,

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

  localparam int unsigned SHARES = 2;

  // -------------------------------------------------------------------------
  // Split stage
  // -------------------------------------------------------------------------

  logic                           split_valid;
  logic [SHARES-1:0]              split_share;
  logic [SHARES-1:0][PIX_W-1:0]   split_pixel;
  logic [SHARES-1:0][8:0]         split_weight;
  logic [BIN_W-1:0]               split_bin;
  logic [TS_W-1:0]                split_t;
  logic                           split_hold;
  logic                           split_move;
  logic                           split_void;
  logic                           event_void;

  // Events stamped before the sample that started the line, or at or after
  // the one that ended it, belong to the stage's return travel: their
  // shares are dropped even where a retiring pixel still owns a bank. The
  // later sample of the event's pair carries that membership and the line
  // parity, since stamps modulo 2^20 cannot order the events of a long line.
  assign event_void = !ip_in_line || (ip_parity != line_parity);

  logic                           dispatch_free;

  assign ip_ready = !split_valid || split_move;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_valid  <= 1'b0;
      split_share  <= '0;
      split_pixel  <= '0;
      split_weight <= '0;
      split_bin    <= '0;
      split_t      <= '0;
      split_void   <= 1'b0;
    end else if (ip_ready) begin
      split_valid <= ip_valid;
      if (ip_valid) begin
        split_void      <= event_void;
        split_share     <= {(ip_f != 8'd0), 1'b1};
        split_pixel[0]  <= ip_p;
        split_pixel[1]  <= ip_p + 1'b1;
        split_weight[0] <= 9'd256 - {1'b0, ip_f};
        split_weight[1] <= {1'b0, ip_f};
        split_bin       <= ip_bin;
        split_t         <= ip_t;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Bank lookup
  // -------------------------------------------------------------------------

  // Every bank is compared with both pixels, so no modulo is needed.
  logic [SHARES-1:0][BANKS-1:0] split_match;
  logic [SHARES-1:0]            split_pending;
  logic [SHARES-1:0][BANKS-1:0] dispatch_match;

  logic                           dispatch_valid;
  logic [SHARES-1:0]              dispatch_open;
  logic [SHARES-1:0][PIX_W-1:0]   dispatch_pixel;
  logic [SHARES-1:0][8:0]         dispatch_weight;
  logic [SHARES-1:0][BANKS-1:0]   dispatch_route;
  logic [BIN_W-1:0]               dispatch_bin;
  logic [TS_W-1:0]                dispatch_t;
  logic                           dispatch_void;

  always_comb begin
    for (int s = 0; s < SHARES; s++) begin
      split_pending[s] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        split_match[s][b]    = !split_void && (bank_state[b] != BANK_FREE) && (bank_pixel[b] == split_pixel[s]);
        dispatch_match[s][b] = !dispatch_void && (bank_state[b] != BANK_FREE) && (bank_pixel[b] == dispatch_pixel[s]);
        if (!split_void && bank_pend[b] && (bank_next[b] == split_pixel[s])) begin
          split_pending[s] = 1'b1;
        end
      end
    end
  end

  // A share whose pixel waits for its bank holds the whole event here.
  always_comb begin
    split_hold = 1'b0;
    for (int s = 0; s < SHARES; s++) begin
      if (split_share[s] && (split_match[s] == '0) && split_pending[s]) begin
        split_hold = 1'b1;
      end
    end
  end

  assign split_move = split_valid && !split_hold && dispatch_free;

  // -------------------------------------------------------------------------
  // Dispatch stage
  // -------------------------------------------------------------------------

  logic [BANKS-1:0]              slice_update;
  logic [BANKS-1:0][8:0]         slice_weight;
  logic [BANKS-1:0]              slice_accept;
  logic [BANKS-1:0]              slice_swept;
  logic [BANKS-1:0]              slice_read;
  logic [BANKS-1:0]              slice_start;

  logic [SHARES-1:0]             share_dropped;
  logic [SHARES-1:0]             share_issued;
  logic [SHARES-1:0]             share_swept;
  logic [SHARES-1:0]             share_corrected;
  logic [SHARES-1:0]             share_resolved;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      slice_update[b] = 1'b0;
      slice_weight[b] = dispatch_weight[0];
      for (int s = 0; s < SHARES; s++) begin
        if (dispatch_open[s] && dispatch_route[s][b]) begin
          slice_update[b] = dispatch_valid;
          slice_weight[b] = dispatch_weight[s];
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SHARES; s++) begin
      share_dropped[s] = dispatch_valid && dispatch_open[s] && (dispatch_route[s] == '0);
      share_issued[s]  = dispatch_valid && dispatch_open[s] && ((dispatch_route[s] & slice_accept) != '0);
      share_swept[s]   = dispatch_valid && dispatch_open[s] && ((dispatch_route[s] & slice_swept) != '0);
    end
  end

  // One correction slot, the first share has priority
  assign share_corrected[0] = share_swept[0] && !corr_valid;
  assign share_corrected[1] = share_swept[1] && !corr_valid && !share_swept[0];
  assign share_resolved     = share_dropped | share_issued | share_corrected;

  assign dispatch_free = !dispatch_valid || ((dispatch_open & ~share_resolved) == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dispatch_valid  <= 1'b0;
      dispatch_open   <= '0;
      dispatch_pixel  <= '0;
      dispatch_weight <= '0;
      dispatch_route  <= '0;
      dispatch_bin    <= '0;
      dispatch_t      <= '0;
      dispatch_void   <= 1'b0;
    end else if (dispatch_free) begin
      dispatch_valid <= split_move;
      if (split_move) begin
        dispatch_void   <= split_void;
        dispatch_open   <= split_share;
        dispatch_pixel  <= split_pixel;
        dispatch_weight <= split_weight;
        dispatch_route  <= split_match;
        dispatch_bin    <= split_bin;
        dispatch_t      <= split_t;
      end
    end else begin
      // Waiting shares look the table up again every cycle, so their route
      // is never older than the slices' view of the bank states.
      dispatch_open  <= dispatch_open & ~share_resolved;
      dispatch_route <= dispatch_match;
    end
  end

  assign acc_busy     = split_valid || dispatch_valid;
  assign acc_held     = split_valid && split_hold;
  assign acc_oldest_t = dispatch_valid ? dispatch_t : split_t;

  // -------------------------------------------------------------------------
  // Correction requests
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_valid  <= 1'b0;
      corr_bin    <= '0;
      corr_pixel  <= '0;
      corr_weight <= '0;
    end else if (share_corrected != '0) begin
      corr_valid  <= 1'b1;
      corr_bin    <= dispatch_bin;
      corr_pixel  <= share_corrected[0] ? dispatch_pixel[0] : dispatch_pixel[1];
      corr_weight <= share_corrected[0] ? dispatch_weight[0] : dispatch_weight[1];
    end else if (corr_ready) begin
      corr_valid <= 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Counters
  // -------------------------------------------------------------------------

  logic [1:0]         drop_count;
  logic [COUNT_W:0]   outside_sum;
  logic               corr_discard;

  // A correction dropped by a full queue counts in OUTSIDE one cycle late,
  // which keeps the path through the output arbiter off the carry chain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_discard <= 1'b0;
    end else begin
      corr_discard <= corr_valid && corr_ready && corr_drop;
    end
  end

  assign drop_count  = {1'b0, share_dropped[0]} + {1'b0, share_dropped[1]} + {1'b0, corr_discard};
  assign outside_sum = {1'b0, cnt_outside} + {{(COUNT_W-1){1'b0}}, drop_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_outside   <= '0;
      cnt_corrected <= '0;
    end else if (ctl_clear) begin
      cnt_outside   <= '0;
      cnt_corrected <= '0;
    end else begin
      if (outside_sum[COUNT_W]) begin
        cnt_outside <= '1;
      end else begin
        cnt_outside <= outside_sum[COUNT_W-1:0];
      end
      if (corr_valid && corr_ready && !corr_drop && (cnt_corrected != '1)) begin
        cnt_corrected <= cnt_corrected + 1'b1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Slices
  // -------------------------------------------------------------------------

  logic [BANKS-1:0]              slice_word_valid;
  logic [BANKS-1:0][WORD_W-1:0]  slice_word;

  for (genvar b = 0; b < BANKS; b++) begin : g_slice
    assign slice_read[b]  = sweep_valid && (sweep_lane == 2'(LANE)) && (sweep_bank == 2'(b));
    assign slice_start[b] = sweep_valid && sweep_start && (sweep_bank == 2'(b));

    xrf_bank_slice u_slice (
      .clk              (clk),
      .rst_n            (rst_n),
      .bank_retiring    (bank_state[b] == BANK_RETIRING),
      .sweep_start      (slice_start[b]),
      .sweep_read       (slice_read[b]),
      .sweep_bin        (sweep_bin),
      .upd_valid        (slice_update[b]),
      .upd_bin          (dispatch_bin),
      .upd_weight       (slice_weight[b]),
      .upd_accept       (slice_accept[b]),
      .upd_swept        (slice_swept[b]),
      .sweep_word_valid (slice_word_valid[b]),
      .sweep_word       (slice_word[b]),
      .bist_en          (bist_en),
      .bist_rd          (bist_rd),
      .bist_raddr       (bist_raddr),
      .bist_rcode       (bist_rcode),
      .bist_wr          (bist_wr),
      .bist_waddr       (bist_waddr),
      .bist_wcode       (bist_wcode),
      .bist_clear       (bist_clear),
      .bist_fail        (bist_fail[b])
    );
  end

  // Sweep word merge
  always_comb begin
    sweep_word_valid = 1'b0;
    sweep_word       = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (slice_word_valid[b]) begin
        sweep_word_valid = 1'b1;
        sweep_word       = sweep_word | slice_word[b];
      end
    end
  end

endmodule
