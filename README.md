# XRF spectrum accumulator chip

The chip bins X-ray fluorescence events from four detector lanes into the
spectra of map pixels while the sample stage moves continuously. Each lane
captures 32-bit event words from its pulse processor, puts them in
timestamp order, interpolates the stage position between encoder samples,
and adds each event's two weights into the spectra of the two neighbouring
pixels. Three 1,024 x 32 two-port SRAM banks per lane hold the two pixels
being filled and the one being read out and cleared into a 16-bit output
stream. An SPI port sets the scan geometry, and an IEEE 1149.1 TAP starts
the memory BIST. The design is one flat level, `xrf_chip`, on IHP SG13G2:
a 100 MHz core clock, twelve SRAMs and a 96-pad ring. A 125 MHz grade of
the same die runs the core clock at 8 ns.

![Routed layout](runs/xrf_chip_route.png)

The final chip of release run r21: four lane rows of three banks with their
logic channels below each row, the north strip with SPI, TAP, BIST and
encoder port, the core ring and strap mesh, and the pad ring with its bond
pads. The yellow circles mark the 86 clusters of spare cells.

**Release 3.0 is commit `a70ec3e`, run r21** (`runs/r21_release.rst`). It
mends six defects of release 2.0 at the pins in one new layout of every
layer (revision 3, IDCODE 0x35846001): events lost as `OLD` when `SPAN`
exceeds about twice the encoder interval, events more than 2^19 sys
cycles into a line dropped, a line that stops when one sample crosses
several centres, events lost behind a full correction queue, the BIST
handshake (a second request, `jtag_trst_n` during a run, `rst_n` after
the acknowledge), and sweeps that fell 7 cycles a pixel behind the
crossings at the shortest dwell, so that a long line at the full rate
overflowed the lane FIFOs after about 15 pixels. Each defect has a test in
the chip testbench that fails on release 2.0 and passes now at both rates
(`tb/README.rst`), and the interface and design specifications give the
rules.

**Release 3.0 is signed off at both rates**: `SIGNOFF PASS xrf_chip` and
`SIGNOFF PASS xrf_chip_125`, each a whole `--release` run (30 checks
passed, 4 not applicable) on commit `18d9745` with the layout of run r21,
its figures within 2% of `runs/signoff.csv` (run r23,
`runs/r23_release_signoff.rst`). A fresh clone built that layout at 8 ns
with `make handoff THREADS=8`, and every own check passed on it (r21).
The layout of run r20 had the first five mends only; it was not signed
off and is not released.
The metal-only fix of release 2.0 (`eco/`, `scripts/metal_fix.mk`,
`signoff/xrf_chip_eco*.toml`) applies to revision 1 and runs at commit
`de9d30e`; it is not part of this build.

The layout is built at 8 ns and judged at both rates; every configuration
reads the kit's standard-cell views (revision 0.1.4); no cell sits between
an SRAM's `A_DOUT` and its read-data register; each SRAM has its own clock
branch, aimed at the registers of its slice that read and write it; the
core reset has a built buffer tree; and a last repair stage works on the
extracted layout (design specification, section 13.5;
`runs/r18_grade_closure.rst`). Releases 2.0 (`de9d30e`, run r19), 1.3
(`568e3ff`, run r15) and 1.2 (`5a213c1`, run r14) stay buildable from
their commits; none was rebuilt for this release.

## Targets and results

