# Nowcast-EAM

Nowcast-EAM is an AM IBOC emergency-alert monitor on IHP SG13G2. One external
14-bit ADC samples the AM band at 3.72 MS/s. Four station lanes bring four
hybrid AM IBOC stations to baseband, and a shared back end (sync, 256-point
FFT, equalizer, soft demapper, deinterleaver, 64-state Viterbi decoder and SIS
CRC) decodes each station's information service and raises a flag pin and an
interrupt when it carries an alert. A host sets the chip up over SPI. The core
runs at 119.07 MHz (8.398 ns), with nine SRAM macros, memory BIST and four scan
chains, in a QFN-64 pad ring.

![routed layout](runs/routed.png)

The design is **not signed off**. The third routed pass (RTL b6ea327, flow
62fdb6b and the commit after it) is routed with 0 router violations, but its
ECO stage stopped in legalisation, so the database went to the GDS without
it, and only the layout and timing checks of `signoff run` ran on it
(`runs/third_pass.rst`). The misses are listed below and in
`signoff/pending`. The chip is one flat level, so its flat timing is the
level's own timing. The RTL was frozen at 9be943c (`runs/rtl_freeze.rst`);
b6ea327 is the one change since, for the stale channel estimates that the
gate-level workload found.

## Targets and results

Figures are from the second routed pass (RTL 9be943c, flow d3bede7,
`runs/second_pass.rst`) unless a row says otherwise. SRAM timing rests on
the kit's Liberty, so figures near the macros are estimates of that kind.

| target | required | measured | from |
|---|---|---|---|
| stations (NUM_LANES) | 2 to 6, four planned | 4 | design |
| cells | about 32,000 (estimate), at most 64,000 | 68,594 logic cells in synthesis (miss) | signoff size |
| SYMBOL_CYCLES, one station symbol through the shared path | under 8,000 | 2,698 | bench `test=workload` |
| ADC samples lost at full rate | 0 | 0 | bench `test=workload` |
| BIST of all nine macros | under 12,000 cycles, pass | 10,264, pass on the RTL | bench `test=bist`, `test=workload` |
| BIST on the final netlist | pass | pass on the synthesised and the final netlist | signoff gatesim |
| bench on the netlists (gatesim) | pass | 15 of 18: the workload fails from random starts on both netlists (stale channel estimates), test_mode fails on the final netlist | signoff gatesim |
| cold start to first good frame | within 10 symbol periods (216,000 ADC samples) | 124,947 to 177,161 samples | bench `test=workload` |
| starting utilisation | 53% | 53.0% | floorplan check |
| scan chain lengths | within 10% | 3,295 to 3,296 flops | floorplan and scan shift checks |
| scan shift through every chain | pass | pass on the routed netlist | `make check-scan-shift` |
| keep-out: no cell, no signal wire | none | none | `make check-keepout` |
| setup, every mode, slow corner | met | -0.31 ns on 5 BIST collar endpoints (func, bist); -2.77 ns on spi_miso in scan | signoff slack |
| hold, every mode, slow and fast | met | met | signoff slack |
| slew, capacitance, fanout | within limits | 17 pins over slew, one clock buffer with fanout 16 | signoff electrical |
| clock tree: pin slew 150 ps (typical), port registers near the mean | met | 3 lane-3 CIC clock pins at 209 ps; the spi_miso register 1.4 ns from the mean in scan | signoff clocks |
| constraints: sdc, constrained, exceptions | pass | pass in every mode | signoff |
| macros: placement, grid, views agree | pass | pass | signoff macros |
| routing, antenna | clean | pass: no router marker, open, short or wire outside the die; 0 antenna violations | signoff routing, antenna |
| crossings, equivalence, netlist against RTL | pass | pass (4 of 41,892 points of the RTL comparison rest on 20,000 random cycles) | signoff crossings, equiv, rtl |
| macro I/O setup slack with BIST | 0.2 ns | 0.550 ns into, 1.183 ns out of the macros (func, slow, extracted) | `make check-macro-slack` |
| static IR drop | 3% per rail | see `runs/second_pass.rst` | signoff ir |
| DC currents within EM limits | pass | see `runs/second_pass.rst` | `make check-em` |
| DRC with density | clean | trial: Activ 30.4% and GatPoly 9.8% under their minimums | signoff drc, `runs/first_route.rst` |

