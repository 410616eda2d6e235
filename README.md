# Nowcast-EAM

Nowcast-EAM is an AM IBOC emergency-alert monitor on IHP SG13G2. One external
14-bit ADC samples the AM band at 3.72 MS/s. Four station lanes bring four
hybrid AM IBOC stations to baseband, and a shared back end (sync, 256-point
FFT, equalizer, soft demapper, deinterleaver, 64-state Viterbi decoder and SIS
CRC) decodes each station's information service and raises a flag pin and an
interrupt when it carries an alert. A host sets the chip up over SPI. The core
runs at 119.07 MHz (8.398 ns), with nine SRAM macros, memory BIST and four scan
chains, in a QFN-64 pad ring.

![placed layout](runs/placed.png)

The design is **not signed off**. This revision is the first trial netlist of
the full chip, placed on its floorplan. Routing, the clock tree and the full
sign-off run come next.

## Targets and results

Figures are from commit 0db675f unless a row says otherwise. Figures that
rest on placement use estimated parasitics, not extraction.

| target | required | measured | from |
|---|---|---|---|
| stations (NUM_LANES) | 2 to 6, four planned | 4 | design |
| cells | about 32,000 (estimate) | 72,900 logic cells, 13,153 flops | ORFS synthesis, runs/placement.rst |
| SYMBOL_CYCLES, one station symbol through the shared path | under 8,000 | 2,698 | bench `test=workload` |
| ADC samples lost at full rate | 0 | 0 | bench `test=workload` |
| BIST of all nine macros | under 12,000 cycles, pass | 10,264, pass (RTL; netlist not run) | bench `test=bist` |
| cold start to first good frame | within 10 symbol periods (216,000 ADC samples) | 124,947 to 177,161 samples | bench `test=workload` |
| retune to first good frame | within 10 symbol periods | 160,896 samples | bench `test=workload` |
| starting utilisation | 53% | 53.0% | floorplan check |
| scan chain lengths | within 10% | 3,288 to 3,289 flops (one flop apart) | floorplan check |
| placed setup WNS, slow corner, scan flops, OCV, uncertainty | no worse than -0.42 ns | -3.63 ns placed, +0.01 ns after post-placement setup repair (func mode) | runs/placement.rst |
| setup and hold, every mode, slow and fast | met | not run yet | |
| static IR drop | 3% per rail | not run yet | |
| macro I/O setup slack with BIST | 0.2 ns | not run yet | |
| at-speed BIST on the netlist | pass | not run yet | |

## Building

The project needs the installed tools: the sign-off command `signoff` (which
judges the design; only its SIGNOFF PASS counts as signed off), Yosys with
read_slang, Verilator, Icarus Verilog, OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, KLayout, Python 3 with numpy, and the IHP SG13G2 kit in
`$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: the sign-off tool's lock, design, bench and mutant checks, the four-state reset check, the flow through detailed placement, `signoff run --early` on the placed database, and the floorplan check |
| `make cases` | rewrites `tests/cases/` from the model (byte-identical) |
| `make synth`, `make floorplan`, `make place` | the flow stages; each saves its database under `build/flow/` |
| `make bench` | the bench on the RTL through `signoff` |
| `make signoff` | the full sign-off run (it fails until the layout is routed) |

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

Every item not yet met stands in `signoff/pending` with its figure. The main
ones are below.

- Not signed off. The layout stops at detailed placement: the clock tree,
  routing, GDS with seal ring and fill, the hand-off views and the full
  `signoff run` come next, and `signoff/pending` lists every check that
  waits for them.
- Size. Synthesis gives about 72,900 logic cells, against the requirement's
  estimate of 32,000 and the plan's 8,000 flops. The lanes hold the filter
  state they need (about 2,000 flops each) and the sync, FFT and equalizer
  are larger than planned. NUM_LANES stays at 4: the product monitors four
  stations, the nine SRAMs serve four lanes, and two lanes would still give
  about 40,000 cells (runs/lane_size.rst). The core is 2,135 um rather than
  the plan's 1,900 um.
- Placed timing meets the 5% target only after a post-placement setup
  repair (`make place-repaired`); the flow's clock tree stage does not yet
  repair setup (runs/placement.rst).
- Mutants: 24 of 30 drawn mutants are caught, against the bar of 26.
- The bench's eight runs take about 70 to 80 s, over the 40 s budget; the
  workload alone, which decodes a cold start of four stations and a retune,
  takes 50 to 70 s.
- The ADC drift case of the review (adc_dclk 300 ppm fast and slow) has no
  run yet (`+adc_ppm` exists in the bench); a 300 ppm ADC clock also moves
  the carriers by up to about 500 Hz, beyond the carrier loop's range.
- Symbol timing moves on a single result; the sync's own slip scenario sees
  one false one-sample move. Two-vote tracking lost the retuned station and
  is not built.
- The FIFO flush steps the read pointer to the synchronised write pointer
  over up to eight cycles instead of copying it, so that the write side
  never sees several Gray bits change at once.
- Five or six lanes are not buildable as specified: the memory list has no
  1024x64 macro, and BIST would take about 20,500 cycles.
- Under the flow's SDC, three scan shift hops through lockup latches miss by
  0.57 ns at the functional period; scan mode times them at 40 ns.