Figures marked r21 come from the release build of commit `a70ec3e` (the
layout) and its own checks, and from the sign-off command's runs on it;
those marked r23 from the release sign-off runs of commit `18d9745` on the
same layout.
Where the chip and the grade differ, both are given as 100 MHz / 125 MHz.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, every mode | 100 MHz / 125 MHz core, 50 MHz sys, 20 MHz TCK, 25 MHz scan; slow and fast corners, 5% OCV, 3% uncertainty | sign-off `slack` passes, 84 of 84 items, at both rates. Worst listed setup at the slow corner: +2.079 ns (func and bist, 10 ns), +0.139 ns (func and bist, 8 ns), +2.071 ns (shift and capture); the flow's own timing at 8 ns closed with +0.13 ns | r21 |
| Hold, every mode | 50 ps | sign-off `slack` passes at both rates; worst listed hold +0.089 ns (func, bist, shift and capture, fast corner) | r21 |
| SRAM read and write | nothing between `A_DOUT` and its register; the grade's setup classes closed with margin (design specification, section 13) | no cell on any of the 384 `A_DOUT` nets (own check `read-capture`); the read and write paths are inside sign-off `slack` and `corners` (84 of 84 and 18 of 18 at both rates) | r21 |
| DRC | the kit's deck with density, no waiver | sign-off `drc` passes (3 of 3) at both rates; the kit's extra rules are left out at this size, and 1,056 Pad.fR markers inside the pad cells are not counted (below) | r21 |
| LVS | layout against the netlist | sign-off `lvs` passes, 22 of 22, at both rates | r21 |
| Slew, load, fanout | Liberty and SDC limits | met at both rates, 37 of 37 items (sign-off `electrical`) | r21 |
| Port budgets | lane, encoder, SPI 9/2 ns; SPI out 10 ns; output bus 4 ns to `out_clk`; JTAG 20/22 ns; tester 2 to 10 ns | every budget is an input or output delay of the mode constraints, and sign-off `slack` passes with them at both rates | r21 |
| Static IR drop | 2% per rail at 1.25 times the greater of shift and functional power, from the ten core supply pads | own check at 1.25 times the functional power (above shift): 165.8 mW at 100 MHz, VDD 0.84%, VSS 1.28%; 204.8 mW at 125 MHz, VDD 1.04%, VSS 1.58%; sign-off `ir` passes (2 of 2) at both rates | r21 |
| Utilization | 56%, square core | 57.85% of a 2,872.8 um square core (cells 1.604 mm2, macros 3.170 mm2) | r21 |
| Die area | at most 12,960,000 um2 | 12,960,000 um2, a 3,600 um square die | r21 |
| Instances | about 31,000 | 71,509 cells after synthesis (13,924 registers); 91,539 instances in the routed database without fill and decap cells, with the clock tree, repair and hold buffers, the reset tree, spares, the pad ring and the bond pads (integration notes, section 10) | r21 |
| Signal layers | Metal1 to Metal5 | every signal and clock net on Metal1 to Metal5 (own check `signal-layers`) | r21 |
| Hold buffers | under 8% of cell area | 2,213 hold buffers, 1.58% of the standard-cell area, with the three that later repair removed counted at the largest hold cell (own check) | r21 |
| Clock tree | `clk_core` register skew at most 0.30 ns / 0.24 ns and `clk_sys` 0.30 ns at the slow corner; SRAM lead 0.60 / 0.90 to 1.10 ns at each lane and at each slice's read-data and write-launching registers (design specification, sections 2.4 and 13.4) | `clk_core` 0.138 ns, `clk_sys` 0.269 ns; slice leads 0.925 to 1.069 ns, lane medians 0.953 to 1.018 ns (own check `clock-report`, both rates) | r21 |
| Scan | 8 chains within one flop, lockups between trees | 8 chains of 1,740 and 1,741 shift stages, 9 lockup latches; every chain shifts intact on the final netlist; the 43 spare flip-flops are on no chain (own checks) | r21 |
| BIST from the TAP | under 30,000 cycles, all 12 macros | 13,363 core cycles at 10 ns and 13,366 at 8 ns, all 12 pass (final netlist, own check) | r21 |
| Retire time | at most 8,200 cycles a pixel (82 us / 65.6 us) | 8,194 cycles a record (bench figure at both rates, CI run of `d9c164f`), and `test=sweep_drift` keeps pace at the shortest dwell over 32 pixels at both rates | r21 |
| Event rate | one event each 80 ns: at most 8 / 10 core cycles | 8.00 core cycles at 10 ns and 10.00 at 8 ns (bench figures, CI run of `d9c164f`) | r21 |
| Coverage | 90% of lines and branches | 98.0% of lines and 95.2% of branches (sign-off `coverage`, both rates) | r23 |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | sign-off `mutants` passes at both rates, 26 of 30 and 19 of 20, the same five survivors | r23 |
| TM2.bR | 5 um beside a wide line over 50 um | no place closer than 5 um (own check on the final GDS) | r21 |
| Antennas | the kit's rules, and pins reached through lower metal | sign-off `antenna` passes at both rates; the kit's deck without diode credit finds 0 markers in 31 rules (`make antenna-strict`) | r21; r22 |
| Crossing windows | the windows of the interface specification, section 3.1 | all 5 reset releases and crossings inside their windows at the slow and fast corners, smallest margin 0.527 ns (own check `crossing-windows`) | r21 |
| Spare cells | 1 to 2% of the cells, in every unit's region, inputs tied, off the scan chains (design specification, section 7.5) | 1,290 spares, 1.41% of 91,288 logic instances, 86 clusters in 6 regions, every register within 402 um of a free spare gate; all tied or free (own check `spare-table`) | r21 |

