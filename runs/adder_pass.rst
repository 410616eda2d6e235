ECO margins and the pass of the new adder map
=============================================

Two runs follow the whole sign-off run of f3d9f19. The first repeated the
ECO stage's second round on f3d9f19's first round, with the changes of
989d39a. The second is the physical pass of the synthesis of 665e3cb
(``synthesis_size.rst``), with the ECO scripts of 082430b. Figures are the
flow's own, at the slow corner for setup and the fast corner for hold,
unless a line says otherwise. SRAM timing rests on the kit's Liberty, so
figures near the macros are estimates of that kind.

Second ECO round of 989d39a
---------------------------

The round now sizes up any driver still over its capacitance limit by
the extracted load after ``repair_design``, and repairs hold to 0.1 ns in
place of 0.18 ns. Its report (``5_5_eco_hold.rpt``)::

    driver u_core/u_fft/src_index[7]$_DFFE_PN0N_/Q over its capacitance limit: sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
    setup    fast  setup wns   4.6409 tns     0.0000  hold wns  -0.0354 tns    -0.0354
    repaired slow  setup wns   0.0926 tns     0.0000  hold wns   0.2481 tns     0.0000
    repaired fast  setup wns   4.6409 tns     0.0000  hold wns   0.1000 tns     0.0000
    decap cells removed for room within 10 um and 1 rows: 190
    cells new, resized or moved: 21; nets rerouted: 45

=============================  ==============  ==============
second round                   margin 0.18 ns  margin 0.1 ns
=============================  ==============  ==============
cells new, resized or moved    6,953           21
decap cells removed            30,884          190
fast hold after repair         +0.156 ns       +0.100 ns
detailed route (whole)         30 min, 0       20 min, 0
=============================  ==============  ==============

The route ended with 0 violations and every net passed the antenna check,
but the run then stopped on a line of ``eco_hold.tcl`` that was no longer
what it had been (``invalid command name "round's"``). The script had been
edited while the run was in it, and OpenROAD reads its script as it goes,
so no database was written. That run is not repeated, since the new
synthesis replaces its netlist.

Pass of the new adder map
-------------------------

The flow of 082430b from synthesis, in a build folder of its own, with 14
threads from detailed routing on (6 before).

=====================  ==========================================================
stage                  result
=====================  ==========================================================
synthesis              63,811 logic cells; ``signoff run --only size`` passes
floorplan              die 2,885 um, core 2,119.68 x 2,120.58 um, 52.99% utilised;
                       floorplan check passes
placement              chains of 3,297, 3,297, 3,297 and 3,296 flops;
                       ``signoff run --early``: lock, exceptions, sdc and
                       constrained pass
clock tree and repair  setup -0.255 ns on two scan inputs of ``u_regs``; hold
                       -0.374 ns on ``u_ring[2]``'s BIST fail flag (72 buffers)
global route           0 overflow (13.7% of the tracks), 5.24 m of estimated
                       wire; repair left setup -0.274 ns on 9 endpoints and
                       hold -0.121 ns on the BIST fail flag; 145 diodes
=====================  ==========================================================

The hold miss on the BIST fail flag stayed through every repair, since the
flag's compare logic also lies on the long path from the mbist port-B
select, where the clock tree stage's hold repair had already put five
delay cells, and its setup slack left no room for more. The ECO's second
round now puts a delay cell for such an endpoint on its short path, at the
pin nearest the endpoint whose setup slack has room for one. On the clock
tree database that took fast hold from -0.374 to +0.011 ns with 15 cells
in eight rounds.

