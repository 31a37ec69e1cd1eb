=====================================================================
r18  Closing the 125 MHz grade on a layout built at 8 ns
=====================================================================

Run r18 is the series of trial layouts that closed the 125 MHz grade
(design specification, section 13). Each trial was a whole layout flow,
from synthesis to the final database, at a core period of 8 ns, judged by
``signoff run --only corners,parasitics,slack,electrical`` (and ``clocks``
from t5 on) at 8 ns and at 10 ns, by ``make clock-report`` and by
``make read-capture``. From t1 on every sign-off configuration reads the
kit's standard-cell views (revision 0.1.4) at all three corners; the
sign-off's own timing script names them (``read_liberty`` of
``libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib``). The
trials ran on one machine with 8 layout threads; their databases were not
kept. Every figure below is the sign-off's unless it says otherwise.

The flow of t7, with the fix of the last paragraph, is the one that
commit ``43a7b1f`` and its successors hold. The release run r19 rebuilt it
from a fresh clone.

Before
======

On the release 1.3 layout (run r15) at 8 ns and 0.1.4, the grade missed
setup by 0.581 ns on 508 endpoints (run r16), 21 of the 384 ``A_DOUT`` nets
carried a repair buffer (``make read-capture``: 20 ``sg13g2_buf_1`` and
one ``sg13g2_buf_4``), and the new clock report failed 14 of its 24 slice
groups at 8 ns, up to 1.367 ns against 1.10 ns, while every lane median
passed::

    CLOCK target ... lane=1 slice=0 figure=read_lead low=1.330 high=1.367 min=0.900 max=1.100 result=fail
    CLOCK target ... lane=0 figure=sram_lead value=0.969 min=0.900 max=1.100 result=pass

At 10 ns the same layout kept setup +1.359 ns and hold +0.098 ns with the
0.1.4 views (+1.667 and +0.119 ns with 0.1.3).

Trials
======

t1: synthesis and the flow at 8 ns, and every ``A_DOUT`` net dont-touch.
Nothing else changed. Sign-off at 8 ns gave setup +0.046 ns and hold
+0.097 ns, the worst path a read capture in lane 3, slice 2, whose SRAM
sat on a lane-wide branch with a lead of 0.71 ns. So the grade's classes
of r16 closed with synthesis and repair at 8 ns alone, and what was left
was the clock tree.

t2: one clock branch per SRAM, hung where its lead over the slice's
read-data and write-launching registers first reached 1.00 ns. The final
clock report gave ``clk_core`` skew 0.380 ns and slice leads of 0.78 to
1.21 ns. Two causes: repair put wire buffers into the trunk nets after the
branches were hung (lane 3, slice 2 ended two buffers lower), and the ECO
stage's delay cells on the taps came out up to 0.1 ns slower once routed
than their nominal delay.

t3: the branches are trimmed again after repair in the tree stage and at
global route, and a late branch may take its edge further up the tree;
tap padding ends with a size choice; the ECO stage balances taps by size
before delay cells. Skew 0.341 ns, with the 124 registers behind lane 1's
reorder clock gate 0.13 ns early (the gates were not in the balance), and
7 slice groups over by up to 0.023 ns. Sign-off at 8 ns: setup +0.023 ns
(encoder port) and, in shift, ``scan_en`` to ``out_data[3]`` -0.413 ns on
6 endpoints, since no stage timed ``scan_en`` into the scan-out
multiplexers.

ECO variants on t3's routed database: clock gates in the balance and a
third round after a reroute gave skew 0.151 ns; a trim that times every
branch size alone and behind each delay cell, and keeps the best pair,
gave the first passing clock report (skew 0.142 ns, slice leads 0.931 to
1.066 ns); scan-mode setup repair in the ECO stage took the stage's
scan-mode WNS from -3.29 to +0.55 ns.

