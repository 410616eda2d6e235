Whole sign-off run of the third pass
====================================

The third pass's routed database (RTL b6ea327) run through the ECO stage of
1ef8d6e, then finished, filled with the fill of 98b422b, and given to a
whole ``make signoff`` (``signoff run signoff/eam_chip.toml -j 12``, then the
project's own checks). It is the first GDS of the chip to go through every
check of the sign-off command. The run took 2 hours 2 minutes, with the
slowest check, drc, at 122 minutes (build/signoff/full). SRAM timing rests
on the kit's Liberty, so the figures near the macros are estimates of that
kind.

Verdict
-------

The last line was::

    SIGNOFF FAIL eam_chip (not signed off): 20 passed; failed: power, ir, drc, lvs;
    open: gatesim, size, slack, clocks, electrical, record;
    not applicable: frozen, rebuilt, levels, faults

power, ir, drc and lvs failed only because their pending rows had nothing
left under them; those rows are now removed. Each check in turn:

===========  ======  ==========================================================
check        result  figures
===========  ======  ==========================================================
drc          pass    the kit's main rules and its density rules, on the filled
                     GDS with its seal ring (122 min); extra rules not run, as
                     at a release of over 10,000 cells
lvs          pass    28 of 28 items; the SRAMs, pads and bond pads are the
                     kit's black boxes (77 min)
routing      pass    no router marker, open or short; 3.81 m of wire
antenna      pass    every net
power        pass    142.1 mW over the workload's first 34 ms at the typical
                     corner; activity without cell delays, so glitch power is
                     left out
ir           pass    static drop 0.95% on VDD and 1.05% on VSS against 3%,
                     fed at the six supply pads of each rail
slack        open    setup -2.122 ns (func, bist, slow) on the four ring collar
                     fail flops, 5.80 ns in all; hold -0.067 ns at the fast
                     corner on 3 flop inputs (u_estimates rd_data[6] scan
                     input, u_fft_bank[0] collar check_read D and scan
                     input), -0.002 ns at the typical corner on one, in every
                     mode
electrical   open    fanout passes; capacitance 392 fF on fanout14393/X and
                     307 fF on u_fft src_index[7]/Q against 300 fF; slew
                     0.602 ns on u_fft_bank[1] A_ADDR[2] against 0.595 ns
clocks       open    one clock pin at 176 ps against 150 ps at the typical
                     corner (u_alerts irq flop), was 265 ps
gatesim      open    15 of 18: every run passes on the synthesised netlist;
                     the workload on the final netlist gave no verdict within
                     20 minutes from any start, so fifo and test_mode did not
                     run on that netlist
size         open    68,590 cells against 64,000
record       open    no row in runs/signoff.csv: the run was made without
                     ``--record``
others       pass    lock, design, structure, equiv, rtl, placement, grid,
                     macros, parasitics, corners, crossings, sdc, constrained,
                     exceptions, bench, mutants (86.7%), coverage (lines
                     98.5%, branches 97.1%), goals
===========  ======  ==========================================================

The density rules now pass: the fill's new channel pieces (98b422b) took the
two Metal2 windows over the lane channel from 24.9% and 24.7% to above 25%.
On a copy filled with them, the project's own window count read 27.3% and
27.2% there, and at most 68.7% on Metal4 and Metal5 against the 75% ceiling.

The worst setup path
--------------------

From ``timing/func/slow_1p08V_125C/setup.rpt``, the same path as read by the
ECO stage's own timing after extraction::

    fanout14393/X (sg13g2_dlygate4sd3_1)  fanout 8  cap 0.392  slew 2.456  delay 2.402
    u_core/fanout7802/X (sg13g2_buf_4)    fanout 6  cap 0.150  slew 0.301  delay 0.903
    ...
    u_core/u_ring[1]/u_collar/bist_fail$_DFFE_PN0P_/D   arrival 12.717   slack -2.12

The ECO left sg13g2_buf_1 and buf_2 out of its repairs, as planned, and
repair_design then took the delay cell sg13g2_dlygate4sd3_1 as a buffer for
the same fanout split of the BIST port-B net. Four hold buffers of the
clock-tree stage also sit on this path (2.7 ns), for the short paths from
the ring macros' outputs through the same collar logic.

The worst hold path
-------------------

From ``timing/func/fast_1p32V_m40C/hold.rpt``::

    clkbuf_7_125_0_core_clk_regs/X   1.0493 -> eco_clkbuf14389/X (sg13g2_buf_16)  +0.170
    clkbuf_leaf_449_core_clk_regs/X  +0.188
    u_core/u_estimates/rd_data[6]$_DFF_P_/CLK      1.2383
    used_im[8]/Q -> rd_data[6]/SCD, arrival        1.0456   slack -0.067

The capture clock runs through one of the ECO's clock slew buffers, whose
new net had no parasitics when hold was repaired. Routed, it delays the
capture clock by 0.36 ns. The ECO stage's own timing read this path at
-0.013 ns, so the stage reads hold about 0.05 ns better than sign-off here.

The project's own checks
------------------------

==========================  ======  ==============================================
check                       result  figures
==========================  ======  ==============================================
``make check-keepout``      pass    no cell, signal wire or via in the keep-out
``make check-macro-slack``  fail    0.081 ns into u_ring[3]'s A_BIST_MEN and
                                    0.152 ns into u_ring[2]'s, against 0.2 ns,
                                    from u_mbist's bist_port_b through the
                                    ECO's delay cell; 0.989 ns out of the
                                    macros. Every routed net's parasitics read
                                    (1,298 unannotated drivers, all of no net
                                    or of a net without wires)
``make check-em``           pass    every layer and via within its DC current
                                    limit; the worst is TopMetal1 at 0.080 of it
``make check-scan-shift``   pass    4 chains of 3,296 to 3,297 flops (13,187)
                                    on the routed netlist, 3,553 bits a chain
                                    shifted through with none wrong, and a
                                    capture cycle
``make xcheck``             pass    four-state reset simulation of the RTL:
                                    every output known over 46,499 core clock
                                    edges
==========================  ======  ==============================================

The macro slack check ran first in the make in its old version, which
passed with 0.318 and 0.989 ns. Its read of sign-off's SPEF left 3,278
drivers without parasitics: sign-off writes names under a | divider, and the
database escapes the slash in the names that the tree builder made
(clknet_4_3_0_u_core\/mbist_clk), so no such net was found. The check now
counts the drivers of routed nets left without parasitics, and failed on
that read; it reads a copy of the SPEF in the database's spelling and
divider, and then found the two misses above, with the clock nets' wires
in.

Next run
--------

The ECO stage of the commit after 98b422b leaves delay cells out of the
repairs until hold, sizes each new buffer for a load estimated from its
net's bounding box, lets legalisation free more room where the logic fills
the first box, and keeps the wires of every clock net it did not touch. Its
first run on the same database is in ``eco_second.rst``.
