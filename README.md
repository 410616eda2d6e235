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
gate-level workload found. The flow of 972420d, rebuilt from an empty build
folder, reaches the first round of its ECO stage (sign-off's timing there:
setup -0.031 ns, fast hold -0.054 ns, one endpoint each); its second round
does not route yet (`runs/eco_hold.rst`).

## Targets and results

Rows marked full run are from the whole sign-off run of the third pass
(RTL b6ea327, flow 98b422b with the ECO stage of 1ef8d6e,
`runs/full_signoff.rst`); the others are from the second routed pass (RTL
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
| setup, every mode, slow corner | met | -2.122 ns on the 4 ring collar fail flops (func, bist), behind a delay cell that the ECO took for a buffer; scan met | signoff slack, full run |
| hold, every mode, slow and fast | met | -0.067 ns at the fast corner on 3 flop inputs (u_estimates rd_data[6] scan input, u_fft_bank[0] collar check_read), in every mode; the worst behind a clock buffer of the ECO | signoff slack, full run |
| slew, capacitance, fanout | within limits | fanout met; 2 pins over 300 fF (392 and 307 fF), one macro address pin at 0.602 ns against 0.595 | signoff electrical, full run |
| clock tree: pin slew 150 ps (typical), port registers near the mean | met | one clock pin (irq flop) at 176 ps; port registers within their limit in every mode | signoff clocks, full run |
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
- Setup: -2.122 ns on the four ring collar fail flops in the whole run.
  The ECO stage of 1ef8d6e left buf_1 and buf_2 out of its repairs, and
  repair_design then split the BIST port-B net with a delay cell
  (sg13g2_dlygate4sd3_1, 2.4 ns into 0.39 pF). The stage now leaves delay
  cells out until hold and sizes each new buffer for its estimated load.
- ECO second round: the stage now repairs in two rounds, the second on the
  first round's routed parasitics (`runs/eco_hold.rst`, flow of 972420d,
  rebuilt from an empty build folder). The second round's repairs
  read setup +0.052 ns and fast hold +0.100 ns before routing, but its
  route stops on three pins without access (DRT-1231), each within 33 um
  of one of the round's new or resized cells, so it has no routed result yet. As committed it then
  routes every net again, which has not been tried. Sign-off's
  timing of the first round's database, finished by hand, reads setup
  -0.031 ns and fast hold -0.054 ns, each on one endpoint, and two clock
  pins at up to 178 ps.
- Hold: -0.067 ns at the fast corner on 3 flop inputs in the whole run,
  the worst behind one of the ECO's clock slew buffers. The ECO's
  extraction scaled resistance as well as capacitance and read that path
  0.05 ns better than sign-off; it now leaves resistance nominal, as
  sign-off does.
- Electrical: 2 pins over 300 fF (one is the ECO's delay cell) and one
  macro address pin 7 ps over its slew limit. Fanout is met.
- Clocks: one clock pin at 176 ps at the typical corner (the irq flop).
- Gatesim: the workload on the final netlist needs over 20 minutes; the
  patience is now 10 (100 minutes), not yet run.
- Record: runs/signoff.csv waits for a whole run with `--record`.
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
