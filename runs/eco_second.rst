ECO stage, second version, on the third pass
============================================

The ECO stage of this commit (``flow/scripts/eco.tcl``) run on the same
routed database as the whole sign-off run (``5_3_fillcell.odb`` of the third
pass, RTL b6ea327), in a flow variant of its own, with 6 threads beside the
whole sign-off run (2 hours 32 minutes on a loaded machine). Its figures
are the stage's own timing after extraction (``5_4_eco.rpt``, functional
SDC); this database has not been finished, filled or given to ``signoff``.

Changes from the stage of 1ef8d6e
---------------------------------

* Delay cells (sg13g2_dlygate*) are left out of the design and setup
  repairs, beside sg13g2_buf_1 and buf_2, and allowed again for hold.
* Each new buffer of those repairs is sized for a load estimated from its
  net: the pins' capacitance plus the bounding box's half perimeter times
  1.5 at the platform's 0.173 fF/um. Six buffers went up, fanout14393 (the
  BIST port-B split) from buf_4 to buf_16 for an estimated 0.418 pF.
* Legalisation first frees decap cells within 10 um and one row of each
  new or resized cell, and where that fails, within 30 um and then 80 um
  and three rows. Here the first box failed (DPL-0036 on fanout14394, a
  buf_16 in logic with no decap near) and the second passed, with 846
  decap cells removed.
* The wires of the 2,792 clock nets that the repairs did not touch stay,
  and every other signal net is routed again in its guides. Should that
  route stop on a pin without access, the clock wires go too.

Results
-------

==========================  ==================  ==================
figure                      stage of 1ef8d6e    this stage
==========================  ==================  ==================
setup WNS, slow             -2.125 ns           -0.074 ns
setup TNS, slow             -5.769 ns           -0.116 ns
hold WNS, slow / fast       +0.102 / -0.013 ns  +0.117 / -0.007 ns
slew / capacitance          18 / 16             18 / 15
nets over fanout 8          0                   0
detailed route              0 violations        0 violations, clock
                                                wires kept
antenna                     0 violations        0 violations
wire                        3.81 m              3.81 m
==========================  ==================  ==================

The four ring collar fail flops now meet setup. The three paths that miss
(-0.074, -0.03 and -0.01 ns) end in u_sync's lane registers. The ECO
stage read hold about 0.05 ns better than sign-off on the one path that
both runs report, so the fast corner's -0.007 ns is likely near -0.06 ns at
sign-off. The clock slew buffers are still chosen before their nets have
parasitics, and hold is repaired against that. A second round of hold
repair on this database's extracted parasitics is the next step, then the
finish, fill and a whole sign-off run.
