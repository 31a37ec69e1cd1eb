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
a 100 MHz core clock, twelve SRAMs and a 96-pad ring.

![Routed layout](runs/xrf_chip_route.png)

The final chip of release run r15: four lane rows of three banks with their
logic channels below each row, the north strip with SPI, TAP, BIST and
encoder port, the core ring and strap mesh, and the pad ring with its bond
pads. The yellow circles mark the 98 clusters of spare cells.

**Release 1.3 is commit `568e3ff`, signed off in run r15**
(`runs/r15_release.rst`): `make signoff THREADS=8 SIGNOFF_FLAGS=--release`
on a fresh clone with an empty build folder gave `SIGNOFF PASS` for the
chip, `xrf_chip`, and for its first metal-only fix, `xrf_chip_eco`, with
`frozen` judged, and every own check of both passed. Release 1.3 adds
1,470 spare cells (1.71% of the logic instances) in 98 clusters among the
registers of every unit, placed by the placement stage (design
specification, section 7.5), and a metal-only fix made on them as a drill,
the revision-2 change of the IDCODE and SPI `ID` values, which `make
signoff` builds and judges beside the chip (integration notes, section 9).
It also measures the crossing windows of the interface specification on
the final layout, which corrected one of them (section 3.1). Release 1.2
(commit `5a213c1`, run r14, signed off) stays buildable from its commit: a
rebuild of it for r15 gave its routed DEF byte for byte.

Since release 1.3 the testbench serves both core rates and the
constraints take the core period as a variable, with no change to the RTL
or the layout. Release run r17 (`runs/r17_release.rst`) of commit
`dffcc5c`, which holds that bench, gave `SIGNOFF PASS` for `xrf_chip` and
`xrf_chip_eco` again, on the routed DEF of r15 byte for byte. Release 1.3
stays the design's release.

**A 125 MHz speed grade of the same die is in work, not signed off**
(design specification, section 13). It is judged by
`signoff/xrf_chip_125.toml` against its own locked limits (`clk_core` and
`out_clk` at 8 ns). On the r15 layout the bench passes all twelve runs at
8 ns, and setup at the slow corner misses on 54 endpoints, worst
-0.273 ns, in the interpolators, the encoder port, the rotation unit and
the SRAM read and write paths; hold and every other timing item pass
(run r16, `runs/r16_grade_start.rst`, with its closure plan).

## Targets and results

