=====================================================================
r23  Release sign-off of release 3.0 at both rates
=====================================================================

The layout of run r21 (GDS SHA-256 ``dc864910...``), the RTL of release
3.0 and the bench with ``test=snapshot_cut``, at commit ``18d9745``. A
clone of that commit, its build folder holding the r21 layout, ran
``make handoff THREADS=8`` (the hand-off views only; no layout stage
reran, and the GDS kept its checksum). Then, side by side, 29 December
2026::

    signoff run signoff/xrf_chip.toml     --release -j 7 --out OUT/xrf_chip
    signoff run signoff/xrf_chip_125.toml --release -j 7 --out OUT/xrf_chip_125

Both ended with SIGNOFF PASS: the chip after 13,758 s, the grade after
12,934 s. The ``record`` check compared each run's figures with
``runs/signoff.csv`` (written by run r21) and found all within 2%.

The mutant checks of both rates caught 26 of 30 over all modules (bar
26, 85%) and 19 of 20 in control logic (bar 14, 70%), with the same five
survivors (``tb/README.rst``). Coverage was 98.0% of lines (1,488 of
1,518) and 95.2% of branches (557 of 585) at both rates. Worst setup
slack at the slow corner: +2.079 ns (func and bist) and +2.071 ns (shift)
at 10 ns; +0.139 ns at 8 ns. Worst hold slack +0.089 ns (fast corner).

100 MHz, the chip
=================

    signoff 1.6d: xrf_chip (block, ihp-sg13g2)
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  placement    3 of 3 items passed, 66 s
    PASS  structure    7 of 7 items passed, 70 s
    PASS  antenna      1 of 1 items passed, 122 s
    PASS  crossings    20 of 20 items passed, 210 s
    PASS  equiv        6 of 6 items passed, 4202 s
    PASS  lvs          22 of 22 items passed, 7149 s
    PASS  grid         11 of 11 items passed, 7670 s
    PASS  parasitics   3 of 3 items passed, 7982 s
    PASS  electrical   37 of 37 items passed, 7983 s
    PASS  corners      18 of 18 items passed, 7988 s
    PASS  slack        84 of 84 items passed, 7988 s
    PASS  macros       7 of 7 items passed, 8161 s
    PASS  routing      5 of 5 items passed, 8330 s
    PASS  drc          3 of 3 items passed, 9528 s
    PASS  coverage     3 of 3 items passed, 11287 s
    PASS  power        5 of 5 items passed, 11298 s
    PASS  exceptions   3 of 3 items passed, 11411 s
    PASS  constrained  33 of 33 items passed, 11412 s
    PASS  clocks       32 of 32 items passed, 11412 s
    PASS  sdc          40 of 40 items passed, 11412 s
    PASS  ir           2 of 2 items passed, 11574 s
    PASS  bench        17 of 17 items passed, 11606 s
    PASS  rtl          7 of 7 items passed, 11794 s
    PASS  mutants      2 of 2 items passed, 12285 s
    PASS  gatesim      24 of 24 items passed, 13758 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS xrf_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

125 MHz, the grade
==================

    signoff 1.6d: xrf_chip_125 (block, ihp-sg13g2)
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  structure    7 of 7 items passed, 70 s
    PASS  antenna      1 of 1 items passed, 132 s
    PASS  crossings    20 of 20 items passed, 237 s
    PASS  equiv        6 of 6 items passed, 4301 s
    PASS  lvs          22 of 22 items passed, 6810 s
    PASS  grid         11 of 11 items passed, 7492 s
    PASS  macros       7 of 7 items passed, 7604 s
    PASS  placement    3 of 3 items passed, 7696 s
    PASS  parasitics   3 of 3 items passed, 7776 s
    PASS  electrical   37 of 37 items passed, 7778 s
    PASS  corners      18 of 18 items passed, 7784 s
    PASS  slack        84 of 84 items passed, 7784 s
    PASS  power        5 of 5 items passed, 7825 s
    PASS  drc          3 of 3 items passed, 11582 s
    PASS  ir           2 of 2 items passed, 11679 s
    PASS  coverage     3 of 3 items passed, 11702 s
    PASS  constrained  33 of 33 items passed, 11797 s
    PASS  exceptions   3 of 3 items passed, 11797 s
    PASS  clocks       32 of 32 items passed, 11798 s
    PASS  sdc          40 of 40 items passed, 11798 s
    PASS  routing      5 of 5 items passed, 11836 s
    PASS  bench        17 of 17 items passed, 11851 s
    PASS  rtl          7 of 7 items passed, 11915 s
    PASS  gatesim      24 of 24 items passed, 12820 s
    PASS  mutants      2 of 2 items passed, 12934 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS xrf_chip_125: 30 passed; not applicable: frozen, rebuilt, levels, faults

Kit decks on the r21 GDS
========================

``make drc-tables KIT_DRC_THREADS=12`` (the kit's full rule set without
its extra-rules table and without density, which is sign-off's) ran alone
after the two sign-off runs, in 49 minutes. The kit's runner merged its
tables into one report of 591 rules and exited non-zero on its markers;
the marker count, run by hand on that report because the target then
stopped before it, gave::

    Pad.fR_M2                     549  violation
    Pad.fR_M3                      96  violation
    Pad.fR_M4                      96  violation
    Pad.fR_M5                      96  violation
    Pad.fR_TM1                     96  violation
    Pad.fR_TM2                    123  violation
    drc-tables: 1 report(s), 591 rules, 1056 markers, 1056 outside the listed rules
    FAIL: drc-tables: 1056 marker(s)

These are the 1,056 markers of the recommended rule Pad.fR inside the
kit's pad cells that every earlier layout gave, and no other marker. The
target now runs the count whatever the runner's exit status and fails if
either fails; it was not run again after that change.