t5: all of the above from synthesis. The clock report passed at both
rates (skew 0.131 ns, slice leads 0.955 to 1.061 ns) and no cell sat on an
``A_DOUT`` net. Sign-off at 8 ns failed on two items::

    fail setup/func/slow_1p08V_125C: -0.061571 ns, u_core.u_encoder.u_fifo.rd_binary[0]$_DFFE_PN0P_/Q
         to u_core.u_encoder.offset[32]$_DFFE_PN0P_/D; 1 of 28236 endpoints miss
    fail output_hold/func/fast_1p32V_m40C: -0.15065 ns, u_core.u_output.data_q[4]$_DFF_PN0_/Q to
         out_data[4]; 6 of 20 endpoints miss

The encoder path is the FIFO's read multiplexer and the 33-bit difference
(33 cells), and a scan-mode hold cell of 0.30 ns sat at its end. The
output hold came from the ECO stage's tap moves: ``out_clk`` leaves from a
leaf of one tap and ``out_data`` from another, 0.17 ns apart. A new stage
after the ECO (``flow/fix.tcl``) repairs functional setup and hold on the
extraction; it mended the output hold (+0.29 ns in t6) but could not move
the hold cell off the encoder path.

t6: synthesis builds ``clk_core`` paths 0.4 ns short of the period. The
encoder path met timing, and the worst setup path became an interpolator
product stage at +0.110 ns. Recovery then missed by 0.048 ns: the core
reset reached lane 3 through 60 buffers in series, strung by repair for
slew and then for timing, about 9 ns from the synchronizer.

t7: the core reset gets a tree built by script (``flow/reset_tree.tcl``:
median cuts into groups of eight, 1,565 buffers in five levels in place of
2,423 repair buffers). Sign-off passed every slack item at both rates::

    8 ns:  setup +0.408 ns (SRAM read capture), recovery +0.235 ns, output setup +0.379 ns,
           hold +0.101 ns (fast), output hold +0.282 ns, removal +0.427 ns; 84 of 84
    10 ns: 84 of 84

The clock report passed at both rates (skew 0.133 ns slow, 0.108 ns fast;
``clk_sys`` 0.276 ns; slice leads 0.923 to 1.068 ns). The crossing windows
did not: the lane refusal reached lane 2's synchronizer 3.624 ns after the
core edge, where the interface specification (section 3.1) ends its
window at 3.5 ns, because the core tree is now later against the sys tree.
The fix stage therefore aims that crossing's data path at 1.3 ns (it was
1.7 ns); the refusal window then measured 1.321 to 2.671 ns at the slow
corner, and all five windows passed.

Summary
=======

The table gives each trial's worst figures at 8 ns; a dash is not
measured.

=====  ==========  ==========  ==========  ===========  ===========  ================
Trial  Setup (ns)  Hold (ns)   Other       clk_core     Slice leads  Cause of the next
                               (ns)        skew (ns)    (ns)         change
=====  ==========  ==========  ==========  ===========  ===========  ================
r16    -0.581      +0.098      --          0.226        0.94-1.37    views, lead
t1     +0.046      +0.097      +0.560      --           0.70-1.37    lane branches
t2     --          --          --          0.380        0.78-1.21    split trunk nets
t3     +0.023      --          -0.413      0.341        0.9-1.12     gates, scan_en
t5     -0.062      -0.151      --          0.131        0.955-1.061  hold cell, taps
t6     +0.110      +0.108      -0.048      --           --           reset chain
t7     +0.408      +0.101      +0.235      0.133        0.923-1.068  refusal window
=====  ==========  ==========  ==========  ===========  ===========  ================

"Other" is the worst of recovery, output and scan items. The setup margin
that repair aims at is 0.10 ns, and at t7 every class keeps more than that
at sign-off: SRAM read capture +0.408 ns, the interpolators and the
encoder port above it, recovery +0.235 ns. Not run on the trials: DRC,
LVS, gate-level simulation, power and IR, which the release run covers.
