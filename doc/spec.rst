=================================================
XRF spectrum accumulator: design specification
=================================================

The chip bins X-ray fluorescence events from four detector lanes into the
spectra of map pixels while the sample stage moves. It is one flat
implementation level, ``xrf_chip``, on IHP SG13G2, with a 100 MHz core,
about 31,000 placed instances, twelve ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
SRAMs and a ring of 96 pads.

Pins, registers and output records are specified in *XRF spectrum
accumulator: ports, registers, records* (the interface specification), and
the signals between units in *XRF spectrum accumulator: unit interfaces*.
Their tables are not repeated here. This document gives the structure, the
clocking, the timing budgets, the floorplan and the test architecture.

1 Design
========

1.1 Data flow
-------------

Events enter on the west and south sides, encoder positions and the SPI and
JTAG ports on the north side, and the output stream leaves on the east
side. Each lane owns three banks, one SRAM each. Two banks accumulate the
two pixels that bracket the stage position, and the third is read out and
cleared into the 16-bit output stream while late events for its pixel are
still arriving.

1.2 Lanes
---------

Each of the four lanes is a chain of four units with valid and ready
between them.

* The capture unit (``xrf_lane_capture``) frames the bytes of
  ``laneN_data`` into 32-bit event words in the sys domain and writes them
  into an 8-entry clock-crossing FIFO (``xrf_async_fifo``) whose read side
  is in the core domain. There is no back-pressure to the pulse processor,
  so a word that finds the FIFO full is dropped and counted.
* The reorder window (``xrf_reorder``) holds up to 4 events in timestamp
  order. It releases the oldest when it is full, when the newest encoder
  stamp is later than that event by ``SPAN``, when the second-newest stamp
  of the interpolator's history is later than it, or on a flush. The third
  rule keeps an event's pair in the history whatever ``SPAN`` is. It
  reports the lane's release horizon. The depth is a parameter that the architecture
  allows from 4 to 16. It is set to 4, the value nearest the size estimate
  of 31,000 instances, after the first synthesis gave 89,096 cells at a
  depth of 8.
* The interpolator (``xrf_interpolator``) keeps the last 4 encoder samples,
  finds the pair that brackets each event and computes the pixel index,
  the 8-bit fraction and the bin. It holds an event until a later sample
  exists. Each sample carries a line tag and the line parity from the
  rotation controller, and the event takes those of its pair's later
  sample.
* The accumulator (``xrf_accumulator``) splits each event into its two
  shares, drops both shares of an event whose tag lies outside the running
  line, looks up the bank of each pixel in the bank table, and passes
  each share to one of three bank slices (``xrf_bank_slice``). A slice
  sits under the pins of its SRAM and performs the read, add and write of
  its bank, the sweep reads and the BIST compare.

1.3 Rotation and output
-----------------------

The rotation controller (``xrf_rotation``) runs the line states, detects
the crossing of each pixel centre from the encoder samples, keeps the bank
table and drives the sweeps. A retiring pixel is swept once every lane's
release horizon has passed its crossing time, so that every event stamped
before the crossing has reached the banks first. A lane that holds an
event for a pending bank delays no sweep, because that event and every
event behind it that is not late lie at least two pixels above the pixel
swept next (interface specification, section 6.4). The protocol model of
the accumulation checks, for a line of 4 pixels in which one encoder
sample may cross two or three centres, that sweeps which pass over a held
lane lose and double-count no unit, and that a correction dropped at a
full queue is counted; with the held event's stamp taken as the lane's
horizon it finds the deadlock. The controller tags
each sample with the line it belongs to and toggles a line parity at each
line start, so that line membership needs no comparison of stamps. The
sweep reads lane 0's
bank from bin 0 to bin 1,023 and then lanes 1, 2 and 3, one word every
second cycle, and writes each word back as zero.

The output unit (``xrf_output``) sends each pixel record and the
correction records that follow it. It holds the correction queue, the
registers that drive the output pads, the forwarded clock and the scan-out
multiplexers.

1.4 Encoder port and SPI
------------------------

The encoder port (``xrf_encoder``) frames encoder words in the sys domain,
stamps each with the chip's 20-bit timestamp less ``ENC_LATENCY``, and
passes it through a clock-crossing FIFO to the core. There it computes the
pixel coordinate ``u`` and the reciprocal ``R`` of each interval once, and
the same values serve the crossings and the interpolation. A serial divider
that produces one quotient bit per core cycle finishes its 24 bits within
the 32 core cycles that separate two encoder words at their shortest
spacing of 16 sys cycles.

The SPI target (``xrf_spi``) is oversampled by ``clk_sys``. It holds the
register file, copies the configuration into the core's shadow registers
by a request and acknowledge handshake, and copies the core counters back
on a snapshot.

1.5 TAP and BIST
----------------

The TAP (``xrf_tap``) is an IEEE 1149.1 controller with a 4-bit
instruction register, IDCODE, BYPASS, ``BIST_RUN`` and ``BIST_STATUS``. It
has no boundary-scan register. The BIST controller (``xrf_bist``) runs the
zero pass after every core reset and every March run, and the March C-
test of all twelve banks in parallel on request from the TAP.

2 Clocks and modes
==================

2.1 Clocks
----------

Three clocks enter through input pads and one leaves through an output
pad. ``clk_sys`` and ``jtag_tck`` are asynchronous to ``clk_core`` and to
each other. The clocks of the constraints are listed below.

==============  ============================  ======  ===============  ================================
Clock           Source                        Period  Modes            Logic
==============  ============================  ======  ===============  ================================
``clk_core``    port ``clk_core`` (north)     10 ns   func, bist       lanes after the FIFOs, rotation,
                                                                       output, BIST
``clk_sys``     port ``clk_sys`` (west)       20 ns   func, bist       lane and encoder capture, SPI,
                                                                       register file, timestamp counter
``jtag_tck``    port ``jtag_tck`` (north)     50 ns   func, bist       TAP
``out_clk``     port ``out_clk``, generated   10 ns   func, bist       reference of the output bus
                from ``clk_core``
``clk_scan``    port ``clk_core``             40 ns   shift, capture   every register
==============  ============================  ======  ===============  ================================

The setup uncertainty is 3% of each period (0.3 ns on ``clk_core`` and
``out_clk``, 0.6 ns on ``clk_sys``, 1.5 ns on ``jtag_tck``, 1.2 ns on
``clk_scan``), and the hold uncertainty is 0.05 ns on every clock. Timing
is checked with 5% on-chip variation.

2.2 Modes
---------

Four modes are constrained and closed. Each is set by case analysis on the
test pins and on the registered BIST enable that drives ``A_BIST_EN`` and
``B_BIST_EN`` of every SRAM. The modes are listed below.

============  ===============  =============  ===========  ==========================================
Mode          ``test_mode``    ``scan_en``    BIST enable  Use
============  ===============  =============  ===========  ==========================================
``func``      0                0              0            normal operation
``bist``      0                0              1            March C- and zero pass at 100 MHz
``shift``     1                1              0            scan shift at 25 MHz
``capture``   1                0              0            scan capture at 25 MHz
============  ===============  =============  ===========  ==========================================

In ``func`` and ``bist`` the three input clocks are unrelated, and every
path between two of them is a crossing bounded by a maximum delay with its
hold check dropped (section 11). ``out_clk`` is generated on its port from
``clk_core``, and the output bus is timed against it.

2.3 Test clock multiplexers
---------------------------

With ``test_mode`` high, a clock multiplexer at the root of the sys tree
(``u_clk_sys_mux``) and one at the root of the TCK tree select the
``clk_core`` pad, so that the tester drives one clock and every register is
on ``clk_scan``. Both are ``xrf_clock_mux`` instances. The sys
multiplexer sits at the inner edge of the west column next to the
``clk_sys`` pad, and the TCK multiplexer in the north strip near the
``jtag_tck`` pad. Case analysis on ``test_mode`` selects one
input of each multiplexer in every mode, so no register ever sees two
clocks in one mode. The three trees stay separate in test mode, and their
insertion delays differ. Scan chains that pass from one tree to another do
so through a lockup latch (section 9.1).

Clock gates (``xrf_clock_gate``) take ``test_mode`` on their test enable
and are open in ``shift`` and ``capture``.

2.4 Clock tree
--------------

``clk_core`` is distributed by a trunk that follows the floorplan. The
core is divided into zones by the north strip and the four lane stripes
across, and by the west column and the three bank columns along. Every
sink of the pad's net is moved to a tap buffer at the centre of its zone.
A root buffer under the ``clk_core`` pad drives the north strip and lane
0's stripe, and each lane's stripe buffer drives the next stripe down, so
the spine runs through the bank gaps. In each stripe a stripe buffer drives
two arm buffers, and each arm drives the taps of two columns. The tree
builder then builds the local tree below each tap. Every tap whose
registers are clocked earlier than those of the latest tap is padded with
delay cells until all taps lie within 0.05 ns. The five clock gates are fed
from their stripe buffer and padded in the same way, because their
registers lie a gate and a local tree below it. ``clk_sys`` gets the same
trunk from its test clock multiplexer. The TCK tree (65 registers at
20 MHz) is left to the tree builder.