The run records are in `runs/`, with `runs/runs.rst` as the table of runs.

## What is closed and what is open

Closed: the specification, unit interfaces and design review; the protocol
models, which let one sample cross two centres and check held lanes and
queue drops; the RTL of every unit at full size with the mends of release
3.0; the chip testbench and its reference model, with exact checks at
every reset boundary (interface specification, section 3) and a test of
each mended defect, at both core rates; constraints for all four modes
with the core period as one variable, every exception counted and given
its reason (design specification, section 11); synthesis and the layout at
8 ns; floorplan, pad ring, power grid with every supply pad joined, scan,
spare cells, the designed clock trunk with its tap balance on the
extraction, the SRAM branches and their lead by slice, the core reset
tree, routing, the ECO and repair stages on the extraction, fill, seal
ring and GDS; the hand-off views with the spare table, and the integration
notes; and the own checks of scan shift, BIST from the TAP at both rates,
four-state reset, hold share, TopMetal2 spacing, IR drop at the power
margin of both rates, signal layers, floorplan and chain balance, the
clock report against the targets of both rates, the read capture, the
spare table and the crossing windows (all in r21). CI on commit
`b9aefb6` (the RTL of this release, the bench with `test=snapshot_cut`)
passed all 8 of its steps, among them the bench (17 of 17), coverage and
mutants at 10 ns and the bench at 8 ns.

Sign-off: closed. Both configurations pass the release bars with nothing
pending (`SIGNOFF PASS xrf_chip`, `SIGNOFF PASS xrf_chip_125`, run r23 on
commit `18d9745`); `signoff/pending` is empty.

Open, outside the sign-off checks:

- The kit's extra DRC rules (the `sg13g2_maximal` table of its full rule
  set), which sign-off leaves out at this size, have never run to their
  end on this chip. On the GDS of run r21, `make drc-maximal` (4 threads)
  was killed for want of memory after 58 minutes at 13.3 GB beside two
  sign-off runs, with no rule ended (run r22); earlier runs on the
  layouts of r18 and release 1.3 stopped after 96 to 128 minutes, also
  without a rule finished. The kit's 37 other tables give only the 1,056
  Pad.fR markers below, on the r21 GDS as on every layout that they ran
  on (`make drc-tables`, 49 minutes, run r23); they were not run on the
  2.0 layout.
