=====================================================================
r16  The 125 MHz grade on the release 1.3 layout: starting timing
=====================================================================

The 125 MHz grade (design specification, section 13) was judged on the
final layout of release 1.3, run r15, with no layout change: the routed
DEF of r15 (sha256 ``59a51b05...``) and its synthesized netlist
(``936097fe...``). The constraints of commit ``7810687`` take the core
period as a variable, and ``signoff/xrf_chip_125.toml`` runs them at 8 ns.
Each run below had its own output folder.

==============================================  ==============================================
Run                                             Checks
==============================================  ==============================================
``signoff run signoff/xrf_chip_125.toml``       lock, design, corners, parasitics, sdc,
                                                constrained, exceptions, slack, clocks,
                                                electrical; crossings in a second run
``signoff run signoff/xrf_chip_eco_125.toml``   the same timing checks on the fix's layout
``signoff run signoff/xrf_chip.toml``           the same timing checks at 10 ns, on the same
                                                layout, with the new constraints
``make grade-paths``                            failing and near-critical setup paths at 8 ns
                                                by class
``signoff run ... --only design,bench``         the bench of commit ``dffcc5c`` at 8 ns
                                                (``xrf_chip_125``) and at 10 ns (``xrf_chip``),
                                                and coverage and mutants at 10 ns
==============================================  ==============================================

After release run r17 rebuilt the same layout from commit ``dffcc5c``,
``make grade-timing`` on that build ran the grade's design, bench,
crossings and timing checks in one run, and ``make grade-paths`` after it.
Both gave the figures below unchanged::

    figures: bench_retire_cycles=8194 bench_event_cycles=10 period_ns=8
      setup_slack_ns=-0.27328 hold_slack_ns=0.11897 exceptions=24
      excepted_endpoints=2496
    SIGNOFF FAIL xrf_chip_125 (not signed off): 11 passed; failed: slack

Not run for the grade: gatesim, coverage, mutants, the layout and deck
checks, power and IR at 125 MHz, and the project's own checks (clock
report against the grade's targets, IR at the power margin). The layout is
the chip's, so the layout and deck checks of r15 stand for it, but the
power of the full-rate workload at 8 ns, and with it the IR drop, has not
been computed.

The chip's constraints
======================

On the r15 layout the chip's own timing checks with the new constraints
gave every figure of r15 unchanged: setup +1.667 ns and hold +0.119 ns,
24 exceptions over 2,496 endpoints, 40 of 40 ``sdc`` items and 33 of 33
``constrained`` items. Synthesis of commit ``0315d46`` gave the same netlist,
and the whole layout flow of that commit, run in a fresh clone, gave the
routed DEF of r15 byte for byte (``59a51b05...``). The variable is
therefore equal in effect for the chip.

The bench at 8 ns
=================

The bench of commit ``dffcc5c`` derives its clock phases, its event bound
and every time aimed at a sweep or the zero pass from the core period
(``tb/README.rst``). On the RTL it gave::

    xrf_chip_125 (8 ns):  PASS design 14 of 14, PASS bench 17 of 17
      figures: bench_retire_cycles=8194 bench_event_cycles=10
    xrf_chip (10 ns):     PASS design 14 of 14, PASS bench 17 of 17
      figures: bench_retire_cycles=8194 bench_event_cycles=8

All twelve runs pass at both rates, in 13.2 s and 13.3 s of simulation
against the 40 s allowed. The retire time at 8 ns is 8,194 cycles
(65.55 us) against the grade's 8,200 cycles and 65.6 us, and a lane takes
an event every 10.00 core cycles against the grade's bound of 10. At
10 ns coverage (98.2% of lines, 95.3% of branches) and the mutants (26 of
30 and 19 of 20) are those of r15. The bench before this change failed at
8 ns in ``test=workload`` on its fixed bound of 8 cycles and in
``test=retire``, whose late events were timed in sys cycles for a 10 ns
sweep and arrived after it. No run at 8 ns failed for a cause in the
design.


Timing at 8 ns
==============

