===========================================
r10  make signoff from a clean checkout
===========================================

A fresh clone of commit ``958bbc6`` ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` from an empty build folder: synthesis, every
layout stage with the two-round ECO, fill and seal ring, the hand-off
views, the ``signoff`` command on ``xrf_chip`` in the func, bist, shift
and capture modes at the slow, typical and fast corners, and then every
own check. It took 96 minutes and ended with exit status 0. The hand-off
folder it built holds the GDS, LEF, Liberty at the three corners, the
netlist, SPEF, SDC for the four modes, the pad order, the scan chain
definition and the TAP instruction table.

The verdict line::

    SIGNOFF OPEN xrf_chip (not signed off): 26 passed; open: mutants, routing;
      not applicable: lock, frozen, rebuilt, levels, faults, record

Both open items stand in ``signoff/pending``. ``lock`` is not applicable
in a clone outside the project's own folder. ``record`` wrote the 15
figures now committed in ``runs/signoff.csv``, so later runs compare
against them.

=============  ======  ===================================================
Check          Result  Lines from the report
=============  ======  ===================================================
slack          pass    78 of 78; worst setup +1.302 ns (shift, slow),
                       worst hold +0.107 ns (bist, fast)
electrical     pass    37 of 37 (was 2 loads over 300 fF in r08 and r09)
drc            pass    3 of 3, density included; 0 violations
lvs            pass    22 of 22, on the filled and sealed final layout
ir, power      pass    0.63% (7.57 mV) at 77.6 mW over the workload
bench          pass    17 of 17; retire 8,194 cycles, 8.0 cycles an event
coverage       pass    lines 98.2%, branches 95.2%
gatesim        pass    24 of 24
equiv, rtl     pass
crossings      pass    20 of 20
mutants        open    25 of 30 over all modules (bar 26), 16 of 20 in
                       control logic (bar 14)
routing        open    top_layer: the 78 ports at their TopMetal2 bond
                       pads; every routed signal is on Metal2 to Metal5
=============  ======  ===================================================

The own checks, run by the same ``make signoff`` on the final netlist and
layout:

===================  ======================================================
Check                Result
===================  ======================================================
scan-sim             8 chains of 1,679 and 1,680 stages shift intact
bist-sim             BIST from the TAP in 13,363 core cycles, 12 banks pass
reset-check          21 control outputs known and idle after reset (RTL and
                     final netlist)
hold-share           1,131 hold buffers, 0.91% of the standard-cell area
tm2-spacing          no wide TopMetal2 line within 5 um over 50 um
ir-check             VDD 0.82%, VSS 1.24% at 1.25 times 121 mW
final-floorplan      56.4% utilization, square core, chains balanced
clock-report         clk_core skew 1.32 ns slow, 0.54 ns fast; SRAM lead
                     0.84 to 1.73 ns at the slow corner
===================  ======================================================

Not run: the kit's extra DRC rules (``[decks] extra_rules = false`` for a
design of this size) and the stricter antenna deck. The sign-off
``antenna`` check passed, and the router reported no antenna violation.
