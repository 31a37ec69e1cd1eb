=========================================
XRF spectrum accumulator: unit interfaces
=========================================

The core is built from the units below. This document fixes the signals
between them, so that each unit can be written and tested alone. Behaviour
seen at the pins is in the interface specification; where a unit's rule is
given there, it is not repeated here.

1 Hierarchy
===========

The hierarchy and the clock of each unit are listed below. Every module
lives in ``rtl/NAME.sv``.

==========================  =====================  ===========  =============================================
Module                      Instance               Clocks       Contents
==========================  =====================  ===========  =============================================
``xrf_chip``                top                    --           96 pads, ``xrf_core``
``xrf_core``                ``u_core``             all          clock muxes, reset synchronizers, units below
``xrf_clock_mux``           ``u_clk_sys_mux`` ..   --           ``sg13g2_mux2_2`` instance, test clock select
``xrf_clock_gate``          where used             any          ``sg13g2_slgcp_1`` instance, test enable
``xrf_test_mux``            in ``xrf_output``      --           ``sg13g2_mux2_1`` instance, scan-out select
``xrf_reset_sync``          ``u_rst_core`` ..      one          2-stage synchronizer with test bypass
``xrf_sync``                where used             one          2-stage synchronizer for a level
``xrf_async_fifo``          in capture, encoder    two          Gray-pointer FIFO, flop storage
``xrf_spi``                 ``u_spi``              sys, core    SPI target, registers, config and counter
                                                                crossings
``xrf_encoder``             ``u_encoder``          sys, core    byte capture, timestamp counter, FIFO,
                                                                scaling, reciprocal
``xrf_rotation``            ``u_rotation``         core         line states, crossings, bank table, sweeps
``xrf_output``              ``u_output``           core         correction queue, record serializer, pads'
                                                                registers, scan-out mux
``xrf_tap``                 ``u_tap``              tck          1149.1 controller, IR, DRs, BIST request
``xrf_bist``                ``u_bist``             core         March C- engine, zero pass
``xrf_lane``                ``u_lane0`` .. 3       sys, core    one lane
``xrf_lane_capture``        ``u_capture``          sys, core    byte framing, counters, FIFO
``xrf_reorder``             ``u_reorder``          core         4-entry timestamp-ordered window
``xrf_interpolator``        ``u_interpolator``     core         sample history, pixel and fraction
``xrf_accumulator``         ``u_accumulator``      core         share split, bank lookup, 3 slices
``xrf_bank_slice``          ``u_slice0`` .. 2      core         read-add-write pipeline, forwarding, sweep,
                                                                BIST compare
