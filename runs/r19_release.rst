=====================================================================
r19  Release 2.0: the chip and the 125 MHz grade on one layout
=====================================================================

A fresh clone of commit ``de9d30e`` in a folder beside the project ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from an empty build
folder. The target builds the chip at a core period of 8 ns, judges its
final layout as the 100 MHz chip (``xrf_chip``) and as the 125 MHz grade
(``xrf_chip_125``), builds the metal-only fix on that layout and judges
it at both rates (``xrf_chip_eco``, ``xrf_chip_eco_125``), four sign-off
runs of 4 cores each side by side, and then runs every own check. The
layout flow and the hand-off took 18 minutes (15:33 to 15:51).

The four sign-off runs did not fit in memory. Each main process held 9 to
13 GB, and beside them the extra-rules DRC (8.4 GB, started apart) and the
own checks' tools ran the 48 GB machine out: the kernel killed the chip's
run at 16:06 (after ``structure``) and the fix's 10 ns run at 16:43, and
the fix's 8 ns run was stopped by hand at 16:24 to make room. The grade's
run ended at 17:19, and the target ended at 17:22 with exit status 2,
after every own check and every check of the fix had passed. The chip's
run was then repeated alone from 16:24, and both runs of the fix from
17:36, in the same clone with the same build, with the same command lines
(``signoff run signoff/NAME.toml -j N --release``). Commit ``94ee00f``
then limits ``make signoff`` to two sign-off runs at a time; it has not
run whole since.

A first start of the same run, from commit ``b9a62b8``, stopped in the
hand-off: the scan chain definition took a pair of inverters that
placement had put between a scan-out multiplexer and its pad for the end
of the chain. Commit ``de9d30e`` mends that script alone, and the run was
started again from a new clone.

The verdict lines::

    SIGNOFF PASS xrf_chip: 30 passed; not applicable: frozen, rebuilt,
      levels, faults                                    (repeated run)
    SIGNOFF FAIL xrf_chip_125 (not signed off): 28 passed; failed:
      mutants, record; not applicable: frozen, rebuilt, levels, faults
        fail all: 83.333 % (at least 85), 25 of 30 caught (2 others
          proved equivalent)
        fail listed: 1 figures are not in runs/signoff.csv (--record
          writes them): retire_time_ns
    SIGNOFF PASS xrf_chip_eco: 31 passed; not applicable: rebuilt,
      levels, faults                                    (repeated run)
    SIGNOFF FAIL xrf_chip_eco_125 (not signed off): 30 passed; failed:
      record; not applicable: rebuilt, levels, faults   (repeated run)
        fail listed: 1 figures are not in runs/signoff.csv: retire_time_ns

The grade's one missing figure was the retire time of its goal formula,
which the partial record runs of r18 did not compute; commit ``296a765``
records it (65,552 ns for the grade and its fix). The grade's mutant bar
is one short: at 8 ns the locked testbench does not catch mutant 9 (the
SPI snapshot acknowledge held low, ``rtl/xrf_spi.sv:558``), which it
catches at 10 ns. A better test for it needs a change of the locked bench,
so the item stands in ``signoff/pending`` for the grade. The fix's
patched RTL gives another draw, of which the same bench catches 26 of 30
at 8 ns, so its 8 ns run passed the bar and failed only on the record.
The fix judged with ``frozen``: 0 cells added, removed, moved or resized,
17 nets rerouted, base layers, pins, pin order and outline unchanged. Every
other check of the grade passed: timing in all four modes at three
corners, clocks, crossings, equivalence, the RTL comparison, gate-level
simulation (24 of 24), coverage, DRC, LVS, antennas, grid, IR and power.

The own checks all passed, among them::

    PASS: read capture, each of the 384 A_DOUT nets of 12 SRAMs drives only the D pin of its read-data register
    CLOCK global_skew ... clock=clk_core skew=0.139   (target 0.24 ns at 8 ns)
    PASS: BIST from the TAP on 6_final.v at a core period of 8.0 ns   (13,366 cycles)
    PASS: IR drop on VDD and VSS within 2 % at 1.25 x func power   (8 ns: 1.02 %, 1.54 %)
    PASS: 5 crossings inside the windows of the interface specification, section 3.1
    PASS: hold share 1.13 % of the standard-cell area is under 8 %

The layout
==========

Synthesis gave a netlist of 69,269 cells (sha256 ``c1e99c83...``) and the
flow a routed DEF (``d752d902...``) equal byte for byte to the last trial
layout of run r18, on which the sign-off figures of ``runs/signoff.csv``
were recorded before its last ECO change.

Before and after
================

The chip is compared with release 1.3 (run r15) and the grade with its
starting point (run r16, the release 1.3 layout at 8 ns). The r15 and r16
timing figures were read with the platform's 0.1.3 views; r19's with the
kit's 0.1.4 views, which on the r15 layout read +1.359 ns at 10 ns and
-0.581 ns on 508 endpoints at 8 ns.

The figures before and after are listed below. Slacks are the worst of
the setup-type items (setup, recovery, output setup) of ``func`` and
``bist`` at the slow corner, and the worst hold item at the fast corner.

================================  ==============  ==============  ==============  ==============
Figure                            Chip r15        Chip r19        Grade r16       Grade r19
                                  (10 ns)         (10 ns)         (8 ns)          (8 ns)
================================  ==============  ==============  ==============  ==============
cell views                        0.1.3           0.1.4           0.1.3           0.1.4
setup slack (ns)                  +1.667          +2.100          -0.273          +0.160
register setup (ns)               +1.667          +2.348          -0.273          +0.408
TNS (ns), failing endpoints       0, 0            0, 0            -4.624, 54      0, 0
hold slack (ns)                   +0.119          +0.101          +0.119          +0.101
synthesized cells                 68,382          69,269          68,382          69,269
standard-cell area (mm2)          1.529           1.539           1.529           1.539
utilization                       56.94%          57.06%          56.94%          57.06%
hold buffers, share of area       1,553, 1.13%    1,730, 1.13%    1,553, 1.13%    1,730, 1.13%
workload power (mW)               85.1            84.4            not run         102.0
IR drop, sign-off                 0.72%           0.67%           not run         0.81%
IR drop, own check (VDD, VSS)     0.90%, 1.37%    0.82%, 1.25%    not run         1.02%, 1.54%
clk_core skew (ns)                0.226           0.139           0.226           0.139
SRAM lead, lane medians (ns)      0.969-1.080     0.935-0.970     same            same
SRAM lead, slice registers (ns)   0.949-1.367     0.923-1.068     same            same
A_DOUT nets with a cell           21 of 384       0 of 384        21 of 384       0 of 384
spares                            1,470 (1.71%)   1,320 (1.52%)   1,470           1,320
mutants (all, control)            26/30, 19/20    26/30, 19/20    not run         25/30, 19/20
================================  ==============  ==============  ==============  ==============

At 0.1.4 the release 1.3 layout read +1.359 ns at 10 ns and -0.581 ns on
508 endpoints at 8 ns; its slice leads were measured by the clock report
of this release. The own IR check's power is 128.8 mW at 10 ns and
159.0 mW at 8 ns, each above the shift power of 63.5 mW.

Not run
=======

- The kit's extra-rules DRC table: run alone on the GDS of r18's layout
  before its last ECO change, it had finished no rule after 96 minutes at
  15.0 GB and was stopped to give its memory to this run. The 37 other
  tables of the full rule set were not run on the 2.0 layout.
- The strict antenna deck (``make antenna-strict``) was not run on the
  2.0 layout.
- ``make signoff`` with its new schedule of two runs at a time has not run
  whole.
