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

The final chip of release run r19: four lane rows of three banks with their
logic channels below each row, the north strip with SPI, TAP, BIST and
encoder port, the core ring and strap mesh, and the pad ring with its bond
pads. The yellow circles mark the 88 clusters of spare cells.

**Release 2.0 is commit `de9d30e`, run r19** (`runs/r19_release.rst`).
`make signoff THREADS=8 SIGNOFF_FLAGS=--release` on a fresh clone with an
empty build folder built the layout at 8 ns and ran every own check, all
of which passed. Its four sign-off runs side by side ran the machine out
of memory, so the chip's run and the fix's were repeated on the same build
with the same command lines:

- `SIGNOFF PASS xrf_chip`, 30 checks: the 100 MHz chip is signed off.
- `SIGNOFF FAIL xrf_chip_125`, 28 of 30 checks: the 125 MHz grade passes
  every timing, layout, deck and bench check at 8 ns, and misses the
  mutant bar by one (25 of 30, bar 26) with the locked testbench, which a
  better test would need a change of; and its record lacked one figure,
  added since (commit `296a765`). The grade is not signed off, and its
  mutant bar stands in `signoff/pending`.
- `SIGNOFF PASS xrf_chip_eco`, 31 checks with `frozen`: the metal-only
  fix at 100 MHz is signed off.
- `SIGNOFF FAIL xrf_chip_eco_125`, 30 of 31 checks: the fix at 125 MHz
  passes every check, the mutant bar too (26 of 30 with its patched RTL),
  but the record, which lacked the same retire-time figure as the grade
  (recorded since).

The layout is built at 8 ns and judged at both rates; every configuration
reads the kit's standard-cell views (revision 0.1.4); no cell sits between
an SRAM's `A_DOUT` and its read-data register; each SRAM has its own clock
branch, aimed at the registers of its slice that read and write it; the
core reset has a built buffer tree; and a last repair stage works on the
extracted layout (design specification, section 13.5;
`runs/r18_grade_closure.rst`). The RTL and the testbench are those of
release 1.3 and run r17. Releases 1.3 (`568e3ff`, run r15) and 1.2
(`5a213c1`, run r14) stay buildable from their commits; neither was
rebuilt for this release.

## Targets and results

