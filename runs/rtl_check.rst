The rtl check on the rebuilt layout of the repaired RTL
=======================================================

The whole sign-off run of 7233047 failed sign-off's rtl check on the
layout of 127bb3f::

    FAIL  rtl          4 of 6 items passed, 14005 s
            fail registers: 943 of 13124 registers' next states differ from the RTL: u_core.u_deint.u_collar.bist_fail, u_core.u_demapper.symbol[0], ...
            fail macros: 480 of 2278 macro inputs differ from the RTL: u_core.u_survivors.g_macro.u_sram/A_BIST_DIN[0], ...

In that same run the final netlist passed gate-level simulation of every
bench run and equalled the synthesised netlist in the equiv check, so the
two checks disagreed about one netlist. That run's build folder is gone
with its machine, so its ``points.txt`` could not be read again.

The rebuild
-----------

The flow ran again at bb21881 from an empty build folder on a new machine
(``make handoff FLOW_CORES=10 NUM_CORES=10``), with the RTL of 127bb3f and
the flow scripts of 7233047. It made the same layout. Every figure that
the ECO stages write matches ``runs/repaired_layout.rst``, and the post
stage sized up the same buffer in lane 0's CIC
(``fanout9588``, sg13g2_buf_1 to sg13g2_buf_2)::

    before  slow  setup wns  -0.7093 tns    -0.9468  hold wns   0.1261
    after   slow  setup wns   0.0877 tns     0.0000  hold wns   0.1903
    after   fast  setup wns   1.4223 tns     0.0000  hold wns  -0.0047
    final   slow  setup wns   0.0412 tns     0.0000  hold wns   0.3080
    final   fast  setup wns   1.4214 tns     0.0000  hold wns   0.0999

========================  =============  ========
stage                     ends at (UTC)  time
========================  =============  ========
synthesis                 01:18          2 min
floorplan, placement      01:31          13 min
clock tree                01:34          3 min
global route              01:53          19 min
detailed route            02:18          25 min
ECO first round           03:00          42 min
ECO hold round            03:45          45 min
ECO antenna stage         04:24          39 min
ECO post stage, finish    05:08          44 min
========================  =============  ========

The rtl check on each stage
---------------------------

``signoff run CONFIG --only rtl -j 2 --out DIR`` ran on each stage's
database while the flow went on. CONFIG was a copy of
``signoff/eam_chip.toml`` outside the repository whose ``files.odb``
named that stage's database, with every other key unchanged. Each run
took its own out folder.

=====================  ======  ===================  =============  =======
database               result  registers proved     random points  time
=====================  ======  ===================  =============  =======
1_synth                pass    13,137 of 13,309     172            632 s
2_floorplan (scan)     pass    13,137 of 13,309     172            613 s
3_4_place_resized      pass    13,138 of 13,309     171            614 s
4_cts                  pass    13,141 of 13,309     168            448 s
5_1_grt                pass    13,139 of 13,309     170            545 s
5_3_fillcell (routed)  pass    13,139 of 13,309     170            567 s
5_4_eco                pass    13,139 of 13,309     170            640 s
5_5_eco_hold           pass    13,139 of 13,309     170            555 s
5_6_eco_antenna        pass    13,139 of 13,309     170            535 s
the same, ``-j 10``    pass    13,139 of 13,309     170            524 s
6_final                pass    13,139 of 13,309     170            524 s
=====================  ======  ===================  =============  =======

Every run passed all seven items. On the final database::

    PASS  rtl          7 of 7 items passed, 524 s
            pass outputs: 13 of 13 outputs proved equal to the RTL
            pass registers: 13139 of 13309 registers' next states proved equal to the RTL
            pass clocks: 13287 of 13287 registers' clocks and edges proved equal to the RTL
            pass resets: 13287 of 13287 registers' resets and sets proved equal to the RTL
            pass macros: 2278 of 2278 macro inputs proved equal to the RTL
            pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
            note: not a full proof: 170 of 42174 compare points rest on 20000 random cycles

The 170 points that rest on random cycles are the products of the
restructured multipliers (the equalizer's and the FFT butterfly's
``product*`` registers, the search's ``square`` and the equalizer's
``interp_product``), the top bits of the equalizer's carrier and one bit
of the demapper's station. The same kind of points rested on random cycles
in the passing run of 0349745. As a control, the check also ran on the RTL
of 0349745 against its own synthesised netlist and passed (13,034 of 13,219
registers proved, 185 points on random cycles, 596 s).

