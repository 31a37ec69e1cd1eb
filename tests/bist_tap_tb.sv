// ---------------------------------------------------------------------------
// bist_tap_tb.sv  Memory BIST run requested through the TAP
// ---------------------------------------------------------------------------

`timescale 1ns/10ps

module bist_tap_tb;

  localparam real   SYS_PERIOD   = 20.0;
  localparam real   TCK_PERIOD   = 50.0;
  localparam int    RUN_LIMIT    = 30000;
  localparam int    TCK_ALLOWED  = 8;
  localparam int    POLL_LIMIT   = 400;

  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_BIST_RUN    = 4'b0010;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b0011;
  localparam logic [31:0] IDCODE_VALUE   = 32'h3584_6001;

  // -------------------------------------------------------------------------
  // Chip pins
  // -------------------------------------------------------------------------

  logic        clk_core;
  logic        clk_sys;
  logic        rst_n;
  logic [7:0]  lane_data [4];
  logic [3:0]  lane_valid;
  logic [7:0]  enc_data;
  logic        enc_valid;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  wire         spi_miso;
  wire  [15:0] out_data;
  wire         out_valid;
  wire         out_frame;
  wire         out_clk;
  logic        jtag_tck;
  logic        jtag_tms;
  logic        jtag_tdi;
  wire         jtag_tdo;
  logic        jtag_trst_n;
  logic        test_mode;
  logic        scan_en;

  xrf_chip dut (
    .clk_core    (clk_core),
    .clk_sys     (clk_sys),
    .rst_n       (rst_n),
    .lane0_data  (lane_data[0]),
    .lane1_data  (lane_data[1]),
    .lane2_data  (lane_data[2]),
    .lane3_data  (lane_data[3]),
    .lane0_valid (lane_valid[0]),
    .lane1_valid (lane_valid[1]),
    .lane2_valid (lane_valid[2]),
    .lane3_valid (lane_valid[3]),
    .enc_data    (enc_data),
    .enc_valid   (enc_valid),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_frame   (out_frame),
    .out_clk     (out_clk),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_tdo    (jtag_tdo),
    .jtag_trst_n (jtag_trst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en)
  );

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  // +core_period_ns sets the grade's core clock; 10 ns when not given
  real CORE_PERIOD = 10.0;

  initial begin
    if ($value$plusargs("core_period_ns=%f", CORE_PERIOD)) begin
      $display("core period %0.1f ns", CORE_PERIOD);
    end
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    clk_sys = 1'b0;
    forever #(SYS_PERIOD / 2) clk_sys = ~clk_sys;
  end

  // The TCK phase is unrelated to the core clock
  initial begin
    jtag_tck = 1'b0;
    #3.7;
    forever #(TCK_PERIOD / 2) jtag_tck = ~jtag_tck;
  end

  // -------------------------------------------------------------------------
  // JTAG host
  // -------------------------------------------------------------------------

  // TMS and TDI change after the falling edge. TDO leaves the chip at the
  // rising edge and is sampled just ahead of the next one.
  task automatic tck_cycle(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_PERIOD / 2 - 2.0);
    tdo = jtag_tdo;
    @(posedge jtag_tck);
  endtask

  task automatic tap_reset();
    logic tdo;
    repeat (5) tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic ir_scan(input logic [3:0] instruction, output logic [3:0] captured);
    logic tdo;
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tck_cycle(i == 3, instruction[i], tdo);
      captured[i] = tdo;
    end
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
  endtask

  realtime update_time;

  // The update time is the falling edge of TCK in Update-DR
  task automatic dr_scan(input int length, input logic [31:0] data, output logic [31:0] captured);
    logic tdo;
    captured = '0;
    tck_cycle(1'b1, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    tck_cycle(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tck_cycle(i == length - 1, data[i], tdo);
      captured[i] = tdo;
    end
    tck_cycle(1'b1, 1'b0, tdo);
    @(negedge jtag_tck);
    update_time = $realtime;
    jtag_tms = 1'b0;
    @(posedge jtag_tck);
  endtask

  // -------------------------------------------------------------------------
  // TAP done flag
  // -------------------------------------------------------------------------

  // The flag's net keeps its RTL name in the netlist. Its first rise after the
  // request times the run to the cycle, where the host's polls only bound it.
  realtime request_time;
  realtime done_time;

  initial begin
    done_time = 0.0;
    @(posedge jtag_trst_n);
    forever begin
      @(posedge dut.\u_core.u_tap.done );
      if (done_time == 0.0 && request_time > 0.0) begin
        done_time = $realtime;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  logic [3:0]  ir_captured;
  logic [31:0] dr_captured;
  int          polls;
  int          run_cycles;
  int          poll_cycles;
  int          errors;

  initial begin
    rst_n       = 1'b0;
    lane_valid  = '0;
    enc_data    = '0;
    enc_valid   = 1'b0;
    spi_sclk    = 1'b0;
    spi_cs_n    = 1'b1;
    spi_mosi    = 1'b0;
    jtag_tms    = 1'b1;
    jtag_tdi    = 1'b0;
    jtag_trst_n = 1'b0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_data[lane] = '0;
    end
    update_time  = 0.0;
    request_time = 0.0;
    errors      = 0;

    // Resets, with the zero pass left to finish
    #200;
    jtag_trst_n = 1'b1;
    #100;
    rst_n = 1'b1;
    tap_reset();
    #15000;

    ir_scan(IR_IDCODE, ir_captured);
    if (ir_captured !== 4'b0001) begin
      $error("FAIL: IR captured %b, expected 0001", ir_captured);
      errors++;
    end
    dr_scan(32, 32'h0, dr_captured);
    if (dr_captured !== IDCODE_VALUE) begin
      $error("FAIL: IDCODE %h, expected %h", dr_captured, IDCODE_VALUE);
      errors++;
    end

    // Request
    ir_scan(IR_BIST_RUN, ir_captured);
    dr_scan(1, 32'h1, dr_captured);
    request_time = update_time;
    $display("BIST_RUN updated at %0.1f ns", request_time);

    // Poll until done
    ir_scan(IR_BIST_STATUS, ir_captured);
    polls = 0;
    do begin
      dr_scan(14, 32'h0, dr_captured);
      polls++;
    end while (dr_captured[0] !== 1'b1 && polls < POLL_LIMIT);

    poll_cycles = int'($ceil(($realtime - request_time) / CORE_PERIOD));
    $display("BIST_STATUS %014b after %0d polls: done %b, refused %b, pass %03h", dr_captured[13:0],
             polls, dr_captured[0], dr_captured[1], dr_captured[13:2]);

    if (dr_captured[0] !== 1'b1) begin
      $fatal(1, "FAIL: BIST not done after %0d polls (%0d core cycles)", polls, poll_cycles);
    end
    if (done_time == 0.0) begin
      $fatal(1, "FAIL: the host saw done but the TAP's done flag never rose");
    end

    run_cycles = int'($ceil((done_time - request_time) / CORE_PERIOD));
    $display("FIGURE bist_cycles %0d", run_cycles);
    $display("done seen by the host %0d core cycles after the update", poll_cycles);

    if (run_cycles * CORE_PERIOD > RUN_LIMIT * CORE_PERIOD + TCK_ALLOWED * TCK_PERIOD) begin
      $error("FAIL: BIST took %0d core cycles, above %0d core cycles plus %0d TCK periods",
             run_cycles, RUN_LIMIT, TCK_ALLOWED);
      errors++;
    end
    if (dr_captured[1] !== 1'b0) begin
      $error("FAIL: BIST refused");
      errors++;
    end
    for (int bank = 0; bank < 12; bank++) begin
      if (dr_captured[2 + bank] !== 1'b1) begin
        $error("FAIL: lane %0d bank %0d reports fail", bank / 3, bank % 3);
        errors++;
      end
    end

    if (errors != 0) begin
      $fatal(1, "FAIL: BIST from the TAP, %0d errors", errors);
    end
    $display("PASS: BIST from the TAP in %0d core cycles, all 12 banks pass", run_cycles);
    $finish;
  end

endmodule