Every figure below comes from run r19, which built the chip and the fix
from a fresh clone, ran the `signoff` command on all four configurations
(the chip's and the fix's runs repeated on the same build) and every own
check. Where the chip and the grade differ, both are
given as 100 MHz / 125 MHz. Figures of other runs are marked.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, every mode | 100 MHz / 125 MHz core, 50 MHz sys, 20 MHz TCK, 25 MHz scan; slow and fast corners, 5% OCV, 3% uncertainty | met in func, bist, shift and capture at the slow, typical and fast corners, 84 of 84 items at each rate. Worst setup-type item at the slow corner: 100 MHz: func and bist +2.100 ns (recovery, core reset to a lane 2 reorder register; register setup +2.348 ns, an SRAM read capture), shift +5.803 ns, capture +8.423 ns. 125 MHz: func and bist +0.160 ns (the same recovery path; register setup +0.408 ns; output setup +0.377 ns, `out_data` to `out_clk`), shift and capture as at 100 MHz | r19 |
| Hold, every mode | 50 ps | met in every mode and corner at both rates; worst +0.101 ns (fast corner) | r19 |
| SRAM read and write | nothing between `A_DOUT` and its register; the grade's setup classes closed with margin (design specification, section 13) | no cell on any of the 384 `A_DOUT` nets (own check `read-capture`); at 8 ns the read capture keeps +0.408 ns, and no setup path of the core is under the 0.10 ns that repair aims at | r19 |
| DRC | the kit's deck with density, no waiver | clean, 591 rules and density, no waiver, at both rates; sign-off leaves out the 1,056 Pad.fR markers inside the pad cells (open, below) and, at this size, the kit's extra rules, which `make drc-maximal` has not run to their end (open, below) | r19 |
| LVS | layout against the netlist | passes, 22 of 22, on the filled and sealed final layout, at both rates | r19 |
| Slew, load, fanout | Liberty and SDC limits | met, 37 of 37 items | r19 |
| Port budgets | lane, encoder, SPI 9/2 ns; SPI out 10 ns; output bus 4 ns to `out_clk`; JTAG 20/22 ns; tester 2 to 10 ns | constrained and met at both rates (sign-off `sdc`, `constrained`, `clocks` 32 of 32, `slack`) | r19 |
| Static IR drop | 2% per rail at 1.25 times the greater of shift and functional power, from the ten core supply pads | own check at 1.25 times the functional power (above shift): 128.8 mW at 100 MHz, VDD 0.82%, VSS 1.25%; 159.0 mW at 125 MHz, VDD 1.02%, VSS 1.54%; sign-off `ir` 0.67% at the 84.4 mW workload at 100 MHz, 0.81% at 102.0 mW at 125 MHz | r19 |
| Utilization | 56%, square core | 57.06% of a 2,872.8 um square core (cells 1.539 mm2, macros 3.170 mm2) | r19 |
| Die area | at most 12,960,000 um2 | 12,960,000 um2, a 3,600 um square die (sign-off `goals`) | r19 |
| Instances | about 31,000 | 69,269 cells after synthesis (13,440 registers); 87,001 instances in the routed database with the clock tree, repair and hold buffers, the reset tree, spares, the pad ring and the bond pads (the estimate was low by a factor of 2.2, integration notes, section 10) | r19 |
| Signal layers | Metal1 to Metal5 | every signal and clock net on Metal2 to Metal5; the 78 TopMetal2 pins are the bond pads (own check `signal-layers`) | r19 |
| Hold buffers | under 8% of cell area | 1,730 hold buffers, 1.13% of the standard-cell area (own check) | r19 |
| Clock tree | `clk_core` register skew at most 0.30 ns / 0.24 ns and `clk_sys` 0.30 ns at the slow corner; SRAM lead 0.60 / 0.90 to 1.10 ns at each lane and at each slice's read-data and write-launching registers (design specification, sections 2.4 and 13.4) | `clk_core` 0.139 ns (0.098 ns fast), `clk_sys` 0.275 ns; slice leads 0.923 to 1.068 ns, lane medians 0.935 to 0.970 ns (own check `clock-report`, both rates) | r19 |
| Scan | 8 chains within one flop, lockups between trees | 8 chains of 1,679 and 1,680 shift stages, 9 lockup latches; every chain shifts intact on the final netlist; the 44 spare flip-flops are on no chain (own checks) | r19 |
| BIST from the TAP | under 30,000 cycles, all 12 macros | 13,363 core cycles at 10 ns and 13,366 at 8 ns, all 12 pass (final netlist, own check) | r19 |
| Retire time | at most 8,200 cycles a pixel (82 us / 65.6 us) | 8,194 cycles (bench, both rates) | r19 |
| Event rate | one event each 80 ns: at most 8 / 10 core cycles | 8.0 / 10.0 cycles (bench) | r19 |
| Coverage | 90% of lines and branches | lines 98.2%, branches 95.3% (the same at both rates) | r19 |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 100 MHz: 26 of 30 and 19 of 20. 125 MHz: 25 of 30 and 19 of 20, one short of the bar (pending, below) | r19 |
| TM2.bR | 5 um beside a wide line over 50 um | no place closer than 5 um (own check on the final GDS) | r19 |
| Antennas | the kit's rules, and pins reached through lower metal | sign-off `antenna` passes; the kit's deck without diode credit was not run on this layout (0 markers on release 1.3's) | r19; r15 |
| Crossing windows | the windows of the interface specification, section 3.1 | all 5 reset releases and crossings inside their windows at the slow and fast corners, smallest margin 0.190 ns (own check `crossing-windows`) | r19 |
| Spare cells | 1 to 2% of the cells, in every unit's region, inputs tied, off the scan chains (design specification, section 7.5) | 1,320 spares, 1.52% of 86,965 logic instances, 88 clusters in 6 regions, every register within 411 um of a free spare gate; all tied or free (own check `spare-table`) | r19 |
| Metal-only fix | no cell added, removed, moved or resized; base layers, pins, pin order and outline kept; at most 8 spares (integration notes, section 9) | `SIGNOFF PASS xrf_chip_eco` with `frozen` judged: 0 cells added, removed, moved or resized, 17 nets rerouted, 4 kept items unchanged; at 8 ns every check passes but the record (above); 4 spares used (3 XOR gates and an inverter); the non-metal layers equal the chip's GDS; the TAP test reads IDCODE 0x25846001 on its final netlist and fails on the chip's (own checks) | r19 |

The run records are in `runs/`, with `runs/runs.rst` as the table of runs.

## What is closed and what is open

Closed: the specification, unit interfaces and design review; the protocol
models; the RTL of every unit at full size; the chip testbench and its
reference model, with exact checks at every reset boundary (interface
specification, section 3), at both core rates; constraints for all four
modes with the core period as one variable, every exception counted and
given its reason (design specification, section 11); synthesis and the
layout at 8 ns; floorplan, pad ring, power grid with every supply pad
joined, scan, spare cells, the designed clock trunk with its tap balance on
the extraction, the SRAM branches and their lead by slice, the core reset
tree, routing, the ECO and repair stages on the extraction, fill, seal
ring and GDS; the hand-off views with the spare table, and the integration
notes; gate-level simulation from random starts; equivalence of the final
netlist with the synthesized one and with the RTL; setup and hold in every
mode and corner at both rates; slew, load and fanout; port budgets and
port-register skew; crossings; DRC with density; LVS of the final layout;
static IR drop; coverage; the mutant bars of the chip; the die-area goal; the sign-off
record; the metal-only fix and its sign-off at 100 MHz; and the own
checks of scan shift, BIST from the TAP at both rates, four-state reset,
hold share, TopMetal2 spacing, IR drop at the power margin of both rates,
signal layers, floorplan and chain balance, the clock report against the
targets of both rates, the read capture, the spare table, the crossing
windows, and the fix's base layers, spares and TAP test (all in r19).

Open in sign-off (`signoff/pending`):

- `xrf_chip_125:mutants`: at 8 ns the locked testbench catches 25 of
  the 30 mutants of the all-modules draw, one under the bar (the fix's
  patched RTL draws differently and passes, 26 of 30). The survivor that 10 ns catches holds the SPI
  snapshot acknowledge low (`rtl/xrf_spi.sv:558`); a test for it needs a
  change of the locked bench. Every other check of the grade passed in
  r19, and its one missing record figure has been recorded since.
- Run r19 judged the four configurations only after repeating three of the
  runs, and `make signoff` has not run whole since its schedule was
  changed to avoid that (commit `94ee00f`).

Open, outside the sign-off checks:

- The kit's extra DRC rules (the `sg13g2_maximal` table of its full rule
  set), which sign-off leaves out at this size, have never run to their
  end on this chip. `make drc-maximal` ran the table alone on the GDS of
  run r18's last layout before its final ECO change, with its log flushed
  as each rule ends: after 96 minutes on one core, at 15.0 GB, no rule had
  ended, and it was stopped to give its memory to the release run. Earlier
  runs on the release 1.3 layout stopped after 98, 120 and 128 minutes,
  also without a rule finished. The kit's 37 other tables gave only the
  Pad.fR markers below on every layout that they ran on (r13 to r17); they
  were not run on the 2.0 layout.

