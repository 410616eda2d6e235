Sign-off of the post stage, and the SRAM pins' antennas
=======================================================

This record covers the whole sign-off run of the ECO post stage's
database (flow of 226d648, whose flow files are those of fb74bbd with the
post stage's comment corrected), the stricter antenna deck on the GDS, and
the project's check and flow fix that followed from it. SRAM timing rests
on the kit's Liberty, so figures near the macros are estimates of that
kind.

Whole sign-off run of 226d648
-----------------------------

``make signoff SIGNOFF_ARGS=--record`` in the build folder of the post
stage (14 threads). make ran the post stage again, since its comment had
changed; its report is the same as in ``adder_pass.rst`` (2 cells
changed, 6 nets rerouted, 0 antenna violations), and so is its
extraction (setup +0.0465 ns slow, hold +0.0799 ns fast). The first
``signoff run`` stopped after 11 minutes: with both pins mended,
electrical and clocks failed only on their pending rows ("nothing fails
under the pending row"), so the rows went (226d648) and the run started
again. Its verdicts, 70 minutes in all::

    PASS  bench        14 of 14 items passed, 121 s
            note: the runs took 89 s in all; over 40 s makes gatesim and mutants slow
    PASS  antenna      1 of 1 items passed, 156 s
    PASS  electrical   28 of 28 items passed, 304 s
    PASS  slack        63 of 63 items passed, 339 s
    PASS  clocks       21 of 21 items passed, 452 s
    PASS  gatesim      18 of 18 items passed, 2756 s
    PASS  ir           2 of 2 items passed, 3102 s
    PASS  routing      6 of 6 items passed, 3153 s
    PASS  mutants      2 of 2 items passed, 3699 s
    PASS  lvs          26 of 26 items passed, 4134 s
    PASS  drc          3 of 3 items passed, 4203 s
    SIGNOFF PASS eam_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==========================  ====================  ====================
figure                      0fc458f               226d648
==========================  ====================  ====================
setup, slow corner          +0.046 ns             +0.047 ns
hold, fast corner           +0.093 ns             +0.077 ns
u_ring[0] B_MEN slew        0.5966 ns (limit      within limit
                            0.5952)
halfband2 out_q[5] clock    159.07 ps typical     within 150 ps
pin                         (limit 150)
wire                        3.740 m               3.741 m
power, typical              142.48 mW             142.50 mW
static IR drop              1.06%                 1.06%
bench on the RTL            131 s                 89 s
==========================  ====================  ====================

The bench's time differs from run to run with the machine's load: the
same runs took 131 s when the flow was busy beside them. The worst hold
path is now inside ``u_lane[3]``, from halfband2's ``ring_i[101]`` to the
ring writer's ``sample_count[1]`` (+0.077 ns at the fast corner),
launched through ``eco_clkbuf14420``, the clock buffer from which the post
stage moved the far flop onto a buffer of its own. That path was not
among the 20 that the run of 0fc458f listed (all over +0.092 ns).

The project's own checks after it: keep-out (no cell, signal wire or via
inside), macro path slack (worst 1.332 ns into ``u_ring[3]``'s B_MEN,
1.171 ns out of ``u_ring[0]``), DC currents (worst VDD Metal1 at 0.915 of
its limit), scan shift and capture through the four chains of the routed
netlist (13,187 flops, 0 bits wrong) and the four-state reset check all
pass. The new SRAM pin antenna check below fails.

Stricter antenna deck
---------------------

The copy of the kit's antenna deck that counts no driver joined only by a
higher metal (``signoff help closing``) was run on the unfilled GDS of
0fc458f (``6_final.gds``, 2 threads): 1 h 44 min and 4.7 GB, against more
than 2 h 25 min unfinished on the filled GDS. It marked gates at 11 places,
all inside seven of the SRAMs, and no standard cell. The worst two, both in ``u_ring[0]``::

    Ant.b_Metal2  (1434.77, 2331.29)  m2_ratio 241.66
    Ant.b_Metal2  (1461.29, 2333.925) m2_ratio 211.56, m3 37.11, m4 15.42

The gates lie inside the macro, 48 um above its pin row. The nets reach
them through the macro's own Metal2, and ``check_antennas`` reads only
the gate area of a macro pin, leaving out the cumulative ratio that the
LEF gives for the wiring inside (ANTENNAMAXAREACAR, 66.97 at
``A_ADDR[5]``). For that pin it reads 175.26 on Metal2; with the inner part,
242.23 on the database of 226d648, which is the deck's figure on the GDS
of 0fc458f within 0.3%. Sign-off's antenna check passes the same nets, so
it cannot judge this.

The deck was run again on the unfilled GDS of 226d648 (1 h 21 min). It
marks 11 gates, again all inside SRAMs, with cumulative ratios from 201.98
to 264.99. Each lies at one of the 13 pins that the check below finds over
the limit, and its ratio is the check's sum for that pin plus 0.33 to 0.35.
The check's two other pins, ``u_ring[1]`` A_ADDR[2] (201.37) and
``u_ring[3]`` A_ADDR[3] (210.46), the deck does not mark; why was not
traced.

SRAM pin antenna check
----------------------

``checks/macro_antenna.tcl`` (``make check-macro-antenna``) runs
``check_antennas -net -verbose`` on the net of each of the 2,278 SRAM
input pins, adds the pin's inner ratio from the kit's LEF to the
cumulative ratio of its layer and every layer above, and compares the sum
with the limit that the report gives for that layer (200, or the limit
with diffusion once a driver or diode joins). On the signed-off database
it fails::

    PASS pins: 2278 macro input pins read, 2278 with an inner ratio in their LEF
    FAIL ratio: 16 pins over the limit: ...
         worst u_core/u_ring[0]/u_sram/A_ADDR[8] Metal4 264.65 (191.84 routed) against 200.00

The 16 entries are 13 pins: seven address pins of the four rings, three
pins of ``u_fft_bank[0]`` and one of ``u_fft_bank[1]``, and two of the
survivor memory. Each
routed ratio sits under 200, where the flow's antenna repair stops. That
failure on the signed-off database is the check's failing input; it
stands in ``signoff/pending`` as ``macro_antenna``.

Diodes at the SRAM pins
-----------------------

The post stage of 2bc32d7 reads the same sums before it changes anything,
and puts an ``sg13g2_antennanp`` on the net of each SRAM input pin whose
sum comes within 5% of the limit, which then joins diffusion on Metal1.
legalise_changed moves each diode from the pin to the nearest free site,
42 to 75 um away, beyond the macro's halo. Run on the antenna stage's
database of 226d648, in a build folder of its own (8 threads,
``5_7_eco_post.rpt``)::

    macro pin u_core/u_ring\[0\]/u_sram/A_ADDR[8]: 264.65 on Metal4 with the macro's own wiring, against 200.00; a diode beside it
    ... (one such line for each of 19 pins)
    cells new, resized or moved: 21; nets rerouted: 25
    nets over the antenna limit after the route: 0
    macro pins over the antenna limit with their own wiring: 0

The 19 pins are the 13 over the limit and six between 190 and 200. The
incremental route ended with 0 violations in 22 minutes, and the SRAM pin
antenna check passes on the result (worst ``u_fft_bank[1]`` A_DIN[8],
187.75 on Metal3, 177.91 of it routed). The stage's extraction::

    final   slow  setup wns   0.0465 tns     0.0000  hold wns   0.1964
    final   fast  setup wns   4.6304 tns     0.0000  hold wns   0.0796
    final   slew 17 capacitance 13 fanout over 8 0

The 17 slew and 13 capacitance misses are the output pads' board-facing
pins alone.

Whole sign-off run of 2bc32d7
-----------------------------

The post stage's database above came from its run in a build folder of
its own, with the same command as the make rule and the scripts of
2bc32d7. It was copied into a copy of the build folder of 226d648, the
stage's stamp was renewed and the stage's final extraction run there, so
that ``make signoff SIGNOFF_ARGS=--record`` (14 threads) went on from
finish: finish, GDS and fill took 36 minutes, ``signoff run`` 90 minutes
and the project's checks a few more. Its verdict::

    PASS  antenna      1 of 1 items passed, 146 s
    PASS  electrical   28 of 28 items passed, 322 s
    PASS  slack        63 of 63 items passed, 351 s
    PASS  clocks       21 of 21 items passed, 478 s
    PASS  gatesim      18 of 18 items passed, 3142 s
    PASS  lvs          26 of 26 items passed, 4855 s
    PASS  drc          3 of 3 items passed, 5389 s
    SIGNOFF PASS eam_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and the project's checks after it::

    keep-out check: all passed
    macro slack check: all passed        (worst 1.333 ns into u_ring[3] B_MEN, 1.170 ns out of u_ring[0])
    PASS ratio: 0 pins over the limit; worst u_core/u_fft_bank[1]/g_macro.u_sram/A_DIN[8] Metal3 187.75 (177.91 routed) against 200.00
    em check: all passed                 (worst VDD Metal1 at 0.915 of the limit)
    SCAN PASS 4 chains, 13187 flops, 3553 bits a chain
    XCHECK PASS: 46499 core clock edges with every output known

==========================  ====================  ====================
figure                      226d648               2bc32d7
==========================  ====================  ====================
setup, slow corner          +0.0465 ns            +0.0465 ns
hold, fast corner           +0.0766 ns            +0.0763 ns
SRAM pins over the antenna  13, worst 264.65      0, worst 187.75
limit, own wiring counted
wire                        3.7406 m              3.7407 m
cell area                   1.56687 mm2           1.56697 mm2
power, typical              142.50 mW             142.50 mW
static IR drop, VDD / VSS   0.87% / 1.06%         0.87% / 1.06%
bench on the RTL            89 s                  98 s
==========================  ====================  ====================

With this run the design is signed off at its targets. Not run: the kit's
extra DRC rules (sign-off leaves them out above 10,000 cells) and the
stricter antenna deck on this GDS.