Every figure below comes from run r15, which built the chip and the fix,
ran the `signoff` command on both to their verdicts and then every own
check. Run r17 repeated the same build with the bench of both core rates
and gave every figure of the chip's rows again, and the same bench,
coverage and mutant figures. Figures of other runs are marked.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, every mode | 100 MHz core, 50 MHz sys, 20 MHz TCK, 25 MHz scan; slow and fast corners, 5% OCV, 3% uncertainty | met in func, bist, shift and capture at the slow, typical and fast corners, 84 of 84 items. Worst setup-type item at the slow corner: func and bist +1.667 ns (register setup in the rotation unit), shift +4.523 ns (output setup, `scan_en` to `out_data[2]`), capture +9.118 ns (recovery, `rst_n` to a TAP register) | r15 |
| Hold, every mode | 50 ps | met in every mode and corner; worst +0.119 ns (fast corner) | r15 |
| DRC | the kit's deck with density, no waiver | clean, 591 rules and density, no waiver; the kit's full rule set did not complete on the r15 layout (its extra-rules table ran out of memory beside the release run, and run alone had not ended after 98 minutes); its 37 other tables give only the 1,056 markers of the recommended rule Pad.fR inside the kit's pad cells, where the bond pads join them (open, no fix possible from the top cell), as on the r13 layout | r15; deck apart |
| LVS | layout against the netlist | passes, 22 of 22, on the filled and sealed final layout (351,051 instances) | r15 |
| Slew, load, fanout | Liberty and SDC limits | met, 37 of 37 items | r15 |
| Port budgets | lane, encoder, SPI 9/2 ns; SPI out 10 ns; output bus 4 ns to `out_clk`; JTAG 20/22 ns; tester 2 to 10 ns | constrained and met (sign-off `sdc` 40 of 40, `constrained` 33 of 33, `clocks` 32 of 32, `slack`) | r15 |
| Static IR drop | 2% per rail at 1.25 times the greater of shift and functional power, from the ten core supply pads | own check at 1.25 times 129.8 mW (functional, above shift): VDD 0.90%, VSS 1.37%; sign-off `ir` 0.72% at the 85.1 mW workload | r15 |
| Utilization | 56%, square core | 56.94% of a 2,872.8 um square core (cells 1.529 mm2, macros 3.170 mm2) | r15 |
| Die area | at most 12,960,000 um2 | 12,960,000 um2, a 3,600 um square die (sign-off `goals`) | r15 |
| Instances | about 31,000 | 68,382 cells after synthesis (13,440 registers); 86,226 instances in the routed database with the clock tree, repair and hold buffers, spares, the pad ring and the bond pads (the estimate was low by a factor of 2.2, integration notes, section 10) | r15 |
| Signal layers | Metal1 to Metal5 | every signal and clock net on Metal2 to Metal5; the 78 TopMetal2 pins are the bond pads (own check `signal-layers`) | r15 |
| Hold buffers | under 8% of cell area | 1,553 hold buffers, 1.13% of the standard-cell area (own check) | r15 |
| Clock skew | `clk_core` and `clk_sys` register skew at most 0.30 ns at the slow corner; SRAM lead 0.60 to 1.10 ns (design specification, section 2.4) | `clk_core` 0.226 ns (0.127 ns fast), `clk_sys` 0.186 ns; SRAM leads 0.969 to 1.080 ns (own check `clock-report`; before the post-route tap balance of this release 0.323 ns) | r15 |
| Scan | 8 chains within one flop, lockups between trees | 8 chains of 1,679 and 1,680 shift stages, 9 lockup latches; every chain shifts intact on the final netlist; the 49 spare flip-flops are on no chain (own checks) | r15 |
| BIST from the TAP | under 30,000 cycles, all 12 macros | 13,363 core cycles, all 12 pass (final netlist, own check) | r15 |
| Retire time | at most 8,200 cycles a pixel | 8,194 cycles (bench) | r15, r17 |
| Event rate | at most 8 cycles an event (the bus's 80 ns) | 8.0 cycles (bench) | r15, r17 |
| Coverage | 90% of lines and branches | lines 98.2%, branches 95.3% | r15, r17 |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 26 of 30 and 19 of 20 | r15, r17 |
| TM2.bR | 5 um beside a wide line over 50 um | no place closer than 5 um (own check on the final GDS) | r15 |
| Antennas | the kit's rules, and pins reached through lower metal | sign-off `antenna` passes; the kit's deck without diode credit (`make antenna-strict`, 47 minutes, run apart on the GDS of the first release run of 1.3, which r15 repeats byte for byte) finds 0 markers in 31 rules | r15; deck apart |
| Crossing windows | the windows of the interface specification, section 3.1 | all 5 reset releases and crossings inside their windows at the slow and fast corners, smallest margin 0.47 ns (own check `crossing-windows`) | r15 |
| Spare cells | 1 to 2% of the cells, in every unit's region, inputs tied, off the scan chains (design specification, section 7.5) | 1,470 spares, 1.71% of 85,984 logic instances, 98 clusters in 6 regions, every register within 411 um of a free spare gate; all tied or free (own check `spare-table`) | r15 |
| 125 MHz grade (in work) | `clk_core` and `out_clk` at 8 ns, 0.24 ns setup uncertainty; retire at most 8,200 cycles (65.6 us); an event every 10 cycles at most; other limits those of the chip | not signed off. Setup at the slow corner -0.273 ns, 54 of 28,236 endpoints (func and bist), TNS -4.624 ns; hold +0.119 ns; sdc, constrained, exceptions, clocks, electrical and crossings pass. Bench at 8 ns: 12 of 12 runs, retire 8,194 cycles (65.55 us), 10.00 cycles an event | r16 |
| Metal-only fix | no cell added, removed, moved or resized; base layers, pins, pin order and outline kept; at most 8 spares (integration notes, section 9) | `SIGNOFF PASS xrf_chip_eco` with `frozen` judged: 0 cells added, removed, moved or resized, 20 nets rerouted, 4 kept items unchanged; 19 non-metal layers equal to the chip's GDS; 6 spares used; TAP test reads IDCODE 0x25846001 (own checks) | r15 |

The run records are in `runs/`, with `runs/runs.rst` as the table of runs.

## What is closed and what is open

Closed: the specification, unit interfaces and design review; the protocol
models; the RTL of every unit at full size; the chip testbench and its
reference model, with exact checks at every reset boundary (interface
specification, section 3); constraints for all four modes, with every
exception counted and given its reason (design specification, section 11);
synthesis; floorplan, pad ring, power grid with every supply pad joined,
scan, spare cells, the designed clock trunk with its post-route tap
balance and its skew target (section 2.4), routing, the two-round ECO,
fill, seal ring and GDS; the hand-off views with the spare table, and the
integration notes; gate-level simulation from random starts; equivalence
of the final netlist with the synthesized one and with the RTL; setup and
hold in every mode and corner; slew, load and fanout; port budgets and
port-register skew; crossings; DRC with density; LVS of the final layout;
static IR drop; coverage; the mutant bars; the die-area goal; the sign-off
record; the metal-only fix procedure and its drill with its own sign-off;
and the own checks of scan shift, BIST from the TAP, four-state reset,
hold share, TopMetal2 spacing, IR drop at the power margin, signal layers,
floorplan and chain balance, the clock report against its targets, the
spare table, the crossing windows, and the fix's base layers, spares and
TAP test (all in r15, and again in r17); the testbench at both core rates,
with its directed case of an older event into a full reorder window, and
the core period as one variable of the constraints (r16, r17).

Open, outside the sign-off checks:

- The 125 MHz grade: 54 setup endpoints at the slow corner miss at 8 ns
  on the r15 layout, worst -0.273 ns (run r16). Its closure is the next
  job, with the bench locked, and follows the plan by class in
  `runs/r16_grade_start.rst`. Until then every die is specified at 100 MHz.
- The kit's extra DRC rules (the `sg13g2_maximal` table of its full rule
  set), which sign-off leaves out at this size, have not run to the end on
  the r15 layout: beside the release run they ran out of memory, and run
  alone they had not ended after 98 minutes. Run again alone on the GDS of
  r17 (the same layout), the table had not ended after 120 minutes on one
  core with 15.4 GB, and the other 37 tables gave only the 1,056 Pad.fR
  markers below, as on r15.
