=====================================================================
r15  Release 1.3: spare cells and the first metal-only fix
=====================================================================

A fresh clone of commit ``568e3ff`` in a folder beside the project ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from an empty build
folder: synthesis, every layout stage with the spare cells, the clock
trunk and the two-round ECO, fill and seal ring, the hand-off views with
the spare table, the ``signoff`` command on ``xrf_chip`` at the release
bars in the func, bist, shift and capture modes at the slow, typical and
fast corners, and every own check. Beside the chip's sign-off it built the
metal-only fix described below from the chip's final database, ran the
``signoff`` command on ``xrf_chip_eco`` at the same bars, and then the
fix's own checks. It took 90 minutes (01:01 to 02:31) and ended with exit
status 0.

The verdict lines::

    SIGNOFF PASS xrf_chip: 30 passed; not applicable: frozen, rebuilt,
      levels, faults

    SIGNOFF PASS xrf_chip_eco: 31 passed; not applicable: rebuilt,
      levels, faults

Every sign-off check and every own check of both passes, and
``signoff/pending`` is empty. ``lock`` passed for both, since the clone sat
beside the project. ``record`` passed for both against the figures of the
record runs described below.

A first release run, of ``6287d14``, ran the same way (94 minutes, 22:45
to 00:19, exit status 0) and gave both verdicts above with the same
figures. Reading its layout for this record showed that one window of the
interface specification was wrong (section "Crossing windows" below). The
fix, ``568e3ff``, changes the specification, the bench and a new own check,
and no input of synthesis or layout, so this run rebuilt the same layout:
the synthesized netlist (sha256 ``936097fe...``) and the routed DEF
(``59a51b05...``) are byte for byte those of the first run, and the final
GDS of the chip and of the fix equal the first run's record for record,
apart from the dates in their library and structure headers (compared
with a short script that blanks those fields before hashing). Every
sign-off figure and every own-check figure of the two runs is the same;
the figures below are this run's.

The spare cells
===============

The placement stage now places 1,470 spare cells in 98 clusters after the
scan chains are stitched (design specification, section 7.5). Each cluster
holds two inverters, two NAND2, one each of NOR2, A21OI, O21AI, A22OI,
XOR2 and MUX2, three tie-low cells for their inputs and one tie-high, and
every second cluster a scan flip-flop with reset. The gates and tie cells
are dont-touch; the flip-flops are not, because the tree builder stops on
a dont-touch register. The spare table (``doc/xrf_chip_spares.csv``, from
``scripts/spare_table.py``) of this run's layout equals the committed one
(own check ``spare-table``). Its summary by region:

================  ========  =====  =====  ====  ====  ===================  ================
Region            Clusters  Cells  Free   Tie   Used  Flip-flops           Largest distance
                                                      (in the cells)       register to spare
================  ========  =====  =====  ====  ====  ===================  ================
lane0             14        210    161    49    0     7                    354 um
lane1             16        240    184    56    0     8                    407 um
lane2             18        270    207    63    0     9                    411 um
lane3             21        316    242    74    0     11                   401 um
rotation_output   18        270    207    63    0     9                    390 um
north             11        164    126    38    0     5                    360 um
Total             98        1,470  1,127  343   0     49                   411 um
================  ========  =====  =====  ====  ====  ===================  ================

The "tie" column counts the tie-low cells that tie spare inputs; the free
tie-high cells are counted as free. The spares are 1.71% of the 85,984
logic instances of the routed chip (fill, pad, corner, bond-pad, antenna
and SRAM instances left out) and take 15,560 um2, 0.19% of the core. The
distance is Manhattan, between cell centres, from each register of the
region's units to the nearest free spare gate of the region; the farthest
register is in lane 2's interpolator. A first trial with 11 clusters a
region and no distance bound left 13 units with registers 460 to 1,197 um
from any spare; a bound of 360 um took 117 clusters (2.3% of the cells);
420 um gave the 98 clusters above.

