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

## Status

The chip is not signed off at its present RTL. The last layout that
finished sign-off is the flow of 2bc32d7, for the RTL before the repairs of
runs/repairs.rst, whose clean rebuild ending at 0349745 gave **SIGNOFF
PASS** at the release bars (`runs/extra_rules.rst`). The present RTL,
unchanged since 127bb3f, is laid out by the same flow (`runs/repaired_layout.rst`),
and the flow rebuilt that layout from an empty build folder at bb21881
and again at 5f38b97, with the same figures at every ECO stage
(`runs/rtl_check.rst`).

The whole sign-off run of that layout at 7233047 ended with **SIGNOFF
FAIL** on the rtl check and on three record figures, since recorded again.
Run alone on the rebuilt layout, the rtl check passes on the final
database and on every stage's database before it, so the netlist matches
the RTL (`runs/rtl_check.rst`). The whole sign-off run of the rebuilt
layout at 5f38b97 was stopped before its rtl check ended. Every other check
of the 7233047 run passed but two that
stand in `signoff/pending`: the electrical check at spi_miso's three-state
pad and the mutant check (25 of 30). SRAM timing rests on the kit's
Liberty, so figures near the macros are estimates of that kind.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| stations (NUM_LANES) | 2 to 6, four planned | 4 | design |
| cells | about 32,000 (estimate) | 63,486 logic cells (68,211 with buffers and ties) | signoff size on the layout of 127bb3f |
| SYMBOL_CYCLES, one symbol through the shared path | under 8,000 | 2,698 | bench `test=workload` at 7233047 |
| ADC samples lost at full rate | 0 | 0 | bench `test=workload` at 7233047 |
| BIST of all nine macros | under 12,000 cycles, pass | 10,264 cycles, pass on the RTL and, from all four starts, on the synthesised and the final netlist of 127bb3f's layout | bench `test=bist`, signoff gatesim at 7233047 |
| cold start to first good frame, from the lane's start (its FREQ_LO or LANE_CTRL write, or the end of a hold) | within 10 symbol periods | 124,341 to 177,535 ADC samples of 216,000 in the workload, the four drift runs and `starts` | bench `test=workload`, `drift`, `starts` at fb25c1c |
| starting utilisation | 53% | 52.99% | floorplan check in CI |
| die area, fixed at RTL freeze | at most 8,323,225 um2 | 8,323,225 um2 (2,885 um square) | signoff goals (run at 9574d49) |
| scan chain lengths | within 10% | 3,319 to 3,320 flops | `make check-scan-shift` on the layout of 127bb3f |
| scan shift through every chain | pass | pass, 13,279 flops | `make check-scan-shift` on the layout of 127bb3f |
| keep-out: no cell, no signal wire | none | none | `make check-keepout` on the layout of 127bb3f |
| setup, every mode, slow corner | met | +0.041 ns | signoff slack at 7233047, layout of 127bb3f |
| hold, every mode, slow and fast | met | +0.092 ns (fast corner), +0.308 ns (slow) | signoff slack at 7233047, layout of 127bb3f |
| slew, capacitance, fanout | within limits | **spi_miso's three-state pad at 10.25 pF against its tables' 10 pF** (missed, `signoff/pending`), the rest met | signoff electrical at 7233047, layout of 127bb3f |
| macro I/O setup slack with BIST | 0.2 ns | 0.668 ns in, 1.129 ns out (estimate) | `make check-macro-slack` on the layout of 127bb3f |
| antenna at the SRAM pins, their own wiring counted | at most 200 | 187.47 (estimate from the SRAM LEF) | `make check-macro-antenna` on the layout of 127bb3f |
| routing, antenna | clean | clean | signoff routing, antenna at 7233047, layout of 127bb3f |
| DRC with density, LVS | clean | clean, the kit's extra rules too | signoff drc, lvs at 7233047, layout of 127bb3f |
| static IR drop | 3% per rail | 0.90% VDD, 1.07% VSS | signoff ir at 7233047, layout of 127bb3f |
| DC currents within EM limits | pass | worst 0.852 of the limit (VDD Metal1) | `make check-em` on the layout of 127bb3f |
| power, typical corner, workload | reported | 143 mW | signoff power at 7233047, layout of 127bb3f |
| RTL coverage | 90% lines and branches | 98.7% lines, 97.3% branches at fb25c1c; pass at 7233047 | signoff coverage |
| mutants caught | 26 of 30, 14 of 20 in control logic | **25 of 30** (missed, `signoff/pending`), 14 of 20 | signoff mutants at 7233047 |


## Building