- The kit's recommended rule Pad.fR: markers inside the kit's pad cells,
  where they meet the bond pads (sign-off leaves them out as inside the
  kit's cells; 1,056 in r15's sign-off note). The rule asks for pad metal
  7 um into the pad cell, where the cell has its IOVSS bus on Metal3 to
  TopMetal2, so no shape in the top cell can meet it without a short or a
  spacing error (`runs/r13_release.rst`). Bond-pad overlaps of 2.5 and
  3.0 um failed before r12.
- Four mutants of the all-modules draw and one of the control draw survive,
  within both bars. Each is read in `tb/README.rst`: a bank-ownership term
  that changes no decision, an add operand taken while the add stage is
  empty, a time compare in lane 0 that only moves a late event's share
  between its record and a correction (5 core cycles over the twelve
  runs, inside the crossings' uncertainty), a lost reset of a register
  that is loaded at the edge from which its value counts, and a condition
  that resets counters already at their reset values.

Weaknesses found and listed, with no failing check behind them:

- The BIST request window of the interface specification (section 3.1)
  was wrong in releases 1.1 and 1.2: the request reaches the core up to
  1.45 ns after the TCK edge, where the window ended at the edge. It is
  corrected in release 1.3 and measured on every release; the bench's
  clocks never put a core edge inside either window, so no bench run
  exercises an edge inside it.
- In the sign-off's comparison with the RTL, 135 of 47,481 compare points
  (products of the lane interpolators) rest on 64 random runs of 20,000
  cycles rather than a proof.
- The metal-fix patcher (`scripts/eco_patch.py`) knows five forms: a
  rewire, an inverter, an XOR with a net or a shared inverter, and an AND
  of two nets. A difference that needs more than two existing nets stops
  it, and it matches cuts by simulation signatures, so only the
  equivalence proof after the connect step guards a wrong match. The
  equivalence tool's first diagnosis may not list every changed register
  of a large fix at once; the same proof after the connect step catches a
  missed one.
- The TCK tree (65 registers) is left to the tree builder. Its four
  falling-edge instruction registers read 1.9 ns after the rising-edge
  ones at the slow corner, on paths with half of the 50 ns period.
- At 8 ns the bench draws the `clk_sys` phase from 8 values (94 at
  10 ns), and its reset-boundary sweep puts core edge 1,034 at four of the
  five places that it can take against the `clk_sys` edges; for the fifth
  no release point clears the windows of both clocks. The bench's waits for
  records, its settling waits and its watchdog stay in microseconds, so at
  8 ns they allow more core cycles. Whether `test=retire` still stops an
  event in the interpolator for both an odd and an even number of cycles
  at 8 ns is not visible at the pins and was not checked.
- The flow times the standard cells with the kit's slow view (revision
  0.1.4), and sign-off with the platform's copy (revision 0.1.3), which is
  faster: at 8 ns on the r15 layout the kit's view reads -0.581 ns where
  sign-off reads -0.273 ns (`runs/r16_grade_start.rst`). The chip's flow
  has therefore repaired with margin.
