First routed pass (trial)
=========================

The netlist of commit 35f332a was taken through the clock tree, global and
detailed routing, fill cells, the GDS with the seal ring and metal fill, and
the layout, timing and deck checks of ``signoff run`` (all but the function
and logic checks, since the RTL was changing in parallel). Eight threads,
one ORFS run. SRAM figures rest on the kit's Liberty and LEF, so timing
figures near the macros are estimates of that kind.

========================  ===================================================
stage                     result
========================  ===================================================
clock tree and repair     4 min; setup WNS +0.06 ns (flow SDC), hold left
                          only on scan_out
global route              16 min; 0 overflow, 14% of the tracks; setup
                          +0.06 ns after repair, hold -0.83 ns left on the
                          BIST collars (``runs/clock_tree.rst``)
detailed route            47 min; 0 violations after 5 passes, then one
                          antenna repair and a second route, 0 violations;
                          3.86 m of wire, 596,508 vias
antenna (GRT repair)      219 violations, 0 after five rounds; 145 diodes
finish and GDS            10 min, seal ring from the kit's script
metal fill (kit script)   13 min on Metal1 to Metal5; Activ and GatPoly fill
                          left out, since it does not finish on this die
========================  ===================================================

What sign-off found, and what changed for the next pass:

``DRT-0302 Unsupported multiple pins on bterm adc_data[0]``
    ``place_io_terminals`` gave each port two pins (the pad cell's strip
    and the bond pad). Global routing stopped. Each port now has one pin.

routing/top_layer: ``44 nets above Metal5: adc_data[0] on TopMetal2``
    That one pin was the bond pad's square on TopMetal2. The pin is now the
    Metal5 shape of the pad cell's pad pin.

crossings: ``stage 1 of 2 (u_core.u_adc_fifo.u_lost_gray_sync.stage1[15]) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_2_9``
    Two synchroniser first stages ended a clock branch's run in a chain,
    so they drove a lockup latch. The stitcher now puts each second stage
    right after its first. It also leaves out the lockup latch after the
    falling-edge MISO flop, which would have opened on the capturing edge.

sdc: ``adc_data[0] ...: [3.31, 111.3] ns against the pin edge``
    The SDCs counted port budgets from the mean register clock arrival, but
    at pads sign-off reads them against the clock pin, as the board sees
    them. Every SDC now gives them against the clock pin, and the flow's
    SDC adds the scan-mode tester hold (2 ns) on every board pin, so that
    hold repair covers them.

slack: ``output_hold/scan/fast_1p32V_m40C: -0.46468 ns ... to scan_out[0]; 13 of 17 endpoints``
    In scan mode every output toggles during shift and must hold 2 ns. Only
    scan_out had that hold in the flow. All outputs now have it.

slack: setup -0.26 ns and hold -0.49 ns on the BIST collars' fail flops
    The mbist clock tree, 2 ns late (``runs/clock_tree.rst``). Fixed in the
    tree.

electrical: ``17 pins over; worst u_core/u_lane[3]/u_halfband1/_1809_/A1 2.886 ns (at most 2.507)``
    Extraction reads long nets heavier than the global route's estimate.
    Repair after global routing now keeps 20% of slew and capacitance in
    hand.

clocks: clock-pin slew 243 ps at the typical corner on four lane-3 flops (limit 150), and 64 registers on scan port paths 1.25 ns from the mean (limit 1.2 ns)
    Both on the 100 um tree; judged again on the 300 um tree.

Passed in this run: structure, antenna, placement, grid, macros, corners,
parasitics, constrained (the pending rows for them aside), and setup and
hold everywhere else in all three modes at the slow, typical and fast
corners. The run's power, IR drop, DRC and LVS results are in the table of
``runs.rst`` where they finished; the gate-level workload that power needs
ran for over 40 minutes.

Size. ORFS synthesis of the retune-cancel RTL gives 68,594 logic cells
(buffers and ties aside, as ``signoff``'s size check counts them), against
the specification's ceiling of 64,000. The same RTL synthesised flat
(``SYNTH_HIERARCHICAL = 0``, variant ``flat``) gives 64,471, still over, and
gives up the hierarchy that the reports use, so synthesis stays
hierarchical and the miss is listed.
