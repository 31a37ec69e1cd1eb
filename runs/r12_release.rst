==================================================
r12  Release 1.0: make signoff at the release bars
==================================================

A fresh clone of commit ``b785620`` in a folder beside the project ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from an empty build
folder: synthesis, every layout stage with the clock trunk and the
two-round ECO, fill and seal ring, the hand-off views, the ``signoff``
command on ``xrf_chip`` at the release bars in the func, bist, shift and
capture modes at the slow, typical and fast corners, and then every own
check. It took 89 minutes and ended with exit status 2.

The verdict line::

    SIGNOFF FAIL xrf_chip (not signed off): 28 passed; failed: mutants, record;
      not applicable: frozen, rebuilt, levels, faults

The chip is not signed off. Two sign-off checks fail and one own check:

- ``mutants``: 25 of 30 over all modules against a bar of 26 (18 of 20 in
  control logic, bar 14). The five survivors are read in ``tb/README.rst``
  as equivalent or not visible at the pins. The stop and queue-order parts
  of the bench added for this release were the third attempt on the bar;
  both mutants they catch lie in the control-logic draw.
- ``record``: setup slack 1.848 ns against the recorded 1.105 ns, outside
  the 0.2 ns that the record allows. The record was made on the layout of
  ``a873881``, and moving the TCK multiplexer raised the worst setup slack
  (in shift) by 0.74 ns. The record was not renewed before this run.
- ``clock-report`` (own check): ``clk_core`` register skew 0.426 ns at the
  slow corner against the target of 0.30 ns. The same trunk gave 0.190,
  0.228 and 0.255 ns on the trial layouts of r11. Here the four north-strip
  taps end 0.2 to 0.4 ns before the lane 1 to lane 3 taps after routing:
  the taps are padded on the placement estimate, which leaves out the
  detours of the long spine nets. Re-padding the taps on the extracted
  layout in the ECO is the next step and was not run.

``lock`` passed, since the clone sat beside the project. ``frozen``,
``rebuilt``, ``levels`` and ``faults`` have nothing to judge in this
configuration.