- For the 125 MHz grade, power and IR drop at the full rate, gate-level
  simulation, the clock report against the grade's targets and the other
  own checks have not been run (run r16 ran its bench and timing).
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
  1,880 over earlier trial layouts, 1,837 in r14 and 1,553 in r15,
  against the limit of about 10,500 that 8% of the cell area allows. The
  shift mode's worst output path moved from +1.574 ns (r14) to +4.523 ns
  (r15) with the depth of the `scan_en` buffer tree that repair builds.
- The tree stage pads the trunk's taps on placement parasitics, and with
  the spares that left 0.323 ns of skew; the ECO stage now balances the
  taps on the routed extraction (0.226 ns). A repair buffer on a trunk
  net still moves whole stripes, and only the clock report shows it.

## Building

`make` builds everything from the committed files: synthesis, the layout
stages, the GDS and the hand-off views in `build/handoff/`. Each stage
reruns only when the content of its inputs changes. `build/` may be a plain
folder or a link to a cache folder.

| Command | What it does |
|---|---|
| `make synth` | synthesis netlist in `build/synth/` |
| `make place` / `cts` / `route` / `eco` / `final` | layout stages in `build/pnr/` |
| `make handoff` | the hand-off views listed below, in `build/handoff/` |
| `make bench` | the chip testbench under the sign-off command |
| `make model` | the Murphi protocol models (needs Rumur) |
| `make signoff` | the sign-off command and every own check on the final layout, then the metal-only fix's own sign-off and checks |
| `make signoff SIGNOFF_FLAGS=--release` | the same at the release bars, against the figures in `runs/signoff.csv` |
| `make signoff SIGNOFF_FLAGS=--record` | a whole run that renews `runs/signoff.csv` (sign-off refuses `--record` with `--release`) |
| `make clock-report` | insertion, skew and SRAM lead of every clock tree against the targets |
| `make crossing-windows` | the reset-release and crossing ranges of the final layout against the interface specification, section 3.1 |
| `make spare-table` / `make spare-doc` | the spare table of the final layout, checked against `doc/xrf_chip_spares.csv` / written there |
| `make metal-eco` | the metal-only fix of `eco/` on the chip's final database, in `build/eco/` (part of `make signoff`) |
| `make readme-picture` | `runs/xrf_chip_route.png` from the final layout, spare clusters circled |
| `make exceptions` | the exception table of the design specification, section 11 |
| `make bench-grade` | the chip testbench with an 8 ns core clock, under the 125 MHz grade's configuration |
| `make grade-timing` / `make grade-paths` | the grade's timing checks on the final layout, and its failing and near-critical setup paths by class |
| `make antenna-strict` / `make drc-extra` | the kit's antenna deck without diode credit, and its full rule set (an hour or more each; not part of `make signoff`) |
| `make ci` | what CI runs |

The test command is `bash .ci/run`. From an empty build folder it runs the
lock, design, bench, mutant and coverage checks of `signoff`, the lock,
design and bench checks of the 125 MHz grade's configuration, the flow
through placement, the equivalence proof of the placed netlist against
the RTL, `signoff run --early` on the placed design, the floorplan check
with its two fault cases, and the placed timing of every mode. Own checks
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
| `xrf_chip_{func,bist,shift,capture}.sdc` | SDC | each mode's constraints as sign-off reads them, clocks propagated |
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
| `eco/` | patches of the metal-only fix, applied to a copy of the RTL and bench |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `tools/` | tool-specific scripts and versions |
| `runs/` | run table, run records, layout picture, recorded sign-off figures |
| `tests/` | own test benches, and inputs written for the tests in `tests/cases/` |
