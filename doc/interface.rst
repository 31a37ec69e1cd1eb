===================================================
XRF spectrum accumulator: ports, registers, records
===================================================

The chip bins X-ray fluorescence events from four detector lanes into the
spectra of map pixels while the sample stage moves. This document gives
everything that is seen at the pins and through the SPI registers, to the
cycle where it matters, so that a testbench and a reference model can be
written from it alone. Internal structure is in the design specification.

1 Conventions
=============

Clock names are those of the constraints: ``clk_core`` (100 MHz),
``clk_sys`` (50 MHz), ``jtag_tck`` (20 MHz, at most). A "core cycle" is one
period of ``clk_core``, a "sys cycle" one period of ``clk_sys``. Every
timestamp counts sys cycles and is 20 bits wide. Time comparisons are
modular: ``a`` is before ``b`` when ``(b - a) mod 2^20`` lies in
1 to 2^19 - 1. Numbers written ``0x..`` are hexadecimal.

Counts are 24.8 fixed point: one event adds exactly 256 units, split
between two neighbouring pixels (section 7).

2 Pins
======

The chip has 78 signal pads. Every input is a plain CMOS input pad
(``sg13g2_IOPadIn``), every output a 16 mA output pad
(``sg13g2_IOPadOut16mA``) driving a 5 pF board load. The 4 mA pad would take
longer than half a period of ``out_clk`` to drive that load.

The signal pins are listed in the table below.

=================  ====  =====  ========  ==========================================
Pin                Dir   Width  Clock     Function
=================  ====  =====  ========  ==========================================
``clk_core``       in    1      --        core clock, 100 MHz
``clk_sys``        in    1      --        system clock, 50 MHz, shared with the
                                          pulse processors and the encoder
``rst_n``          in    1      async     chip reset, active low
``laneN_data``     in    8      clk_sys   event bytes of lane N (N = 0 to 3)
``laneN_valid``    in    1      clk_sys   byte valid of lane N
``enc_data``       in    8      clk_sys   encoder position bytes
``enc_valid``      in    1      clk_sys   encoder byte valid
``spi_sclk``       in    1      clk_sys   SPI clock, sampled by ``clk_sys``
``spi_cs_n``       in    1      clk_sys   SPI select, active low
``spi_mosi``       in    1      clk_sys   SPI data in
``spi_miso``       out   1      clk_sys   SPI data out
``out_data``       out   16     out_clk   output stream
``out_valid``      out   1      out_clk   half-word valid
``out_frame``      out   1      out_clk   first half-word of a record
``out_clk``        out   1      --        ``clk_core`` forwarded
``jtag_tck``       in    1      --        test clock, 20 MHz at most
``jtag_tms``       in    1      jtag_tck  test mode select
``jtag_tdi``       in    1      jtag_tck  test data in
``jtag_tdo``       out   1      jtag_tck  test data out
``jtag_trst_n``    in    1      async     test reset, active low
``test_mode``      in    1      static    0 in operation, 1 for scan test
``scan_en``        in    1      clk_core  scan shift enable (test mode only)
=================  ====  =====  ========  ==========================================

``test_mode`` and ``scan_en`` must be held low in operation. The TAP
works in operation and needs neither.

