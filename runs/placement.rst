First placement of the full chip
================================

Commit 0db675f, ``make place`` and then ``make place-repaired`` with four
threads. Figures at the slow corner (1.08 V, 125 C) with ideal clocks and
parasitics estimated from placement; the SRAM figures rest on the kit's
Liberty, so they are estimates.

The design was placed as synthesised, at full size: 73,022 cells in ORFS
synthesis, of which about 72,900 are logic (13,153 flops), in a 2,134.6 um
core on a 2,900 um die at 53.0% starting utilisation. The floorplan check
passed every item, and the four scan chains hold 3,288 or 3,289 flops each.

Before setup repair the flow's SDC read WNS -3.63 ns and TNS -1,058 ns. The
worst paths were not deep logic. They were single registers (the sync's
lane-select state, the reset release) fanning out through strings of
sg13g2_buf_1 over long nets, for example::

    5    0.287    1.805    1.707    3.847 ^ u_core/fanout6580/X (sg13g2_buf_1)
    7    0.170    1.077    1.193    5.040 ^ u_core/fanout6516/X (sg13g2_buf_1)

One pass of post-placement setup repair (``repair_timing``, 75 resized
cells, 21 buffers) removed them. The functional mode's SDC then reads:

================================  ==========  =========
placed, slow corner, func mode    before      after
================================  ==========  =========
setup WNS (flow SDC)              -3.63 ns    -0.57 ns
setup TNS (flow SDC)              -1,058 ns   -1.6 ns
setup WNS, func SDC               not read    +0.01 ns
setup TNS, func SDC               not read    0.00 ns
utilisation                       54%         54%
================================  ==========  =========

The worst functional endpoints after repair::

    max_delay/setup group core_clk
    

The flow's SDC leaves scan_en free, so it also times scan shift at the
functional period. Its three remaining misses (-0.57 ns) are shift hops into
SCD pins through lockup latches, which scan mode times at 40 ns and meets.

Not checked in this run: the clock tree (ideal clocks), hold, the fast
corner, routing, and extracted parasitics. Placed timing is therefore within
the 5% target (WNS no worse than -0.42 ns) only after the post-placement
repair, and the clock tree stage still starts from the unrepaired
3_place.odb.
