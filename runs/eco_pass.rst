ECO stage on the third pass
===========================

The third pass's routed database (RTL b6ea327) run through the ECO stage of
commit 812ddf6, then finished, filled and checked. It is the first database
of this RTL with the ECO's repairs and antenna diodes in it. SRAM timing
rests on the kit's Liberty, so the figures near the macros are estimates of
that kind.

Legalisation
------------

The earlier stop (DPL-0036, 16 new cells without a site) did not come from a
short reach, as the third pass's record supposed. The decap cells were
looked up by the new cell's row, and insert_buffer puts a buffer where its
loads' centre is, off the row grid, so no decap cell was ever removed. They
are now removed in a box of 10 um and one row round each new or resized
cell. 189 went, and every new cell was legalised.

Routing the changes
-------------------

A detailed route of only the changed nets stopped twice, each time some ten
minutes into the router's first pass::

    [ERROR DRT-1231] Pin eco_clkbuf14391/X does not have access point
    [ERROR DRT-1231] Pin u_core/u_lane\[3\]/u_halfband2/slot\[1\]$_DFF_PN0_/SCD does not have access point

The first pin belongs to a new sg13g2_buf_16 placed where decap cells had
been, under Metal1 and Metal2 wires of nets that kept their routes. For the
second try, the wires of every net with a Metal1 or Metal2 shape over a new
cell were destroyed too (35 nets). The new buffers then routed, but a flop
that had not moved, beside a new cell and on one of those nets, lost its
access instead. The stage now destroys every signal wire after the global
route and routes the whole design again in its guides:

====================================  ==========================================
step                                  result
====================================  ==========================================
repairs and legalisation              10 clock buffers, 8 buffers on 25 nets,
                                      2 cells resized; 20 cells new, resized or
                                      moved
diodes from the global route          22
detailed route of every net           0 violations after 6 iterations, 44 min
                                      on 12 threads; 3.81 m of wire
diodes after routing                  6 (3 nets), routed incrementally in 20
                                      min, 0 violations, 0 antenna violations
whole ECO session                     77 min
====================================  ==========================================

Timing before and after
-----------------------

From the stage's report (``5_4_eco.rpt``, functional SDC, extracted):

=============================  ===============  ===============
figure                         before           after
=============================  ===============  ===============
setup WNS, slow                -0.142 ns        -1.798 ns
setup TNS, slow                -0.142 ns        -4.656 ns
hold WNS, slow / fast          +0.162 / +0.062  +0.067 / -0.012
slew / capacitance violations  17 / 17          18 / 16
nets over fanout 8             1                0
=============================  ===============  ===============

The repairs were judged on the routed database's parasitics, and the new
nets had none. repair_design split the BIST port-B net (u_mbist's
bist_port_b to the four ring collars) with a sg13g2_buf_1, which once
routed drove 0.376 pF in 1.79 ns with a 2.36 ns edge::

    fanout14393/X (sg13g2_buf_1)   fanout 8   cap 0.376   slew 2.359   delay 1.794

so the four collar fail flops went from -0.142 ns to -1.80 ns. Routing
every net again also moved hold at the fast corner from +0.062 to
-0.012 ns. The stage now leaves sg13g2_buf_1 and buf_2 out of its repairs
and repairs hold with 0.1 ns of margin every time; that version has not run
yet.

Sign-off of the layout and timing
---------------------------------

``signoff run --only`` the layout and timing checks on 6_final.odb
(build/signoff/eco_pass):

===========  ==================================================================
check        result
===========  ==================================================================
slack        setup -1.800 ns on the four ring collar fail flops (func, bist,
             slow), TNS -4.693 ns; hold -0.066 ns on 4 endpoints at the fast
             corner (u_equalizer used_im to u_estimates rd_data scan input),
             in every mode
electrical   fanout passes (was 16 at the fft gated root); capacitance
             fanout14393/X 373 fF and u_fft src_index[7] 304 fF (limit 300);
             slew u_fft_bank[1] A_ADDR[2] 0.602 ns against 0.595
clocks       one clock pin over 150 ps at the typical corner (u_alerts irq
             flop, 265 ps), was 7 up to 284 ps; the spi_miso register in scan
             now within 1.2 ns of the mean (0.5 ns tester edge on clk)
antenna      every net passes (was 8 nets); the check fails only because the
             pending row has nothing left under it
routing      pass, 3.81 m of wire, no router marker, open or short (50 min)
size         68,590 cells against 64,000
others       lock, placement, grid, macros, corners, parasitics, sdc,
             constrained and exceptions pass; in a second run, structure,
             crossings, equiv (scan_en = 0) and rtl (5 of 41,904 points
             on 20,000 random cycles) pass
===========  ==================================================================

The project's own checks on the same database: ``make check-keepout``
passes (no cell, signal wire or via in the keep-out), ``make
check-macro-slack`` with this run's slow parasitics passes (0.569 ns into
the macros, from u_mbist's bist_port_b to ring 3's A_BIST_MEN, and 0.991 ns
out of them, against 0.2 ns), and ``make check-scan-shift`` passes on the
routed netlist (4 chains of 3,296 to 3,297 flops, every bit shifted
through, 183 s).

Fill and density
----------------

The metal fill now starts with 4.0 um squares, which found room for only 98
on Metal2 (53,825 of 2.0 um and 208,974 of 1.0 um followed). The kit's
density deck, run directly on the filled GDS (``run_drc.py --density_only``,
4 threads, 31 minutes), read:

=========  =======  =========================================================
layer      result   limit
=========  =======  =========================================================
Activ      40.6%    35% to 55%
GatPoly    16.2%    at least 15% (13.6% before the decap cells)
Metal2     38.3%    35% to 60%; two windows of 800 um, (400, 1600) and (800,
                    1600) um, read 24.9% and 24.7% against 25% (M2Fil.h)
others     pass
=========  =======  =========================================================

The two windows cover the lane channel between the ring rows, whose dense
Metal2 routing leaves gaps too narrow for squares. Bars 1 um wide along the
free channels are the next step. ``signoff run --only drc,lvs`` was started
on the same GDS and had not finished when this record was written.
