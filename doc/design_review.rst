==========================================
XRF spectrum accumulator: design review
==========================================

The architecture plan was broken by working concrete cases through it
before design work began, and the later changes to line control, the
encoder path and the BIST handshake were checked the same way. Each case
below failed on the plan as it stood, and the fix is now part of the
design specification or the interface specification. A case is rated high
when counts are lost or the output is wrong, and medium when a check or a
limit fails without that.

The cases, their fixes and the runs that cover them are listed below.
Bench runs are named by their ``test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A lane at 5 to 10 kcps with the 82 us dwell keeps an event in its
       reorder window until the next event arrives, 100 to 200 us later,
       after the pixel's bank has been reused. Of that lane's events, 30 to
       50% are dropped and most of the rest become corrections. A lane idle
       for over 10.5 ms also wraps the 20-bit time comparison.
     - high
     - The window also releases its oldest event once the newest encoder
       stamp is later by ``SPAN``. An event older than the sample history
       is dropped and counted in ``OLD``.
     - test=bursty
   * - 2
     - The banks are never zeroed and the last pixels never retire.
       Random SRAM contents after power-up leave in pixels 0 to 2, an
       ``rst_n`` in mid-scan leaves partial spectra for the next scan,
       after BIST every bin starts at 0x55555555, and at the end of a line
       or map the last two pixels stay in their banks.
     - high
     - A zero pass of all twelve banks (1,024 cycles) follows every core
       reset and every BIST run, and the lanes refuse and count words
       meanwhile. The line end flushes the windows and retires the
       remaining pixels. No bank is given to a pixel outside the map.
     - test=resets, test=lines, test=tap
   * - 3
     - The origin of the common timestamp is undefined. Pulse processors
       that count for 1 ms before ``rst_n`` is released put every encoder
       stamp 50,000 counts off, which places events 12 pixels away at the
       shortest dwell. An offset of 20 cycles moves the fraction by
       1.25 LSB.
     - high
     - The counter reads 0 on a stated edge after the release of
       ``rst_n``. The pulse processors and the encoder are reset from the
       same ``rst_n`` (integration notes), and ``ENC_LATENCY`` removes the
       encoder's own latency.
     - test=resets, test=config
   * - 4
     - A BIST start toggle fires again after a reset. After one BIST run,
       ``rst_n`` alone or ``jtag_trst_n`` alone makes the core see an edge
       and restart BIST while events arrive. 20,480 cycles of accesses are
       lost without a count, and the sweeps send March data.
     - high
     - The request is a level with an acknowledge. The core acts only on a
       request that it has seen low since its own reset, and only in the
       IDLE line state. The lanes refuse and count during BIST, the memory
       enables are held low around each change of the BIST enable, and a
       zero pass follows.
     - test=tap, test=resets
   * - 5
     - The buffering does not cover a long encoder interval. At the full
       rate of one event per 80 ns and a 10 us interval, an event waits up
       to 10 us for its next sample while 125 more arrive behind 16
       entries, and 87% are dropped.
     - medium
     - The design specification (section 6.2) derives the longest interval
       at the full rate from the FIFO and window depths. A FIFO overflow is
       counted and flagged in ``STATUS``.
     - test=workload at the limit, test=errors above it
   * - 6
     - A reset that ends mid-stream misframes every later word. At the
       full rate ``laneN_valid`` stays high across words, so a sys reset
       released at byte 1, 2 or 3 rotates every following word for as long
       as valid stays high.
     - high
     - A word starts only on a valid byte after a cycle with valid low.
       After a reset nothing is accepted until valid has been low, and a
       cut word is dropped and counted in ``CUT``.
     - test=resets
   * - 7
     - Falling-edge registers sit in placement-ordered chains. A segment
       that goes rising, falling, rising moves a bit two stages in one
       shift clock, so the chain is one stage shorter than its register
       count and its shift simulation fails.
     - medium
     - Falling-edge registers are stitched at the head of their chain.
       Length and balance are counted in shift stages.
     - shift simulation
   * - 8
     - At the 82 us dwell the bus has 8 cycles a pixel beyond the 8,192
       count cycles. The header and the corrections exceed them when late
       events are common, for example with all lane 0 energies in bin 0,
       which is swept first. The bus then falls further behind with each
       pixel until banks overrun and counts are lost.
     - high
     - A sweep starts only once every lane's release horizon has passed the
       crossing, so only events later than ``SPAN`` become corrections.
       The header is one word and ``out_frame`` marks each record.
       Corrections wait in a queue of 32 entries. A correction that
       finds it full is dropped and counted in ``OUTSIDE``, because a
       lane held behind a pixel record lost its events to ``OLD``
       (16 entries with holding until release 2.0).
     - test=workload, test=late, test=correction_burst
   * - 9
     - The ``jtag_tdo`` budget was eased by moving its reference edge.
       Against the rising edge a falling-edge launch leaves
       50 - 25 - 22 - 1.5 = 1.5 ns, while the output pad alone takes
       3.4 ns at 5 pF. Timing to the falling edge assumed a host edge that
       the requirements do not give.
     - medium
     - ``jtag_tdo`` is launched on the rising edge of TCK and held to 22 ns
       against the rising edge. The interface specification (section 10)
       states the deviation from IEEE 1149.1.
     - sign-off timing, test=tap
   * - 10
     - The cell limit of 62,000, twice the estimate, lets the netlist grow
       well past the estimate with no check failing. At 93,000 cells
       (2.1 mm2) the core would be (3.17 + 2.1) / 0.56 = 9.41 mm2, and the
       die area would grow by about 27%.
     - medium
     - No change to the limit, because synthesis settings alone move the
       count by half. The cell count is reported against the 31,000
       estimate at every synthesis, and the outline is locked as a
       die-area goal at RTL freeze.
     - synthesis report
   * - 11
     - Events are dropped as overruns at the shortest dwell. The release
       horizon moves in encoder steps, so the sweep of pixel k starts up
       to one encoder interval plus ``SPAN`` after its crossing and lasts
       8,194 cycles. The first events for pixel k+3 arrive one dwell after
       that crossing and find its bank still retiring.
     - high
     - An event whose bank is pending waits for it, with the lane behind
       it, instead of being dropped. The wait enters the buffer depth and
       the limit on the encoder interval (design specification, section
       6.2).
     - test=workload, test=retire
   * - 12
     - The interpolator and the rotation controller disagree on pixel
       centres when each derives them from a rounded inverse pitch of its
       own. An event near a centre is then given a pixel whose bank is not
       yet assigned or already retired.
     - high
     - Both use the same scaled ``u`` of each encoder sample, computed
       once in the encoder port. The inverse pitch is 24 bits wide, and
       its rounding is stated in the interface specification (section 5).
     - test=config, test=workload
   * - 13
     - A second BIST run returns the result of the first. ``done`` is
       still set from the first run, and the TAP reports its pass bits
       before the second run ends.
     - medium
     - A four-phase level handshake in which the acknowledge clears the
       request. Update-DR of ``BIST_RUN`` clears ``done``, and the TAP
       ends a run only at a high acknowledge that follows a low one seen
       after the request was set.
     - test=tap
   * - 14
     - The start of the next line and the return travel are undefined.
       After a line ends the stage moves back across the centres, and
       events and crossings of the return could be binned into the next
       line.
     - high
     - Lines are scanned one way only. In the ARMED state events are
       discarded and crossings ignored until a sample lies before pixel 0
       and moves forward, and until every pixel of the previous line has
       retired.
     - test=lines
   * - 15
     - An event has only one of its two pixels in the map (p = -1 or
       p = ``PIXELS`` - 1), so the statement that every event adds one
       count cannot hold.
     - medium
     - Each share is handled on its own, and a share outside the map is
       counted in ``OUTSIDE``. The statement of one count per event is
       limited to events whose two pixels both have banks.
     - test=lines