Each SRAM's clock branch hangs from the net of the trunk or of a local
tree where its lead over the slice registers that use it first reaches
1.00 ns, and delay cells and the size of the branch buffer take back any
lead above that (section 13.5). The aim lies above the 0.8 ns of section
5.5 because each 0.1 ns of lead spares hold buffers on the 56 functional
inputs of every macro, and it is the centre of the 8 ns window of
section 13.4.

In the test modes the sys registers are clocked from the ``clk_core``
root through their multiplexer, a path about 0.47 ns longer than the core
spine at the slow corner. Delay cells ahead of the core spine, below the
root that feeds the multiplexers, are added until the sys registers end
no later than the core registers there, aiming at a lead of 0.15 ns in
steps of the smallest delay cell (about 0.14 ns). The direct paths from core counters and
read pointers into sys registers then need no hold buffers in ``shift`` and
``capture``, and the functional ``clk_sys`` is not changed. The TCK
multiplexer takes the edge behind the same delay cells through a branch
buffer of its own. The TAP's registers then stay near the mean arrival of
``clk_scan`` at the tester pins, and the spine net keeps its two stripe
loads, so that no repair buffer splits it.

The tree is built to the two targets below, at the slow corner on the
extracted final layout. Register skew is the latest minus the earliest
arrival at flip-flop clock pins of one clock. Clock gate inputs and
lockup latches are not counted. The SRAM lead of a lane is the median
arrival at its slice registers minus the latest arrival at its twelve SRAM
clock pins, and section 13.4 adds the lead of each slice at the registers
that use it.

=============================  ===========  =========================================
Figure                         Target       Reason
=============================  ===========  =========================================
``clk_core``, ``clk_sys``      0.30 ns      3% of the core period, the share that
register skew                  at most      the setup uncertainty gives to jitter
SRAM lead, each lane           0.60 to      1.03 + 0.05 - 0.60 = 0.48 ns of SRAM
                               1.10 ns      input hold is left for CLK to Q and wire
                                            (0.33 ns and more); 1.10 ns takes 0.3 ns
                                            from the same-bin loop (section 5.6)
=============================  ===========  =========================================

Skew is spent from every setup path like uncertainty, so the target keeps
the tree to the same share of the period as the jitter allowance. The clock
report (``make clock-report``) measures both targets and also gives, for
each tree in the ``func`` and ``shift`` modes at both corners, the
insertion delay and the worst launch-to-capture skew on timed paths. The
latter includes the SRAM lead wherever a path ends at an SRAM pin.

3 Resets
========

3.1 Reset lengths
-----------------

``rst_n`` asserts asynchronously in the core and sys domains and is
released through a two-stage reset synchronizer in each (``u_rst_core``,
``u_rst_sys``). ``jtag_trst_n`` resets the TAP alone, through its own
synchronizer on the TCK tree. The release of each reset tree comes from a
synchronizer register in its own domain, so the recovery check of sign-off
timing keeps the tree's delay within one period of that domain. The same
tree carries the asynchronous assertion.

The minimum low times of the interface specification (section 3) and the
reason for each are listed below.

=================  ===============  ========================================================
Reset              Minimum          Reason
=================  ===============  ========================================================
``rst_n``          80 ns, 4 sys     The assertion reaches every register of both trees
                   cycles, both     within one period of its domain. With the clocks
                   clocks running   running, every clock gate's latch passes the reset value
                                    of its enable during a low clock phase, so that no gated
                                    clock pulses with a stale enable when the reset ends.
                                    Four sys cycles cover one sys period for the assertion,
                                    one full low phase of ``clk_sys`` and of ``clk_core``,
                                    and leave two sys cycles of margin.
``jtag_trst_n``    50 ns, 1 TCK     The assertion reaches every TAP register within one TCK
                   period, TCK may  period. No TCK edge is needed during the reset, because
                   be stopped       the TAP has no clock gate and its synchronizer asserts
                                    asynchronously. The release takes effect at the second
                                    rising TCK edge after ``jtag_trst_n`` rises.
=================  ===============  ========================================================

3.2 Reset of one domain
-----------------------

``rst_n`` reaches the core and sys domains together, but they leave reset at
different times, two ``clk_core`` edges and two ``clk_sys`` edges after the
pin rises. The following holds for each part of the chip when its own
reset is active and the others are not.

* While the sys domain is in reset, the capture units, the encoder port
  and the SPI target accept nothing. A partly framed word is lost, and
  framing restarts only after ``valid`` has been seen low.
* While the core is in reset, or is zeroing the banks after it, the
  capture units refuse complete words and count them in ``REFUSED`` once
  their counters are out of reset. The refuse register and its
  synchronizer reset to 1, so no word is accepted into a FIFO that the
  core does not read.
* The clock-crossing FIFOs are reset from both sides by the same
  ``rst_n``. A pointer that leaves reset first sees the other side's
  pointer at its reset value, so the FIFO reads as empty until both sides
  run.
* ``jtag_trst_n`` alone clears the TAP, the BIST request and the TAP's copy
  of the result. The core takes a request that falls during a run as
  withdrawn: it leaves the March test at once, runs the zero pass and
  returns to IDLE with the acknowledge low and no result. An acknowledge
  that is already high falls when the core sees the request low.
* ``rst_n`` alone leaves the TAP as it is. A BIST run in progress ends
  without a result, the banks are zeroed again, and the acknowledge falls.
  The result registers (``bist_pass``, ``bist_refused``) are loaded only at
  the edge that raises the acknowledge and are reset only in test mode,
  through a test multiplexer, so that the scan chains hold zeros after
  reset. A copy that the TAP takes once its synchronizer has seen the
  acknowledge is therefore the result of that run, even when ``rst_n`` has
  cleared the acknowledge since.
* The request synchronizer resets high, and the core waits for the request
  to be seen low, in any state, before it accepts another. A request that
  stays high from before the reset is never served, and the host clears
  it with ``jtag_trst_n``. A request raised after the core has left reset,
  during the zero pass included, is served when the zero pass ends.

The TAP ends a run only at a high acknowledge that follows a low one seen
after the request was set, so a second run cannot take the result of the
first. An Update-DR of ``BIST_RUN`` while the request is pending leaves
that state unchanged, so a second request can neither stop the handshake
nor start a run of its own. Between two requests the request stays low for
at least one TCK period (50 ns), which the core's synchronizer always sees
at both core rates.

3.3 Resets in test mode
-----------------------

With ``test_mode`` high the reset synchronizers are bypassed, and
``rst_n`` acts directly on every register of the core, sys and TCK
domains, so that the tester controls every reset.

4 Timestamp origin
==================

The timestamp counter is a 20-bit counter in the encoder port on
``clk_sys``. Its reset value is chosen so that it reads 0 on the third
rising edge of ``clk_sys`` after ``rst_n`` rises, counting the edge at
which the synchronized reset is released as the first. The pulse
processors and the encoder are reset from the same ``rst_n`` and follow
the same rule, so that the three share one time origin.

An encoder word is stamped on the edge that captures its fourth byte, less
``ENC_LATENCY``. This removes the encoder's own latency and its four-byte
transfer, so the stamp names the cycle in which the encoder latched the
position. A fixed offset between the stamps of events and samples moves
every event along the scan. At the shortest dwell of 8,200 core cycles
(4,100 sys cycles), an offset of 16 sys cycles moves the fraction by
256 x 16 / 4,100 = 1 LSB.

5 Pipeline and timing budgets
=============================

5.1 Figures from the kit
------------------------

The budgets below use figures read from the kit's Liberty views. Unless a
row says otherwise, they are from the slow views (stdcell and SRAM
slow_1p08V_125C, IO slow_1p08V_3p0V_125C), at an input slew of 0.1 ns and
a load of 23 fF. Fast figures are from the stdcell view fast_1p32V_m40C and
the SRAM view fast_1p32V_m55C. The figures are listed below.

