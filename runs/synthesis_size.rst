Logic cells and the adder map
=============================

Synthesis of the frozen RTL (b6ea327) gave 68,590 logic cells against the
specification's ceiling of 64,000. Flops are 13,187 of them, and the
hierarchical netlist also held 7,355 inverters and many AOI and OAI cells in
the adders' carry trees. ORFS maps every carry lookahead (Yosys's ``$lcu``)
to a Kogge-Stone tree unless ``SYNTH_OPERATIONS_ARGS`` is set, and the lanes,
sync and demodulator are mostly adders, so we tried the adder map first,
then Booth multipliers, then optimisation across the hierarchy. Each row
below is ORFS synthesis of the same RTL in a build folder of its own, with
logic cells counted as ``signoff``'s size check counts them (buffers, ties,
pads and macros aside).

======================================================  ===========
synthesis                                               logic cells
======================================================  ===========
hierarchical, Kogge-Stone everywhere (before)           68,590
same, ``SYNTH_OPT_HIER``                                67,896
Kogge-Stone, Booth multipliers                          66,877
Kogge-Stone, Booth, ``SYNTH_OPT_HIER``                  66,619
Kogge-Stone from 20 bits, Brent-Kung below, Booth       66,009
Kogge-Stone from 28 bits, Brent-Kung below, Booth       65,399
Kogge-Stone from 33 bits, Brent-Kung below, Booth       63,811
Brent-Kung everywhere (Yosys's own map)                 63,180
Brent-Kung everywhere, Booth                            61,482
flat, Kogge-Stone (``first_route.rst``)                 64,471
flat, Brent-Kung, Booth                                 58,727
======================================================  ===========

By unit, Brent-Kung took 1,484 cells out of the four NCOs, 803 out of the
sync's search, 764 out of the CICs and 688 out of the halfbands. Booth took
another 817 out of the equalizer and 446 out of the search.

Timing after the clock tree
---------------------------

Three of these went through floorplan, placement and the clock tree stage
(``make cts``, its repairs included) and were compared with the same stage
of the flow of f3d9f19. Slack is at the slow corner, from the stage's own
repair log and from a report on ``4_cts.odb`` with placement parasitics.

=================================  ==================  ==================================
synthesis                          stage's repair      report on 4_cts.odb
=================================  ==================  ==================================
Kogge-Stone everywhere (f3d9f19)   -0.279 ns, 2 ends   -0.407 ns, TNS -1.55 ns
Brent-Kung everywhere              -1.432 ns, 213      -2.256 ns, TNS -111.7 ns
Brent-Kung everywhere, Booth       stopped at -1.946   not run
                                   ns, 773 ends
Kogge-Stone from 33 bits, Booth    -0.255 ns, 2 ends   -1.224 ns, TNS -2.67 ns, 6 ends
=================================  ==================  ==================================

With Brent-Kung everywhere the CIC integrators (39 bits) missed by up to
2.26 ns, the NCO increments by 1.38 ns, and the CIC combs, the sync's search
sums, the halfband sums and the carrier loop's rotation by 0.6 to 1.0 ns, so
that map cannot close at 8.398 ns without new pipeline stages. Keeping
Kogge-Stone from 33 bits up covers the integrators and the halfband sums.
Its two misses in the stage's repair are scan inputs of ``u_regs``'
read data, as they were in the flow of f3d9f19. The report's worst path,
into ``u_lane[0]/u_nco/x[0]``, runs through a string of 50 ``rebuffer``
cells that the repair left, and the NCO increment path (-0.631 ns) carries
two hold delay cells, so both are repair artefacts for the later stages to
undo. The stage's hold repair stopped at -0.374 ns at the fast corner
(RSZ-0064), on ``u_ring[2]``'s BIST fail flag, whose setup path shares
the mbist port-B fanout tree, where the flow of f3d9f19 reached +0.100 ns.

The synthesis now keeps Kogge-Stone for adders of 33 bits and more
(``flow/adder_map.v``), with Brent-Kung below and Booth multipliers
(``flow/synth.mk``). ``signoff run --only size`` on that netlist passed
(63,811 logic cells). The flat netlists were not placed, since the scripts
and constraints find cells by their hierarchical names.

Not run here: global and detailed routing, the ECO stage and sign-off for
the new synthesis. Those are the next physical pass.

Savings in the demodulator's RTL
--------------------------------

The repairs of the lanes, sync and host interface add logic, so four
changes in the equalizer and demapper took cells out without changing what
any register or output does. Each commit (cfde89e, 4a2e5da, acf19f0,
49e24c5) gives its figures and its proof. Every change was proved with
Yosys (``equiv_make``, ``equiv_simple``, ``equiv_induct``) against the
version before it, and each proof script was seen to fail on a version
with a deliberate fault.

==============================================================  ===========  ===============
change                                                          logic cells  proof
==============================================================  ===========  ===============
before (97e18b3)                                                63,811
demapper level, one adder per axis                              63,668       454 of 454
equalizer marker rule, one 35-bit accumulator and a sign bit    63,275       1,144 of 1,144
equalizer interpolation product as shifted differences          62,875       two steps, all
demapper value queue instead of four registers and a mux        62,800       247 of 247
``signoff run --only size`` on the result                       62,798       pass
==============================================================  ===========  ===============

The interpolation weights are 51, 102, 154 and 205 in 1/256 steps, and
the last two are 256 less the first two, so a general 17 by 9 multiplier
gave way to four shifted copies of the difference. A direct proof of that
change against the multiplier did not finish in 30 minutes, so it was
proved through an intermediate version that keeps the multiplier and
rebuilds the weight from the two new register bits. Flops went from
13,187 to 13,152.

Timing was judged on each synthesised module alone at the slow corner
(OpenSTA, no wires, 0.4 ns input delay). The changed paths into
interp_product moved from 5.06 to 5.07 ns and into the demapper's queue
from 3.52 to 3.68 ns, and the paths that follow the marker decision and
the demapper's soft value got shorter. No changed path comes near the
chip's critical paths, which are in the lanes and the sync.

Tried and not kept: one adder for the butterfly's sum and difference with
the second product complemented in step 3 (more cells, not fewer, since
synthesis already shares part of the two), ``SYNTH_OPT_HIER`` (63,951
against 63,811 at 97e18b3), and a hand-written Booth multiplier for the
butterfly and equalizer products (about 320 cells fewer for each 17 by 8
product alone, but 0.4 to 1.2 ns slower as mapped, and its equivalence
with the multiplier was not proved in 20 minutes).

Not run here: placement, the clock tree and sign-off's timing on the new
netlist.

Savings for the sync's pipelining
---------------------------------

The registers that the sync's pipelining adds (``repairs.rst``) left 49
cells of margin under the ceiling, so two more rewrites took cells out
without changing any register or output, each proved with Yosys as above
and each proof seen to fail on a version with a deliberate fault.

===========================================  ===========  ==========  ================
change                                       logic cells  proof       slowest changed
                                                                      path (module)
===========================================  ===========  ==========  ================
before (4ba3d72)                             63,879
FFT twiddle, eighth-wave table (ce677ed)     63,741       38 of 38    2.41 to 2.66 ns
register read, fields then offset (61504a8)  63,670       292 of 292  1.65 to 1.77 ns
with the pipelining (c36fbe6)                63,762
===========================================  ===========  ==========  ================

Both changed paths keep more than 5 ns of slack and are not among the
chip's tight paths. Tried and not kept: the FFT's input select as AND and
OR terms (61 cells fewer, but the bank read paths 0.16 to 0.21 ns
slower), the register read wholly as AND and OR terms (fewer cells alone,
more in the chip), a carry-select CIC integrator (79 cells a lane fewer,
0.32 ns slower), and the enable as the carry of the ring writer's count
(7 a lane fewer, 0.35 ns slower).
