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

The design is **not signed off**. The routed, filled GDS of the flow of
f3d9f19 (RTL b6ea327, rebuilt from an empty build folder, both rounds of
its ECO stage routed) has been through a whole `signoff run` in every mode
and at every corner, and through the project's own checks
(`runs/eco_reroute.rst`). Timing (setup +0.085 ns, hold +0.157 ns), clocks,
the bench on both netlists, DRC (main and density rules), LVS, routing,
antenna, power and IR pass there, as do the own checks. Two items miss:
the cell count and one pin over its capacitance limit. They are listed
in `signoff/pending` and below. The chip is one flat level, so its flat
timing is the level's own timing. The RTL was frozen at 9be943c
(`runs/rtl_freeze.rst`); b6ea327 is the one change since, for the stale
channel estimates that the gate-level workload found.

Since that run, synthesis keeps Kogge-Stone carry trees only for adders
of 33 bits and more, with Brent-Kung below and Booth multipliers (665e3cb,
`runs/synthesis_size.rst`). The same RTL now gives 63,811 logic cells,
under the ceiling, and sign-off's size check passes on that netlist. The
ECO stage's second round now sizes up drivers over their capacitance limit
by the extracted load, repairs hold to 0.1 ns, and puts delay cells on
the short paths that its hold repair leaves (989d39a, 082430b). The
physical pass of this netlist with these scripts has been routed, and
its ECO stage has reached the second round's route (`runs/adder_pass.rst`);
it has not been through
`signoff run` yet, so the figures below are still those of f3d9f19
except where a row names another commit.

## Targets and results

Rows marked full run are from the whole sign-off run of the flow of
f3d9f19 (RTL b6ea327, `runs/eco_reroute.rst`); the others are from the
second routed pass (RTL 9be943c, flow d3bede7, `runs/second_pass.rst`) or
the bench of ab03a84. SRAM timing rests on the kit's Liberty, so figures
near the macros are estimates of that kind.

| target | required | measured | from |
|---|---|---|---|
| stations (NUM_LANES) | 2 to 6, four planned | 4 | design |
| cells | about 32,000 (estimate), at most 64,000 | 63,811 cells, buffers and ties aside (68,590 in the routed database of f3d9f19) | `signoff run --only size` on the synthesis of 665e3cb |
| SYMBOL_CYCLES, one station symbol through the shared path | under 8,000 | 2,698 | bench `test=workload` |
| ADC samples lost at full rate | 0 | 0 | bench `test=workload` |
| BIST of all nine macros | under 12,000 cycles, pass | 10,264, pass on the RTL | bench `test=bist`, `test=workload` |
| BIST on the final netlist | pass | pass on the synthesised and the final netlist | signoff gatesim, full run |
| bench on the netlists (gatesim) | pass | 18 of 18 on the synthesised and the final netlist | signoff gatesim, full run |
| cold start to first good frame | within 10 symbol periods (216,000 ADC samples) | 124,947 to 177,161 samples | bench `test=workload` |
| starting utilisation | 53% | 53.0% | floorplan check |
| scan chain lengths | within 10% | 3,296 to 3,297 flops | floorplan and scan shift checks, full run |
| scan shift through every chain | pass | pass on the routed netlist, 13,187 flops | `make check-scan-shift`, full run |
| keep-out: no cell, no signal wire | none | none | `make check-keepout`, full run |
| setup, every mode, slow corner | met | +0.085 ns | signoff slack, full run |
| hold, every mode, slow and fast | met | +0.157 ns | signoff slack, full run |
| slew, capacitance, fanout | within limits | fanout and slew met; one pin over 300 fF (u_fft src_index[7] flop, 306.7 fF) | signoff electrical, full run |
| clock tree: pin slew 150 ps (typical), port registers near the mean | met | met in every mode | signoff clocks, full run |
| constraints: sdc, constrained, exceptions | pass | pass in every mode | signoff, full run |
| macros: placement, grid, views agree | pass | pass | signoff macros, grid, full run |
| routing, antenna | clean | pass: no router marker, open, short or wire outside the die, 3.91 m of wire; every net passes the antenna rule | signoff routing, antenna, full run |
| crossings, equivalence, netlist against RTL | pass | pass (4 of 13,219 registers' next states against the RTL rest on 64 random runs of 20,000 cycles) | signoff crossings, equiv, rtl, full run |
| DRC, with density | clean | pass: the kit's main and density rules (extra rules not run, as at a release) | signoff drc, full run |
| LVS | clean | pass | signoff lvs, full run |
| power | reported | 149 mW, typical corner, the workload's first 34 ms | signoff power, full run |
| static IR drop | 3% per rail | 0.99% VDD, 1.10% VSS | signoff ir, full run |
| DC currents within EM limits | pass | pass; worst VDD Metal1 at 0.949 of its limit | `make check-em`, full run |
| macro I/O setup slack with BIST | 0.2 ns | 0.939 ns into u_ring[3]'s B_MEN; 0.990 ns out of the macros | `make check-macro-slack`, full run |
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

- Not signed off. The whole run of f3d9f19 (`runs/eco_reroute.rst`)
  passes 26 checks; size and electrical are open. Its gatesim failed only
  on the pending row left from the earlier run (all 18 runs pass), and
  that row is gone.
- Physical pass of the synthesis of 665e3cb with the ECO scripts of
  082430b (`runs/adder_pass.rst`): detailed routing ended with 0
  violations and 3.73 m of wire. The ECO stage's first round read setup
  +0.067 ns and fast hold +0.052 ns after its route, and the second
  round reached +0.125 and +0.102 ns with 12 changed cells before its
  whole route. That route, finish, fill and a whole `signoff run` are
  still to come. Until then nothing of that netlist past placement has
  been judged by sign-off.
- Timing: setup +0.085 ns and hold +0.157 ns in every mode (f3d9f19).
  The ECO stage's second round routes every signal net again, clock nets
  included, because incremental routes of its changes stopped on pins
  without access (DRT-1231, `runs/eco_hold.rst`), a cause not found. Its
  hold margin of 0.18 ns put in 6,946 delay cells and took 30,884 decap
  cells out for room. With 0.1 ns the same round changed 21 cells and
  routed clean, but that run stopped before writing its database
  (`runs/adder_pass.rst`), so 0.1 ns has no sign-off figure yet.
- Electrical: in f3d9f19, u_fft's src_index[7] flop drives 306.7 fF
  against 300 fF. The ECO's second round now takes that flop to
  sg13g2_sdfrbpq_2, which no sign-off run has judged yet. Fanout and slew
  are met.
- Size: met by the synthesis of 665e3cb (63,811 cells), whose routed
  database is still in its ECO stage.
- Not run on this GDS: the kit's extra DRC rules, and a stricter copy of
  the kit's antenna deck that counts no driver joined only by a higher
  metal. Sign-off's antenna check passes every net.
- Bench time: the bench took 153 s against 40 s in the whole run of
  f3d9f19 (166 s in the third pass's, 119 s in a run of lock, design,
  bench and mutants). The bench itself is now about
  5% of the time; the RTL's shift rings and gated
  clocks set the rest (doc/verification.rst). Mutants: 26 of 30 caught by
  the design's own bench, with both the old and the new bench.
- Symbol timing moves on a single result, the FIFO flush steps its read
  pointer over up to eight cycles, five or six lanes are not buildable with
  the listed memories, and the survivor SRAM is fed by stacked vias.
- The hand-off views hold the BIST SDC as a file that sources the func
  SDC by its project path.
