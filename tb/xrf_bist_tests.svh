// ---------------------------------------------------------------------------
// xrf_bist_tests.svh  BIST handshake checks at the TAP pins
// ---------------------------------------------------------------------------

  // ===========================================================================
  // BIST handshake
  // ===========================================================================

  localparam longint      BIST_RUN_CYCLES   = 13344;
  localparam longint      BIST_BOUND_CYCLES = 30000;
  localparam longint      BIST_BOUND_TCK    = 8;
  localparam logic [13:0] BIST_ALL_PASS     = 14'h3FFD;

  // Core edge n of a request, edge 1 being the first clk_core edge 2.5 ns or
  // more after the TCK edge that leaves Update-DR
  function automatic longint bist_edge(longint request_ps, longint n);
    return core_edge_from(request_ps + 2500) + (n - 1) * core_period_ps;
  endfunction

  function automatic longint bist_bound(longint request_ps);
    return request_ps + BIST_BOUND_CYCLES * core_period_ps + BIST_BOUND_TCK * TCK_PERIOD_PS;
  endfunction

  function automatic longint core_cycles(longint from_ps, longint to_ps);
    return (to_ps - from_ps) / core_period_ps;
  endfunction

  // Rising TCK edges on the generator's grid
  function automatic longint tck_rise_from(longint t);
    longint first;
    first = tck_start_ps + TCK_PERIOD_PS / 2;
    if (t <= first) begin
      return first;
    end
    return first + ((t - first + TCK_PERIOD_PS - 1) / TCK_PERIOD_PS) * TCK_PERIOD_PS;
  endfunction

  task automatic wait_until_ps(longint t);
    longint now;
    now = now_ps();
    if (t > now) begin
      #(real'(t - now) / 1000.0);
    end
  endtask

  // The generator toggles TCK on a fixed grid, and a stopped clock rises at
  // the first toggle after it is enabled again. Enabling it just before a
  // rising slot keeps every later edge where the request windows expect it.
  task automatic tck_resume();
    longint rise;
    rise = tck_rise_from(now_ps() + 10000);
    wait_until_ps(rise - 5000);
    tck_running = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // TAP sequences at set edges
  // ---------------------------------------------------------------------------

  // Update-DR of BIST_RUN with 1 at the first TCK edge at or after target
  // whose request window is clear. The IR must hold BIST_RUN, so the edge
  // that leaves Update-DR comes six edges after the start.
  task automatic bist_update_at(longint target_ps, output logic captured, output longint request_ps);
    logic [31:0] value;
    longint      planned;
    wait_until_ps(target_ps - 20 * TCK_PERIOD_PS);
    do begin
      @(posedge jtag_tck);
      planned = now_ps() + 6 * TCK_PERIOD_PS;
    end while (planned < target_ps || !request_window_clear(planned));
    tap_shift(1'b0, 1, 32'h1, value);
    captured   = value[0];
    request_ps = now_ps();
    if (request_ps != planned) begin
      fail($sformatf("bench: BIST_RUN left Update-DR at %0d ps, planned %0d ps", request_ps, planned));
    end
  endtask

  // BIST_STATUS captured at the first TCK edge at or after target. The
  // capture edge comes 13 edges after the start and 16 before the end.
  task automatic bist_status_at(longint target_ps, output logic [13:0] status, output longint capture_ps);
    wait_until_ps(target_ps - 20 * TCK_PERIOD_PS);
    do begin
      @(posedge jtag_tck);
    end while (now_ps() + 13 * TCK_PERIOD_PS < target_ps);
    bist_status(status);
    capture_ps = now_ps() - 16 * TCK_PERIOD_PS;
  endtask

  // Poll until done or the bound
  task automatic bist_poll(longint bound_ps, output logic [13:0] status, output longint capture_ps);
    status     = '0;
    capture_ps = now_ps();
    while (now_ps() + 14 * TCK_PERIOD_PS <= bound_ps) begin
      bist_status(status);
      capture_ps = now_ps() - 16 * TCK_PERIOD_PS;
      if (status[0]) begin
        break;
      end
      wait_us(5.0);
    end
  endtask

  // Request bit, shifted back as 0
  task automatic bist_request_bit(output logic request);
    logic [3:0]  captured;
    logic [31:0] value;
    tap_instruction(IR_BIST_RUN, captured);
    tap_shift(1'b0, 1, 32'h0, value);
    request = value[0];
  endtask

  // ---------------------------------------------------------------------------
  // Resets at set times
  // ---------------------------------------------------------------------------

  // jtag_trst_n low for one TCK period, longer when its release would leave
  // TCK edge 1 open
  task automatic tap_reset_at(longint assert_ps);
    longint release_time;
    wait_until_ps(assert_ps);
    jtag_trst_n = 1'b0;
    release_time = assert_ps + TCK_PERIOD_PS;
    while (tck_rise_from(release_time - 4000) <= release_time + 1000) begin
      release_time += 500;
    end
    wait_until_ps(release_time);
    jtag_trst_n = 1'b1;
    tap_state   = TAP_RESET;
  endtask

  // Clear rst_n offsets on a 0.1 ns grid
  function automatic longint reset_offset_draw(longint reference_ps, longint low_ps, longint high_ps,
                                               longint length_ps);
    longint clear [$];
    for (longint offset = low_ps; offset <= high_ps; offset += 100) begin
      if (release_margin(reference_ps + offset + length_ps) > 0) begin
        clear.push_back(offset);
      end
    end
    if (clear.size() == 0) begin
      fail("bench: no rst_n release in the offset range clears the windows of both clocks");
      return low_ps;
    end
    return clear[random.range(0, clear.size() - 1)];
  endfunction

  // Nearest clear rst_n offset
  function automatic longint reset_offset_near(longint reference_ps, longint offset_ps, longint length_ps);
    for (longint shift = 0; shift < SYS_PERIOD_PS; shift += 100) begin
      if (release_margin(reference_ps + offset_ps + shift + length_ps) > 0) begin
        return offset_ps + shift;
      end
      if (release_margin(reference_ps + offset_ps - shift + length_ps) > 0) begin
        return offset_ps - shift;
      end
    end
    fail("bench: no rst_n release near the set offset clears the windows of both clocks");
    return offset_ps;
  endfunction

  task automatic chip_reset_pulse(longint assert_ps, longint length_ps);
    wait_until_ps(assert_ps);
    chip_reset_assert();
    wait_until_ps(assert_ps + length_ps);
    chip_reset_release(1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Expected outcomes
  // ---------------------------------------------------------------------------

  // A run of its own: done no earlier than a full run after its Update-DR,
  // and within the bound, with every bank passing
  task automatic expect_own_run(longint request_ps, string what);
    logic [13:0] status;
    longint      capture_ps;
    longint      full_ps;
    full_ps = request_ps + BIST_RUN_CYCLES * core_period_ps;
    bist_poll(full_ps - 2 * TCK_PERIOD_PS, status, capture_ps);
    if (!status[0]) begin
      bist_status_at(full_ps - TCK_PERIOD_PS, status, capture_ps);
    end
    if (status[0]) begin
      fail($sformatf("%s: done read %0d core cycles after the request, before a full run of %0d, BIST_STATUS 0x%04h",
                     what, core_cycles(request_ps, capture_ps), BIST_RUN_CYCLES, status));
      return;
    end
    bist_poll(bist_bound(request_ps), status, capture_ps);
    if (!status[0]) begin
      fail($sformatf("%s: done not set within %0d core cycles plus %0d TCK periods of the request, BIST_STATUS 0x%04h",
                     what, BIST_BOUND_CYCLES, BIST_BOUND_TCK, status));
    end else if (status !== BIST_ALL_PASS) begin
      fail($sformatf("%s: BIST_STATUS 0x%04h, expected 0x%04h", what, status, BIST_ALL_PASS));
    end
  endtask

  // After rst_n near the acknowledge the TAP shows done with the run's own
  // result, or waits with done 0 and the request high until jtag_trst_n
  task automatic expect_result_kept(bit refused, string what);
    logic [13:0] first;
    logic [13:0] later;
    logic        request;
    bit          waiting;

    bist_status(first);
    note($sformatf("%s: BIST_STATUS 0x%04h", what, first));
    waiting = !first[0];
    if (first[0] && !refused && first !== BIST_ALL_PASS) begin
      fail($sformatf("%s: BIST_STATUS 0x%04h, done with a result other than the run's 0x%04h", what, first,
                     BIST_ALL_PASS));
    end
    if (first[0] && refused && first[1] !== 1'b1) begin
      fail($sformatf("%s: BIST_STATUS 0x%04h, done without refused", what, first));
    end
    if (waiting) begin
      bist_request_bit(request);
      if (request !== 1'b1) begin
        fail($sformatf("%s: done 0 with the request low, the result is lost", what));
      end
    end

    // Still so after the zero pass
    wait_us(15.0);
    bist_status(later);
    if (!waiting && later !== first) begin
      fail($sformatf("%s: BIST_STATUS changed from 0x%04h to 0x%04h", what, first, later));
    end
    if (waiting && later[0] && (refused ? later[1] !== 1'b1 : later !== BIST_ALL_PASS)) begin
      fail($sformatf("%s: BIST_STATUS 0x%04h after waiting, done with a result other than the request's", what, later));
    end

    // jtag_trst_n frees a waiting TAP
    if (waiting && !later[0]) begin
      tap_reset_pulse(1'b0);
      tap_reset();
      bist_request_bit(request);
      bist_status(later);
      if (request !== 1'b0 || later[0] !== 1'b0) begin
        fail($sformatf("%s: after jtag_trst_n the request reads %b and BIST_STATUS 0x%04h, expected both clear", what,
                       request, later));
      end
    end
    check_status_bits((1 << STATUS_BIST) | (1 << STATUS_ZEROING), 0, {what, ", no run afterwards"});
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  // A second request in a run changes nothing: the run answers it at its own
  // end. The lower limit keeps a restarted run apart from that end.
  task automatic second_request_in_run();
    logic        request;
    logic [13:0] status;
    longint      first_ps;
    longint      second_ps;
    longint      capture_ps;
    int          delay;
    string       what;

    bist_request(request, 1'b1);
    first_ps = now_ps();
    delay    = random.range(100, 13000);
    bist_update_at(first_ps + delay * core_period_ps, request, second_ps);
    what = $sformatf("second BIST request %0d core cycles into a run", core_cycles(first_ps, second_ps));
    note(what);
    if (request !== 1'b1) begin
      fail($sformatf("%s: BIST_RUN captured %b, not the pending request", what, request));
    end

    // Done at the end of the run
    bist_status_at(first_ps + BIST_RUN_CYCLES * core_period_ps - TCK_PERIOD_PS, status, capture_ps);
    if (status[0] !== 1'b0) begin
      fail($sformatf("%s: done read %0d core cycles after the first request, before the run's end", what,
                     core_cycles(first_ps, capture_ps)));
    end
    bist_status_at(bist_edge(first_ps, BIST_END) + BIST_BOUND_TCK * TCK_PERIOD_PS, status, capture_ps);
    if (status !== BIST_ALL_PASS) begin
      fail($sformatf("%s: BIST_STATUS 0x%04h %0d TCK periods after core edge %0d of the first request, expected 0x%04h",
                     what, status, BIST_BOUND_TCK, BIST_END, BIST_ALL_PASS));
    end
    if (!status[0]) begin
      bist_poll(bist_bound(second_ps), status, capture_ps);
    end
    wait_us(15.0);
    check_status_bits((1 << STATUS_BIST) | (1 << STATUS_ZEROING), 0, {what, ", no run after it"});
  endtask

  // Clear TCK edges 50 to 150 ns after core edge 13,347 of a request, while
  // the acknowledge crosses into the TCK domain
  function automatic void acknowledge_edges(longint request_ps, ref longint edges [$]);
    longint acknowledge_ps;
    edges.delete();
    acknowledge_ps = bist_edge(request_ps, BIST_END);
    for (longint rise = tck_rise_from(acknowledge_ps + 50000); rise <= acknowledge_ps + 150000;
         rise += TCK_PERIOD_PS) begin
      if (request_window_clear(rise)) begin
        edges.push_back(rise);
      end
    end
  endfunction

  // A second request while the acknowledge is on its way must not lock the
  // handshake. At 8 ns the clear TCK edges come in pairs every four periods,
  // so the first request also waits for an edge that leaves one of them in
  // that range.
  task automatic second_request_at_acknowledge();
    logic        request;
    logic [3:0]  captured;
    logic [31:0] value;
    logic [13:0] status;
    longint      first_ps;
    longint      second_ps;
    longint      capture_ps;
    longint      planned;
    longint      edges [$];
    bit          unused;
    int          idle;
    string       what;

    // First request
    tap_instruction(IR_BIST_RUN, captured);
    for (idle = 0; idle < 8; idle++) begin
      planned = now_ps() + (6 + idle) * TCK_PERIOD_PS;
      acknowledge_edges(planned, edges);
      if (bist_request_exact(planned) && edges.size() > 0) begin
        break;
      end
    end
    if (idle == 8) begin
      fail("bench: no TCK edge within eight idle cycles leaves a clear edge 50 to 150 ns after core edge 13347");
      return;
    end
    repeat (idle) tap_step(1'b0, 1'b0, unused);
    tap_shift(1'b0, 1, 32'h1, value);
    first_ps = now_ps();
    if (value[0] !== 1'b0) begin
      fail("BIST_RUN captured a request before the first run of the acknowledge case");
    end

    // Second request
    bist_update_at(edges[random.range(0, edges.size() - 1)], request, second_ps);
    what = $sformatf("second BIST request %0.1f ns after core edge %0d",
                     real'(second_ps - bist_edge(first_ps, BIST_END)) / 1000.0, BIST_END);
    note(what);
    if (request !== 1'b1) begin
      fail($sformatf("%s: BIST_RUN captured %b, not the pending request", what, request));
    end

    // Answered by the run in progress
    bist_status(status);
    if (status[0]) begin
      if (status !== BIST_ALL_PASS) begin
        fail($sformatf("%s: BIST_STATUS 0x%04h, expected 0x%04h", what, status, BIST_ALL_PASS));
      end
      wait_us(15.0);
      check_status_bits((1 << STATUS_BIST) | (1 << STATUS_ZEROING), 0, {what, ", no run after it"});
      return;
    end

    // Run of its own, or a locked handshake
    wait_us(20.0);
    check_status_bits(1 << STATUS_BIST, 1 << STATUS_BIST, {what, ", done 0 and no run in progress"});
    bist_poll(bist_bound(first_ps), status, capture_ps);
    if (!status[0]) begin
      fail($sformatf("%s: done 0 %0d core cycles plus %0d TCK periods after the first request, BIST_STATUS 0x%04h, the handshake is locked",
                     what, BIST_BOUND_CYCLES, BIST_BOUND_TCK, status));
      tap_reset_pulse(1'b0);
      tap_reset();
      wait_us(15.0);
    end else if (status !== BIST_ALL_PASS) begin
      fail($sformatf("%s: BIST_STATUS 0x%04h, expected 0x%04h", what, status, BIST_ALL_PASS));
    end else if (capture_ps < second_ps + BIST_RUN_CYCLES * core_period_ps) begin
      fail($sformatf("%s: done read %0d core cycles after it, before a full run of %0d", what,
                     core_cycles(second_ps, capture_ps), BIST_RUN_CYCLES));
    end
  endtask

  // jtag_trst_n withdraws a request, and the next request runs on its own
  task automatic request_after_tap_reset();
    logic   request;
    longint first_ps;
    longint second_ps;
    int     delay;
    string  what;

    bist_request(request, 1'b1);
    first_ps = now_ps();
    delay    = random.range(50, 12050);
    tap_reset_at(first_ps + delay * core_period_ps);
    tap_reset();
    // Request at once after Run-Test/Idle
    bist_request(request, 1'b1);
    second_ps = now_ps();
    what = $sformatf("BIST request after jtag_trst_n %0d core cycles into a run", delay);
    note(what);
    if (request !== 1'b0) begin
      fail($sformatf("%s: BIST_RUN captured a request left from before jtag_trst_n", what));
    end
    expect_own_run(second_ps, what);
  endtask

  // A run requested in IDLE acknowledges at core edge 13,347, and a request
  // refused in ARMED at core edge 3, where the core takes it
  task automatic request_for_reset(bit refused, output longint acknowledge_ps, output string kind);
    logic       request;
    logic [3:0] captured;
    longint     request_ps;
    if (refused) begin
      control_write(1'b1, 1'b0, 1'b0, 1'b0);
      tap_instruction(IR_BIST_RUN, captured);
      bist_update_at(now_ps(), request, request_ps);
      acknowledge_ps = bist_edge(request_ps, BIST_START);
      kind = $sformatf("core edge %0d of a refused BIST request", BIST_START);
    end else begin
      bist_request(request, 1'b1);
      request_ps     = now_ps();
      acknowledge_ps = bist_edge(request_ps, BIST_END);
      kind = $sformatf("core edge %0d of a BIST run", BIST_END);
    end
  endtask

  // rst_n 50 to 150 ns after the acknowledge for 80 ns, TCK running
  task automatic reset_after_acknowledge(bit refused);
    longint acknowledge_ps;
    longint offset;
    string  kind;
    string  what;

    request_for_reset(refused, acknowledge_ps, kind);
    offset = reset_offset_draw(acknowledge_ps, 50000, 150000, 80000);
    what   = $sformatf("rst_n %0.1f ns after %s", real'(offset) / 1000.0, kind);
    note(what);
    chip_reset_pulse(acknowledge_ps + offset, 80000);
    fork
      wait_zero_pass();
      begin
        wait_us(1.0);
        expect_result_kept(refused, what);
      end
    join
  endtask

  // TCK gives one edge after the acknowledge and stops, rst_n falls 250 ns
  // after the acknowledge for 100 ns, and TCK then runs again
  task automatic reset_with_tck_stopped(bit refused);
    longint acknowledge_ps;
    longint offset;
    string  kind;
    string  what;

    request_for_reset(refused, acknowledge_ps, kind);
    offset = reset_offset_near(acknowledge_ps, 250000, 100000);
    what   = $sformatf("TCK stopped, rst_n %0.1f ns after %s", real'(offset) / 1000.0, kind);
    note(what);
    wait_until_ps(acknowledge_ps);
    @(posedge jtag_tck);
    tck_running = 1'b0;
    chip_reset_pulse(acknowledge_ps + offset, 100000);
    tck_resume();
    fork
      wait_zero_pass();
      begin
        wait_us(1.0);
        expect_result_kept(refused, what);
      end
    join
  endtask

  task automatic test_bist_handshake();
    bring_up();

    // An earlier test of the same run may have restarted TCK half a period
    // off its grid
    tck_running = 1'b0;
    #60.0;
    tck_resume();

    tap_reset();
    second_request_in_run();
    second_request_at_acknowledge();
    request_after_tap_reset();
    reset_after_acknowledge(1'b0);
    reset_with_tck_stopped(1'b0);
    reset_after_acknowledge(1'b1);
    reset_with_tck_stopped(1'b1);
  endtask
