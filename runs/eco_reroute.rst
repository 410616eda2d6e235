ECO second round, routed whole
==============================

The second ECO round of f3d9f19 on the first round's routed database of
``eco_hold.rst`` (same build folder, RTL b6ea327, 14 threads). In 972420d
the round routed only its own changes and stopped on pins without access
(DRT-1231). Its last fallback, a route that kept the untouched clock nets'
wires, had stopped the same way on a clock buffer's output. So f3d9f19
destroys every signal wire, clock nets included, and routes the design
whole in the guides of the incremental global route. Because every net
then gets new parasitics, the repairs take wider margins: 0.12 ns for
setup and 0.18 ns for hold, and the hold repair keeps 0.08 ns of setup
slack.

Figures are the ECO stage's own timing after extraction (``5_5_eco_hold.rpt``
and the ``final`` lines of ``5_4_eco.rpt``, functional SDC), unless a line
says otherwise. SRAM timing rests on the kit's Liberty, so figures near the
macros are estimates of that kind.

Repairs
-------

A first try of f3d9f19's script, without the setup limit on the hold
repair, read +0.018 ns of setup after the hold repair and was stopped
before its route. With the limit::

    routed   slow  setup wns  -0.0313   hold wns   0.1538
    routed   fast  setup wns   4.6409   hold wns  -0.0375
    setup    slow  setup wns   0.0926   hold wns   0.1563
    setup    fast  setup wns   4.6409   hold wns  -0.0354
    repaired slow  setup wns   0.0926   hold wns   0.4112
    repaired fast  setup wns   4.6409   hold wns   0.1560
    decap cells removed for room within 10 um and 1 rows: 30884
    cells new, resized or moved: 6953; nets rerouted: 13906
    diodes before routing: 1
    diodes after routing: 8; nets cleared over them: 7

The setup repair did not reach its 0.12 ns margin (RSZ-0062), and the hold
repair did not reach 0.18 ns (RSZ-0064). The hold margin is what made the
round large: 10,998 endpoints were under 0.18 ns at the fast corner, and
repair_timing put in 6,946 delay cells (sg13g2_dlygate4sd3_1), against 13
at the old 0.1 ns margin. Legalising them took 30,884 decap cells out of
their windows, so the database now holds 79,056 decap cells (109,940 before)
and 9,007 delay cells (2,061 before).

Route
-----

==========================  ===================  ==========================
step                        time                 result
==========================  ===================  ==========================
repairs                     about 15 minutes
legalisation, global route  about 13 minutes
detailed route, whole       30 minutes           0 violations, 3.91 m
antenna diodes, route       13 minutes           0 violations, 8 diodes
extraction                  about 3 minutes
==========================  ===================  ==========================

No DRT-1231 was seen in either route, the incremental one after the
antenna diodes included. Why the earlier incremental routes stopped is
still not known; routing whole avoids it at the cost of half an hour.

Timing after extraction
-----------------------

=====================  ===============  ===============  ===============
figure                 first round      2nd round est.   2nd round routed
=====================  ===============  ===============  ===============
setup WNS, slow        -0.031 ns        +0.093 ns        +0.085 ns
hold WNS, fast         -0.038 ns        +0.156 ns        +0.155 ns
slew, own count        18               not read         17
capacitance, own       14               not read         14
=====================  ===============  ===============  ===============

The reroute moved setup by 0.007 ns and hold by 0.001 ns. That is far
less than the first round lost (0.08 ns of setup and 0.14 ns of hold), so
the 0.18 ns hold margin, and with it most of the 6,946 delay cells, was
more than this route needed. We take the first round's losses to come
from the nets of its new clock buffers, whose parasitics were estimates
until routed, while every net that this round's repairs read was already
routed. That was not checked path by path.
The own counts of slew and capacitance include the pad pins, which
sign-off holds to their tables instead (``[[timing.macro_pin]]``).

Not done
--------

* The delay cells' cost in area and power was not weighed against a
  smaller margin, and no second run with a hold margin near 0.1 ns was
  made.
* The 30,884 decap cells that legalisation removed were not put back
  after routing. The fill after routing uses filler cells only.
* u_fft's src_index[7] flop still drives 0.31 pF at the slow corner
  against 0.30 pF. repair_design with 10% margin did not buffer it.

Whole sign-off run
------------------

``make signoff NUM_CORES=12 FLOW_CORES=14 SIGNOFF_ARGS=--record`` on this
database: finish, GDS with seal ring and fill, hand-off views, then
``signoff run`` whole (1 hour 27 minutes, drc last) and the project's own
checks. Its last line::

    SIGNOFF FAIL eam_chip (not signed off): 26 passed; failed: gatesim; open: size, electrical; not applicable: frozen, rebuilt, levels, faults, record

gatesim failed only on its pending row: all 18 runs passed on both
netlists, the workload on the final netlist included, so the row was
removed after the run. The rows for slack and clocks had been removed
before it, on a run of ``--only parasitics,slack,clocks,electrical``.
runs/signoff.csv holds the run's 16 figures (``--record``).

=========================  ======================  ========================
figure                     whole run of 98b422b    whole run here
=========================  ======================  ========================
setup WNS                  -2.122 ns               +0.085 ns
hold WNS                   -0.067 ns               +0.157 ns
clock pins over 150 ps     1                       0
capacitance over limit     2 pins                  1 pin (306.7 fF)
slew over limit            1 pin                   0
gatesim                    15 of 18                18 of 18
power, typical, workload   142.1 mW                149 mW
static IR drop             0.95% VDD, 1.05% VSS    0.99% VDD, 1.10% VSS
wire                       3.81 m                  3.91 m
DRC, LVS, routing          pass                    pass
=========================  ======================  ========================

The project's own checks all pass: keep-out, macro path slack (worst
0.939 ns into u_ring[3]'s B_MEN, out of the macros 0.990 ns), DC currents
(worst VDD Metal1 at 0.949 of its limit, at 1938, 1633 um, where the
earlier run's worst was TopMetal1 at 0.080), scan shift through the four chains (3,296 to 3,297
flops) and the four-state reset check. We expect the extra power against the
earlier run to come mostly from the delay cells on the scan inputs, whose
inputs toggle with their flops' outputs, but that split was not measured.

Still open: the cell count (68,590 against 64,000) and the one
capacitance pin. The kit's stricter antenna deck of the closing notes was
not run on this GDS.