The ECO stage's first round (``5_4_eco.rpt``) started from setup -1.10 ns
(TNS -5.78 ns on 11 endpoints, the worst five in the sum register of
lane 3's first halfband) and fast hold +0.026 ns. Its repairs changed 77 cells,
it routed every signal net again but 2,760 untouched clock nets with 0
violations, and its extraction read::

    after   slow  setup wns   0.0674 tns     0.0000  hold wns   0.2016
    after   fast  setup wns   4.6452 tns     0.0000  hold wns   0.0517
    after   slew 17 capacitance 16 fanout over 8 0

The second round sized three drivers up for their extracted load
(``fft_done``, ``eq_done`` and a canceller sample flop, each to
sg13g2_sdfrbpq_2), changed 12 cells in all and reached setup +0.125 ns and
fast hold +0.102 ns before its whole route. The slew and capacitance
counts above include the output pads, which drive the board load.

==========================  ======================  ======================
ECO stage                   flow of f3d9f19         flow of 082430b
==========================  ======================  ======================
routed, before the ECO      -0.164 / +0.065 ns      -1.100 / +0.026 ns
first round, routed         -0.031 / -0.038 ns      +0.067 / +0.052 ns
second round, before route  +0.093 / +0.156 ns      +0.125 / +0.102 ns
second round, cells         6,953                   12
==========================  ======================  ======================

Each pair is setup at the slow corner and hold at the fast corner.

The second round's whole route had 4,208 violations left after its third
iteration (37 minutes) and was stopped there. Run again from the first
round's database, the same route reached 4,208 after the same iteration
and then 133, 4 and 0 violations: 40 minutes in all on 14 threads, with
3.74 m of wire. Its antenna check then found four nets over the limit; the
round placed eight diodes and routed again (18 minutes, 0 violations), and
one net was still over: ``u_core/net7777``, which reaches the read-enable
logic of the collars of ``u_ring[0]``, ``u_ring[1]`` and ``u_ring[3]``, read a
cumulative Metal4 ratio of 202.99 against 200 at ``u_ring[3]``'s collar.

Antenna stage
-------------

Sign-off's antenna check wants none, so the flow of 0fc458f adds a stage
after the second round (``eco_antenna.tcl``): a round checks the rule,
places diodes for what is left with every routed cell locked, clears the
lower-metal wires over them and routes incrementally, up to three rounds.
Its report (``5_6_eco_antenna.rpt``)::

    round 1: nets over the antenna limit: 1
    round 1: diodes 3; nets cleared over them: 2
    round 2: nets over the antenna limit: 1
    round 2: diodes 1; nets cleared over them: 1
    round 3: nets over the antenna limit: 1
    round 3: diodes 4; nets cleared over them: 1
    left: nets over the antenna limit: 0

Each round's route ended with 0 violations in 15 to 18 minutes. The net
over the limit was ``u_core/net7777`` after the first route (now Metal3,
631 against 200, at the same pin) and then ``net14425``, which reaches
the write-enable logic of the collars, at ``u_ring[2]``'s collar (Metal3, 217 and 226). Both nets run
between collars spread over the core. Why each route left a different
Metal3 run over the limit was not traced; the third round left none.
The stage's extraction of the result::

    final   slow  setup wns   0.0465 tns     0.0000  hold wns   0.2059
    final   fast  setup wns   4.6385 tns     0.0000  hold wns   0.0886
    final   slew 18 capacitance 13 fanout over 8 0

The slew and capacitance counts include the output pads, which drive the
board load and are judged against their own tables.

The global route's repair log listed 548 ``rebuffer`` cells, 252 of them in
chains. A trial that removed the chains before any repair made setup worse
(-0.251 to -0.645 ns, TNS -0.68 to -20.15 ns), so they stay.

Whole sign-off run of 0fc458f
-----------------------------

``make signoff SIGNOFF_ARGS=--record`` in the build folder of this pass,
from a clone at 082430b carrying 0fc458f's two flow files (``flow.mk`` and
``eco_antenna.tcl``), whose ``signoff/pending`` still had the size row.
Finish, GDS and fill took 44 minutes, ``signoff run`` 14 threads. Its
verdicts::

    FAIL  size         2 of 3 items passed
            fail pending/*: nothing fails under the pending row eam_chip:size: remove the row
    PASS  bench        14 of 14 items passed
            note: the runs took 131 s in all; over 40 s makes gatesim and mutants slow
    PASS  antenna      1 of 1 items passed
    OPEN  electrical   25 of 28 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core/u_ring[0]/u_sram/B_MEN 0.5966 ns (at most 0.5952)
    PASS  slack        63 of 63 items passed
    FAIL  clocks       18 of 21 items passed
            fail slew/func/typ_1p20V_25C: 159.07 ps (at most 150), u_core/u_lane[3]/u_halfband2/out_q[5]$_DFFE_PN0P_/CLK; 1 of 13197 pins over
    PASS  macros, power, routing, lvs, ir, gatesim (18 of 18), rtl, mutants

(bist and scan read the same two pins as func). The project's own checks
that ``make signoff`` runs after it all passed: keep-out (no cell, signal
wire or via inside), macro path slack (worst 1.334 ns into
``u_ring[3]``'s B_MEN, 1.170 ns out of ``u_ring[0]``), DC currents (worst
VDD Metal1 at 0.915 of its limit), scan shift and capture through the
four chains of the routed netlist (13,187 flops, 0 bits wrong) and the
four-state reset check. The capacitance miss of
f3d9f19 is gone: the second round's sizing by extracted load serves. The
size row was already gone from main's ``signoff/pending``.

Both misses come from the last routes. The flow's own extraction of the
antenna stage's database reads B_MEN at 0.5966 ns, as sign-off does: its
driver, a sg13g2_nor3_1 in ``u_ring[0]``, is 70 um from the pin. The clock
pin reads 0.204 ns at the slow corner; the flop is 616 um from the
first round's clock buffer that drives it (``eco_clkbuf14420``), whose
other loads are two leaf buffers beside it and one near the flop. The second round buffers clock pins over 0.19 ns, but judged this
one before its own whole route, which routes clock nets again.

ECO post stage
--------------

fb74bbd adds a stage after the antenna stage (``eco_post.tcl``) that reads
the routed database's own extraction and applies the second round's two
rules once more: the driver of a pin over its slew or capacitance limit
takes its next size, the output pads aside, and a clock pin over 0.19 ns at
the slow corner gets a buffer beside it. Only the nets on changed cells are
routed again. On the database above (``5_7_eco_post.rpt``)::

    driver u_core/u_ring\[0\]/_184_ of u_core/u_ring[0]/u_sram/B_MEN, over its limit: sg13g2_nor3_1 to sg13g2_nor3_2
    clock pin u_core/u_lane[3]/u_halfband2/out_q[5]$_DFFE_PN0P_/CLK: 0.204 ns at the slow corner, a buffer beside it
    cells new, resized or moved: 2; nets rerouted: 6
    nets over the antenna limit after the route: 0

Its route ended with 0 violations (40 minutes on 8 threads, beside the
sign-off run; the router's first passes cover the whole die however few
nets change), and its extraction read::

    final   slow  setup wns   0.0465 tns     0.0000  hold wns   0.1966
    final   fast  setup wns   4.6385 tns     0.0000  hold wns   0.0799
    final   slew 17 capacitance 13 fanout over 8 0

The 17 slew and 13 capacitance misses are the output pads' board-facing
pins alone. B_MEN now reads 0.288 ns and the flop's clock pin 0.065 ns at
the slow corner. Finish, fill and a whole sign-off run of this database
have not been run. (The stage ran as committed in fb74bbd; a later commit
corrects only its comment on where the clock buffer's loads lie, so make
runs it again.)