Input timing is given against the rising edge of ``clk_sys`` at its pin:
lane, encoder and SPI inputs are valid from 9 ns after one edge until
2 ns after the next (setup 11 ns, hold 2 ns at the chip's pins).
``spi_miso`` changes at most 10 ns after a rising edge of ``clk_sys``.
``jtag_tms`` and ``jtag_tdi`` may change up to 20 ns after a rising edge of
``jtag_tck`` and are sampled at the next rising edge.

3 Resets
========

``rst_n`` resets the core and the sys logic. It is asserted asynchronously
and released through a reset synchronizer in each clock domain.
``jtag_trst_n`` resets the TAP alone and touches nothing else. The
minimum lengths below cover the synchronizers and the asynchronous
assertion of every register behind each reset.

The reset lengths and their effects are listed below.

================  ================================  ===============================================
Reset             Minimum low time                  Effect
================  ================================  ===============================================
``rst_n``         4 sys cycles (80 ns), with both   every register of the core and sys domains but
                  ``clk_core`` and ``clk_sys``      the BIST result: the configuration (to its
                  running                           reset values), the counters, the timestamp
                                                    counter, a BIST run in progress (it ends
                                                    without a result) and the BIST acknowledge.
                                                    The TAP and the BIST result keep their values
                                                    (section 10).
``jtag_trst_n``   1 TCK period (50 ns); TCK may     TAP controller to Test-Logic-Reset, IR to
                  be stopped                        IDCODE, the BIST request to 0, the TAP's copy
                                                    of the BIST result to 0. A BIST run in
                                                    progress is withdrawn (section 10).
================  ================================  ===============================================

Transfers at each port after each reset are given below, to the edge.
A transfer that is in progress when a reset asserts is lost: a partly
received event or encoder word is discarded without being counted, an
SPI frame is abandoned (the host must raise ``spi_cs_n`` before its next
frame), and a TAP shift is abandoned. No port accepts a transfer while the
logic behind it is in reset.

In test mode (``test_mode`` = 1) the reset synchronizers are bypassed and
``rst_n`` acts directly on every register of the core and sys domains.

3.1 Counting edges
------------------

Edges after a reset are counted at the pins. Edge 1 of a clock is its
first rising edge that comes 1 ns or more after the reset rises. A rising
edge between 4 ns before and 1 ns after the reset rises may act as edge 1
instead, and every later edge then counts one lower. A host that needs an
exact count releases the reset with no edge of the clock inside that
window.

A level that passes from one clock to another through a synchronizer is
seen first by some edge of the receiving clock. A receiving edge that comes
later than the window below always sees the change, one that comes earlier
never does, and one inside the window, its limits included, may or may
not. The windows cover the clock insertion delays, the delay from the
reset pin or the sending register, and the recovery, removal, setup and
hold times of the receiving register at the slow and fast corners, and
are widened beyond them to whole or half nanoseconds. Every release
measures them again on its final layout (``make crossing-windows``).

The windows of the reset releases and of the crossings that section 3.3
uses are listed below.

==========================  ==============================  ==========  ==================================
Change                      Reference edge at the pins      Receiver    Window
==========================  ==============================  ==========  ==================================
``rst_n`` released          ``rst_n`` rising                clk_core,   4 ns before to 1 ns after
                                                            clk_sys
``jtag_trst_n`` released    ``jtag_trst_n`` rising          jtag_tck    4 ns before to 1 ns after
BIST request set            rising edge of ``jtag_tck``     clk_core    1 ns before to 2.5 ns after the
                            that sets it (section 3.3)                  reference edge
Lane refusal set or ended   clk_core edge that sets or      clk_sys     the reference edge to 3.5 ns
                            ends it (section 3.3)                       after
==========================  ==============================  ==========  ==================================

3.2 After ``rst_n``
-------------------

Counting the edges of each clock after ``rst_n`` rises as in section 3.1,
the sys reset synchronizer releases at clk_sys edge 2 and the core reset
synchronizer at clk_core edge 2. The sys registers first sample their
inputs at clk_sys edge 3. The timestamp counter (section 5) reads 0 at
clk_sys edge 4 and increments by one at every later edge. The pulse
processors and the encoder interface must be reset from the same ``rst_n``
and follow the same rule, so that all three share one time origin.

The first transfer that each port takes after ``rst_n``, and the fate of
one that starts one edge earlier, are listed below. A byte or level is
"captured at edge n" when the rising edge n of ``clk_sys`` samples it at
the pin.

==========  =========================================  =============================================
Port        First transfer taken                       Transfer one edge earlier
==========  =========================================  =============================================
Lane N      a word whose first valid byte is captured  valid high at edge 3: nothing is taken or
            at edge 4, with valid low at edge 3. The   counted, not even as ``CUT``, until valid
            word completes at edge 7 and is counted    has been low at one edge
            in ``REFUSED``, since the zero pass is
            still running (section 3.3)
Encoder     a word whose bytes are captured at edges   valid high at edge 3: the word is lost and
            4 to 7, with valid low at edge 3. It is    nothing is taken until valid has been low
            taken as a sample with the stamp           at one edge
            ``(3 - ENC_LATENCY) mod 2^20``, where
            ``ENC_LATENCY`` is 0 after reset
SPI         a frame whose ``spi_cs_n`` is captured     ``spi_cs_n`` low at edge 3: the frame is
            high at edge 3 or later and low at the     ignored, ``spi_miso`` stays 0, a write
            next edge, so at the earliest low at edge  leaves its register at the reset value,
            4. Its write or read completes as in       and the next frame starts only after
            section 9                                  ``spi_cs_n`` has been high at one edge
TAP         not affected by ``rst_n``. A shift in      --
            progress goes on.
==========  =========================================  =============================================

3.3 End of the zero pass
------------------------

The core zeroes all twelve banks after every ``rst_n`` and at the end of
every BIST run (section 10), and every lane refuses event words from the
start of the reset or run to the end of its zero pass. The refusal is set
and cleared on edges of ``clk_core`` as listed below.

===============  ============================================  ==========================================
Cause            Refusal starts                                Refusal ends
===============  ============================================  ==========================================
``rst_n``        with the reset                                at clk_core edge 1,034 counted from
                                                               ``rst_n`` rising (section 3.1), which is
                                                               1,032 core cycles after the core reset
                                                               synchronizer releases
BIST run         at clk_core edge 3 counted from the rising    at clk_core edge 13,347 of the same count
                 edge of ``jtag_tck`` that leaves Update-DR
                 of BIST_RUN with 1, the first clk_core edge
                 2.5 ns or more after it being edge 1. An
                 edge inside the window of section 3.1 may
                 act as edge 1 instead, and every later
                 edge then counts one lower
===============  ============================================  ==========================================

Each lane sees the refusal through a two-stage synchronizer on
``clk_sys``. Let ``S`` be the first clk_sys edge that sees the end of the
refusal: the first clk_sys edge after the clk_core edge that ends it, or
the one after that when the first lies inside the window of section 3.1.
A byte captured at edge ``S`` or earlier carries the refusal, and a byte
captured at edge ``S + 1`` or later does not. An event word is refused
when any of its four bytes carries the refusal, and is otherwise taken as
section 4.2 states. At the full rate, with one byte at every edge, the
word completed at edge ``S + 3`` is the last one refused and the word
completed at edge ``S + 4`` the first one accepted. The start of a
refusal after a BIST run is seen in the same way: with ``S0`` the first
clk_sys edge that sees it, a byte captured at edge ``S0`` or earlier does
not carry it, and every byte captured at edge ``S0 + 1`` or later does.

With the nominal clocks, clk_core edge 1,034 comes 10.326 us to 10.341 us
after ``rst_n`` rises. A word with any byte captured before 10.326 us is
therefore refused, and a word whose first byte is captured 10.385 us or
more after ``rst_n`` rises is accepted unless its FIFO is full. The
framing rules of the table in section 3.2 still apply. With the 8 ns core
clock of the 125 MHz grade the same edges come 8.260 us to 8.273 us, 8.260
us and 8.317 us after ``rst_n`` rises (design specification, section 13).

3.4 After ``jtag_trst_n``
-------------------------

Counting the edges of ``jtag_tck`` after ``jtag_trst_n`` rises as in
section 3.1, the TCK reset synchronizer releases at edge 2. The TAP stays
in Test-Logic-Reset at edges 1 and 2 whatever ``jtag_tms`` is, and takes
``jtag_tms`` first at edge 3. A TMS sequence that starts at edge 3 is
therefore followed from Test-Logic-Reset. ``jtag_trst_n`` has no effect
on the lanes, the encoder port or the SPI target, except that a BIST run
that it withdraws ends early (section 10).

4 Event and encoder input
=========================

4.1 Byte framing
----------------

An event word is 32 bits: energy in bits 31:20, timestamp in bits 19:0.
It is sent on ``laneN_data`` as four bytes, most significant byte first,
one byte in each sys cycle in which ``laneN_valid`` is high. Encoder
positions use the same framing on ``enc_data`` and ``enc_valid``, and are
32-bit two's complement counts.

Framing is by the valid signal alone:

* A word starts with a valid byte in a cycle that follows a cycle in which
  valid was low (after reset, valid must first have been seen low).
* While valid stays high, bytes are counted modulo 4 from that start, so at
  the full rate valid stays high and one word arrives every 4 sys cycles.
* If valid falls after one, two or three bytes of a word, the word is cut:
  it is dropped and counted in the lane's ``CUT`` counter (the encoder port
  drops it and counts nothing).

