Layout of the repaired RTL
==========================

The RTL of 127bb3f, which carries every repair of the lanes' tuning,
recovery, starts, interrupt, lane clock and SPI pad, laid out by ``make
signoff FLOW_CORES=10 NUM_CORES=10`` from a clean build folder on a
checkout of that commit. The flow ran from synthesis through the four ECO
stages to the final database in 3 hours 51 minutes. It was stopped in the
GDS fill once sign-off's antenna check, run on its own on the final
database, had failed on one net (below), and the ECO post stage and the
finish were run again with the fix (70943bb). Nothing of this layout has
been through a whole sign-off run yet. SRAM timing rests on the kit's
Liberty, so the figures near the macros are estimates of that kind.

Stages
------

Each figure is the stage's own report (slow corner for setup, fast for
hold, the func SDC).

==================  ========  ==========  ==========  ========  ==============================
stage               time      setup (ns)  hold (ns)   overflow  notes
==================  ========  ==========  ==========  ========  ==============================
synthesis           1 min     n/a         n/a         n/a       same cells as the trial of
                                                                da7cfcc
placement           4 min     n/a         n/a         n/a
clock tree          2 min     -0.34       met         n/a       the tree's repair log
global route        23 min    -0.246      -0.166 *    0         5.25 m wire estimate
detailed route      35 min    n/a         n/a         n/a       0 violations, 14 antenna nets
                                                                left to the ECO stages
ECO, routed         n/a       -0.709      +0.038      n/a       extracted, before any change
ECO 1st round       53 min    +0.088      -0.005      n/a       after its reroute
ECO hold round      44 min    +0.041      +0.100      n/a       after its reroute
ECO antenna stage   40 min    n/a         n/a         n/a       three rounds of diodes
ECO post stage      29 min    +0.041      +0.100      n/a       17 slew and 13 capacitance
                                                                misses, all at the output
                                                                pads' board-facing pins
==================  ========  ==========  ==========  ========  ==============================

The global route's hold figure (asterisk) is against the repair's margin of
0.1 ns, on the SPI request synchroniser's first stage. The worst setup
endpoint there was the demapper's ``value_queue``, as in the trial of
da7cfcc. The routed database before the ECO stages missed setup by 0.709 ns
on 11 endpoints (TNS -0.947 ns), which the first round's repair closed with
three cell sizes before its reroute.

Sign-off checks on the final database
-------------------------------------

``signoff run signoff/eam_chip.toml --only lock,size,structure,placement,
macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,
constrained,exceptions -j 4`` on the final database (before the fix below)
took 24 minutes beside the flow and a mutant check. Its verdict::

    SIGNOFF FAIL eam_chip (not signed off): 14 passed; failed: antenna, electrical

===========  ======  ==========================================================
check        result  figures
===========  ======  ==========================================================
slack        pass    setup +0.041 ns (func and bist, slow corner), hold
                     +0.092 ns (func and bist, fast corner); scan +3.561 ns
                     and +0.093 ns; 130,790 endpoints timed
sdc,         pass    the SPI read legs' 2 ns bounds hold with +0.770 ns
constrained,         (spi_miso's flop) and +0.937 ns (read_shift[14]), the
exceptions           request synchroniser's 2 ns bound with +0.564 ns, at
                     the slow corner; 19 exceptions
clocks       pass    clock slew 101.5 ps at the typical corner
routing      pass    no router violation; 3.77 m of wire, 573,276 vias
macros,      pass    utilisation 57.8% of the core; 63,486 logic cells,
placement,           68,211 with buffers and ties
grid, size,
structure,
corners,
parasitics
electrical   fail    19 of 28 items; the capacitance item of every mode and
                     corner on spi_miso's pad, 10.25 pF against 10 pF
antenna      fail    one net, 201.17 against 200 (below)
===========  ======  ==========================================================

spi_miso's pad is the kit's ``sg13g2_IOPadTriOut16mA``, listed under
``[[timing.macro_pin]]``, so the check holds it to its delay tables' range.
Those end at 10 pF, and the pin carries the SDC's board load of 10 pF and
the pad's own 0.25 pF::

    u_pad_east_07_spi_miso/pad           2215.229980 10250.500000 -8035.270508 (VIOLATED)
    u_pad_east_08_irq/pad                2095.279785 10000.000000 -7904.720215 (VIOLATED)

The other output pads, ``sg13g2_IOPadOut16mA`` with tables up to 15 pF,
pass at 10 pF. Every three-state and bidirectional pad of the kit has
tables that end at 10 pF and 0.17 to 0.37 pF of its own at the pad pin
(read from the slow corner's pad Liberty), so no pad choice meets the
specification's 10 pF board load with a three-state MISO. The miss stands
in ``signoff/pending``.

Antenna miss and fix
--------------------

Sign-off's antenna check (``signoff run --only ...,antenna,...`` on the
final database) failed on one net::

    FAIL  antenna      0 of 1 items passed, 74 s
            fail nets: 1 nets break an antenna rule: u_core/net9588 on Metal2 at u_core/u_lane[0]/u_cic/fanout9588/A (ratio 201.17, at most 200.00)

The post stage had seen it too (``nets over the antenna limit after the
diodes: 1``). Its diode round put a diode on the net and routed it again,
and the Metal2 wire into that sg13g2_buf_1 input still read 201.17. The
stage now reads check_antennas' report after the diodes and gives each gate
that it names its next size. sg13g2_buf_2 has 0.2132 um2 of gate area
against 0.1807, which takes the ratio to about 171, and the gate's nets are
routed again. The report parser was tried on the sign-off report of this
database, where it named that buffer, and on a report that names a cell
the design lacks, where it stopped with an error.

The post stage and the finish ran again with the fix, from the antenna
stage's database (``make final`` on 70943bb, 72 minutes). The stage's
report::

    nets over the antenna limit after the diodes: 1
    gate u_core/u_lane\[0\]/u_cic/fanout9588 over the antenna limit: sg13g2_buf_1 to sg13g2_buf_2
    decap cells removed for room within 10 um and 1 rows: 8
    nets over the antenna limit after the sizes: 0

and its final timing is unchanged: +0.041 ns of setup at the slow corner,
+0.100 ns of hold at the fast one.
Sign-off's checks on the new final database (``--only lock,placement,
structure,antenna,routing,slack,electrical,macros -j 8``)::

    PASS  antenna      1 of 1 items passed, 66 s
    FAIL  electrical   19 of 28 items passed, 171 s
    PASS  slack        63 of 63 items passed, 172 s
    PASS  macros       23 of 23 items passed, 226 s
    PASS  routing      6 of 6 items passed, 1109 s

with placement and structure passing too, no router violation on 3.77 m
of wire and 573,283 vias, the same slacks as before the fix
(+0.041 ns setup, +0.092 ns hold) and the same electrical miss at spi_miso's
pad.

Not run
-------

The whole ``signoff run`` (drc, lvs, gatesim, power, ir, equiv, rtl,
crossings and the rest) and the project's own checks of the routed chip
have not run on this layout. Until they have, the README's layout and
sign-off rows stay those of the clean rebuild at 0349745.
