=============================================
XRF spectrum accumulator: integration notes
=============================================

The chip bins X-ray fluorescence events from four detector lanes into the
spectra of map pixels while the sample stage moves, and streams the
spectra out on a 16-bit bus. It is built on IHP SG13G2 with a 100 MHz
core, twelve SRAM banks and a ring of 96 pads on a die of 3,600 um a side.
These notes are for the engineers who place the chip on a board with its
pulse processors, encoder and host, and for those who test it. The pins,
registers and records are specified in *XRF spectrum accumulator: ports,
registers, records* (the interface specification), and the internal
structure and budgets in *XRF spectrum accumulator: design specification*.

1 Pads and supplies
===================

1.1 Pad map
-----------

The 96 pads are 24 a side, 78 signal and 18 supply pads, with a bond pad
of 70 x 70 um in front of each. The positions are listed below. West and
east run from south to north, south and north from west to east. The
bond pad of position p lies 105 um from the die edge, at
401 + 121 (p - 1) um along its side, counted from the die's lower left
corner. The pad order file of the hand-off (section 8) gives every
coordinate, cell and drive.

====  ==============  ==============  ==============  ==============
Pos.  West            South           East            North
====  ==============  ==============  ==============  ==============
1     lane1_valid     lane2_data[0]   out_data[0]     jtag_tck
2     lane1_data[0]   lane2_data[1]   out_data[1]     jtag_tms
3     lane1_data[1]   lane2_data[2]   out_data[2]     jtag_tdi
4     lane1_data[2]   VSS             IOVSS           jtag_tdo
5     lane1_data[3]   lane2_data[3]   out_data[3]     jtag_trst_n
6     VSS             lane2_data[4]   out_data[4]     test_mode
7     IOVSS           lane2_data[5]   out_data[5]     scan_en
8     lane1_data[4]   lane2_data[6]   IOVDD           VSS
9     lane1_data[5]   VDD             out_data[6]     rst_n
10    lane1_data[6]   lane2_data[7]   out_data[7]     spi_sclk
11    lane1_data[7]   lane2_valid     out_valid       spi_cs_n
12    VDD             IOVSS           VDD             clk_core
13    clk_sys         IOVDD           out_clk         spi_mosi
14    IOVDD           lane3_valid     out_frame       spi_miso
15    lane0_valid     lane3_data[0]   out_data[8]     enc_valid
16    lane0_data[0]   VDD             out_data[9]     VDD
17    lane0_data[1]   lane3_data[1]   IOVDD           enc_data[0]
18    lane0_data[2]   lane3_data[2]   out_data[10]    enc_data[1]
19    VSS             lane3_data[3]   out_data[11]    enc_data[2]
20    lane0_data[3]   lane3_data[4]   out_data[12]    enc_data[3]
21    lane0_data[4]   VSS             IOVSS           enc_data[4]
22    lane0_data[5]   lane3_data[5]   out_data[13]    enc_data[5]
23    lane0_data[6]   lane3_data[6]   out_data[14]    enc_data[6]
24    lane0_data[7]   lane3_data[7]   out_data[15]    enc_data[7]
====  ==============  ==============  ==============  ==============

1.2 Supplies
------------

The core and the pad ring have separate supplies, whose ranges are those
of the kit's timing views at the slow and fast corners. The supplies are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 24 42

   * - Supply
     - Nominal
     - Range
     - Pads
     - Positions
   * - VDD
     - 1.2 V
     - 1.08 to 1.32 V
     - 5 ``sg13g2_IOPadVdd``
     - west 12, south 9 and 16, east 12, north 16
   * - VSS
     - 0 V
     - reference
     - 5 ``sg13g2_IOPadVss``
     - west 6 and 19, south 4 and 21, north 8
   * - IOVDD
     - 3.3 V
     - 3.0 to 3.6 V
     - 4 ``sg13g2_IOPadIOVdd``
     - west 14, south 13, east 8 and 17
   * - IOVSS
     - 0 V
     - reference
     - 4 ``sg13g2_IOPadIOVss``
     - west 7, south 12, east 4 and 21

The pad cells abut into continuous supply buses around the ring, and the
VDD and VSS pads also feed the core's power ring (design specification,
section 8.1). The sign-off power analysis of run r10 gave 77.6 mW of core
power over the testbench's sustained workload, about 65 mA from VDD or
13 mA a VDD pad, with a static drop of 0.63%. The current drawn from IOVDD by the output pads has not
been analysed (section 10).

2 Board load, drive and port timing
===================================

2.1 Outputs
-----------

