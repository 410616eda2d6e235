ECO stage in two rounds, rebuilt from a clean build
===================================================

The flow of 972420d run from an empty build folder on a new machine, with
14 threads for every OpenROAD stage (``make handoff FLOW_CORES=14``):
synthesis, floorplan, placement, clock tree, global and detailed route,
then the ECO stage in its two rounds. The second round ran with three
versions of its route step, of which the third is 972420d's; everything
else is as in 972420d. The RTL is the third pass's (b6ea327). Figures are
the ECO stage's own timing after extraction (``5_4_eco.rpt``, functional
SDC, slow and fast corners), not sign-off's, unless a line says otherwise.
SRAM timing rests on the kit's Liberty, so figures near the macros are
estimates of that kind.

Flow to the routed database
---------------------------

=====================  ==========================================================
stage                  result
=====================  ==========================================================
synthesis to CTS       16 minutes
global route           20 minutes; 0 overflow (13.8% of the tracks), 5.36 m of estimated
                       wire; repair left setup -0.143 ns on one scan input
                       (u_regs bus_rdata[4]) and 151 hold buffers
detailed route         45 minutes, 0 violations, 3.81 m of wire
=====================  ==========================================================

The extraction now leaves resistance at the rules' nominal values and
scales only capacitance (1.12 slow, 0.88 fast), as sign-off's SPEF does.
The ECO stage of e60c4ce scaled both and read hold on its worst path
0.05 ns better than sign-off.

First round
-----------

The first round (``eco.tcl``, unchanged in what it does, with its
procedures now in ``eco_procs.tcl``) took 70 minutes. It split one clock
net over two buffers, put 8 clock slew buffers before far loads, and sized
6 new buffers up. Legalisation failed with 10 um of room (DPL-0036) and
passed with 30 um and three rows (831 decap cells removed). 29 cells were
new, resized or moved, 21 diodes went in before routing and 6 after.
Every signal net but the 2,792 untouched clock nets was routed again:
0 violations.

Second round
------------

The second round (``eco_hold.tcl``) reads the first round's extraction.
Its report (``5_5_eco_hold.rpt``)::

    routed   slow  setup wns  -0.0313 tns    -0.0313  hold wns   0.1538
    routed   fast  setup wns   4.6409 tns     0.0000  hold wns  -0.0375
    clock pin u_core/u_alerts/irq$_DFF_PN0_/CLK: 0.220 ns at the slow corner, a buffer beside it
    clock pin u_core/u_ring[2]/u_collar/macro_enable$_DFF_PN0_/CLK: 0.217 ns at the slow corner, a buffer beside it
    new buffers sized up for their load: 2
    repaired slow  setup wns   0.0517 tns     0.0000  hold wns   0.2481
    repaired fast  setup wns   4.6409 tns     0.0000  hold wns   0.1000
    decap cells removed for room within 10 um and 1 rows: 174
    cells new, resized or moved: 19; nets rerouted: 37
    nets cleared over them: 182

repair_timing left no hold endpoint for the script's own delay cell step,
and no diode was needed before routing.

The incremental route stopped twice before it finished. The first try
(the script's first version) stopped after 8 minutes with DRT-1231 on
three pins, two flops' scan inputs and a clock buffer's output::

    [ERROR DRT-1231] Pin u_core/u_sync/symbol_cycles\[0\]$_DFFE_PN0P_/SCD does not have access point
    [ERROR DRT-1231] Pin clkbuf_leaf_266_core_clk_regs/X does not have access point
    [ERROR DRT-1231] Pin u_core/u_equalizer/used_im\[1\]$_DFFE_PP_/SCD does not have access point

Its retry looked the cell up with the escapes taken out of the name, found
nothing, and went on to route every signal wire but the untouched clock
nets', which stopped on the same clock buffer. The second version looks
the names up as the router prints them, and gives the reported pins' nets
new wires as well. Its retry got past the first iteration (25,776
violations, with the broken try's wires still in place) and stopped on
another clock buffer (clkbuf_leaf_423_core_clk_regs/X). We took the cause
to be kept wires that the router rips up on pins for which the first
round's router had computed no access points, since it computed them only
for the nets that it routed. The third version therefore computes every
pin's access (pin_access) before the route, retries once with the reported
nets, and after that routes the design whole.

That explanation did not hold. The third version stopped at the same point
of the first iteration (10,771 violations) on the same three pins, and the
run was stopped there, so the second round has no routed result yet.

A rerun of the round's repairs alone, with the changed cells printed after
legalisation, puts each reported pin within 2 to 33 um of one of them. Of
the 19 changed cells, 13 are hold delay cells (sg13g2_dlygate4sd3_1) that
repair_timing added, 4 are new buffers (the two clock pin buffers among
them) and 2 are resized buffers. Distances are between the cells' lower
left corners:

==============================================  ==========================================
reported pin                                    nearest changed cell
==============================================  ==========================================
u_sync symbol_cycles[0] flop, SCD               u_mbist hold14420, same row, 17 um
clkbuf_leaf_266_core_clk_regs, X                u_sync fanout7584 (buf_2 to buf_4), 17 um
u_equalizer used_im[1] flop, SCD                u_estimates hold14423, 2 um
clkbuf_leaf_423_core_clk_regs, X                u_estimates hold14423, 33 um
==============================================  ==========================================

A second rerun of the repairs, with pin_access after legalisation, gave
each of the four reported pins (and one more flop's scan input, read for
comparison) one preferred access point in the database; the two clock
buffers' outputs had one on the round's input database too. So the pins
have access where pin_access looks, and the router's workers still report
none. The cause is not found. As committed, the round's last step routes every signal wire again, clock
nets included, which has not been tried. It would take about as long as
the first round's route and move hold on the clock nets.

Timing of the first round's database
------------------------------------

To read sign-off's timing on what the flow now gives, the first round's
database was finished by hand (a copy of ``5_4_eco.odb`` as
``5_route.odb``, then the flow's ``do-finish``) and given to ``signoff run
--only parasitics,slack,clocks,electrical``. No GDS, fill or other check
was run on it.

Its last line::

    SIGNOFF PARTIAL eam_chip (not signed off): 1 passed; open: slack, clocks, electrical

=========================  =====================  =====================  ==========================
figure                     whole run of 98b422b   first round, here      first round, ECO's own
=========================  =====================  =====================  ==========================
setup WNS, slow            -2.122 ns              -0.031 ns, 1 endpoint  -0.031 ns
hold WNS, fast             -0.067 ns              -0.054 ns, 1 endpoint  -0.038 ns
clock pin slew, typical    176 ps, 1 pin          178 ps, 2 pins         not read
capacitance over 300 fF    2 pins                 1 pin (305.9 fF)       14 (own count, pad
                                                                         pins not set apart)
slew over limit            1 pin (0.602 ns)       1 pin (0.602 ns)       18, likewise
=========================  =====================  =====================  ==========================

The setup miss is u_sync's lane_block_locked[2], the hold miss the scan
input of u_estimates' rd_data[6] (from u_equalizer used_im[8]), and the
clock pins over 150 ps are the ring 2 collar's macro_enable flop (178 ps)
and one more, the same two that the second round buffers. Setup now reads
the same in the ECO's extraction as at sign-off, and hold 0.017 ns better
there (it was 0.05 ns with resistance scaled). The second round's repairs
cover every one of these but the two electrical pins, which its
repair_design with 10% margin did not take up.

What followed
-------------

The next version of the round (f3d9f19) routes every signal wire again,
clock nets included, and is recorded in ``eco_reroute.rst``. The cause of
the DRT-1231 stops above was not found.