The plan of the 125 MHz speed grade (design specification, section 13)
was reviewed in the same way, against the release, the grade's limits and
its work order. The cases found are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 16
     - The testbench assumes a 10 ns core period. At 8 ns the input bus
       gives an event every 10 core cycles, against a bound of 8. Core
       edges fall 0.3 and 2.3 ns after some TCK edges, inside the BIST
       request window, and one idle TCK cycle moves the phase by only
       2 ns. ``clk_sys`` phases of 4 and 8 ns land on core edges. A bench
       locked in that state could never pass the grade.
     - high
     - The event bound is the bus's 80 ns over the core period, and the
       clock phases and the TCK edge of the BIST request are chosen from
       the period, so that no core edge falls inside a window at either
       rate. Every check at 10 ns stays as strict as before.
     - all bench runs at 10 and 8 ns on the RTL; the chip's whole
       sign-off again at 10 ns (run r17)
   * - 17
     - Shared constraints with only the clock period changed keep the
       crossing and reset bounds at 10 ns. At 8 ns a Gray-coded pointer
       may then skew by more than one core step, and ``rst_n`` no longer
       clears both synchronizer stages in one cycle. The port and clock
       limits cannot see it.
     - high
     - One core-period variable sets ``clk_core``, ``out_clk`` and every
       bound of one core period. The exception table gives them at both
       rates.
     - sign-off ``sdc``, ``exceptions`` and ``crossings`` of both
       configurations (run r16)
   * - 18
     - The metal fix is timed only at 100 MHz, but a revision-2 die is
       sorted into either grade.
     - medium
     - The fix has a second configuration with the grade's limits and
       the same frozen table and goals (``signoff/xrf_chip_eco_125.toml``).
     - its timing at 8 ns in run r16; its whole sign-off once the grade
       is closed