## Building

The project needs the installed tools: the sign-off command `signoff` (which
judges the design; only its SIGNOFF PASS counts as signed off), Yosys with
read_slang, Verilator, Icarus Verilog, OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, KLayout, Python 3 with numpy, and the IHP SG13G2 kit in
`$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: the sign-off tool's lock, design, bench, mutant and coverage checks, the four-state reset check, the flow through detailed placement, `signoff run --early` on the placed database, and the floorplan check |
| `make cases` | rewrites `tests/cases/` from the model (byte-identical) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `gds` | the flow stages; each saves its database under `build/flow/`, and each is redone when the content of its inputs changes |
| `make handoff` | the hand-off views in `build/out/`: filled GDS with seal ring, LEF, Liberty at three corners, netlist, SPEF and the SDC of each mode |
| `make checks`, `make check-scan-shift` | the project's own checks of the routed chip: keep-out, macro path slack, DC currents, scan shift |
| `make bench` | the bench on the RTL through `signoff` |
| `make signoff` | the whole chip from RTL to hand-off views, `signoff run` whole, then the own checks; takes several hours |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.

## Layout

| path | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `eam_chip` is the top with its pads, `eam_core` the core |
| `tb/` | the self-checking testbench and the four-state reset bench |
| `model/` | the reference model and the generator of `tests/cases/` |
| `flow/` | ORFS settings, SDC by mode, the project's floorplan, grid, scan and placement scripts |
| `checks/` | the project's own checks (floorplan and scan targets, four-state reset) |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, verification, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

Every item not yet met stands in `signoff/pending` with its figure. The
layout rows of the table above are from the second pass; the third pass's
figures are in `runs/third_pass.rst`.

- Not signed off. The third pass ran lock, size, placement, macros, grid,
  routing, antenna, corners, parasitics, slack, clocks, electrical, sdc,
  constrained and exceptions. Routing, placement, grid, macros and the
  constraint checks pass.
- ECO stage: it stops on the decap-filled database (DPL-0036, 16 new clock
  buffers find no site). On the second pass's database it repaired setup
  from -0.284 to +0.070 ns and every slew and capacitance violation, and
  routed clean.
- Setup (third pass, no ECO): -0.164 ns on one BIST collar fail flop at the
  slow corner. Hold is met, and spi_miso's scan budget is met with the
  tester strobing it against its falling edge.
- Electrical: 4 pins over 300 fF, and the fft gated tree's root drives 16.
- Clocks: 7 fft bank register clock pins up to 284 ps at the typical
  corner, and the spi_miso register 1.44 ns from the mean in scan.
- Antenna: 8 nets, since the ECO stage that repairs them did not run.
- Size: 68,590 cells against the ceiling of 64,000.
- DRC density: with the project's fill on the second pass's GDS, Activ
  37.3% and global Metal2 36.6% pass; GatPoly 13.6% before the decap cells,
  and 10 Metal2 and Metal3 windows of 800 um under 25%. DRC, LVS, gatesim,
  power, IR and the EM check did not run on the third pass.
- Mutants: 24 of 30 caught, against 26. Bench time: 11 runs take 214 s
  against 40 s, so CI's mutant check takes over an hour.
- Symbol timing moves on a single result, the FIFO flush steps its read
  pointer over up to eight cycles, five or six lanes are not buildable with
  the listed memories, and the survivor SRAM is fed by stacked vias.
- The hand-off views hold the BIST SDC as a file that sources the func
  SDC by its project path.
