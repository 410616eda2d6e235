Third pass: decap cells, the ECO stage and the project's fill
=============================================================

The third pass rebuilds the chip from the RTL with the stale-estimates fix
(b6ea327) and adds three things to the flow: decap cells before detailed
routing, the ECO stage on the routed database, and the project's own
Activ, GatPoly and metal fill. The ECO stage and the fill were first run
on the second pass's routed database and GDS, which is where the figures
below come from unless a line says otherwise.

Decap cells
-----------

The second pass's density check read 30.4% Activ and 9.8% GatPoly, against
minimums of 35% and 15%. Fill cells take about 2.2 mm2 of the 4.56 mm2 core
(412,000 of them), and a fill cell carries 17% Activ and 14% GatPoly, where
sg13g2_decap_8 carries 38% and 30%. The route stage now fills the row gaps
with decap cells, and with fill cells where no decap cell fits, before
detailed routing (``flow/scripts/decap.tcl``).

Two runs failed on the way:

* With decap cells alone, the placer stopped at once::

    [ERROR DPL-0002] Could not fill gap of 859 sites (412.32x3.78 um) at (382.56, 381.78) um

  since every gap must be filled exactly. Fill cells now close the gaps.

* With every gap filled, detailed routing ended clean after 88 minutes, but
  the flow's own antenna repair after it found no site for 17 diodes::

    [INFO DPL-0034] Detailed placement failed on the following 17 instances:
    [ERROR DPL-0036] Detailed placement failed.

  and the stage wrote no database. The flow's repair after routing is now
  off (``SKIP_ANTENNA_REPAIR_POST_DRT``), and the ECO stage repairs antennas
  once it has taken the fill cells out, with every other cell locked.

ECO stage
---------

``flow/scripts/eco.tcl`` and ``eco_extract.tcl`` (described in
``doc/floorplan.rst``). On the second pass's database, with the functional
SDC and the extracted parasitics scaled as sign-off scales them:

=============================  ===============  ===============
figure                         before           after repairs
=============================  ===============  ===============
setup WNS, slow                -0.284 ns        +0.070 ns
setup TNS, slow                -0.727 ns        0
hold WNS, slow / fast          +0.216 / +0.071  not extracted
slew / capacitance violations  34 / 13          repaired
nets over fanout 8             1                0
=============================  ===============  ===============

repair_design resized 11 cells and added 17 buffers on 30 nets; repair_timing
resized 6 cells. The fft gated tree's root net (16 sinks) was split over two
buffers, and 5 clock nets with register pins over 170 ps at the slow corner
got a buffer before their far loads. 43 cells were new, resized or moved,
and 91 nets were routed again.

The first version extracted and repaired in one session, and the detailed
router then stopped on wires that extraction had left::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(501.21, 545.34) end=(502.08, 451.08), layer Metal3

Extraction now has a session of its own. With that, the incremental route
ended with 0 violations after three iterations, in 35 minutes on 4 threads,
most of it the router's first pass over the whole die. It left 12 antenna
violations, which took a second detailed route; the stage now inserts the
diodes from the global route, before detailed routing.

Fill
----

``flow/scripts/fill.py`` on the second pass's GDS after the kit's metal fill,
each part in a process of its own (8 minutes 41 seconds in all):

===========  ============================================================
part         added
===========  ============================================================
front end    50,402 tiles of Activ and GatPoly
Metal2       21,632 squares of 2.0 um, 323,827 of 0.8 um
Metal3       44,335 squares of 2.0 um, 400,933 of 0.8 um
Metal4       66,280 squares of 2.0 um, 454,961 of 0.8 um
Metal5       49,557 squares of 2.0 um, 414,717 of 0.8 um
===========  ============================================================

The kit's density deck then read:

=========  ==========  =======  =========================================
layer      before      after    limit
=========  ==========  =======  =========================================
Activ      30.4%       37.3%    35% to 55%
GatPoly    9.8%        13.6%    at least 15% (the decap cells add more)
Metal2     33.2%       36.6%    35% to 60%; 8 windows of 800 um at 21.0%
                                to 24.8% against 25%
Metal3     40.1%       45.2%    2 windows at 23.8% and 24.6%
Metal4     41.6%       48.1%    every window passes
Metal5     42.5%       48.1%    every window passes
=========  ==========  =======  =========================================

The kit's main and extra rules on two clipped windows of 400 and 200 um
found the 0.8 um squares under the minimum fill width of 1.0 um (MFil.a1).
The small squares are now 1.0 um, 0.45 um from other metal, and each size is
tried on four grids offset by half a pitch, so that more of them find the
narrow channels that leave the Metal2 windows short.

The third pass
--------------

Global routing had no overflow and detailed routing ended with 0
violations (88 minutes on 12 threads). The route stage's sub-make inherited
``-j5`` from the top make and ran the fill-cell step in parallel with
detailed routing, on the previous database; the flow's sub-make now runs
with ``-j1``. Run again in order, the ECO stage stopped in legalisation::

    [INFO DPL-0034] Detailed placement failed on the following 16 instances:
    [INFO DPL-0035]  eco_clkbuf14391
    [ERROR DPL-0036] Detailed placement failed.

The decap cells are removed only within 5 um along the new cell's own row,
which leaves no site wide enough for a sg13g2_buf_16. Before it stopped,
the ECO's extraction read setup -0.142 ns (TNS -0.142 ns) at the slow
corner, 17 slew and 17 capacitance violations and one clock net over
fanout 8. The database then went to the GDS without the ECO (the routed
database copied as 5_route.odb by hand), and ``signoff run --only`` the
layout and timing checks read:

===========  ==============================================================
check        third pass, no ECO
===========  ==============================================================
slack        setup -0.164 ns on one BIST collar flop (func, bist, slow);
             hold +0.067 ns worst; spi_miso's scan output met
electrical   4 pins over 300 fF; fft gated root fanout 16
clocks       7 clock pins up to 284 ps (typical); spi_miso register 1.44 ns
             from the mean in scan
antenna      fail, 8 nets (the ECO's antenna repair did not run)
routing      pass, 3.81 m of signal wire
size         68,590 cells against 64,000
others       lock, placement, grid, macros, corners, parasitics, sdc,
             constrained, exceptions pass
===========  ==============================================================

Drc, lvs, gatesim, power and ir were not run on this pass, and the filled
GDS was not put through the density deck. The mutant check on the same RTL
and bench caught 24 of 30 (a carrier-loop error bit joins the survivors).