Every point that failed at 7233047 (the ADC FIFO, the BIST collars and
sequencer, the demapper's value queue, the equalizer and the 480 macro
inputs) is proved here, or lies among the 170 above, on the netlist that
gave those failures. So the netlist matches the RTL, and the earlier
verdict came from that run of the check and not from the layout. The two
runs differ in their context: the failing one ran inside a whole sign-off
run with ``-j 10`` beside gate-level simulation, the mutant check and DRC,
and took 14,005 s against about 520 s here. Whether the check's version on
that machine was the present one (1.6d) was not recorded. No flow or RTL
change followed from this.

The second rebuild and a whole run
----------------------------------

The build folder of bb21881 went with its machine, so the flow ran once
more from an empty build folder at 5f38b97 (``make handoff FLOW_CORES=10
NUM_CORES=10``, 01:59 to 06:27 UTC), with the RTL and flow scripts
unchanged. The ECO stages wrote the same figures as before, to the last
digit::

    before  slow  setup wns  -0.7093 tns    -0.9468  hold wns   0.1261
    after   slow  setup wns   0.0877 tns     0.0000  hold wns   0.1903
    final   slow  setup wns   0.0412 tns     0.0000  hold wns   0.3080
    final   fast  setup wns   1.4214 tns     0.0000  hold wns   0.0999

Two runs of the rtl check on this rebuild's clock tree database asked
whether the check's surroundings in a whole run change its verdict. Both
used a copy of the configuration that named that database, as above.

==============================  ======  =============  =======
run                             result  random points  time
==============================  ======  =============  =======
``--only rtl,mutants -j 5``     pass    168            534 s
``--only rtl -j 2`` under make  pass    168            581 s
==============================  ======  =============  =======

The first ran beside the flow, and its mutant check was stopped once the
rtl check had passed. The second was started by a make rule
that includes the project's Makefile, so that it had make's environment.

The mutant check writes its mutated RTL into its own folder of the run
(``mutants/mutated.v``), and the sources under ``rtl/`` kept their
checksums through the run. The Makefile passes no flow variable to
``signoff run``, only TMPDIR and make's own. So neither the mutants nor
make's environment feed another RTL to the rtl check.

``make signoff FLOW_CORES=10 NUM_CORES=10`` then ran at 5f38b97, straight
on from the flow, which every content stamp left as made. The sign-off
command was version 1.6d. Its checks ended in this order before the run
was stopped at 07:35 UTC, 68 minutes in::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  placement    3 of 3 items passed, 49 s
    PASS  structure    7 of 7 items passed, 62 s
    PASS  antenna      1 of 1 items passed, 81 s
    PASS  equiv        6 of 6 items passed, 181 s
    PASS  crossings    14 of 14 items passed, 342 s
    PASS  parasitics   3 of 3 items passed, 1055 s
    OPEN  electrical   19 of 28 items passed, 1056 s
    PASS  corners      15 of 15 items passed, 1057 s
    PASS  slack        63 of 63 items passed, 1058 s
    PASS  grid         11 of 11 items passed, 2565 s
    PASS  drc          3 of 3 items passed, 3023 s
    PASS  lvs          27 of 27 items passed, 3913 s

The rtl check had not ended when the run was stopped. The command runs
the Python part of every check in one process, which was seen using a
whole core at 06:43 and half of one at 07:04. The rtl check's first ABC
input appeared 16 minutes after the check started, against 4 minutes
alone, and that call's log 23 minutes later, although the call takes
0.24 s when repeated by hand on the same input. Its steps between the external tools therefore
wait on the other checks, which would account for the 14,005 s of the
check at 7233047 against about 550 s alone. It does not explain that
run's verdict.

What was not done
-----------------

No whole sign-off run of this layout has ended, so the rtl check has not
passed inside one, and the cause of the failure at 7233047 is not found.
The flow takes about four and a half hours from an empty build folder and
the whole sign-off run about four more. The build folders of bb21881 and
of 7233047 were lost with their machines before a whole run could follow
the flow, and this one was stopped. Whether the check's verdict depends on how long its steps wait in
the shared process (the failing run took 14,005 s) has not been tested.
