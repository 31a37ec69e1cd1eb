=====================================================================
r20  Release 3.0: the mends of the lane path, the queue and the BIST
=====================================================================

Release 3.0 changes the RTL in five places (interface specification,
sections 6.2 to 8.3 and 10): the reorder window also releases its oldest
event once two later samples have reached the lane, line membership comes
from tags that each sample carries instead of modulo-2^20 compares, a lane
held for a pending bank delays no sweep, the correction queue has 32
entries and drops into ``OUTSIDE`` when full, and the BIST handshake
survives a second request, ``jtag_trst_n`` during a run and ``rst_n`` after
the acknowledge. The identification values move to revision 3. The chip
was laid out anew at 8 ns from this RTL.

Trial layouts
=============

Three trial builds of the new RTL (same scripts, deterministic, from
synthesis or from the stage that changed) decided the flow changes. The
figures are the flow's own at the slow corner and 8 ns.

==========================================  ===============  ==================================
Trial                                       Worst setup      Cause and change
==========================================  ===============  ==================================
flow of release 2.0                         -0.309 ns        lane refusal to lanes 0 and 1:
                                                             1.18 ns of data path against the
                                                             fix stage's 1.3 ns bound, with a
                                                             ``sg13g2_buf_1`` driving 1.1 mm;
                                                             the route stage now bounds the
                                                             path at 1.2 ns
refusal bounded at route                    -0.04 ns         ``spi_miso``: its register, alone
                                                             on a sys tap, is padded by six
                                                             delay cells to 5.05 ns (4.91 ns in
                                                             r19); the fix stage takes out
                                                             delay cells while the output misses
                                                             its margin and the register stays
                                                             within the other sys registers'
                                                             spread (4.775 to 5.056 ns)
spi_miso tap trimmed                        +0.11 ns         one delay cell (0.169 ns) taken
                                                             out; closed, hold +0.12 ns
==========================================  ===============  ==================================

On the third trial the own check ``crossing-windows`` failed: a core edge
1.022 ns before the TCK edge that sets the BIST request could see it,
22 ps before the window of the interface specification (section 3.1)
opens. The request's synchronizer now resets high, which puts an inverter
in front of it, and the data path had shrunk. The constraints time that
crossing for its maximum only, so the fix stage now puts a
``sg13g2_dlygate4sd3_1`` ahead of the synchronizer. The range moved to
-0.471 to +0.649 ns (slow) and -0.220 to +0.235 ns (fast), inside -1.0 to
+2.5 ns. The ECO stage's second TCK test-leg round had also stopped on a
delay cell name that the first round had taken; it now takes a free name.

The release build
=================

A fresh clone of commit ``ddb42ed`` built the layout with
``make handoff THREADS=8`` (the first build, from commit ``db67e9d``, was
stopped after the crossing-window miss and rebuilt from the fix stage).
Synthesis gave 71,515 cells with 13,922 registers (69,269 and 13,440 in
r19). The flow's slack at 8 ns, slow corner for setup:

===========  ===========  ==========
Stage        Setup (ns)   Hold (ns)
===========  ===========  ==========
placement    -0.56        --
clock tree   +0.13        +0.05
route        +0.13        +0.08
fix          +0.11        +0.12
===========  ===========  ==========

Utilization after the fix stage is 57.9%.