====================================  ============  ============================================
Cell and arc                          Value         Condition
====================================  ============  ============================================
``sg13g2_sdfrbp_1`` CLK to Q          0.43 ns       slow
``sg13g2_sdfrbp_1`` CLK to Q          0.33 ns       slow, 5 fF
``sg13g2_sdfrbp_1`` CLK to Q          0.15 ns       fast, 5 fF
``sg13g2_sdfrbp_1`` setup of D        0.35 ns       slow
``sg13g2_xor2_1`` A to X              0.33 ns       slow
``sg13g2_a21o_1`` A1 to X             0.28 ns       slow
``sg13g2_mux2_1`` A0 to X             0.30 ns       slow
``sg13g2_buf_4`` A to X               0.22 ns       slow, 50 fF
``sg13g2_buf_4`` A to X               0.11 ns       fast, 50 fF
SRAM ``A_CLK`` to ``A_DOUT``          7.45 ns       slow, clock slew 0.06 ns, 5 fF (estimate)
SRAM ``A_CLK`` to ``A_DOUT``          2.73 ns       fast, same conditions (estimate)
SRAM ``B_DIN`` hold                   1.03 ns       slow, smallest slews of the table (estimate)
SRAM ``B_DIN`` hold                   0.40 ns       fast, smallest slews of the table (estimate)
SRAM ``B_DIN`` setup                  -0.34 ns      slow, largest value of the table (estimate)
``sg13g2_IOPadIn`` pad to p2c         0.13 ns       slow, rising, 24 fF
``sg13g2_IOPadIn`` pad to p2c         0.76 ns       slow, falling, pad slew 0.36 ns, 24 fF
``sg13g2_IOPadOut16mA`` c2p to pad    3.40 ns       slow, rising, 5 pF, transition 2.08 ns
``sg13g2_IOPadOut16mA`` c2p to pad    3.25 ns       slow, falling, 5 pF
``sg13g2_IOPadOut4mA`` c2p to pad     5.31 ns       slow, rising, 5 pF, transition 7.22 ns
====================================  ============  ============================================

The kit has no full-adder cell, so an adder bit is built from
``sg13g2_xor2_1`` and ``sg13g2_a21o_1``. A 32-bit prefix adder is one
xor2 for the propagate terms, five a21o carry levels and one xor2 for the
sum, 0.33 + 5 x 0.28 + 0.33 = 2.1 ns of cells, or about 3 ns with fanout
and wires. The pad slew of 0.36 ns is that of ``sg13g2_buf_4``, the
driving cell of every input in the constraints, into the pad's 0.22 pF.

The SRAM figures come from the macro's Liberty tables, which are a model of
the macro and not an extraction of its layout. Every figure that rests on
them is an estimate.

5.2 Logic depth
---------------

A register-to-register path in the core has
10 - 0.3 - 0.43 - 0.35 = 8.92 ns for logic and wire after uncertainty,
CLK to Q and setup. At about 0.35 ns per gate level with fanout and wire,
this is about 25 levels. A 32-bit add takes about 3 ns of them, and a
24 x 24 multiply is split over two or three stages. The interpolator's two
products, the offset (20 bits) times ``R`` (24 bits) and ``du`` (32 bits)
times the weight (16 bits), are split in this way, and so is the encoder
port's product of the 33-bit position difference and ``INV_PITCH``.

5.3 Accumulator pipeline
------------------------

Edges are counted from the edge that registers an event at the output of
the interpolator. The stages of one share are listed below.

====  ===============  ====================================================================
Edge  Stage            Work
====  ===============  ====================================================================
0     interpolator     ``ip_p``, ``ip_f``, ``ip_bin`` and ``ip_t`` registered
1     share split      weights 256 - f and f, banks p mod 3 and (p+1) mod 3, and the
                       action of each share from the bank table
2     address          swept-bin decision, forward compares, ``A_ADDR``, ``A_MEN`` and
                       ``A_REN`` registered for the SRAM pins
3     read             SRAM read clocked
4     read data        ``A_DOUT`` captured in the read-data register, then forward
                       multiplexer, add and write-data multiplexer to ``B_DIN``
5     write            SRAM write clocked
====  ===============  ====================================================================

A sweep read takes the address stage of its slice for one cycle, which can
delay an update once. An event that is not held for a pending bank, or
for the other lanes' turns at the correction queue, therefore reaches its
bank's write within 6 cycles
of leaving the interpolator. The two shares of an event go to different
banks and proceed side by side.

An update reads at one edge and writes two edges later. Its read sees
neither the write clocked at the same edge, which gives undefined data
because the macro has no conflict handling, nor the write clocked one edge
later. Two forward registers therefore hold the last two writes of the
slice, and the sweep uses the same forwarding.

5.4 SRAM read path
------------------

``A_DOUT`` goes straight into the slice's read-data register, which is
placed at the macro's pins. The budget of this path is shown below.

================================================  ===========
Item                                              Time
================================================  ===========
SRAM clock to ``A_DOUT`` (estimate)               7.45 ns
with 5% on-chip variation                         7.82 ns
setup uncertainty                                 0.30 ns
setup of the read-data register                   0.35 ns
left of 10 ns for wire and clock skew             1.53 ns
left with the SRAM clock 0.8 ns early (5.5)       2.33 ns
================================================  ===========

Nothing may be placed between ``A_DOUT`` and the read-data register.

5.5 SRAM input hold and the early SRAM clock
--------------------------------------------

The SRAM input hold is 1.03 ns at the slow corner and 0.40 ns at the fast
corner (estimates). If the SRAM clock pins and the lane registers that
drive them had the same insertion delay, a launch of
0.33 ns (slow) or 0.15 ns (fast) CLK to Q would miss the hold, with the
0.05 ns uncertainty, by 0.75 ns and 0.30 ns. Each macro has about 56
functional inputs driven by lane registers (address and enables of both
ports and the 32 data bits of port B), 672 in all, and as many again on
the BIST ports. At least one ``sg13g2_dlygate4sd3_1`` (16.3 um2) on each
would take 672 x 16.3 um2 = 0.011 mm2 before the BIST ports, a fifth of
the hold-buffer allowance of 8% of 0.7 mm2.

The clock tree therefore reaches the SRAM clock pins about 0.8 ns before
the lane registers. The advance is made of clock buffers, so it scales with
their delay to about 0.8 x 0.11 / 0.22 = 0.4 ns at the fast corner. The
hold checks then need 1.03 + 0.05 - 0.8 = 0.28 ns (slow) and
0.40 + 0.05 - 0.4 = 0.05 ns (fast), both below the launch CLK to Q. The
same advance gives the read path 0.8 ns more (5.4), and it takes 0.8 ns from
the paths into the SRAM inputs, whose setup times are negative.

5.6 Same-bin loop
-----------------

Updates of one bin in consecutive cycles are both counted, so the path
from a forward register or the read-data register through the forward
multiplexer, the 32-bit add and the write-data multiplexer to ``B_DIN``
is one cycle. Its budget is 10 - 0.8 - 0.3 = 8.9 ns after the SRAM clock
advance and the uncertainty, and 8.47 ns after CLK to Q. The setup of
``B_DIN`` is negative and is not counted. The logic is two multiplexer
levels (0.6 ns), the add (about 3 ns) and the write-data multiplexer
(0.3 ns), about 3.9 ns. The slice lies under its own bank, so the wires
stay below 700 um and the loop keeps about 4.5 ns for wire and on-chip
variation. The bank-select decision and the bin compares are made one
stage earlier and arrive registered.

5.7 Port budgets
----------------

The output pads are ``sg13g2_IOPadOut16mA``. At the 5 pF board load the
4 mA pad has a transition of 7.22 ns at the slow corner, longer than the
5 ns half period of ``out_clk``, so it cannot carry the output bus. The
slow views give every output pad type a ``max_capacitance`` below 5 pF
(0.66 pF for 4 mA, 2.10 pF for 16 mA, 2.63 pF for 30 mA). The delay
tables of the 16 mA pad extend to 15 pF, and the figures here are read
inside them.

The budgets of the functional ports in ``func`` and ``bist`` are listed
below. "Left" is the time that remains for the clock insertion delay and
the wires after the figures of section 5.1.

==================================  =====================  ==========================================
Port                                Budget                 Check
==================================  =====================  ==========================================
lane, encoder and SPI inputs        9 ns max, 2 ns min     setup 20 - 9 - 0.6 - 0.76 - 0.35 = 9.29 ns
                                    of 20 ns               left. Hold holds while the sys tree's
                                                           insertion delay after its pad stays
                                                           below about 2 ns at the fast corner,
                                                           so the capture registers sit next to
                                                           their pads.
``spi_miso``                        10 ns of 20 ns         20 - 10 - 0.6 = 9.4 ns for the clock pad
                                                           (0.13), CLK to Q (0.43) and the output
                                                           pad (3.40), 5.44 ns left
``out_data``, ``out_valid``,        4 ns to ``out_clk``    10 - 4 - 0.3 = 5.7 ns for CLK to Q (0.43),
``out_frame``                                              the rise and fall difference of the pads
                                                           (0.15) and 5% of both pad paths (0.34),
                                                           4.78 ns left for skew between the output
                                                           registers and the forwarded clock
``jtag_tms``, ``jtag_tdi``          20 ns max, 0 ns min    setup 50 - 20 - 1.5 = 28.5 ns. Hold at
                                    of 50 ns               0 ns needs delay cells on these two
                                                           inputs if the TCK tree is slower than
                                                           the input pad.
``jtag_tdo``                        22 ns of 50 ns,        50 - 22 - 1.5 = 26.5 ns for the clock pad,
                                    rising edge            CLK to Q and the output pad (3.40)
