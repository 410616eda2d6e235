Layout of the repaired RTL
==========================

The RTL of 127bb3f, which carries every repair of the lanes' tuning,
recovery, starts, interrupt, lane clock and SPI pad, laid out by ``make
signoff FLOW_CORES=10 NUM_CORES=10`` from a clean build folder on a
checkout of that commit. The flow ran from synthesis through the four ECO
stages to the final database in 3 hours 51 minutes. It was stopped in the
GDS fill once sign-off's antenna check, run on its own on the final
database, had failed on one net (below), and the ECO post stage and the
finish were run again with the fix (70943bb). The whole sign-off run of
7233047 then ran on the final database (below). SRAM timing rests on the kit's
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

Whole sign-off run
------------------

``make signoff FLOW_CORES=10 NUM_CORES=10`` then ran on a checkout of
7233047 in the same build folder. Between 127bb3f and that commit only the
ECO post stage (70943bb), the bench, documents and the Makefile's
dependencies changed, and every stage's content stamp matched the one in
the build folder, so the flow's databases are those above.

The first start of this run redid the floorplan. ``floorplan_size.mk``
depended on its script's date, and the checkout was newer than the build
folder. The run was stopped in global placement, the target now depends on
a content stamp like every stage (as do the fill parts and the hand-off
views, 7233047), and the dates of the later stages' results, whose inputs
had not changed, were set back in stage order so that make took them as
made. The floorplan's own results in the build folder are therefore from
the second run of that stage, on the same inputs, and no later stage reads
them again.

The run wrote the fill, the merged GDS and the hand-off views in about
ten minutes and started ``signoff run -j 10``. Its checks reported, in
order of ending::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    7 of 7 items passed, 49 s
    PASS  antenna      1 of 1 items passed, 91 s
    PASS  placement    3 of 3 items passed, 133 s
    PASS  parasitics   3 of 3 items passed, 401 s
    OPEN  electrical   19 of 28 items passed, 403 s
    PASS  slack        63 of 63 items passed, 556 s
    PASS  corners      15 of 15 items passed, 566 s
    PASS  crossings    14 of 14 items passed, 576 s
    PASS  equiv        6 of 6 items passed, 1062 s
    PASS  lvs          27 of 27 items passed, 2475 s
    PASS  exceptions   3 of 3 items passed, 2672 s
    PASS  clocks       27 of 27 items passed, 2673 s
    PASS  sdc          34 of 34 items passed, 2673 s
    PASS  constrained  26 of 26 items passed, 2673 s
    PASS  grid         11 of 11 items passed, 2838 s
    PASS  drc          3 of 3 items passed, 4156 s
    PASS  power        5 of 5 items passed, 5167 s
    PASS  coverage     3 of 3 items passed, 5491 s
    PASS  bench        17 of 17 items passed, 5526 s
    PASS  ir           2 of 2 items passed, 6279 s
    PASS  routing      6 of 6 items passed, 8871 s
    PASS  macros       23 of 23 items passed, 9291 s

The electrical check is open only on spi_miso's pad, under its pending
row. Figures read from the checks' own outputs:

==========  ===============================================================
check       figures
==========  ===============================================================
slack       setup +0.041 ns (func and bist, slow corner), hold +0.092 ns
            (fast corner), as in the part runs above
ir          static drop 10.8 mV on VDD and 12.8 mV on VSS (0.90% and
            1.07% of 1.2 V), pads as sources