The starting timing of the grade (run r16) and the two releases of the
standard-cell views were read in the same way. The cases found are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 19
     - Sign-off read the platform's copy of the standard-cell views
       (revision 0.1.3), which is kinder than the kit's current views
       (0.1.4). These give input pins a capacitance range, change some
       pin capacitances and table entries and add minimum output
       capacitances. On the release 1.3 layout at 8 ns the two read
       -0.273 ns on 54 endpoints and -0.581 ns on 508.
     - high
     - Every configuration (chip, grade and both metal fixes) reads the
       kit's 0.1.4 views at all three corners, as the layout flow does.
     - the sign-off's own timing script naming the 0.1.4 files; the
       release run of all four configurations
   * - 20
     - Repair buffers sat between ``A_DOUT`` and the read-data register,
       where the read path allows nothing: 21 of the 384 ``A_DOUT`` nets
       of the release 1.3 layout (20 ``sg13g2_buf_1`` and one
       ``sg13g2_buf_4``).
     - medium
     - Every ``A_DOUT`` net is marked dont-touch before the first repair,
       and a check of the final layout fails on any cell between an
       ``A_DOUT`` pin and its register. The buffers are a deviation of
       release 1.3.
     - ``make read-capture``, which fails on the release 1.3 layout and
       on a fault case
   * - 21
     - The SRAM lead was measured from the lane's median register, while
       the registers that use it were clocked up to 1.40 ns after the
       macro (1.10 ns allowed at 8 ns), and some read-data registers
       before the median.
     - medium
     - Each SRAM has its own clock branch, aimed at its slice's
       read-data registers and the registers that launch into its write
       port, and trimmed again after repair and on the extracted layout.
       The clock report gives and checks the lead of both groups for
       each slice.
     - ``make clock-report`` at both rates, which fails on the release
       1.3 layout and on a fault case