The 49 spare flip-flops are on no scan chain: ``final-floorplan`` counts
them outside the 8 chains of 1,679 and 1,680 stages, and every functional
register is still on a chain (13,440).

Record runs and the clock skew
==============================

With the spares in, extraction of the routed chip put the registers of
core tap ``r1_c3`` 0.32 ns ahead of the latest core register, and the own
clock report failed its 0.30 ns skew target at 0.323 ns; the ``signoff``
command itself has no skew bar and passed. Twenty padding rounds at the
tree stage, which pads on placement parasitics, reached only 0.318 ns. The
scan-mode ECO stage now measures every core tap on the extraction of the
routed chip and puts the smallest delay cell that closes the gap ahead of
each tap whose earliest register leads the latest one by more than
0.22 ns (``flow/eco.tcl``, ``96dc7a6``). Taps ``r1_c3`` and ``r2_c3`` got
one ``sg13g2_buf_1`` each, and the skew fell from 0.323 to 0.226 ns at the
slow corner.

``runs/signoff.csv`` was renewed by ``--record`` runs of ``xrf_chip`` and
``xrf_chip_eco`` on the layout before that tap balance (both SIGNOFF PASS,
``d9b465d``). This run's figures lie within the record's tolerances of
them: setup slack 1.6667 ns against 1.6667, hold 0.11897 ns against
0.11897, power 85.078 mW against 85.075, wire 5.6866 m against 5.6859.

Crossing windows
================

The interface specification, section 3.1, gives the window of clock edges
inside which a reset release or a crossing may or may not be seen. Its
windows were derived once, from the r13 extraction, and not measured
again. For this release they are measured on every final layout by a new
own check, ``crossing-windows`` (``flow/crossing_windows.tcl`` and
``scripts/check_crossing_windows.py``): each clock is redefined at a
common 100 ns period, a reset's reference is a virtual clock, and the chip
SDC's drivers, loads, derates and case values are kept, with extraction
scaled as sign-off scales it. The worst setup-type slack against the edge
100 ns after the reference gives the earliest edge that surely sees the
change, and the worst hold-type slack against the reference edge the
latest edge that surely misses it.

On the first run's layout the BIST request lay outside its window. The
specification said that a clk_core edge later than the TCK edge that
sets the request always sees it; measured, an edge up to 0.21 ns after
the TCK edge surely misses it, and only an edge 1.45 ns or more after
surely sees it. The request passes four hold delay cells (2.2 ns at the
slow corner) that the scan-mode repair put on the path from ``bist_req``
to its core synchronizer, where TCK and the core clock are one clock.
Release 1.2's layout, rebuilt from ``5a213c1``, gives 0.22 and 1.35 ns in
the same check, against the same window: the r13 reading ("1.60 to
0.09 ns before the TCK edge") had these delays on the wrong side of the
edge. A host that counts core edges from the TCK edge could then place
the end of the refusal after a BIST run one clk_core edge early. The
window is now 1 ns before to 2.5 ns after the TCK edge, section 3.3
counts the BIST run's edges from it, and the bench predicts the refusal
with the same window (``568e3ff``). Its clocks put the core edges 2.7 ns
before and 7.3 ns after each TCK edge, outside both the old and the new
window, so every prediction stays exact: bench 17 of 17, with coverage
and mutant survivors as before, in this run too. The check's fault case,
the old window, fails on ``bist_req_core``.

The ranges of this run (ns, relative to the reference edge; an edge at or
before the first figure surely misses the change, one at or after the
second surely sees it):

======================  ==================  ==================  ========================
Change, receiver        Slow corner         Fast corner         Window of section 3.1
======================  ==================  ==================  ========================
``rst_n``, clk_core     -2.494 to -1.730    -1.100 to -0.772    4 ns before to 1 ns after
``rst_n``, clk_sys      -1.731 to -1.062    -0.763 to -0.478    4 ns before to 1 ns after
``jtag_trst_n``, TCK    -0.278 to +0.236    -0.099 to +0.112    4 ns before to 1 ns after
BIST request, clk_core  +0.207 to +1.446    +0.050 to +0.549    1 ns before to 2.5 ns after
Lane refusal, clk_sys   +1.236 to +2.982    +0.471 to +1.155    0 to 3.5 ns after
======================  ==================  ==================  ========================

The metal-only fix
==================

The drill sets the chip's revision fields to 2 (integration notes,
section 9.3): the IDCODE version field (0x15846001 to 0x25846001) and the
low byte of the SPI ``ID`` register (0x58524601 to 0x58524602). The
patches ``eco/revision_2_rtl.patch`` and ``eco/revision_2_bench.patch``
change a copy of the RTL and of the testbench in ``build/eco/src``; the
committed RTL, bench and scripts are unchanged.