The shortest spacing of event words is 4 sys cycles (80 ns, 8 core
cycles). Encoder words must be at least 16 sys cycles apart and, while a
map runs, at most 250,000 sys cycles (5 ms) apart, with ``ENC_LATENCY`` at
most 250,000, so that every stamp that the chip compares lies within
2^19 sys cycles of the other (section 1).

4.2 Acceptance
--------------

A complete event word is accepted and counted in ``ACCEPT`` unless:

* the core is zeroing the banks after a reset or a BIST run, or a BIST run
  is active: the word is refused and counted in ``REFUSED``. A word is
  refused when any of its four bytes is captured while the refusal holds,
  and section 3.3 gives the edges at which it starts and ends;
* the lane's clock-crossing FIFO (8 words) is full: the word is dropped,
  counted in ``OVERFLOW``, and ``STATUS.overflow`` of the lane is set.

5 Timestamps and encoder samples
================================

The chip's timestamp counter runs on ``clk_sys`` (section 3). An encoder
word completed on the rising edge at which the counter reads ``c`` gets
the stamp ``t = (c - ENC_LATENCY) mod 2^20``. ``ENC_LATENCY`` is
programmed to remove the encoder's own latency and its four-byte
transfer: an encoder that latches position ``x`` at counter value ``c0``
and sends its four bytes at once completes the word at ``c0 + L`` for a
fixed ``L``, and ``ENC_LATENCY = L`` stamps the sample ``c0``. "Completed
on the edge" means the edge that captures the fourth byte at the pin.

