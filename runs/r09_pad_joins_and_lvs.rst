=================================================
r09  Supply-pad joins, and the first complete run
=================================================

A fresh clone of commit ``493d683`` ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` from an empty build folder. It reached the
verdict in 86 minutes, then ran every own check. It is the first whole
run since the ECO, the fill and the pad joins that reports lvs.

Two changes came before it. The core ring now reaches the north and south
supply pads (``flow/pad_straps.tcl``). pdngen had joined the ring to the
pads on the west and east sides only, so the own IR check failed on six
unjoined pads. The ECO also repairs loads on the routed chip's extraction
before its hold repair, because the global-route estimate leaves out
coupling. In r08 that coupling made up 37% of the load of
``rebuffer15567/X``, which reached 303.5 fF.

=============  ======  ===================================================
Check          Result  Lines from the report
=============  ======  ===================================================
slack          pass    78 of 78; worst setup +1.30 ns (shift, slow),
                       worst hold +0.093 ns (fast)
drc            pass    3 of 3, with density; no violation
lvs            pass    22 of 22, on the filled and sealed final layout
ir, power      pass    0.63% drop at 77.6 mW (workload)
electrical     fail    rebuffer16606/X 321 fF, rebuffer16605/X 316.8 fF
                       against 300 fF at the slow corner
routing        fail    top_layer only (pending)
mutants        fail    23 of 30 (the checkout predates the new bench part)
record         fail    stale pending row; 15 figures written
own checks     pass    scan shift of 8 chains of 1,679 and 1,680 stages;
                       BIST from the TAP in 13,363 cycles; reset check;
                       hold share 0.86%; TM2.bR; IR; floorplan; clock
                       report. The IR row of the pending list was stale
=============  ======  ===================================================

The own IR check, before and after the joins (1.25 times 121 mW):

====  ======  =====
Rail  r08     r09
====  ======  =====
VDD   1.18%   0.82%
VSS   1.64%   1.24%
====  ======  =====

The two new load misses are from the ECO itself. Its hold repair, which
ran after the load repair, resized the drivers of two 1.1 mm nets into
``u_laneN.u_capture.valid_q`` (lanes 2 and 3) down to a delay cell and a
1x buffer, reading them on the estimate. Commit ``0f2b419`` adds a
second round on the rerouted chip's extraction: loads, hold, then loads
again, and a reroute. On that layout ``signoff run --only
slack,electrical`` passed slack (78 of 78) and electrical (37 of 37),
failing only on the stale pending row, which was removed.