The patched bench was run once on the unpatched RTL, before this run, and
failed as it should: the workload run with one error on the ID register,
and the tap, resets and resets with seed 3 runs with three IDCODE errors
each, such as::

    ERROR 23607.7 ns: ID register: register 0x00 read 0x58524601,
      expected 0x58524602

With both patches all twelve bench runs passed.

In this run, synthesis of the patched copy gave 68,242 cells. The
equivalence proof that pairs registers by name (``tools/eco_diff.sh``)
listed four changed register inputs: bits 28 and 29 of the TAP's data shift
register and bits 0 and 1 of the SPI read shift register.
``scripts/eco_patch.py`` corrected them with six spares, each the nearest
free one of its kind to its register:

================================  ===========  ==============================  ===========
Register input                    Correction   Spare                           Distance
================================  ===========  ==============================  ===========
``u_tap.dr_shift[28]/D``          inverter     ``spare_north_10_inv_1_0``      109 um
``u_tap.dr_shift[29]/D``          XOR with an  ``spare_lane0_06_inv_1_0``,     112, 114 um
                                  inverter     ``spare_lane0_06_xor2_1_0``
``u_spi.read_shift[0]/D``,        XOR with a   ``spare_lane0_00_inv_1_0``,     81, 69,
``u_spi.read_shift[1]/D``         shared       ``spare_north_00_xor2_1_0``,    68 um
                                  inverter     ``spare_lane2_09_xor2_1_0``
================================  ===========  ==============================  ===========

A region names the units for whose registers a cluster was placed; a fix
takes the nearest free spare of any region, and the SPI bits took spares
of the lane 0, lane 2 and north regions. The connect step's netlist was
proved equivalent to the patched RTL's synthesis before any wire was
drawn. The
route step locked every cell, removed the wires of the 19 touched nets
(the six new nets, seven old nets and six tie nets), routed them by
incremental global route and detailed route (0 violations after the
repair passes, 0 antenna violations), and streamed the GDS with the
chip's seal ring and fill.

The fix's sign-off judged ``frozen`` against the chip's final database of
the same run, with nothing excepted:

=================  ============  ===========================================
Frozen figure      Value         Goal or check
=================  ============  ===========================================
cells added        0             goal at most 0, passed
cells removed      0             goal at most 0, passed
cells moved        0             goal at most 0, passed
cells resized      0             goal at most 0, passed
nets rerouted      20            reported; the 19 touched nets and one
                                 neighbour that the router moved
``base_layers``    0 changes     kept, passed
``pins``           0 changes     kept, passed
``pin_order``      0 changes     kept, passed
``outline``        0 changes     kept, passed
=================  ============  ===========================================

The own checks of the fix passed: the XOR of the 19 non-metal layers of
its GDS against the chip's GDS of this run found no difference on any
layer (``eco-base-layers``; its fault case, a 2 x 2 um Activ box planted
in a copy, fails with "1/0 Activ.drawing differs, XOR area 4.000 um2");
6 spares of the 1,127 free ones were used, against a target of 8
(``eco-spares``; its fault case with a target of 0 fails); and the TAP
test of the patched bench, run on the fix's final netlist, reads the
IDCODE 0x25846001 and completes the BIST in 13,363 core cycles with all
12 banks passing (``eco-bist-sim``), while on the chip's released netlist
it fails with "FAIL: IDCODE 15846001, expected 25846001"
(``eco-bist-sim-fault``).

