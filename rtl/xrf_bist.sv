// ---------------------------------------------------------------------------
// xrf_bist.sv  March C- engine and bank zero pass
// ---------------------------------------------------------------------------

module xrf_bist
  import xrf_pkg::*;
(
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             test_mode,

  input  logic             bist_req,
  output logic             bist_ack,
  output logic [11:0]      bist_pass,
  output logic             bist_refused,

  input  logic             scan_idle,
  output logic             zeroing,
  output logic             bist_active,
  output logic             refuse,

  output logic             bist_en,
  output logic             bist_rd,
  output logic [BIN_W-1:0] bist_raddr,
  output logic [1:0]       bist_rcode,
  output logic             bist_wr,
  output logic [BIN_W-1:0] bist_waddr,
  output logic [1:0]       bist_wcode,
  output logic             bist_clear,
  input  logic [11:0]      bist_fail
);

  // March C- elements 0 to 5. Element 0 of the solid background writes zero
  // to every word, so it is also the zero pass.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    ENABLE,
    ELEMENT,
    GAP,
    DRAIN,
    SETTLE,
    ACKNOWLEDGE
  } bist_state_t;

  // -------------------------------------------------------------------------
  // Request
  // -------------------------------------------------------------------------

  logic request_synced;

  // The synchronizer resets high so that its reset value never counts as a
  // low request. A request left high over rst_n is therefore not served.
  xrf_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_req (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .async_in (bist_req),
    .sync_out (request_synced)
  );

  // -------------------------------------------------------------------------
  // Clock gate
  // -------------------------------------------------------------------------

  bist_state_t state;
  logic        request_low_seen;
  logic        engine_enable;
  logic        clk_engine;

  // Idle with nothing to record: a request already seen low with none raised,
  // or a raised request that has not yet been seen low
  assign engine_enable = (state != IDLE) || (request_synced == request_low_seen);

  xrf_clock_gate u_clock_gate (
    .CLK         (clk_core),
    .ENABLE      (engine_enable),
    .TEST_ENABLE (test_mode),
    .GCLK        (clk_engine)
  );

  // -------------------------------------------------------------------------
  // Element table
  // -------------------------------------------------------------------------

  logic [2:0] element;
  logic       background;
  logic       final_pass;
  logic       element_reads;
  logic       element_writes;
  logic       element_down;
  logic       read_polarity;
  logic       write_polarity;

  always_comb begin
    element_reads  = 1'b1;
    element_writes = 1'b1;
    element_down   = 1'b0;
    read_polarity  = 1'b0;
    write_polarity = 1'b0;
    unique case (element)
      3'd0: begin
        element_reads  = 1'b0;
      end
      3'd1: begin
        write_polarity = 1'b1;
      end
      3'd2: begin
        read_polarity  = 1'b1;
      end
      3'd3: begin
        element_down   = 1'b1;
        write_polarity = 1'b1;
      end
      3'd4: begin
        element_down   = 1'b1;
        read_polarity  = 1'b1;
      end
      default: begin
        element_writes = 1'b0;
      end
    endcase
  end

  // -------------------------------------------------------------------------
  // Sequencer
  // -------------------------------------------------------------------------

  // Each element takes 1,025 steps. Step s reads word s on port A and
  // writes word s - 1 on port B, so a word is always read in the cycle before
  // it is written and the two ports never meet on one address.
  logic [BIN_W:0]   step;
  logic [BIN_W-1:0] step_address;
  logic [1:0]       hold_count;
  logic             run_requested;
  logic             run_start;
  logic             run_refused;
  logic             result_ready;

  assign step_address  = element_down ? ~step[BIN_W-1:0] : step[BIN_W-1:0];
  assign run_requested = (state == IDLE) && request_synced && request_low_seen;
  assign run_start     = run_requested && scan_idle;
  assign run_refused   = run_requested && !scan_idle;
  assign result_ready  = (state == SETTLE) && (hold_count == 2'd1) && bist_active && request_synced;

  always_ff @(posedge clk_engine or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state            <= ENABLE;
      request_low_seen <= 1'b0;
      element          <= '0;
      background       <= 1'b0;
      final_pass       <= 1'b1;
      step             <= '0;
      hold_count       <= '0;
      zeroing          <= 1'b1;
      bist_active      <= 1'b0;
      refuse           <= 1'b1;
      bist_ack         <= 1'b0;
      bist_en          <= 1'b0;
      bist_rd          <= 1'b0;
      bist_raddr       <= '0;
      bist_rcode       <= '0;
      bist_wr          <= 1'b0;
      bist_waddr       <= '0;
      bist_wcode       <= '0;
      bist_clear       <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      bist_rd    <= 1'b0;
      bist_wr    <= 1'b0;
      hold_count <= hold_count + 2'd1;

      // Request seen low since reset
      if (!request_synced) begin
        request_low_seen <= 1'b1;
      end

      // A request that falls during a run was withdrawn by jtag_trst_n. The
      // run stops at once, zeroes the banks and ends without a result.
      if (bist_active && !request_synced) begin
        bist_active <= 1'b0;
        zeroing     <= 1'b1;
      end

      unique case (state)
        IDLE: begin
          if (run_refused) begin
            bist_ack <= 1'b1;
            state    <= ACKNOWLEDGE;
          end else if (run_start) begin
            bist_active <= 1'b1;
            refuse      <= 1'b1;
            bist_clear  <= 1'b1;
            element     <= '0;
            background  <= 1'b0;
            final_pass  <= 1'b0;
            hold_count  <= '0;
            state       <= ENABLE;
          end
        end

        // BIST ports selected, memory enables held low for two cycles
        ENABLE: begin
          bist_en <= 1'b1;
          step    <= '0;
          if (hold_count == 2'd1) begin
            state <= ELEMENT;
          end
        end

        ELEMENT: begin
          if (!step[BIN_W]) begin
            bist_rd    <= element_reads;
            bist_raddr <= step_address;
            bist_rcode <= {background, read_polarity};
          end
          bist_wr    <= element_writes && (step != '0);
          bist_waddr <= bist_raddr;
          bist_wcode <= {background, write_polarity};
          step       <= step + 1'b1;
          if (step[BIN_W] || !(bist_active || final_pass)) begin
            state <= GAP;
          end
        end

        // One idle cycle between elements
        GAP: begin
          step <= '0;
          if (final_pass) begin
            hold_count <= '0;
            state      <= DRAIN;
          end else if (bist_active && element != LAST_ELEMENT) begin
            element <= element + 3'd1;
            state   <= ELEMENT;
          end else if (bist_active && !background) begin
            element    <= '0;
            background <= 1'b1;
            state      <= ELEMENT;
          end else begin
            element    <= '0;
            background <= 1'b0;
            final_pass <= 1'b1;
            zeroing    <= 1'b1;
            state      <= ELEMENT;
          end
        end

        // Enables low for two cycles on each side of the port switch
        DRAIN: begin
          if (hold_count == 2'd1) begin
            bist_en    <= 1'b0;
            hold_count <= '0;
            state      <= SETTLE;
          end
        end

        SETTLE: begin
          if (hold_count == 2'd1) begin
            zeroing     <= 1'b0;
            bist_active <= 1'b0;
            refuse      <= 1'b0;
            if (result_ready) begin
              bist_ack <= 1'b1;
              state    <= ACKNOWLEDGE;
            end else begin
              state <= IDLE;
            end
          end
        end

        ACKNOWLEDGE: begin
          if (!request_synced) begin
            bist_ack <= 1'b0;
            state    <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // Result
  // -------------------------------------------------------------------------

  // The TAP copies the result a few TCK cycles after the acknowledge rises,
  // and rst_n can clear the acknowledge in that time. The result is therefore
  // not reset in operation and is loaded only with the acknowledge, so that a
  // copy is always of its own run. In test mode rst_n resets it like every
  // other register, so that the scan chains hold zeros after reset.
  logic result_rst_n;

  xrf_test_mux u_result_reset (
    .data0    (1'b1),
    .data1    (rst_core_n),
    .select   (test_mode),
    .data_out (result_rst_n)
  );

  always_ff @(posedge clk_engine or negedge result_rst_n) begin
    if (!result_rst_n) begin
      bist_pass    <= '0;
      bist_refused <= 1'b0;
    end else if (run_refused) begin
      bist_pass    <= '0;
      bist_refused <= 1'b1;
    end else if (result_ready) begin
      bist_pass    <= ~bist_fail;
      bist_refused <= 1'b0;
    end
  end

endmodule
