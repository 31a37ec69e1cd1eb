=====================================================================
r22  The grade's mutant bar, and release runs stopped before their end
=====================================================================

No change to the RTL, the constraints or the layout: the layout is that of
run r21 (GDS SHA-256 ``dc864910...``). The bench gained
``test=snapshot_cut`` (commit ``e8e796c``), chained in the sign-off list as
``+test=errors,snapshot_cut``.

The snapshot acknowledge survivor
=================================

In run r21 the grade's mutant check caught 25 of 30 mutants over all
modules at 8 ns, against a bar of 26. The sixth survivor was the SPI
snapshot acknowledge: the synchronized request stuck at 0 in the branch
that lowers the acknowledge (``rtl/xrf_spi.sv``). The acknowledge then
falls one core cycle after it rises while the request is high, the
holding registers of the core counters reload, and the copy is taken up
to about 48 ns later than the sys counters' copy. At 10 ns
``test=workload`` catches it; at 8 ns no test saw it.

``test=snapshot_cut`` sends 6,500 words per lane, every one stamped
4,000 sys cycles before it arrives so that each event is dropped as
``OLD``, and takes six snapshots while they flow. It fails when a copy
reads ``OLD`` above ``ACCEPT`` (interface specification, section 9.2).
The mutant was rebuilt by hand in a copy of the RTL outside the project:
the test failed on it at 8 ns at seeds 1 to 5 (3 of the 6 copies with
``OLD`` one above ``ACCEPT``), and passed on the design at 8 ns and 10 ns,
seeds 1 to 3, alone and chained behind ``test=errors``.

Function checks of the grade
============================

``signoff run signoff/xrf_chip_125.toml --only
lock,design,bench,mutants,coverage -j 5`` on commit ``e8e796c``, which
still had the grade's pending mutant row::

    PASS  bench        17 of 17 items passed, 4605 s
    PASS  coverage     3 of 3 items passed, 4607 s
    FAIL  mutants      2 of 3 items passed, 8591 s
            fail pending/*: nothing fails under the pending row xrf_chip_125:mutants: remove the row
    all:     86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
    control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The survivors are the five of the 10 ns draw (``tb/README.rst``). Coverage
was 98.0% of lines and 95.2% of branches. The pending row was removed at
commit ``b9aefb6``.

Release runs stopped
====================

``signoff run signoff/xrf_chip.toml --release -j 5`` and the same for
``xrf_chip_125``, side by side on commit ``b9aefb6``, were stopped with the
machine's session after 4 h 25 min. Every check that had ended passed:
27 of the chip's (all but the mutant check, which was proving its
survivors' equivalence) and 25 of the grade's (all but mutants, gate-level
simulation and the RTL equivalence). The runs gave no verdict.

Kit decks on the r21 GDS
========================

- ``make antenna-strict`` (the kit's antenna deck without diode credit):
  31 rules, 0 markers, PASS.
- ``make drc-maximal`` (the extra-rules table, 4 threads), beside the two
  release runs: killed for want of memory (exit 137) after 57 min 39 s at
  13.3 GB, with no rule ended.