All 21 outputs (``out_data[15:0]``, ``out_valid``, ``out_frame``,
``out_clk``, ``spi_miso``, ``jtag_tdo``) are ``sg13g2_IOPadOut16mA``
pads, 16 mA drivers from IOVDD. Timing was closed in every mode for a
board load of 5 pF on every output (``set_load 5.0`` in the operating and
scan constraints). That load lies above the pad's Liberty
``max_capacitance`` at the slow and typical corners but inside its delay
tables, which extend to 15 pF, and sign-off accepts it on the pad pins of
all 21 outputs for that reason. The limits of the kit's I/O views are
listed below.

===============================================  ==========  ==========  ==========
Item                                             Slow        Typical     Fast
===============================================  ==========  ==========  ==========
``max_capacitance`` of the 16 mA pad's pin       2.10 pF     4.21 pF     6.50 pF
Load the timing was closed for                   5 pF        5 pF        5 pF
===============================================  ==========  ==========  ==========

At the slow corner the pad takes 3.40 ns (rising) and 3.25 ns (falling)
from ``c2p`` to the pin into 5 pF, with a transition of 2.08 ns (design
specification, section 5.1).

The board must keep the total load of each output, trace, receiver input
and probe together, at or below 5 pF. A larger load slows the output bus
and ``out_clk`` alike, so their budgets no longer hold.

2.2 Inputs
----------

