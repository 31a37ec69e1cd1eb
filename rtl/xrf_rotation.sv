// ---------------------------------------------------------------------------
// xrf_rotation.sv  Line states, crossings, bank table and sweeps
// ---------------------------------------------------------------------------

module xrf_rotation
  import xrf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Configuration and control
  input  logic [PIX_W-1:0]             cfg_pixels,
  input  logic [LINE_W-1:0]            cfg_lines,
  input  logic                         ctl_run,
  input  logic                         ctl_flush,

  // Encoder samples
  input  logic                         enc_valid_o,
  input  logic [TS_W-1:0]              enc_t,
  input  logic [POS_W-1:0]             enc_u,
  input  logic [POS_W-1:0]             enc_du,
  input  logic [RECIP_W-1:0]           enc_r,
  input  logic                         enc_first,

  // Samples to the lanes
  output logic                         smp_valid,
  output logic [TS_W-1:0]              smp_t,
  output logic [POS_W-1:0]             smp_u,
  output logic [POS_W-1:0]             smp_du,
  output logic [RECIP_W-1:0]           smp_r,
  output logic                         smp_first,
  output logic                         smp_in_line,
  output logic                         smp_parity,
  output logic                         lane_flush,

  // Bank table
  output logic [BANKS-1:0][1:0]        bank_state,
  output logic [BANKS-1:0][PIX_W-1:0]  bank_pixel,
  output logic [BANKS-1:0]             bank_pend,
  output logic [BANKS-1:0][PIX_W-1:0]  bank_next,
  output logic                         line_parity,

  // Sweep
  input  logic [LANES-1:0][TS_W-1:0]   lane_horizon,
  input  logic [LANES-1:0]             lane_held,
  input  logic                         corr_empty,
  output logic                         sweep_valid,
  output logic [1:0]                   sweep_lane,
  output logic [1:0]                   sweep_bank,
  output logic [BIN_W-1:0]             sweep_bin,
  output logic                         sweep_start,
  output logic                         hdr_valid,
  output logic [WORD_W-1:0]            hdr_word,

  // Status
  output logic [LINE_W-1:0]            cur_line,
  output logic                         scan_idle,
  output logic                         line_active,
  output logic                         map_done
);

  typedef enum logic [1:0] {
    LINE_IDLE   = 2'd0,
    LINE_ARMED  = 2'd1,
    LINE_RUN    = 2'd2,
    LINE_RETIRE = 2'd3
  } line_state_t;

  // Cycles after each sweep before a skip or the end of the line, so that
  // shares already past the lookup have become corrections or drops.
  localparam logic [3:0] SETTLE_CYCLES = 4'd15;

  // Cycles after each sweep or skip before the next sweep, so that the
  // horizon test has been made against the new pixel's crossing. The next
  // sweep does not wait for the settle cycles: sweeps must follow each
  // other within the 8 cycles that a record of 8,192 sweep cycles leaves
  // at the shortest dwell, and a correction that comes later leaves after
  // the next record.
  localparam logic [1:0] SWEEP_GAP = 2'd2;

  function automatic logic [1:0] next_bank(input logic [1:0] bank);
    return (bank == 2'd2) ? 2'd0 : bank + 2'd1;
  endfunction

  line_state_t      line_state;
  logic             run_q;
  logic             run_seen_low;
  logic             stop_request;
  logic             flush_mode;

  logic [PIX_W:0]   next_centre;
  logic [1:0]       assign_bank;
  logic [PIX_W:0]   retire_limit;
  logic [PIX_W:0]   retire_next;
  logic [1:0]       retire_bank;
  logic [TS_W-1:0]  cross_time [4];

  logic             sample_pending;
  logic [TS_W-1:0]  sample_t;
  logic [POS_W-1:0] sample_u;
  logic [POS_W-1:0] sample_du;
  logic [RECIP_W-1:0] sample_r;
  logic             sample_first;
  logic             sample_in_line;

  logic             sweeping;
  logic             sweep_phase;
  logic [1:0]       sweep_lane_count;
  logic [BIN_W-1:0] sweep_bin_count;
  logic [3:0]       settle;
  logic [1:0]       gap;
  logic             horizon_ok;

  // -------------------------------------------------------------------------
  // Pending work
  // -------------------------------------------------------------------------

  logic             run_fall;
  logic             map_start;
  logic             flush_now;
  logic             crossing_due;
  logic             crossing_now;
  logic             line_end;
  logic             line_cut;
  logic             arrival_in_line;
  logic             start_due;
  logic             mark_due;
  logic [1:0]       mark_bank;
  logic             forward_now;
  logic             sweep_end;
  logic             retire_due;
  logic             retire_owned;
  logic             retire_waiting;
  logic             sweep_begin;
  logic             sweep_skip;
  logic             line_complete;
  logic [LINE_W-1:0] line_after;
  logic [PIX_W:0]   pixels_wide;
  logic [PIX_W:0]   sample_floor;

  assign pixels_wide  = {1'b0, cfg_pixels};
  assign sample_floor = {sample_u[POS_W-1], sample_u[POS_W-1:16]};

  assign run_fall  = run_q && !ctl_run;
  assign map_start = (line_state == LINE_IDLE) && ctl_run && run_seen_low;
  assign flush_now = ctl_flush || run_fall;

  assign crossing_due = sample_pending && (line_state == LINE_RUN) && !flush_now
                        && ($signed(sample_floor) >= $signed(next_centre));
  assign start_due    = sample_pending && (line_state == LINE_ARMED) && !run_fall && !sample_first
                        && sample_u[POS_W-1] && ($signed(sample_du) > 0);

  always_comb begin
    mark_due  = 1'b0;
    mark_bank = 2'd0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if ((bank_state[b] == BANK_ACTIVE) && ({1'b0, bank_pixel[b]} < retire_limit)) begin
        mark_due  = 1'b1;
        mark_bank = 2'(b);
      end
    end
  end

  assign forward_now  = sample_pending && !crossing_due && !start_due && !mark_due;
  assign crossing_now = crossing_due && !sweep_end && !mark_due;
  assign line_end     = crossing_now && (next_centre == pixels_wide);
  assign line_cut     = flush_now && (line_state == LINE_RUN);

  // A sample lies in the line when the line has started, and has been
  // neither ended nor cut by a flush, before the sample's own crossings.
  assign arrival_in_line = start_due || ((line_state == LINE_RUN) && !line_cut && !line_end);

  assign sweep_end = sweeping && !sweep_phase && (sweep_lane_count == 2'd3) && (sweep_bin_count == '1);

  assign retire_due     = (line_state == LINE_RUN || line_state == LINE_RETIRE) && !sweeping
                          && (retire_next < retire_limit);
  assign retire_owned   = (bank_pixel[retire_bank] == retire_next[PIX_W-1:0]) && (bank_state[retire_bank] != BANK_FREE);
  assign retire_waiting = bank_pend[retire_bank] && (bank_next[retire_bank] == retire_next[PIX_W-1:0]);
  assign sweep_begin    = retire_due && (gap == '0) && retire_owned && (bank_state[retire_bank] == BANK_RETIRING)
                          && corr_empty && (flush_mode || horizon_ok);
  assign sweep_skip     = retire_due && (settle == '0) && !retire_owned && !retire_waiting;

  assign line_complete = (line_state == LINE_RETIRE) && !sweeping && (settle == '0)
                         && (retire_next >= retire_limit) && corr_empty
                         && (bank_state == '0) && (bank_pend == '0);
  assign line_after    = cur_line + 1'b1;

  // -------------------------------------------------------------------------
  // Line state
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_state   <= LINE_IDLE;
      run_q        <= 1'b0;
      run_seen_low <= 1'b1;
      stop_request <= 1'b0;
      flush_mode   <= 1'b0;
      cur_line     <= '0;
      map_done     <= 1'b0;
      lane_flush   <= 1'b0;
    end else begin
      run_q      <= ctl_run;
      lane_flush <= flush_now || line_end;

      if (!ctl_run) begin
        run_seen_low <= 1'b1;
      end

      case (line_state)
        LINE_IDLE: begin
          if (map_start) begin
            line_state   <= LINE_ARMED;
            run_seen_low <= 1'b0;
            stop_request <= 1'b0;
            flush_mode   <= 1'b0;
            cur_line     <= '0;
            map_done     <= 1'b0;
          end
        end

        LINE_ARMED: begin
          if (run_fall) begin
            line_state <= LINE_IDLE;
          end else if (start_due) begin
            line_state <= LINE_RUN;
          end
        end

        LINE_RUN: begin
          if (flush_now) begin
            line_state   <= LINE_RETIRE;
            flush_mode   <= 1'b1;
            stop_request <= run_fall;
          end else if (line_end) begin
            line_state <= LINE_RETIRE;
          end
        end

        default: begin
          if (flush_now) begin
            flush_mode <= 1'b1;
            if (run_fall) begin
              stop_request <= 1'b1;
            end
          end else if (line_complete) begin
            flush_mode <= 1'b0;
            if (stop_request) begin
              line_state <= LINE_IDLE;
            end else if (line_after == cfg_lines) begin
              line_state <= LINE_IDLE;
              map_done   <= 1'b1;
            end else begin
              line_state <= LINE_ARMED;
              cur_line   <= line_after;
            end
          end
        end
      endcase
    end
  end

  // Each line start toggles the parity, so that the lanes can tell the
  // samples of the running line from those of the line before it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_parity <= 1'b0;
    end else if (start_due) begin
      line_parity <= !line_parity;
    end
  end

  // Registered, because both flags cross into the sys domain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_idle   <= 1'b1;
      line_active <= 1'b0;
    end else begin
      scan_idle   <= (line_state == LINE_IDLE);
      line_active <= (line_state == LINE_RUN);
    end
  end

  // -------------------------------------------------------------------------
  // Sample hold and forwarding
  // -------------------------------------------------------------------------

  // A new sample that finds the previous one still crossing pushes it out
  // at once. That happens only when one sample interval covers more pixels
  // than the crossings it leaves time for, far below the shortest dwell.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_pending <= 1'b0;
      sample_t       <= '0;
      sample_u       <= '0;
      sample_du      <= '0;
      sample_r       <= '0;
      sample_first   <= 1'b0;
      sample_in_line <= 1'b0;
      smp_valid      <= 1'b0;
      smp_t          <= '0;
      smp_u          <= '0;
      smp_du         <= '0;
      smp_r          <= '0;
      smp_first      <= 1'b0;
      smp_in_line    <= 1'b0;
      smp_parity     <= 1'b0;
    end else begin
      smp_valid <= sample_pending && (forward_now || enc_valid_o);
      if (sample_pending && (forward_now || enc_valid_o)) begin
        smp_t       <= sample_t;
        smp_u       <= sample_u;
        smp_du      <= sample_du;
        smp_r       <= sample_r;
        smp_first   <= sample_first;
        smp_in_line <= sample_in_line && !line_cut;
        smp_parity  <= line_parity;
      end

      if (enc_valid_o) begin
        sample_pending <= 1'b1;
        sample_t       <= enc_t;
        sample_u       <= enc_u;
        sample_du      <= enc_du;
        sample_r       <= enc_r;
        sample_first   <= enc_first;
        sample_in_line <= arrival_in_line;
      end else if (forward_now) begin
        sample_pending <= 1'b0;
      end else if (line_cut) begin
        sample_in_line <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Crossings and bank table
  // -------------------------------------------------------------------------

  // One table change per cycle: the end of a sweep first, then retiring
  // marks, then the crossing of the held sample. A bank therefore never
  // goes from one retiring pixel to the next in a single step.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_state   <= '0;
      bank_pixel   <= '0;
      bank_pend    <= '0;
      bank_next    <= '0;
      next_centre  <= '0;
      assign_bank  <= 2'd1;
      retire_limit <= '0;
      for (int i = 0; i < 4; i++) begin
        cross_time[i] <= '0;
      end
    end else begin
      if (map_start || line_complete) begin
        next_centre  <= '0;
        assign_bank  <= 2'd1;
        retire_limit <= '0;
      end else if (flush_now && (line_state == LINE_RUN)) begin
        if (next_centre < pixels_wide) begin
          retire_limit <= next_centre + 1'b1;
        end else begin
          retire_limit <= pixels_wide;
        end
      end

      if (sweep_end) begin
        bank_state[retire_bank] <= bank_pend[retire_bank] ? BANK_ACTIVE : BANK_FREE;
        bank_pixel[retire_bank] <= bank_next[retire_bank];
        bank_pend[retire_bank]  <= 1'b0;
      end else if (mark_due) begin
        bank_state[mark_bank] <= BANK_RETIRING;
      end else if (crossing_now) begin
        next_centre <= next_centre + 1'b1;
        assign_bank <= next_bank(assign_bank);
        if (next_centre != '0) begin
          retire_limit <= next_centre;
          cross_time[2'(next_centre - 1'b1)] <= sample_t;
        end
        if ((next_centre + 1'b1) < pixels_wide) begin
          if ((bank_state[assign_bank] == BANK_FREE) && !bank_pend[assign_bank]) begin
            bank_state[assign_bank] <= BANK_ACTIVE;
            bank_pixel[assign_bank] <= next_centre[PIX_W-1:0] + 1'b1;
          end else if (!bank_pend[assign_bank]) begin
            bank_pend[assign_bank] <= 1'b1;
            bank_next[assign_bank] <= next_centre[PIX_W-1:0] + 1'b1;
          end
        end
      end else if (start_due) begin
        bank_state[0] <= BANK_ACTIVE;
        bank_pixel[0] <= '0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Sweep sequencing
  // -------------------------------------------------------------------------

  // A lane held for a pending bank counts as past the crossing. Its held
  // event and every event behind it that is not late lie at least two
  // pixels above the one retired next, so none of them has a share there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      horizon_ok <= 1'b0;
    end else begin
      horizon_ok <= 1'b1;
      for (int l = 0; l < LANES; l++) begin
        if (!lane_held[l] && !ts_at_or_after(lane_horizon[l], cross_time[retire_next[1:0]])) begin
          horizon_ok <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_next      <= '0;
      retire_bank      <= '0;
      sweeping         <= 1'b0;
      sweep_phase      <= 1'b0;
      sweep_lane_count <= '0;
      sweep_bin_count  <= '0;
      settle           <= '0;
      gap              <= '0;
      sweep_valid      <= 1'b0;
      sweep_lane       <= '0;
      sweep_bank       <= '0;
      sweep_bin        <= '0;
      sweep_start      <= 1'b0;
      hdr_valid        <= 1'b0;
      hdr_word         <= '0;
    end else begin
      sweep_valid <= sweeping && !sweep_phase;
      sweep_start <= sweeping && !sweep_phase && (sweep_lane_count == '0) && (sweep_bin_count == '0);
      hdr_valid   <= sweep_begin;

      if (settle != '0) begin
        settle <= settle - 1'b1;
      end
      if (gap != '0) begin
        gap <= gap - 1'b1;
      end

      if (map_start || line_complete) begin
        retire_next <= '0;
        retire_bank <= '0;
      end else if (sweep_begin) begin
        sweeping         <= 1'b1;
        sweep_phase      <= 1'b0;
        sweep_lane_count <= '0;
        sweep_bin_count  <= '0;
        hdr_word         <= {2'b01, cur_line, retire_next[PIX_W-1:0]};
      end else if (sweep_skip) begin
        retire_next <= retire_next + 1'b1;
        retire_bank <= next_bank(retire_bank);
        settle      <= 4'd2;
        gap         <= SWEEP_GAP;
      end else if (sweeping) begin
        sweep_phase <= !sweep_phase;
        if (!sweep_phase) begin
          sweep_lane       <= sweep_lane_count;
          sweep_bank       <= retire_bank;
          sweep_bin        <= sweep_bin_count;
          sweep_bin_count  <= sweep_bin_count + 1'b1;
          if (sweep_bin_count == '1) begin
            sweep_lane_count <= sweep_lane_count + 1'b1;
          end
        end
        if (sweep_end) begin
          sweeping    <= 1'b0;
          retire_next <= retire_next + 1'b1;
          retire_bank <= next_bank(retire_bank);
          settle      <= SETTLE_CYCLES;
          gap         <= SWEEP_GAP;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Bank index range
  // -------------------------------------------------------------------------

  // The bank tables have three entries behind two-bit indices. Each index is
  // reset or reloaded to 0 or 1 and advanced only by next_bank, so it never
  // reaches 3. These assertions show that in every simulation of the RTL, and
  // synthesis leaves them out.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (assign_bank != 2'd3);
      assert (retire_bank != 2'd3);
      assert (sweep_bank != 2'd3);
    end
  end

endmodule
