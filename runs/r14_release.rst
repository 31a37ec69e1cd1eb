=========================================================
r14  Release 1.2: exact reset boundaries, mutant bar met
=========================================================

A fresh clone of commit ``5a213c1`` in a folder beside the project ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from an empty build
folder: synthesis, every layout stage with the clock trunk and the
two-round ECO, fill and seal ring, the hand-off views, the ``signoff``
command on ``xrf_chip`` at the release bars in the func, bist, shift and
capture modes at the slow, typical and fast corners, and then every own
check. It took 87 minutes (15:48 to 17:15) and ended with exit status 0.

The verdict line::

    SIGNOFF PASS xrf_chip: 30 passed; not applicable: frozen, rebuilt,
      levels, faults

Every sign-off check and every own check passes, and ``signoff/pending``
is empty. ``lock`` passed, since the clone sat beside the project, and
``record`` passed against the figures recorded for ``92422a9``: the
synthesized netlist is byte for byte the one of r13 (the new assertions
are not synthesized), and so is the routed DEF (sha256 ``79feb43b...``),
so every layout figure repeats r13's.

Reset boundaries and the mutant bar
===================================

Release 1.1 (run r13) missed the mutant bar by one, 25 of 30 over all
modules against 26. Two survivors lived because the bench kept clear of
every reset boundary: the core reset synchronizer's first stage stuck at 1
(the core leaves reset one ``clk_core`` edge early) and lane 3's
``refuse_held`` stuck at 0 (a word whose first bytes carried the refusal is
accepted). The interface specification now gives, in section 3, the edge
at which each port takes its first transfer after ``rst_n`` and
``jtag_trst_n``, the ``clk_core`` edge at which the lanes' refusal ends
after a reset (edge 1,034) and after a BIST run (edge 13,347 from the
request's TCK edge), the ``clk_sys`` edge at which a lane sees it, and the
uncertainty window of each crossing, read from the extracted r13 layout at
the slow and fast corners:

=========================  ==========================================  ====================
Crossing                   Extracted range, slow and fast corners      Stated window
=========================  ==========================================  ====================
``rst_n`` to clk_core      2.58 ns to 0.80 ns before the release       4 ns before to 1 ns
                                                                       after
``rst_n`` to clk_sys       1.91 ns to 0.53 ns before                   same
``jtag_trst_n`` to TCK     0.71 ns to 0.02 ns before                   same
BIST request to clk_core   1.60 ns to 0.09 ns before the TCK edge      2 ns before to 0
Refusal to clk_sys         0.35 ns to 3.04 ns after the core edge      0 to 3.5 ns after
=========================  ==========================================  ====================

Each range runs from the latest receiving edge that surely misses the
change to the earliest that surely takes it, from the reset or data
arrival at the first synchronizer stage (OpenSTA on the r13 extraction,
5% derate), the clock insertion delay there, and the library recovery,
removal, setup and hold times at the actual slews. The stated windows
round these out so that they also cover a layout that moves a little.

The bench (``test=resets`` and ``test=tap``) now predicts these edges from
its own clocks and checks every lane word's fate exactly, with four
``rst_n`` releases across one ``clk_sys`` period and the end of a BIST run.
No check failed on the design: the specification was read from the RTL
and the RTL follows it. The sign-off mutant check on the new bench
(``f427377``) caught 26 of 30 and 19 of 20, the early core release in
``test=resets`` and lane 3's ``refuse_held`` in ``test=tap``, so the
pending list was emptied (``5a213c1``).

The rotation's bank indices
===========================

The bank tables of ``xrf_rotation`` have three entries behind two-bit
indices, and the equivalence proof takes a read of entry 3 as a
don't-care. Each index is reset or reloaded to 0 or 1 and advanced only by
``next_bank`` (2 to 0, otherwise plus one), so entry 3 is never read.
Immediate assertions on the three indices now run in every RTL simulation,
the twelve bench runs and the coverage and mutant runs included, and none
fired. Synthesis of ``4473cf4`` gave a netlist with the same sha256
(``936097fe...``) as before, so the layout was not rebuilt for it.

Worst setup by mode, and the drop from r12
==========================================

The worst of all setup-type items (register setup, output setup,
recovery) at the slow corner in each mode is listed below. They are r13's
to the picosecond.

=======  ============  ==========  ==========================================================
Mode     Item          Slack (ns)  Path
=======  ============  ==========  ==========================================================
func     setup         +1.405      lane 1 bank 0 ``read_data_q[7]`` to its SRAM's ``B_DIN[21]``
bist     setup         +1.405      the same
shift    output setup  +1.574      ``scan_en`` to ``out_data[0]``
capture  recovery      +8.824      ``rst_n`` to a TAP instruction register
=======  ============  ==========  ==========================================================

Worst setup fell from +1.848 ns (r12) to +1.405 ns (r13) by a change of
worst path, not by a loss on r12's. The r12 layout was rebuilt from
``b785620`` and timed by the ``signoff`` command (+1.848 ns, as in r12),
and both paths were read in both layouts with OpenSTA on each run's own
netlist, slow extraction and func constraints, which reproduced the
sign-off slacks to 0.1 ps. The figures are listed below (ns).

=================================  ==========  ==========  ==========  ==========
Quantity                           SRAM path   SRAM path   r12 worst   r12 worst
                                   r12         r13         r12         r13
=================================  ==========  ==========  ==========  ==========
Launch clock at the register       3.977       3.800       3.832       3.696
Capture clock (SRAM ``B_CLK``)     2.345       2.193       3.471       3.316
Data path, cells                   6.359       7.587       7.388       7.502
Data path, wires                   0.092       0.140       0.031       0.036
Library setup                      -0.723      -0.781      0.319       0.336
Slack                              +2.614      +1.405      +1.848      +1.677
=================================  ==========  ==========  ==========  ==========

The SRAM path is lane 1 bank 0 ``read_data_q[7]`` to ``B_DIN[21]``, and
r12's worst is ``factor[12]`` to ``product[39]`` in lane 1's interpolator.
On the SRAM path the clock terms cancel: the register and ``B_CLK`` branch
from the same arm buffer, both arrive about 0.16 ns earlier in r13 once
the TCK branch left the spine, and the SRAM's lead over the register
changed by 0.025 ns. The loss is in the data path, 1.28 ns longer. The
post-tree repair of r13 left the launch register (``sdfrbpq_1`` for
``_2``) and one inverter of the path a drive size smaller, and three long
nets of the same routed length (620, 492 and 267 um) carry 17 to 44 fF
more wire capacitance, the register's output net having moved from Metal3
to Metal5. These five arcs add 1.29 ns. Why the repair sized this path
differently was not traced. The path still has 1.4 ns to spare.

Sign-off report
===============

The checks of run r14 and lines from its report are listed below.

=============  ======  =======================================================
Check          Result  Lines from the report
=============  ======  =======================================================
slack          pass    84 of 84; worst setup +1.405 ns (func and bist, slow),
                       shift +1.574 ns (output setup), capture +8.824 ns
                       (recovery); worst hold +0.122 ns (fast, every mode)
clocks         pass    32 of 32
sdc            pass    40 of 40
electrical     pass    37 of 37
drc            pass    3 of 3, 591 rules and density
lvs            pass    22 of 22, 348,308 instances, 84,650 nets, 82 ports
ir, power      pass    VDD 0.49%, VSS 0.69% (8.23 mV) at 83.6 mW over the
                       workload
coverage       pass    lines 98.2% (1,455 of 1,481), branches 95.3% (543
                       of 570)
bench          pass    17 of 17
gatesim        pass    24 of 24, synthesized and final netlists, from three
                       random starts and all ones
mutants        pass    26 of 30 over all modules (bar 26), 19 of 20 in
                       control logic (bar 14)
equiv, rtl     pass    6 of 6, 7 of 7
crossings      pass    20 of 20
exceptions     pass    24 exceptions over 2,496 endpoints
goals          pass    retire 8,194 cycles, 8 cycles an event, die
                       12,960,000 um2
record         pass    17 of 17, setup slack 1.405 ns against 1.405 ns,
                       power 83.595 mW against 83.595 mW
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
signal-layers        84,646 signal nets on Metal2 to Metal5, 78 bond-pad
                     pins
final-floorplan      56.58% utilization, square core, chains balanced
clock-report         pass: ``clk_core`` skew 0.243 ns slow, 0.127 ns fast
                     (target 0.30); ``clk_sys`` 0.114 ns; SRAM leads 0.939
                     to 1.064 ns (window 0.60 to 1.10)
===================  ======================================================

Not run in this release: the kit's strict antenna deck and its full rule
set. Both ran on the same DEF before r13 (0 antenna markers, and 1,056
markers of the recommended rule Pad.fR inside the kit's pad cells,
``runs/r13_release.rst``), which this run repeats byte for byte.

Before and after
================

The figures of r13 and this run are compared below.

=================================  ========================  ========================
Figure                             r13                       r14
=================================  ========================  ========================
Sign-off verdict                   FAIL (mutants)            PASS
Pending rows                       1 (mutants)               none
Mutants, all / control             25/30, 18/20              26/30, 19/20
Coverage, lines / branches         98.2% / 95.2%             98.2% / 95.3%
Bench, twelve runs (sign-off)      6.4 s (record run)        10.5 s
Worst setup slack (ns)             +1.405                    +1.405
Worst hold slack (ns)              +0.122                    +0.122
``clk_core`` skew slow / fast      0.243 / 0.127             0.243 / 0.127
Hold buffers                       1,837 (1.12%)             1,837 (1.12%)
Power on the workload              83.6 mW                   83.6 mW
Own IR drop VDD / VSS              0.88% / 1.31%             0.88% / 1.31%
BIST from the TAP                  13,363 cycles             13,363 cycles
=================================  ========================  ========================
