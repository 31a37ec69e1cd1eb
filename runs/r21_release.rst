=====================================================================
r21  Release 3.0: sweeps at the shortest dwell, and the layout again
=====================================================================

Release 3.0 is the RTL of run r20 with one more change, and a new layout.
The layout of r20 was never signed off and is not released.

The sweep gap
=============

A bench run written for the design review's open case 22,
``test=sweep_drift``, keeps the stage at the shortest dwell of 8,200 core
cycles for a line of 32 pixels with every lane at the full rate (encoder
interval 16, ``SPAN`` 8). On the RTL of r20 (commit ``c7c3c31``) it failed
at both rates: the pixel records came 8,207 core cycles apart (82,070 ns
at 10 ns, 65,656 ns at 8 ns), the lane FIFOs overflowed from pixel 15 at
10 ns and pixel 19 at 8 ns, and events were lost as ``OVERFLOW`` and
``OLD``. The RTL of release 2.0 failed the same way. With a dwell of
8,210 core cycles the same run passed 100 pixels.

The cause was the rotation's 15 settle cycles, which every sweep waited
after the one before: 8,192 sweep cycles and 15 are 7 more than a dwell.
The cycle model of the design review had put the drift down to held
events instead. Since commit ``ebd59be`` a sweep starts 2 cycles after the
previous sweep or skip, once the horizon test has been made against the
new pixel's crossing; the settle cycles stay before a skip and before the
end of a line. ``test=sweep_drift`` then passes at both rates, with 32
and with 150 pixels, and its records leave back to back, 8,194 cycles
apart, while the sweeps are behind. All twelve sign-off runs passed at
both rates in the simulator. The sign-off list chains the new test behind
``test=bursty`` (``+test=bursty,sweep_drift``), and it fails there on the
RTL of r20 and of release 2.0 at both rates.

Design review case 23 (a correction of the pixel being swept ahead of its
own record) was read from the RTL and needs no change: the header is
pending from the sweep's second cycle, the serializer then sends no
correction before the record, and a correction of the first swept bin
reaches the queue three cycles later. It was not simulated.

Layout
======

A fresh clone of ``ebd59be`` built the layout with
``make handoff THREADS=8``. Synthesis gave 71,509 cells with 13,924
registers. Two own checks and one sign-off check failed on that layout:

- ``clock-report``: ``clk_core`` skew 0.796 ns, and the lane 3 SRAM leads
  up to 1.19 ns. Three SRAM branches hung from the row 3 and row 4 trunk
  stripes, and ``repair_clock_nets``, which ran after the taps had been
  padded, buffered the long row 3 stripe with an ``sg13g2_buf_8`` and an
  ``sg13g2_buf_2``. The row 4 taps then took the edge 0.7 ns after the
  others, and the ECO stage adds at most one delay cell to a tap. The
  repair now leaves the trunk's root, spine, stripe and arm nets alone
  (dont-touch, and the stage fails if one of them changes); a first try
  that moved the repair ahead of the padding stopped the test-mode
  balance, which finds the sys multiplexer on the root's net.
- the grade's sign-off ``crossings`` (19 of 20): the TCK reset
  synchronizer's first stage was the last TCK flip-flop of chain 0 and
  also drove the lockup latch into the sys tree. The stitcher's name test
  had missed ``release_stage\[0\]`` (two characters before the 0), and it
  now keeps a synchronizer's first stage from the end of every run on one
  tree, not only from the chain's end.
- ``spare-table``, as expected after a new layout; ``make spare-doc``
  wrote the new table.

The second build, commit ``a70ec3e`` in the same clone, reran from
placement. The flow's slack at 8 ns, slow corner for setup:

===========  ===========  ==========
Stage        Setup (ns)   Hold (ns)
===========  ===========  ==========
clock tree   +0.25        +0.05
route        +0.15        +0.08
fix          +0.13        +0.12
===========  ===========  ==========

Utilization is 57.85% (cells 1.604 mm2, macros 3.170 mm2), and the routed
database holds 91,539 instances without fill and decap cells (92,125 in
r20).

Own checks
==========

Every own check of ``make signoff`` passed on this layout, run one by one
in the release clone with ``scripts/own_check.sh``:

- scan shift of the final netlist: 8 chains of 1,740 and 1,741 stages,
  9 lockup latches, 43 spare flip-flops on no chain;
