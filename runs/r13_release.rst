=====================================================
r13  Release 1.1: clock trunk with its TCK branch
=====================================================

A fresh clone of commit ``92422a9`` in a folder beside the project ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from an empty build
folder: synthesis, every layout stage with the clock trunk and the
two-round ECO, fill and seal ring, the hand-off views, the ``signoff``
command on ``xrf_chip`` at the release bars in the func, bist, shift and
capture modes at the slow, typical and fast corners, and then every own
check. It took 90 minutes (10:46 to 12:16) and ended with exit status 2.

The verdict line::

    SIGNOFF FAIL xrf_chip (not signed off): 29 passed; failed: mutants;
      not applicable: frozen, rebuilt, levels, faults

The chip is not signed off. One sign-off check fails, and every own check
passes:

- ``mutants``: 25 of 30 over all modules against a bar of 26 (18 of 20 in
  control logic, bar 14). The same five survivors as in r12, each read in
  ``tb/README.rst`` as equivalent or not visible at the pins. Three
  attempts on the bar have been made, and the row stays on the pending
  list.

``lock`` passed, since the clone sat beside the project. ``record``
passed against the figures renewed from the same layout before the run
(``92422a9``).

Cause and fix of the clock skew
===============================

In r12, ``clk_core`` register skew was 0.426 ns at the slow corner against
the target of 0.30 ns, although the same trunk had given 0.190 to
0.255 ns on the trial layouts of r11. The tap arrivals of the r12 layout,
read on its extraction, showed every lane stripe 0.25 to 0.30 ns after the
north strip, with the taps inside each stripe matched as planned. The cause
was one buffer: the TCK multiplexer hung on the spine net behind the
test-mode delay cells, and its 1.2 mm wire made the repair split the
spine net. The lane 0 stripe buffer then sat behind that buffer and the
wire to the multiplexer, and its input arrived 0.25 ns after the north
strip's (3.294 ns against 3.047 ns), a delay that every lower stripe
inherits along the spine.

The TCK multiplexer now has a branch buffer of its own beside the spine
buffer, fed from the same delay cells (``flow/clock_trunk.tcl``,
``54c2ad2``). The spine net keeps its two stripe loads, and the stripe
inputs arrive 0.02 ns apart (3.156 and 3.176 ns). The TCK multiplexer sees
the edge at 3.330 ns, 0.02 ns later than in r12, so the TAP's port
registers keep their place near the mean of ``clk_scan``.

Sign-off report
===============

The checks of run r13 and lines from its report are listed below.

=============  ======  =======================================================
Check          Result  Lines from the report
=============  ======  =======================================================
slack          pass    84 of 84; worst setup +1.405 ns (func and bist, slow:
                       ``read_data_q[7]`` of lane 1 bank 0 into its
                       ``B_DIN[21]``), shift +5.723 ns, capture +9.365 ns;
                       worst hold +0.122 ns (fast, every mode)
clocks         pass    32 of 32
sdc            pass    40 of 40
electrical     pass    37 of 37
drc            pass    3 of 3, 591 rules and density; 1,056 Pad.fR markers
                       inside the pad cells and bond pads not counted
lvs            pass    22 of 22, on the filled and sealed final layout
ir, power      pass    0.69% (8.23 mV) at 83.6 mW over the workload
coverage       pass    lines 98.2%, branches 95.2%
bench          pass    17 of 17
gatesim        pass    24 of 24
equiv, rtl     pass    6 of 6, 7 of 7
crossings      pass    20 of 20
exceptions     pass    24 exceptions over 2,496 endpoints
goals          pass    retire 8,194 cycles, 8 cycles an event, die
                       12,960,000 um2
record         pass    17 of 17, setup slack 1.405 ns against 1.405 ns
mutants        fail    25 of 30 (bar 26); 18 of 20 in control (bar 14)
=============  ======  =======================================================

Own checks
==========

The own checks, run by the same ``make signoff`` on the final netlist and
layout, are listed below.

===================  ======================================================
Check                Result
===================  ======================================================
scan-sim             8 chains of 1,679 and 1,680 stages shift intact
bist-sim             BIST from the TAP in 13,363 core cycles, 12 banks pass
reset-check          21 control outputs known and idle after reset (RTL and
                     final netlist)
hold-share           1,837 hold buffers, 1.12% of the standard-cell area
tm2-spacing          no wide TopMetal2 line within 5 um over 50 um
ir-check             VDD 0.88%, VSS 1.31% at 1.25 times 127.9 mW
                     (functional, above 62.9 mW in shift)
signal-layers        84,646 signal nets on Metal2 to Metal5, 78 bond-pad
                     pins
