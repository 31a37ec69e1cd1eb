=====================================================================
r17  The chip's sign-off with the bench of both core rates
=====================================================================

A fresh clone of commit ``dffcc5c`` in a folder beside the project ran
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from an empty build
folder, as for release 1.3 (run r15). The commit changes the testbench so
that it serves the 8 ns core clock of the 125 MHz grade as well as 10 ns,
adds a directed case of the reorder window to ``test=late``, and takes the
core period of the constraints from a variable (10 ns for the chip). It
changes no RTL and no layout script. The run took 106 minutes (07:42 to
09:28) and ended with exit status 0.

The verdict lines::

    SIGNOFF PASS xrf_chip: 30 passed; not applicable: frozen, rebuilt,
      levels, faults

    SIGNOFF PASS xrf_chip_eco: 31 passed; not applicable: rebuilt,
      levels, faults

Every sign-off check and every own check of both passes, and
``signoff/pending`` is empty. ``lock`` and ``record`` passed for both;
``runs/signoff.csv`` was not renewed, since no recorded figure moved. The
metal fix was built again from the chip's final database and judged with
``frozen``: 0 cells added, removed, moved or resized, its 19 non-metal
layers equal to the chip's GDS, 6 spares used and the TAP test reading
IDCODE 0x25846001, as in r15.

The same layout
===============

Synthesis gave the netlist of r15 (sha256 ``936097fe...``) and the layout
flow the routed DEF of r15 byte for byte (``59a51b05...``). The new
constraints are equal in effect for the chip, so every figure of the chip's
sign-off that does not come from the bench is r15's:

=============================================  ===============  ===============
Figure                                         r15              r17
=============================================  ===============  ===============
synthesized netlist, sha256                    ``936097fe...``  ``936097fe...``
routed DEF, sha256                             ``59a51b05...``  ``59a51b05...``
setup, worst of func and bist, slow corner     +1.667 ns        +1.667 ns
hold, worst, fast corner                       +0.119 ns        +0.119 ns
exceptions and excepted endpoints              24, 2,496        24, 2,496
power of the workload                          85.078 mW        85.078 mW
IR drop (sign-off)                             0.72%            0.72%
IR drop at 1.25 x 129.84 mW (own check)        0.90%, 1.37%     0.90%, 1.37%
hold buffers (own check)                       1.13%            1.13%
BIST from the TAP on the final netlist         13,363 cycles    13,363 cycles
=============================================  ===============  ===============

The final GDS of the chip and of the fix equal r15's record for record,
apart from the dates in their library and structure headers. Of the
hand-off views only the GDS (by those dates) and the ``func`` and ``bist``
SDC files differ: the SDC files are the committed constraints, which now
set the core period from ``CORE_PERIOD_NS`` and read 10 ns when it is
unset. The workload's power differs from r15's by 4e-8 mW. The bench now
places the ``rst_n`` release of ``test=workload`` by a rule that also
serves 8 ns, which moves the run's activity slightly; the difference was
not traced further.

The bench
=========

Every run of the bench passes on the RTL, on the synthesized netlist and
on the final netlist from three random starts and from all ones
(``gatesim`` 24 of 24). Its figures at 10 ns are those of r15:
``retire_cycles`` 8,194 and ``event_cycles`` 8. Coverage is 98.2% of lines
and 95.3% of branches, and the mutant draws catch 26 of 30 and 19 of 20,
with the five survivors that ``tb/README.rst`` reads. The release bars
hold the bench to the twelve runs of ``design.json`` alone.

The bench was also run at 8 ns under ``signoff/xrf_chip_125.toml`` (run
r16, 12 of 12 runs). This release run judges the chip at 10 ns only; the
grade is in work and is not part of ``make signoff``.

Not run
=======

The kit's full DRC rule set with its extra rules (``make drc-extra``) ran
after this run, alone, on its GDS (09:33 on). Its 37 other tables ended
and gave only the 1,056 markers of the recommended rule Pad.fR inside the
kit's pad cells, as on r15. The extra-rules table (``sg13g2_maximal``) had
not ended after 120 minutes on one core, at 15.4 GB, and stays open. The strict antenna deck was
not run again either; on r15's GDS, which this run's equals apart from the
dates in its headers, it found 0 markers.