- The kit's recommended rule Pad.fR: markers inside the kit's pad cells,
  where they meet the bond pads (sign-off leaves them out as inside the
  kit's cells). The rule asks for pad metal 7 um into the pad cell, where
  the cell has its IOVSS bus on Metal3 to TopMetal2, so no shape in the
  top cell can meet it without a short or a spacing error
  (`runs/r13_release.rst`). Bond-pad overlaps of 2.5 and 3.0 um failed
  before r12.
- Four mutants of the all-modules draw and one of the control draw survive,
  within both bars. Each is read in `tb/README.rst`: a bank-ownership term
  that changes no decision, an add operand taken while the add stage is
  empty, a time compare in lane 0 that only moves a late event's share
  between its record and a correction (5 core cycles over the twelve
  runs, inside the crossings' uncertainty), a lost reset of a register
  that is loaded at the edge from which its value counts, and a condition
  that resets counters already at their reset values.

Weaknesses found and listed, with no failing check behind them:

- The grade's production test (integration notes, section 7.4): scan
  shift and capture run at 25 MHz and screen no path delay, and there is
  no at-speed capture mode, so the 8 ns paths are screened only as far as
  BIST at 125 MHz and the functional patterns at 8 ns exercise them.
- Release 1.3 (run r15) had a repair buffer on 21 of its 384 `A_DOUT`
  nets (20 `sg13g2_buf_1` and one `sg13g2_buf_4`), where the read path
  allows none; `make read-capture` fails on that layout. Dies of release
  1.3 keep them; its read capture still met timing at 100 MHz.
- The fix stage bounds the lane refusal's data path at 1.3 ns so that the
  refusal window of the interface specification (section 3.1) holds. That
  bound is the flow's own; sign-off does not see it, and only `make
  crossing-windows` measures the result.
- `clk_sys` register skew is 0.275 ns against the 0.30 ns target, closer
  to it than `clk_core` (0.139 ns against 0.24 ns); the sys taps are
  balanced only on placement parasitics.
- The BIST request window of the interface specification (section 3.1)
  was wrong in releases 1.1 and 1.2: the request reaches the core up to
  1.45 ns after the TCK edge, where the window ended at the edge. It is
  corrected since release 1.3 and measured on every release; the bench's
  clocks never put a core edge inside either window, so no bench run
  exercises an edge inside it.
- In the sign-off's comparison with the RTL, 135 of 47,481 compare points
  (products of the lane interpolators) rest on 64 random runs of 20,000
  cycles rather than a proof (r15; 136 of 47,481 in r19).
- The metal-fix patcher (`scripts/eco_patch.py`) knows five forms: a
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
  1,880 over earlier trial layouts, 1,553 in r15 and 1,730 in r19,
  against the limit of about 10,500 that 8% of the cell area allows.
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
| `make signoff` | the sign-off command on the chip and the 125 MHz grade, and on the metal-only fix at both rates, side by side (`SIGNOFF_JOBS` cores each), then every own check |
| `make signoff SIGNOFF_FLAGS=--release` | the same at the release bars, against the figures in `runs/signoff.csv` |
| `make signoff SIGNOFF_FLAGS=--record` | a whole run that renews `runs/signoff.csv` (sign-off refuses `--record` with `--release`) |
| `make clock-report` | insertion, skew and SRAM lead (by lane and by slice) of every clock tree against the targets of both rates |
| `make read-capture` | fails on any cell between an SRAM's `A_DOUT` and its read-data register |
| `make crossing-windows` | the reset-release and crossing ranges of the final layout against the interface specification, section 3.1 |
| `make spare-table` / `make spare-doc` | the spare table of the final layout, checked against `doc/xrf_chip_spares.csv` / written there |
| `make metal-eco` | the metal-only fix of `eco/` on the chip's final database, in `build/eco/` (part of `make signoff`) |
| `make readme-picture` | `runs/xrf_chip_route.png` from the final layout, spare clusters circled |
| `make exceptions` | the exception table of the design specification, section 11 |
| `make bench-grade` | the chip testbench with an 8 ns core clock, under the 125 MHz grade's configuration |
| `make grade-timing` / `make grade-paths` | the grade's timing checks on the final layout, and its near-critical setup paths by class |
| `make antenna-strict` / `make drc-extra` / `make drc-maximal` | the kit's antenna deck without diode credit, its full rule set, and its extra-rules table alone (hours each; not part of `make signoff`) |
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
| `eco/` | patches of the metal-only fix, applied to a copy of the RTL and bench |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `tools/` | tool-specific scripts and versions |
| `runs/` | run table, run records, layout picture, recorded sign-off figures |
| `tests/` | own test benches, and inputs written for the tests in `tests/cases/` |
