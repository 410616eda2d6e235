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

Figures are from commit FIGCOMMIT unless a row says otherwise. Figures that
rest on placement use estimated parasitics, not extraction.

| target | required | measured | from |
|---|---|---|---|
| stations (NUM_LANES) | 2 to 6, four planned | 4 | design |
| cells | about 32,000 (estimate) | CELLS | ORFS synthesis, runs/ |
| SYMBOL_CYCLES, one station symbol through the shared path | under 8,000 | 2,698 | bench `test=workload` |
| ADC samples lost at full rate | 0 | 0 | bench `test=workload` |
| BIST of all nine macros | under 12,000 cycles, pass | 10,264, pass (RTL) | bench `test=bist` |
| cold start to first good frame | within 10 symbol periods (216,000 ADC samples) | 124,947 to 177,161 samples | bench `test=workload` |
| retune to first good frame | within 10 symbol periods | 160,896 samples | bench `test=workload` |
| starting utilisation | 53% | UTIL | floorplan check |
| scan chain lengths | within 10% | CHAINS | floorplan check |
| placed setup WNS, slow corner, scan flops, OCV, uncertainty | no worse than -0.42 ns | WNS | runs/ |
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

OPENITEMS