- The kit's recommended rule Pad.fR: markers inside the kit's pad cells,
  where they meet the bond pads (sign-off leaves them out as inside the
  kit's cells). The rule asks for pad metal 7 um into the pad cell, where
  the cell has its IOVSS bus on Metal3 to TopMetal2, so no shape in the
  top cell can meet it without a short or a spacing error
  (`runs/r13_release.rst`). Bond-pad overlaps of 2.5 and 3.0 um failed
  before r12.
- Four mutants of the all-modules draw and one of the control draw
  survive, within both bars, the same five as in release 2.0. Each is
  read in `tb/README.rst`: a bank-ownership term that changes no decision,
  an add operand taken while the add stage is empty, a time compare in
  lane 0 that only moves a late event's share between its record and a
  correction (5 core cycles over the twelve runs, inside the crossings'
  uncertainty), a lost reset of a register that is loaded at the edge from
  which its value counts, and a condition that resets counters already at
  their reset values.

Weaknesses found and listed, with no failing check behind them:

- The grade's production test (integration notes, section 7.4): scan
  shift and capture run at 25 MHz and screen no path delay, and there is
  no at-speed capture mode, so the 8 ns paths are screened only as far as
  BIST at 125 MHz and the functional patterns at 8 ns exercise them.
- Release 1.3 (run r15) had a repair buffer on 21 of its 384 `A_DOUT`
  nets (20 `sg13g2_buf_1` and one `sg13g2_buf_4`), where the read path
  allows none; `make read-capture` fails on that layout. Dies of release
  1.3 keep them; its read capture still met timing at 100 MHz.
- The route and fix stages bound the lane refusal's data path (1.2 and
  1.3 ns), and the fix stage puts a delay cell ahead of the BIST request's
  synchronizer, so that the windows of the interface specification
  (section 3.1) hold. These are the flow's own; sign-off does not see
  them, and only `make crossing-windows` measures the result (smallest
  margin 0.527 ns in r21).
- The fix stage takes delay cells out of the sys tap that clocks the
  `spi_miso` register alone, within the spread of the other sys
  registers, while the 10 ns output budget is missed (one in run r20,
  none in r21).
- `clk_sys` register skew is 0.269 ns against the 0.30 ns target, closer
  to it than `clk_core` (0.138 ns against 0.24 ns); the sys taps are
  balanced only on placement parasitics.
- The long-wire repair of the clock tree stage leaves the trunk's root,
  spine, stripe and arm nets unbuffered (run r21), and SRAM branches may
  hang from a stripe; only sign-off's slew and load checks judge those
  nets.
- Design review case 23 (a correction made in the first cycles of a
  sweep leaving ahead of its own record) is settled by reading the RTL
  only; no bench run times a correction into those cycles.
- The bench's `retire_cycles` figure is the length of one record (8,194
  cycles). The pace of the sweeps at the shortest dwell, which the
  four-pixel `test=workload` could not show, is checked by
  `test=sweep_drift` over 32 pixels in the sign-off list; 150 pixels
  were run once in the simulator.
- `test=bist_handshake`: the first form of its `rst_n` case catches the
  old handshake only for offsets below about 130 ns after the
  acknowledge; the other forms and cases catch it at every seed. The
  full-window case of `test=late` can no longer tell a correct window
  from one that passes the arriving event straight through, since every
  outcome looks the same at the pins. The record-time bound of
  `test=double_cross` is met with 0 to 2 core cycles to spare.
- Tests chained in one bench run share bench state that a chip reset does
  not clear; the sign-off list keeps `test=double_cross` and
  `test=long_line` first among the tests that drive the chip, and runs
  `test=sweep_drift` after `test=bursty` (`tb/README.rst`).
- With the encoder stopped, an event waiting in the interpolator for a
  later sample holds its lane; a lane held for a pending bank longer than
  about two encoder intervals can still lose the events behind it to
  `OLD`. Corrections dropped at a full queue are seen only in `OUTSIDE`.
- The BIST request window of the interface specification (section 3.1)
  was wrong in releases 1.1 and 1.2: the request reaches the core up to
  1.45 ns after the TCK edge, where the window ended at the edge. It is
  corrected since release 1.3 and measured on every release; the bench's
  clocks never put a core edge inside either window, so no bench run
  exercises an edge inside it.
