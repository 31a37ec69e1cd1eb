=====================================================================
r20  Release 3.0: the mends of the lane path, the queue and the BIST
=====================================================================

Release 3.0 changes the RTL in five places (interface specification,
sections 6.2 to 8.3 and 10): the reorder window also releases its oldest
event once two later samples have reached the lane, line membership comes
from tags that each sample carries instead of modulo-2^20 compares, a lane
held for a pending bank delays no sweep, the correction queue has 32
entries and drops into ``OUTSIDE`` when full, and the BIST handshake
survives a second request, ``jtag_trst_n`` during a run and ``rst_n`` after
the acknowledge. The identification values move to revision 3. The chip
was laid out anew at 8 ns from this RTL.

Trial layouts
=============

Three trial builds of the new RTL (same scripts, deterministic, from
synthesis or from the stage that changed) decided the flow changes. The
figures are the flow's own at the slow corner and 8 ns.

==========================================  ===============  ==================================
Trial                                       Worst setup      Cause and change
==========================================  ===============  ==================================
flow of release 2.0                         -0.309 ns        lane refusal to lanes 0 and 1:
                                                             1.18 ns of data path against the
                                                             fix stage's 1.3 ns bound, with a
                                                             ``sg13g2_buf_1`` driving 1.1 mm;
                                                             the route stage now bounds the
                                                             path at 1.2 ns
refusal bounded at route                    -0.04 ns         ``spi_miso``: its register, alone
                                                             on a sys tap, is padded by six
                                                             delay cells to 5.05 ns (4.91 ns in
                                                             r19); the fix stage takes out
                                                             delay cells while the output misses
                                                             its margin and the register stays
                                                             within the other sys registers'
                                                             spread (4.775 to 5.056 ns)
spi_miso tap trimmed                        +0.11 ns         one delay cell (0.169 ns) taken
                                                             out; closed, hold +0.12 ns
==========================================  ===============  ==================================

On the third trial the own check ``crossing-windows`` failed: a core edge
1.022 ns before the TCK edge that sets the BIST request could see it,
22 ps before the window of the interface specification (section 3.1)
opens. The request's synchronizer now resets high, which puts an inverter
in front of it, and the data path had shrunk. The constraints time that
crossing for its maximum only, so the fix stage now puts a
``sg13g2_dlygate4sd3_1`` ahead of the synchronizer. The range moved to
-0.471 to +0.649 ns (slow) and -0.220 to +0.235 ns (fast), inside -1.0 to
+2.5 ns. The ECO stage's second TCK test-leg round had also stopped on a
delay cell name that the first round had taken; it now takes a free name.

The release build
=================

A fresh clone of commit ``ddb42ed`` built the layout with
``make handoff THREADS=8`` (the first build, from commit ``db67e9d``, was
stopped after the crossing-window miss and rebuilt from the fix stage).
Synthesis gave 71,515 cells with 13,922 registers (69,269 and 13,440 in
r19). The flow's slack at 8 ns, slow corner for setup:

===========  ===========  ==========
Stage        Setup (ns)   Hold (ns)
===========  ===========  ==========
placement    -0.56        --
clock tree   +0.13        +0.05
route        +0.13        +0.08
fix          +0.11        +0.12
===========  ===========  ==========

Utilization after the fix stage is 57.9%.

Own checks
==========

Every own check of ``make signoff`` passed on this layout, run one by one
in the release clone: scan shift (8 chains of 1,740 and 1,741 stages),
BIST from the TAP (13,363 core cycles at 10 ns, 13,366 at 8 ns), the
four-state reset check, hold share (1.57%), TopMetal2 spacing, IR drop
(VDD 0.83% and VSS 1.25% at 165.9 mW for 10 ns; 1.03% and 1.56% at
205.0 mW for 8 ns), signal layers, floorplan (57.82%), the clock report
(``clk_core`` skew 0.170 ns, ``clk_sys`` 0.291 ns, slice leads 0.944 to
1.059 ns), the read capture, the spare table (1,246 spares, regenerated
with ``make spare-doc``) and the crossing windows (smallest margin
0.516 ns), each with its fault case. The hold-share check had first
failed on its count alone: two of the 2,602 logged hold buffers were gone
after later setup repair (commit ``6fefb8b``).

Sign-off
========

``signoff run signoff/xrf_chip.toml --record -j 5`` and the same for
``xrf_chip_125`` started side by side at 06:02 in two clones of commit
``ddb42ed`` sharing the build. Beside them ran the Verilator builds of the
development benches and a CI run, and each build of a bench or netlist took
45 to 70 minutes. At 08:48 the grade's run had passed lock, design, size,
structure, placement, antenna, crossings, equivalence (4,717 s), LVS
(22 of 22, 7,370 s), grid, DRC (3 of 3, 9,015 s), parasitics, electrical
(37 of 37), corners and slack (84 of 84 items at 8 ns); the chip's had
passed the same up to crossings. The grade's bench run ``test=workload``
printed ``FIGURE retire_cycles 8194`` and ``FIGURE event_cycles 10.00``. Their timing reports, read before the verdict, list no
violated path in any mode or corner:

==================  ===========  ===========
Worst listed slack  10 ns        8 ns
==================  ===========  ===========
func setup, slow    +2.017       +0.077
func hold, fast     +0.110       +0.110
shift setup, slow   +7.342       +7.342
shift hold, fast    --           +0.084
==================  ===========  ===========

The verdicts, DRC, gate-level simulation, mutants, coverage, power and the
record figures of these runs were not known when this record was written,
so ``runs/signoff.csv`` still holds the figures of r19, and a
``--release`` run has not been made on this layout. The testbench commit
``d15e588`` (snapshot timing and chained-run state) came after the clone,
so these runs judged the bench of ``ddb42ed``; both pass all twelve runs
at both rates in the simulator.

The layout of this run was not signed off. Run r21 replaced it, with one
more RTL change (the gap between sweeps) and two flow changes.
