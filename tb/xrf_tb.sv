// ---------------------------------------------------------------------------
// xrf_tb.sv  Self-checking chip testbench
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module xrf_tb;

  import xrf_model_pkg::*;
  import xrf_stimulus_pkg::*;

  // ===========================================================================
  // Pins
  // ===========================================================================

  logic        clk_core;
  logic        clk_sys;
  logic        rst_n;
  logic [7:0]  lane_data [LANES];
  logic        lane_valid [LANES];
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
    .lane0_valid (lane_valid[0]),
    .lane1_data  (lane_data[1]),
    .lane1_valid (lane_valid[1]),
    .lane2_data  (lane_data[2]),
    .lane2_valid (lane_valid[2]),
    .lane3_data  (lane_data[3]),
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

  // ===========================================================================
  // Registers and constants of the interface
  // ===========================================================================

  localparam int ADDR_ID           = 7'h00;
  localparam int ADDR_CONTROL      = 7'h01;
  localparam int ADDR_STATUS       = 7'h02;
  localparam int ADDR_INV_PITCH    = 7'h03;
  localparam int ADDR_ORIGIN       = 7'h04;
  localparam int ADDR_PIXELS       = 7'h05;
  localparam int ADDR_LINES        = 7'h06;
  localparam int ADDR_ENC_LATENCY  = 7'h07;
  localparam int ADDR_SPAN         = 7'h08;
  localparam int ADDR_ENC_INTERVAL = 7'h09;
  localparam int ADDR_COUNT_BASE   = 7'h10;

  localparam int CHIP_ID           = 32'h5852_4603;
  localparam int TAP_IDCODE        = 32'h3584_6001;
  localparam int RECORD_HALFWORDS  = 8194;

  localparam int STATUS_CONFIG_BUSY   = 0;
  localparam int STATUS_LINE          = 1;
  localparam int STATUS_DONE          = 2;
  localparam int STATUS_ZEROING       = 3;
  localparam int STATUS_BIST          = 4;
  localparam int STATUS_SNAPSHOT_BUSY = 5;
  localparam int STATUS_ENC_GAP       = 12;

  localparam int IR_IDCODE      = 4'b0001;
  localparam int IR_BIST_RUN    = 4'b0010;
  localparam int IR_BIST_STATUS = 4'b0011;
  localparam int IR_BYPASS      = 4'b1111;

  // ===========================================================================
  // Run control and reporting
  // ===========================================================================

  string       test_name;
  string       test_names [$];

  function automatic void split_tests();
    int start;
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        test_names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction
  int          seed;
  real         core_period_ns;
  real         sys_phase_ns;
  bit          sys_phase_found;
  int          watchdog_us;
  int          error_count;
  bit          checks_armed;
  xrf_random   random;
  xrf_spectrum spectrum [LANES];

  function automatic void fail(string message);
    error_count++;
    $display("ERROR %t: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("[%t] %s", $realtime, message);
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================

  bit tck_running;

  initial begin
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 10.0;
    end
    split_tests();
    random = new(longint'(seed) * 1000003 + longint'(test_names[0].len()) * 7919 + longint'(test_names[0][0]));
    for (int lane = 0; lane < LANES; lane++) begin
      spectrum[lane] = new(lane);
    end

    core_period_ps = 2 * longint'(core_period_ns * 500.0);
    core_first_ps  = 1000 + core_period_ps / 2;

    // Asynchronous sys phase. The two draws index the phases that the period
    // allows, which at 10 ns are those of the 100 MHz grade in the same
    // order, so every seed keeps its traffic there.
    begin
      int     step;
      int     half;
      longint phase;
      step  = random.range(0, 46);
      half  = random.chance(50) ? 1 : 0;
      phase = sys_phase_from_draw(step + 47 * half);
      sys_phase_found = phase >= 0;
      sys_first_ps    = 1000 + (sys_phase_found ? phase : 300);
    end
    sys_phase_ns = real'(sys_first_ps - 1000) / 1000.0;
    tck_start_ps = choose_tck_start();
  end

  initial begin
    clk_core = 1'b0;
    #1;
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_sys = 1'b0;
    #1;
    #(sys_phase_ns);
    forever begin
      clk_sys = 1'b1;
      #10.0;
      clk_sys = 1'b0;
      #10.0;
    end
  end

  initial begin
    jtag_tck    = 1'b0;
    tck_running = 1'b1;
    #1;
    #(real'(tck_start_ps) / 1000.0 - 1.0);
    forever begin
      #25.0;
      if (tck_running || jtag_tck) begin
        jtag_tck = ~jtag_tck;
      end
    end
  end

  // ===========================================================================
  // Segments between chip resets
  // ===========================================================================

  xrf_model    models [$];
  bit          segment_checked [$];
  xrf_model    model;
  // The counter reads 0 on the third edge counted from the release edge of
  // the two-stage reset synchronizer, the fourth after rst_n rises.
  localparam longint ORIGIN_EDGES = 4;

  longint      sys_edges;
  longint      ts_now;
  bit          in_reset;

  // Shadow configuration as the core holds it
  int          cfg_origin;
  int unsigned cfg_inv_pitch;
  int unsigned cfg_pixels;
  int unsigned cfg_lines;
  int unsigned cfg_enc_latency;
  int unsigned cfg_span;
  bit          run_level;

  function automatic void config_defaults();
    cfg_origin      = 0;
    cfg_inv_pitch   = 24'h010000;
    cfg_pixels      = 16;
    cfg_lines       = 1;
    cfg_enc_latency = 0;
    cfg_span        = 64;
    run_level       = 1'b0;
  endfunction

  function automatic void open_segment(bit checked);
    model = new($sformatf("segment %0d", models.size()));
    model.trace = $test$plusargs("trace");
    models.push_back(model);
    segment_checked.push_back(checked);
  endfunction

  // ===========================================================================
  // Refusal edges
  // ===========================================================================

  // Edge times in ps, from the clock generators
  localparam longint SYS_PERIOD_PS = 20000;
  localparam longint TCK_PERIOD_PS = 50000;
  localparam longint NEVER         = -(longint'(1) << 40);
  localparam longint ZERO_EDGE     = 1034;
  localparam longint BIST_START    = 3;
  localparam longint BIST_END      = 13347;

  longint core_first_ps;
  longint core_period_ps;
  longint sys_first_ps;
  longint tck_start_ps;
  longint release_ps;

  // Sys edges that carry a refusal, numbered as sys_edges counts them. A byte
  // at first_max to last_min surely carries it, and one outside first_min to
  // last_max surely does not.
  typedef struct {
    longint first_min;
    longint first_max;
    longint last_min;
    longint last_max;
  } refusal_t;

  refusal_t refusals [$];
  refusal_t bist_refusal;

  // The simulator scales $realtime to whole ns inside an expression of a
  // task or function, so the value is copied first
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic longint core_edge_from(longint t);
    if (t <= core_first_ps) begin
      return core_first_ps;
    end
    return core_first_ps + ((t - core_first_ps + core_period_ps - 1) / core_period_ps) * core_period_ps;
  endfunction

  function automatic longint sys_edge_from(longint t);
    if (t <= sys_first_ps) begin
      return sys_first_ps;
    end
    return sys_first_ps + ((t - sys_first_ps + SYS_PERIOD_PS - 1) / SYS_PERIOD_PS) * SYS_PERIOD_PS;
  endfunction

  // Edge 1 is the first clk_sys edge after rst_n rises
  function automatic longint sys_edge_number(longint t);
    return (t - sys_edge_from(release_ps + 1)) / SYS_PERIOD_PS + 1;
  endfunction

  // The first clk_sys edge at or after a clk_core edge sees its change, or
  // the next one when the first comes within 3.5 ns
  function automatic void widen(longint core_edge, inout longint first, inout longint last);
    longint seen;
    longint number;
    seen   = sys_edge_from(core_edge);
    number = sys_edge_number(seen);
    if (number < first) begin
      first = number;
    end
    if (seen - core_edge <= 3500) begin
      number++;
    end
    if (number > last) begin
      last = number;
    end
  endfunction

  function automatic longint window_distance(longint t, longint low, longint high);
    if (t < low) begin
      return low - t;
    end
    if (t > high) begin
      return t - high;
    end
    return 0;
  endfunction

  // Distance of a release time from the rst_n windows of both clocks
  function automatic longint release_margin(longint t);
    longint margin;
    margin = longint'(1) << 40;
    for (longint core = core_edge_from(t - 20000); core <= t + 20000; core += core_period_ps) begin
      longint distance;
      distance = window_distance(t, core - 1000, core + 4000);
      if (distance < margin) begin
        margin = distance;
      end
    end
    for (longint sys = sys_edge_from(t - 40000); sys <= t + 40000; sys += SYS_PERIOD_PS) begin
      longint distance;
      distance = window_distance(t, sys - 1000, sys + 4000);
      if (distance < margin) begin
        margin = distance;
      end
    end
    return margin;
  endfunction

  // Refusal from rst_n to the end of the zero pass at core edge 1,034. A
  // clk_core edge from 4 ns before to 1 ns after the release may act as edge 1.
  function automatic void refusal_after_reset();
    refusal_t refusal;
    longint   first_edge;
    longint   sys_near;
    refusal.first_min = NEVER;
    refusal.first_max = NEVER;
    refusal.last_min  = longint'(1) << 40;
    refusal.last_max  = NEVER;
    first_edge = core_edge_from(release_ps + 1000);
    widen(first_edge + (ZERO_EDGE - 1) * core_period_ps, refusal.last_min, refusal.last_max);
    if (first_edge - core_period_ps >= release_ps - 4000) begin
      widen(first_edge + (ZERO_EDGE - 2) * core_period_ps, refusal.last_min, refusal.last_max);
    end
    sys_near = sys_edge_from(release_ps - 4000);
    if (sys_near <= release_ps + 1000) begin
      fail($sformatf("bench: rst_n released %0d ps from a clk_sys edge, inside the window of edge 1", sys_near - release_ps));
    end
    refusals.delete();
    refusals.push_back(refusal);
    if ($test$plusargs("trace")) begin
      note($sformatf("rst_n released: core edge %0d at %0d ps, last refused sys edge %0d to %0d", ZERO_EDGE,
                     first_edge + (ZERO_EDGE - 1) * core_period_ps, refusal.last_min, refusal.last_max));
    end
  endfunction

  // Refusal of a BIST run requested at a TCK edge. A clk_core edge from 1 ns
  // before the TCK edge to 2.5 ns after it may or may not count as edge 1.
  function automatic refusal_t refusal_of_bist(longint request_ps);
    refusal_t refusal;
    longint   early;
    longint   late;
    refusal.first_min = longint'(1) << 40;
    refusal.first_max = NEVER;
    refusal.last_min  = longint'(1) << 40;
    refusal.last_max  = NEVER;
    early = core_edge_from(request_ps - 1000);
    late  = core_edge_from(request_ps + 2500);
    widen(early + (BIST_START - 1) * core_period_ps, refusal.first_min, refusal.first_max);
    widen(late + (BIST_START - 1) * core_period_ps, refusal.first_min, refusal.first_max);
    widen(early + (BIST_END - 1) * core_period_ps, refusal.last_min, refusal.last_max);
    widen(late + (BIST_END - 1) * core_period_ps, refusal.last_min, refusal.last_max);
    refusal.first_min++;
    refusal.first_max++;
    return refusal;
  endfunction

  function automatic bit refusal_exact(refusal_t refusal);
    return refusal.first_min == refusal.first_max && refusal.last_min == refusal.last_max;
  endfunction

  // ===========================================================================
  // Clock phases from the core period
  // ===========================================================================

  localparam longint PHASE_STEP_PS  = 100;
  localparam int     PHASE_DRAWS    = 94;
  localparam longint REFUSAL_WINDOW = 3500;

  function automatic longint gcd(longint a, longint b);
    while (b != 0) begin
      longint rest;
      rest = a % b;
      a    = b;
      b    = rest;
    end
    return a;
  endfunction

  // Number of different offsets of the clk_sys edges from the clk_core edges
  function automatic longint sys_offsets();
    return core_period_ps / gcd(SYS_PERIOD_PS, core_period_ps);
  endfunction

  // An allowed phase keeps every clk_sys edge at least 0.3 ns after and
  // 0.1 ns before each clk_core edge, rising or falling. Where the sys edges
  // fall at more than one offset from the core edges (8 ns), it also keeps
  // them out of the lane refusal window, so every end of a refusal is exact.
  // At 10 ns the bench instead moves a release or a BIST request by one
  // core period to the clk_core edge that the window leaves exact.
  function automatic bit sys_phase_allowed(longint first_ps);
    longint half;
    half = core_period_ps / 2;
    for (longint k = 0; k < sys_offsets(); k++) begin
      longint offset;
      offset = (first_ps + k * SYS_PERIOD_PS - core_first_ps) % core_period_ps;
      if (offset < 0) begin
        offset += core_period_ps;
      end
      if (offset % half < 300 || half - offset % half < 100) begin
        return 1'b0;
      end
      if (sys_offsets() > 1 && offset <= REFUSAL_WINDOW) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Phase in ps for a draw of 0 to 93, or -1 when the period allows none
  function automatic longint sys_phase_from_draw(int draw);
    longint allowed [$];
    for (longint phase = 0; phase < core_period_ps; phase += PHASE_STEP_PS) begin
      if (sys_phase_allowed(1000 + phase)) begin
        allowed.push_back(phase);
      end
    end
    if (allowed.size() == 0) begin
      return -1;
    end
    return allowed[(draw * allowed.size()) / PHASE_DRAWS];
  endfunction

  // The first rising TCK edge comes 2.7 ns after a clk_core edge. At 10 ns
  // this holds for every TCK edge and keeps them all out of the request
  // window.
  function automatic longint choose_tck_start();
    longint first_rise;
    first_rise = core_first_ps + 2700;
    while (first_rise - TCK_PERIOD_PS / 2 < 1000) begin
      first_rise += core_period_ps;
    end
    return first_rise - TCK_PERIOD_PS / 2;
  endfunction

  function automatic bit request_window_clear(longint request_ps);
    return core_edge_from(request_ps - 1000) > request_ps + 2500;
  endfunction

  function automatic bit bist_request_exact(longint request_ps);
    return request_window_clear(request_ps) && refusal_exact(refusal_of_bist(request_ps));
  endfunction

  // Release point after a clk_sys edge: 7 ns when that clears the windows
  // of both clocks, else the clear point with the widest margin
  function automatic longint release_point(longint edge_ps);
    longint best;
    longint best_margin;
    if (release_margin(edge_ps + 7000) > 0) begin
      return 7000;
    end
    best        = -1;
    best_margin = 0;
    for (longint offset = 7000; offset < SYS_PERIOD_PS - 1000; offset += 50) begin
      longint margin;
      margin = release_margin(edge_ps + offset);
      if (margin > best_margin) begin
        best        = offset;
        best_margin = margin;
      end
    end
    return best;
  endfunction

  // Reason why the bench cannot keep its predictions exact at this period
  function automatic string period_problem();
    longint reference;
    bit     found;
    if (!sys_phase_found) begin
      return $sformatf("no clk_sys phase keeps every clk_sys edge out of the lane refusal window at a %0.3f ns core period",
                       core_period_ns);
    end
    reference = sys_first_ps + 100 * SYS_PERIOD_PS;
    for (longint k = 0; k < sys_offsets(); k++) begin
      if (release_point(reference + k * SYS_PERIOD_PS) < 0) begin
        return $sformatf("no rst_n release point clears the windows of both clocks at a %0.3f ns core period",
                         core_period_ns);
      end
    end
    found = 1'b0;
    for (int idle = 0; idle < 8; idle++) begin
      found |= bist_request_exact(tck_start_ps + TCK_PERIOD_PS / 2 + (100 + idle) * TCK_PERIOD_PS);
    end
    if (!found) begin
      return $sformatf("no TCK edge gives exact BIST refusal edges at a %0.3f ns core period", core_period_ns);
    end
    return "";
  endfunction

  // Fate of a word whose four bytes are captured from a given sys edge on
  function automatic word_fate_e refusal_fate(longint first_edge);
    bit open;
    open = 1'b0;
    foreach (refusals[i]) begin
      if (first_edge + 3 >= refusals[i].first_max && first_edge <= refusals[i].last_min) begin
        return WORD_REFUSED;
      end
      if (first_edge + 3 >= refusals[i].first_min && first_edge <= refusals[i].last_max) begin
        open = 1'b1;
      end
    end
    return open ? WORD_UNSURE : WORD_ACCEPT;
  endfunction

  // ===========================================================================
  // Pulse-processor models
  // ===========================================================================

  typedef enum int {GEN_OFF, GEN_FULL, GEN_RANDOM, GEN_BURST, GEN_FREE} generator_e;

  // A word with start_edge set sends its first byte at that sys edge. One
  // with leave_count set is logged for the model as arriving at that count,
  // the count at which the reorder window releases it.
  typedef struct {
    int         energy;
    int         latency;
    bit         fixed_stamp;
    longint     stamp;
    int         gap_before;
    int         cut_after;
    longint     start_edge;
    longint     leave_count;
  } word_plan_t;

  word_plan_t  lane_queue [LANES][$];
  word_plan_t  lane_word [LANES];
  bit          lane_busy [LANES];
  int          lane_position [LANES];
  int          lane_gap [LANES];
  logic [31:0] lane_bits [LANES];
  longint      lane_arrival [LANES];
  generator_e  lane_mode [LANES];
  int          lane_latency_min [LANES];
  int          lane_latency_max [LANES];
  int          lane_gap_min [LANES];
  int          lane_gap_max [LANES];
  int          lane_burst_left [LANES];
  int          lane_fixed_energy [LANES];
  word_fate_e  lane_fate [LANES];
  int          lane_retired_below [LANES];
  int          lane_sent [LANES];
  int          lane_free_phase [LANES];
  logic [7:0]  lane_data_next [LANES];
  logic        lane_valid_next [LANES];
  bit          lane_blocked [LANES];
  bit          lane_ignored [LANES];
  word_fate_e  lane_word_fate [LANES];
  int          lane_open_words [LANES][$];

  // Figures
  int          accepted_count [LANES];
  real         accepted_first_ns [LANES];
  real         accepted_last_ns [LANES];

  function automatic word_plan_t plan_word(int lane);
    word_plan_t plan;
    plan.energy      = (lane_fixed_energy[lane] >= 0) ? lane_fixed_energy[lane] : spectrum[lane].energy(random);
    plan.latency     = random.range(lane_latency_min[lane], lane_latency_max[lane]);
    plan.fixed_stamp = 1'b0;
    plan.stamp       = 0;
    plan.cut_after   = 0;
    plan.start_edge  = 0;
    plan.leave_count = 0;
    case (lane_mode[lane])
      GEN_FULL: begin
        plan.gap_before = 0;
      end
      GEN_BURST: begin
        if (lane_burst_left[lane] > 0) begin
          lane_burst_left[lane]--;
          plan.gap_before = 0;
        end else begin
          lane_burst_left[lane] = random.range(0, 5);
          plan.gap_before       = random.range(lane_gap_min[lane], lane_gap_max[lane]);
        end
      end
      default: begin
        plan.gap_before = random.range(lane_gap_min[lane], lane_gap_max[lane]);
      end
    endcase
    return plan;
  endfunction

  function automatic void lane_log(int lane, word_fate_e fate, int energy, longint stamp, longint arrival);
    if (in_reset) begin
      return;
    end
    model.add_word(lane, energy, stamp, arrival, fate, lane_retired_below[lane]);
    if (fate == WORD_UNSURE && lane_word_fate[lane] == WORD_UNSURE) begin
      lane_open_words[lane].push_back(model.words.size() - 1);
    end
    if (fate == WORD_ACCEPT) begin
      if (accepted_count[lane] == 0) begin
        accepted_first_ns[lane] = $realtime;
      end
      accepted_last_ns[lane] = $realtime;
      accepted_count[lane]++;
    end
    if (fate != WORD_CUT) begin
      lane_sent[lane]++;
    end
  endfunction

  // One sys edge of a lane: choose the byte that the next edge captures.
  // After rst_n a lane takes nothing until valid has been low at edge 3 or
  // later, so words sent before that are not logged at all.
  function automatic void lane_step(int lane);
    lane_choose(lane);
    if (!lane_valid_next[lane] && sys_edges + 1 >= 3) begin
      lane_blocked[lane] = 1'b0;
    end
  endfunction

  function automatic void lane_choose(int lane);
    lane_valid_next[lane] = 1'b0;
    lane_data_next[lane]  = 8'h00;

    if (lane_mode[lane] == GEN_FREE) begin
      lane_valid_next[lane] = 1'b1;
      lane_data_next[lane]  = 8'hA0 | 8'(lane_free_phase[lane]);
      lane_free_phase[lane] = (lane_free_phase[lane] + 1) % 4;
      lane_busy[lane]       = 1'b0;
      lane_position[lane]   = 0;
      return;
    end

    if (in_reset) begin
      return;
    end

    if (lane_busy[lane] && lane_gap[lane] > 0) begin
      lane_gap[lane]--;
      return;
    end

    if (!lane_busy[lane]) begin
      if (lane_queue[lane].size() == 0 && lane_mode[lane] != GEN_OFF) begin
        lane_queue[lane].push_back(plan_word(lane));
      end
      if (lane_queue[lane].size() == 0) begin
        return;
      end
      lane_word[lane]     = lane_queue[lane].pop_front();
      lane_busy[lane]     = 1'b1;
      lane_position[lane] = 0;
      if (lane_word[lane].gap_before > 0) begin
        lane_gap[lane] = lane_word[lane].gap_before - 1;
        return;
      end
    end

    if (lane_position[lane] == 0) begin
      longint stamp;
      longint first_edge;
      first_edge = sys_edges + 1;
      if (lane_word[lane].start_edge != 0) begin
        if (first_edge < lane_word[lane].start_edge) begin
          return;
        end
        if (first_edge > lane_word[lane].start_edge) begin
          fail($sformatf("bench: lane %0d word planned for sys edge %0d starts at edge %0d", lane,
                         lane_word[lane].start_edge, first_edge));
        end
      end
      lane_word_fate[lane] = refusal_fate(first_edge);
      lane_ignored[lane]   = lane_blocked[lane];

      // Random traffic waits out an edge whose outcome the windows leave open
      if (lane_word_fate[lane] == WORD_UNSURE && lane_word[lane].start_edge == 0 && !lane_ignored[lane]) begin
        return;
      end
      lane_arrival[lane] = ts_now + 4;
      stamp = lane_word[lane].fixed_stamp ? lane_word[lane].stamp : lane_arrival[lane] - lane_word[lane].latency;
      lane_word[lane].stamp = stamp;
      lane_bits[lane] = {12'(lane_word[lane].energy), 20'(stamp)};
    end

    if (lane_word[lane].cut_after != 0 && lane_position[lane] == lane_word[lane].cut_after) begin
      if (!lane_ignored[lane]) begin
        lane_log(lane, WORD_CUT, 0, 0, ts_now + 1);
      end
      lane_busy[lane] = 1'b0;
      return;
    end

    lane_valid_next[lane] = 1'b1;
    lane_data_next[lane]  = lane_bits[lane][31 - 8 * lane_position[lane] -: 8];
    if (lane_position[lane] == 3) begin
      if (!lane_ignored[lane]) begin
        lane_log(lane, (lane_word_fate[lane] == WORD_ACCEPT) ? lane_fate[lane] : lane_word_fate[lane],
                 lane_word[lane].energy, lane_word[lane].stamp,
                 (lane_word[lane].leave_count != 0) ? lane_word[lane].leave_count : lane_arrival[lane]);
      end
      lane_busy[lane] = 1'b0;
    end else begin
      lane_position[lane]++;
    end
  endfunction

  function automatic void lane_drop_all(int lane);
    lane_queue[lane].delete();
    lane_busy[lane]     = 1'b0;
    lane_position[lane] = 0;
    lane_gap[lane]      = 0;
  endfunction

  task automatic lanes_set(generator_e mode, int latency_min, int latency_max, int gap_min, int gap_max);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_set(lane, mode, latency_min, latency_max, gap_min, gap_max);
    end
  endtask

  task automatic lane_set(int lane, generator_e mode, int latency_min, int latency_max, int gap_min, int gap_max);
    lane_mode[lane]        = mode;
    lane_latency_min[lane] = latency_min;
    lane_latency_max[lane] = latency_max;
    lane_gap_min[lane]     = gap_min;
    lane_gap_max[lane]     = gap_max;
    lane_burst_left[lane]  = 0;
  endtask

  task automatic lanes_stop();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_mode[lane] = GEN_OFF;
    end
    wait_lanes_idle();
  endtask

  task automatic wait_lanes_idle();
    bit busy;
    do begin
      sys_wait(1);
      busy = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        busy |= lane_busy[lane] || lane_queue[lane].size() != 0;
      end
    end while (busy);
    sys_wait(2);
  endtask

  // ===========================================================================
  // Stage and encoder model
  // ===========================================================================

  longint stage_anchor_x;
  longint stage_anchor_count;
  longint stage_speed_num;
  longint stage_speed_den;

  bit     enc_enable;
  int     enc_interval;
  int     enc_transfer;
  longint enc_next_latch;
  bit     enc_cut_next;
  longint enc_queue_done [$];
  int     enc_queue_x [$];
  bit     enc_queue_cut [$];
  int     enc_gap_pause;
  longint enc_last_count;
  longint enc_last_x;
  longint enc_previous_count;
  longint enc_previous_x;
  logic [7:0] enc_data_next;
  logic       enc_valid_next;

  function automatic longint stage_x(longint count);
    return stage_anchor_x + ((count - stage_anchor_count) * stage_speed_num) / stage_speed_den;
  endfunction

  function automatic void stage_speed(longint numerator, longint denominator);
    stage_anchor_x     = stage_x(ts_now);
    stage_anchor_count = ts_now;
    stage_speed_num    = numerator;
    stage_speed_den    = denominator;
  endfunction

  function automatic void stage_place(longint x);
    stage_anchor_x     = x;
    stage_anchor_count = ts_now;
    stage_speed_num    = 0;
    stage_speed_den    = 1;
  endfunction

  task automatic stage_move_to(longint x, longint numerator, longint denominator);
    if (x >= stage_x(ts_now)) begin
      stage_speed(numerator, denominator);
      while (stage_x(ts_now) < x) begin
        sys_wait(1);
      end
    end else begin
      stage_speed(-numerator, denominator);
      while (stage_x(ts_now) > x) begin
        sys_wait(1);
      end
    end
    stage_speed(0, 1);
  endtask

  function automatic void encoder_step();
    enc_valid_next = 1'b0;
    enc_data_next  = 8'h00;
    if (enc_enable && !in_reset && ts_now >= enc_next_latch) begin
      if (enc_gap_pause > 0) begin
        enc_next_latch += enc_gap_pause;
        enc_gap_pause = 0;
      end else begin
        enc_previous_count = enc_last_count;
        enc_previous_x     = enc_last_x;
        enc_last_count     = ts_now;
        enc_last_x         = stage_x(ts_now);
        enc_queue_done.push_back(ts_now + enc_transfer);
        enc_queue_x.push_back(int'(stage_x(ts_now)));
        enc_queue_cut.push_back(enc_cut_next);
        enc_cut_next = 1'b0;
        enc_next_latch = ts_now + enc_interval;
      end
    end
    if (enc_queue_done.size() != 0) begin
      longint done;
      int     index;
      done  = enc_queue_done[0];
      index = int'(ts_now + 4 - done);
      if (index >= 0 && index <= 3) begin
        logic [31:0] bits;
        bits = enc_queue_x[0];
        if (enc_queue_cut[0] && index >= 2) begin
          void'(enc_queue_done.pop_front());
          void'(enc_queue_x.pop_front());
          void'(enc_queue_cut.pop_front());
          return;
        end
        enc_valid_next = 1'b1;
        enc_data_next  = bits[31 - 8 * index -: 8];
        if (index == 3) begin
          model.add_sample(done, enc_queue_x[0], cfg_origin, cfg_inv_pitch, cfg_enc_latency);
          void'(enc_queue_done.pop_front());
          void'(enc_queue_x.pop_front());
          void'(enc_queue_cut.pop_front());
        end
      end
    end
  endfunction

  task automatic encoder_start(int interval, int transfer);
    enc_interval   = interval;
    enc_transfer   = transfer;
    enc_next_latch = ts_now + 2;
    enc_enable     = 1'b1;
  endtask

  // ===========================================================================
  // Sys-domain drive
  // ===========================================================================

  always @(posedge clk_sys) begin
    if (!rst_n) begin
      sys_edges = 0;
    end else begin
      sys_edges++;
    end
    ts_now = sys_edges - ORIGIN_EDGES;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_step(lane);
    end
    encoder_step();
    #5.0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_data[lane]  = lane_data_next[lane];
      lane_valid[lane] = lane_valid_next[lane];
    end
    enc_data  = enc_data_next;
    enc_valid = enc_valid_next;
  end

  task automatic sys_wait(int cycles);
    repeat (cycles) @(posedge clk_sys);
    #5.0;
  endtask

  task automatic wait_us(real microseconds);
    #(microseconds * 1000.0);
  endtask

  // ===========================================================================
  // SPI host
  // ===========================================================================

  bit spi_in_read;
  bit spi_busy;
  bit spi_timed;

  // Frames that must start at a set sys edge keep other frames off the port
  task automatic spi_hold();
    spi_timed = 1'b1;
    while (spi_busy) begin
      sys_wait(1);
    end
  endtask

  task automatic spi_transfer(int bits, logic [47:0] frame, bit read, output logic [31:0] read_data);
    read_data = '0;
    while (spi_busy) begin
      sys_wait(1);
    end
    spi_busy    = 1'b1;
    spi_in_read = read;
    sys_wait(1);
    spi_cs_n = 1'b0;
    for (int i = bits - 1; i >= 0; i--) begin
      spi_mosi = frame[i];
      sys_wait(4);
      if (read && i < 32) begin
        read_data[i] = spi_miso;
      end else if (spi_miso !== 1'b0 && !in_reset) begin
        fail($sformatf("spi_miso is %b outside the read data of a frame", spi_miso));
      end
      spi_sclk = 1'b1;
      sys_wait(4);
      spi_sclk = 1'b0;
    end
    sys_wait(4);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_in_read = 1'b0;
    sys_wait(6);
    spi_busy = 1'b0;
  endtask

  task automatic spi_write(int address, int data);
    logic [31:0] unused;
    spi_transfer(40, {8'h00, 1'b0, 7'(address), 32'(data)}, 1'b0, unused);
  endtask

  task automatic spi_read(int address, output int data);
    logic [31:0] value;
    spi_transfer(40, {8'h00, 1'b1, 7'(address), 32'h0}, 1'b1, value);
    if ($isunknown(value)) begin
      fail($sformatf("SPI read of 0x%02h returned unknown bits %b", address, value));
    end
    data = value;
  endtask

  task automatic expect_register(int address, int expected, string what);
    int value;
    spi_read(address, value);
    if (value != expected) begin
      fail($sformatf("%s: register 0x%02h read 0x%08h, expected 0x%08h", what, address, value, expected));
    end
  endtask

  task automatic control_write(bit run, bit flush, bit snapshot, bit clear);
    spi_write(ADDR_CONTROL, {28'h0, clear, snapshot, flush, run});
    if (run && !run_level) begin
      model.add_marker(ITEM_RUN_SET, ts_now, cfg_pixels, cfg_lines);
    end
    if (!run && run_level) begin
      model.add_marker(ITEM_RUN_CLEAR, ts_now, cfg_pixels, cfg_lines);
    end
    if (flush) begin
      model.add_marker(ITEM_FLUSH, ts_now, cfg_pixels, cfg_lines);
    end
    if (clear) begin
      model.add_clear(ts_now);
    end
    run_level = run;
  endtask

  // Write the configuration while the scan is stopped and wait for the copy
  task automatic config_write(int address, int data);
    int status;
    spi_write(address, data);
    case (address)
      ADDR_INV_PITCH:   cfg_inv_pitch   = data & 24'hFFFFFF;
      ADDR_ORIGIN:      cfg_origin      = data;
      ADDR_PIXELS:      cfg_pixels      = data & 16'hFFFF;
      ADDR_LINES:       cfg_lines       = data & 14'h3FFF;
      ADDR_ENC_LATENCY: cfg_enc_latency = data & 20'hFFFFF;
      ADDR_SPAN:        cfg_span        = data & 20'hFFFFF;
      default:          ;
    endcase
    spi_read(ADDR_STATUS, status);
    if (status[STATUS_CONFIG_BUSY]) begin
      fail("config_busy still high 40 sys cycles after a write while the scan is stopped");
    end
  endtask

  task automatic read_status(output int status);
    spi_read(ADDR_STATUS, status);
  endtask

  // Counters through a snapshot
  task automatic snapshot(bit exact_sys [LANES], bit exact_core [LANES], output snapshot_t result);
    int status;
    result.count = ts_now;
    control_write(run_level, 1'b0, 1'b1, 1'b0);
    sys_wait(40);
    read_status(status);
    if (status[STATUS_SNAPSHOT_BUSY]) begin
      fail("snapshot_busy high more than 40 sys cycles after the snapshot write");
    end
    for (int lane = 0; lane < LANES; lane++) begin
      int count_a;
      int count_b;
      int count_c;
      int count_d;
      spi_read(ADDR_COUNT_BASE + 4 * lane + 0, count_a);
      spi_read(ADDR_COUNT_BASE + 4 * lane + 1, count_b);
      spi_read(ADDR_COUNT_BASE + 4 * lane + 2, count_c);
      spi_read(ADDR_COUNT_BASE + 4 * lane + 3, count_d);
      result.values[lane][CNT_ACCEPT]    = (count_a >> 16) & 16'hFFFF;
      result.values[lane][CNT_CUT]       = count_a & 16'hFFFF;
      result.values[lane][CNT_REFUSED]   = (count_b >> 16) & 16'hFFFF;
      result.values[lane][CNT_OVERFLOW]  = count_b & 16'hFFFF;
      result.values[lane][CNT_OLD]       = (count_c >> 16) & 16'hFFFF;
      result.values[lane][CNT_OUTSIDE]   = count_c & 16'hFFFF;
      result.values[lane][CNT_CORRECTED] = count_d & 16'hFFFF;
      result.exact_sys[lane]  = exact_sys[lane];
      result.exact_core[lane] = exact_core[lane];
      if (count_d >> 16 != 0) begin
        fail($sformatf("COUNT_D of lane %0d has bits 31:16 set: 0x%08h", lane, count_d));
      end
    end
    model.add_snapshot(result);
  endtask

  task automatic snapshot_all(output snapshot_t result);
    bit exact [LANES] = '{1'b1, 1'b1, 1'b1, 1'b1};
    snapshot(exact, exact, result);
  endtask

  // ===========================================================================
  // TAP host
  // ===========================================================================

  typedef enum int {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR,
    TAP_EXIT2_DR, TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR,
    TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_e;

  tap_state_e tap_state;

  function automatic tap_state_e tap_next(tap_state_e state, bit tms);
    case (state)
      TAP_RESET:      return tms ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return tms ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return tms ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // TDO launched at the last rising edge is read before the next one
  task automatic tap_step(bit tms, bit tdi, output bit tdo);
    @(negedge jtag_tck);
    tdo = jtag_tdo;
    if ($isunknown(jtag_tdo)) begin
      fail("jtag_tdo is unknown");
    end else if (tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && jtag_tdo !== 1'b0) begin
      fail($sformatf("jtag_tdo is 1 in TAP state %s", tap_state.name()));
    end
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tap_state = tap_next(tap_state, tms);
  endtask

  task automatic tap_reset();
    bit unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_shift(bit instruction, int length, logic [31:0] data_in, output logic [31:0] data_out);
    bit unused;
    bit tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    if (instruction) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_instruction(int code, output logic [3:0] captured);
    logic [31:0] out;
    tap_shift(1'b1, 4, 32'(code), out);
    captured = out[3:0];
    if (captured != 4'b0001) begin
      fail($sformatf("IR capture read %b, expected 0001", captured));
    end
  endtask

  task automatic tap_check_idcode(string what);
    logic [31:0] value;
    tap_shift(1'b0, 32, 32'h0, value);
    if (value != TAP_IDCODE) begin
      fail($sformatf("%s: IDCODE read 0x%08h, expected 0x%08h", what, value, TAP_IDCODE));
    end
  endtask

  task automatic bist_status(output logic [13:0] status);
    logic [3:0]  captured;
    logic [31:0] value;
    tap_instruction(IR_BIST_STATUS, captured);
    tap_shift(1'b0, 14, 32'h0, value);
    status = value[13:0];
  endtask

  // The edge that leaves Update-DR comes six TCK edges after the
  // instruction. When a run is expected, idle cycles move that edge by 50 ns
  // each until no clk_core edge lies in its request window and the refusal
  // edges are exact. At 10 ns one cycle puts core edges 3 and 13,347 on the
  // other clk_core edge of the clk_sys period. At 8 ns one cycle moves the
  // request by 2 ns against the clk_core edges, and two may be needed.
  task automatic bist_request(output logic captured_request, input bit runs);
    logic [3:0]  captured;
    logic [31:0] value;
    bit          unused;
    int          idle;
    tap_instruction(IR_BIST_RUN, captured);
    idle = 0;
    if (runs) begin
      while (idle < 8 && !bist_request_exact(now_ps() + (6 + idle) * TCK_PERIOD_PS)) begin
        idle++;
      end
      if (idle == 8) begin
        fail("bench: no TCK edge within eight idle cycles gives exact BIST refusal edges");
        idle = 0;
      end
    end
    repeat (idle) tap_step(1'b0, 1'b0, unused);
    tap_shift(1'b0, 1, 32'h1, value);
    captured_request = value[0];
    if (runs) begin
      bist_refusal = refusal_of_bist(now_ps());
      refusals.push_back(bist_refusal);
      if ($test$plusargs("trace")) begin
        note($sformatf("BIST requested: refused sys edges %0d..%0d to %0d..%0d", bist_refusal.first_min,
                       bist_refusal.first_max, bist_refusal.last_min, bist_refusal.last_max));
      end
    end
  endtask

  task automatic bist_wait_done(int limit_cycles, output logic [13:0] status);
    real start;
    start = $realtime;
    do begin
      wait_us(5.0);
      bist_status(status);
    end while (!status[0] && $realtime - start < real'(limit_cycles) * core_period_ns);
  endtask

  // ===========================================================================
  // Output stream monitor
  // ===========================================================================

  class observed_record;
    int          segment;
    int          line;
    int          pixel;
    int unsigned words [];
    real         start_ns;
    real         end_ns;
  endclass

  typedef struct {
    int  segment;
    int  record_index;
    int  lane;
    int  bin;
    int  units;
    real end_ns;
  } correction_t;

  observed_record records [$];
  correction_t    corrections [$];
  int             records_in_segment [$];
  int             corrections_per_lane [LANES];
  int             retire_cycles_max;

  bit             out_in_record;
  bit             out_is_pixel;
  int             out_count;
  logic [15:0]    out_high;
  logic [31:0]    out_words [$];
  real            out_start_ns;
  int             out_last_index [int];

  function automatic void monitor_reset();
    out_in_record = 1'b0;
    out_count     = 0;
    out_words.delete();
    out_last_index.delete();
  endfunction

  function automatic void record_done();
    int segment;
    segment = models.size() - 1;
    if (out_is_pixel) begin
      observed_record record;
      int             cycles;
      record          = new();
      record.segment  = segment;
      record.line     = (out_words[0] >> 16) & 14'h3FFF;
      record.pixel    = out_words[0] & 16'hFFFF;
      record.start_ns = out_start_ns;
      record.end_ns   = $realtime;
      record.words    = new[4096];
      for (int i = 0; i < 4096; i++) begin
        record.words[i] = out_words[i + 1];
      end
      cycles = int'(($realtime - out_start_ns) / core_period_ns + 0.5);
      if (cycles > retire_cycles_max) begin
        retire_cycles_max = cycles;
      end
      out_last_index[{record.line, 16'(record.pixel)}] = records_in_segment[segment];
      records_in_segment[segment]++;
      records.push_back(record);
      note($sformatf("pixel record line %0d pixel %0d, %0d cycles", record.line, record.pixel, cycles));
    end else begin
      correction_t correction;
      int          line;
      int          pixel;
      int          position;
      correction.segment = segment;
      correction.lane    = (out_words[0] >> 28) & 2'h3;
      correction.bin     = (out_words[0] >> 16) & 10'h3FF;
      correction.units   = out_words[1] & 9'h1FF;
      correction.end_ns  = $realtime;
      pixel              = out_words[0] & 16'hFFFF;
      line               = (out_words[1] >> 16) & 14'h3FFF;
      if (((out_words[0] >> 26) & 2'h3) != 0 || ((out_words[1] >> 9) & 7'h7F) != 0) begin
        fail($sformatf("correction record has nonzero reserved bits: %08h %08h", out_words[0], out_words[1]));
      end
      if (correction.units < 1 || correction.units > 256) begin
        fail($sformatf("correction record carries %0d units", correction.units));
      end
      position = {line, 16'(pixel)};
      if (!out_last_index.exists(position)) begin
        fail($sformatf("correction for line %0d pixel %0d before its pixel record", line, pixel));
        correction.record_index = -1;
      end else begin
        correction.record_index = out_last_index[position];
      end
      corrections_per_lane[correction.lane]++;
      corrections.push_back(correction);
    end
  endfunction

  always @(negedge out_clk) begin
    if (checks_armed && !in_reset) begin
      if ($isunknown({out_valid, out_frame, out_data})) begin
        fail($sformatf("output pins unknown: valid %b frame %b data %h", out_valid, out_frame, out_data));
      end else if (!out_in_record) begin
        if (out_valid && out_frame) begin
          out_in_record = 1'b1;
          out_is_pixel  = out_data[15:14] == 2'b01;
          out_count     = 1;
          out_high      = out_data;
          out_start_ns  = $realtime;
          out_words.delete();
          if (out_data[15:14] != 2'b01 && out_data[15:14] != 2'b10) begin
            fail($sformatf("record type %b in the first half-word", out_data[15:14]));
            out_in_record = 1'b0;
          end
        end else if (out_valid || out_frame || out_data != 16'h0) begin
          fail($sformatf("idle output not zero: valid %b frame %b data %h", out_valid, out_frame, out_data));
        end
      end else begin
        if (!out_valid) begin
          fail($sformatf("out_valid fell after %0d half-words of a record", out_count));
          out_in_record = 1'b0;
        end else if (out_frame) begin
          fail($sformatf("out_frame inside a record after %0d half-words", out_count));
          out_in_record = 1'b0;
        end else begin
          if (out_count % 2 == 0) begin
            out_high = out_data;
          end else begin
            out_words.push_back({out_high, out_data});
          end
          out_count++;
          if (out_count == (out_is_pixel ? RECORD_HALFWORDS : 4)) begin
            out_in_record = 1'b0;
            record_done();
          end
        end
      end
    end
  end

  // Records are counted from the start of the current test
  int test_record_base;

  task automatic wait_records(int total, int limit_us);
    real start;
    start = $realtime;
    while ((records.size() - test_record_base < total || out_in_record) && $realtime - start < limit_us * 1000.0) begin
      wait_us(1.0);
    end
    wait_us(2.0);
    if (records.size() - test_record_base < total) begin
      fail($sformatf("%0d pixel records seen, %0d expected within %0d us", records.size() - test_record_base, total, limit_us));
    end
  endtask

  // SPI output idle check
  int spi_cs_high_cycles;
  bit spi_ignored_frame;

  always @(posedge clk_sys) begin
    spi_cs_high_cycles = spi_cs_n ? spi_cs_high_cycles + 1 : 0;
    if (checks_armed && !in_reset && spi_cs_high_cycles > 8 && spi_miso !== 1'b0) begin
      fail($sformatf("spi_miso is %b between frames", spi_miso));
    end
    if (checks_armed && !in_reset && spi_ignored_frame && spi_miso !== 1'b0) begin
      fail($sformatf("spi_miso is %b in a frame that started with spi_cs_n low at sys edge 3", spi_miso));
    end
  end

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic chip_reset_assert();
    in_reset = 1'b1;
    rst_n    = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_mode[lane] != GEN_FREE) begin
        lane_drop_all(lane);
      end
    end
    enc_queue_done.delete();
    enc_queue_x.delete();
    enc_queue_cut.delete();
    stage_place(stage_x(ts_now));
    monitor_reset();
  endtask

  task automatic chip_reset_release(bit checked);
    rst_n      = 1'b1;
    release_ps = now_ps();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_blocked[lane] = 1'b1;
      lane_open_words[lane].delete();
    end
    refusal_after_reset();
    config_defaults();
    open_segment(checked);
    records_in_segment.push_back(0);
    in_reset = 1'b0;
    enc_next_latch     = 2;
    stage_anchor_count = -ORIGIN_EDGES;
    for (int lane = 0; lane < LANES; lane++) begin
      corrections_per_lane[lane] = 0;
    end
  endtask

  // rst_n low for a given number of sys cycles, asserted and released at
  // the same point of the sys cycle
  task automatic chip_reset_low(int sys_cycles, output real offset_ns);
    longint offset;
    @(posedge clk_sys);
    offset = release_point(now_ps() + sys_cycles * SYS_PERIOD_PS);
    if (offset < 0) begin
      fail("bench: no rst_n release point clears the windows of both clocks");
      offset = 7000;
    end
    offset_ns = real'(offset) / 1000.0;
    #(offset_ns);
    chip_reset_assert();
    repeat (sys_cycles) @(posedge clk_sys);
  endtask

  task automatic chip_reset(int sys_cycles, bit checked);
    real offset_ns;
    chip_reset_low(sys_cycles, offset_ns);
    #(offset_ns);
    chip_reset_release(checked);
  endtask

  task automatic tap_reset_pulse(bit stop_clock);
    if (stop_clock) begin
      tck_running = 1'b0;
      #60.0;
    end
    @(negedge clk_sys);
    jtag_trst_n = 1'b0;
    #50.0;
    jtag_trst_n = 1'b1;
    tap_state   = TAP_RESET;
    tck_running = 1'b1;
  endtask

  task automatic bring_up();
    rst_n       = 1'b0;
    in_reset    = 1'b1;
    jtag_trst_n = 1'b0;
    jtag_tms    = 1'b1;
    jtag_tdi    = 1'b0;
    spi_sclk    = 1'b0;
    spi_cs_n    = 1'b1;
    spi_mosi    = 1'b0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    enc_data    = 8'h00;
    enc_valid   = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_data[lane]         = 8'h00;
      lane_valid[lane]        = 1'b0;
      lane_mode[lane]         = GEN_OFF;
      lane_fate[lane]         = WORD_ACCEPT;
      lane_retired_below[lane] = 0;
      lane_fixed_energy[lane] = -1;
      lane_busy[lane]         = 1'b0;
      lane_free_phase[lane]   = 0;
      accepted_count[lane]    = 0;
      lane_sent[lane]         = 0;
      corrections_per_lane[lane] = 0;
    end
    enc_enable        = 1'b0;
    enc_cut_next      = 1'b0;
    enc_gap_pause     = 0;
    stage_speed_num   = 0;
    stage_speed_den   = 1;
    stage_anchor_x    = 0;
    retire_cycles_max = 0;
    monitor_reset();
    config_defaults();
    tap_state = TAP_RESET;
    #200.0;
    jtag_trst_n = 1'b1;
    chip_reset(8, 1'b1);
    checks_armed = 1'b1;
    wait_zero_pass();
  endtask

  // The read samples STATUS about 61 sys cycles after it starts. The wait
  // leaves those out, so zeroing is sampled about 1,122 clk_core periods
  // after the release at every core period.
  localparam int ZERO_CHECK_CYCLES = 1122;
  localparam int SPI_SAMPLE_CYCLES = 61;

  task automatic wait_zero_pass();
    int status;
    #(real'(ZERO_CHECK_CYCLES) * core_period_ns - real'(SPI_SAMPLE_CYCLES * SYS_PERIOD_PS) / 1000.0);
    read_status(status);
    if (status[STATUS_ZEROING]) begin
      fail($sformatf("STATUS.zeroing still high %0d clk_core periods after rst_n", ZERO_CHECK_CYCLES));
    end
  endtask

  // ===========================================================================
  // Final checks
  // ===========================================================================

  function automatic void check_segments();
    int next_record;
    next_record = 0;
    foreach (models[s]) begin
      xrf_model    segment_model;
      int          first;
      int          count;
      int unsigned sums [longint];
      segment_model = models[s];
      segment_model.evaluate();
      first = next_record;
      count = records_in_segment[s];
      next_record += count;
      if (!segment_checked[s]) begin
        continue;
      end
      if (segment_model.ambiguous_events != 0) begin
        fail($sformatf("%s: bench stimulus puts %0d events within 12 cycles of the sample that decides OLD",
                       segment_model.name, segment_model.ambiguous_events));
      end
      if (segment_model.unsure_events != 0 && s == models.size() - 1) begin
        fail($sformatf("%s: %0d events have no later encoder sample", segment_model.name, segment_model.unsure_events));
      end

      // Record order
      if (count != segment_model.records.size()) begin
        fail($sformatf("%s: %0d pixel records seen, %0d expected", segment_model.name, count, segment_model.records.size()));
      end
      for (int i = 0; i < count && i < segment_model.records.size(); i++) begin
        observed_record record;
        record = records[first + i];
        if (record.line != segment_model.records[i].line || record.pixel != segment_model.records[i].pixel) begin
          fail($sformatf("%s: record %0d is line %0d pixel %0d, expected line %0d pixel %0d", segment_model.name, i,
                         record.line, record.pixel, segment_model.records[i].line, segment_model.records[i].pixel));
        end
      end

      // Counts: record value plus corrections
      foreach (corrections[c]) begin
        if (corrections[c].segment == s && corrections[c].record_index >= 0 &&
            corrections[c].record_index < segment_model.records.size()) begin
          record_key_t position;
          longint      k;
          position = segment_model.records[corrections[c].record_index];
          k = xrf_model::key(position.epoch, position.line, position.pixel, corrections[c].lane, corrections[c].bin);
          if (!sums.exists(k)) begin
            sums[k] = 0;
          end
          sums[k] += corrections[c].units;
        end
      end
      for (int i = 0; i < count && i < segment_model.records.size(); i++) begin
        observed_record record;
        record_key_t    position;
        int             mismatches;
        record     = records[first + i];
        position   = segment_model.records[i];
        mismatches = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          for (int bin = 0; bin < BINS; bin++) begin
            longint      k;
            int unsigned total;
            int unsigned wanted;
            k      = xrf_model::key(position.epoch, position.line, position.pixel, lane, bin);
            total  = record.words[lane * BINS + bin] + (sums.exists(k) ? sums[k] : 0);
            wanted = segment_model.expected_value(position.epoch, position.line, position.pixel, lane, bin);
            if (total != wanted) begin
              if (mismatches < 8) begin
                fail($sformatf("%s: line %0d pixel %0d lane %0d bin %0d holds %0d (record %0d), expected %0d",
                               segment_model.name, position.line, position.pixel, lane, bin, total,
                               record.words[lane * BINS + bin], wanted));
              end
              mismatches++;
            end
          end
        end
        if (mismatches != 0) begin
          fail($sformatf("%s: line %0d pixel %0d has %0d wrong bins", segment_model.name, position.line, position.pixel, mismatches));
        end
      end

      segment_model.check_snapshots();
      error_count += segment_model.errors;
    end
  endfunction

  task automatic check_corrected(snapshot_t last);
    for (int lane = 0; lane < LANES; lane++) begin
      if (last.values[lane][CNT_CORRECTED] != corrections_per_lane[lane]) begin
        fail($sformatf("CORRECTED of lane %0d reads %0d, %0d correction records seen", lane,
                       last.values[lane][CNT_CORRECTED], corrections_per_lane[lane]));
      end
    end
  endtask

  task automatic finish();
    check_segments();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endtask

  // Status trace for diagnosis
  initial begin
    int status;
    int previous;
    previous = 0;
    if ($test$plusargs("trace")) begin
      wait (checks_armed);
      forever begin
        wait_us(5.0);
        if (!in_reset && !spi_timed) begin
          spi_read(ADDR_STATUS, status);
          if (status != previous) begin
            note($sformatf("STATUS 0x%08h, stage x %0d", status, stage_x(ts_now)));
          end
          previous = status;
        end
      end
    end
  end

  // ===========================================================================
  // Watchdog
  // ===========================================================================

  initial begin
    #0.5;
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) begin
      watchdog_us = 0;
      foreach (test_names[i]) begin
        case (test_names[i])
          "retire":           watchdog_us += 8000;
          "slow_events":      watchdog_us += 1500;
          "long_line":        watchdog_us += 13000;
          "double_cross":     watchdog_us += 3000;
          "correction_burst": watchdog_us += 1500;
          "sweep_drift":      watchdog_us += 6000;
          default:            watchdog_us += 4000;
        endcase
      end
    end
    #(real'(watchdog_us) * 1000.0);
    $display("ERROR watchdog: test %s still running after %0d us", test_name, watchdog_us);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // ===========================================================================
  // Shared scan pieces
  // ===========================================================================

  // Sys cycles that span a number of clk_core periods
  function automatic int core_to_sys(int core_cycles);
    return int'(real'(core_cycles) * core_period_ns * 1000.0 / real'(SYS_PERIOD_PS));
  endfunction

  // Shortest dwell of 8,200 core cycles, 4,100 sys cycles at 10 ns
  function automatic int shortest_dwell();
    return core_to_sys(8200);
  endfunction

  // Forward line at pitch counts per pixel; dwell in sys cycles per pixel
  task automatic scan_line(int pitch, int origin, int dwell_fast, int dwell_slow, int end_pixel_x16);
    stage_move_to(origin + pitch, pitch, dwell_fast);
    stage_move_to(origin + 3 * pitch, pitch, dwell_slow);
    stage_move_to(origin + (end_pixel_x16 * pitch) / 16, pitch, dwell_fast);
  endtask

  task automatic check_status_bits(int mask, int value, string what);
    int status;
    read_status(status);
    if ((status & mask) != value) begin
      fail($sformatf("%s: STATUS 0x%08h, masked 0x%08h expected 0x%08h", what, status, status & mask, value));
    end
  endtask

  // Words at set sys edges
  function automatic word_plan_t edge_word(int energy, longint first_edge);
    word_plan_t plan;
    plan            = fixed_word(energy, 0, 0);
    plan.latency    = random.range(4, 24);
    plan.start_edge = first_edge;
    return plan;
  endfunction

  // Full-rate words on a lane, one of them completing at a given sys edge
  function automatic void queue_stream(int lane, longint complete, int earlier, int later);
    for (int i = -earlier; i <= later; i++) begin
      lane_queue[lane].push_back(edge_word(spectrum[lane].energy(random), complete - 3 + 4 * i));
    end
  endfunction

  // A word with a byte at an edge that a window leaves open counts as
  // accepted or refused, whichever the counters show, and the model then
  // follows that outcome. One such word per lane can be settled.
  function automatic void settle_open_words(snapshot_t counts);
    for (int lane = 0; lane < LANES; lane++) begin
      int taken;
      if (lane_open_words[lane].size() == 0) begin
        continue;
      end
      taken = counts.values[lane][CNT_ACCEPT] - model.counter(lane, CNT_ACCEPT, NEVER, counts.count);
      if (lane_open_words[lane].size() != 1 || taken < 0 || taken > 1) begin
        fail($sformatf("lane %0d ACCEPT %0d with %0d words of open outcome", lane, counts.values[lane][CNT_ACCEPT],
                       lane_open_words[lane].size()));
      end else begin
        model.words[lane_open_words[lane][0]].fate = (taken != 0) ? WORD_ACCEPT : WORD_REFUSED;
        note($sformatf("lane %0d word of open outcome %s", lane, (taken != 0) ? "accepted" : "refused"));
      end
      lane_open_words[lane].delete();
    end
  endfunction

  task automatic expect_boundary(snapshot_t counts, string what);
    for (int lane = 0; lane < LANES; lane++) begin
      int accepted;
      int refused;
      accepted = model.counter(lane, CNT_ACCEPT, NEVER, counts.count);
      refused  = model.counter(lane, CNT_REFUSED, NEVER, counts.count);
      if (counts.values[lane][CNT_ACCEPT] != accepted || counts.values[lane][CNT_REFUSED] != refused) begin
        fail($sformatf("%s: lane %0d ACCEPT %0d REFUSED %0d, expected %0d and %0d", what, lane,
                       counts.values[lane][CNT_ACCEPT], counts.values[lane][CNT_REFUSED], accepted, refused));
      end
    end
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Model arithmetic against hand-computed cases
  // ---------------------------------------------------------------------------

  task automatic expect_model(string what, longint value, longint expected);
    if (value != expected) begin
      fail($sformatf("model %s gives %0d, expected %0d", what, value, expected));
    end
  endtask

  task automatic test_model();
    int       u;
    xrf_model scenario;

    u = position_to_u(1000, 0, 65536);
    expect_model("u of 1000 at pitch 256", u, 256000);
    expect_model("pixel of 1000 at pitch 256", pixel_of(u), 3);
    expect_model("f of 1000 at pitch 256", fraction_of(u), 232);
    u = position_to_u(-26, 0, 65536);
    expect_model("u of -26 at pitch 256", u, -6656);
    expect_model("pixel of -26 at pitch 256", pixel_of(u), -1);
    expect_model("f of -26 at pitch 256", fraction_of(u), 230);
    u = position_to_u(6003001, 6000000, 5591);
    expect_model("u of one pitch of 3001", u, 65541);
    expect_model("f of one pitch of 3001", fraction_of(u), 0);
    u = position_to_u(5995499, 6000000, 5591);
    expect_model("u of -1.5 pitches of 3001", u, -98302);
    expect_model("pixel of -1.5 pitches of 3001", pixel_of(u), -2);
    expect_model("f of -1.5 pitches of 3001", fraction_of(u), 128);
    expect_model("R of 40", reciprocal(40), 419430);
    expect_model("R of 48", reciprocal(48), 349525);
    expect_model("R of 1", reciprocal(1), 16777215);
    expect_model("forward interpolation", interpolate(0, 10, 10240, 419430), 2559);
    expect_model("backward interpolation", interpolate(65536, 20, -10240, 419430), 60416);
    expect_model("weight limit", interpolate(0, 100, 10240, 16777215), 10239);

    // One line of four pixels through the model
    scenario = new("scenario");
    scenario.add_sample(0, -400, 0, 65536, 0);
    scenario.add_marker(ITEM_RUN_SET, 10, 4, 1);
    for (int k = 1; k <= 40; k++) begin
      scenario.add_sample(40 * k, -400 + 40 * k, 0, 65536, 0);
    end
    scenario.add_word(0, 400, 410, 420, WORD_ACCEPT);
    scenario.add_word(1, 4095, 1010, 1020, WORD_ACCEPT);
    scenario.add_word(2, 8, 1410, 1420, WORD_ACCEPT);
    scenario.add_word(3, 12, 5, 1000, WORD_ACCEPT);
    scenario.evaluate();
    expect_model("records of the scenario line", scenario.records.size(), 4);
    expect_model("share of pixel 0 at x 10", scenario.expected_value(0, 0, 0, 0, 100), 247);
    expect_model("share of pixel 1 at x 10", scenario.expected_value(0, 0, 1, 0, 100), 9);
    expect_model("share of pixel 2 at x 610", scenario.expected_value(0, 0, 2, 1, 1023), 159);
    expect_model("share of pixel 3 at x 610", scenario.expected_value(0, 0, 3, 1, 1023), 97);
    expect_model("share of pixel 3 on the line-end sample", scenario.expected_value(0, 0, 3, 2, 2), 15);
    expect_model("OUTSIDE share beyond the map", scenario.counter(2, CNT_OUTSIDE, 0, 2000), 1);
    expect_model("OLD event", scenario.counter(3, CNT_OLD, 0, 2000), 1);
  endtask

  // ---------------------------------------------------------------------------
  // Sustained workload at the full input rate
  // ---------------------------------------------------------------------------

  // One event every four sys cycles at the full rate, in core cycles
  function automatic real event_bound();
    return 80.0 / core_period_ns;
  endfunction

  task automatic report_figures();
    int  busiest;
    real event_cycles;
    busiest = 0;
    for (int lane = 1; lane < LANES; lane++) begin
      if (accepted_count[lane] > accepted_count[busiest]) begin
        busiest = lane;
      end
    end
    event_cycles = (accepted_last_ns[busiest] - accepted_first_ns[busiest])
                 / real'(accepted_count[busiest] - 1) / core_period_ns;
    $display("FIGURE retire_cycles %0d", retire_cycles_max);
    $display("FIGURE event_cycles %0.2f", event_cycles);
    if (retire_cycles_max > 8200 || retire_cycles_max < RECORD_HALFWORDS) begin
      fail($sformatf("retire_cycles %0d outside %0d to 8200", retire_cycles_max, RECORD_HALFWORDS));
    end
    if (event_cycles > event_bound() + 0.001) begin
      fail($sformatf("event_cycles %0.2f above %0.2f", event_cycles, event_bound()));
    end
  endtask

  task automatic standard_setup(int pixels, int span, int latency, int interval);
    void'($value$plusargs("enc_interval=%d", interval));
    encoder_start(interval, latency);
    config_write(ADDR_PIXELS, pixels);
    config_write(ADDR_SPAN, span);
    config_write(ADDR_ENC_LATENCY, latency);
    sys_wait(8 * interval);
  endtask

  // Sections 6.1 and 6.2 of the design specification and 6.3 of the
  // interface specification: at the shortest dwell, with every lane at the
  // full rate, no count is lost. Unlike test=workload, whose line has four
  // pixels, this one keeps the stage at the shortest dwell for a line of
  // +drift_pixels pixels (32 unless given), so that the sweeps must keep
  // pace with the crossings for many pixels in a row. +drift_dwell_core
  // sets another dwell in core cycles. Release 3.0 fails it (tb/README.rst).
  task automatic test_sweep_drift();
    snapshot_t counts;
    int pixels;
    int dwell;
    pixels = 32;
    dwell  = shortest_dwell();
    void'($value$plusargs("drift_pixels=%d", pixels));
    if ($value$plusargs("drift_dwell_core=%d", dwell)) begin
      dwell = core_to_sys(dwell);
    end
    note($sformatf("%0d pixels, dwell %0d sys cycles", pixels, dwell));
    bring_up();
    stage_place(-384);
    standard_setup(pixels, 8, 6, 16);
    config_write(ADDR_ENC_INTERVAL, enc_interval);
    lanes_set(GEN_FULL, 4, 24, 0, 0);
    sys_wait(200);
    control_write(1'b1, 1'b0, 1'b0, 1'b0);
    sys_wait(100);
    stage_move_to((pixels + 1) * 256, 256, dwell);
    lanes_stop();
    wait_us(3.0);
    snapshot_all(counts);
    wait_records(pixels, 400);
    check_status_bits(32'h1F07, 32'h0004, "map done");
    check_corrected(counts);
    report_figures();
  endtask

  // Interface specification, section 9.2: the copies of one snapshot agree.
  // Every lane receives words back to back, one every 4 sys cycles, stamped
  // 4,000 sys cycles before they arrive, so that each is OLD. The lanes start
  // one sys cycle apart, so some lane completes a word at every sys edge.
  // Snapshots are written while the words flow, each one sys cycle later
  // against the words than the one before. No copy may count an event in
  // OLD whose word ACCEPT of the same copy does not count. After the words
  // the counters are read exactly against the model.
  localparam int CUT_WORDS     = 6500;
  localparam int CUT_SNAPSHOTS = 6;

  task automatic test_snapshot_cut();
    snapshot_t counts;
    int        inconsistent;
    bring_up();
    stage_place(-384);
    standard_setup(4, 16, 6, 32);
    sys_wait(200);
    control_write(1'b1, 1'b0, 1'b0, 1'b0);
    inconsistent = 0;
    fork
      scan_line(256, 0, 500, shortest_dwell(), 5 * 16);
      begin
        sys_wait(3000);
        for (int lane = 0; lane < LANES; lane++) begin
          for (int k = 0; k < CUT_WORDS; k++) begin
            word_plan_t plan;
            plan         = fixed_word(1000 + k % 2000, (k == 0) ? lane + 1 : 0, 0);
            plan.latency = 4000;
            lane_queue[lane].push_back(plan);
          end
        end
        sys_wait(20);
        for (int s = 0; s < CUT_SNAPSHOTS; s++) begin
          int status;
          control_write(1'b1, 1'b0, 1'b1, 1'b0);
          sys_wait(40);
          read_status(status);
          if (status[STATUS_SNAPSHOT_BUSY]) begin
            fail("snapshot_busy high more than 40 sys cycles after the snapshot write");
          end
          for (int lane = 0; lane < LANES; lane++) begin
            int count_a;
            int count_c;
            int accept;
            int old;
            spi_read(ADDR_COUNT_BASE + 4 * lane + 0, count_a);
            spi_read(ADDR_COUNT_BASE + 4 * lane + 2, count_c);
            accept = (count_a >> 16) & 16'hFFFF;
            old    = (count_c >> 16) & 16'hFFFF;
            if (old > accept) begin
              fail($sformatf("snapshot %0d during old words: lane %0d OLD %0d above ACCEPT %0d of the same copy",
                             s, lane, old, accept));
              inconsistent++;
            end
          end
          sys_wait(3 + s);
        end
        if (lane_queue[0].size() == 0) begin
          fail("snapshot cut: the words ended before the last snapshot");
        end
      end
    join
    wait_lanes_idle();
    wait_us(3.0);
    snapshot_all(counts);
    wait_records(4, 400);
    for (int lane = 0; lane < LANES; lane++) begin
      if (counts.values[lane][CNT_ACCEPT] != CUT_WORDS || counts.values[lane][CNT_OLD] != CUT_WORDS) begin
        fail($sformatf("snapshot cut: lane %0d ACCEPT %0d OLD %0d after the words, expected %0d each", lane,
                       counts.values[lane][CNT_ACCEPT], counts.values[lane][CNT_OLD], CUT_WORDS));
      end
    end
    note($sformatf("%0d snapshots during the old words, %0d with OLD above ACCEPT", CUT_SNAPSHOTS, inconsistent));
  endtask

  task automatic test_workload();
    snapshot_t counts;
    bring_up();
    expect_register(ADDR_ID, CHIP_ID, "ID register");
    stage_place(-384);
    standard_setup(4, 32, 6, 32);
    config_write(ADDR_ENC_INTERVAL, enc_interval);
    lanes_set(GEN_FULL, 4, 24, 0, 0);
    sys_wait(200);
    control_write(1'b1, 1'b0, 1'b0, 1'b0);
    sys_wait(100);
    scan_line(256, 0, 500, shortest_dwell(), 5 * 16);
    lanes_stop();
    wait_us(3.0);
    snapshot_all(counts);
    wait_records(4, 400);
    check_status_bits(32'h1F07, 32'h0004, "map done");
    check_corrected(counts);
    report_figures();
  endtask

  // ---------------------------------------------------------------------------
  // Late events, corrections and one bin at the full rate
  // ---------------------------------------------------------------------------

  longint enc_latch_count;
  longint enc_latch_x;

  always @(posedge clk_sys) begin
    if (enc_enable && !in_reset && ts_now == enc_next_latch - enc_interval) begin
      enc_latch_count = ts_now;
      enc_latch_x     = stage_x(ts_now);
    end
  end

  task automatic wait_lane_idle(int lane);
    while (lane_busy[lane] || lane_queue[lane].size() != 0) begin
      sys_wait(1);
    end
  endtask

  task automatic inject_late(int lane, int energy, longint crossing, int count);
    lane_mode[lane] = GEN_OFF;
    if (lane_busy[lane] && lane_position[lane] == 0) begin
      lane_busy[lane] = 1'b0;
      lane_gap[lane]  = 0;
    end
    wait_lane_idle(lane);
    for (int i = 0; i < count; i++) begin
      word_plan_t plan;
      plan.energy      = energy + i % 4;
      plan.latency     = 0;
      plan.fixed_stamp = 1'b1;
      plan.stamp       = crossing - 1 - 7 * i;
      plan.gap_before  = 1;
      plan.cut_after   = 0;
      plan.start_edge  = 0;
      plan.leave_count = 0;
      lane_queue[lane].push_back(plan);
    end
    wait_lane_idle(lane);
    lane_mode[lane] = GEN_RANDOM;
  endtask

  task automatic late_injector();
    for (int centre = 1; centre <= 4; centre++) begin
      longint crossing;
      while (enc_latch_x < centre * 256) begin
        sys_wait(1);
      end
      crossing = enc_latch_count;
      note($sformatf("crossing of centre %0d stamped %0d", centre, crossing));
      while (ts_now < crossing + 70) begin
        sys_wait(1);
      end
      fork
        inject_late(0, 0, crossing, 3);
        inject_late(3, 4092, crossing, 2);
      join
    end
  endtask

  task automatic test_late();
    snapshot_t counts;
    bring_up();
    stage_place(-384);
    standard_setup(4, 16, 6, 32);
    lane_set(0, GEN_RANDOM, 2, 12, 6, 20);
    lane_set(1, GEN_FULL, 3, 3, 0, 0);
    lane_fixed_energy[1] = 2000;
    lane_set(2, GEN_RANDOM, 2, 12, 6, 20);
    lane_set(3, GEN_RANDOM, 2, 12, 6, 20);
    sys_wait(200);
    control_write(1'b1, 1'b0, 1'b0, 1'b0);
    fork
      scan_line(256, 0, 500, shortest_dwell(), 5 * 16);
      late_injector();
    join
    lanes_stop();
    wait_us(3.0);
    snapshot_all(counts);
    wait_records(4, 400);
    check_corrected(counts);
    note($sformatf("correction records per lane: %0d %0d %0d %0d", corrections_per_lane[0],
                   corrections_per_lane[1], corrections_per_lane[2], corrections_per_lane[3]));
    if (corrections_per_lane[0] == 0) begin
      fail("no correction record for the late lane 0 events in bin 0");
    end

    chip_reset(4, 1'b1);
    wait_zero_pass();
    full_window_older();
  endtask

  // Section 7.1: every lane holds A, B, C and D, stamped between the two
  // newest samples, and then receives E, older than all four. A leaves as E
  // is placed, and E, earlier than the second-newest sample, leaves next.
  // Both pairs are among the last four samples, so both are counted in
  // pixels 0 and 1. B, C and D leave when the next sample arrives and are
  // counted as well. No event is OLD, although SPAN spans four samples.
  task automatic full_window_older();
    localparam int INTERVAL = 64;
    localparam int SPAN     = 256;
    int        base;
    longint    newest;
    longint    stamp [5];
    longint    leave [5];
    snapshot_t counts;

    base = records.size();
    stage_place(-384);
    standard_setup(4, SPAN, 6, INTERVAL);
    control_write(1'b1, 1'b0, 1'b0, 1'b0);
    stage_move_to(128, 256, 500);
    sys_wait(5 * INTERVAL);

    // Just after a sample completes, its stamp is the newest
    while (ts_now != enc_last_count + enc_transfer + 2) begin
      sys_wait(1);
    end
    newest = enc_last_count;

    // A to D, then E, in bins 100 to 500 plus ten times the lane. E completes
    // at newest + 29, and B to D leave with the sample stamped newest + 64.
    stamp = '{newest - INTERVAL + 3, newest - INTERVAL + 5, newest - INTERVAL + 9, newest - INTERVAL + 13,
              newest - 3 * INTERVAL + 5};
    leave = '{newest + 29, newest + INTERVAL + 6, newest + INTERVAL + 6, newest + INTERVAL + 6, newest + 29};
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < 5; i++) begin
        word_plan_t plan;
        plan             = fixed_word(400 * (i + 1) + 40 * lane, 0, 0);
        plan.fixed_stamp = 1'b1;
        plan.stamp       = stamp[i];
        plan.leave_count = leave[i];
        lane_queue[lane].push_back(plan);
      end
    end
    wait_lanes_idle();
    while (ts_now < newest + 4 * INTERVAL + 40) begin
      sys_wait(1);
    end

    // A flush records pixels 0 and 1
    control_write(1'b1, 1'b1, 1'b0, 1'b0);
    wait_records(base + 2, 400);
    check_status_bits(32'h0006, 32'h0004, "map done after the full-window case");
    control_write(1'b0, 1'b0, 1'b0, 1'b0);
    snapshot_all(counts);
    check_corrected(counts);

    for (int lane = 0; lane < LANES; lane++) begin
      int leaving;
      int placed;
      if (counts.values[lane][CNT_OLD] != 0) begin
        fail($sformatf("full window: lane %0d OLD %0d, expected 0 with every pair among the last four samples", lane,
                       counts.values[lane][CNT_OLD]));
      end
      leaving = 0;
      placed  = 0;
      for (int pixel = 0; pixel < 2 && base + pixel < records.size(); pixel++) begin
        leaving += records[base + pixel].words[lane * BINS + bin_of(400 + 40 * lane)];
        placed  += records[base + pixel].words[lane * BINS + bin_of(2000 + 40 * lane)];
      end
      if (leaving != 256 || placed != 256) begin
        fail($sformatf("full window: lane %0d holds %0d units of A and %0d of E in pixels 0 and 1, expected 256 each",
                       lane, leaving, placed));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // One slow, bursty lane
  // ---------------------------------------------------------------------------

  task automatic test_bursty();
    snapshot_t counts;
    bring_up();
    stage_place(-384);
    standard_setup(4, 32, 6, 40);
    lane_set(0, GEN_RANDOM, 4, 24, 10, 60);
    lane_set(1, GEN_RANDOM, 4, 24, 10, 60);
    lane_set(2, GEN_BURST, 4, 24, 500, 3000);
    lane_set(3, GEN_RANDOM, 4, 24, 10, 60);
    sys_wait(200);
    control_write(1'b1, 1'b0, 1'b0, 1'b0);
    scan_line(256, 0, 2000, shortest_dwell(), 5 * 16);
    lanes_stop();
    wait_us(3.0);
    snapshot_all(counts);
    wait_records(4, 400);
    check_corrected(counts);
    note($sformatf("bursty lane sent %0d words", lane_sent[2]));
  endtask

  // ---------------------------------------------------------------------------
  // Line end, map end, return travel and flush
  // ---------------------------------------------------------------------------

  task automatic test_lines();
    snapshot_t counts;
    bring_up();
    stage_place(-768);
    standard_setup(4, 32, 6, 40);
    config_write(ADDR_LINES, 2);
    lanes_set(GEN_RANDOM, 4, 24, 6, 30);
    sys_wait(200);
    control_write(1'b1, 1'b0, 1'b0, 1'b0);

    // Two lines with the return travel between them
    for (int line = 0; line < 2; line++) begin
      scan_line(256, 0, 500, shortest_dwell(), 4 * 16 + 8);
      stage_move_to(-768, 256, 250);
      wait_records(4 * (line + 1), 400);
      wait_us(5.0);
    end
    check_status_bits(32'h0006, 32'h0004, "map of two lines done");

    // New map, ended by a flush in pixel 1
    control_write(1'b0, 1'b0, 1'b0, 1'b0);
    control_write(1'b1, 1'b0, 1'b0, 1'b0);
    stage_move_to(256, 256, 500);
    stage_move_to(384, 256, shortest_dwell());
    lanes_stop();
    wait_us(3.0);
    check_status_bits(32'h0002, 32'h0002, "line running before the flush");
    control_write(1'b1, 1'b1, 1'b0, 1'b0);
    wait_records(11, 400);
    check_status_bits(32'h0002, 32'h0000, "armed for line 1 after the flush");
    control_write(1'b0, 1'b0, 1'b0, 1'b0);
    snapshot_all(counts);
    check_corrected(counts);
    stop_in_line();
    restart_after_stop();
  endtask

  // Section 9.3: run cleared in line 0 of a new map while pixel 0 is swept,
  // with the stage in pixel 1. The line ends as after a flush, pixels 0 to 2
  // retire in order, and the scan stops instead of arming line 1.
  task automatic stop_in_line();
    stage_move_to(-768, 256, 250);
    lanes_set(GEN_RANDOM, 4, 24, 6, 30);
    control_write(1'b1, 1'b0, 1'b0, 1'b0);
    stage_move_to(256, 256, 500);
    stage_move_to(384, 256, shortest_dwell());
    while (!(out_in_record && out_is_pixel)) begin
      sys_wait(1);
    end
    lanes_stop();
    wait_us(3.0);
    check_status_bits(32'h0006, 32'h0002, "line 0 running before run is cleared");
    control_write(1'b0, 1'b0, 1'b0, 1'b0);
    if (!(out_in_record && out_is_pixel)) begin
      fail("bench: run was not cleared inside a pixel record");
    end
    wait_records(14, 400);
    wait_us(5.0);
    check_status_bits(32'h0006, 32'h0000, "scan stopped after run was cleared in line 0");
  endtask

  // Setting run again starts a new map at line 0, which runs both lines
  task automatic restart_after_stop();
    snapshot_t counts;
    stage_move_to(-768, 256, 250);
    lanes_set(GEN_RANDOM, 4, 24, 6, 30);
    control_write(1'b1, 1'b0, 1'b0, 1'b0);
    for (int line = 0; line < 2; line++) begin
      scan_line(256, 0, 500, shortest_dwell(), 4 * 16 + 8);
      stage_move_to(-768, 256, 250);
      wait_records(14 + 4 * (line + 1), 400);
      wait_us(5.0);
    end
    check_status_bits(32'h0006, 32'h0004, "restarted map of two lines done");
    lanes_stop();
    control_write(1'b0, 1'b0, 1'b0, 1'b0);
    wait_us(3.0);
    snapshot_all(counts);
    check_corrected(counts);
  endtask

  // ---------------------------------------------------------------------------
  // Configuration during a scan, long pitch, encoder latency
  // ---------------------------------------------------------------------------

  task automatic config_during_scan();
    int status;
    int value;
    while (stage_x(ts_now) < 6000000 + 3001) begin
      sys_wait(10);
    end
    spi_write(ADDR_PIXELS, 6);
    spi_write(ADDR_SPAN, 20);
    read_status(status);
    if (!status[STATUS_CONFIG_BUSY]) begin
      fail("config_busy low after a configuration write during a scan");
    end
    expect_register(ADDR_PIXELS, 6, "PIXELS written during the scan");
  endtask

  task automatic test_config();
    snapshot_t counts;
    int        status;
    bring_up();
    stage_place(6000000 - 3 * 3001 / 2);
    encoder_start(20, 37);
    config_write(ADDR_INV_PITCH, 5591);
    config_write(ADDR_ORIGIN, 6000000);
    config_write(ADDR_PIXELS, 4);
    config_write(ADDR_SPAN, 16);
    config_write(ADDR_ENC_LATENCY, 37);
    sys_wait(400);
    lanes_set(GEN_RANDOM, 4, 24, 1, 8);
    sys_wait(200);
    control_write(1'b1, 1'b0, 1'b0, 1'b0);
    fork
      scan_line(3001, 6000000, 500, shortest_dwell(), 5 * 16);
      config_during_scan();
    join
    lanes_stop();
    wait_us(3.0);
    snapshot_all(counts);
    wait_records(4, 400);
    sys_wait(30);
    check_status_bits(32'h0007, 32'h0004, "config copied once the map is done");
    expect_register(ADDR_SPAN, 20, "SPAN after the map");
    cfg_pixels = 6;
    cfg_span   = 20;
    check_corrected(counts);
  endtask

  // ---------------------------------------------------------------------------
  // TAP and BIST
  // ---------------------------------------------------------------------------

  task automatic expect_bist(logic [13:0] status, bit done, bit refused, logic [11:0] pass, string what);
    if (status[0] !== done || status[1] !== refused || (done && !refused && status[13:2] !== pass)) begin
      fail($sformatf("%s: BIST_STATUS done %b refused %b pass %03h, expected done %b refused %b pass %03h",
                     what, status[0], status[1], status[13:2], done, refused, pass));
    end
  endtask

  task automatic test_tap();
    logic [3:0]  captured;
    logic [31:0] value;
    logic [13:0] status;
    logic        request;
    int          chip_status;
    snapshot_t   counts;
    bit          exact [LANES] = '{1'b1, 1'b1, 1'b1, 1'b1};

    bring_up();
    tap_reset();
    tap_check_idcode("IDCODE after Test-Logic-Reset");
    tap_instruction(IR_BYPASS, captured);
    tap_shift(1'b0, 9, 32'h0B2, value);
    if (value[8:0] != {8'hB2, 1'b0}) begin
      fail($sformatf("BYPASS returned %09b for 10110010", value[8:0]));
    end
    tap_instruction(4'b0101, captured);
    tap_shift(1'b0, 3, 32'h5, value);
    if (value[2:0] != 3'b010) begin
      fail($sformatf("unused instruction 0101 is not BYPASS: %03b", value[2:0]));
    end
    tap_instruction(IR_IDCODE, captured);
    tap_check_idcode("IDCODE instruction");

    // First run, with lane words refused while it runs. At its end lanes 1,
    // 3, 2 and 0 complete words at sys edges S + 2 to S + 5 at the full rate.
    bist_request(request, 1'b1);
    if (request !== 1'b0) begin
      fail("BIST_RUN captured a request before the first run");
    end
    wait_us(20.0);
    check_status_bits(1 << STATUS_BIST, 1 << STATUS_BIST, "STATUS.bist during the run");
    lane_set(0, GEN_RANDOM, 4, 8, 200, 400);
    wait_us(60.0);
    lanes_stop();
    queue_stream(1, bist_refusal.last_min + 2, 1, 1);
    queue_stream(3, bist_refusal.last_min + 3, 1, 1);
    queue_stream(2, bist_refusal.last_min + 4, 1, 1);
    queue_stream(0, bist_refusal.last_min + 5, 1, 1);
    bist_wait_done(40000, status);
    expect_bist(status, 1'b1, 1'b0, 12'hFFF, "first BIST run");
    wait_lanes_idle();
    wait_us(12.0);
    snapshot(exact, exact, counts);
    settle_open_words(counts);
    expect_boundary(counts, $sformatf("end of the refusal of a BIST run, S = %0d to %0d", bist_refusal.last_min,
                                      bist_refusal.last_max));

    // Second run gives a fresh result
    bist_request(request, 1'b1);
    bist_status(status);
    if (status[0] !== 1'b0) begin
      fail("BIST_STATUS.done not cleared by the Update-DR of BIST_RUN");
    end
    bist_wait_done(40000, status);
    expect_bist(status, 1'b1, 1'b0, 12'hFFF, "second BIST run");
    wait_us(12.0);

    // rst_n alone after a run starts nothing
    chip_reset(4, 1'b1);
    wait_zero_pass();
    wait_us(5.0);
    check_status_bits((1 << STATUS_BIST) | (1 << STATUS_ZEROING), 0, "no BIST after rst_n");
    bist_status(status);
    expect_bist(status, 1'b1, 1'b0, 12'hFFF, "TAP result kept over rst_n");

    // rst_n during a run ends it, and the request must be seen low again
    bist_request(request, 1'b1);
    wait_us(40.0);
    chip_reset(4, 1'b1);
    wait_zero_pass();
    wait_us(20.0);
    check_status_bits((1 << STATUS_BIST) | (1 << STATUS_ZEROING), 0, "run ended by rst_n does not restart");
    bist_status(status);
    expect_bist(status, 1'b0, 1'b0, 12'h000, "no result after a run cut by rst_n");
    tap_reset_pulse(1'b1);
    tap_reset();
    bist_status(status);
    expect_bist(status, 1'b0, 1'b0, 12'h000, "TAP copy cleared by jtag_trst_n");
    wait_us(10.0);
    check_status_bits(1 << STATUS_BIST, 0, "no BIST after jtag_trst_n");

    // A scan with a refused request and a TAP reset in it
    stage_place(-384);
    standard_setup(4, 32, 6, 40);
    lanes_set(GEN_RANDOM, 4, 24, 6, 30);
    sys_wait(200);
    control_write(1'b1, 1'b0, 1'b0, 1'b0);
    fork
      scan_line(256, 0, 500, shortest_dwell(), 5 * 16);
      begin
        while (stage_x(ts_now) < 300) begin
          sys_wait(10);
        end
        bist_request(request, 1'b0);
        wait_us(2.0);
        bist_status(status);
        if (status[0] !== 1'b1 || status[1] !== 1'b1) begin
          fail($sformatf("BIST during a scan: done %b refused %b, expected both set", status[0], status[1]));
        end
        check_status_bits((1 << STATUS_BIST) | (1 << STATUS_ZEROING), 0, "refused BIST leaves the banks");
        while (stage_x(ts_now) < 600) begin
          sys_wait(10);
        end
        tap_reset_pulse(1'b0);
        tap_reset();
        tap_check_idcode("IDCODE after jtag_trst_n during a scan");
      end
    join
    lanes_stop();
    wait_us(3.0);
    snapshot_all(counts);
    wait_records(4, 400);
    check_corrected(counts);
  endtask

  // ---------------------------------------------------------------------------
  // Error cases
  // ---------------------------------------------------------------------------

  function automatic word_plan_t fixed_word(int energy, int gap, int cut);
    word_plan_t plan;
    plan.energy      = energy;
    plan.latency     = 5;
    plan.fixed_stamp = 1'b0;
    plan.stamp       = 0;
    plan.gap_before  = gap;
    plan.cut_after   = cut;
    plan.start_edge  = 0;
    plan.leave_count = 0;
    return plan;
  endfunction

  task automatic test_errors();
    snapshot_t   counts;
    logic [31:0] unused;
    int          status;
    int          value;
    int          sent;
    bit          exact [LANES] = '{1'b1, 1'b1, 1'b1, 1'b1};
    bit          loose [LANES] = '{1'b1, 1'b1, 1'b1, 1'b0};

    bring_up();
    stage_place(-384);
    standard_setup(4, 32, 6, 40);
    config_write(ADDR_ENC_INTERVAL, 40);

    // Cut words on every lane
    for (int lane = 0; lane < LANES; lane++) begin
      lane_queue[lane].push_back(fixed_word(1000, 2, 0));
      for (int cut = 1; cut <= 3; cut++) begin
        lane_queue[lane].push_back(fixed_word(1100 + cut, 2, cut));
        lane_queue[lane].push_back(fixed_word(1200 + cut, 2, 0));
      end
      lane_queue[lane].push_back(fixed_word(1300, 0, 0));
    end
    wait_lanes_idle();

    // A cut encoder word
    enc_cut_next = 1'b1;
    sys_wait(200);

    // Events older than the sample history
    for (int i = 0; i < 3; i++) begin
      word_plan_t plan;
      plan = fixed_word(2222, 3, 0);
      plan.fixed_stamp = 1'b1;
      plan.stamp       = ts_now - 600 - 20 * i;
      lane_queue[0].push_back(plan);
    end
    wait_lanes_idle();

    // Frames of 39 and 41 bits are ignored
    spi_transfer(39, {9'h0, 7'(ADDR_PIXELS), 32'd9}, 1'b0, unused);
    spi_transfer(41, {7'h0, 1'b0, 7'(ADDR_PIXELS), 32'd9, 1'b0}, 1'b0, unused);
    expect_register(ADDR_PIXELS, 4, "PIXELS after frames of 39 and 41 bits");
    sys_wait(200);
    snapshot(exact, exact, counts);

    // Shares outside the map and an encoder gap in a line
    lanes_set(GEN_RANDOM, 4, 24, 6, 30);
    control_write(1'b1, 1'b0, 1'b0, 1'b0);
    stage_move_to(-128, 256, 500);
    stage_move_to(-40, 256, shortest_dwell());
    lanes_stop();
    sys_wait(100);
    check_status_bits(1 << STATUS_ENC_GAP, 0, "no encoder gap yet");
    enc_gap_pause = 200;
    sys_wait(400);
    check_status_bits((1 << STATUS_ENC_GAP) | (1 << STATUS_LINE), (1 << STATUS_ENC_GAP) | (1 << STATUS_LINE),
                      "encoder gap in a line");
    control_write(1'b0, 1'b0, 1'b0, 1'b0);
    wait_records(1, 200);
    snapshot(exact, exact, counts);

    // FIFO overflow with an encoder interval beyond the limit
    control_write(1'b0, 1'b0, 1'b0, 1'b1);
    enc_interval = 400;
    sys_wait(800);
    lane_fate[3] = WORD_UNSURE;
    sent = lane_sent[3];
    lane_set(3, GEN_FULL, 4, 8, 0, 0);
    sys_wait(3000);
    lanes_stop();
    sent = lane_sent[3] - sent;
    enc_interval = 40;
    wait_us(40.0);
    snapshot(loose, loose, counts);
    if (counts.values[3][CNT_ACCEPT] + counts.values[3][CNT_OVERFLOW] != sent) begin
      fail($sformatf("lane 3 ACCEPT %0d plus OVERFLOW %0d is not the %0d words sent",
                     counts.values[3][CNT_ACCEPT], counts.values[3][CNT_OVERFLOW], sent));
    end
    if (counts.values[3][CNT_OVERFLOW] == 0) begin
      fail("no OVERFLOW counted with the encoder interval beyond the limit");
    end
    read_status(status);
    if (((status >> 8) & 4'hF) != 4'b1000) begin
      fail($sformatf("STATUS.overflow reads %04b, expected 1000", (status >> 8) & 4'hF));
    end
    control_write(1'b0, 1'b0, 1'b0, 1'b1);
    check_status_bits(32'h1F00, 0, "sticky flags after clear_counters");
    spi_read(ADDR_COUNT_BASE + 4 * 3 + 1, value);
    if (value != 0) begin
      fail($sformatf("COUNT_B of lane 3 reads 0x%08h after clear_counters", value));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic expect_reset_values(string what);
    expect_register(ADDR_PIXELS, 16, what);
    expect_register(ADDR_INV_PITCH, 24'h010000, what);
    check_status_bits(1 << STATUS_CONFIG_BUSY, 0, what);
  endtask

  // Reset a given number of sys cycles into a transfer
  task automatic reset_in_spi_write(int cycle);
    fork
      spi_write(ADDR_PIXELS, 77);
      begin
        sys_wait(cycle);
        chip_reset(4, 1'b1);
      end
    join
    spi_cs_n = 1'b1;
    sys_wait(8);
  endtask

  task automatic reset_in_handshake(int cycle);
    fork
      spi_write(ADDR_PIXELS, 55);
      begin
        repeat (40) @(posedge spi_sclk);
        sys_wait(cycle);
        chip_reset(4, 1'b1);
      end
    join
    sys_wait(8);
  endtask

  // Section 3.2: a lane word from sys edge 4 is refused, a lane whose valid
  // is high at edge 3 counts nothing until valid has been low, an SPI frame
  // with spi_cs_n first low at edge 4 is taken, and an encoder word at edges
  // 4 to 7 becomes the sample stamped 3. The encoder then stops after four
  // samples, so an event stamped 3 is bracketed and one stamped 2 is OLD.
  task automatic first_cycle_transfers();
    snapshot_t   counts;
    logic [31:0] unused;
    longint      last_latch;

    lanes_stop();
    spi_hold();
    chip_reset(4, 1'b1);
    lane_queue[0].push_back(edge_word(3500, 4));
    lane_queue[1].push_back(edge_word(3510, 3));
    lane_queue[1].push_back(edge_word(3520, 8));
    enc_next_latch = 3 - longint'(enc_transfer);
    last_latch     = enc_next_latch + 3 * enc_interval;
    fork
      begin
        sys_wait(2);
        spi_transfer(40, {8'h00, 1'b0, 7'(ADDR_PIXELS), 32'h123}, 1'b0, unused);
      end
      begin
        while (ts_now < last_latch) begin
          sys_wait(1);
        end
        enc_enable = 1'b0;
      end
    join
    spi_timed = 1'b0;
    expect_register(ADDR_PIXELS, 32'h123, "PIXELS written in a frame with spi_cs_n low first at sys edge 4 after rst_n");
    cfg_pixels = 32'h123;

    // After the zero pass
    while (sys_edges < refusals[0].last_max + 8) begin
      sys_wait(1);
    end
    queue_stamped(2, 2000, 3);
    queue_stamped(2, 2004, 2);
    for (int i = 0; i < 4; i++) begin
      lane_queue[0].push_back(fixed_word(3600 + i, 2, 0));
    end
    for (int i = 0; i < 2; i++) begin
      lane_queue[1].push_back(fixed_word(3700 + i, 2, 0));
    end
    wait_lanes_idle();
    sys_wait(40);
    enc_next_latch = ts_now + 2;
    enc_enable     = 1'b1;
    sys_wait(120);
    snapshot_all(counts);

    if (counts.values[0][CNT_REFUSED] != 1 || counts.values[0][CNT_ACCEPT] != 4 || counts.values[0][CNT_CUT] != 0) begin
      fail($sformatf("lane 0 word from sys edge 4 after rst_n: REFUSED %0d ACCEPT %0d CUT %0d, expected 1, 4 and 0",
                     counts.values[0][CNT_REFUSED], counts.values[0][CNT_ACCEPT], counts.values[0][CNT_CUT]));
    end
    if (counts.values[1][CNT_REFUSED] != 1 || counts.values[1][CNT_ACCEPT] != 2 || counts.values[1][CNT_CUT] != 0) begin
      fail($sformatf("lane 1 valid high at sys edge 3 after rst_n: REFUSED %0d ACCEPT %0d CUT %0d, expected 1, 2 and 0",
                     counts.values[1][CNT_REFUSED], counts.values[1][CNT_ACCEPT], counts.values[1][CNT_CUT]));
    end
    if (counts.values[2][CNT_OLD] != 1) begin
      fail($sformatf("encoder word at sys edges 4 to 7 after rst_n: OLD %0d for events stamped 2 and 3, expected 1",
                     counts.values[2][CNT_OLD]));
    end
  endtask

  // Section 3.2: a frame with spi_cs_n already low at sys edge 3 is ignored
  task automatic ignored_first_frame();
    logic [31:0] unused;
    spi_hold();
    chip_reset(4, 1'b1);
    sys_wait(1);
    spi_ignored_frame = 1'b1;
    spi_transfer(40, {8'h00, 1'b0, 7'(ADDR_PIXELS), 32'h77}, 1'b0, unused);
    spi_ignored_frame = 1'b0;
    spi_timed         = 1'b0;
    expect_register(ADDR_PIXELS, 16, "PIXELS after a write with spi_cs_n low at sys edge 3 after rst_n");
  endtask

  // jtag_trst_n released 20 ns after a rising edge of jtag_tck, and TMS
  // presented from TCK edge 1, which the TAP must ignore with edge 2
  task automatic tap_release_with(bit tms_first, bit tms_second);
    bit unused;
    @(posedge jtag_tck);
    #5.0;
    jtag_trst_n = 1'b0;
    @(posedge jtag_tck);
    #20.0;
    jtag_trst_n = 1'b1;
    tap_state   = TAP_RESET;
    tap_step(tms_first, 1'b0, unused);
    tap_state = TAP_RESET;
    tap_step(tms_second, 1'b0, unused);
    tap_state = TAP_RESET;
  endtask

  // Section 3.4: a TAP that takes TMS from edge 1 or 2 ends the sequence
  // 0, 0, 1, 0 in Capture-DR instead of Run-Test/Idle and never shifts the
  // IR. One that takes it from edge 1, or only from edge 4, misses Shift-DR
  // in the sequence 0, 1, 0. Two releases are needed, because TMS 1 in
  // Test-Logic-Reset changes nothing, so no single sequence tells a start at
  // edge 3 from both a start at edge 2 and one at edge 4.
  task automatic tap_first_edges();
    logic [31:0] value;
    bit          unused;

    tap_release_with(1'b0, 1'b0);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_shift(1'b1, 4, 32'(IR_IDCODE), value);
    if (value[3:0] != 4'b0001) begin
      fail($sformatf("TMS 0, 0, 1, 0 from TCK edge 1 after jtag_trst_n: IR capture read %b, expected 0001", value[3:0]));
    end
    tap_reset();

    tap_release_with(1'b0, 1'b1);
    tap_step(1'b0, 1'b0, unused);
    tap_shift(1'b0, 32, 32'h0, value);
    if (value != TAP_IDCODE) begin
      fail($sformatf("TMS 0, 1, 0 from TCK edge 1 after jtag_trst_n: IDCODE read 0x%08h, expected 0x%08h", value,
                     TAP_IDCODE));
    end
    tap_reset();
  endtask

  // Release offsets after a clk_sys edge, clear of the rst_n windows of both
  // clocks: a pair one clk_core period apart, which moves core edge 1,034 by
  // one clk_core edge against the clk_sys edges, and two more. The offsets
  // span the time after which the edges of both clocks repeat (one clk_sys
  // period at 10 ns, two at 8 ns), and each class of offsets puts edge 1 on
  // one of the clk_core edges of that span.
  function automatic longint offset_span();
    return SYS_PERIOD_PS * sys_offsets();
  endfunction

  function automatic int offset_class(longint t);
    return int'(((core_edge_from(t + 1000) - core_first_ps) / core_period_ps) % (offset_span() / core_period_ps));
  endfunction

  function automatic void choose_offsets(ref longint offsets [$]);
    localparam longint STEP = 50;
    longint reference;
    longint span;
    int     classes;
    longint pair;
    longint pair_margin;
    longint centre [];
    longint centre_margin [];
    longint low [];
    longint high [];
    int     pair_class;
    int     wide;

    reference   = sys_first_ps + 100 * SYS_PERIOD_PS;
    span        = offset_span();
    classes     = int'(span / core_period_ps);
    centre        = new[classes];
    centre_margin = new[classes];
    low           = new[classes];
    high          = new[classes];
    pair        = 0;
    pair_margin = 0;
    for (int c = 0; c < classes; c++) begin
      centre[c]        = 0;
      centre_margin[c] = 0;
      low[c]           = span;
      high[c]          = 0;
    end
    for (longint offset = 0; offset < span; offset += STEP) begin
      longint margin;
      int     c;
      margin = release_margin(reference + offset);
      c      = offset_class(reference + offset);
      if (margin > 0) begin
        low[c]  = (offset < low[c]) ? offset : low[c];
        high[c] = (offset > high[c]) ? offset : high[c];
        if (margin > centre_margin[c]) begin
          centre_margin[c] = margin;
          centre[c]        = offset;
        end
      end
      if (offset + core_period_ps < span) begin
        longint second;
        second = release_margin(reference + offset + core_period_ps);
        if (margin > pair_margin && second > pair_margin) begin
          pair_margin = (margin < second) ? margin : second;
          pair        = offset;
        end
      end
    end
    if (pair_margin == 0) begin
      fail("bench: no pair of rst_n releases one clk_core period apart clears the windows");
    end

    offsets.delete();
    offsets.push_back(pair);
    offsets.push_back(pair + core_period_ps);
    pair_class = offset_class(reference + pair);

    // Two classes: the centre of each, or quarter points of the wider class
    // when a centre sits on the pair
    if (classes == 2) begin
      if (window_distance(centre[pair_class], pair - 500, pair + 500) > 0 &&
          window_distance(centre[1 - pair_class], pair + core_period_ps - 500, pair + core_period_ps + 500) > 0) begin
        offsets.push_back(centre[0]);
        offsets.push_back(centre[1]);
      end else begin
        wide = (high[0] - low[0] >= high[1] - low[1]) ? 0 : 1;
        offsets.push_back(low[wide] + ((high[wide] - low[wide]) / 4) / STEP * STEP);
        offsets.push_back(low[wide] + ((3 * (high[wide] - low[wide])) / 4) / STEP * STEP);
      end
      return;
    end

    // More classes: the centres of the two widest-margin classes that the
    // pair leaves out
    for (int i = 0; i < 2; i++) begin
      int best;
      best = -1;
      for (int c = 0; c < classes; c++) begin
        if (c == pair_class || c == (pair_class + 1) % classes || centre_margin[c] == 0) begin
          continue;
        end
        if (offsets.size() == 3 && offset_class(reference + offsets[2]) == c) begin
          continue;
        end
        if (best < 0 || centre_margin[c] > centre_margin[best]) begin
          best = c;
        end
      end
      if (best < 0) begin
        fail("bench: fewer than four rst_n release classes clear the windows");
        return;
      end
      offsets.push_back(centre[best]);
    end
  endfunction

  // Section 3.3 at the full rate: each lane sends four words back to back,
  // lane L completing one at sys edge S + 2 + ((L + turn) mod 4), so words
  // complete at S - 6 to S + 9. The chip scans with its reset configuration,
  // and a flush before centre 0 records pixel 0 alone.
  task automatic boundary_reset(longint offset, int turn, ref int exact_runs);
    snapshot_t counts;
    int        base;
    longint    seen;
    longint    last_refused;
    string     what;

    base = records.size();
    stage_place(-240);
    spi_hold();
    @(posedge clk_sys);
    #7.0;
    chip_reset_assert();
    repeat (5) @(posedge clk_sys);
    while ((now_ps() - sys_first_ps) % offset_span() != 0) begin
      @(posedge clk_sys);
    end
    #(real'(offset) / 1000.0);
    chip_reset_release(1'b1);

    last_refused = refusals[0].last_min;
    seen = sys_edge_from(core_edge_from(release_ps + 1000) + (ZERO_EDGE - 1) * core_period_ps);
    what = $sformatf("rst_n %0.2f ns after a clk_sys edge, core edge %0d %0.1f ns before clk_sys edge %0d",
                     real'(offset) / 1000.0, ZERO_EDGE,
                     real'(seen - core_edge_from(release_ps + 1000) - (ZERO_EDGE - 1) * core_period_ps) / 1000.0,
                     sys_edge_number(seen));
    if (refusals[0].last_max == last_refused) begin
      what = {what, $sformatf(", S = %0d", last_refused)};
      exact_runs++;
    end else begin
      what = {what, $sformatf(", S = %0d or %0d", last_refused, refusals[0].last_max)};
    end
    note(what);
    for (int lane = 0; lane < LANES; lane++) begin
      queue_stream(lane, last_refused + 2 + longint'((lane + turn) % 4), 2, 1);
    end

    sys_wait(2);
    control_write(1'b1, 1'b0, 1'b0, 1'b0);
    spi_timed = 1'b0;
    stage_speed(1, 4);
    wait_lanes_idle();
    sys_wait(100);
    control_write(1'b1, 1'b1, 1'b0, 1'b0);
    stage_speed(0, 1);
    wait_records(base + 1, 200);
    snapshot_all(counts);
    settle_open_words(counts);
    expect_boundary(counts, what);
    check_corrected(counts);
  endtask

  task automatic boundary_sweep();
    longint offsets [$];
    int     exact_runs;
    lanes_stop();
    encoder_start(40, 4);
    choose_offsets(offsets);
    exact_runs = 0;
    foreach (offsets[i]) begin
      boundary_reset(offsets[i], i, exact_runs);
    end
    if (exact_runs == 0) begin
      fail("bench: no rst_n release of the sweep gives an exact end of the refusal");
    end
    if (sys_offsets() > 1 && exact_runs != offsets.size()) begin
      fail("bench: a release of the sweep leaves the end of the refusal open with every clk_sys edge outside the window");
    end
  endtask

  task automatic test_resets();
    snapshot_t   counts;
    real         offset_ns;
    bit          exact [LANES] = '{1'b1, 1'b1, 1'b1, 1'b1};

    bring_up();
    tap_reset();
    stage_place(-384);
    encoder_start(40, 4);
    lanes_set(GEN_RANDOM, 4, 24, 4, 20);
    wait_us(5.0);

    // rst_n alone, at its minimum length, during a TAP shift
    fork
      tap_check_idcode("IDCODE across rst_n");
      begin
        wait_us(0.6);
        chip_reset(4, 1'b1);
      end
    join
    wait_zero_pass();
    expect_reset_values("registers after rst_n");

    // jtag_trst_n alone with TCK stopped, in traffic
    wait_us(3.0);
    tap_reset_pulse(1'b1);
    tap_reset();
    tap_check_idcode("IDCODE after jtag_trst_n");
    wait_us(3.0);

    // Both together
    fork
      chip_reset(4, 1'b1);
      tap_reset_pulse(1'b0);
    join
    tap_reset();
    wait_zero_pass();
    expect_reset_values("registers after both resets");
    lanes_stop();
    wait_us(2.0);
    snapshot(exact, exact, counts);

    // Release in each byte phase of a full-rate stream
    for (int lane = 0; lane < LANES; lane++) begin
      lane_mode[lane] = GEN_FREE;
    end
    chip_reset_low(4, offset_ns);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_free_phase[lane] = lane;
    end
    #(offset_ns);
    chip_reset_release(1'b1);
    wait_us(14.0);
    lanes_set(GEN_FULL, 4, 24, 0, 0);
    for (int lane = 0; lane < LANES; lane++) begin
      lane_queue[lane].push_back(fixed_word(3000 + lane, 1, 0));
    end
    sys_wait(400);
    lanes_stop();
    wait_us(2.0);
    snapshot(exact, exact, counts);

    // rst_n inside an SPI write and inside the configuration copy
    for (int i = 0; i < 3; i++) begin
      reset_in_spi_write(random.range(2, 320));
      wait_zero_pass();
      expect_reset_values("registers after rst_n in an SPI write");
    end
    for (int i = 0; i < 4; i++) begin
      reset_in_handshake(random.range(0, 24));
      wait_zero_pass();
      expect_reset_values("registers after rst_n in the configuration copy");
    end

    // Transfers in the first cycles after each reset
    first_cycle_transfers();
    ignored_first_frame();
    tap_first_edges();

    // End of the zero pass at release points across one clk_sys period
    boundary_sweep();
  endtask

  // ---------------------------------------------------------------------------
  // Retiring: BIST, horizons, restart, flush, late shares, pending banks
  // ---------------------------------------------------------------------------

  // Section 10: a BIST run leaves every bank at zero, and the zero pass after
  // rst_n keeps it so. A map with no events then gives empty records.
  task automatic retire_after_bist();
    logic        request;
    logic [13:0] status;
    int          base;
    snapshot_t   counts;

    tap_reset();
    bist_request(request, 1'b1);
    bist_wait_done(40000, status);
    expect_bist(status, 1'b1, 1'b0, 12'hFFF, "BIST run before the empty map");
    chip_reset(4, 1'b1);
    wait_zero_pass();

    base = records.size();
    stage_place(-384);
    standard_setup(4, 32, 6, 32);
    control_write(1'b1, 1'b0, 1'b0, 1'b0);
    stage_move_to(5 * 256, 256, 500);
    wait_records(base + 4, 600);
    snapshot_all(counts);
    check_corrected(counts);
  endtask

  // Sections 6.4 and 7.1: with every lane in stamp order no event is late, and
  // each sweep waits for all horizons, so no share can meet a swept bin. Five
  // pixels at a dwell above the sweep time assign pixel 4 straight to bank 1.
  task automatic retire_in_order();
    int        base;
    int        first_correction;
    snapshot_t counts;

    base = records.size();
    stage_place(-384);
    standard_setup(5, 32, 6, 32);
    lanes_set(GEN_FULL, 6, 6, 0, 0);
    lane_fixed_energy[0] = 2;
    sys_wait(200);
    first_correction = corrections.size();
    control_write(1'b1, 1'b0, 1'b0, 1'b0);
    stage_move_to(-32, 256, 500);
    stage_move_to(5 * 256 + 32, 256, shortest_dwell() + 500);
    lanes_stop();
    lane_fixed_energy[0] = -1;
    wait_records(base + 5, 400);
    if (corrections.size() != first_correction) begin
      fail($sformatf("%0d correction records with every lane in stamp order and no flush",
                     corrections.size() - first_correction));
    end
    snapshot_all(counts);
    check_corrected(counts);
  endtask

  // Section 9.3: clearing run while the line's last pixels retire stops the
  // map, and setting it again starts a new map at line 0.
  task automatic retire_stop_restart();
    int        base;
    snapshot_t counts;

    base = records.size();
    stage_place(-384);
    standard_setup(4, 32, 6, 40);
    config_write(ADDR_LINES, 2);
    lanes_set(GEN_RANDOM, 4, 24, 6, 30);
    sys_wait(200);
    control_write(1'b1, 1'b0, 1'b0, 1'b0);
    scan_line(256, 0, 500, shortest_dwell(), 5 * 16);
    check_status_bits(32'h0002, 32'h0000, "line 0 past its last centre");
    control_write(1'b0, 1'b0, 1'b0, 1'b0);
    wait_records(base + 4, 400);
    wait_us(5.0);
    check_status_bits(32'h0006, 32'h0000, "map stopped while its line retired");

    stage_move_to(-384, 256, 250);
    control_write(1'b1, 1'b0, 1'b0, 1'b0);
    scan_line(256, 0, 500, shortest_dwell(), 5 * 16);
    wait_records(base + 8, 400);
    control_write(1'b0, 1'b0, 1'b0, 1'b0);
    lanes_stop();
    wait_us(3.0);
    snapshot_all(counts);
    check_corrected(counts);
  endtask

  // Section 7.1: a flush releases every event of the window. The encoder
  // stops with the stage, so only the flush can release these events, which
  // are younger than SPAN against the newest sample.
  task automatic retire_flush_window();
    int        base;
    longint    previous_stamp;
    snapshot_t counts;

    base = records.size();
    stage_place(-384);
    standard_setup(4, 400, 6, 32);
    control_write(1'b1, 1'b0, 1'b0, 1'b0);
    stage_move_to(-32, 256, 500);
    stage_move_to(384, 256, 1500);
    enc_enable = 1'b0;
    sys_wait(40);
    previous_stamp = enc_previous_count;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < 3; i++) begin
        word_plan_t plan;
        plan             = fixed_word(500 + 1000 * lane + 8 * i, 1, 0);
        plan.fixed_stamp = 1'b1;
        plan.stamp       = previous_stamp + 4 + 8 * i;
        lane_queue[lane].push_back(plan);
      end
    end
    wait_lanes_idle();
    sys_wait(400);
    control_write(1'b1, 1'b1, 1'b0, 1'b0);
    wait_records(base + 3, 400);
    check_status_bits(32'h0006, 32'h0004, "map done after the flush");
    control_write(1'b0, 1'b0, 1'b0, 1'b0);
    snapshot_all(counts);
    check_corrected(counts);
  endtask

  // Lanes and bins of the correction records seen from index first on
  task automatic expect_correction_order(int first, int lane_order [$], int bin_order [$], string what);
    int seen;
    seen = corrections.size() - first;
    if (seen != lane_order.size()) begin
      fail($sformatf("%s: %0d correction records, expected %0d", what, seen, lane_order.size()));
    end
    for (int i = 0; i < seen && i < lane_order.size(); i++) begin
      if (corrections[first + i].lane != lane_order[i] || corrections[first + i].bin != bin_order[i]) begin
        fail($sformatf("%s: correction %0d is lane %0d bin %0d, expected lane %0d bin %0d", what, i,
                       corrections[first + i].lane, corrections[first + i].bin, lane_order[i], bin_order[i]));
      end
    end
  endtask

  // Section 6.3: a late event whose first pixel has left its bank and whose
  // second pixel is being swept past its bin gives one OUTSIDE share and one
  // correction. A long encoder interval keeps its bracket among the last four
  // samples until the sweep of pixel 1 has passed the bins of every lane.
  //
  // Section 8.3: the four lanes get identical words at the same sys edges,
  // so their corrections are ready in the same cycles and enter the queue in
  // turn from lane 0, the first lane after a reset. In the sweep of pixel 2
  // single late events follow each other far enough apart that each one's
  // correction is queued alone. Their lanes pair every lane with every lane
  // once, the first pair with lane 3 of the burst, so the lane taken last
  // and the lane that asks next appear in all 16 combinations.
  task automatic retire_late_share();
    localparam int INTERVAL = 4800;
    localparam int EVENTS   = 4;
    localparam int SPACING  = 24;
    int        single_lanes [$] = '{0, 0, 1, 1, 2, 2, 3, 3, 0, 2, 0, 3, 1, 3, 2, 1, 0};
    int        base;
    int        burst_first;
    int        expected_lanes [$];
    int        expected_bins [$];
    longint    before_count;
    longint    before_x;
    longint    second_count;
    longint    second_x;
    snapshot_t counts;

    base = records.size();
    stage_place(-3 * 256 - 100);
    encoder_start(INTERVAL, 6);
    config_write(ADDR_PIXELS, 4);
    config_write(ADDR_SPAN, 32);
    config_write(ADDR_ENC_LATENCY, 6);
    sys_wait(200);
    control_write(1'b1, 1'b0, 1'b0, 1'b0);
    stage_speed(256, INTERVAL);

    // Sample j is the first at or past centre 1, and j + 1 the first at or
    // past centre 2, because the stage moves one pitch per sample
    while (!(enc_last_x >= 256 && enc_previous_x < 256)) begin
      sys_wait(1);
    end
    before_count = enc_previous_count;
    before_x     = enc_previous_x;
    second_count = enc_last_count;
    second_x     = enc_last_x;

    // Pixel 0 recorded, the sweep of pixel 1 past bin 3 of lane 3
    while (records.size() < base + 1 || !out_in_record) begin
      sys_wait(1);
    end
    sys_wait(core_to_sys(6300));

    burst_first = corrections.size();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_retired_below[lane] = 1;
      for (int i = 0; i < EVENTS; i++) begin
        word_plan_t plan;
        plan             = fixed_word(4 * i, 1, 0);
        plan.fixed_stamp = 1'b1;
        plan.stamp       = before_count + (256 - before_x) * INTERVAL * (i + 1) / (256 * (EVENTS + 1));
        lane_queue[lane].push_back(plan);
      end
    end
    wait_lanes_idle();

    // Pixel 1 recorded, the sweep of pixel 2 past bin 16 of lane 3
    while (records.size() < base + 2 || !(out_in_record && out_is_pixel)) begin
      sys_wait(1);
    end
    sys_wait(core_to_sys(6300));

    for (int lane = 0; lane < LANES; lane++) begin
      lane_retired_below[lane] = 2;
    end
    foreach (single_lanes[i]) begin
      word_plan_t plan;
      plan             = fixed_word(4 * i, 1, 0);
      plan.fixed_stamp = 1'b1;
      plan.stamp       = second_count + (512 - second_x) * INTERVAL * (i + 1) / (256 * (single_lanes.size() + 1));
      lane_queue[single_lanes[i]].push_back(plan);
      sys_wait(SPACING);
    end
    wait_lanes_idle();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_retired_below[lane] = 0;
    end

    wait_records(base + 4, 800);
    stage_speed(0, 1);
    wait_us(3.0);
    snapshot_all(counts);
    check_corrected(counts);
    for (int lane = 0; lane < LANES; lane++) begin
      if (corrections_per_lane[lane] == 0) begin
        fail($sformatf("no correction record for the late events of lane %0d in swept bins of pixel 1", lane));
      end
    end

    // Queue order
    for (int i = 0; i < EVENTS; i++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        expected_lanes.push_back(lane);
        expected_bins.push_back(i);
      end
    end
    foreach (single_lanes[i]) begin
      expected_lanes.push_back(single_lanes[i]);
      expected_bins.push_back(i);
    end
    expect_correction_order(burst_first, expected_lanes, expected_bins, "corrections of pixels 1 and 2");
  endtask

  task automatic queue_stamped(int lane, int energy, longint stamp);
    word_plan_t plan;
    plan             = fixed_word(energy, 0, 0);
    plan.fixed_stamp = 1'b1;
    plan.stamp       = stamp;
    lane_queue[lane].push_back(plan);
  endtask

  // Sections 6.3 and 7.3: three events per lane in pixel c while pixel c+1
  // is pending, all in one bin. The first is held, the second waits behind
  // it, the third stops in mid-interpolation, and once the bank is free the
  // first two update the bin in consecutive cycles. Stamps two to four
  // cycles after a sample keep the three in the window until the sample 64
  // cycles later releases them together. The split form releases lane 2's
  // first event one sample earlier, which moves the stop by an odd number
  // of cycles against the end of the wait.
  task automatic pending_burst(int centre, longint sample, bit split);
    int energy [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      energy[lane] = 800 + 40 * lane + 8 * centre;
    end

    if (split) begin
      while (ts_now < sample - 93) begin
        sys_wait(1);
      end
      queue_stamped(2, energy[2], sample - 94);
    end

    while (ts_now < sample - 59) begin
      sys_wait(1);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (!(split && lane == 2)) begin
        queue_stamped(lane, energy[lane], sample - 62);
      end
      queue_stamped(lane, energy[lane], sample - 61);
      queue_stamped(lane, energy[lane], sample - 60);
    end
    wait_lanes_idle();
  endtask

  task automatic pending_injector();
    for (int centre = 2; centre <= 5; centre++) begin
      longint crossing;
      while (enc_latch_x < centre * 256) begin
        sys_wait(1);
      end
      crossing = enc_latch_count;
      note($sformatf("crossing of centre %0d stamped %0d", centre, crossing));
      pending_burst(centre, crossing + 8 * enc_interval, centre >= 4);
    end
  endtask

  // Pixels 0 and 1 pass at 500 sys cycles, so pixel 3 finds bank 0 still
  // sweeping pixel 0, and at the shortest dwell after them every later
  // assignment up to pixel 6 stays pending for about 3,400 sys cycles at
  // 10 ns and 2,800 at 8 ns.
  task automatic retire_pending();
    int        base;
    snapshot_t counts;

    base = records.size();
    stage_place(-384);
    standard_setup(7, 60, 6, 32);
    sys_wait(200);
    control_write(1'b1, 1'b0, 1'b0, 1'b0);
    fork
      begin
        stage_move_to(2 * 256 + 8, 256, 500);
        stage_move_to(7 * 256 + 32, 256, shortest_dwell());
      end
      pending_injector();
    join
    wait_records(base + 7, 400);
    snapshot_all(counts);
    check_corrected(counts);
  endtask

  task automatic test_retire();
    bring_up();
    retire_after_bist();
    chip_reset(4, 1'b1);
    wait_zero_pass();
    retire_in_order();
    chip_reset(4, 1'b1);
    wait_zero_pass();
    retire_stop_restart();
    chip_reset(4, 1'b1);
    wait_zero_pass();
    retire_flush_window();
    chip_reset(4, 1'b1);
    wait_zero_pass();
    retire_late_share();
    chip_reset(4, 1'b1);
    wait_zero_pass();
    retire_pending();
  endtask

  // ---------------------------------------------------------------------------
  // Events at a low rate with SPAN at its reset value
  // ---------------------------------------------------------------------------

  // Section 7.1: with an encoder word every 16 sys cycles, SPAN at its reset
  // value of 64 covers four intervals, as many as the samples that the
  // interpolator keeps. Each event must still leave the window while its
  // pair is among them, because two later samples arrive long before SPAN
  // has passed.
  task automatic test_slow_events();
    string     rule = "an event that is not late leaves the window once two later samples have arrived";
    int        interval;
    int        latency;
    snapshot_t counts;

    bring_up();
    stage_place(-384);
    interval = 16;
    void'($value$plusargs("enc_interval=%d", interval));

    // The bench's encoder needs four sys cycles for its bytes. An ENC_LATENCY
    // of 3 then stamps each sample one cycle after its latch.
    latency = random.range(3, 6);
    encoder_start(interval, (latency < 4) ? 4 : latency);
    config_write(ADDR_INV_PITCH, 24'h010000);
    config_write(ADDR_PIXELS, 4);
    config_write(ADDR_LINES, 1);
    config_write(ADDR_ENC_LATENCY, latency);
    sys_wait(200);
    control_write(1'b0, 1'b0, 1'b0, 1'b1);
    lanes_set(GEN_RANDOM, 3, 5, 56, 196);
    sys_wait(200);
    control_write(1'b1, 1'b0, 1'b0, 1'b0);
    stage_move_to(-32, 256, 500);
    stage_move_to(4 * 256 + 32, 256, core_to_sys(8600));
    lanes_stop();
    wait_us(3.0);
    snapshot_all(counts);
    wait_records(4, 400);
    check_status_bits(32'h0006, 32'h0004, "map done");
    check_corrected(counts);
    for (int lane = 0; lane < LANES; lane++) begin
      if (counts.values[lane][CNT_OLD] != 0) begin
        fail($sformatf("slow events: lane %0d OLD %0d at SPAN 64 and interval %0d, expected 0; %s", lane,
                       counts.values[lane][CNT_OLD], interval, rule));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // A line longer than 2^19 sys cycles
  // ---------------------------------------------------------------------------

  // Section 6.2: a line keeps every event stamped from its start sample to
  // the sample that ends it, however long it runs. The stage holds at pixel
  // -0.25 and then takes 2^19 sys cycles to reach pixel 1.5, so the events
  // of pixels 1 to 3 lie 2^19 or more after the start sample, where a stamp
  // comparison modulo 2^20 turns over. Events of the hold that share pixel 0
  // are stamped before the start sample and count in OUTSIDE.
  task automatic test_long_line();
    localparam int     INTERVAL = 1000;
    localparam longint TURN     = longint'(1) << 19;
    string     rule = "a line holds every event stamped from its start sample to its end sample, at any length";
    longint    line_end;
    longint    start;
    int        beyond [LANES];
    snapshot_t counts;

    bring_up();
    stage_place(-64);
    encoder_start(INTERVAL, 4);
    config_write(ADDR_PIXELS, 4);
    config_write(ADDR_SPAN, 200);
    config_write(ADDR_ENC_LATENCY, 4);
    lanes_set(GEN_RANDOM, 3, 3, 2496, 3496);
    sys_wait(2 * INTERVAL);
    control_write(1'b1, 1'b0, 1'b0, 1'b0);
    sys_wait(2 * INTERVAL);
    stage_move_to(384, 448, TURN);
    stage_move_to(4 * 256 + 32, 256, 8000);
    line_end = ts_now;
    lanes_stop();

    // Every event leaves its window by the second sample after it, and the
    // drop of one stamped after the line's end may be counted that late
    sys_wait(2 * INTERVAL + 40);
    snapshot_all(counts);
    wait_records(4, 400);
    check_status_bits(32'h0006, 32'h0004, "map done");
    check_corrected(counts);

    // Events of the line stamped 2^19 or more after its start
    model.evaluate();
    start = model.lines[0].start_stamp;
    foreach (model.words[i]) begin
      if (model.words[i].fate == WORD_ACCEPT && model.words[i].stamp >= start + TURN && model.words[i].stamp < line_end) begin
        beyond[model.words[i].lane]++;
      end
    end
    note($sformatf("line started at stamp %0d; events 2^19 or more later per lane: %0d %0d %0d %0d", start, beyond[0],
                   beyond[1], beyond[2], beyond[3]));
    for (int lane = 0; lane < LANES; lane++) begin
      int wanted;
      wanted = model.counter(lane, CNT_OUTSIDE, NEVER, counts.count);
      if (beyond[lane] == 0) begin
        fail($sformatf("bench: lane %0d has no event stamped 2^19 or more sys cycles into the line", lane));
      end
      if (counts.values[lane][CNT_OUTSIDE] != wanted) begin
        fail($sformatf("long line: lane %0d OUTSIDE %0d, expected %0d with %0d events 2^19 or more into the line; %s",
                       lane, counts.values[lane][CNT_OUTSIDE], wanted, beyond[lane], rule));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Samples that cross two or three centres
  // ---------------------------------------------------------------------------

  // Design specification, section 6.2: 51 core cycles from the completion of
  // the sample that lets the horizons pass a crossing to the first half-word
  // of the record. Of these, 35 are the encoder path, whose 2 cycles for the
  // crossings are spent again for each centre that the sample crosses, and
  // 16 run from the moment the sweep may start.
  localparam int SWEEP_CYCLES    = 51;
  localparam int CROSSING_CYCLES = 2;
  localparam int START_CYCLES    = 16;

  // Time of the clk_sys edge at which the timestamp counter reads a count
  function automatic real count_time_ns(longint count);
    return real'(sys_edge_from(release_ps + 1) + (count + ORIGIN_EDGES - 1) * SYS_PERIOD_PS) / 1000.0;
  endfunction

  // Section 6.4: a retiring pixel is swept once every lane's horizon has
  // passed its crossing, the pixel before it has been swept and the queue
  // is empty. Each record of the segment's first line must therefore start
  // by the later of two times: the delay above after the first sample
  // stamped SPAN or more after its crossing, and START_CYCLES after the
  // record or correction record before it.
  task automatic check_sweep_times(int base, int pixels, int span, real wait_limit_us);
    string  rule = "a pixel is swept once the horizons pass its crossing and the pixel before it is sent";
    int     first_centre [];
    int     crossed [];
    real    horizon_ns [];
    real    sweep_ns [];
    int     segment;

    // Centres that each sample of the line crosses
    model.evaluate();
    first_centre = new[model.samples.size()];
    crossed      = new[model.samples.size()];
    for (int k = 1; k < model.samples.size(); k++) begin
      int last;
      first_centre[k] = (model.samples[k - 1].u >>> 16) + 1;
      last            = model.samples[k].u >>> 16;
      if (first_centre[k] < 0) begin
        first_centre[k] = 0;
      end
      if (last > pixels) begin
        last = pixels;
      end
      crossed[k] = 0;
      if (model.samples[k].line_id == 0 && model.samples[k].u > model.samples[k - 1].u && last >= first_centre[k]) begin
        crossed[k] = last - first_centre[k] + 1;
        note($sformatf("sample stamped %0d crosses centres %0d to %0d", model.samples[k].stamp, first_centre[k], last));
      end
    end

    // Completion of the first sample stamped SPAN or more after the crossing
    // of centre q + 1, which retires pixel q, and the record start it allows
    horizon_ns = new[pixels];
    sweep_ns   = new[pixels];
    foreach (horizon_ns[q]) begin
      horizon_ns[q] = -1.0;
    end
    for (int k = 1; k < model.samples.size(); k++) begin
      for (int centre = first_centre[k]; centre < first_centre[k] + crossed[k]; centre++) begin
        if (centre >= 1) begin
          for (int pass = k; pass < model.samples.size(); pass++) begin
            if (model.samples[pass].stamp >= model.samples[k].stamp + span) begin
              horizon_ns[centre - 1] = count_time_ns(model.samples[pass].count);
              sweep_ns[centre - 1]   = horizon_ns[centre - 1]
                                     + (SWEEP_CYCLES + CROSSING_CYCLES * crossed[pass]) * core_period_ns;
              break;
            end
          end
        end
      end
    end
    foreach (horizon_ns[q]) begin
      if (horizon_ns[q] < 0.0) begin
        fail($sformatf("bench: no sample passes the crossing that retires pixel %0d by SPAN", q));
        return;
      end
    end

    // Each record in turn, from the bus as it stands
    segment = models.size() - 1;
    for (int q = 0; q < pixels; q++) begin
      real bus_free_ns;
      real bound_ns;
      bit  started;
      do begin
        bus_free_ns = (q > 0) ? records[base + q - 1].end_ns : 0.0;
        foreach (corrections[c]) begin
          if (corrections[c].segment == segment && corrections[c].end_ns > bus_free_ns
              && (base + q >= records.size() || corrections[c].end_ns < records[base + q].start_ns)) begin
            bus_free_ns = corrections[c].end_ns;
          end
        end
        bound_ns = sweep_ns[q];
        if (q > 0 && bus_free_ns + START_CYCLES * core_period_ns > bound_ns) begin
          bound_ns = bus_free_ns + START_CYCLES * core_period_ns;
        end
        started = records.size() > base + q || (out_in_record && out_is_pixel);
        if (!started && $realtime > bound_ns + wait_limit_us * 1000.0) begin
          fail($sformatf("sweep rule: no record of pixel %0d %0.1f us after its bound, with no flush; %s", q,
                         ($realtime - bound_ns) / 1000.0, rule));
          return;
        end
        if (!started) begin
          wait_us(1.0);
        end
      end while (!started);
      while (records.size() <= base + q) begin
        wait_us(1.0);
      end
      note($sformatf("record of pixel %0d starts %0d core cycles before its bound", q,
                     int'((bound_ns - records[base + q].start_ns) / core_period_ns)));
      if (records[base + q].start_ns > bound_ns + 0.001) begin
        fail($sformatf("sweep rule: record of pixel %0d starts %0d core cycles after its bound; %s", q,
                       int'((records[base + q].start_ns - bound_ns) / core_period_ns), rule));
      end
    end
  endtask

  // One word on every lane stamped five sys cycles before the next sample.
  // Its pixel is the last that the sample reaches, so at a sample that
  // crosses two or three centres it has a share for a pixel whose bank a
  // pixel retiring at that sample still holds.
  task automatic words_before_sample();
    longint latch;
    latch = enc_next_latch;
    while (ts_now < latch - 40) begin
      sys_wait(1);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_mode[lane] = GEN_OFF;
      if (lane_busy[lane] && lane_position[lane] == 0) begin
        lane_busy[lane] = 1'b0;
        lane_gap[lane]  = 0;
      end
    end
    wait_lanes_idle();
    for (int lane = 0; lane < LANES; lane++) begin
      word_plan_t plan;
      plan            = fixed_word(spectrum[lane].energy(random), 0, 0);
      plan.latency    = 3;
      plan.start_edge = latch - 5 + ORIGIN_EDGES;
      lane_queue[lane].push_back(plan);
    end
    wait_lanes_idle();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_mode[lane] = GEN_RANDOM;
    end
    while (ts_now <= latch) begin
      sys_wait(1);
    end
  endtask

  // Sections 6.3 and 6.4: the encoder interval is 2.1 to 2.9 dwells, so each
  // sample in the line crosses two or three centres. The pixels that it
  // assigns wait for banks that pixels retiring at the same sample still
  // hold, and events with shares for them are held. The records must still
  // come by the sweep rule alone, with no flush.
  task automatic test_double_cross();
    int        pixels;
    int        dwell;
    int        interval;
    longint    line_end;
    snapshot_t counts;

    bring_up();
    pixels   = random.range(5, 7);
    dwell    = core_to_sys(random.range(8300, 9100));
    interval = dwell * random.range(210, 290) / 100;
    note($sformatf("%0d pixels, dwell %0d sys cycles, encoder interval %0d", pixels, dwell, interval));
    stage_place(-384);
    encoder_start(interval, 6);
    config_write(ADDR_PIXELS, pixels);
    config_write(ADDR_SPAN, 16);
    config_write(ADDR_ENC_LATENCY, 6);
    lanes_set(GEN_RANDOM, 3, 15, 1096, 1996);
    control_write(1'b1, 1'b0, 1'b0, 1'b0);

    // Moving from one dwell before a latch puts the first sample in motion
    // at pixel -0.5, where it starts the line
    while (ts_now != enc_next_latch - dwell) begin
      sys_wait(1);
    end
    fork
      stage_move_to(pixels * 256 + 16, 256, dwell);
      while (enc_latch_x < pixels * 256) begin
        words_before_sample();
      end
    join
    line_end = enc_latch_count;
    lanes_stop();
    while (ts_now < line_end + interval + 8) begin
      sys_wait(1);
    end
    check_sweep_times(test_record_base, pixels, 16, 20.0);
    wait_us(3.0);
    snapshot_all(counts);
    check_status_bits(32'h0006, 32'h0004, "map done without a flush");
    check_corrected(counts);
  endtask

  // ---------------------------------------------------------------------------
  // Bursts of corrections
  // ---------------------------------------------------------------------------

  // Lane 0 gets late words for swept bins 0 to last_bin of the pixel whose
  // record is on the bus, stamped inside the pixel in the encoder interval
  // before the crossing that retired it, so each gives one correction. They
  // start once the record has sent lane 0's bin swept_bin, and ordinary
  // words stamped at their first byte follow, one every 100 sys cycles.
  // Samples are stamped at their latch, as ENC_LATENCY is the transfer time.
  task automatic late_burst(int pixel, int events, int gap, int last_bin, int swept_bin, int ordinary,
                            output int first_word, output int last_word);
    longint      crossing;
    longint      previous;
    int          u_before;
    int          du;
    int unsigned r;
    int          offset;
    while (enc_latch_x < (pixel + 1) * 256) begin
      sys_wait(1);
    end
    crossing = enc_last_count;
    previous = enc_previous_count;

    // Offsets from the previous sample at which events still lie in the pixel
    u_before = position_to_u(int'(enc_previous_x), cfg_origin, cfg_inv_pitch);
    du       = position_to_u(int'(enc_last_x), cfg_origin, cfg_inv_pitch) - u_before;
    r        = reciprocal(crossing - previous);
    offset   = 0;
    while (offset + 1 < crossing - previous && pixel_of(interpolate(u_before, offset + 1, du, r)) == pixel) begin
      offset++;
    end
    lane_mode[0] = GEN_OFF;
    if (lane_busy[0] && lane_position[0] == 0) begin
      lane_busy[0] = 1'b0;
      lane_gap[0]  = 0;
    end
    wait_lane_idle(0);
    while (!(out_in_record && out_is_pixel && records.size() - test_record_base == pixel && out_count >= 2 + 2 * (swept_bin + 1))) begin
      sys_wait(1);
    end
    if ((out_words[0] & 16'hFFFF) != pixel) begin
      fail($sformatf("bench: record of pixel %0d on the bus, expected pixel %0d", out_words[0] & 16'hFFFF, pixel));
    end

    first_word = model.words.size();
    for (int i = 0; i < events; i++) begin
      word_plan_t plan;
      plan             = fixed_word(4 * (last_bin * i / (events - 1)), gap, 0);
      plan.fixed_stamp = 1'b1;
      plan.stamp       = previous + offset * i / (events - 1);
      lane_queue[0].push_back(plan);
    end
    wait_lane_idle(0);
    last_word = model.words.size() - 1;

    for (int i = 0; i < ordinary; i++) begin
      word_plan_t plan;
      plan         = fixed_word(spectrum[0].energy(random), 96, 0);
      plan.latency = 3;
      lane_queue[0].push_back(plan);
    end
    wait_lane_idle(0);
    lane_mode[0] = GEN_RANDOM;
  endtask

  // Section 8.3: corrections wait in a queue of 32 that never holds a lane.
  // In the record of pixel 0, 24 late words one every 5 sys cycles give 24
  // corrections, and the 8 ordinary words after them reach their pixels. In
  // the record of pixel 1, 40 late words at the full rate fill the queue,
  // and the last 8 corrections are dropped and counted in OUTSIDE. The queue
  // cannot drain during a record and is empty when a record starts, so the
  // model takes the first 32 of each burst.
  task automatic test_correction_burst();
    localparam int INTERVAL = 200;
    string     rule = "the queue takes 32 corrections, drops one that finds it full and never holds a lane";
    int        events [2] = '{24, 40};
    int        first [2];
    int        last [2];
    int        seen [2];
    snapshot_t counts;

    bring_up();
    stage_place(-384);
    encoder_start(INTERVAL, 6);
    config_write(ADDR_PIXELS, 4);
    config_write(ADDR_SPAN, 8);
    config_write(ADDR_ENC_LATENCY, 6);
    lanes_set(GEN_RANDOM, 3, 7, 76, 196);
    sys_wait(4 * INTERVAL);
    control_write(1'b1, 1'b0, 1'b0, 1'b0);
    fork
      begin
        stage_move_to(192, 256, 500);
        stage_move_to(576, 256, 9000);
        stage_move_to(4 * 256 + 32, 256, shortest_dwell());
      end
      begin
        late_burst(0, events[0], 1, 40, 200, 8, first[0], last[0]);
        late_burst(1, events[1], 0, 39, 48, 0, first[1], last[1]);
      end
    join
    model.add_correction_burst(0, first[0], last[0], 0);
    model.add_correction_burst(0, first[1], last[1], 1);
    lanes_stop();
    sys_wait(2 * INTERVAL + 40);
    snapshot_all(counts);
    wait_records(4, 400);
    check_status_bits(32'h0006, 32'h0004, "map done");
    check_corrected(counts);

    model.evaluate();
    if (model.counter(0, CNT_OLD, NEVER, counts.count) != 0) begin
      fail("bench: late words of a burst arrive after their pair has left the last four samples");
    end
    seen = '{0, 0};
    foreach (corrections[c]) begin
      if (corrections[c].segment == models.size() - 1 && corrections[c].lane == 0 && corrections[c].record_index >= 0
          && corrections[c].record_index < 2) begin
        seen[corrections[c].record_index]++;
      end
    end
    for (int pixel = 0; pixel < 2; pixel++) begin
      int wanted;
      wanted = (events[pixel] < QUEUE_DEPTH) ? events[pixel] : QUEUE_DEPTH;
      if (seen[pixel] != wanted) begin
        fail($sformatf("correction queue: %0d correction records for the %0d late words in pixel %0d, expected %0d; %s",
                       seen[pixel], events[pixel], pixel, wanted, rule));
      end
    end
    if (counts.values[0][CNT_OLD] != 0) begin
      fail($sformatf("correction queue: lane 0 OLD %0d, expected 0; %s", counts.values[0][CNT_OLD], rule));
    end
    if (counts.values[0][CNT_OUTSIDE] != model.counter(0, CNT_OUTSIDE, NEVER, counts.count)) begin
      fail($sformatf("correction queue: lane 0 OUTSIDE %0d, expected %0d; %s", counts.values[0][CNT_OUTSIDE],
                     model.counter(0, CNT_OUTSIDE, NEVER, counts.count), rule));
    end
  endtask

`include "tb/xrf_bist_tests.svh"

  initial begin
    string problem;
    error_count  = 0;
    checks_armed = 1'b0;
    #2.0;
    note($sformatf("test %s seed %0d core period %0.3f ns sys phase %0.1f ns", test_name, seed, core_period_ns, sys_phase_ns));
    problem = period_problem();
    if (problem != "") begin
      fail({"bench: unsupported core period, ", problem});
      finish();
    end
    // A run may name several tests, separated by commas. Each starts from a
    // chip reset, which opens a model segment of its own, and draws its
    // traffic as it would alone; the clock phases are those of the first.
    foreach (test_names[i]) begin
      string name;
      name = test_names[i];
      if (i > 0) begin
        random = new(longint'(seed) * 1000003 + longint'(name.len()) * 7919 + longint'(name[0]));
      end
      test_record_base = records.size();
      case (name)
        "model":    test_model();
        "workload": test_workload();
        "late":     test_late();
        "bursty":   test_bursty();
        "lines":    test_lines();
        "config":   test_config();
        "tap":      test_tap();
        "errors":   test_errors();
        "resets":   test_resets();
        "retire":   test_retire();
        "slow_events":      test_slow_events();
        "long_line":        test_long_line();
        "double_cross":     test_double_cross();
        "correction_burst": test_correction_burst();
        "bist_handshake":   test_bist_handshake();
        "sweep_drift":      test_sweep_drift();
        "snapshot_cut":     test_snapshot_cut();
        default: begin
          fail($sformatf("unknown test %s", test_name));
        end
      endcase
    end
    finish();
  end

endmodule
