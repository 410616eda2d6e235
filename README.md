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

The design is **not signed off**. One routed, filled GDS of the full chip
(the third pass, RTL b6ea327, after the ECO stage of 1ef8d6e, with the fill
of 98b422b) has been through a whole `signoff run` in every mode and at
every corner, and through the project's own checks (`runs/full_signoff.rst`).
DRC (main and density rules), LVS, routing, antenna, power and IR pass
there. Setup, hold, clock slew, three electrical pins, the gate-level
workload (time-out) and the cell count miss; they are listed below and in
`signoff/pending`. The chip is one flat level, so its flat timing is the
level's own timing. The RTL was frozen at 9be943c (`runs/rtl_freeze.rst`);
b6ea327 is the one change since, for the stale channel estimates that the
gate-level workload found. The flow of f3d9f19, rebuilt from an empty build
folder with both rounds of its ECO stage routed, passes sign-off's slack
and clock checks in every mode (setup +0.085 ns, hold +0.157 ns), and
misses the capacitance limit on one pin (`runs/eco_reroute.rst`).

## Targets and results

Rows marked f3d9f19 are from `signoff run --only
parasitics,slack,clocks,electrical` on the flow of f3d9f19 (RTL b6ea327,
`runs/eco_reroute.rst`). Rows marked full run are from the whole sign-off
run of the third pass (RTL b6ea327, flow 98b422b with the ECO stage of
1ef8d6e, `runs/full_signoff.rst`); the others are from the second routed pass (RTL
9be943c, flow d3bede7, `runs/second_pass.rst`) or the bench of ab03a84.
SRAM timing rests on the kit's Liberty, so figures near the macros are
estimates of that kind.

| target | required | measured | from |
|---|---|---|---|
| stations (NUM_LANES) | 2 to 6, four planned | 4 | design |
| cells | about 32,000 (estimate), at most 64,000 | 68,590 cells, buffers and ties aside (miss) | signoff size, full run |
| SYMBOL_CYCLES, one station symbol through the shared path | under 8,000 | 2,698 | bench `test=workload` |
| ADC samples lost at full rate | 0 | 0 | bench `test=workload` |
| BIST of all nine macros | under 12,000 cycles, pass | 10,264, pass on the RTL | bench `test=bist`, `test=workload` |
| BIST on the final netlist | pass | pass on the synthesised and the final netlist | signoff gatesim, full run |
| bench on the netlists (gatesim) | pass | 15 of 18: every run passes on the synthesised netlist; the workload on the final netlist gave no verdict within 20 minutes, so fifo and test_mode did not run there | signoff gatesim, full run |
| cold start to first good frame | within 10 symbol periods (216,000 ADC samples) | 124,947 to 177,161 samples | bench `test=workload` |
| starting utilisation | 53% | 53.0% | floorplan check |
| scan chain lengths | within 10% | 3,296 to 3,297 flops | floorplan and scan shift checks, full run |
| scan shift through every chain | pass | pass on the routed netlist, 13,187 flops | `make check-scan-shift`, full run |
| keep-out: no cell, no signal wire | none | none | `make check-keepout`, full run |
| setup, every mode, slow corner | met | +0.085 ns | signoff slack, f3d9f19 |
| hold, every mode, slow and fast | met | +0.157 ns | signoff slack, f3d9f19 |
| slew, capacitance, fanout | within limits | fanout and slew met; one pin over 300 fF (u_fft src_index[7] flop, 306.7 fF) | signoff electrical, f3d9f19 |
| clock tree: pin slew 150 ps (typical), port registers near the mean | met | met in every mode | signoff clocks, f3d9f19 |
| constraints: sdc, constrained, exceptions | pass | pass in every mode | signoff, full run |
| macros: placement, grid, views agree | pass | pass | signoff macros, grid, full run |
| routing, antenna | clean | pass: no router marker, open, short or wire outside the die, 3.81 m of wire; every net passes the antenna rule | signoff routing, antenna, full run |
| crossings, equivalence, netlist against RTL | pass | pass (5 of 41,904 points of the RTL comparison rest on 20,000 random cycles) | signoff crossings, equiv, rtl, full run |
| DRC, with density | clean | pass: the kit's main and density rules (extra rules not run, as at a release) | signoff drc, full run |
| LVS | clean | pass | signoff lvs, full run |
| power | reported | 142.1 mW, typical corner, the workload's first 34 ms | signoff power, full run |
| static IR drop | 3% per rail | 0.95% VDD, 1.05% VSS | signoff ir, full run |
| DC currents within EM limits | pass | pass; worst TopMetal1 at 0.080 of its limit | `make check-em`, full run |
| macro I/O setup slack with BIST | 0.2 ns | 0.081 ns into u_ring[3]'s A_BIST_MEN, behind the ECO's delay cell (miss); 0.989 ns out of the macros | `make check-macro-slack`, full run |
| RTL coverage | 90% lines and branches | 98.5% lines, 97.1% branches | signoff coverage, full run |
| mutants caught | signoff's bar | 26 of 30 (86.7%) | signoff mutants, full run |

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
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco-first`, `eco`, `final`, `gds` | the flow stages; each saves its database under `build/flow/`, and each is redone when the content of its inputs changes |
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

- Not signed off. The whole run of the third pass (`runs/full_signoff.rst`)
  passes 20 checks, DRC, LVS, power and IR among them; slack, clocks,
  electrical, gatesim, size and record are open.
- Timing: the flow of f3d9f19 passes sign-off's slack and clock checks
  (setup +0.085 ns, hold +0.157 ns, `runs/eco_reroute.rst`). Its ECO
  stage's second round routes every signal net again, clock nets
  included, because incremental routes of its changes stopped on pins
  without access (DRT-1231, `runs/eco_hold.rst`), a cause not found. Its
  hold margin of 0.18 ns put in 6,946 delay cells and took 30,884 decap
  cells out for room; the reroute moved hold by only 0.001 ns, so a
  smaller margin would likely serve, which has not been tried.
- Electrical: u_fft's src_index[7] flop drives 306.7 fF against 300 fF.
  Fanout and slew are met.
- Gatesim: the workload on the final netlist needs over 20 minutes; the
  patience is now 10 (100 minutes), not yet run.
- Macro input slack: 0.081 and 0.152 ns into two ring macros' A_BIST_MEN
  against 0.2 ns, on the same BIST port-B net as the setup miss. The
  check's read of sign-off's SPEF used to leave 3,278 drivers without
  parasitics (names with an escaped slash), which hid this; it now reads a
  copy in the database's spelling and fails on any routed net left out.
- Size: 68,590 cells against the ceiling of 64,000.
- Bench time: 9 runs took 166 s against 40 s in the full run (old bench,
  loaded machine), and 119 s with the new bench of this commit in a run of
  lock, design, bench and mutants beside it. The bench itself is now about
  5% of the time; the RTL's shift rings and gated
  clocks set the rest (doc/verification.rst). Mutants: 26 of 30 caught by
  the design's own bench, with both the old and the new bench.
- Symbol timing moves on a single result, the FIFO flush steps its read
  pointer over up to eight cycles, five or six lanes are not buildable with
  the listed memories, and the survivor SRAM is fed by stacked vias.
- The hand-off views hold the BIST SDC as a file that sources the func
  SDC by its project path.
