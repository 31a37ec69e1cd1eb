// ---------------------------------------------------------------------------
// xrf_interpolator.sv  Sample history, pixel index and fraction
// ---------------------------------------------------------------------------

module xrf_interpolator
  import xrf_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        smp_valid,
  input  logic [19:0] smp_t,
  input  logic [31:0] smp_u,
  input  logic [31:0] smp_du,
  input  logic [23:0] smp_r,
  input  logic        smp_first,
  input  logic        smp_in_line,
  input  logic        smp_parity,
  output logic        prior_valid,
  output logic [19:0] prior_t,

  input  logic        rel_valid,
  output logic        rel_ready,
  input  logic [19:0] rel_t,
  input  logic [11:0] rel_energy,

  output logic        ip_valid,
  input  logic        ip_ready,
  output logic [15:0] ip_p,
  output logic [7:0]  ip_f,
  output logic [9:0]  ip_bin,
  output logic [19:0] ip_t,
  output logic        ip_in_line,
  output logic        ip_parity,

  output logic        old_drop,
  output logic        ip_busy,
  output logic [19:0] ip_oldest_t
);

  localparam int unsigned HISTORY = 4;

  // -------------------------------------------------------------------------
  // Sample history
  // -------------------------------------------------------------------------

  // Entry 0 is the newest. The oldest entry only ever serves as the earlier
  // sample of a pair, so it keeps no du, R or line tag. The later sample of
  // a pair tells whether events between the two belong to the line.
  logic [19:0] hist_t       [HISTORY];
  logic [31:0] hist_u       [HISTORY];
  logic [31:0] hist_du      [HISTORY-1];
  logic [23:0] hist_r       [HISTORY-1];
  logic        hist_in_line [HISTORY-1];
  logic        hist_parity  [HISTORY-1];
  logic [2:0]  hist_count;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int i = 0; i < HISTORY; i++) begin
        hist_t[i] <= '0;
        hist_u[i] <= '0;
      end
      for (int i = 0; i < HISTORY - 1; i++) begin
        hist_du[i]      <= '0;
        hist_r[i]       <= '0;
        hist_in_line[i] <= 1'b0;
        hist_parity[i]  <= 1'b0;
      end
      hist_count <= '0;
    end else if (smp_valid) begin
      hist_t[0]       <= smp_t;
      hist_u[0]       <= smp_u;
      hist_du[0]      <= smp_du;
      hist_r[0]       <= smp_r;
      hist_in_line[0] <= smp_in_line;
      hist_parity[0]  <= smp_parity;
      for (int i = 1; i < HISTORY; i++) begin
        hist_t[i] <= hist_t[i-1];
        hist_u[i] <= hist_u[i-1];
      end
      for (int i = 1; i < HISTORY - 1; i++) begin
        hist_du[i]      <= hist_du[i-1];
        hist_r[i]       <= hist_r[i-1];
        hist_in_line[i] <= hist_in_line[i-1];
        hist_parity[i]  <= hist_parity[i-1];
      end
      if (smp_first) begin
        hist_count <= 3'd1;
      end else if (hist_count != 3'(HISTORY)) begin
        hist_count <= hist_count + 3'd1;
      end
    end
  end

  // Second-newest sample for the reorder window
  assign prior_valid = (hist_count >= 3'd2);
  assign prior_t     = hist_t[1];

  // -------------------------------------------------------------------------
  // Event control
  // -------------------------------------------------------------------------

  // A stalled output holds the engine. Only the waiting event moves on its
  // own, when it is dropped as older than the history. The engine takes a
  // new event in the cycle where the previous one leaves its last product.
  logic        advance;
  logic        wait_valid;
  logic [19:0] wait_t;
  logic [9:0]  wait_bin;
  logic        bracket_found;
  logic        event_waits;
  logic        event_old;
  logic        wait_go;
  logic        wait_drop;
  logic        engine_valid;
  logic [2:0]  step;
  logic        engine_free;
  logic        finish_valid;

  assign advance     = !ip_valid || ip_ready;
  assign engine_free = !engine_valid || (step == 3'd4);
  assign wait_go     = wait_valid && bracket_found && advance && engine_free;
  assign wait_drop   = wait_valid && event_old;
  assign rel_ready   = !wait_valid;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      wait_valid <= 1'b0;
      wait_t     <= '0;
      wait_bin   <= '0;
      old_drop   <= 1'b0;
    end else begin
      old_drop <= wait_drop;
      if (rel_valid && rel_ready) begin
        wait_valid <= 1'b1;
        wait_t     <= rel_t;
        wait_bin   <= rel_energy[11:2];
      end else if (wait_go || wait_drop) begin
        wait_valid <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Bracket lookup
  // -------------------------------------------------------------------------

  // Ages are taken back from the newest sample, so the pair search is an
  // unsigned compare that does not depend on where the counter wraps.
  logic [19:0] event_age;
  logic [19:0] sample_age  [1:HISTORY-1];
  logic [19:0] offset      [1:HISTORY-1];
  logic [2:0]  pair;
  logic [19:0] pick_a;
  logic [31:0] pick_u;
  logic [31:0] pick_du;
  logic [23:0] pick_r;
  logic        pick_in_line;
  logic        pick_parity;

  always_comb begin
    event_age   = hist_t[0] - wait_t;
    event_waits = (hist_count == '0) || !ts_before(wait_t, hist_t[0]);
    for (int i = 1; i < HISTORY; i++) begin
      sample_age[i] = hist_t[0] - hist_t[i];
      offset[i]     = wait_t - hist_t[i];
    end

    pair = 3'(HISTORY);
    for (int i = HISTORY - 2; i >= 0; i--) begin
      if (32'(i + 1) < 32'(hist_count) && event_age <= sample_age[i+1]) begin
        pair = 3'(i);
      end
    end

    bracket_found = !event_waits && (pair != 3'(HISTORY));
    event_old     = !event_waits && (pair == 3'(HISTORY));

    pick_a       = offset[1];
    pick_u       = hist_u[1];
    pick_du      = hist_du[0];
    pick_r       = hist_r[0];
    pick_in_line = hist_in_line[0];
    pick_parity  = hist_parity[0];
    for (int i = 1; i < HISTORY - 1; i++) begin
      if (pair == 3'(i)) begin
        pick_a       = offset[i+1];
        pick_u       = hist_u[i+1];
        pick_du      = hist_du[i];
        pick_r       = hist_r[i];
        pick_in_line = hist_in_line[i];
        pick_parity  = hist_parity[i];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Shared multiplier
  // -------------------------------------------------------------------------

  // One unsigned 32x10 product serves both multiplies, one partial product
  // per step. Steps 0 and 1 take a * R by halves of a, step 2 sums them
  // into w, steps 3 and 4 take du * w by bytes of w. The factor register
  // holds a until step 2 and w after it.
  logic [19:0] engine_t;
  logic [9:0]  engine_bin;
  logic        engine_in_line;
  logic        engine_parity;
  logic [19:0] factor;
  logic [23:0] engine_r;
  logic [31:0] engine_du;
  logic [31:0] engine_u;
  logic [39:0] product;
  logic [39:0] partial;
  logic [31:0] multiplicand;
  logic [9:0]  multiplier;
  logic [39:0] product_next;
  logic [35:0] weight_sum;
  logic [15:0] weight;
  logic [15:0] u_corrected;
  logic [23:0] u_event;

  always_comb begin
    multiplicand = engine_du;
    multiplier   = {2'd0, factor[15:8]};
    unique case (step)
      3'd0:    begin multiplicand = {8'd0, engine_r}; multiplier = factor[9:0];        end
      3'd1:    begin multiplicand = {8'd0, engine_r}; multiplier = factor[19:10];      end
      3'd3:    begin multiplicand = engine_du;        multiplier = {2'd0, factor[7:0]}; end
      default: ;
    endcase
  end

  assign product_next = 40'(multiplicand * multiplier);

  // w = (a * R) >> 8 is the low half's product shifted down plus the high
  // half's product shifted up, which drops nothing below bit 8.
  assign weight_sum = {10'd0, partial[25:0]} + {product[33:0], 2'd0};
  assign weight     = (weight_sum[35:16] != '0) ? 16'hFFFF : weight_sum[15:0];

  // The products take du as unsigned. A negative du needs w * 2^32 taken
  // off the 48-bit sum, which is w off the upper half of u.
  assign u_corrected = engine_u[31:16] - (engine_du[31] ? factor[15:0] : 16'd0);

  // u + (du * w) >>> 16 is bits 47:16 of u * 2^16 + du * w, and p and f
  // need bits 47:24 only.
  assign u_event = 24'((partial + product) >> 16);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      engine_valid   <= 1'b0;
      step           <= '0;
      engine_t       <= '0;
      engine_bin     <= '0;
      engine_in_line <= 1'b0;
      engine_parity  <= 1'b0;
      factor         <= '0;
      engine_r       <= '0;
      engine_du      <= '0;
      engine_u       <= '0;
      product        <= '0;
      partial        <= '0;
      finish_valid   <= 1'b0;
    end else if (advance) begin
      finish_valid <= engine_valid && (step == 3'd4);
      product      <= product_next;

      if (wait_go) begin
        engine_valid   <= 1'b1;
        step           <= '0;
        engine_t       <= wait_t;
        engine_bin     <= wait_bin;
        engine_in_line <= pick_in_line;
        engine_parity  <= pick_parity;
        factor         <= pick_a;
        engine_r       <= pick_r;
        engine_du      <= pick_du;
        engine_u       <= pick_u;
      end else if (step == 3'd4) begin
        engine_valid <= 1'b0;
      end else if (engine_valid) begin
        step <= step + 3'd1;
      end

      if (engine_valid) begin
        unique case (step)
          3'd1:    partial         <= {14'd0, product[33:8]};
          3'd2:    factor          <= {4'd0, weight};
          3'd3:    engine_u[31:16] <= u_corrected;
          3'd4:    partial         <= {engine_u, 8'd0} + {8'd0, product[39:8]};
          default: ;
        endcase
      end
    end
  end

  // -------------------------------------------------------------------------
  // Output register
  // -------------------------------------------------------------------------

  // Stamp and bin move over when the last product starts, so the engine is
  // free for the next event while the final sum forms.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ip_valid   <= 1'b0;
      ip_p       <= '0;
      ip_f       <= '0;
      ip_bin     <= '0;
      ip_t       <= '0;
      ip_in_line <= 1'b0;
      ip_parity  <= 1'b0;
    end else if (advance) begin
      ip_valid <= finish_valid;
      if (engine_valid && (step == 3'd4)) begin
        ip_t       <= engine_t;
        ip_bin     <= engine_bin;
        ip_in_line <= engine_in_line;
        ip_parity  <= engine_parity;
      end
      if (finish_valid) begin
        ip_p <= u_event[23:8];
        ip_f <= u_event[7:0];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Busy and oldest stamp
  // -------------------------------------------------------------------------

  // Events that are not late leave the window in stamp order, so the event
  // nearest the output is the oldest of them.
  assign ip_busy = wait_valid || engine_valid || finish_valid || ip_valid;

  always_comb begin
    ip_oldest_t = wait_t;
    if (ip_valid || finish_valid) begin
      ip_oldest_t = ip_t;
    end else if (engine_valid) begin
      ip_oldest_t = engine_t;
    end
  end

endmodule