- In the sign-off's comparison with the RTL, 135 of 47,481 compare points
  (products of the lane interpolators) rest on 64 random runs of 20,000
  cycles rather than a proof (r15; 136 of 47,481 in r19).
- The metal-fix patcher of release 2.0 (`scripts/eco_patch.py`) knows five forms: a
  rewire, an inverter, an XOR with a net or a shared inverter, and an AND
  of two nets. A difference that needs more than two existing nets stops
  it, and it matches cuts by simulation signatures, so only the
  equivalence proof after the connect step guards a wrong match. The
  equivalence tool's first diagnosis may not list every changed register
  of a large fix at once; the same proof after the connect step catches a
  missed one.
- The TCK tree (65 registers) is left to the tree builder. Its four
  falling-edge instruction registers read about 1.9 ns after the
  rising-edge ones at the slow corner, on paths with half of the 50 ns
  period.
- At 8 ns the bench draws the `clk_sys` phase from 8 values (94 at
  10 ns), and its reset-boundary sweep puts core edge 1,034 at four of the
  five places that it can take against the `clk_sys` edges; for the fifth
  no release point clears the windows of both clocks. The bench's waits for
  records, its settling waits and its watchdog stay in microseconds, so at
  8 ns they allow more core cycles. Whether `test=retire` still stops an
  event in the interpolator for both an odd and an even number of cycles
  at 8 ns is not visible at the pins and was not checked.
- The read of the rotation's bank tables past their end, which the
  equivalence proof takes as a don't-care, is shown unreachable only by
  immediate assertions in RTL simulation and by reading the index logic;
  no formal proof covers it.
- The equivalence fault case ends with no answer rather than a
  difference.
- The bench keeps clear of OLD outcomes near a sample.
- The scan-mode reset is timed for a release exactly 10 ns after a clock
  edge, so the tester must keep that time (integration notes, section 7.2).
- Hold-buffer counts move with small changes of the layout: 1,077 to
  1,880 over earlier trial layouts, 1,553 in r15, 1,730 in r19, 2,600
  in r20 and 2,213 in r21, against the limit of about 10,500 that 8% of
  the cell area allows; later setup repair removed three of r21's logged
  hold buffers.
- The timing repair strings buffers on long side paths: the core reset
  had reached 60 buffers in series before it got its own tree (run r18),
  and the sys reset, whose recovery is timed at 20 ns, still has
  repair's buffers.


## Building

`make` builds everything from the committed files: synthesis, the layout
stages, the GDS and the hand-off views in `build/handoff/`. Each stage
reruns only when the content of its inputs changes. `build/` may be a plain
folder or a link to a cache folder.

| Command | What it does |
|---|---|
| `make synth` | synthesis netlist in `build/synth/` |
| `make place` / `cts` / `route` / `eco` / `fix` / `final` | layout stages in `build/pnr/`, all built with the core period at 8 ns |
| `make handoff` | the hand-off views listed below, in `build/handoff/` |
| `make bench` | the chip testbench under the sign-off command |
| `make model` | the Murphi protocol models (needs Rumur) |
| `make signoff` | the sign-off command on the chip and the 125 MHz grade side by side (`SIGNOFF_JOBS` cores each), then every own check |
| `make signoff SIGNOFF_FLAGS=--release` | the same at the release bars, against the figures in `runs/signoff.csv` |
| `make signoff SIGNOFF_FLAGS=--record` | a whole run that renews `runs/signoff.csv` (sign-off refuses `--record` with `--release`) |
| `make clock-report` | insertion, skew and SRAM lead (by lane and by slice) of every clock tree against the targets of both rates |
| `make read-capture` | fails on any cell between an SRAM's `A_DOUT` and its read-data register |
| `make crossing-windows` | the reset-release and crossing ranges of the final layout against the interface specification, section 3.1 |
| `make spare-table` / `make spare-doc` | the spare table of the final layout, checked against `doc/xrf_chip_spares.csv` / written there |
| `make readme-picture` | `runs/xrf_chip_route.png` from the final layout, spare clusters circled |
| `make exceptions` | the exception table of the design specification, section 11 |
| `make bench-grade` | the chip testbench with an 8 ns core clock, under the 125 MHz grade's configuration |
| `make grade-timing` / `make grade-paths` | the grade's timing checks on the final layout, and its near-critical setup paths by class |
| `make antenna-strict` / `make drc-extra` / `make drc-tables` / `make drc-maximal` | the kit's antenna deck without diode credit, its full rule set, the full set without its extra-rules table, and that table alone (up to hours each; not part of `make signoff`) |
| `make ci` | what CI runs |

