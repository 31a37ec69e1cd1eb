// ---------------------------------------------------------------------------
// xrf_reorder.sv  Timestamp-ordered event window
// ---------------------------------------------------------------------------

module xrf_reorder
  import xrf_pkg::*;
#(
  parameter int unsigned DEPTH = 4
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        test_mode,

  input  logic        ev_valid,
  output logic        ev_ready,
  input  logic [31:0] ev_word,

  input  logic        smp_valid,
  input  logic [19:0] smp_t,
  input  logic        prior_valid,
  input  logic [19:0] prior_t,
  input  logic [19:0] cfg_span,
  input  logic        lane_flush,

  output logic        rel_valid,
  input  logic        rel_ready,
  output logic [19:0] rel_t,
  output logic [11:0] rel_energy,

  output logic [19:0] win_horizon,
  output logic        win_horizon_valid
);

  function automatic logic [19:0] earlier(input logic [19:0] a, input logic [19:0] b);
    return ts_before(b, a) ? b : a;
  endfunction

  // -------------------------------------------------------------------------
  // Arrival register
  // -------------------------------------------------------------------------

  logic        incoming_valid;
  logic [19:0] incoming_t;
  logic [11:0] incoming_energy;
  logic        insert;

  assign ev_ready = !incoming_valid;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      incoming_valid  <= 1'b0;
      incoming_t      <= '0;
      incoming_energy <= '0;
    end else if (ev_valid && ev_ready) begin
      incoming_valid  <= 1'b1;
      incoming_t      <= ev_word[19:0];
      incoming_energy <= ev_word[31:20];
    end else if (insert) begin
      incoming_valid  <= 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Newest sample and flush
  // -------------------------------------------------------------------------

  logic        have_sample;
  logic [19:0] newest_t;
  logic        flushing;

  logic             slot_valid [DEPTH];
  logic [19:0]      slot_t     [DEPTH];
  logic [11:0]      slot_energy[DEPTH];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      have_sample <= 1'b0;
      newest_t    <= '0;
      flushing    <= 1'b0;
    end else begin
      if (smp_valid) begin
        have_sample <= 1'b1;
        newest_t    <= smp_t;
      end
      flushing <= lane_flush || (flushing && (slot_valid[0] || incoming_valid));
    end
  end

  // -------------------------------------------------------------------------
  // Release rules
  // -------------------------------------------------------------------------

  logic [19:0] span_age;
  logic        span_due;
  logic        pair_due;
  logic        full;
  logic        release_fire;
  logic        window_enable;

  assign full         = slot_valid[DEPTH-1];
  assign span_age     = newest_t - slot_t[0];
  assign span_due     = have_sample && !span_age[19] && (span_age >= cfg_span);
  assign rel_valid    = slot_valid[0] && (flushing || (full && incoming_valid) || span_due || pair_due);
  assign rel_t        = slot_t[0];
  assign rel_energy   = slot_energy[0];
  assign release_fire = rel_valid && rel_ready;
  assign insert       = incoming_valid && (!full || release_fire);

  // An event earlier than the second-newest sample of the interpolator's
  // history leaves whatever SPAN is. Its pair then stays in that history
  // until two more samples arrive, longer than the window takes to drain.
  // The compare with the interpolator's stamp is registered, and a change
  // of the window clears it for a cycle, since slot 0 may then move.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pair_due <= 1'b0;
    end else begin
      pair_due <= prior_valid && !window_enable && ts_before(slot_t[0], prior_t);
    end
  end

  // -------------------------------------------------------------------------
  // Sorted insertion
  // -------------------------------------------------------------------------

  // Each slot takes its own entry, its upper neighbour's after a release,
  // the arriving event, or its lower neighbour's. The order flags are
  // chained so that the window stays a prefix even for stamps that are
  // more than half the range apart. Equal stamps keep arrival order.
  logic             ahead_raw  [DEPTH];
  logic             ahead      [DEPTH];
  logic             kept_valid [DEPTH];
  logic [19:0]      kept_t     [DEPTH];
  logic [11:0]      kept_energy[DEPTH];
  logic             next_valid [DEPTH];
  logic [19:0]      next_t     [DEPTH];
  logic [11:0]      next_energy[DEPTH];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      ahead_raw[i] = slot_valid[i] && !ts_before(incoming_t, slot_t[i]);
    end

    for (int i = 0; i < DEPTH; i++) begin
      if (release_fire && i < DEPTH - 1) begin
        kept_valid[i]  = slot_valid[i+1];
        kept_t[i]      = slot_t[i+1];
        kept_energy[i] = slot_energy[i+1];
        ahead[i]       = ahead_raw[i+1];
      end else if (release_fire) begin
        kept_valid[i]  = 1'b0;
        kept_t[i]      = slot_t[i];
        kept_energy[i] = slot_energy[i];
        ahead[i]       = 1'b0;
      end else begin
        kept_valid[i]  = slot_valid[i];
        kept_t[i]      = slot_t[i];
        kept_energy[i] = slot_energy[i];
        ahead[i]       = ahead_raw[i];
      end
      if (i > 0) begin
        ahead[i] = ahead[i] && ahead[i-1];
      end
    end

    for (int i = 0; i < DEPTH; i++) begin
      next_valid[i]  = kept_valid[i];
      next_t[i]      = kept_t[i];
      next_energy[i] = kept_energy[i];
      if (insert && !ahead[i]) begin
        if (i == 0 || ahead[i-1]) begin
          next_valid[i]  = 1'b1;
          next_t[i]      = incoming_t;
          next_energy[i] = incoming_energy;
        end else begin
          next_valid[i]  = kept_valid[i-1];
          next_t[i]      = kept_t[i-1];
          next_energy[i] = kept_energy[i-1];
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Window registers
  // -------------------------------------------------------------------------

  logic clk_window;

  assign window_enable = insert || release_fire;

  xrf_clock_gate u_clock_gate (
    .CLK         (clk_core),
    .ENABLE      (window_enable),
    .TEST_ENABLE (test_mode),
    .GCLK        (clk_window)
  );

  always_ff @(posedge clk_window or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        slot_valid[i]  <= 1'b0;
        slot_t[i]      <= '0;
        slot_energy[i] <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        slot_valid[i]  <= next_valid[i];
        slot_t[i]      <= next_t[i];
        slot_energy[i] <= next_energy[i];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Release horizon
  // -------------------------------------------------------------------------

  logic [19:0] span_floor;
  logic [19:0] held_oldest;
  logic [19:0] horizon_next;
  logic        horizon_valid_next;

  assign span_floor = newest_t - cfg_span;

  always_comb begin
    held_oldest = slot_t[0];
    if (!slot_valid[0]) begin
      held_oldest = incoming_t;
    end else if (incoming_valid) begin
      held_oldest = earlier(slot_t[0], incoming_t);
    end

    horizon_valid_next = have_sample || slot_valid[0] || incoming_valid;
    if (!slot_valid[0] && !incoming_valid) begin
      horizon_next = span_floor;
    end else if (have_sample) begin
      horizon_next = earlier(held_oldest, span_floor);
    end else begin
      horizon_next = held_oldest;
    end
  end

  // A registered horizon lags the window by one cycle, which only ever
  // reports an older time for events that are not late.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      win_horizon       <= '0;
      win_horizon_valid <= 1'b0;
    end else begin
      win_horizon       <= horizon_next;
      win_horizon_valid <= horizon_valid_next;
    end
  end

endmodule