All 57 inputs are ``sg13g2_IOPadIn`` pads with a pin capacitance of
0.22 pF. The constraints drive every input as an ``sg13g2_buf_4`` would,
which gives an edge of about 0.36 ns at the pad. A slower edge lengthens
the input pad's delay, and the kit's pad view allows at most 3.5 ns. The
input threshold of the pad is not centred on half of IOVDD, so slow edges
on ``clk_core``, ``clk_sys`` and ``jtag_tck`` also move the duty cycle
seen inside the chip (the kit's I/O library notes on input performance).

2.3 Port timing
---------------

All budgets hold at the chip's pins, against the rising edge of the named
clock at its own pin. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Ports
     - Clock
     - Requirement
   * - ``laneN_data``, ``laneN_valid``, ``enc_data``, ``enc_valid``
     - ``clk_sys``
     - valid from 9 ns after one rising edge until 2 ns after the next
       (setup 11 ns, hold 2 ns)
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - ``clk_sys``
     - as the lane inputs. They are sampled by ``clk_sys`` registers with
       no synchronizer, so the SPI host runs from ``clk_sys``.
   * - ``spi_miso``
     - ``clk_sys``
     - changes at most 10 ns after a rising edge
   * - ``out_data``, ``out_valid``, ``out_frame``
     - ``out_clk``
     - change just after each rising edge of ``out_clk`` and are valid
       for the receiver with 4 ns of setup and no hold before the next
   * - ``jtag_tms``, ``jtag_tdi``
     - ``jtag_tck``
     - valid from 20 ns after a rising edge until the next rising edge
   * - ``jtag_tdo``
     - ``jtag_tck``
     - launched on the rising edge, valid 22 ns after it and until the
       next rising edge, changing no earlier than 0 ns after it
       (section 7.3)

``out_clk`` is ``clk_core`` forwarded through an output pad of the same
type as the bus, so the traces of ``out_clk`` and of the bus are matched
on the board to keep the 4 ns at the receiver. It runs whenever
``clk_core`` runs, in reset too. Idle cycles carry zeros on
``out_data``, ``out_valid`` and ``out_frame``.

3 Clocks
========

The three input clocks are asynchronous to each other. ``clk_sys`` is
shared with the pulse processors and the encoder, which are synchronous
to it at the pins. The clocks are listed below.

====================  ========  ==========  ========  ==========  ===================
Clock                 Pin       Frequency   Period    Duty cycle  Setup uncertainty
====================  ========  ==========  ========  ==========  ===================
``clk_core``          north 12  100 MHz     10 ns     50%         0.30 ns
``clk_sys``           west 13   50 MHz      20 ns     50%         0.60 ns
``jtag_tck``          north 1   20 MHz max  50 ns     50%         1.5 ns
``clk_core`` (scan)   north 12  25 MHz      40 ns     50%         1.2 ns
====================  ========  ==========  ========  ==========  ===================

The setup uncertainty is 3% of each period, and the constraints hold no
other allowance for the clock source. The peak period jitter of each
clock at its pin, from the oscillator and the board together, must
therefore stay below the figure in the table. The hold uncertainty of
0.05 ns holds no allowance for source jitter, which cancels in a hold
check between launch and capture on the same edge.

Every clock is constrained with a duty cycle of 50%. The registers of the
core and sys domains take the rising edge alone, and the TAP's update
registers take the falling edge of ``jtag_tck``. No tolerance on the duty
cycle has been analysed (section 10). Until it is, the board holds each
clock close to 50%, with the fast edges of section 2.2.

``clk_core`` and ``clk_sys`` run at their nominal frequencies, whose ratio
of two the throughput limits of the design specification (section 6)
assume. ``jtag_tck`` may run at any rate up to 20 MHz and may be stopped
between scans.

A 125 MHz grade of the same die runs ``clk_core`` and ``out_clk`` at
8 ns, with a setup uncertainty of 0.24 ns, and every other clock as above
(design specification, section 13). A die is sorted into it at test
(section 7.4).

4 Power-up and resets
=====================

4.1 Power-up
------------

``rst_n`` and ``jtag_trst_n`` are held low while the supplies come up and
until both are within range and ``clk_core`` and ``clk_sys`` run. With
both resets low at power-up, the TAP's BIST request starts at 0 and the
core serves the first request after power-up. ``test_mode`` and
``scan_en`` are held low from power-up by a connection to VSS or by a
driver that is low from power-up. No order between VDD and IOVDD has
been specified or analysed (section 10).

4.2 Reset lengths
-----------------

Each reset asserts at once and is released through a two-stage
synchronizer in its own domain (design specification, section 3). The
minimum low times are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Reset
     - Minimum low time
     - Release
   * - ``rst_n``
     - 80 ns (4 ``clk_sys`` cycles), with ``clk_core`` and ``clk_sys``
       running
     - The core and sys domains leave reset at the second edge of their
       own clock after the pin rises. The core then zeroes all twelve
       banks in 1,032 core cycles, during which every lane refuses event
       words.
   * - ``jtag_trst_n``
     - 50 ns (1 TCK period), and ``jtag_tck`` may be stopped
     - The TAP leaves reset at the second rising edge of ``jtag_tck``
       after the pin rises, in Test-Logic-Reset with IDCODE selected.

After ``rst_n`` rises, the lanes, the encoder port and the SPI target
take their first transfer at the fourth rising edge of ``clk_sys``, and
only after ``valid`` or ``spi_cs_n`` has been seen idle at the third. An
event word whose first byte reaches the pins 10.385 us or more after
``rst_n`` rises is the first one that can be accepted, and a word with
any byte before 10.326 us is refused and counted in ``REFUSED``. The
pulse processors can therefore be released with the chip and send from
the start, or hold their first word back by about 10.4 us so that none is
refused. After ``jtag_trst_n`` rises, the TAP takes ``jtag_tms`` first at
the third rising edge of ``jtag_tck``. The interface specification
(sections 3.1 to 3.4) gives every edge and the windows in which a clock
edge near a reset or crossing may count either way.

4.3 Order of resets
-------------------

The two resets are independent, and at power-up they may be released in
either order. ``rst_n`` resets the core and sys logic and leaves the TAP
as it is. ``jtag_trst_n`` resets the TAP, its BIST request and its copy of
the result, and nothing else. A ``rst_n`` during a BIST run ends the run
without a result and leaves the TAP's request high, and the core serves no
request that it has not seen low since its reset. The host therefore
pulses ``jtag_trst_n`` after such a ``rst_n`` before it starts another run.

4.4 Time origin
---------------

The pulse processors and the encoder are reset from the same ``rst_n`` as
the chip, and each follows the chip's rule for the time origin: counting
the first rising edge of ``clk_sys`` after ``rst_n`` rises as edge 1, the
timestamp counter reads 0 at edge 4 (interface specification, section 3).
A pulse processor that counts from another edge places every event off by
its offset, and at the shortest dwell each 16 sys cycles of offset move an
event by one fraction LSB. ``ENC_LATENCY`` is set to the encoder's own
latency plus its four-byte transfer, in sys cycles, so that each sample is
stamped with the cycle in which the encoder latched its position.

5 Programming before a scan
===========================

The host reaches the registers through the SPI target (interface
specification, section 9), in mode 0 with 40-bit frames, most significant
bit first: bit 39 is 1 for a read, bits 38:32 the address and bits 31:0
the data. Its timing is listed below.

=========================================  =============================================
Item                                       Requirement
=========================================  =============================================
``spi_sclk`` high and low times            4 ``clk_sys`` cycles each, at least
                                           (6.25 MHz at most)
``spi_cs_n`` high between frames           4 ``clk_sys`` cycles, at least
``spi_cs_n`` around a frame                falls at least one ``clk_sys`` cycle before
                                           the first rising edge of ``spi_sclk`` and
                                           rises at or after its last falling edge
Frame                                      exactly 40 bits, with ``spi_cs_n`` raised
                                           after every frame
``spi_miso``                               bits 31:0 of a read in the last 32 bits of
                                           the frame, sampled by the host on the rising
                                           edge of ``spi_sclk``, and 0 at every other
                                           time
=========================================  =============================================

A map is programmed and started in the order below. A configuration write
reaches the core only while no map runs, so geometry, span and latency
never change during a map.

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - Step
     - Access
     - Purpose
   * - 1
     - read ``ID`` (0x00)
     - 0x58524603 confirms the SPI link
   * - 2
     - read ``STATUS`` (0x02) until ``zeroing`` (bit 3) is 0
     - the zero pass after reset or BIST has ended
   * - 3
     - write ``INV_PITCH``, ``ORIGIN``, ``PIXELS``, ``LINES``,
       ``ENC_LATENCY``, ``SPAN`` and ``ENC_INTERVAL`` (0x03 to 0x09)
     - map geometry, encoder latency, reorder span and the nominal encoder
       interval, which turns on the ``enc_gap`` check
   * - 4
     - read ``STATUS`` until ``config_busy`` (bit 0) is 0
     - the core has taken the configuration (at most 20 sys cycles)
   * - 5
     - write ``CONTROL`` (0x01) with ``clear_counters`` (bit 3)
     - counters, their copies and the sticky flags are zero
   * - 6
     - write ``CONTROL`` with ``run`` (bit 0)
     - the map starts at line 0 and waits for the stage (ARMED)
   * - 7
     - write ``CONTROL`` with ``snapshot`` (bit 2), with ``run`` (bit 0)
       kept at 1 while a map runs (0x5), wait for ``snapshot_busy``
       (bit 5) to clear, read 0x10 to 0x1F
     - per-lane counters, at any time
   * - 8
     - read ``STATUS`` until ``done`` (bit 2) is 1, or write ``CONTROL``
       with ``flush`` (bit 1) if the encoder stops at the end of the map,
       with ``run`` (bit 0) kept at 1 while the map runs (0x3)
     - the last pixels are retired and sent

The reset value of ``SPAN`` (64 sys cycles) is too long for full-rate
traffic at the shortest dwell. Before such a scan the host lowers
``SPAN`` and keeps the encoder interval within the limit of the design
specification (section 6.2).

6 Output stream
===============

Each 32-bit word leaves as two half-words on ``out_data`` in consecutive
``out_clk`` cycles, bits 31:16 first. ``out_valid`` is high for every
half-word of a record and ``out_frame`` for the first half-word of each
record. A pixel record is one header word and 4,096 count words (lane 0
bins 0 to 1,023, then lanes 1, 2 and 3), 8,194 cycles in all. A
correction record of two words follows the pixel record that it corrects
and never interrupts another record. Counts are in 1/256 of an event. The
words are listed below (interface specification, section 8).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Word
     - Bits
   * - Pixel header
     - 31:30 ``01``, 29:16 line index, 15:0 pixel index
   * - Count
     - 31:0 count of one bin, wrapping at 2^32
   * - Correction word 0
     - 31:30 ``10``, 29:28 lane, 27:26 ``00``, 25:16 bin, 15:0 pixel index
   * - Correction word 1
     - 31:16 line index, 15:9 zero, 8:0 units to add (1 to 256)

7 Production test
=================

7.1 Test pins
-------------

Scan test and memory BIST are the production tests. The test pins of each
mode are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 14 12 24 32

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clock
     - Other pins
   * - Operation
     - 0
     - 0
     - as section 3
     - none
   * - Scan shift
     - 1
     - 1
     - 25 MHz on ``clk_core``
     - ``rst_n`` and ``jtag_trst_n`` high, ``clk_sys`` and ``jtag_tck``
       low
   * - Scan capture
     - 1
     - 0
     - 25 MHz on ``clk_core``
     - as in shift
   * - Memory BIST
     - 0
     - 0
     - 100 MHz on ``clk_core``
     - no map running

7.2 Scan
--------

Every register is an ``sg13g2_sdfrbpq`` scan cell, and the registers form
8 chains. With ``test_mode`` high, the sys and TCK clock trees take
``clk_core``, the reset synchronizers are bypassed so that ``rst_n`` acts
on every register at once, and the clock gates are open. ``clk_sys`` and
``jtag_tck`` are then unused and are held low, and ``out_clk`` carries
the 25 MHz test clock. The SRAMs are not scanned and stay on their
functional ports.

The tester changes its inputs 10 ns after a rising edge of ``clk_core`` at
the pin and strobes the outputs 10 ns before the next (design
specification, section 5.9). ``rst_n`` must also change exactly 10 ns
after a rising edge in the scan modes, because its recovery and removal
are timed for that instant alone. The scan outputs reach ``out_data[7:0]``
only while ``test_mode`` and ``scan_en`` are both high. In capture those
pins carry the output registers, so the first bit of an unload is strobed
after ``scan_en`` has returned high. Chain i enters on
``lane(i/2)_data[i mod 2]`` and leaves on ``out_data[i]``. The chain map
is listed below, with the lengths that run r10 shifted on the final
netlist.

=====  ================  =============  ======  ==========  ==============
Chain  Scan-in           Scan-out       Stages  Scan cells  Lockup latches
=====  ================  =============  ======  ==========  ==============
0      lane0_data[0]     out_data[0]    1,679   1,680       2
1      lane0_data[1]     out_data[1]    1,680   1,680       1
2      lane1_data[0]     out_data[2]    1,680   1,680       1
3      lane1_data[1]     out_data[3]    1,680   1,680       1
4      lane2_data[0]     out_data[4]    1,680   1,680       1
5      lane2_data[1]     out_data[5]    1,680   1,680       1
6      lane3_data[0]     out_data[6]    1,680   1,680       1
7      lane3_data[1]     out_data[7]    1,680   1,680       1
=====  ================  =============  ======  ==========  ==============

Chain 0 starts with the four registers of the TAP's instruction register,
which take the falling edge of ``clk_core``. The last of them and the
first rising-edge register take the same bit in one shift cycle, so chain
0 has one stage fewer than it has cells. A lockup latch where a chain
passes from one clock tree to another is transparent while ``clk_core``
is low and adds no stage. A bit driven in shift cycle c appears on the
scan-out of a chain of n stages in cycle c + n. One full load or unload
takes 1,680 shift cycles, 67.2 us at 25 MHz. The scan chain definition of
the hand-off lists every cell in chain order with its stage, clock tree
and edge.

7.3 Memory BIST from the TAP
----------------------------

The TAP follows IEEE 1149.1 for its state machine, with a 4-bit
instruction register and the instructions IDCODE (0001), BIST_RUN (0010),
BIST_STATUS (0011) and BYPASS (1111 and every unassigned code). Registers
shift least significant bit first. The TAP instruction table of the
hand-off gives every code and bit. The host keeps to the port timing of
section 2.3 and samples ``jtag_tdo`` at the rising edge of ``jtag_tck``.
Because ``jtag_tdo`` is launched on that same rising edge, the host's hold
time on it must not exceed 0 ns, or the host samples it ahead of the edge,
as the BIST testbench does 2 ns before it.

A run tests all twelve banks with March C- in both backgrounds, then
zeroes them. It is requested while no map runs (``CONTROL.run`` is 0 and
the line state is IDLE), with ``test_mode`` low and ``clk_core`` at
100 MHz, and after the zero pass that follows ``rst_n``. The sequence
below is the one the BIST testbench runs on the final netlist. Each IR
scan from Run-Test/Idle back to it takes 10 TCK cycles and each DR scan
of n bits takes n + 5.

.. list-table::
   :header-rows: 1
   :widths: 6 30 12 52

   * - Step
     - TAP operation
     - TCK cycles
     - Result
   * - 1
     - ``jtag_tms`` high for 5 cycles, then low for 1
     - 6
     - Run-Test/Idle
   * - 2
     - IR scan 0001, DR scan of 32 bits
     - 47
     - IDCODE 0x35846001, and the IR captures 0001
   * - 3
     - IR scan 0010, DR scan of 1 bit with 1
     - 16
     - the request is set at the rising edge that leaves Update-DR
   * - 4
     - IR scan 0011, then DR scans of 14 bits until bit 0 (``done``) is 1
     - 10, then 19 a poll
     - the status of the last run
   * - 5
     - check bit 1 (``refused``) is 0 and bits 13:2 are all 1
     - none
     - every bank passes

A run takes at most 30,000 core cycles plus 8 TCK periods from the
Update-DR of BIST_RUN to ``done`` (interface specification, section 10).
Run r10 measured 13,363 core cycles on the final netlist, with all twelve
banks passing, which at 20 MHz TCK is about 140 polls. A bank that fails
reads 0 at bit 2 + 3L + B of BIST_STATUS, for lane L and bank B, and the
TAP instruction table names its macro, for example bit 6 for
``u_core.u_lane1.u_accumulator.g_slice[1].u_slice.u_sram.u_macro``. A
request during a map is refused: ``refused`` reads 1, every pass bit 0,
and the banks are untouched. ``jtag_trst_n`` clears the request, ``done``
and the pass bits.

7.4 Sorting into the 125 MHz grade
----------------------------------

Every die is the same layout, signed off at 100 MHz and at 125 MHz. A die
that passes the tests of sections 7.2 and 7.3 at 100 MHz is sold at
100 MHz. It is sorted into the 125 MHz grade when two further tests pass
with ``clk_core`` at 8 ns and every other clock as in section 3:

* memory BIST from the TAP, as in section 7.3, with ``clk_core`` at
  125 MHz (run r18 measured 13,366 core cycles, 106.9 us, on the final
  netlist at 8 ns);
* the functional patterns of the production program, applied at the pins
  at 8 ns with the port timing of section 2.3.

Scan shift and capture run at 25 MHz in both grades, so the scan
patterns screen stuck-at faults only and no path delay. The chip has no
at-speed capture mode, so the core's 8 ns paths are screened only as far
as the BIST and the functional patterns exercise them. This is a known
weakness of the grade's test (section 10).

8 Hand-off files
================

``make handoff`` builds the hand-off views from the final layout into
``build/handoff/``, whose ``work/`` folder holds the session logs and is
not part of the hand-off. The views are not kept in the repository. They
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``xrf_chip.gds``
     - layout with pads, bond pads, seal ring and fill
   * - ``xrf_chip.v``
     - final netlist with pads, scan chains and lockup latches, and the
       physical cells of the pad ring and the fill
   * - ``xrf_chip.lef``
     - abstract of the chip with its 82 pins on the bond pads
   * - ``xrf_chip_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``,
       ``_fast_1p32V_m40C.lib``
     - timing view of the functional mode at each corner
   * - ``xrf_chip_slow_1p08V_125C.spef``, ``_typ_1p20V_25C.spef``,
       ``_fast_1p32V_m40C.spef``
     - parasitics of the signal nets at each corner (section 8.1)
   * - ``xrf_chip_func.sdc``, ``_bist.sdc``, ``_shift.sdc``,
       ``_capture.sdc``
     - constraints of each mode as sign-off reads them, with propagated
       clocks
   * - ``xrf_chip_pad_order.csv``
     - side, position, bond pad centre, cell, signal, direction, drive and
       load limits of every pad
   * - ``xrf_chip_scan_chains.txt``
     - test pin values, and each chain's scan-in, scan-out, length and
       ordered cells with their clock, edge and stage
   * - ``xrf_chip_tap_instructions.csv``
     - instruction codes, IDCODE fields and the bits of every data
       register
   * - ``xrf_chip_spares.csv``
     - every spare cell with its cell, centre, region, state and cluster
       (section 9.1)
   * - ``xrf_chip.sha256``
     - checksums of the files above

8.1 Parasitics
--------------

The kit's extraction rules hold a single RC corner. Each corner's SPEF is
the extraction of the signal nets with those rules, with its capacitance
unit scaled as sign-off scales it: 1.12 at the slow corner, 1.00 at the
typical corner and 0.88 at the fast corner, with resistance unscaled.
The 78 nets that join each pad to its bond pad have no routed wire and are
left out, as in sign-off's extraction, so a timer that reads the SPEF
reports them as unannotated and takes each pin's load from the SDC's
``set_load``.

9 Metal-only fixes
==================

A fault found after the masks are made is fixed on the spare cells, so
that only metal and via masks change. The released chip holds 1,470 spare
cells in 98 clusters among the registers of each unit (design
specification, section 7.5). Their inputs are tied low, their outputs are
open, and they are on no scan chain.

9.1 Spare table
---------------

The spare table of the hand-off is the input of every fix. It is written
by ``scripts/spare_table.py`` from the final DEF and checked with every
sign-off run (``make spare-table``). Its columns are listed below.

=========  ================================================================
Column     Content
=========  ================================================================
instance   instance name, ``spare_<region>_<cluster>_<cell>_<index>``
cell       library cell
x_um       cell centre, um from the die's lower left corner
y_um       cell centre
region     lane0 to lane3, rotation_output or north
state      ``free`` (inputs tied, output open), ``tie`` (a tie-low that
           ties spare inputs) or ``used`` (taken by a fix)
cluster    cluster number within the region
=========  ================================================================

9.2 Making a fix
----------------

The released RTL, testbench and scripts stay as they are, so that
``make`` rebuilds the released database. A fix consists of the items
below, and ``make signoff`` builds and judges it after the chip.

1. The RTL and testbench changes, as patches in ``eco/`` that ``make``
   applies to a copy in ``build/eco/src``. The patched testbench must be
   seen to fail on the released RTL once.
2. Synthesis of the patched copy with the chip's synthesis script.
3. The list of registers whose next state differs between that netlist
   and the released one, from an equivalence proof that pairs registers
   by name and gives a counterexample for each
   (``tools/eco_diff.sh``).
4. ``scripts/eco_patch.py``, which corrects each listed register input on
   spare cells. Both netlists are simulated on random patterns and on
   patterns around each counterexample, and the patch uses the smallest
   of these forms: a rewire to an existing net, an inverter, an XOR of the
   old input with an existing net that equals the difference, or an AND of
   two existing nets that clears, sets or flips the old value. It takes
   the nearest free spares from the table and writes the connection
   commands. A difference that needs more than two existing nets stops the
   script.
5. ``flow/metal_eco.tcl``, first as a connect step on the released
   database, whose netlist must be proved equal to the patched RTL's
   before any wire is drawn. The route step then locks every cell,
   removes the wires of the touched nets only, routes them (incremental
   global route, then detailed route), and streams the GDS with the
   chip's seal ring and fill.
6. Sign-off with ``signoff/xrf_chip_eco.toml``: the chip's limits and
   settings, the fix's own netlist and layout, and a ``[frozen]`` table
   that holds the base layers (every cell and fill cell in its place),
   the pins, the pin order and the outline of the released database.
   Its goals allow no cell added, removed, moved or resized. The
   project's own checks compare every non-metal layer of the fix's GDS
   with the released GDS (``make eco-base-layers``) and count the spares
   used against a target of 8 (``make eco-spares``).

A spare flip-flop that a fix takes into use stays off the scan chains,
and a fix that needs it must connect its clock to the leaf net of the
tree that serves its neighbours.

9.3 Revisions
-------------

The version field of the IDCODE and the low byte of the SPI ``ID``
register give the revision, as listed below.

========  ============  ============  ==================================================
Revision  IDCODE        SPI ``ID``    Dies
========  ============  ============  ==================================================
1         0x15846001    0x58524601    releases 1.1 to 2.0
2         0x25846001    0x58524602    the first metal fix of section 9.4, a drill of
                                      the procedure on the layout of release 2.0
3         0x35846001    0x58524603    release 3.0, a new layout of every layer with the
                                      lane, correction queue and BIST handshake mends
========  ============  ============  ==================================================

9.4 First metal revision drill
------------------------------

The first fix, made as a drill of the procedure on the layout of release
2.0 (commit ``de9d30e``), set the revision fields to 2. Its patches
(``eco/``), layout script (``flow/metal_eco.tcl``), patcher, make rules
(``scripts/metal_fix.mk``, ``scripts/eco_checks.mk``) and sign-off
configurations (``xrf_chip_eco``, ``xrf_chip_eco_125``) stay in the tree
and run at that commit. They apply to revision 1 and are not part of the
build of revision 3.

The equivalence proof listed four changed register inputs: bits 28 and 29
of the TAP's data shift register and bits 0 and 1 of the SPI read shift
register. On the 2.0 layout four spares were used (three XOR gates and
an inverter, 26 to 167 um from their registers; release 1.3 used six).
No cell was added, removed, moved or resized, and the
base layers of its GDS equal the released chip's. In release run r19 the
XOR of its non-metal layers against the chip's GDS found no difference,
and the TAP test of the patched bench on its final netlist read the IDCODE
0x25846001 and passed the BIST, while on the released netlist it fails on
the IDCODE. Its two sign-off runs were cut short by a memory shortage in
r19 and were repeated on the same build: ``SIGNOFF PASS xrf_chip_eco`` (31
checks, 0 cells added, removed, moved or resized, 17 nets rerouted), and
at 8 ns every check passed but the record, which lacked the retire-time
figure recorded since.

10 Deviations and open items
============================

The chip departs from its standards and plan, or leaves work open, in the
items below. The last column gives the figure of release run r21
(release 3.0), or says that the item was not analysed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - No.
     - Item
     - Effect or reason
     - Release run
   * - 1
     - ``jtag_tdo`` is launched on the rising edge of ``jtag_tck``, not
       the falling edge of IEEE 1149.1
     - A falling-edge launch would leave 1.5 ns of the 22 ns output budget
       at 20 MHz, below the output pad's 3.40 ns into 5 pF. The host
       samples at the next rising edge with a hold time of 0 ns or less.
     - none
   * - 2
     - ``jtag_tdo`` is driven to 0, not high impedance, outside Shift-IR
       and Shift-DR
     - ``jtag_tdo`` cannot be wired together with the TDO of other
       devices. A daisy chain through TDI is unaffected.
     - none
   * - 3
     - No boundary-scan register, so EXTEST and SAMPLE/PRELOAD are not
       implemented
     - Board interconnect is not testable through the TAP
     - none
   * - 4
     - Output load of 5 pF above the 16 mA pad's Liberty
       ``max_capacitance`` (2.10 pF slow, 4.21 pF typical)
     - Accepted inside the pad's delay tables, which extend to 15 pF
     - release 2.0 (r19): worst output setup slack +2.152 ns at 100 MHz
       (``spi_miso``, slow corner) and +0.377 ns at 125 MHz
       (``out_data[15]`` against ``out_clk``), worst output hold
       +0.282 ns (``out_data[9]``, fast corner), functional mode; in r21
       sign-off timing passes at both rates with these loads
   * - 5
     - Cell count above the estimate of about 31,000 instances
     - 67,209 cells after the first area pass (r01), 68,382 cells and
       1.485 mm2 of standard cells at sign-off (r10). The core grew to
       2,872.8 um and the die to 3,600 um a side, from the planned
       2,640 um and about 3,360 um.
     - 71,509 cells after synthesis, 91,539 instances routed with the
       spares, the pad ring and bond pads (fill and decap cells left
       out), 1.604 mm2 of standard cells (57.85% utilization)
   * - 6
     - Four mutants of the all-modules draw and one of the control draw
       survive at both core rates, within both bars
     - Each survivor is read in the testbench notes as equivalent or as
       changing only what the interface specification leaves free
     - mutants 26 of 30 and 19 of 20 at 10 ns and at 8 ns (r23,
       ``SIGNOFF PASS`` of both configurations at the release bars)
   * - 7
     - The kit's full DRC rule set reports 1,056 markers of its recommended
       rule Pad.fR (metal exit from a bond pad at least 7 um) on Metal2 to
       TopMetal2 at the pad cells' outer edge. The strict antenna deck
       reports none.
     - The pad cells end their pad metal in a 3 um stub at their outer
       edge, and the bond pad joins the stub. The rule asks for pad metal
       7 um into the cell, where the cell has its IOVSS bus on Metal3 to
       TopMetal2, so no added shape can meet it without a short or a
       spacing error. Moving the bond pads 2.5 um into the cells left 1,122
       markers, and 3.0 um left the pad nets open to the extractor. The
       mandatory rules are clean.
     - strict antenna deck: 0 markers on the r15 and the r21 layouts;
       full rule set
       on r15: 1,056 Pad.fR markers from all 37 tables but the extra
       rules, and the same 1,056 on r21 (run r23); on the r13 layout the
       whole set gave the same 1,056. The
       extra-rules table did not end on any layout (96 minutes and
       15.0 GB on the 2.0 layout's GDS before its last ECO change, no
       rule finished)
   * - 8
     - Duty-cycle tolerance of the clocks not analysed
     - Timing is closed at 50% on every clock
     - not analysed
   * - 9
     - Supply sequence between VDD and IOVDD not specified
     - Both resets are held low until both supplies are in range
     - none
   * - 10
     - IOVDD current and simultaneous switching of the 21 output pads
       (19 on the east side, with 2 IOVDD and 2 IOVSS pads) not analysed
     - Up to 19 outputs, ``out_clk`` included, switch on one edge into
       5 pF each
     - not analysed
   * - 11
     - No ATPG patterns or fault coverage figure
     - The chains are checked only by a shift simulation of the final
       netlist
     - shift of all 8 chains passes
   * - 12
     - The 125 MHz grade is sorted by BIST at 125 MHz and the functional
       patterns at 8 ns (section 7.4); scan shift and capture run at
       25 MHz, and there is no at-speed capture mode
     - Path delays of the core are screened only as far as those tests
       exercise them
     - BIST at 8 ns on the final netlist: 13,366 core cycles, all 12
       banks pass
   * - 13
     - Release 1.3 carries a repair buffer on 21 of its 384 ``A_DOUT``
       nets (20 ``sg13g2_buf_1`` and one ``sg13g2_buf_4``), where the read
       path of the design specification, section 5.4, allows none
     - Release 1.3 met its read-capture timing at 100 MHz with them.
       Release 2.0 marks every ``A_DOUT`` net dont-touch and checks the
       final layout
     - ``make read-capture``: no cell on any ``A_DOUT`` net
   * - 14
     - The timing views model the functional mode only, without path
       exceptions that use ``-through`` or ``-to``
     - The views may be tighter than the constraints on those paths
     - none
   * - 15
     - Parasitics of the slow and fast corners are the nominal extraction
       with capacitance scaled by 1.12 and 0.88 (section 8.1)
     - The kit's rules hold one RC corner
     - none
   * - 16
     - A burst of more than 32 late shares while one pixel record is on
       the bus: the corrections past the queue's 32 entries are dropped
       and counted in ``OUTSIDE`` (interface specification, section 8.3)
     - The queue drains only between records of 8,194 cycles, and holding
       the lane that long lost its ordinary events to ``OLD``. Such a
       count is accounted for but not sent
     - ``test=correction_burst``: 24 and 32 records, 8 drops counted
   * - 17
     - Encoder words at most 250,000 sys cycles (5 ms) apart and
       ``ENC_LATENCY`` at most 250,000 while a map runs (interface
       specification, section 4.1)
     - Stamps are 20 bits and compare in order only within 2^19 sys
       cycles (design specification, section 6.4)
     - none