The mends of release 3.0 (the reorder release rule, line membership by
sample tags, the held lane and the sweeps, the correction queue of 32 with
drops, and the BIST handshake) were worked through in the same way by a
reader of the requirements and the specifications alone, with a cycle
model of one lane for the sweep timing. The cases found are listed below.
Case 22 was then run in the chip simulation, which found a different cause
from the cycle model's; case 23 is read from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 22
     - At the shortest dwell with every lane at the full rate (encoder
       interval 16, ``SPAN`` 8 sys cycles), the sweeps fall behind the
       crossings at every pixel until the lane FIFOs overflow. The cycle
       model put this down to held events drained after the bank is
       freed. In simulation the records came 8,207 core cycles apart: each
       sweep waited 15 settle cycles after the one before, on top of its
       8,192 cycles, against a dwell of 8,200. Events were lost from
       pixel 15 at 10 ns and pixel 19 at 8 ns, and the same with the
       RTL of release 2.0.
     - high
     - The next sweep waits 2 cycles, for the horizon test against the new
       pixel's crossing; the 15 settle cycles stay before a skip and the
       end of a line (design specification, section 6.1). Records then
       leave back to back at the shortest dwell.
     - ``test=sweep_drift`` (32 pixels at the shortest dwell; also run
       with 150)
   * - 23
     - A late share that becomes a correction between the start of a
       sweep and the start of its pixel record could leave the queue
       ahead of that record, if the record waits for an empty queue.
     - medium
     - None needed, read from the RTL and not simulated: the header is
       pending in ``xrf_output`` from the second cycle of the sweep, and
       from then on the serializer sends no correction before the record.
       A correction of the pixel being swept needs a bin already swept;
       the first read is issued in that same cycle, and a correction of
       its bin reaches the queue three cycles later.
     - no directed test; the bench fails any correction seen before its
       pixel record
   * - 24
     - Line membership taken from the later sample of an event's pair
       would admit an event stamped between the last sample of the
       return travel and the start sample.
     - low
     - None needed: the start sample carries no in-line tag (a sample is
       tagged when the line had started before its own crossings), so
       such an event's pair is outside the line. The interface
       specification (section 6.2) states membership by both samples of
       the pair.
     - ``test=lines`` (return travel), ``test=long_line``
   * - 25
     - The claim that an event that is not late is always placed fails
       while its lane waits for a pending bank longer than its pair
       stays in the history, and encoder intervals of 2^19 sys cycles or
       more make stamps compare out of order.
     - low
     - The interface specification (sections 4.1 and 7.2) qualifies the
       claim and bounds the encoder interval and ``ENC_LATENCY`` at
       250,000 sys cycles; the design specification (section 6.4)
       derives the bound.
     - ``test=slow_events``, ``test=long_line``
   * - 26
     - The unit interfaces gave the held stamp as the lane's horizon,
       which deadlocks when one sample crosses two or more centres.
     - low
     - The unit interfaces (section 5.4) give ``lane_held``, and a held
       lane delays no sweep.
     - ``test=double_cross``
   * - 27
     - A late event behind a held event can reach the accumulator after
       its pixel has retired, and its share then counts in ``OUTSIDE``
       rather than as a correction.
     - low
     - None needed: the share is counted, and it takes an event out of
       order by at least a dwell. The argument of the interface
       specification (section 6.4) speaks only of events that are not
       late.
     - reference-model comparison in ``test=late``
   * - 28
     - A lane can wait up to 3 cycles for the other lanes' turns at the
       correction queue, so "never held by the queue" is not literal.
     - low
     - The design specification (sections 5.3 and 6.3) states the wait
       for the other lanes' turns.
     - ``test=retire`` (four lanes' corrections ready together)
   * - 29
     - The TAP may see the acknowledge between Capture-DR and Update-DR
       of ``BIST_RUN``; the Update-DR then finds no pending request and
       starts a second run, whose result ``done`` carries.
     - low
     - None needed: the pending test applies at the Update-DR edge, as
       the interface specification (section 10) states, and a host polls
       ``BIST_STATUS``.
     - ``test=bist_handshake``
   * - 30
     - ``rst_n`` during a run leaves the request pending with ``done`` at
       0, and only ``jtag_trst_n`` clears it; a host without TRST can't
       recover by a TMS reset.
     - low
     - None: the chip has ``jtag_trst_n`` (interface specification,
       section 10, gives the recovery).
     - ``test=bist_handshake``
