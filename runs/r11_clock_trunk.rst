=======================================
r11  Designed clock trunk, trial layouts
=======================================

The clock report of run r10 gave ``clk_core`` 1.32 ns of skew at the slow
corner. Read again with flip-flop clock pins only, the r10 layout has
0.576 ns: the 1.32 ns was set by the input of the BIST clock gate, 1.35 ns
ahead of the registers, which the old report counted as a register. The
tree builder had built one tree of 17 levels and 2,689 buffers from the
pad through the test multiplexers, with 282 mm of clock wire. Its
branches in the west column and lane stripes ended 0.3 to 0.5 ns apart, and
each lane's SRAM branch was taken from whichever net of that tree first
gave 0.8 ns of lead, so lane 1 got 1.73 ns.

The trunk of ``flow/clock_trunk.tcl`` (design specification, section 2.4)
replaced it. Four trial layouts were built from the same netlist into
scratch folders, each through routing, the ECO and the final stage, and
read with the new clock report and ``signoff run --only slack,electrical``.

1. Trunk for ``clk_core`` only, sys tree left to the tree builder behind
   its multiplexer. ``clk_core`` skew fell to 0.190 ns, but ``clk_sys``
   rose to 0.331 ns, and in the test modes the sys registers ended 0.6 ns
   after the core registers (the multiplexer hangs on the root, 2.7 mm
   away beside the ``clk_sys`` pad). The ECO then needed 1,090 + 157 hold buffers for the direct
   core-to-sys paths in ``shift`` (SPI counter copies and Gray pointer
   synchronizers, 206 endpoints at the fast corner before repair).
2. Same trunk for ``clk_sys`` from its multiplexer, and delay cells ahead
   of the core spine until the sys registers no longer end after the core
   registers in the test modes. 1,308 hold buffers; setup +1.725 ns, hold
   +0.121 ns at sign-off.
3. A sys lead of 0.35 ns in the test modes: 11 hold misses left at route,
   but the ECO found 303 endpoints, mostly scan data inputs on the other
   side of the crossing, and used 1,193 + 215 buffers there (2,026 in
   all). Dropped.
4. A sys lead aimed at 0.15 ns and the SRAM lead aimed at 0.95 ns instead
   of 0.8 ns. Committed as ``19f0878``.

The figures of the first and last trials against r10 are given below, all
from the extracted final layout. Skew is over flip-flop clock pins.

==================================  ==============  ===========  ===========
Figure                              r10             Trial 1      Trial 4
==================================  ==============  ===========  ===========
``clk_core`` skew, slow / fast      0.576 / 0.231   0.190 / --   0.255 / 0.115
``clk_core`` insertion, slow        5.084 - 5.660   4.907 - 5.098  5.236 - 5.492
``clk_sys`` skew, slow / fast       0.207 / 0.111   0.331 / --   0.122 / 0.048
SRAM lead, lanes 0 to 3, slow       0.968, 1.730,   0.762, 0.825, 0.957, 0.938,
                                    1.022, 0.837    0.884, 0.969  1.066, 0.984
Hold buffers (tree, route, ECO)     1,131           about 1,880  1,077
Sign-off setup / hold slack (ns)    +1.302 / +0.107 --           +1.105 / +0.123
==================================  ==============  ===========  ===========

Trial 4 passes the clock report (``clk_core`` and ``clk_sys`` under
0.30 ns, every lead inside 0.60 to 1.10 ns) and sign-off slack with 84 of
84 items. The worst setup slack is lower than r10's because the SRAM lead
is larger, and it stays above 1.1 ns.

What limits the trunk: the taps are padded up to the latest one, whose
local tree serves the largest zone (1,210 sinks in lane 1's east bank
column), so the padded taps end 0.1 ns apart at the estimate and the
routed spread is 0.25 ns. The TCK tree (65 registers) is still left to
the tree builder. Its 1.9 ns of skew at the slow corner comes from the
four falling-edge instruction registers of the TAP: with half the period
taken off they read 5.52 ns, against 3.61 ns for the rising-edge
registers. The falling edge's way through the pad and multiplexer was not
examined further. Those paths have half of the 50 ns period, and the
tree is reported but not held to the target.

Not run on the trial layouts: DRC, LVS, IR and the netlist simulations.
These ran on the release layout (run record r12).