Each sample is converted to a pixel coordinate ``u`` in signed Q16.16
(pixels times 65,536), pixel ``k`` having its centre at ``u = k``::

    d     = x - ORIGIN                            (33-bit signed)
    u     = (d * INV_PITCH) >>> 8, bits 31:0      (two's complement, wraps)

where ``INV_PITCH = round(2^24 / pitch)`` and ``pitch`` is the pixel
pitch in encoder counts (2 or more). The host must keep
``|x - ORIGIN| / pitch`` below 32,767. The same ``u`` values drive both
the pixel crossings (section 6) and the interpolation (section 7), so the
two can never disagree on where a pixel centre lies.

For the interval that ends at sample ``k`` the chip computes::

    dt_k = (t_k - t_{k-1}) mod 2^20                (1 or more)
    du_k = u_k - u_{k-1}                           (32-bit, wraps)
    R_k  = floor(2^24 / dt_k), limited to 2^24 - 1

A sample whose ``dt_k`` is 0 (two samples in one cycle) is discarded.

6 Scan, lines and pixels
========================

6.1 Geometry
------------

A map has ``LINES`` lines of ``PIXELS`` pixels (4 to 65,535). Lines are
scanned in one direction only, with ``u`` increasing. The pixel pair that
an event lies between is active: while ``k <= u < k+1``, pixels ``k`` and
``k+1`` are active.

6.2 Line states
---------------

Scanning starts when ``CONTROL.run`` is set (section 9.3) and stops when
it is cleared or the map is done. The line state machine has four states:

==========  ====================================================================
State       Meaning
==========  ====================================================================
IDLE        ``CONTROL.run`` is 0, or the map is done. Crossings are ignored,
            and every event share is dropped and counted in ``OUTSIDE``.
ARMED       Waiting for the start of a line: crossings are ignored and every
            share is dropped. The line starts at the first encoder sample with
            ``u_k < 0`` and ``u_k > u_{k-1}`` (the stage before pixel 0 and
            moving forward), and only once every pixel of the previous line
            has been retired.
LINE        The line runs (6.3). It ends at the crossing of centre
            ``PIXELS`` (the stage past the last pixel's far edge), or when
            ``CONTROL.flush`` is written.
RETIRE      The line's last pixels retire. Events stamped at or after the
            sample that ended the line are dropped and counted (below). The
            time at which such a drop is counted is free. Earlier events are
            handled as in 6.3. Then ARMED for the next line, or IDLE after
            the last line (``STATUS.done``, section 9.2).
==========  ====================================================================

At the start of a line, pixel 0 gets a bank. Pixel 1 gets its bank at the
crossing of centre 0.

The events of a line are those stamped at or after the sample that started
it and before the sample that ended it (the crossing of centre ``PIXELS``,
or the newest sample when ``CONTROL.flush`` is written), at any length of
the line. Membership follows from the event's bracketing pair (7.2), not
from a comparison of stamps: an event belongs to the line when the earlier
sample of its pair is the start sample or a later one and the later sample
is the end sample or an earlier one. Every share of any other event is
dropped and counted in ``OUTSIDE``, even where a pixel of the line still
owns a bank, so events of the stage's return travel and late events of the
previous line never reach a spectrum.

6.3 Crossings and banks
-----------------------

Each lane has three banks, one SRAM each, named 0, 1 and 2. Pixel ``q``
always uses bank ``q mod 3`` in every lane. When the stage crosses centre
``c`` (the first sample with ``u >= c`` after one with ``u < c``; one
crossing per sample is processed at a time, in order):

* pixel ``c-1`` becomes retiring (if it is in the map);
* pixel ``c+1`` is assigned to bank ``(c+1) mod 3`` (if ``c+1 < PIXELS``).
  If that bank is still retiring its previous pixel, the assignment is
  pending until that pixel's sweep has ended.

A sample reaches the lanes' interpolators only after the crossings that
it implies have taken effect.

An event share for pixel ``q`` is:

* added to the bank if ``q`` owns a bank that is active, or retiring with
  the share's bin not yet swept in that lane;
* sent as a correction record (section 8.3) if ``q`` is retiring and the
  bin has been swept in that lane;
* held, with its whole event and the lane behind it, while ``q``'s bank
  assignment is pending, and applied once the bank is free. No count is
  lost at any dwell of 8,200 core cycles or more, as long as the encoder
  interval and ``SPAN`` keep to the limit that the design specification
  derives for the full input rate;
* dropped and counted in ``OUTSIDE`` in every other case: ``q`` outside
  0 to ``PIXELS``-1, already retired, or not yet assigned in ARMED, RETIRE
  or IDLE.

6.4 Retiring
------------

A retiring pixel is swept once the pixel before it has been swept (its
sweep can start 2 core cycles after the previous sweep ends), the
correction queue is empty, and every lane's release horizon (7.1) has
passed the crossing time (the stamp of the sample that crossed the centre
after the pixel, ``c+1`` for pixel ``c``). A lane that holds an event for a
pending bank (6.3) counts as past every crossing: the held share is for a
pixel at least three above the pixel swept next, so the held event lies at
least two pixels above it, and the events behind it that are not late lie
no lower, because ``u`` increases along a line (6.1). At the end of a line the
remaining pixels retire in order; after ``CONTROL.flush`` they retire
without waiting for the horizons. Encoder samples arrive at a fixed rate
during a scan, so the horizons pass the last crossing on their own; if the
encoder stops at the end of a map, the host writes ``CONTROL.flush``. The sweep reads lane 0's bank, bins 0 to
1,023, then lanes 1, 2 and 3, writes each word back as zero, and sends the
pixel record (8.2). Its bank is then free.

7 Event processing
==================

7.1 Reorder window
------------------

Each lane holds up to 4 events in timestamp order and releases the oldest
when:

* the window is full and another event arrives;
* the newest encoder stamp ``t_n`` is later than the oldest event by
  ``SPAN`` or more: ``(t_n - t) mod 2^20`` lies in ``SPAN`` to
  2^19 - 1;
* two encoder samples later than the oldest event have reached the lane
  (the second-newest stamp is later than it);
* the line ends, or ``CONTROL.flush`` is written (every event is released).

Events of one lane that arrive out of order by less than ``SPAN`` and
less than one encoder interval are thereby processed in timestamp order,
with one exception. When the window
is full, the oldest held event leaves in the cycle in which the new event
is placed, even when the new event is older than every held one, and the
new event then leaves after it. An event that arrives after a younger one
has left, this one included, is still processed; it is "late". The release horizon of the
lane is the time before which every event that is not late has been added
to its banks.

7.2 Interpolation
-----------------

An event with stamp ``t`` and energy ``E`` waits until an encoder sample
later than ``t`` exists. Its bracketing samples ``j-1`` and ``j`` are the
pair with ``t_{j-1} <= t < t_j`` among the last 4 samples. If ``t`` is
before the oldest of those samples when the lane interpolates the event,
the event is dropped and counted in ``OLD``. An event leaves the window at
the latest when the second sample later than it reaches the lane (7.1),
and a lane interpolates one event every 5 core cycles, so an event whose
pair is among the last 4 samples when its last byte is captured is never
``OLD``, unless the lane waits for a pending bank (6.3) long enough for the
pair to leave. Otherwise::

    a  = (t - t_{j-1}) mod 2^20
    w  = (a * R_j) >> 8, limited to 65,535          (Q0.16)
    u  = u_{j-1} + ((du_j * w) >>> 16)              (Q16.16, 32-bit)
    p  = u[31:16]   (signed pixel index, floor of u)
    f  = u[15:8]    (fraction, 0 to 255)
    e  = E[11:2]    (bin, 0 to 1,023)

7.3 Accumulation
----------------

The event adds ``256 - f`` to bin ``e`` of pixel ``p`` and, if ``f`` is
not 0, ``f`` to bin ``e`` of pixel ``p+1``. Each share is handled on its
own as section 6.3 states, so an event with one pixel outside the map
adds only the share of the pixel inside it (the other share is counted in
``OUTSIDE``). Every event whose two pixels both have banks adds exactly
256 units. Bank words wrap at 2^32.

A lane interpolates one event every 5 core cycles, and its accumulator
takes one per cycle. Two updates of one bin in consecutive cycles are both
counted.

8 Output stream
===============

8.1 Signalling
--------------

``out_clk`` is ``clk_core`` forwarded through an output pad. ``out_data``,
``out_valid`` and ``out_frame`` change just after each rising edge of
``out_clk`` and are sampled by the receiver at the next rising edge, with
4 ns of setup and no hold time at the chip's pins. Each 32-bit word is sent
as two half-words in consecutive cycles, bits 31:16 first. ``out_valid``
is high for every half-word of a record, ``out_frame`` for the first
half-word of each record only. Idle cycles have ``out_valid``,
``out_frame`` and ``out_data`` at 0.

8.2 Pixel record
----------------

A pixel record is one header word followed by 4,096 count words: lane 0
bins 0 to 1,023, then lanes 1, 2 and 3. It takes 8,194 consecutive cycles.

=======  ================================================
Bits     Header word
=======  ================================================
31:30    ``01``
29:16    line index (0 to 16,383)
15:0     pixel index
=======  ================================================

8.3 Correction record
---------------------

A correction record is two words, sent after the pixel record of the
pixel it corrects and never inside another record. Corrections wait in a
queue of 32 entries. A correction that finds the queue full (32 entries at
the start of the cycle in which it is taken) is dropped and its share
counted in ``OUTSIDE``, so a lane is never held by the queue. A pixel
record starts only when the queue is empty.

The queue takes at most one correction a cycle, dropped or not, and the
correction records leave in the order in which their corrections entered
it. When more than one lane has a correction ready, the queue takes the
first of them in the order 0, 1, 2, 3, 0, counting from the lane after the
one it took last (from lane 0 after a reset).

=======  =========================================================
Bits     Correction word 0
=======  =========================================================
31:30    ``10``
29:28    lane
27:26    ``00``
25:16    bin
15:0     pixel index
=======  =========================================================

=======  =========================================================
Bits     Correction word 1
=======  =========================================================
31:16    line index
15:9     0
8:0      units to add (1 to 256)
=======  =========================================================

9 SPI register port
===================

9.1 Frames
----------

The port is an SPI target in mode 0 (data sampled on the rising edge of
``spi_sclk``, changed after the falling edge), oversampled by
``clk_sys``. ``spi_sclk`` must stay high and low for at least 4 sys
cycles each (6.25 MHz at most), and ``spi_cs_n`` must stay high for at
least 4 sys cycles between frames. ``spi_cs_n`` falls at least one sys
cycle before the first rising edge of ``spi_sclk`` and rises at or after
its last falling edge. A frame is 40 bits, most significant first:

=======  ================================================
Bits     Frame
=======  ================================================
39       1 for a read, 0 for a write
38:32    register address
31:0     write data (ignored in a read)
=======  ================================================

In a read, ``spi_miso`` carries bits 31:0 of the register during the last
32 bits of the frame. The register is sampled after the rising ``spi_sclk``
edge that delivers bit 32, and bit 31 is driven before the next rising
edge. ``spi_miso`` is 0 at every other time. A frame with fewer or more
than 40 bits is ignored. A write takes effect at the ``clk_sys`` edge
after the one that captures ``spi_cs_n`` high at the end of a 40-bit
frame. Configuration reaches the core as section 9.3 says.

9.2 Registers
-------------

Addresses not listed read 0 and ignore writes. Reset values are 0 unless
stated.

=======  ==============  ====  ==================================================
Address  Name            Type  Fields
=======  ==============  ====  ==================================================
0x00     ID              RO    0x58524603
0x01     CONTROL         RW    0 ``run``; 1 ``flush`` (write 1, reads 0);
                               2 ``snapshot`` (write 1, reads 0);
                               3 ``clear_counters`` (write 1, reads 0)
0x02     STATUS          RO    0 ``config_busy``; 1 ``line`` (the line state
                               is LINE); 2 ``done`` (set when the last line of
                               a map has retired, cleared when a map starts;
                               not set when ``run`` is cleared);
                               3 ``zeroing``; 4 ``bist``; 5 ``snapshot_busy``;
                               11:8 ``overflow`` (per lane, sticky until
                               ``clear_counters``); 12 ``enc_gap`` (sticky)
0x03     INV_PITCH       RW    23:0, round(2^24 / pitch); reset 0x010000
0x04     ORIGIN          RW    31:0, encoder count of pixel 0's centre
0x05     PIXELS          RW    15:0, pixels per line (4 or more); reset 16
0x06     LINES           RW    13:0, lines per map (1 or more); reset 1
0x07     ENC_LATENCY     RW    19:0, sys cycles
0x08     SPAN            RW    19:0, sys cycles (1 to 2^18); reset 64
0x09     ENC_INTERVAL    RW    19:0, nominal encoder interval in sys cycles;
                               reset 0 (gap check off)
0x10+4N  COUNT_A lane N  RO    31:16 ``ACCEPT``, 15:0 ``CUT``
0x11+4N  COUNT_B lane N  RO    31:16 ``REFUSED``, 15:0 ``OVERFLOW``
0x12+4N  COUNT_C lane N  RO    31:16 ``OLD``, 15:0 ``OUTSIDE``
0x13+4N  COUNT_D lane N  RO    15:0 ``CORRECTED`` (correction records)
=======  ==============  ====  ==================================================

``enc_gap`` is set when ``ENC_INTERVAL`` is not 0, a line is running, and
two successive encoder words are more than twice ``ENC_INTERVAL`` apart.

Every counter is 16 bits and stops at 0xFFFF. ``OUTSIDE`` counts
dropped shares, the others count words, events or records. The counter
registers read the copy taken by the last ``snapshot``; ``snapshot_busy``
is high until the copy is complete (at most 40 sys cycles). The counts of
one copy agree: ``OLD`` counts no event whose word ``ACCEPT`` of the same
copy does not count, except events whose words were accepted before the
last ``clear_counters``.
``clear_counters`` zeroes the counters, the copies and the sticky flags.

9.3 Configuration
-----------------

Registers 0x03 to 0x09 are copied into the core's shadow registers by a
request and acknowledge handshake, which starts on a write to any of them
and takes at most 20 sys cycles (``config_busy``). The core takes a new
copy only while the line state is IDLE; a copy requested while a map
runs waits, with ``config_busy`` high, until the scan stops. So geometry,
span and latency never change during a map. ``CONTROL`` acts at once:
``run`` and ``flush`` reach the core through synchronizers within 4 core
cycles. Setting ``run`` after it has been 0 starts a new map at line 0
(ARMED); writing 1 while it is 1 starts nothing, so after
``STATUS.done`` the host writes 0 first. Clearing ``run`` ends the
current line as a flush does and then stops (IDLE).

10 TAP
======

The TAP follows IEEE 1149.1 for its state machine, instruction register and
the IDCODE and BYPASS instructions. It has no boundary-scan register, so
EXTEST and SAMPLE/PRELOAD are not implemented. ``jtag_tdo`` is driven from
the rising edge of ``jtag_tck``, half a cycle ahead of the standard's
falling edge: a falling-edge launch would leave 1.5 ns against the 22 ns
output budget at 20 MHz, below the output pad's own delay at 5 pF. The
host must sample ``jtag_tdo`` at the next rising edge of ``jtag_tck``. TDO
is 0 outside the Shift-IR and Shift-DR states.

The instructions are listed below (IR 4 bits, captures ``0001``).

=======  ============  ======  ====================================================
Code     Instruction   Length  Data register
=======  ============  ======  ====================================================
0001     IDCODE        32      0x35846001 (version 3, part 0x5846, maker field 0
                               until the customer's code is assigned, bit 0 = 1);
                               the IR after reset
0010     BIST_RUN      1       Update-DR with 1 requests a BIST run and clears the
                               TAP's done flag; with 0, nothing. Captures the
                               request bit.
0011     BIST_STATUS   14      0 ``done``, 1 ``refused``, 13:2 ``pass`` for banks
                               0 to 11 (lane L, bank B is bit 2 + 3L + B).
                               Captured at Capture-DR.
1111     BYPASS        1       bypass
others   BYPASS        1       bypass
=======  ============  ======  ====================================================

A BIST run uses a four-phase handshake. Update-DR of BIST_RUN with 1 sets
the request and clears ``done``. The core acts on a request only when it
has seen it low since its own reset. If the line state is IDLE it runs the
March C- test on all twelve banks in parallel, then zeroes them, and
acknowledges with the result; otherwise it acknowledges at once with
``refused`` set and leaves the banks untouched. Events already accepted
when a run starts are dropped, each counted in ``OLD`` or its shares in
``OUTSIDE``. Section 3.3 gives the refusal of new event words. The TAP
takes a result only at a high acknowledge that follows a low one seen
after the request was set: it copies the result, clears the request and
sets ``done``, and the core drops its acknowledge when it sees the request
low. From the Update-DR of BIST_RUN to ``done``, a run takes at most
30,000 core cycles plus 8 TCK periods.

An Update-DR of BIST_RUN with 1 while a request is pending (BIST_RUN
captures 1) changes nothing: the run or refusal in progress answers it,
and ``done`` then carries that result.

``jtag_trst_n`` clears the request, ``done`` and the TAP's copy of the
result. A run whose request falls in this way is withdrawn: the core stops
the March test, zeroes the banks and returns to IDLE without an
acknowledge. ``STATUS.bist`` falls and ``STATUS.zeroing`` is set, and the
lanes' refusal ends at most 1,040 core cycles after ``jtag_trst_n`` falls.
An acknowledge that is already high falls when the core sees the request
low. A request made after ``jtag_trst_n`` is answered by a run or refusal
of its own, within the bound above.

``rst_n`` alone leaves the TAP and the BIST result as they are, and a run
in progress ends without a result (section 3). A request that stays high
through ``rst_n`` completes, with the result of its own run or refusal,
only if the TAP had already seen its acknowledge; otherwise ``done`` stays
0 until the host clears the request with ``jtag_trst_n``. A request set
after ``rst_n`` is served once the zero pass ends, when ``clk_core`` edge 3
after the release (section 3.1) comes 1 ns or more before the TCK edge
that sets it.

The March C- test writes and reads each word with two backgrounds: solid
(all zeros, then all ones) and checkerboard (0x55555555 at even addresses
and 0xAAAAAAAA at odd, and the inverse). A bank passes when every read
matches. Bank contents after a run are zero.

11 Test mode
============

With ``test_mode`` high, the sys and TCK clock trees take ``clk_core``, the
reset synchronizers are bypassed, and the clock gates are open. With
``scan_en`` also high, the 8 scan chains shift on ``clk_core``: chain ``i``
enters on ``lane(i/2)_data[i mod 2]`` and leaves on ``out_data[i]``. The
chains and their lengths are given in the scan chain definition, a file
of the hand-off. Shift runs at 25 MHz.