The grade's verdict on the r15 layout::

    FAIL  slack        82 of 84 items passed
      fail setup/func/slow_1p08V_125C: -0.27328 ns (at least 0),
        u_core.u_rotation.retire_next[0]$_DFFE_PN0P_/Q to
        u_core.u_rotation.cur_line[10]$_DFFE_PN0P_/D;
        54 of 28236 endpoints miss, by 4.624 ns in all
      fail setup/bist/slow_1p08V_125C: the same
    PASS  sdc 40 of 40, constrained 33 of 33, exceptions 3 of 3,
          clocks 32 of 32, electrical 37 of 37, corners 18 of 18,
          crossings 20 of 20
    figures: period_ns=8 setup_slack_ns=-0.27328 hold_slack_ns=0.11897

Only setup at the slow corner fails, in ``func`` and ``bist`` alike (the
same 54 endpoints). The typical and fast corners, every hold item, the
scan modes (whose clock does not change) and the port budgets pass. The
fix's layout gives nearly the same figures (-0.27326 ns, 54 endpoints,
4.625 ns in all).

The clock report was not run against the grade's targets (design
specification, section 13.4), since ``make clock-report`` holds the chip's.
Its r15 figures do not depend on the period: ``clk_core`` skew 0.226 ns
against the grade's 0.24 ns, and SRAM leads of 0.969 to 1.080 ns inside
the grade's 0.90 to 1.10 ns. The condition that the read-data registers be
clocked no earlier than the lane's median is not measured by the report,
and the read capture below shows that it does not hold.

The failing endpoints by class, with the worst path of each class, are
given below. ``make grade-paths`` reads the sign-off's own extraction
(slow corner, maximum RC) with the sign-off's timer and copy of the
standard-cell view, and its count and worst slack equal the sign-off's.
"Near" counts the endpoints that pass by less than 1 ns. Cells, wires,
clock and margin add up to the period less the slack: cells include CLK to
Q (or the macro's clock to ``A_DOUT``) and the output pad, wires are the
interconnect delays, clock is the launch insertion less the capture
insertion and the reconvergence credit, and margin is uncertainty plus
setup (or the output delay). A negative clock share helps the path.

==========================  ====  =====  ========  =====  =====  ======  ======
Class                       Fail  Near   Worst     Cells  Wires  Clock   Margin
                                         (ns)      (ns)   (ns)   (ns)    (ns)
==========================  ====  =====  ========  =====  =====  ======  ======
SRAM read capture           1     383    -0.024    8.085  0.035  -0.705  +0.609
read-add-write into B_DIN   5     204    -0.056    7.118  0.042  +1.398  -0.502
rotation                    1     235    -0.273    7.034  0.091  +0.345  +0.803
interpolator                38    831    -0.217    7.330  0.033  +0.281  +0.573
reorder window              0     548    +0.103    7.192  0.036  +0.061  +0.609
output bus                  0     55     +0.544    6.196  0.004  -2.984  +4.240
BIST compare                0     0      > +1.0    --     --     --      --
crossings and resets        0     50     +0.639    7.002  0.019  0       +0.340
other (encoder port)        9     212    -0.233    7.602  0.024  +0.028  +0.580
Total                       54    2,518
==========================  ====  =====  ========  =====  =====  ======  ======

The worst paths:

* SRAM read capture: lane 1, slice 2, ``A_DOUT`` to ``read_data_q[26]``.
  The macro's clock to output is 7.83 ns derated, and a repair buffer
  (``sg13g2_buf_4``, 0.25 ns) sits between ``A_DOUT`` and the register,
  where section 5.4 allows nothing.
* Read-add-write: lane 1, slice 0, ``add_hit_second`` to ``B_DIN[21]``,
  33 cells. The forward select drives the 32 bits of the forward
  multiplexer through weak cells (a ``sg13g2_nor3_1`` and a
  ``sg13g2_inv_1`` of 0.78 ns each), and the SRAM clock leads the
  launching register by 1.40 ns, above the 1.10 ns that section 13.4
  allows at 8 ns. The loop takes 7.16 ns of CLK to Q, logic and wire,
  against the 4.3 ns of the design estimate.
* Rotation: ``retire_next[0]`` to ``cur_line[10]``, 28 cells, a chain of
  14 ``sg13g2_a221oi_1`` with a high-fanout ``sg13g2_o21ai_1`` (0.88 ns)
  in front. The launch register is clocked 0.35 ns after the capture
  register.
* Interpolator: lane 1, ``factor[10]`` to ``product[39]``, 44 cells of a
  product stage's carry chain. The 38 endpoints are all product stages of
  the four lanes (``factor`` to ``product``, ``step`` to ``product``,
  ``product`` to ``partial`` and ``factor``, ``partial`` to ``ip_p``,
  ``hist_t`` to ``engine_r``, ``engine_du`` and ``factor``).
* Encoder port: ``u_fifo.rd_binary[1]`` to ``offset[32]``, 52 cells: the
  FIFO's read address selects the word and the 33-bit difference follows
  in the same cycle. The other failing encoder endpoints are the
  ``scale`` to ``product`` stage of the position product.
* Reorder window, the nearest class that passes: ``incoming_t[0]`` to
  ``win_horizon[2]``, 45 cells, +0.103 ns.

Every class that fails is a logic stage of the core domain sized for
10 ns. No crossing, reset, port budget or BIST path fails, and the output
bus keeps +0.544 ns.

A difference of views
=====================

The flow times the standard cells with the kit's slow view (revision
0.1.4), and the sign-off with the platform's copy (revision 0.1.3). On the
r15 layout at 8 ns the kit's view reads -0.581 ns and 508 failing
endpoints where the platform's reads -0.273 ns and 54, with the same
extraction. The flow has therefore repaired against slower cells than
the sign-off judges. For the chip this left margin; for the grade it
would make the flow chase paths that the sign-off passes.