The project needs the installed tools: the sign-off command `signoff` (only
its SIGNOFF PASS counts as signed off), Yosys with read_slang, Verilator,
Icarus Verilog, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`,
KLayout, Python 3 with numpy, and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutant and coverage checks, the four-state reset check, the flow through placement, `signoff run --early` and the floorplan check |
| `make synth` ... `make gds` | the flow stages (`synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco-first`, `eco`, `final`, `gds`); each saves its database under `build/flow/` and is redone when the content of its inputs changes |
| `make handoff` | the hand-off views in `build/out/` (doc/integration.rst) |
| `make signoff` | the chip from RTL to hand-off views, `signoff run` whole, then the own checks; eight to ten hours on this machine |
| `make checks`, `make check-scan-shift` | the own checks of the routed chip |
| `make cases` | rewrites `tests/cases/` from the model |

`make ci` took 1,119 to 1,445 s on this 15-core machine with the nine
earlier runs and the mutant check, against the 20 minutes that CI aims at
(`runs/ci_time.rst`). With the twelve runs all passing, the mutant check
took 5,406 s at fb25c1c with 14 cores and the machine to itself (8,361 s
at 127bb3f and 7,202 s at 13a7fed with 4 cores beside a layout run), and CI
took 6,592 s on fb25c1c, where it failed on the four-state check's
elaboration (mended in the next commit). `build/` may be a link to a cache
folder.

## Layout

| path | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `eam_chip` is the top with its pads, `eam_core` the core |
| `tb/` | the self-checking testbench, the four-state reset bench and the scan shift bench |
| `model/` | the reference model and the generator of `tests/cases/` |
| `flow/` | ORFS settings, SDC by mode, floorplan, grid, scan, placement and ECO scripts |
| `checks/` | the own checks: floorplan and scan targets, four-state reset, scan shift, keep-out, macro path slack, DC currents, SRAM pin antennas |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, verification, floorplan, integration notes, design review, release notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Closed and open

Closed at 0349745, for the RTL before the repairs: every sign-off check at
the release bars and every own check. Closed on the layout of the present
RTL: every own check of the routed chip (at 7233047), and sign-off's rtl
check run alone on the rebuilt layout (bb21881, `runs/rtl_check.rst`).

Open, with figures and causes in doc/release_notes.rst and
`signoff/pending`:

- The whole sign-off run of the present layout. The run at 7233047 failed
  on the rtl check, which passes when run alone on the same layout rebuilt,
  and the run at 5f38b97 was stopped before that check ended.
  The stricter copy of the kit's antenna deck marks one buffer input at
  200.59 against 200, which the sign-off command's own antenna check
  passes.
- The mutant check catches 25 of 30 mutants over the whole RTL against 26
  (14 of 20 in control logic, which passes). The five survivors change no
  output, or only a lane's carrier phase, or the equalizer's interpolation
  on channels that no case varies (`signoff/pending`,
  doc/verification.rst).
- spi_miso's three-state pad carries the board's 10 pF and its own 0.25 pF
  at its pad pin, 10.25 pF against its delay tables' range of 10 pF. Every
  three-state and bidirectional pad of the kit is characterised only up to
  10 pF, so sign-off's electrical check fails on that pin in every mode and
  corner (`signoff/pending`).
- A short stop of adc_dclk that turns a lane's carrier by more than 45
  degrees is taken back through the loop's frequency, up to half a turn,
  because the loop keeps the quarter turn of its first tracked service
  (doc/release_notes.rst).
- The flow and sign-off read the flow platform's standard-cell Liberty
  (revision 0.1.3). With the kit's newer copy (0.1.4) in a copy of the
  configuration, sign-off's slack check misses setup at the slow corner by
  0.080 ns on three endpoints in func and bist (layout of 2bc32d7).
- The twelve bench runs take 435 s together (7233047), all passing,
  against the 40 s that sign-off advises. This slows the mutant check,
  which sets CI's time.
- The ECO stage's second round routes every signal net again, because
  incremental routes stopped on DRT-1231 for a cause not found.
- Sign-off's antenna check reads only a macro pin's gate area, so the
  project's SRAM pin check stands beside it.
- The chip has twice the planned 32,000 cells, mostly the lanes' filter
  delay lines.
- The mutant check builds its control-logic pool in one of two orders
  from run to run. Two tests that catch earlier survivors sit on narrow
  timing margins.
- Symbol timing moves on a single result, the FIFO flush steps its read
  pointer over up to eight cycles, five or six lanes are not buildable with
  the listed memories (doc/specification.rst), and the survivor SRAM's
  supply is reached by stacked vias (doc/floorplan.rst).