==================================  =====================  ==========================================

``out_clk`` leaves through the same pad type as the bus, from the clock
tree level of the output registers, so the two pad delays cancel except
for their rise and fall difference. The output registers sit next to the
east pads.

5.8 Launch edge of ``jtag_tdo``
-------------------------------

``jtag_tdo`` is launched on the rising edge of TCK, half a cycle ahead of
the falling edge of IEEE 1149.1. A falling-edge launch would leave
50 - 25 - 22 - 1.5 = 1.5 ns for the clock pad, the tree, CLK to Q and the
output pad. The output pad alone takes 3.40 ns at 5 pF, so that launch
cannot meet the 22 ns budget. The host samples ``jtag_tdo`` at the next
rising edge of TCK.

5.9 Test-mode port budgets
--------------------------

The requirements give no port timing for scan test. The budgets below are
the project's own proposal to the tester, for ``shift`` and ``capture`` at
25 MHz (40 ns). Inputs change at 10 ns after the rising edge of
``clk_core`` and outputs are strobed 10 ns before the next.

=========================================  ====================  ========================================
Ports                                      Budget                Check
=========================================  ====================  ========================================
scan-in (``lane0_data[1:0]`` to            10 ns max, 2 ns min   setup 40 - 10 - 1.2 = 28.8 ns for the
``lane3_data[1:0]``), ``scan_en``,                               pad (0.76), wire and setup (0.35)
every other input
scan-out (``out_data[7:0]``), every other  10 ns max, 0 ns min   40 - 10 - 1.2 = 28.8 ns for the clock
output                                                           pad, the tree, CLK to Q (0.43), the
                                                                 scan-out multiplexer (0.30) and the
                                                                 output pad (3.40)
``test_mode``                              static                case analysis, 1 in both modes
=========================================  ====================  ========================================

``scan_en`` reaches every register through a buffer tree, which the
28.8 ns budget covers.

6 Throughput limits
===================

6.1 Shortest dwell
------------------

A pixel record is 8,194 cycles on the output bus (one header word and
4,096 count words, two cycles each), and its sweep goes no faster. The
shortest dwell of 82 us is 8,200 core cycles, so 6 cycles a pixel are
left for correction records.

Sweeps therefore follow each other with a gap of only a few cycles: the
next sweep can start 2 cycles after the previous one ends, and records
then leave back to back, 8,194 cycles apart. The 15 cycles that let
shares past the bank lookup become corrections or drops are kept only
before a skipped pixel and at the end of a line. If every sweep waited
them, the sweeps would be 8,207 cycles apart, 7 more than the shortest
dwell; the sweeps would fall behind by 7 cycles a pixel, and at the full
input rate the lane FIFOs would overflow after about 15 pixels
(``test=sweep_drift`` shows this on the RTL of that rule).

6.2 Longest encoder interval at the full input rate
---------------------------------------------------

At the full input rate a lane receives one event every 80 ns. Its FIFO and
window hold 8 + 4 = 12 events, which is 12 x 80 = 960 ns of traffic. An
event waits for an encoder sample later than itself, and a share for a
pixel whose bank is still retiring waits with the lane behind it. The
wait is derived as follows, for an encoder interval ``I``, a path latency
``L`` from a sample's stamp to its arrival at the lanes, and a delay ``P``
from that arrival to the start of the sweep that it releases.

* Pixel k starts to retire at the crossing of centre k+1, at time X.
* Its sweep starts when every lane's horizon passes X (or the lane holds
  an event for a pending bank), which needs a sample stamped at
  X + ``SPAN`` or later. That sample is stamped at most
  X + ``SPAN`` + ``I`` and reaches the lanes ``L`` later, so the sweep
  starts by X + ``SPAN`` + ``I`` + ``L`` + ``P``.
* The sweep takes S = 8,194 cycles. Bank k mod 3 is free by
  X + ``SPAN`` + ``I`` + ``L`` + ``P`` + S.
* Pixel k+3 is assigned that bank at the crossing of centre k+2, at
  X + D for a dwell D, and its first share has a stamp at X + D or later.

The lane behind that share fills from the share's arrival until the bank
is free, for at most ``SPAN`` + ``I`` + ``L`` + ``P`` + S - D. Without a
pending bank it fills for at most ``I`` + ``L`` while the share waits for
its sample. No event is lost when

   ``I`` + ``L`` + max(0, ``SPAN`` + ``P`` + S - D) <= 960 ns.

The interval appears once, because the wait for the sample lies inside
the wait for the bank. At the shortest dwell, S - D is -6 cycles (-60 ns),
and the condition becomes ``I`` + ``L`` + ``SPAN`` + ``P`` <= 1,020 ns
when ``SPAN`` + ``P`` exceeds 60 ns. At dwells longer than S + ``SPAN`` +
``P`` there is no bank wait, and the longest interval is 960 ns - ``L``.

``L`` is ``ENC_LATENCY`` plus the chip's encoder path, budgeted at
35 core cycles (350 ns). This is about 5 cycles for the FIFO crossing,
3 for the scaling product, 25 for the reciprocal and 2 for the crossings.
``P`` is 10 core cycles (100 ns) of horizon and sweep start, from the
sample's arrival at the lanes to the first sweep read. Measured at the
pins, the time from the ``clk_sys`` edge that completes the sample stamped
``SPAN`` or more after a crossing to the first half-word of that pixel's
record is 50 to 51 core cycles at both rates, when no earlier record or
correction delays it, that sample crosses no centre itself and it
releases no event stamped before the crossing. Each centre that it
crosses adds about 2 core cycles (52 to 56 were measured for one to
three). An event stamped before the crossing that only that sample
releases from the window adds about 10 core cycles (60 to 61 were
measured), since the lane adds it to the pixel before the sweep starts;
``P`` leaves it out, because at the full input rate, on which the bound
rests, the full window has released such events before the sample
arrives. With an encoder
whose own latency and transfer take 4 sys cycles (80 ns), ``L`` is 430 ns
and the longest interval at long dwells is 530 ns (26 sys cycles). The reset value of
``SPAN`` (64 sys cycles, 1,280 ns) fills the whole buffer alone, so the
host lowers ``SPAN`` for full-rate traffic at the shortest dwell or
lengthens the dwell. A FIFO overflow is counted in ``OVERFLOW`` and flagged
in ``STATUS.overflow``, and ``ENC_INTERVAL`` with ``enc_gap`` detects an
encoder that falls behind.

6.3 Corrections at the shortest dwell
-------------------------------------

A correction record is two words, 4 cycles on the bus. With 6 spare cycles
a pixel at the shortest dwell, one correction record a pixel is sustained.
Bursts wait in the queue of 32 entries. The queue drains only between
pixel records, and a record takes 8,194 cycles, so a lane that waited for
a full queue would wait that long while its sample history moved on and
the events behind it became ``OLD``. A correction that finds the queue
full is therefore dropped and counted in ``OUTSIDE``, and no lane waits for
the queue beyond the other lanes' turns. The 32 entries take a burst of 32
late shares in one record. Each record that
waits delays the next pixel record by 4 cycles, and a full queue of 128
cycles is worked off at 6 cycles a pixel, in 22 pixels, when no further
corrections arrive. A delayed record also delays the release of the bank
it sweeps, which lengthens the bank wait of section 6.2 by the same
amount, up to 1.28 us at 10 ns after a full queue, more than the 960 ns
that a lane's FIFO and window hold at the full input rate; a FIFO that
overflows then counts in ``OVERFLOW``. Corrections only come from events
that arrive later than ``SPAN`` behind the encoder, so in normal operation
there are none.

6.4 Range of stamps
-------------------

Stamps are 20 bits and compare in order only within 2^19 sys cycles
(interface specification, section 1). Line membership uses the sample
tags, so a line may last any time. The comparisons that remain are
bounded by the encoder interval ``I`` and ``ENC_LATENCY``:

* an event waits for its later sample at most ``I`` + ``ENC_LATENCY`` + 18
  sys cycles after its stamp;
* a lane's horizon can lie up to 2 x ``I`` + 8,200 sys cycles past the
  crossing time that a sweep compares it with;
* the history of 4 samples spans 3 x ``I``, which the unsigned ages of the
  bracket search hold below 2^20.

With ``I`` and ``ENC_LATENCY`` at most 250,000 sys cycles (5 ms), the
first two are at most 500,018 and 508,200, both below 2^19 = 524,288, and
the third is 750,000, below 2^20. The interface specification (section
4.1) gives these limits.

7 Floorplan
===========

7.1 Die and core
----------------

The core is square at 56% utilization, counting standard cells and macros
over the core area. The twelve macros are 685.49 x 385.37 um each,
3.17 mm2 in all. With about 0.7 mm2 of cells after repair, the core area is
(3.17 + 0.7) / 0.56 = 6.91 mm2, about 2,630 um a side, rounded to
2,640 um. The die is about 3,360 um a side. The 360 um on each side of the
core hold the 180 um pad ring, the bond pads and the seal ring. The core
size is to be fixed at RTL freeze from the measured cell area.

