// ---------------------------------------------------------------------------
// xrf_tap.sv  Test access port and BIST request
// ---------------------------------------------------------------------------

module xrf_tap (
  input  logic        clk_tck,
  input  logic        rst_tck_n,

  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,

  output logic        bist_req,
  input  logic        bist_ack,
  input  logic [11:0] bist_pass,
  input  logic        bist_refused
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR_SCAN   = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR_SCAN   = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_BIST_RUN    = 4'b0010;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b0011;
  localparam logic [3:0]  IR_CAPTURE     = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE   = 32'h3584_6001;

  // -------------------------------------------------------------------------
  // Controller
  // -------------------------------------------------------------------------

  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    unique case (state)
      TEST_LOGIC_RESET: state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = jtag_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = jtag_tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_next = jtag_tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = jtag_tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = jtag_tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = jtag_tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = jtag_tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = jtag_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = jtag_tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = jtag_tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = jtag_tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = jtag_tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = jtag_tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = jtag_tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge clk_tck or negedge rst_tck_n) begin
    if (!rst_tck_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // -------------------------------------------------------------------------
  // Instruction register
  // -------------------------------------------------------------------------

  logic [3:0] ir_shift;
  logic [3:0] ir_shift_next;
  logic [3:0] instruction;

  always_comb begin
    ir_shift_next = ir_shift;
    if (state == CAPTURE_IR) begin
      ir_shift_next = IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift_next = {jtag_tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge clk_tck or negedge rst_tck_n) begin
    if (!rst_tck_n) begin
      ir_shift <= '0;
    end else begin
      ir_shift <= ir_shift_next;
    end
  end

  // Update stage on the falling edge of TCK, as the standard places it
  always_ff @(negedge clk_tck or negedge rst_tck_n) begin
    if (!rst_tck_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // -------------------------------------------------------------------------
  // Data registers
  // -------------------------------------------------------------------------

  // One shift register serves every data register. Its length follows the
  // instruction, and TDI enters at the top bit of that length.
  logic        select_idcode;
  logic        select_status;
  logic        select_bist_run;
  logic [31:0] dr_shift;
  logic [31:0] dr_shift_next;
  logic [31:0] dr_capture;
  logic        done;
  logic [11:0] pass_copy;
  logic        refused_copy;

  assign select_idcode   = (instruction == IR_IDCODE);
  assign select_status   = (instruction == IR_BIST_STATUS);
  assign select_bist_run = (instruction == IR_BIST_RUN);

  always_comb begin
    dr_capture = '0;
    if (select_idcode) begin
      dr_capture = IDCODE_VALUE;
    end else if (select_status) begin
      dr_capture[13:0] = {pass_copy, refused_copy, done};
    end else if (select_bist_run) begin
      dr_capture[0] = bist_req;
    end
  end

  always_comb begin
    dr_shift_next = dr_shift;
    if (state == CAPTURE_DR) begin
      dr_shift_next = dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift_next = {jtag_tdi, dr_shift[31:1]};
      if (select_status) begin
        dr_shift_next[13] = jtag_tdi;
      end else if (!select_idcode) begin
        dr_shift_next[0] = jtag_tdi;
      end
    end
  end

  always_ff @(posedge clk_tck or negedge rst_tck_n) begin
    if (!rst_tck_n) begin
      dr_shift <= '0;
    end else begin
      dr_shift <= dr_shift_next;
    end
  end

  // -------------------------------------------------------------------------
  // Test data out
  // -------------------------------------------------------------------------

  // TDO is launched on the rising edge that enters or stays in a shift state,
  // half a cycle ahead of the standard's falling edge, so that the 22 ns
  // output budget holds. The host samples it at the next rising edge.
  logic tdo_next;

  always_comb begin
    tdo_next = 1'b0;
    if (state_next == SHIFT_IR) begin
      tdo_next = ir_shift_next[0];
    end else if (state_next == SHIFT_DR) begin
      tdo_next = dr_shift_next[0];
    end
  end

  always_ff @(posedge clk_tck or negedge rst_tck_n) begin
    if (!rst_tck_n) begin
      jtag_tdo <= 1'b0;
    end else begin
      jtag_tdo <= tdo_next;
    end
  end

  // -------------------------------------------------------------------------
  // BIST handshake
  // -------------------------------------------------------------------------

  // A run completes at a high acknowledge that follows a low one seen after
  // the request was set, so an acknowledge left high by the previous run is
  // never taken for the new one. An Update-DR while the request is pending
  // leaves the handshake as it is and is answered by the run in progress.
  logic ack_synced;
  logic ack_low_seen;
  logic request_write;
  logic run_complete;

  xrf_sync u_sync_ack (
    .clk      (clk_tck),
    .rst_n    (rst_tck_n),
    .async_in (bist_ack),
    .sync_out (ack_synced)
  );

  assign request_write = (state == UPDATE_DR) && select_bist_run && dr_shift[0] && !bist_req;
  assign run_complete  = bist_req && ack_synced && ack_low_seen;

  always_ff @(posedge clk_tck or negedge rst_tck_n) begin
    if (!rst_tck_n) begin
      bist_req     <= 1'b0;
      ack_low_seen <= 1'b0;
      done         <= 1'b0;
      pass_copy    <= '0;
      refused_copy <= 1'b0;
    end else if (request_write) begin
      bist_req     <= 1'b1;
      ack_low_seen <= 1'b0;
      done         <= 1'b0;
    end else if (run_complete) begin
      bist_req     <= 1'b0;
      done         <= 1'b1;
      pass_copy    <= bist_pass;
      refused_copy <= bist_refused;
    end else if (!ack_synced) begin
      ack_low_seen <= 1'b1;
    end
  end

endmodule
