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

The routed chip (`make picture`): SRAMs in dark purple, the cells of the
lanes in blue, the sync in orange, the demodulator in red, the decoder in
green, the host interface and ADC input in teal, memory wrappers and BIST
in light purple, the pad ring in grey and the keep-out outlined in red.

The design is **signed off**. The routed database of the flow of 2bc32d7
(RTL b6ea327; synthesis with Kogge-Stone carry trees only from 33 bits,
63,811 logic cells; both ECO rounds, the antenna stage and the post stage
routed), in the GDS filled by the metal fill of 42b374b, gives **SIGNOFF
PASS** in a whole `signoff run` in every mode and at every corner
(`runs/extra_rules.rst`; the run of the same database with the earlier fill
in `runs/post_pass.rst`): timing, electrical and clock limits, the bench on
both netlists, DRC (main and density rules), LVS, routing, antenna, power,
IR, crossings, equivalence, coverage and the mutants. The project's own
checks pass on the same database: keep-out, macro slack, DC currents,
antenna ratios at the SRAM pins with the SRAMs' own wiring counted, scan
shift through every chain and the four-state reset check. On the GDS of
2bc32d7 the kit's extra DRC rules found six fill squares too close at an
edge of the fill's windows, which the fill of 42b374b removes (all six
extra decks find nothing on the refilled GDS), and the stricter antenna
deck found nothing. A clean rebuild, `make signoff SIGNOFF_ARGS=--release`
from an empty build folder (ending at 0349745), made the same databases
byte for byte (the global route's aside, `runs/extra_rules.rst`) and the
same filled layout, gave **SIGNOFF PASS** at the release bars, and passed
every own check. The bench still runs longer than the 40 s that sign-off
advises (see the open items). Since then the bench has two more checks
(3083327), which have run on the RTL and in the mutant check, and by hand
on both netlists from one random start, but not yet in sign-off's gatesim;
the release run of 1.0 will run them there. The chip is one flat level, so its flat timing is the level's
own timing. The RTL was frozen at 9be943c (`runs/rtl_freeze.rst`); b6ea327
is the one change since, for the stale channel estimates that the
gate-level workload found.

## Targets and results

Rows marked full run are from the whole sign-off run of the flow of
2bc32d7 with the fill of 42b374b (RTL b6ea327, synthesis of 665e3cb,
`runs/extra_rules.rst`), and
the starting utilisation from the floorplan check of the same flow's
placement. SRAM timing rests on the kit's Liberty, so figures near the
macros are estimates of that kind.

| target | required | measured | from |
|---|---|---|---|
| stations (NUM_LANES) | 2 to 6, four planned | 4 | design |
| cells | about 32,000 (estimate), at most 64,000 | 63,811 cells, buffers and ties aside (sign-off's synth_cells 68,647) | `signoff run --only size` on the synthesis of 665e3cb; size items pass, full run |
| SYMBOL_CYCLES, one station symbol through the shared path | under 8,000 | 2,698 | bench `test=workload`, full run |
| ADC samples lost at full rate | 0 | 0 | bench `test=workload`, full run |
| BIST of all nine macros | under 12,000 cycles, pass | 10,264, pass on the RTL | bench `test=bist`, `test=workload`, full run |
| BIST on the final netlist | pass | pass on the synthesised and the final netlist | signoff gatesim, full run |
| bench on the netlists (gatesim) | pass | 18 of 18 on the synthesised and the final netlist | signoff gatesim, full run |
| cold start to first good frame | within 10 symbol periods (216,000 ADC samples) | 124,991 to 177,204 samples | bench `test=workload`, full run |
| starting utilisation | 53% | 52.99% | floorplan check |
| die area, the outline fixed at RTL freeze | at most 8,323,225 um2 (2,885 um square) | 8,323,225 um2 | signoff goals, on the database of 2bc32d7 (run of lock, bench, placement and goals at 9574d49) |
| scan chain lengths | within 10% | 3,296 to 3,297 flops | floorplan and scan shift checks, full run |
| scan shift through every chain | pass | pass on the routed netlist, 13,187 flops | `make check-scan-shift`, full run |
| keep-out: no cell, no signal wire | none | none | `make check-keepout`, full run |
| setup, every mode, slow corner | met | +0.047 ns | signoff slack, full run |
| hold, every mode, slow and fast | met | +0.076 ns | signoff slack, full run |
| slew, capacitance, fanout | within limits | met in every mode and corner (the output pads' board-facing pins are held to their delay tables) | signoff electrical, full run |
| clock tree: pin slew 150 ps (typical), port registers near the mean | met | met in every mode; worst clock slew 119.6 ps | signoff clocks, full run |
| constraints: sdc, constrained, exceptions | pass | pass in every mode | signoff, full run |
| macros: placement, grid, views agree | pass | pass | signoff macros, grid, full run |
| routing, antenna | clean | pass: no router marker, open, short or wire outside the die, 3.74 m of wire; every net passes sign-off's antenna rule | signoff routing, antenna, full run |
| antenna at the SRAM pins, the macros' own wiring counted | within the limit | met; worst 187.75 against 200 (u_fft_bank[1] A_DIN[8], Metal3), with 19 diodes at the SRAM pins | `make check-macro-antenna`, full run |
| crossings, equivalence, netlist against RTL | pass | pass (193 of 41,904 compare points against the RTL rest on 20,000 random cycles) | signoff crossings, equiv, rtl, full run |
| DRC, with density | clean | pass: the kit's main and density rules, and its extra rules run apart on the same GDS (on the GDS of 2bc32d7 they had found six fill squares 0.30 um apart, 0.42 um required) | signoff drc, full run; `signoff run --only drc` with the extra rules, `runs/extra_rules.rst` |
| LVS | clean | pass | signoff lvs, full run |
| power | reported | 142 mW, typical corner, the workload's first 34 ms | signoff power, full run |
| static IR drop | 3% per rail | 0.87% VDD, 1.06% VSS | signoff ir, full run |
| DC currents within EM limits | pass | pass; worst VDD Metal1 at 0.915 of its limit | `make check-em`, full run |
| macro I/O setup slack with BIST | 0.2 ns | 1.333 ns into u_ring[3]'s B_MEN; 1.170 ns out of the macros | `make check-macro-slack`, full run |
| RTL coverage | 90% lines and branches | 98.5% lines, 97.1% branches | signoff coverage, full run |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 27 of 30 (90%); control logic 15 of 20 in one order of the check's pool, 16 of 20 in the other | `signoff run --only mutants` at 3083327 (15 of 20), CI at 46232a0 (16 of 20), `runs/mutant_draws.rst` |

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
| `make handoff` | the hand-off views in `build/out/`: filled GDS with seal ring, LEF, Liberty at three corners, netlist, SPEF, the SDC of each mode, the lead map and the scan chain order |
| `make checks`, `make check-scan-shift` | the project's own checks of the routed chip: keep-out, macro path slack, DC currents, antenna ratios at the SRAM pins, scan shift |
| `make bench` | the bench on the RTL through `signoff` |
| `make signoff` | the whole chip from RTL to hand-off views, `signoff run` whole, then the own checks; takes several hours |

On this 15-core machine `make ci` (through `.ci/run`) took 1,119 s at
46232a0, in the order of the mutant check's pool that catches its last
replacement at once. In the other order it would take about 1,400 s, an
estimate (`runs/ci_time.rst`), against the 20 minutes that CI aims at.

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.

## Layout

| path | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `eam_chip` is the top with its pads, `eam_core` the core |
| `tb/` | the self-checking testbench, the four-state reset bench and the scan shift bench |
| `model/` | the reference model and the generator of `tests/cases/` |
| `flow/` | ORFS settings, SDC by mode, the project's floorplan, grid, scan and placement scripts |
| `checks/` | the project's own checks: floorplan and scan targets, four-state reset, scan shift, keep-out, macro path slack, DC currents and the SRAM pin antennas |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, verification, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

`signoff/pending` lists every check that misses, with its figure. It is
empty: no sign-off check misses. The items below are known weaknesses, and
targets that no check holds.

- Antenna at the SRAM pins: sign-off's antenna check and the flow's
  `check_antennas` read only a macro pin's gate area, and pass nets whose
  ratio, with the SRAM's own wiring that its LEF gives, was up to 264.65
  against 200 (13 pins on the database of 226d648). The project's check
  (`make check-macro-antenna`) counts that wiring, and the post stage of
  2bc32d7 puts a diode at each pin within 5% of the limit. The stricter
  copy of the kit's antenna deck marked 11 of those 13 pins' gates on the
  GDS of 226d648, within 0.35 of the check's sums, and no standard cell.
  On the GDS of 2bc32d7, with the diodes, it marks nothing (1 h 25 min
  unfilled).
- Timing: setup +0.047 ns and hold +0.076 ns in every mode (2bc32d7). The
  ECO stage's second round routes every signal net again, clock nets
  included, because incremental routes of its changes stopped on pins
  without access (DRT-1231, `runs/eco_hold.rst`), a cause not found.
- Antenna: after the second round's route, one net at a time stayed over
  the antenna limit (203 to 226 against 200) on the collars' read and
  write enables; the antenna stage of 0fc458f took three rounds of diodes
  and incremental routes (about 50 minutes) to leave none.
- Release 1.0 is not made yet. Its clean run from an empty build folder
  has reached the ECO stage, with a detailed route equal to 2bc32d7's byte
  for byte; sign-off follows at the release commit. doc/release_notes.rst
  is a draft until then.
- Mutants: the mutant check builds its pool in one of two orders from
  run to run, with no change of input, although its help says that the
  draw follows each expression's own text. The two orders differ in one
  control-logic mutant (`runs/mutant_draws.rst`). Eight survivors change
  no output of the chip, by the steps in doc/verification.rst, and no test
  can catch them. So the whole-RTL score is 27 of 30, one clear of the bar,
  and control logic 15 of 20 in one order (one clear) and 16 of 20 in the
  other. The two checks added for survivors 7 and 108 rest on narrow
  margins, a BIST cut point in `retune_cancel` and one restart cycle in the
  workload, and a change to either run's timing can lose them.
- CI time: 1,119 s at 46232a0, but about 1,400 s (an estimate) when the
  mutant check draws the pool order in which a replacement that changes no
  output must run every run after the mutant it replaces
  (`runs/ci_time.rst`).
- Bench time: the nine main runs take 98 s in the whole run of 2bc32d7
  and 89 s in 226d648's, and longer beside other work (132 s beside a CI
  run at 9574d49, 147 s in the release run), against the 40 s that the
  sign-off command advises in a note. The bench itself is about 5% of the
  time; the RTL's shift rings and gated clocks set the rest. At about
  190,000 core cycles a second, 40 s holds eleven symbol periods, while the
  workload's own checks (four cold starts, a retune to its first frame, the
  loop check after 12 symbols of tracking) need 14.5. The retune, the loop
  check and `retune_cancel` stay in the main runs so that both netlists
  see them, and the RTL is not changed after sign-off for simulation speed
  (doc/verification.rst). The cost is the mutant check's time in CI.
- Symbol timing moves on a single result, the FIFO flush steps its read
  pointer over up to eight cycles, five or six lanes are not buildable with
  the listed memories, and the survivor SRAM is fed by stacked vias.