- BIST from the TAP on the final netlist: 13,363 core cycles at 10 ns and
  13,366 at 8 ns, all 12 banks pass;
- the four-state reset check, RTL and final netlist;
- hold share 1.58% (2,213 hold buffers, 3 logged ones removed by later
  repair counted at the largest hold cell);
- TopMetal2 spacing, signal layers, floorplan (57.85%);
- IR drop: VDD 0.84% and VSS 1.28% at 165.8 mW (1.25 times 132.6 mW at
  10 ns), 1.04% and 1.58% at 204.8 mW (8 ns);
- clock report at both rates: ``clk_core`` skew 0.138 ns, ``clk_sys``
  0.269 ns, lane SRAM leads 0.953 to 1.018 ns, slice leads 0.925 to
  1.069 ns, and its fault case;
- spare table (after ``make spare-doc``, commit ``b0092ab``): 1,290
  spares, 1.41% of 91,288 logic instances, 86 clusters in 6 regions,
  every register within 402 um of a free spare gate;
- crossing windows, smallest margin 0.527 ns (lane refusal, fast corner),
  and its fault case;
- read capture and its fault case.

Sign-off
========

``signoff run signoff/xrf_chip.toml --record -j 6`` and the same for
``xrf_chip_125`` started side by side at 16:14 in two clones of commit
``a70ec3e`` sharing the build, with CI running beside them from 16:45.
The Verilator builds of the bench and the netlists took 50 to 65 minutes
each, and the DRC and LVS waited for free slots behind them.

The chip's run ended with ``SIGNOFF PASS xrf_chip: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record`` (13,965 s), and the
grade's with ``SIGNOFF OPEN xrf_chip_125 (not signed off): 28 passed;
open: mutants`` (14,587 s). Both wrote their figures to
``runs/signoff.csv`` (15 for the chip, 16 for the grade), merged here
from the two clones.

At both rates lock, design, size (2 of 2), structure (7 of 7), antenna,
placement, equivalence (6 of 6, 330 s; 135 of 48,885 compare points rest
on 20,000 random cycles), crossings (20 of 20), grid (11 of 11), LVS (22
of 22), parasitics, electrical (37 of 37), corners (18 of 18), slack (84
of 84), routing, power, macros, rtl, IR (2 of 2), coverage (3 of 3),
exceptions, clocks (32 of 32), constrained (33 of 33), sdc (40 of 40),
DRC (3 of 3), bench (17 of 17), gate-level simulation (24 of 24) and
goals passed.

Mutants: at 10 ns 26 of 30 over all modules and 19 of 20 in control, the
five survivors of release 2.0. At 8 ns 25 of 30 and 19 of 20: the
all-modules bar of 26 is missed, as in release 2.0, by the SPI snapshot
acknowledge's synchronizer output stuck at 0 (``rtl/xrf_spi.sv:558``,
survivor 10). The grade's row in ``signoff/pending`` stays.

Figures recorded: 71,479 cells (sign-off's count of the synthesis
netlist), cell area 1.604 mm2, wire length 6.08 m, power 86.9 mW at
10 ns and 105.2 mW at 8 ns, setup slack +2.071 ns (10 ns) and +0.139 ns
(8 ns), hold +0.089 ns, 186,478 timed endpoints, 24 exceptions over
2,496 endpoints, 8,194 retire cycles, 8 and 10 event cycles.

The timing reports list no violated path in any mode or corner:

==================  ===========  ===========
Worst listed slack  10 ns        8 ns
==================  ===========  ===========
func setup, slow    +2.079       +0.139
func hold, fast     +0.089       +0.089
shift setup, slow   +2.071       +2.071
shift hold, fast    +0.089       +0.089
==================  ===========  ===========

CI
==

``bash .ci/run`` in a fresh clone of commit ``d9c164f`` (the RTL, bench
and flow of this release) passed all 8 steps (16:45 to 19:05). Its
function part caught 26 of 30 mutants over all modules and 19 of 20 in
control logic at 10 ns, with the five survivors of release 2.0, and
reached 98.0% of lines and 95.2% of branches; the bench figures were
``retire_cycles`` 8,194 at both rates and ``event_cycles`` 8.00 at 10 ns
and 10.00 at 8 ns.