Two earlier attempts led to this commit. The first (``a873881``) was
started with ``--record --release`` together, which sign-off refuses
("CI and releases compare figures with the record; write it in a run of
your own"), and went on to its own checks, which all passed on the new
layout. ``signoff run --only size,placement,routing,power,slack,exceptions,
goals,bench --record`` on that layout then renewed ``runs/signoff.csv``
(commit ``881bad6``). The second attempt, on ``881bad6``, failed two checks
before it was stopped:

- ``clocks``: ``port_skew`` in shift and capture at the slow corner,
  1.364 ns against 1.2 ns, 61 of 13,440 port registers over. The TAP's
  registers (``u_core.u_tap.pass_copy[10]`` at 2.057 ns against a mean of
  3.42 ns) were early because the delay cells that balance the sys tree in
  the test modes had moved every core register later while the TCK
  multiplexer stayed on the root. The multiplexer now follows the spine.
- ``sdc``: ``rst_n``, timed in the scan modes since the exception review,
  had no port budget. The configuration now gives it the tester's fixed
  release of 10 ns, as the design specification (section 11.3) and the
  integration notes state.

Every other check of that attempt had passed by then, slack 84 of 84
included.

Sign-off report
===============

The checks of run r12 and lines from its report are listed below.

=============  ======  =======================================================
Check          Result  Lines from the report
=============  ======  =======================================================
slack          pass    84 of 84; worst setup +1.848 ns (func and bist, slow),
                       shift +5.683 ns, capture +9.395 ns; worst hold
                       +0.124 ns (fast, every mode)
clocks         pass    32 of 32; port registers within 1.2 ns of the mean
                       arrival in shift and capture
sdc            pass    40 of 40, ``rst_n`` with its 10 ns tester budget
electrical     pass    37 of 37
drc            pass    3 of 3, 591 rules and density; 1,056 Pad.fR markers
                       inside the pad cells and bond pads not counted
lvs            pass    22 of 22, on the filled and sealed final layout
ir, power      pass    0.69% (8.25 mV) at 83.6 mW over the workload
coverage       pass    lines 98.2%, branches 95.2%
bench          pass    17 of 17
gatesim        pass    24 of 24
equiv, rtl     pass    6 of 6, 7 of 7
crossings      pass    20 of 20
exceptions     pass    24 exceptions over 2,496 endpoints
goals          pass    retire 8,194 cycles, 8 cycles an event, die
                       12,960,000 um2
mutants        fail    25 of 30 (bar 26); 18 of 20 in control (bar 14)
record         fail    setup slack 1.848 ns, recorded 1.105 ns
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
hold-share           1,536 hold buffers, 1.06% of the standard-cell area
tm2-spacing          no wide TopMetal2 line within 5 um over 50 um
ir-check             VDD 0.88%, VSS 1.32% at 1.25 times 128.1 mW
                     (functional, above 63.1 mW in shift)
signal-layers        83,977 nets on Metal2 to Metal5, 78 bond-pad pins
final-floorplan      56.67% utilization, square core, chains balanced
clock-report         fail: ``clk_core`` skew 0.426 ns (target 0.30);
                     ``clk_sys`` 0.126 ns; SRAM leads 0.950 to 1.062 ns
                     (window 0.60 to 1.10); fast corner 0.210 ns
===================  ======================================================

Checks outside make signoff
===========================

The kit's antenna deck without diode credit (``make antenna-strict``) and
its full rule set without density (``make drc-extra``) were run on the GDS
of the same flow at commit ``19f0878`` (the layout of ``a873881`` and
``881bad6``; their clean-clone GDS equals it but for the 1,300 bytes of GDS
time stamps). The release layout differs from it only where the TCK
multiplexer's clock input was moved and the router, repair and fill
followed. Neither deck was run again on the release GDS, since each takes
over an hour.

==================  ===========================================================
Deck                Result
==================  ===========================================================
antenna, strict     0 markers (64 minutes on the r10 GDS, and again 0 on the
                    GDS of ``19f0878``)
full rule set       1,056 markers, all of the recommended rule Pad.fR on Metal2
                    to TopMetal2 (r10 GDS, 103 minutes); every mandatory and
                    extra rule clean
==================  ===========================================================

Pad.fR asks that metal leaving a bond pad run on for 7 um. The kit's pad
cells end their pad metal on Metal3 to TopMetal1 4 um below a 3 um stub at
their outer edge, the bond pad abuts the stub, and Metal2 carries the
join. Sign-off's own DRC sees the same 1,056 markers and leaves them out as
lying inside the kit's pad cells and bond pads. Moving the bond pads
2.5 um into the pad cells left 1,122 markers, and 3.0 um made the
extractor find all 78 pad nets open, so the flow keeps the abutment and
the markers are listed.

Before and after
================

The figures of r10 and of this run are compared below.

=================================  ===============  ===============
Figure                             r10              r12
=================================  ===============  ===============
Sign-off verdict                   OPEN (mutants,   FAIL (mutants,
                                   routing)         record)
Worst setup, hold (ns)             +1.302, +0.107   +1.848, +0.124
``clk_core`` skew slow / fast      0.576 / 0.231    0.426 / 0.210
``clk_sys`` skew slow              0.207            0.126
SRAM lead, slow (ns)               0.84 to 1.73     0.95 to 1.06
Hold buffers                       1,131 (0.91%)    1,536 (1.06%)
Exceptions, excepted endpoints     28, 56,268       24, 2,496
Cell area, utilization             1.485 mm2,       1.507 mm2,
                                   56.4%            56.67%
Power on the workload              77.6 mW          83.6 mW
Own IR drop VDD / VSS              0.82% / 1.24%    0.88% / 1.32%
Mutants, all / control             25/30, 16/20     25/30, 18/20
=================================  ===============  ===============