7.2 Regions
-----------

The floorplan follows the data flow from the west and south inputs to the
east output. The regions are listed below, from north to south.

======================  ===============  ================================================================
Region                  Size (um)        Contents
======================  ===============  ================================================================
North strip             2,640 x 300      encoder port, SPI, TAP, BIST controller, clock roots and
                                         multiplexers, reset synchronizers, near their north pads
Lane stripes 0 to 3     2,137 x 585      three banks of the lane in a row, orientation R0, 40 um
                        each             apart, over a 200 um logic channel with the lane's units and
                                         bank slices. Lane 0 is at the top.
West column             150 wide         capture of lanes 0 and 1 next to their pads, north-south
                                         routes
East column             350 wide         rotation controller, output unit, output registers next to
                                         the east pads
======================  ===============  ================================================================

Three banks and two gaps are 3 x 685.49 + 2 x 40 = 2,136.5 um wide, and a
bank over its channel is 385.37 + 200 = 585.4 um high. Four stripes and the
north strip fill 4 x 585 + 300 = 2,640 um, and the west column, a stripe
and the east column fill 150 + 2,137 + 350 = 2,637 um. The macros have all
their signal pins on the bottom edge, so in orientation R0 they face the
channel below them. Lane 3's channel lies along the south edge next to the
lane 2 and 3 pads. Lane 2's inputs reach its channel through the west
column or a bank gap.

7.3 Pads
--------

The 96 pads are 24 a side, 78 signal and 18 supply pads. The sides are
listed below.

=====  ==================================================================  ==========================
Side   Signal pads                                                         Supply pads
=====  ==================================================================  ==========================
West   ``lane0_data[7:0]``, ``lane0_valid``, ``lane1_data[7:0]``,          VDD, 2 VSS, IOVDD, IOVSS
       ``lane1_valid``, ``clk_sys`` (19)
South  ``lane2_data[7:0]``, ``lane2_valid``, ``lane3_data[7:0]``,          2 VDD, 2 VSS, IOVDD, IOVSS
       ``lane3_valid`` (18)
East   ``out_data[15:0]``, ``out_valid``, ``out_frame``, ``out_clk`` (19)  VDD, 2 IOVDD, 2 IOVSS
North  ``enc_data[7:0]``, ``enc_valid``, ``spi_sclk``, ``spi_cs_n``,       VDD, VSS
       ``spi_mosi``, ``spi_miso``, ``jtag_tck``, ``jtag_tms``,
       ``jtag_tdi``, ``jtag_tdo``, ``jtag_trst_n``, ``test_mode``,
       ``scan_en``, ``rst_n``, ``clk_core`` (22)
=====  ==================================================================  ==========================

``clk_sys`` is the 13th pad of the west side from the south, between the
lane 1 and lane 0 pads, halfway along the west column that holds the
capture units. The pad order is a file of the
hand-off.

7.4 Routing
-----------

Signals use Metal1 to Metal5, and TopMetal1 and TopMetal2 carry the power
grid. The macros block Metal1 to Metal4, so over them only Metal5
(horizontal) is free for signals. Every north-south route uses the west
and east columns or the bank gaps. The retire stream runs east along each
channel to the east column.

7.5 Spare cells
---------------

Spare cells are placed with the logic so that a fault found after the
masks are made can be fixed in metal alone. The mix follows the gates
that such a fix most often needs: an inverted or added condition, a
changed decode, a corrected constant or a missing register stage. The
final netlist of release 1.2 holds about 16,100 inverters, 13,300
``a22oi`` (the accumulator and sweep multiplexers), 5,700 ``o21ai``, 4,600
``nand2``, 4,300 ``xor2`` and ``xnor2``, 2,300 ``nor2``, 1,700 ``a21oi``
and 13,400 scan flip-flops. Each cluster therefore holds the cells below.