The test command is `bash .ci/run`. From an empty build folder it runs the
lock, design, bench, mutant and coverage checks of `signoff`, the lock,
design and bench checks of the 125 MHz grade's configuration, the flow
through placement, the equivalence proof of the placed netlist against
the RTL, `signoff run --early` on the placed design, the floorplan check
with its two fault cases and those of the spare table and the read
capture, and the placed timing of every mode. Own checks
that fail pass on only where `signoff/pending` names them.

The project needs the IHP SG13G2 kit, the OpenROAD flow platform files,
the `signoff` command, Verilator, KLayout and the tools named in
`tools/README.rst`, which gives their versions for the release run and
which tool runs each step.

## Hand-off views

`make handoff` writes the views below into `build/handoff/`, with
`xrf_chip.sha256` over them. `doc/integration.rst` is the integration
datasheet that goes with them.

| File | Format | What it holds |
|---|---|---|
| `xrf_chip.gds` | GDSII | final layout with pads, bond pads, seal ring and fill |
| `xrf_chip.v` | Verilog | final netlist with pads, scan chains and lockup latches (pad-ring and fill cells included) |
| `xrf_chip.lef` | LEF | abstract, 82 pins on the bond pads |
| `xrf_chip_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.lib` | Liberty | timing view of the functional mode at each corner |
| `xrf_chip_{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.spef` | SPEF | signal-net parasitics, capacitance scaled 1.12 / 1.00 / 0.88 from the kit's single RC corner |
| `xrf_chip_{func,bist,shift,capture}.sdc` | SDC | each mode's constraints as sign-off reads them, clocks propagated; the core period is 10 ns unless the variable `CORE_PERIOD_NS` is set (8.0 for the 125 MHz grade) |
| `xrf_chip_pad_order.csv` | CSV | side, position, bond-pad centre, cell, signal, direction, drive, load limits |
| `xrf_chip_scan_chains.txt` | text | test-pin values, chain map, every cell with its stage, edge and clock tree |
| `xrf_chip_tap_instructions.csv` | CSV | instruction codes, IDCODE fields, data-register bits, TDO launch |
| `xrf_chip_spares.csv` | CSV | every spare cell with its cell, place, region, state and cluster (integration notes, section 9.1) |

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, unit interfaces, design review, integration notes |
| `rtl/` | SystemVerilog, one module a file (`rtl/files.f` lists them) |
| `tb/` | chip testbench and reference model |
| `model/` | Murphi models of the accumulation protocol |
| `constraints/` | SDC by mode |
| `flow/` | layout stages, clock trunk, scan scripts, pad order, ECO, hand-off views |
| `scripts/` | the project's own checks and generators |
| `eco/` | patches of the metal-only fix of release 2.0; they apply to revision 1 and run at commit `de9d30e` (make rules in `scripts/metal_fix.mk`, not part of the build) |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `tools/` | tool-specific scripts and versions |
| `runs/` | run table, run records, layout picture, recorded sign-off figures |
| `tests/` | own test benches, and inputs written for the tests in `tests/cases/` |