Closure plan
============

The plan below takes the classes in turn. Each fix is a change to the
flow or the RTL of the next job, judged at global route before detailed
routing, and the chip's sign-off at 10 ns must still pass on the same
layout.

==========================  ==============================================  ==============================================
Class                       Cause                                           Fix
==========================  ==============================================  ==============================================
all                         the flow repairs and synthesizes against the    run synthesis and the flow at 8 ns (the same
                            10 ns constraints and the kit's slower view     variable), and time repair with the view that
                                                                            the sign-off reads
SRAM read capture           a repair buffer on ``A_DOUT``; read-data        keep every ``A_DOUT`` net free of buffers
                            registers clocked before the lane's median      (dont-touch before repair), and hang the
                                                                            read-data registers on a leaf at or after the
                                                                            median, for a lead of 0.90 to 1.10 ns
read-add-write into B_DIN   weak cells on the forward select's fanout of    size the select tree in repair at 8 ns, and
                            32; an SRAM lead of 1.40 ns at the launching    replicate the select register per byte in the
                            register                                        RTL if that is not enough; limit the tap
                                                                            balance to a 1.10 ns lead at every slice
rotation                    a 14-deep AND-OR chain after a high-fanout      repair at 8 ns, with the launch register
                            gate; launch clocked 0.35 ns late               moved to an earlier leaf; if that is not
                                                                            enough, split the line-state update over two
                                                                            cycles in the RTL, keeping the line timing of
                                                                            the interface specification (section 6)
interpolator                product stages cut for 8.92 ns of logic,        repair at 8 ns first; if 38 endpoints remain
                            now 6.98 ns                                     over 0.1 ns, move the cut of the two
                                                                            products so that each stage holds at most
                                                                            about 20 levels (the encoder path budget of
                                                                            35 core cycles has room for one more)
reorder window              passes by 0.10 ns                               kept in the repair at 8 ns
encoder port (other)        FIFO read and 33-bit difference in one cycle;   register the FIFO's read word before the
                            the position product stage                      difference, one more cycle of the encoder
                                                                            path budget; repair at 8 ns for the product
crossings, resets, output   pass                                            none
bus, BIST compare
==========================  ==============================================  ==============================================

Any RTL change of the plan is made in the grade's job and goes through the
bench, the equivalence and the chip's whole sign-off again, since the two
grades share one layout.
