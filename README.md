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

The final chip of release run r14: four lane rows of three banks with their
logic channels below each row, the north strip with SPI, TAP, BIST and
encoder port, the core ring and strap mesh, and the pad ring with its bond
pads.

**Release 1.3 adds spare cells and the first metal-only fix.** The
placement stage puts 1,470 spare cells (1.71% of the logic instances) in
98 clusters among the registers of every unit, and `make signoff` builds
and judges a metal-only fix on them, the revision-2 drill, beside the chip
(integration notes, section 9). Its release run is r15, recorded in
`runs/r15_release.rst` once it ends; until then the table below gives the
figures of release 1.2 (commit `5a213c1`, run r14, signed off), which stays
buildable from its commit.

## Targets and results

Every figure below comes from run r14: `make signoff THREADS=8
SIGNOFF_FLAGS=--release` on a fresh clone of `5a213c1` with an
empty build folder, which built the chip, ran the `signoff` command to its
verdict and then every own check (record `runs/r14_release.rst`). Figures of
other runs are marked.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, every mode | 100 MHz core, 50 MHz sys, 20 MHz TCK, 25 MHz scan; slow and fast corners, 5% OCV, 3% uncertainty | met in func, bist, shift and capture at the slow, typical and fast corners, 84 of 84 items. Worst setup-type item at the slow corner: func and bist +1.405 ns (register setup into an SRAM's write data), shift +1.574 ns (output setup, `scan_en` to `out_data[0]`), capture +8.824 ns (recovery, `rst_n` to a TAP register) | r14 |
| Hold, every mode | 50 ps | met in every mode and corner; worst +0.122 ns (fast corner) | r14 |
| DRC | the kit's deck with density, no waiver | clean, 591 rules and density, no waiver; the kit's full rule set (run apart on the r13 layout, whose DEF r14 repeats byte for byte, 83 minutes) adds only 1,056 markers of the recommended rule Pad.fR inside the kit's pad cells, where the bond pads join them (open, no fix possible from the top cell) | r14 |
| LVS | layout against the netlist | passes, 22 of 22, on the filled and sealed final layout | r14 |
| Slew, load, fanout | Liberty and SDC limits | met, 37 of 37 items | r14 |
| Port budgets | lane, encoder, SPI 9/2 ns; SPI out 10 ns; output bus 4 ns to `out_clk`; JTAG 20/22 ns; tester 2 to 10 ns | constrained and met, port registers within 1.2 ns of the mean arrival (sign-off `sdc` 40 of 40, `constrained`, `clocks` 32 of 32, `slack`) | r14 |
| Static IR drop | 2% per rail at 1.25 times the greater of shift and functional power, from the ten core supply pads | own check at 1.25 times 127.9 mW (functional, above shift): VDD 0.88%, VSS 1.31%; sign-off `ir` 0.69% at the 83.6 mW workload | r14 |
| Utilization | 56%, square core | 56.58% of a 2,872.8 um square core (cells 1.500 mm2, macros 3.170 mm2) | r14 |
| Die area | at most 12,960,000 um2 | 12,960,000 um2, a 3,600 um square die (sign-off `goals`) | r14 |
| Instances | about 31,000 | 68,382 cells after synthesis (13,440 registers); 83,986 instances in the routed database with the clock tree, repair and hold buffers, the pad ring and the bond pads (the estimate was low by a factor of 2.2, design specification, section 13) | r14 |
| Signal layers | Metal1 to Metal5 | every signal and clock net on Metal2 to Metal5; the 78 TopMetal2 pins are the bond pads (own check `signal-layers`) | r14 |
| Hold buffers | under 8% of cell area | 1,837 hold buffers, 1.12% of the standard-cell area (own check) | r14 |
| Clock skew | `clk_core` and `clk_sys` register skew at most 0.30 ns at the slow corner; SRAM lead 0.60 to 1.10 ns (design specification, section 2.4) | `clk_core` 0.243 ns (0.127 ns fast), `clk_sys` 0.114 ns; SRAM leads 0.939 to 1.064 ns (own check `clock-report`; r10: 0.576 ns and 0.84 to 1.73 ns; r12: 0.426 ns) | r14 |
| Scan | 8 chains within one flop, lockups between trees | 8 chains of 1,679 and 1,680 shift stages, 9 lockup latches; every chain shifts intact on the final netlist (own check) | r14 |
| BIST from the TAP | under 30,000 cycles, all 12 macros | 13,363 core cycles, all 12 pass (final netlist, own check) | r14 |
| Retire time | at most 8,200 cycles a pixel | 8,194 cycles (bench) | r14 |
| Event rate | at most 8 cycles an event | 8.0 cycles (bench) | r14 |
| Coverage | 90% of lines and branches | lines 98.2%, branches 95.3% | r14 |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 26 of 30 and 19 of 20 | r14 |
| TM2.bR | 5 um beside a wide line over 50 um | no place closer than 5 um (own check on the final GDS) | r14 |
| Antennas | the kit's rules, and pins reached through lower metal | sign-off `antenna` passes; the kit's deck without diode credit finds 0 markers on the r13 layout, the same DEF as r14 (50 minutes; also 0 on the r10 and `19f0878` layouts) | r14; deck apart on r13 |

The run records are in `runs/`, with `runs/runs.rst` as the table of runs.

## What is closed and what is open

Closed: the specification, unit interfaces and design review; the protocol
models; the RTL of every unit at full size; the chip testbench and its
reference model, with exact checks at every reset boundary (interface
specification, section 3); constraints for all four modes, with every
exception counted and given its reason (design specification, section 11);
synthesis; floorplan, pad ring, power grid with every supply pad joined,
scan, the designed clock trunk and its skew target (section 2.4), routing,
the two-round ECO, fill, seal ring and GDS; the hand-off views and
integration notes; gate-level simulation from random starts; equivalence
of the final netlist with the synthesized one and with the RTL; setup and
hold in every mode and corner; slew, load and fanout; port budgets and
port-register skew; crossings; DRC with density; LVS of the final layout;
static IR drop; coverage; the mutant bars; the die-area goal; the sign-off
record; and the own checks of scan shift, BIST from the TAP, four-state
reset, hold share, TopMetal2 spacing, IR drop at the power margin, signal
layers, floorplan and chain balance, and the clock report against its
targets (all in r14). The strict antenna deck finds no marker on the
layout.

Open, outside the sign-off checks:

- The kit's recommended rule Pad.fR: 1,056 markers inside the kit's pad
  cells, where they meet the bond pads (sign-off leaves them out as inside
  the kit's cells). The rule asks for pad metal 7 um into the pad cell,
  where the cell has its IOVSS bus on Metal3 to TopMetal2, so no shape in
  the top cell can meet it without a short or a spacing error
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

Worst setup fell from +1.848 ns (r12) to +1.405 ns (r13, repeated in r14)
by a change of worst path: the register-to-SRAM write-data path of lane 1
lost 1.21 ns in its data path (one drive size smaller at its register and
one inverter after the post-tree repair, and 17 to 44 fF more wire
capacitance on three long nets), while its clock terms moved together.
The figures are in `runs/r14_release.rst`.

Weaknesses found and listed, with no failing check behind them:

- The TCK tree (65 registers) is left to the tree builder. Its four
  falling-edge instruction registers read 1.9 ns after the rising-edge
  ones at the slow corner, on paths with half of the 50 ns period.
- In the reorder window, a new event older than every held one when the
  window is full leaves after the held oldest and is late. The interface
  specification (section 7.1) now states this order; no directed test
  covers the case.
- The read of the rotation's bank tables past their end, which the
  equivalence proof takes as a don't-care, is shown unreachable only by
  immediate assertions in RTL simulation and by reading the index logic;
  no formal proof covers it.
- The reset-boundary windows of the interface specification (section 3.1)
  come from the r13 extraction at the slow and fast corners; the typical
  corner and a changed layout are covered only by the margin they add.
- The equivalence fault case ends with no answer rather than a
  difference.
- The bench keeps clear of OLD outcomes near a sample.
- The scan-mode reset is timed for a release exactly 10 ns after a clock
  edge, so the tester must keep that time (integration notes, section 7.2).
- Hold-buffer counts move with small changes of the layout: 1,077 to
  1,880 over the trial layouts of r11 and a bond-pad trial, and 1,837 in
  r13 and r14, against the limit of about 10,500 that 8% of the cell area
  allows.
- The trunk's taps are padded on the placement estimate. The layout meets
  the skew target with 0.057 ns to spare; a repair buffer on a trunk net,
  as in r12, moves whole stripes, and only the clock report shows it.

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
| `make signoff` | the sign-off command and every own check on the final layout |
| `make signoff SIGNOFF_FLAGS=--release` | the same at the release bars, against the figures in `runs/signoff.csv` |
| `make signoff SIGNOFF_FLAGS=--record` | a whole run that renews `runs/signoff.csv` (sign-off refuses `--record` with `--release`) |
| `make clock-report` | insertion, skew and SRAM lead of every clock tree against the targets |
| `make exceptions` | the exception table of the design specification, section 11 |
| `make antenna-strict` / `make drc-extra` | the kit's antenna deck without diode credit, and its full rule set (an hour or more each; not part of `make signoff`) |
| `make ci` | what CI runs |

The test command is `bash .ci/run`. From an empty build folder it runs the
lock, design, bench, mutant and coverage checks of `signoff`, the flow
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
| `signoff/` | sign-off configuration, locked limits, pending list |
| `tools/` | tool-specific scripts and versions |
| `runs/` | run table, run records, layout picture, recorded sign-off figures |
| `tests/` | own test benches, and inputs written for the tests in `tests/cases/` |
