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

The design is **not signed off**. The third routed pass (RTL b6ea327) has
now been through the ECO stage of 812ddf6, which legalised its new cells,
routed every net again with 0 router violations and left 0 antenna
violations (`runs/eco_pass.rst`). Its repairs chose one buffer too weak for
its routed load, so setup is worse than before the ECO; the stage has been
changed (1ef8d6e) and not yet run again. The layout and timing checks of
`signoff run` ran on this database; a whole run has not finished on one
GDS. The misses are listed below and in `signoff/pending`. The chip is one
flat level, so its flat timing is the level's own timing. The RTL was
frozen at 9be943c (`runs/rtl_freeze.rst`); b6ea327 is the one change since,
for the stale channel estimates that the gate-level workload found.

## Targets and results

Rows marked ECO pass are from the third pass's database after the ECO
stage (RTL b6ea327, flow 812ddf6, `runs/eco_pass.rst`); the others are
from the second routed pass (RTL 9be943c, flow d3bede7,
`runs/second_pass.rst`) or the bench of ab03a84. SRAM timing rests on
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
| scan chain lengths | within 10% | 3,296 to 3,297 flops | floorplan and scan shift checks, ECO pass |
| scan shift through every chain | pass | pass on the routed netlist, 13,187 flops | `make check-scan-shift`, ECO pass |
| keep-out: no cell, no signal wire | none | none | `make check-keepout`, ECO pass |
| setup, every mode, slow corner | met | -1.80 ns on the 4 ring collar fail flops (func, bist), from a buffer that the ECO chose too weak; scan met | signoff slack, ECO pass |
| hold, every mode, slow and fast | met | -0.066 ns on 4 scan inputs at the fast corner, in every mode, after every net was routed again | signoff slack, ECO pass |
| slew, capacitance, fanout | within limits | fanout met; 2 pins over 300 fF (373 and 304 fF), one macro address pin at 0.602 ns against 0.595 | signoff electrical, ECO pass |
| clock tree: pin slew 150 ps (typical), port registers near the mean | met | one clock pin (irq flop) at 265 ps; port registers within their limit in every mode | signoff clocks, ECO pass |
| constraints: sdc, constrained, exceptions | pass | pass in every mode | signoff, ECO pass |
| macros: placement, grid, views agree | pass | pass | signoff macros, ECO pass |
| routing, antenna | clean | pass: no router marker, open, short or wire outside the die, 3.81 m of wire; every net passes the antenna rule | signoff routing, antenna, ECO pass |
| crossings, equivalence, netlist against RTL | pass | pass (5 of 41,904 points of the RTL comparison rest on 20,000 random cycles) | signoff crossings, equiv, rtl, ECO pass |
| macro I/O setup slack with BIST | 0.2 ns | 0.569 ns into, 0.991 ns out of the macros (func, slow, extracted) | `make check-macro-slack`, ECO pass |
| static IR drop | 3% per rail | see `runs/second_pass.rst` | signoff ir |
| DC currents within EM limits | pass | see `runs/second_pass.rst` | `make check-em` |
| DRC with density | clean | density deck: every rule passes but two Metal2 windows of 800 um at 24.9% and 24.7% (25%); the rest of the DRC not finished | kit density deck run directly, ECO pass |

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

Every item not yet met stands in `signoff/pending` with its figure.

- Not signed off. On the ECO pass, lock, size, placement, macros, grid,
  routing, antenna, corners, parasitics, slack, clocks, electrical, sdc,
  constrained and exceptions ran. Placement, grid, macros, antenna,
  corners, parasitics, routing and the constraint checks pass, and in a
  second run structure, crossings, equiv and rtl pass. DRC and LVS by `signoff` had not finished at landing.
  Gatesim, power, IR and the EM check did not run on this database.
- ECO stage: it now legalises and routes, but a route of only the changed
  nets stopped with DRT-1231 twice, so it routes every net again (44
  minutes). Its repairs judged new nets without parasitics and split the
  BIST port-B net with a sg13g2_buf_1, which drives 0.376 pF once routed:
  setup went from -0.142 to -1.80 ns on the four ring collar fail flops.
  Routing every net again also moved fast-corner hold to -0.066 ns on 4
  scan inputs. 1ef8d6e leaves buf_1 and buf_2 out and repairs hold with
  0.1 ns of margin; it has not run yet, and a second round on the routed
  result's parasitics may be needed.
- Electrical: 2 pins over 300 fF (one of them the ECO's buf_1) and one
  macro address pin 7 ps over its slew limit. Fanout is met.
- Clocks: one clock pin at 265 ps at the typical corner (the irq flop).
  The spi_miso register in scan now sits within the limit, with the
  tester's clk edge of 0.5 ns (scan SDC, integration notes).
- Size: 68,590 cells against the ceiling of 64,000.
- DRC density: the kit's density deck, run directly on the ECO pass's
  filled GDS, passes every rule but two Metal2 windows of 800 um, which
  read 24.9% and 24.7% against 25% (Activ 40.6%, GatPoly 16.2%, Metal2
  38.3% over the die). The 4 um squares added only 98 on Metal2; the next
  fill step is 1 um wide bars along the free Metal2 channels of the lane
  channel.
- Bench time: 9 runs take 195 s against 40 s (the two drift runs moved to
  an extra bench), so CI's mutant check takes over an hour. Mutants: 26 of
  30 and 15 of 20 caught in a run outside CI on the bench of ab03a84.
- Symbol timing moves on a single result, the FIFO flush steps its read
  pointer over up to eight cycles, five or six lanes are not buildable with
  the listed memories, and the survivor SRAM is fed by stacked vias.
- The hand-off views hold the BIST SDC as a file that sources the func
  SDC by its project path.