====================  =====  ===========================================================
Cell                  Count  Use in a fix
====================  =====  ===========================================================
``sg13g2_inv_1``      2      inversion, and a second inverter for a two-net AND
``sg13g2_nand2_1``    2      AND and OR terms, with the inverters
``sg13g2_nor2_1``     1      OR and inverted AND terms
``sg13g2_a21oi_1``    1      clearing or setting a signal under a condition
``sg13g2_o21ai_1``    1      an OR term into an enable
``sg13g2_a22oi_1``    1      a two-way select in the design's most frequent form
``sg13g2_xor2_1``     1      flipping a bit under a condition, compares, counters
``sg13g2_mux2_1``     1      a select with a separate control
``sg13g2_sdfrbpq_1``  1      in every second cluster: a register stage or a state bit
``sg13g2_tielo``      3      each ties up to 8 spare inputs low (Liberty's fanout limit)
``sg13g2_tiehi``      1      output open, a constant one for a fix
====================  =====  ===========================================================

Clusters are placed by region, named after the units whose registers
they serve: each lane (capture, reorder, interpolator and accumulator),
the rotation and output units, and the north units (SPI, TAP, BIST,
encoder port and the reset synchronizers). After the chains are stitched,
k-means places 8 clusters on the global placement of each region's
registers, and further clusters go to the register farthest from any
cluster until every register lies within 420 um (Manhattan) of one.
Legalization spreads each cluster over the free sites around its centre.
The spare inputs are tied low and the outputs are left open. The gates
and tie cells are dont-touch, so that no repair sizes, moves or removes
them. The flip-flops are not, because the tree builder stops on a
dont-touch register, and no repair acts on a register without loads.

The spares belong to the placement stage rather than to a stage that adds
them to the routed database of release 1.2. That layout has its free sites
filled with filler cells between dense routes over the channels and the
west column, so an added spare would replace fill and need its tie nets
routed through finished wiring, while the base layers change in either
case. In the placement stage the spares are legalized, tied and routed
with the rest, timing and hold repair see them, and every rebuild has
them.

The table below gives the spares of the release 3.0 layout (run r21), as
the spare table of the hand-off lists them. Placement sets the number of
clusters, so it moves with each layout.

================  ========  =====  ===================================================
Region            Clusters  Cells  Largest distance from a register to a spare gate
================  ========  =====  ===================================================
lane0             13        196    377 um
lane1             16        240    380 um
lane2             17        254    389 um
lane3             13        196    402 um
rotation_output   15        224    342 um
north             12        180    375 um
================  ========  =====  ===================================================

The 1,290 spare cells are 1.41% of the 91,288 logic instances and take
13,653 um2, 0.17% of the core. The metal-only fix procedure and its spare
table are described in the integration notes (section 9).

8 Power
=======

8.1 Grid
--------

Standard-cell rails are on Metal1. TopMetal1 (vertical) and TopMetal2
(horizontal) form a core ring and a strap mesh, fed by the five VDD and
five VSS pads. On the west and east sides the ring is joined to the pads'
supply buses on TopMetal2. On the north and south sides the pads' VSS bus
lies nearer the core than their VDD bus, so each VSS pad there is joined
by TopMetal1 straps into its bus, and each VDD pad by TopMetal1 straps
under the outer ring that turn to TopMetal2 onto the pad's own VDD pin.
Over each macro, TopMetal1 straps lie on the macro's Metal4
supply stripes and are joined to them by via stacks at a pitch that leaves
the Metal5 tracks between them free. A TopMetal2 line wider than 5 um keeps
5 um from a neighbour that runs beside it for more than 50 um (rule
TM2.bR of the kit), in the ring and the straps too.

8.2 Power estimate
------------------

The estimate below is for the typical views (1.2 V, 25 C) at the full input
rate on all four lanes, with a sweep running. It assumes 9,000 registers,
about 30% of the 31,000 instances, until synthesis gives the count, and it
counts every register at 100 MHz. Register clock energy is the clock pin's
internal energy of ``sg13g2_sdfrbp_1`` (0.022 pJ a cycle) plus twice the
energy of its pin capacitance (2.9 fF at 1.2 V) for the pin and the tree,
0.030 pJ in all. An output toggle
is taken as 0.037 pJ and a gate toggle as 0.015 pJ. The SRAM energies are
48.3 pJ a read and 58.9 pJ a write (typical view, estimate).

=================  =========================================================  ==========  =========
Part               Activity                                                   Functional  Shift
=================  =========================================================  ==========  =========
SRAM               1.5 x 10^8 reads and writes a second (8 shares and 4       16.1 mW     8.8 mW
                   sweep words every 80 ns) in functional mode. In shift,
                   random enables on 24 ports, one access in 4 cycles.
Register clocks    9,000 x 0.030 pJ at 100 MHz, or at 25 MHz in shift         27.0 mW     6.8 mW
Register outputs   15% toggles a cycle, 50% in shift                          5.0 mW      4.2 mW
Other cells        22,000 cells, 15% toggles a cycle, 50% in shift            5.0 mW      4.1 mW
Total (estimate)                                                              53 mW       24 mW
=================  =========================================================  ==========  =========

Functional power is the greater of the two by about a factor of two. The
estimate is replaced by the power analysis of the routed design with the
activity of the sustained-workload run of the testbench.

8.3 Static IR drop
------------------

The static drop limit is 2% of the supply on each rail at 1.25 times the
greater of scan-shift and full-rate functional power. Because functional
power is the greater, the drop at functional power must stay below
2% / 1.25 = 1.6%, which is 19.2 mV at 1.2 V. By the estimate, 1.25 x 53 mW
is 66 mW, about 55 mA, or 11 mA for each of the five VDD pads.

9 Test
======

9.1 Scan
--------

Every register is an ``sg13g2_sdfrbp`` after scan insertion. The registers
form 8 chains, balanced within one register and ordered by placement. The
chains are stitched by script after the first global placement. Chain i
enters on ``lane(i/2)_data[i mod 2]`` and leaves on ``out_data[i]`` through
the scan-out multiplexer in the output unit. The rules below keep every
chain correct in shift at 25 MHz.

* A lockup latch (``sg13g2_dllrq_1``) sits wherever a chain passes from
  one clock tree to another, because the core, sys and TCK trees have
  different insertion delays in test mode.
* Falling-edge registers (the TAP's update registers) are stitched at the
  head of their chain, ahead of every rising-edge register. A segment that
  goes rising, falling, rising would move a bit two stages in one shift
  clock. Chain length and balance are counted in shift stages.
* No chain ends on the first stage of a synchronizer. The scan-out load
  on that register would cut the settling time before the second stage.

The spare flip-flops (section 7.5) are not scanned. Their inputs are tied
low and their outputs are open, so they hold no state of the function, and
every functional register remains on a chain. A spare flip-flop that a
metal fix takes into use stays off the chains, since joining a chain would
change the chain lengths and the test patterns of the released chip.

The chains and their lengths are listed in the scan chain definition, a
file of the hand-off. A shift simulation of every chain is run on the
final netlist.

9.2 TAP
-------

The TAP follows the instruction table and the deviations of the interface
specification (section 10). Its update registers work on the falling edge
of TCK, and ``jtag_tdo`` is launched on the rising edge (section 5.8).

9.3 Memory BIST
---------------

March C- has 10 operations a word (w0, then r0 w1, r1 w0, r0 w1 and r1 w0,
then r0) in six elements. The engine runs an element in 1,025 steps, each
reading one word on port A and writing the word read in the step before
on port B, so the reads and writes of an element overlap and one idle
cycle follows it. With two backgrounds that gives 12 x 1,026 = 12,312
core cycles. The zero pass is one more element (1,026 cycles), and the
two-cycle holds of the memory enables before and after the run and the
two-cycle settling at its end add 6. From the core edge that starts it to
the edge that ends the lanes' refusal, a run takes 13,344 core cycles.
The request synchronizer adds two, so the refusal ends at the 13,347th
core edge after the TCK edge that sets the request (interface
specification, section 3.3), well below the 30,000 cycles of section 10
of that document. The run is started and read through
the TAP on the final netlist.

10 Clock-domain crossings
=========================

Each crossing uses one scheme, listed below.

================  ======================================  =================================================
From, to          Signals                                 Scheme
================  ======================================  =================================================
sys to core       lane event words, encoder words         ``xrf_async_fifo``, Gray pointers through
                                                          ``xrf_sync``, data qualified by the pointers
sys to core       configuration registers                 request and acknowledge, shadow registers loaded
                                                          while the request holds the data stable
sys to core       ``CONTROL.run``                         level through ``xrf_sync``
sys to core       ``CONTROL.flush``, ``clear_counters``   toggle through ``xrf_sync``, edge detected into a
                                                          one-cycle pulse
core to sys       status flags                            level through ``xrf_sync``
core to sys       core counters                           snapshot handshake, data qualified
core to sys       ``refuse``                              level through ``xrf_sync``
tck to core       BIST request                            four-phase level handshake through ``xrf_sync``
core to tck       BIST acknowledge and result             acknowledge through ``xrf_sync``, result loaded
                                                          with the acknowledge and held, reset only in
                                                          test mode
pads to domains   ``rst_n``, ``jtag_trst_n``              ``xrf_reset_sync`` in each domain, bypassed in
                                                          test mode
================  ======================================  =================================================

The snapshot copies the sys counters at the ``clk_sys`` edge that raises
its request, and the core counters into holding registers at the third
``clk_core`` edge after it (16 to 27 ns later in simulation at both
rates). The holding registers stay still while the acknowledge is high,
and the sys side takes them over once it sees the acknowledge. An event
reaches ``OLD`` 6 core cycles after the ``clk_sys`` edge that accepts its
word at the earliest (48 to 52 ns at 8 ns, 63 to 67 ns at 10 ns), so the
core counters of a copy count no event that its ``ACCEPT`` leaves out
(interface specification, section 9.2), with 4 core cycles to spare in
those simulations. ``clear_counters`` has no such margin: the sys
counters are zeroed at the ``clk_sys`` edge after the write, where the
clear takes priority over the increment of a word accepted at that edge,
and the core counters a few core cycles later through the ``CONTROL``
synchronizer, so an event whose word was accepted shortly before the
clear can still reach ``OLD`` after it.

The lane, encoder and SPI inputs are synchronous to ``clk_sys`` at the
pins (section 5.7) and are captured without a synchronizer.

11 Constraints
==============

The chip is timed in four modes, each read from its own list of
constraint files. The files and clocks of each mode are listed below.

=========  ===============================  =====================================
Mode       Constraint files                 Clocks
=========  ===============================  =====================================
func       xrf_chip.sdc, xrf_func.sdc       ``clk_core``, ``clk_sys``,
                                            ``jtag_tck``, ``out_clk``
bist       xrf_chip.sdc, xrf_bist.sdc       ``clk_core``, ``clk_sys``,
                                            ``jtag_tck``, ``out_clk``
shift      xrf_scan.sdc                     ``clk_scan``, ``out_clk``
capture    xrf_scan.sdc, xrf_capture.sdc    ``clk_scan``, ``out_clk``
=========  ===============================  =====================================

11.1 Exceptions
---------------

Every exception is a mode setting, a bound on a crossing or a bound on a
reset pin. Case analysis sets the modes of section 2.2. In ``func`` and
``bist`` the three input clocks are unrelated, so every path between two
of them is a crossing. Such a path is bounded by ``set_max_delay
-ignore_clock_latency`` and its hold check is dropped. These exceptions
name the clock pair rather than the registers, so that a crossing added
later, such as the lockup latch of a restitched scan chain, is bounded too
and is never timed as if its two clocks were related. ``rst_n`` and
``jtag_trst_n`` have no clock at their pins. They are bounded in the same
way, and their removal checks are dropped.

No multicycle path is used, and no false path lies inside one clock, so
none needs a proof or a testbench assertion. The removal exception of the
scan modes rests on the tester instead (section 11.3).

.. exception table begin

The exceptions of the four modes are listed below. The table is generated
by ``make exceptions`` (``scripts/count_exceptions.tcl``) from the
constraint files as they stand, on the final layout of run r19. An endpoint
is a pin that a setup, hold, recovery or removal check or an output delay
constrains, counted once in each mode that reads the exception. A bound of
one core period (``$core_period``) is 10.0 ns for the 100 MHz chip and 8.0
ns for the 125 MHz grade, with the same endpoints.

==================  ==============  =================  ======================  =========  ==============================================
SDC line            Modes           Exception          From, through, to       Endpoints  Reason
==================  ==============  =================  ======================  =========  ==============================================
xrf_chip.sdc:25     func, bist      case analysis 0    ``test_mode``           --         Operation holds test_mode low, so the clock
                                                                                          muxes put the sys and TCK trees on their own
                                                                                          pads and the reset synchronizers stay in the
                                                                                          reset paths.
xrf_chip.sdc:111    func, bist      max delay 10.0 ns  from ``rst_n``          4          rst_n is bounded to one core period and its
                                    or 8.0 ns                                             removal check dropped, because it reaches only
                                                                                          the two stages of the core and sys reset
                                                                                          synchronizers and the second stage resolves a
                                                                                          release near an edge.
xrf_chip.sdc:112    func, bist      false path (hold)  from ``rst_n``          4          As above.
xrf_chip.sdc:116    func, bist      max delay 10.0 ns  from ``jtag_trst_n``    2          jtag_trst_n is bounded and its removal check
                                    or 8.0 ns                                             dropped in the same way, because it reaches
                                                                                          only the two stages of the TCK reset
                                                                                          synchronizer.
xrf_chip.sdc:117    func, bist      false path (hold)  from ``jtag_trst_n``    2          As above.
xrf_chip.sdc:130    func, bist      max delay 10.0 ns  from ``clk_sys`` to     371        clk_sys and clk_core are unrelated, so every
                                    or 8.0 ns          ``clk_core``                       path between them is a crossing, bounded to
                                                                                          the core period with its hold check dropped.
xrf_chip.sdc:131    func, bist      max delay 10.0 ns  from ``clk_core`` to    224        As above.
                                    or 8.0 ns          ``clk_sys``
xrf_chip.sdc:132    func, bist      false path (hold)  from ``clk_sys`` to     371        As above.
                                                       ``clk_core``
xrf_chip.sdc:133    func, bist      false path (hold)  from ``clk_core`` to    224        As above.
                                                       ``clk_sys``
xrf_chip.sdc:138    func, bist      max delay 10.0 ns  from ``jtag_tck`` to    1          jtag_tck and clk_core are unrelated and meet
                                    or 8.0 ns          ``clk_core``                       only at the BIST handshake, so its request,
                                                                                          acknowledge and result are bounded to the core
                                                                                          period with hold dropped, as above.
xrf_chip.sdc:139    func, bist      max delay 10.0 ns  from ``clk_core`` to    14         As above.
                                    or 8.0 ns          ``jtag_tck``
xrf_chip.sdc:140    func, bist      false path (hold)  from ``jtag_tck`` to    1          As above.
                                                       ``clk_core``
xrf_chip.sdc:141    func, bist      false path (hold)  from ``clk_core`` to    14         As above.
                                                       ``jtag_tck``
xrf_chip.sdc:147    func, bist      max delay 20.0 ns  from ``clk_sys`` to     1          jtag_tck and clk_sys meet only on scan chain
                                                       ``jtag_tck``                       0, which carries data only in shift, so its
                                                                                          two crossings are bounded by the sys period
                                                                                          with hold dropped like those of the other
                                                                                          unrelated pairs.
xrf_chip.sdc:148    func, bist      max delay 20.0 ns  from ``jtag_tck`` to    1          As above.
                                                       ``clk_sys``
xrf_chip.sdc:149    func, bist      false path (hold)  from ``clk_sys`` to     1          As above.
                                                       ``jtag_tck``
xrf_chip.sdc:150    func, bist      false path (hold)  from ``jtag_tck`` to    1          As above.
                                                       ``clk_sys``
xrf_func.sdc:6      func            case analysis 0    ``scan_en``             --         scan_en is held low outside scan test.
xrf_func.sdc:11     func            case analysis 0    24 pins ``*_BIST_EN``   --         The slices own the SRAM ports in operation, so
                                                                                          the BIST port select is low.
xrf_bist.sdc:6      bist            case analysis 0    ``scan_en``             --         scan_en is held low outside scan test.
xrf_bist.sdc:11     bist            case analysis 1    24 pins ``*_BIST_EN``   --         The BIST engine owns every SRAM through its
                                                                                          BIST ports in this mode.
xrf_scan.sdc:11     shift, capture  case analysis 1    ``test_mode``           --         Scan test holds test_mode high, so the clock
                                                                                          muxes put the sys and TCK trees on clk_core
                                                                                          and the reset synchronizers are bypassed.
xrf_scan.sdc:16     shift, capture  case analysis 0    24 pins ``*_BIST_EN``   --         The SRAMs are not scanned and stay on their
                                                                                          functional ports.
xrf_capture.sdc:6   capture         case analysis 0    ``scan_en``             --         The capture cycle loads functional data, so
                                                                                          scan_en is held low.
Total                               24 exceptions                              2,472      Summed over the modes that read each
                                                                                          exception.
==================  ==============  =================  ======================  =========  ==============================================

.. exception table end

11.2 Crossing endpoints
-----------------------

The endpoints of the crossing bounds of ``func`` and ``bist`` are listed
below by kind, from the endpoint list of the same count. Each hold
exception covers exactly the endpoints of the bound next to it, and
``bist`` has the same endpoints as ``func``.

===========  ========================================================  =========
Crossing     Endpoints                                                 Count
===========  ========================================================  =========
sys to core  first stages of the write pointer synchronizers           19
sys to core  first stages of the ``CONTROL`` and request               5
             synchronizers
sys to core  FIFO words read by the reorder units and the encoder      193
             port
sys to core  configuration copies                                      146
sys to core  scan data inputs behind the lockup latches                8
core to sys  first stages of the read pointer synchronizers            19
core to sys  first stages of the refuse, status and acknowledge        12
             synchronizers
core to sys  held counters copied into the sys domain                  192
core to sys  configuration dirty flag, from the taken flag             1
tck to core  first stage of the BIST request synchronizer              1
core to tck  first stage of the BIST acknowledge synchronizer          1
core to tck  BIST result copies                                        13
sys to tck   scan data input of the TAP register at the head of        1
             chain 0, from its scan-in pin
tck to sys   scan data input of a lane FIFO word, behind the lockup    1
             latch of chain 0
===========  ========================================================  =========

The scan paths carry data only in ``shift``, where every register is on
``clk_scan`` and the files of ``func`` and ``bist`` are not read.

11.3 Reset pins in the scan modes
---------------------------------

In ``shift`` and ``capture``, ``rst_n`` reaches the reset pins of all
13,440 registers. The tester releases it 10 ns after a rising edge of
``clk_core``, as it changes its other inputs (section 5.9), so it is given
an input delay of exactly 10 ns against ``clk_scan`` and its recovery and
removal checks are timed with no exception. The scan shift testbench
releases ``rst_n`` at that time. With the 2 ns to 10 ns window of the
other tester inputs, the removal check of
``u_core.u_rst_core.release_stage[0]`` missed by 0.70 ns at the slow corner
on the final layout of run r10, so the release time is part of the test
procedure.

``jtag_trst_n`` is not used in the scan modes. There ``rst_n`` takes its
place at the TCK reset synchronizer, and case analysis stops
``jtag_trst_n`` at that multiplexer, so it has no exception.

11.4 Agreement with sign-off
----------------------------

Sign-off counts the exceptions and their endpoints on its own. Its figures
and those of this count are compared below.

==========================================================  ==========  =========
Count                                                       Exceptions  Endpoints
==========================================================  ==========  =========
sign-off, run r10 (constraints before this revision)        28          56,268
``make exceptions``, same constraints, r10 layout           28          56,232
sign-off, run r12 (constraints at 10 ns only)               24          2,496
sign-off, r15 layout, present constraints, at 10 and 8 ns   24          2,496
``make exceptions``, present constraints, r15 layout        24          2,472
sign-off, r19 layout, at 10 and 8 ns                        24          2,496
``make exceptions``, r19 layout                             24          2,472
==========================================================  ==========  =========

Both count each exception line once, case analysis included, and add the
endpoints over the modes. Sign-off also counts the pins at which an
excepted reset path stops without a check: the bond pads of ``rst_n`` and
``jtag_trst_n`` and the reset multiplexer inputs that case analysis
blocks. There are six such pins in ``func`` and ``bist``, each counted
under both exceptions of its port, which gives the difference of 24. In
run r10 the scan modes added three such pins under each of their four
reset exceptions, for a difference of 36. Those four exceptions are gone:
``rst_n`` is now timed in the scan modes (section 11.3), and
``jtag_trst_n`` reached no checked pin there.

12 Basis of the figures
=======================

The figures of sections 1 to 10 were read from the kit's Liberty and LEF
views or computed from the interface specification, as each section
shows, and no timing analysis, power analysis or simulation was run for
them, apart from the figures of section 6.2 named below. The clock tree
figures of section 2.4 and the exception counts of
section 11 were measured on the final layout of the run that each names.
The budgets of section 5 are checked by sign-off timing on the
routed design in every mode at the slow and fast corners, and the power
estimate of section 8.2 is replaced by the analysis of the routed design.
The encoder path latency of section 6.2 is a budget that the RTL must meet
and the testbench measures. The delay ``P`` of that section is counted
from the registers of the RTL, and the time from a sample to its pixel
record was measured at the pins.

13 Speed grade
==============

13.1 What changes
-----------------

A 125 MHz speed grade of the chip is closed on the layout of release 2.0.
The grade is the same die, sorted at test: one layout is signed off twice, at 100 MHz by
``signoff/xrf_chip.toml`` against the chip's limits and at 125 MHz by
``signoff/xrf_chip_125.toml`` against the grade's limits. Only the core
clock changes. ``clk_core`` and the forwarded ``out_clk`` run at 8.0 ns,
with a setup uncertainty of 0.24 ns (3%) and 0.05 ns for hold. The level,
clocks, modes, ports, pad ring and die keep their names and sizes.

The constraints take the core period from one variable,
``CORE_PERIOD_NS``, which the grade's modes set to 8.0 and every other run
leaves at 10 ns. It sets ``clk_core``, ``out_clk``, their setup
uncertainty and every bound of one core period (section 11.1): the
crossings between ``clk_sys`` and ``clk_core`` and between ``jtag_tck``
and ``clk_core``, and the ``rst_n`` and ``jtag_trst_n`` bounds. These
bounds must shrink with the period. At 8 ns a 10 ns crossing bound would
let a Gray-coded pointer skew by more than one step of the receiving
clock, and ``rst_n`` would no longer clear both synchronizer stages in one
core cycle. The bound between ``clk_sys`` and ``jtag_tck`` stays at the
20 ns sys period.

13.2 What stays
---------------

``clk_sys`` (20 ns), ``jtag_tck`` (50 ns) and the scan clock (40 ns) keep
their periods, and every port budget of section 5.7 stays in nanoseconds,
because the pulse processors, the encoder, the SPI host, the TAP host and
the receivers of the output bus are those of the 100 MHz chip. The output
bus keeps 4 ns to its forwarded clock. The corners, the derates, the die,
the hold-buffer limit and the IR rule (2% at 1.25 times the greater of
shift and full-rate functional power, now at 125 MHz) are unchanged. The
RTL, the pipeline of section 5.3 and every count in core cycles are the
same, so the figures below that are given in cycles change only in time.
The windows of the interface specification (section 3.1) are in
nanoseconds and come from insertion delays and register timing, not from
the period, so they hold at both rates.

13.3 Figures at both rates
--------------------------

The figures that depend on the core period are listed below. Times after
a reset or a request are counted from the pin edge named in the interface
specification (sections 3.2 and 3.3), with the window of section 3.1 for
edge 1.

========================================  ==================  ==================
Figure                                    100 MHz chip        125 MHz grade
========================================  ==================  ==================
``clk_core``, ``out_clk`` period          10 ns               8 ns
Setup uncertainty of both                 0.30 ns             0.24 ns
Bound of one core period (section 11.1)   10 ns               8 ns
End of the zero pass, core edge 1,034     10.326 to           8.260 to
after ``rst_n`` rises                     10.341 us           8.273 us
Lane word refused when a byte is          10.326 us           8.260 us
captured before
Lane word accepted when its first byte    10.385 us           8.317 us
is captured at or after
End of a BIST refusal, core edge 13,347   133.47 us           106.78 us
after the ``jtag_tck`` edge
BIST run on the final netlist, from       133.63 us (13,363   106.93 us (13,366
``BIST_RUN`` to ``done`` (run r18)        cycles)             cycles)
Pixel record, 8,194 output cycles         81.94 us            65.55 us
Shortest dwell, retire limit of 8,200     82.0 us             65.6 us
core cycles
Event spacing at the full input rate      8 core cycles       10 core cycles
(80 ns)
Encoder path budget ``L`` less            350 ns              280 ns
``ENC_LATENCY``, 35 core cycles
Longest encoder interval at long dwells   530 ns (26 sys      600 ns (30 sys
with a 4-cycle encoder (section 6.2)      cycles)             cycles)
Bound at the shortest dwell (section      1,020 ns            1,008 ns
6.2), ``I + L + SPAN + P``
Fraction shift of a 16 sys-cycle stamp    1 LSB               1.25 LSB
offset at the shortest dwell (section 4)
Logic depth after uncertainty, CLK to Q   8.92 ns             6.98 ns
and setup (section 5.2)
Output bus, time for CLK to Q, pads and   5.7 ns              3.76 ns
skew (section 5.7)
========================================  ==================  ==================

At the full input rate a lane still takes every event that its bus
delivers, since one event per 10 core cycles is slower than the lane's
rate of one every 5 core cycles (interface specification, section 7.3).
The queue of correction records keeps its 32 entries and 6 spare cycles a
pixel. Its work-off time shrinks with the period.

13.4 Clock tree targets
-----------------------

The clock report's targets of section 2.4 at both rates are listed below.
The ``clk_core`` skew target stays at 3% of the period. ``clk_sys`` keeps
its period, so its target is not changed.

=============================  ==============  ==============
Figure                         100 MHz chip    125 MHz grade
=============================  ==============  ==============
``clk_core`` register skew     0.30 ns         0.24 ns
``clk_sys`` register skew      0.30 ns         0.30 ns
SRAM lead, each lane           0.60 to         0.90 to
                               1.10 ns         1.10 ns
=============================  ==============  ==============

The SRAM lead window is derived again for 8 ns. At the slow corner the
macro's clock to ``A_DOUT`` is 7.41 to 7.71 ns over the slews and loads of
its table. With 5% on-chip variation the longest is 8.10 ns, and with the
0.24 ns uncertainty and the 0.35 ns setup of the read-data register the
read path needs 8.69 ns. It therefore needs 0.69 ns of lead, plus about
0.04 ns of wire from ``A_DOUT`` to the register at the pins and about
0.15 ns for the variation of the two clock branches below the point where
they part (5% of about 1.5 ns each). The lower end is 0.90 ns. At 10 ns the
same path had 2.31 ns to spare, and the lower end of 0.60 ns came from the
input hold of section 5.5. The hold checks at 0.90 ns need
1.03 + 0.05 - 0.90 = 0.18 ns, below the launch CLK to Q.

The upper end is set by the paths into the macro's write side, which lose
the lead. Their setup times at the slow corner are -1.08 to -0.38 ns on
``B_DIN`` and ``B_BM``, -1.27 to -0.20 ns on the addresses, up to 0.85 ns
on the memory and write enables and up to 0.46 ns on the read enables.
The enables and addresses come straight from the address-stage registers,
so even with 0.85 ns of setup they keep more than 5 ns at a 1.10 ns lead.
The binding path is the same-bin loop of section 5.6 into ``B_DIN``. At
8 ns and a 1.10 ns lead it has 8 - 1.10 - 0.24 + 0.38 - 0.15 = 6.89 ns for
CLK to Q, logic and wire from a register clocked at the median, with the
smallest setup credit and the branch variation counted. The design
estimate of section 5.6 is about 4.3 ns of CLK to Q and logic, so the
upper end stays at 1.10 ns and the loop keeps about 2.6 ns for wire and
fanout, against 4.5 ns at 10 ns. Every figure of this section rests on
the macro's Liberty model and is an estimate.

The window holds where the lead is used, not only at the lane's median
register. For each slice the clock report therefore measures the lead at
two groups of registers against the latest clock pin of the slice's own
SRAM: the 32 read-data registers, which capture ``A_DOUT``, and every
register of the slice whose paths end at the write port (``B_DIN``,
``B_BM``, ``B_ADDR`` and the enables), 119 registers in each slice of this
netlist, the read-data registers among them. The earliest and the latest
lead of each group must lie inside the window of the rate. The lane's
median lead of section 2.4 is kept as a figure and held to the same
window.

13.5 Layout for both rates
--------------------------

One layout serves both grades, so synthesis and every layout stage are
run with the core period at 8 ns, and the chip's sign-off times the same
layout at 10 ns. The layout flow and every sign-off configuration read the
kit's own standard-cell views (revision 0.1.4) at all three corners. The
platform's older copy (revision 0.1.3) is faster on the late paths, because
the newer views give each input pin a capacitance range, and it is not
used.

The read path of section 5.4 allows no cell between ``A_DOUT`` and the
read-data register. Every ``A_DOUT`` net is therefore marked dont-touch
after the scan flip-flops are swapped in, before the first repair, and an
own check of the final layout (``make read-capture``) fails on any cell
that a net from ``A_DOUT`` reaches other than the D pin of its register.

Each SRAM's clock pins hang from a branch buffer of their own, placed
under the macro. The tree stage hangs it from the net of the register tree
above a read-data register where the SRAM clock first comes early enough
for a lead of 1.00 ns at the centre of the slice's two register groups,
then adds delay cells for any excess and chooses the branch buffer's size
for the rest. Timing repair moves the arrivals, so each branch is trimmed
again after repair in the tree stage, after repair at global route, and
on the extracted layout in both rounds of the ECO stage. A trim resizes the
branch buffer, adds or removes a delay cell, and where the clock comes late
takes the edge from the next buffer up the tree.

The ``clk_core`` register skew target of 0.24 ns is met by balancing the
trunk's taps twice. The tree stage pads each tap with delay cells and then
chooses the size of its buffer, on placement parasitics. The ECO stage
measures the registers of every tap on the extracted layout, and a tap
whose earliest register leads the latest core register by more than
0.14 ns is made later by its buffer's size and, where that is not enough,
by a delay cell, each kept only if it brings the tap later without passing
the latest core register.

Setup is repaired with a margin of 0.10 ns at 8 ns, and hold with 0.05 ns
at both corners, so that the extracted layout keeps some slack in every
path class at sign-off.

13.6 Sign-off of the grade
--------------------------

The grade is judged by the same sign-off command and the same testbench
as the chip. Its design description (``design_125.json``) gives
``clk_core`` at 8 ns, so the testbench runs every test with an 8 ns core
clock, and its limits give the retire time as at most 8,200 cycles and
65.6 us and the event spacing as at most 10 core cycles. The metal fix of
the chip (integration notes, section 9) is judged at both rates as well,
because a die of either revision can be sorted into either grade.
