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

The final chip of run r10: four lane rows of three banks with their logic
channels below each row, the north strip with SPI, TAP, BIST and encoder
port, the core ring and strap mesh, and the pad ring with its bond pads.

**The chip is not signed off.** The items still open are listed below and
in `signoff/pending`.

## Targets and results

Sign-off figures come from r10, `make signoff` from a clean checkout of
commit `958bbc6` that ran the `signoff` command to its verdict and then
every own check, and from the earlier whole runs r05, r07, r08 and r09
where named. Flow figures come from the runs named. Everything else is
marked.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, every mode | 100 MHz core, 50 MHz sys, 20 MHz TCK, 25 MHz scan; slow and fast corners, 5% OCV, 3% uncertainty | met in func, bist, shift and capture at the slow, typical and fast corners, 78 of 78 items; worst +1.302 ns (shift, slow) | r10 |
| Hold, every mode | 50 ps | met in every mode and corner; worst +0.107 ns (bist, fast) | r10 |
| DRC | the kit's deck with density | clean | r10 |
| LVS | layout against the netlist | passes, 22 of 22, on the filled and sealed final layout | r09, r10 |
| Slew, load, fanout | Liberty and SDC limits | met, 37 of 37 items (two loads at 321 and 317 fF in r09, before the ECO's second round) | r10 |
| Port budgets | lane, encoder, SPI 9/2 ns; SPI out 10 ns; output bus 4 ns to `out_clk`; JTAG 20/22 ns | constrained and met (sign-off `sdc`, `constrained`, `slack`) | r10 |
| Static IR drop | 2% per rail at 1.25 times the greater of shift and functional power, from the ten core supply pads | own check at 1.25 times 121 mW: VDD 0.82%, VSS 1.24%; sign-off `ir` 0.63% at the 77.6 mW workload | r10 |
| Utilization | 56%, square core | 56.4% of a 2,872.8 um square core (cells 1.485 mm2, macros 3.170 mm2) | r10 |
| Instances | about 31,000 | 68,382 cells after synthesis (13,440 registers); 82,655 placed with the clock tree and repair buffers | r10 |
| Signal layers | Metal1 to Metal5 | routed on Metal2 to Metal5 with no router violations; the 78 ports are the pads' TopMetal2 bond pads (open) | r10 |
| Hold buffers | under 8% of cell area | 1,131 hold buffers, 0.91% of the standard-cell area (own check) | r10 |
| Scan | 8 chains within one flop, lockups between trees | 8 chains of 1,679 and 1,680 shift stages, 9 lockup latches; every chain shifts intact on the final netlist (own check) | r10 |
| BIST from the TAP | under 30,000 cycles, all 12 macros | 13,363 core cycles, all 12 pass; a faulty bank is reported (final netlist, own check) | r10 |
| Retire time | at most 8,200 cycles a pixel | 8,194 cycles (bench) | r10 |
| Event rate | at most 8 cycles an event | 8.0 cycles (bench) | r10 |
| Coverage | 90% of lines and branches | lines 98.2%, branches 95.2% | r10 |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 25 of 30 and 16 of 20 (open) | r10 |
| TM2.bR | 5 um beside a wide line over 50 um | no place closer than 5 um (own check on the final GDS) | r10 |

The run records are in `runs/`, with `runs/runs.rst` as the table.

## What is closed and what is open

Closed: the specification, unit interfaces and design review; the protocol
models; the RTL of every unit at full size; the chip testbench and its
reference model (12 runs, 90% line and branch coverage); constraints for
all four modes; synthesis; floorplan, pad ring, power grid with every
supply pad joined, scan, clock tree, routing, the two-round ECO, fill,
seal ring and GDS; the hand-off views; gate-level simulation from random
starts; equivalence of the final netlist with the synthesized one and
with the RTL; setup and hold in every mode and corner; slew, load and
fanout; crossings; DRC with density; LVS of the final layout; static IR
drop; the record of sign-off figures in `runs/signoff.csv`; and every own
check on the final layout (scan shift, BIST from the TAP, four-state
reset, hold share, TopMetal2 spacing, IR drop at the power margin,
floorplan and chain balance, clock report).

Open, each with its figure in `signoff/pending`:

- Mutants: 25 of 30 caught over all modules, against a bar of 26 (16 of
  20 in control logic, bar 14). Two of the seven survivors of the draw
  were caught by a bench part added for them. The five left are read in
  `tb/README.rst` as unobservable at the pins under legal traffic.
- The routing check counts the 78 signal ports, which are the pad cells'
  TopMetal2 bond pads, as nets above Metal5. The locked layer limit was
  written for routed signals, which use Metal2 to Metal5 only; the
  requirements put the grid, not the pads, on the top metals.

Not checked by an own script: clock-pin slew, because the constraints set
no clock-path transition limit, so the requirement does not apply. The
sign-off `clocks` check holds the clock slew at 150 ps at the typical
corner and passes.

## Proposed outline

From the measured cell area, 1.41 mm2 placed beside 3.17 mm2 of SRAM at
56% gives a square core of 2,872.8 um (8.25 mm2) and, with the 180 um pad
ring, 70 um bond pads and 70 um seal-ring margin on each side, a square die
of 3,600 um (12.96 mm2). The clock tree, repair and hold buffers bring the
final cell area to 1.485 mm2, or 56.4% of that core (r10). This outline is
proposed as the die-area goal at RTL freeze.

## Building

`make` builds everything from the committed files: synthesis, the layout
stages, the GDS and the hand-off views in `build/handoff/`. Each stage
reruns only when the content of its inputs changes. `build/` may be a link
to a cache folder.

| Command | What it does |
|---|---|
| `make synth` | synthesis netlist in `build/synth/` |
| `make place` / `cts` / `route` / `eco` / `final` | layout stages in `build/pnr/` |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, pad order, scan chains, TAP table |
| `make bench` | the chip testbench under the sign-off command |
| `make model` | the Murphi protocol models (needs Rumur) |
| `make signoff` | the sign-off command and every own check on the final layout |
| `make signoff SIGNOFF_FLAGS=--record` | the same, and renews the sign-off figures in `runs/signoff.csv` |
| `make ci` | what CI runs |

The test command is `bash .ci/run`. From an empty build folder it runs the
lock, design, bench, mutant and coverage checks of `signoff`, the flow
through placement, the equivalence proof of the placed netlist against
the RTL, `signoff run --early` on the placed design, the floorplan check
with its two fault cases, and the placed timing of every mode. Own checks
that fail pass on only where `signoff/pending` names them.

The project needs the IHP SG13G2 kit, the OpenROAD flow platform files,
the `signoff` command, Verilator, KLayout and the tools named in
`tools/README.rst`, which also says which tool runs each step.

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, unit interfaces, design review, integration notes |
| `rtl/` | SystemVerilog, one module a file (`rtl/files.f` lists them) |
| `tb/` | chip testbench and reference model |
| `model/` | Murphi models of the accumulation protocol |
| `constraints/` | SDC by mode |
| `flow/` | layout stages, scan scripts, pad order, ECO |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `tools/` | tool-specific scripts and versions |
| `runs/` | run table, run records, layout picture |
| `tests/` | own test benches, and inputs written for the tests in `tests/cases/` |