Sign-off report
===============

The worst setup-type and hold-type slack of each mode and corner, read
from the timing reports of both sign-offs (ns):

=======  ===============  ==========  ==========  ==========  ==========
Mode     Corner           Chip setup  Chip hold   Fix setup   Fix hold
=======  ===============  ==========  ==========  ==========  ==========
func     slow_1p08V_125C     +1.6667     +0.3737     +1.6667     +0.3737
func     typ_1p20V_25C       +3.7074     +0.2163     +3.7074     +0.2163
func     fast_1p32V_m40C     +4.3616     +0.1190     +4.3616     +0.1190
bist     slow_1p08V_125C     +1.6667     +0.3737     +1.6667     +0.3737
bist     typ_1p20V_25C       +3.7074     +0.2163     +3.7074     +0.2163
bist     fast_1p32V_m40C     +4.3616     +0.1190     +4.3616     +0.1190
shift    slow_1p08V_125C     +4.5233     +0.3737     +4.5232     +0.3736
shift    typ_1p20V_25C       +6.6171     +0.2163     +6.6117     +0.2163
shift    fast_1p32V_m40C     +7.4360     +0.1190     +7.4330     +0.1190
capture  slow_1p08V_125C     +9.1175     +0.3737     +9.1149     +0.3737
capture  typ_1p20V_25C       +9.0984     +0.2163     +9.0969     +0.2163
capture  fast_1p32V_m40C     +9.0437     +0.1190     +9.0428     +0.1190
=======  ===============  ==========  ==========  ==========  ==========

The checks of run r15 and lines from its reports are listed below, for the
chip and for the metal-only fix.

=============  ============  =====================================================
Check          Chip / fix    Lines from the reports (chip; the fix where it differs)
=============  ============  =====================================================
slack          pass / pass   84 of 84 each. Worst setup-type item at the slow
                             corner: func and bist +1.667 ns (register setup,
                             ``u_rotation.retire_next[0]`` to
                             ``u_rotation.cur_line[10]``), shift +4.523 ns
                             (output setup, ``scan_en`` to ``out_data[2]``),
                             capture +9.118 ns (recovery, ``rst_n`` to
                             ``u_tap.instruction[3]``); fix: +1.667, +4.523,
                             +9.115 ns. Worst hold +0.119 ns at the fast corner
                             in every mode (lane 2 capture FIFO
                             ``storage[1][0]`` to ``storage[4][10]``), +0.374 ns
                             at the slow corner; the same in the fix
clocks         pass / pass   32 of 32
sdc            pass / pass   40 of 40
constrained    pass / pass   33 of 33
electrical     pass / pass   37 of 37
corners        pass / pass   18 of 18
drc            pass / pass   3 of 3: 591 rules and density, 0 markers, 0 shapes
                             missing from the GDS; 1,056 Pad.fR markers inside
                             the kit's pad cells not counted; the kit's extra
                             rules not run at this size
lvs            pass / pass   22 of 22, 351,051 instances, 86,891 nets and 82
                             ports compared, 0 opens, 0 shorts
antenna        pass / pass   1 of 1
ir             pass / pass   VDD 0.50% (6.01 mV), VSS 0.72% (8.64 mV), bar 1.6%
power          pass / pass   85.08 mW on the workload, typical corner
                             (internal 64.57, switching 20.48, leakage 0.03
                             mW), 100% of 307,413 pins annotated
coverage       pass / pass   lines 98.2% (1,455 of 1,481), branches 95.3% (543
                             of 570)
bench          pass / pass   17 of 17 (the fix with its patched bench)
gatesim        pass / pass   24 of 24
mutants        pass / pass   chip 26 of 30 over all modules (bar 26), 19 of 20
                             in control (bar 14); fix 27 of 30 (one set aside
                             and redrawn) and 19 of 20
