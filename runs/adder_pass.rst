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
iteration (37 minutes) and was stopped there, so the first round's
database (``5_4_eco.odb``) is the last one this pass wrote. Finish, fill
and a whole ``signoff run`` follow once that route is done.

The global route's repair log listed 548 ``rebuffer`` cells, 252 of them in
chains. A trial that removed the chains before any repair made setup worse
(-0.251 to -0.645 ns, TNS -0.68 to -20.15 ns), so they stay.