final-floorplan      56.58% utilization, square core, chains balanced
clock-report         pass: ``clk_core`` skew 0.243 ns slow, 0.127 ns fast
                     (target 0.30); ``clk_sys`` 0.114 ns; SRAM leads 0.939
                     to 1.064 ns (window 0.60 to 1.10)
===================  ======================================================

The clock report's lines for the slow corner in the functional mode::

    CLOCK insertion      clock=clk_core sinks=10942 earliest=5.379 latest=5.622
    CLOCK global_skew    clock=clk_core skew=0.243
    CLOCK global_skew    clock=clk_sys skew=0.114
    CLOCK global_skew    clock=jtag_tck skew=1.910
    CLOCK sram_lead      lane=0 lead=0.955    lane=1 lead=0.939
    CLOCK sram_lead      lane=2 lead=1.064    lane=3 lead=0.983
    CLOCK PASS

Checks outside make signoff
===========================

The kit's antenna deck without diode credit (``make antenna-strict``) and
its full rule set without density (``make drc-extra``) were run on the GDS
of a trial build of ``54c2ad2`` (the layout of this release: its DEF is
byte for byte the one of r13, and the GDS differs only in its time
stamps).

==================  ===========================================================
Deck                Result
==================  ===========================================================
antenna, strict     0 markers (50 minutes)
full rule set       1,056 markers, all of the recommended rule Pad.fR on Metal2
                    to TopMetal2 (83 minutes, 4 processes); every mandatory and
                    extra rule clean
==================  ===========================================================

Pad.fR asks that metal leaving a bond pad's ``dfpad`` area run on for
7 um. Every marker lies in the 3 um stub at the outer edge of a kit pad
cell, where it abuts the bond pad's plates, and asks for pad-net metal over
the full 70 um width to 7 um into the cell on Metal2 to TopMetal2. Clips of
one pad of each type and side, run through the kit's pad rules and a
metal-and-via net extraction, show why no shape in the top cell can meet
it:

- On Metal3 to TopMetal1 the metal beyond the 4 um gap is the pad cell's
  IOVSS bus (7.0 to 32.5 um into the cell), not pad metal. A bridge that
  reaches 7 um shorts the pad to IOVSS, and one that keeps the spacing
  rules leaves a strip that still fires.
- The TopMetal2 IOVSS bus starts 8.5 um into the cell, so pad metal to 7 um
  would stand 1.5 um from it, below TM2.b (2.0 um).
- In ``sg13g2_IOPadOut16mA`` five IOVSS Metal2 lines run inside the 7 um
  zone.

The markers per pad are 8 (input), 11 (16 mA output), 32 (core and I/O
supply) and 9 (core and I/O ground), 1,056 over the 96 pads. They stay
listed. Two bond-pad overlaps (2.5 and 3.0 um) had been tried before r12
and failed. A partial fix, Metal2 bridges on the input and ground pads and
bridges on every layer of the four I/O ground pads, whose metal beyond the
gap is their own net, would leave most markers and was not tried.

Before and after
================

The figures of r10, r12 and this run are compared below.

=================================  ===============  ===============  ===============
Figure                             r10              r12              r13
=================================  ===============  ===============  ===============
Sign-off verdict                   OPEN (mutants,   FAIL (mutants,   FAIL (mutants)
                                   routing)         record)
``clk_core`` skew slow / fast      0.576 / 0.231    0.426 / 0.210    0.243 / 0.127
``clk_sys`` skew slow              0.207            0.126            0.114
SRAM lead, slow (ns)               0.84 to 1.73     0.95 to 1.06     0.94 to 1.06
Worst setup slack (ns)             +1.302           +1.848           +1.405
Worst hold slack (ns)              +0.107           +0.124           +0.122
Hold buffers                       1,131 (0.91%)    1,536 (1.06%)    1,837 (1.12%)
Exceptions, excepted endpoints     28, 56,268       24, 2,496        24, 2,496
Cell area, utilization             1.485 mm2,       1.507 mm2,       1.500 mm2,
                                   56.4%            56.67%           56.58%
Power on the workload              77.6 mW          83.6 mW          83.6 mW
Own IR drop VDD / VSS              0.82% / 1.24%    0.88% / 1.32%    0.88% / 1.31%
Mutants, all / control             25/30, 16/20     25/30, 18/20     25/30, 18/20
=================================  ===============  ===============  ===============

Setup slack fell by 0.44 ns from r12. The worst path is now a slice
register of lane 1 into its SRAM's write data (``B_DIN[21]``), whose clock
leads the register's by about the lane's SRAM lead; the change from r12
was not analysed further. The hold buffers grew by 301, to 1.12% of the
cell area against the 8% limit.