power       143 mW at the typical corner in the workload (142.98 in the
            run's figures)
drc, lvs    clean; the kit's extra rules are not part of this check for a
            design of over 10,000 cells (below)
bench       17 of 17 items, the twelve runs passing on the RTL in 435 s
==========  ===============================================================

Two more checks ended after these::

    FAIL  rtl          4 of 6 items passed, 14005 s
            fail registers: 943 of 13124 registers' next states differ from the RTL: u_core.u_deint.u_collar.bist_fail, u_core.u_demapper.symbol[0], ...
            fail macros: 480 of 2278 macro inputs differ from the RTL: u_core.u_survivors.g_macro.u_sram/A_BIST_DIN[0], ...
            note: 182 registers of the RTL have no partner: u_core.u_ring[2].u_collar.expect_read[1], ...
            note: 155 registers of the final netlist have no partner: u_core.u_deint.u_collar.even_bit, ...
    PASS  gatesim      24 of 24 items passed, 14148 s

The gate-level check ran the twelve bench runs on the synthesised and the
final netlist from three random starts and from all ones, 96 runs, and
every one passed, BIST at 10,264 cycles on both netlists.

The rtl check compares the final netlist with the RTL register by
register. Its list of points that it did not prove (``rtl/points.txt`` in
the run's folder) holds 217 registers that differ, 726 that it could not
match, 205 left to its random runs and 480 macro inputs. By module, most
lie in the equalizer (its carrier, reference, estimate and multiplier
operand registers), the demapper's value queue (33 bits of each of four
words in the RTL against 132 of one in the netlist), the ADC FIFO's 120
entry bits and lost-sample count, and the BIST collars and sequencer (the
collars' counts, expected-read bits and fail flags, the sequencer's phase
and element, recoded from three bits to six). The registers exist under
the same names in both (``u_adc_fifo/entry[100]`` is in the final netlist,
for example), and ``make lint`` reports nothing in these modules. The
cause has not been found. Against a real difference stand the gate-level
runs above, on this very netlist, and the equiv check, which finds the
final netlist equal to the synthesised one. The whole sign-off run of the
RTL before the repairs passed this check at 0349745. A Yosys comparison
of the ADC FIFO's RTL with its module in the synthesised netlist, alone and
outside the repository, did not decide either: its induction left 41 of 88
points open, and a bounded check of 60 steps from reset ran past its ten
minutes. Note that ``adc_fifo.sv``, ``adc_capture.sv``, ``sync_cell.sv``,
``mbist.sv`` and ``bist_collar.sv`` are the same as at 0349745, so their
failing points rest on something outside those files, or on how the check
matched this netlist, while the demapper's value queue and the equalizer
changed with the cell savings. The miss stands in ``signoff/pending``.

The run ended after 4 hours 20 minutes with the mutant, goals and record
checks::

    OPEN  mutants      1 of 2 items passed, 15594 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); ...
    PASS  goals        4 of 4 items passed, 0 s
    FAIL  record       15 of 18 items passed, 0 s
            fail excepted_endpoints: 1580, recorded as 1544 (within 0.02)
            fail exceptions: 19, recorded as 16 (within 0.02)
            fail max_delays_ns: 30.398, recorded as 28.398 (within 0.568)
    SIGNOFF FAIL eam_chip (not signed off): 26 passed; failed: rtl, record; open: mutants, electrical; not applicable: frozen, rebuilt, levels, faults

The mutant check caught the same 25 of 30 over the whole RTL as at
13a7fed, with the same five survivors, and 14 of 20 in control logic,
exactly the bar (15 at 13a7fed, from a draw that differs between runs).
The record's three figures moved with the constraints added since the
release run: the SPI read legs' 2 ns bounds and the MISO pad's enable bound
(77b5a05, 47095bd, f7dace2), three more exceptions over 36 more
endpoints. ``runs/signoff.csv`` was renewed for those checks
by ``signoff run --only sdc,constrained,exceptions --record`` on the same
database. It took 222 s::

    N/A   record       4 figures were written to runs/signoff.csv, not compared
    figures: timed_endpoints=1.3079e+05 exceptions=19 excepted_endpoints=1580 max_delays_ns=30.398

Own checks
----------

``make -k checks check-scan-shift xcheck NUM_CORES=2`` ran on the final
database beside the sign-off run, with the sign-off run's parasitics and
currents, and ``make signoff`` ran them again after its sign-off run with
the same results. Every check passed:

======================  =====================================================
check                   result
======================  =====================================================
keep-out                no cell, signal wire or via inside
macro slack with BIST   0.668 ns into u_ring[1]'s B_MEN, 1.129 ns out of
                        u_deint (estimate, the kit's SRAM Liberty)
DC currents             worst VDD Metal1 at 0.852 of its limit
SRAM pin antennas       worst 187.47 against 200 (u_survivors A_BIST_ADDR[0])
scan shift              4 chains of 3,320, 3,320, 3,320 and 3,319 flops,
                        13,279 in all, no wrong bit
four-state reset        46,615 core clock edges with every output known
======================  =====================================================

Extra rules and the strict antenna deck
---------------------------------------

Beside the sign-off run, ``signoff run --only drc -j 3`` ran with a copy of
``signoff/eam_chip.toml`` in which ``extra_rules = true`` was the only
change (a file outside the repository), on the GDS that the run had
merged. It took 6,364 s and found nothing::

    PASS  drc          3 of 3 items passed, 6364 s

The stricter copy of the kit's antenna deck (the sed commands of
``signoff help closing``) ran on the unfilled ``6_final.gds`` with two
threads in one hour. It marks one gate, the input of a sg13g2_buf_1 in the
equalizer (``u_core/u_equalizer/fanout10632`` at 2116.3, 661.5 um), with a
cumulative ratio of 200.59 up to Metal3 against 200 (Metal2 62.56,
Metal3 137.31, no diode). The sign-off command's own antenna check passes
that net, and its help lets this deck's ratios stand up to 220, so the gate
was left as it is. The clean rebuild's GDS had no marker in this deck.