equiv          pass / pass   6 of 6: 13,440 registers and 3,792 macro inputs
                             proved equal to the synthesized netlist (the fix:
                             to the patched RTL's synthesis)
rtl            pass / pass   7 of 7; 14,421 of 14,556 register next states
                             proved, 135 compare points (lane interpolator
                             products) rest on 64 random runs of 20,000 cycles
                             with 0 differences
crossings      pass / pass   20 of 20
exceptions     pass / pass   24 exceptions over 2,496 endpoints, each with its
                             reason
frozen         n/a / pass    chip: the configuration freezes nothing; fix: 4 of
                             4 kept items with 0 changes
goals          pass / pass   retire 8,194 cycles, 8 cycles an event, die
                             12,960,000 um2; fix also cells added, removed,
                             moved and resized 0
record         pass / pass   17 of 17 each; setup 1.6667 ns, hold 0.11897 ns,
                             power 85.078 mW, synthesized cells 68,382 (fix
                             68,242)
=============  ============  =====================================================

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
hold-share           1,553 hold buffers (168 at the tree stage, 379 at
                     route, 1,006 in the ECO), 1.13% of the standard-cell
                     area (limit 8%)
tm2-spacing          no wide TopMetal2 line within 5 um over 50 um
ir-check             VDD 0.90% (10.80 mV), VSS 1.37% (16.40 mV) at 1.25
                     times 129.84 mW (functional, above shift at 63.72 mW)
signal-layers        85,760 signal nets on Metal2 to Metal5, 78 bond-pad
                     pins
final-floorplan      56.94% utilization, square core, chains balanced, 49
                     spare flip-flops outside the chains
clock-report         pass: ``clk_core`` skew 0.226 ns slow, 0.127 ns fast
                     (target 0.30); ``clk_sys`` 0.186 ns; SRAM leads 0.969
                     to 1.080 ns (window 0.60 to 1.10)
spare-table          1,470 spares, 1.71% of 85,984 logic instances, every
                     spare free or tie, largest distance 411 um; the table
                     equals ``doc/xrf_chip_spares.csv``
crossing-windows     5 reset releases and crossings inside the windows of
                     the interface specification, section 3.1, at the slow
                     and fast corners; the smallest margin 0.47 ns (lane
                     refusal); the fault case with the old BIST window fails
eco-base-layers      19 non-metal layers, no difference (fault case fails)
eco-spares           6 of 1,127 free spares used, target 8 (fault case
                     fails)
eco-bist-sim         IDCODE 0x25846001 on the fix's netlist, BIST in 13,363
                     cycles, 12 banks pass (fault case on the released
                     netlist fails on the IDCODE)
===================  ======================================================

Before and after
================

The figures of r14 and this run are compared below. The r14 layout was
rebuilt from ``5a213c1`` on this run's machine for the instance count and
the paths of its worst items: its routed DEF has the sha256 of r13 and r14
(``79feb43b...``), and ``signoff run --only slack`` on it gave r14's
+1.4046 ns and +0.12247 ns again.

=================================  ===============================  ===============================
Figure                             r14 (``5a213c1``)                r15 (``568e3ff``)
=================================  ===============================  ===============================
Sign-off verdict, chip             PASS, 30 checks                  PASS, 30 checks
Sign-off verdict, metal fix        none                             PASS, 31 checks, ``frozen``
                                                                    judged
Pending rows                       none                             none
Worst setup, func and bist         +1.405 ns, lane 1 bank 0         +1.667 ns, rotation
                                   ``read_data_q[7]`` to its        ``retire_next[0]`` to
                                   SRAM's ``B_DIN[21]``             ``cur_line[10]``
Worst setup, shift                 +1.574 ns, output setup          +4.523 ns, output setup
                                   ``scan_en`` to ``out_data[0]``   ``scan_en`` to ``out_data[2]``
Worst setup, capture               +8.824 ns, recovery ``rst_n``    +9.118 ns, recovery ``rst_n``
                                   to ``u_tap.instruction[0]``      to ``u_tap.instruction[3]``
Worst hold (fast corner)           +0.122 ns, lane 1 interpolator   +0.119 ns, lane 2 capture FIFO
                                   ``hist_u[3][29]`` to             ``storage[1][0]`` to
                                   ``hist_u[3][28]``                ``storage[4][10]``
Worst output setup / hold, func    +2.243 ns (``out_data[14]``) /   +2.215 ns (``spi_miso``) /
                                   +0.320 ns (``out_frame``)        +0.349 ns (``out_frame``)
Hold buffers                       1,837 (1.12% of cell area)       1,553 (1.13%)
``clk_core`` skew, slow / fast     0.243 / 0.127 ns                 0.226 / 0.127 ns
``clk_sys`` skew, slow             0.114 ns                         0.186 ns
SRAM leads, slow                   0.939 to 1.064 ns                0.969 to 1.080 ns
Sign-off IR, VDD / VSS             0.49% / 0.69% at 83.6 mW         0.50% / 0.72% at 85.08 mW
Own IR, VDD / VSS                  0.88% / 1.31% at 1.25 x          0.90% / 1.37% at 1.25 x
                                   127.9 mW                         129.84 mW
Utilization                        56.58%                           56.94%
Standard-cell area                 1.500 mm2                        1.529 mm2
Cells after synthesis              68,382                           68,382
Instances routed, fill left out    83,986                           86,226
Logic instances (also pads,        83,743                           85,984, of which 1,470 spares
bond pads, corners, SRAMs and
antenna cells left out)
Spare cells                        none                             1,470 (1.71%) in 98 clusters
Crossing windows (own check)       BIST request 1.35 ns past its    all 5 inside, smallest margin
                                   window (measured for r15 on the  0.47 ns
                                   rebuilt layout)
Wire length                        5.649 m                          5.687 m
LVS instances / nets               348,308 / 84,650                 351,051 / 86,891
Mutants, all / control             26/30, 19/20                     26/30, 19/20
Coverage, lines / branches         98.2% / 95.3%                    98.2% / 95.3%
BIST from the TAP                  13,363 cycles                    13,363 cycles
Release run                        87 minutes                       90 minutes, the fix included
=================================  ===============================  ===============================

Worst setup in func and bist rose by 0.262 ns, a change of worst path:
the SRAM write-data path of r14 is no longer among the worst. Shift's
worst item rose by 2.95 ns on the same kind of path. Read in both runs'
slack reports, the path runs from the ``scan_en`` pad through its buffer
tree to the and-gate ahead of the output multiplexers, then through the
multiplexer of one output bit, three hold delay cells and the output pad.
The part after the and-gate is the same cells within 0.1 ns; the tree
from the pad to the and-gate has 14 stages in r15 (6.65 ns) against 23 in
r14 (9.82 ns). The repair built that tree anew around the spares; why it
came out shallower was not traced. Hold buffers fell by 284 with the same
share of the area, within the spread of 1,077 to 1,880 seen over earlier
trial layouts.

Kit decks run apart
===================

The kit's strict antenna deck (no diode credit, ``make antenna-strict``)
ran on the final GDS of the first release run, which this run's repeats
byte for byte: 0 markers in 31 rules, in 47 minutes on one core.

The kit's full rule set with its extra rules (``make drc-extra``) was
started on the first run's GDS beside this run. Its table of extra rules
(``sg13g2_maximal``) was killed after 70 minutes when the machine ran out
of memory (the kernel's out-of-memory report names it), and the make
target failed, as it must with a table missing. The other tables gave
1,056 markers, all of the recommended rule Pad.fR (549 on Metal2, 96 each
on Metal3 to TopMetal1, 123 on TopMetal2), the count of r13. The full
rule set was started again, alone, on this run's GDS at 02:32 (``make
drc-extra``, four tables at a time). By 04:10 its 37 other tables had
ended with the same 1,056 Pad.fR markers and no other marker, and the
extra-rules table was still running after 98 minutes; no result of it is
recorded here. The extra rules have therefore not been run to the end on
the r15 layout.