``xrf_sram_bank``           ``u_sram``             core         ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` wrapper
==========================  =====================  ===========  =============================================

Shared types, widths and the BIST pattern function are in
``rtl/xrf_pkg.sv``. Every register has an asynchronous active-low reset
(``sg13g2_sdfrbp`` after scan insertion); memories are the only state
without one.

2 Clocks and resets inside the core
===================================

``xrf_core`` builds:

* ``clk_sys_i = test_mode ? clk_core : clk_sys`` and
  ``clk_tck_i = test_mode ? clk_core : jtag_tck`` (``xrf_clock_mux``);
* ``rst_core_n`` and ``rst_sys_n`` from ``rst_n`` (``xrf_reset_sync``),
  ``rst_tck_n`` from ``jtag_trst_n`` (``xrf_reset_sync`` on the TCK tree,
  so that its release is synchronous to TCK); in test mode each is
  ``rst_n``.

Every unit below takes ``clk_core``/``rst_core_n`` and, where it has a
sys side, ``clk_sys``/``rst_sys_n`` (meaning the muxed ``clk_sys_i``).
``test_mode`` reaches every clock gate's test enable.

3 Configuration and status
==========================

``xrf_spi`` drives the core-domain configuration, stable except when
``scan_idle`` is high and a copy completes:

=====================  =====  ===========================================
Signal                 Width  Meaning
=====================  =====  ===========================================
``cfg_inv_pitch``      24     INV_PITCH
``cfg_origin``         32     ORIGIN
``cfg_pixels``         16     PIXELS
``cfg_lines``          14     LINES
``cfg_enc_latency``    20     ENC_LATENCY
``cfg_span``           20     SPAN
``cfg_enc_interval``   20     ENC_INTERVAL
``ctl_run``            1      CONTROL.run, synchronized level
``ctl_flush``          1      one-cycle pulse per write of CONTROL.flush
``ctl_clear``          1      one-cycle pulse per write of clear_counters
=====================  =====  ===========================================

It takes in the status flags (``scan_idle``, ``line_active``, ``map_done``
from ``xrf_rotation``; ``zeroing`` and ``bist_active`` from ``xrf_bist``;
``enc_gap`` from ``xrf_encoder``, all core domain, synchronized inside
``xrf_spi``) and the counters. The sys-domain counters (``ACCEPT``,
``CUT``, ``REFUSED``, ``OVERFLOW``) and ``overflow`` flags come from each
lane's capture in the sys domain; the core counters (``OLD``,
``OUTSIDE``, ``CORRECTED``) come from each lane in the core domain and are
copied by the snapshot handshake. Every counter is cleared by
``ctl_clear`` (core) or its sys-domain equivalent ``clear_sys`` (a
one-cycle pulse that ``xrf_spi`` also outputs).

4 Encoder samples
=================

``xrf_encoder`` delivers each sample to ``xrf_rotation`` as a one-cycle
pulse; ``xrf_rotation`` processes the crossings it implies and then passes
the same fields to every lane as ``smp_*``:

===================  ======  ===========================================
Signal               Width   Meaning
===================  ======  ===========================================
``enc_valid_o``      1       one-cycle pulse, at most one per 32 cycles
``enc_t``            20      stamp, ENC_LATENCY removed
``enc_u``            32      ``u_k``, signed Q16.16
``enc_du``           32      ``du_k`` (0 for the first sample)
``enc_r``            24      ``R_k`` (0 for the first sample)
``enc_first``        1       first sample since reset or since the
                             history was cleared
===================  ======  ===========================================

``smp_valid``, ``smp_t``, ``smp_u``, ``smp_du``, ``smp_r`` and
``smp_first`` to the lanes carry the same meaning, with ``smp_in_line``
and ``smp_parity`` added (section 5.3). ``xrf_rotation`` also
sends ``lane_flush`` (one-cycle pulse: release every event of every window,
at line end and on ``ctl_flush``).

5 Lane
======

5.1 Capture to reorder
----------------------

``xrf_lane_capture`` takes ``laneN_data``/``laneN_valid`` in the sys domain
and the core-domain ``refuse`` (level, high while ``xrf_bist`` is zeroing
or testing; synchronized inside). It writes complete words into an
8-entry ``xrf_async_fifo`` whose read side is in the core domain:
``ev_valid``, ``ev_ready``, ``ev_word[31:0]``.

5.2 Reorder to interpolator
---------------------------

``xrf_reorder`` takes ``ev_*``, ``smp_valid``/``smp_t`` (newest stamp),
``prior_valid``/``prior_t`` (the interpolator's second-newest sample),
``cfg_span`` and ``lane_flush``, and releases ``rel_valid``,
``rel_ready``, ``rel_t[19:0]``, ``rel_energy[11:0]`` in timestamp order.
It outputs ``win_horizon[19:0]`` and ``win_horizon_valid``: the oldest of
its held stamps and ``newest - SPAN``.

5.3 Interpolator to accumulator
-------------------------------

``xrf_interpolator`` keeps the last 4 samples (``smp_*``), holds an event
until a later sample exists, drops an event older than its history
(``old_drop`` one-cycle pulse), and delivers ``ip_valid``, ``ip_ready``,
``ip_p[15:0]`` (signed), ``ip_f[7:0]``, ``ip_bin[9:0]``, ``ip_t[19:0]``,
and ``ip_in_line``, ``ip_parity`` (the tags of the pair's later sample).
Each sample arrives with ``smp_in_line`` (the line had started and had
neither ended nor been cut before the sample's own crossings) and
``smp_parity``. It also outputs ``ip_busy``, ``ip_oldest_t[19:0]`` (the
oldest stamp in its pipeline) and ``prior_valid``/``prior_t``.

5.4 Accumulator, bank table and sweep
-------------------------------------

``xrf_rotation`` broadcasts the bank table to every lane:

====================  ======  ===================================================
Signal                Width   Meaning
====================  ======  ===================================================
``bank_state[b]``     2       0 free, 1 active, 2 retiring
``bank_pixel[b]``     16      pixel that owns bank b
``bank_pend[b]``      1       a pixel waits for bank b
``bank_next[b]``      16      the waiting pixel
====================  ======  ===================================================

With the table comes ``line_parity``, which toggles at each line start.
The accumulator drops every share of an event whose ``ip_in_line`` is 0 or
whose ``ip_parity`` differs from it.

The table has three entries, and ``xrf_rotation`` indexes it with
two-bit registers (the bank being assigned, the bank retired next, and
``sweep_bank``). Each is reset or reloaded to 0 or 1 and advanced only
from 2 to 0 and otherwise by one, so none of them reaches 3. A read of
entry 3 would return unknown bits, which the equivalence proof takes as a
don't-care. Immediate assertions in ``xrf_rotation`` check the three
indices at every clock edge out of reset, so every RTL simulation shows
the range. Synthesis leaves them out, and the netlist with them is byte
for byte the one without.

The sweep of a retiring pixel is driven by ``xrf_rotation`` with one
command every second cycle: ``sweep_valid``, ``sweep_lane[1:0]``,
``sweep_bank[1:0]``, ``sweep_bin[9:0]``, plus ``sweep_start`` (with the
first command of a pixel) so that each slice knows when its own sweep
begins. The addressed slice issues the read in the cycle after the
command with priority over updates (an update for that slice waits one
cycle), and its lane returns the word on ``sweep_word_valid``,
``sweep_word[31:0]`` a fixed number of cycles later (the same for every
lane). Each slice decides at its issue stage whether a share's bin has
already been swept (``bin < next bin to sweep`` once its sweep has begun);
such a share becomes a correction request.

Each lane outputs ``corr_valid``, ``corr_bin[9:0]``,
``corr_pixel[15:0]``, ``corr_weight[8:0]`` to ``xrf_output`` and takes
``corr_ready`` and ``corr_drop`` (taken and dropped, because the queue was
full) from it, and the
counters ``cnt_old``, ``cnt_outside``, ``cnt_corrected`` (16 bits each,
saturating, cleared by ``ctl_clear``).

Each lane outputs ``lane_horizon[19:0]``: the oldest of ``win_horizon``,
the interpolator's ``ip_oldest_t`` (while ``ip_busy``) and the stamp of the
oldest event still inside the accumulator before its bank write is issued.
A sweep waits until every lane's ``lane_horizon`` is at or after the
crossing time (modular), or the lane's ``lane_held`` is high. ``lane_held``
is registered in step with ``lane_horizon`` and is high while the
accumulator holds an event for a pending bank. Such a lane delays no
sweep (interface specification, section 6.4). A sweep can start 2 cycles
after the previous sweep or skip ends, once the horizon test has been made
against the new pixel's crossing time. A skip and the end of a line wait
15 cycles after a sweep, so that every share past the bank lookup has
become an update, a correction or a drop, and a correction carries the
number of its own line.

6 Output
========

``xrf_rotation`` writes the header word of each pixel record into
``xrf_output`` (``hdr_valid``, ``hdr_word[31:0]``) and then issues the
sweep; ``xrf_output`` starts the record only when its word buffer holds
enough words for the record to leave without a gap. It holds the
correction queue of 32 entries, grants one lane's correction a cycle in
round-robin order, and raises that lane's ``corr_drop`` with its
``corr_ready`` when the queue is full. ``xrf_output`` outputs
``corr_empty`` (queue empty, nothing being sent), ``rec_busy`` (a pixel
record is being sent) and takes ``cur_line[13:0]`` from ``xrf_rotation``
for the correction records. It owns the registers that drive the output
pads, the forwarded clock path and the scan-out mux (``xrf_test_mux``
cells, one for each of ``out_data[7:0]``, selecting ``scan_out[i]`` when
``test_mode & scan_en``; ``scan_out`` is tied low in the RTL and connected
by the scan stitching script).

7 BIST
======

``xrf_bist`` runs the zero pass after every core reset and after every
March run, and the March C- run on request. It drives one broadcast bus,
registered once inside each lane before it reaches the slices:

====================  ======  ===================================================
Signal                Width   Meaning
====================  ======  ===================================================
``bist_en``           1       selects the BIST ports (``A_BIST_EN``,
                              ``B_BIST_EN``)
``bist_rd``           1       read on port A at ``bist_raddr``
``bist_raddr``        10      read address
``bist_rcode``        2       expected data of that read: {background,
                              polarity}
``bist_wr``           1       write on port B at ``bist_waddr``
``bist_waddr``        10      write address
``bist_wcode``        2       data written: {background, polarity}
``bist_clear``        1       clears every slice's fail flag
====================  ======  ===================================================

The data for a code and address is ``xrf_pkg::bist_pattern(code, addr)``:
background 0 gives all zeros (polarity 0) or all ones (polarity 1);
background 1 gives 0x55555555 at even addresses and 0xAAAAAAAA at odd
ones (polarity 0), or their inverse. Each slice compares the read-data
register (which captures ``A_DOUT`` in the cycle after the read) with the
expected pattern, and keeps a sticky ``bist_fail``. The lanes return
``bist_fail[2:0]``; bank ``3L + B``'s result is bit ``3L + B`` of the
12-bit vector. Memory enables are held low for two cycles before and after
each change of ``bist_en``.

``xrf_bist`` takes ``bist_req`` (TCK domain level, synchronized inside),
``scan_idle``, and outputs ``bist_ack`` (core level), ``bist_pass[11:0]``
and ``bist_refused`` (loaded with ``bist_ack`` and held; reset only in
test mode), ``zeroing``,
``bist_active`` and ``refuse`` (their OR, to the lanes).
