Runs
====

=======================  =======  ==============  ========  ========  ========  ========  ========  ==============================
run                      commit   stage reached   WNS (ns)  TNS (ns)  hold      overflow  DRC       area
=======================  =======  ==============  ========  ========  ========  ========  ========  ==============================
first chip synthesis     6482dc8  synthesis       n/a       n/a       n/a       n/a       n/a       57,910 generic cells
lane with CORDIC mixing  53b1f68  synthesis       n/a       n/a       n/a       n/a       n/a       5,268 cells a lane (was 6,644)
workload, sync loop      53b1f68  RTL bench       n/a       n/a       n/a       n/a       n/a       n/a
first placement          0db675f  detailed place  -3.63     -1,058    not run   not run   not run   73,022 cells, 2.44 mm2
placement, setup repair  0db675f  place repair    +0.01     0.00      not run   not run   not run   2.44 mm2
trial route              35f332a  GDS, signoff    -0.26     -0.33     -0.49     0         0 (DRT)   routed, 3.86 m wire
second pass              9be943c  GDS, signoff    see rec.  see rec.  see rec.  0         0 (DRT)   routed, 3.89 m wire
third pass, no ECO       b6ea327  GDS, part       -0.16     -0.16     +0.07     0         0 (DRT)   routed, 3.81 m wire
third pass, ECO stage    b6ea327  GDS, part       -1.80     -4.69     -0.07     0         0 (DRT)   routed, 3.81 m wire
whole sign-off run       98b422b  GDS, signoff    -2.12     -5.80     -0.07     0         pass      routed, 3.81 m wire
ECO stage, 2nd version   e60c4ce  ECO, own STA    -0.07     -0.12     -0.01     0         0 (DRT)   routed, 3.81 m wire
rebuild, ECO 1st round   972420d  ECO, timing     -0.03     -0.03     -0.05     0         0 (DRT)   routed, 3.81 m wire
ECO 2nd round            972420d  stopped, route  +0.05 *   0.00 *    +0.10 *   0         DRT-1231  not routed
ECO 2nd round, rerouted  f3d9f19  ECO, own STA    +0.085    0.00      +0.155    0         0 (DRT)   routed, 3.91 m wire
whole sign-off run       f3d9f19  GDS, signoff    +0.085    0.00      +0.157    0         pass      routed, 3.91 m wire
adder map trials         665e3cb  clock tree      -0.255    -0.50     -0.374    n/a       n/a       63,811 logic cells
ECO 2nd round, 0.1 ns    989d39a  ECO, stopped    +0.093 *  0.00 *    +0.10 *   0         0 (DRT)   routed, not written
new adder map, routed    082430b  detailed route  -1.10     -5.78     +0.026    0         0 (DRT)   routed, 3.73 m wire
new adder map, ECO 1st   082430b  ECO, own STA    +0.067    0.00      +0.052    0         0 (DRT)   routed, 3.73 m wire
new adder map, ECO 2nd   082430b  ECO, own STA    +0.053    0.00      +0.086    0         0 (DRT)   1 antenna net left
ECO antenna stage        0fc458f  ECO, own STA    +0.047    0.00      +0.089    0         0 (DRT)   routed, 3.74 m wire
whole sign-off run       0fc458f  GDS, signoff    +0.046    0.00      +0.093    0         pass      routed, 3.74 m wire
ECO post stage           fb74bbd  ECO, own STA    +0.047    0.00      +0.080    0         0 (DRT)   routed, 3.74 m wire
whole sign-off run       226d648  GDS, signoff    +0.047    0.00      +0.077    0         pass      routed, 3.74 m wire
ECO post, SRAM diodes    2bc32d7  ECO, own STA    +0.047    0.00      +0.080    0         0 (DRT)   routed, 3.74 m wire
whole sign-off run       2bc32d7  GDS, signoff    +0.047    0.00      +0.076    0         pass      routed, 3.74 m wire
extra DRC rules          2bc32d7  GDS, drc only   n/a       n/a       n/a       n/a       6 (fill)  same database
clean rebuild, release   0349745  GDS, signoff    +0.047    0.00      +0.076    0         pass      equal to 2bc32d7's
whole sign-off, refill   42b374b  GDS, signoff    +0.047    0.00      +0.076    0         pass      routed, 3.74 m wire
extra DRC rules, refill  42b374b  GDS, drc only   n/a       n/a       n/a       n/a       0         same database
outline goal             bf64c00  goals           n/a       n/a       n/a       n/a       n/a       die 8,323,225 um2, pass
CI, before               9574d49  CI              n/a       n/a       n/a       n/a       n/a       1,610 s; mutants 26/30, 15/20
mutants, BIST cut 1,000  daccff8  RTL mutants     n/a       n/a       n/a       n/a       n/a       26/30, 15/20; 1,328 s
mutants, alone           3083327  RTL mutants     n/a       n/a       n/a       n/a       n/a       27/30, 15/20; 1,241 s
CI, cores 10 and 5       3083327  CI              n/a       n/a       n/a       n/a       n/a       1,520 s; mutants 27/30, 15/20
CI, cores 12 and 3       46232a0  CI              n/a       n/a       n/a       n/a       n/a       1,119 s; mutants 27/30, 16/20
CI, beside a route       46232a0  CI              n/a       n/a       n/a       n/a       n/a       1,570 s; mutants 27/30, 16/20
gatesim, new bench       637f368  netlist bench   n/a       n/a       n/a       n/a       n/a       18 of 18 on 2bc32d7's netlists
hand-off views read      d503337  views, STA      +0.0465   0.00      +0.0763   n/a       n/a       sign-off's slacks, 0 warnings
demodulator cell saving  49e24c5  synthesis       n/a       n/a       n/a       n/a       n/a       62,798 logic cells
repairs, RTL and bench   06a3e47  RTL bench       n/a       n/a       n/a       n/a       n/a       62,870 logic cells (8f52112)
sync repair, reverted    65bb7e4  RTL bench       n/a       n/a       n/a       n/a       n/a       64,112 logic cells
sync repair, 2nd round   76f8533  RTL bench       n/a       n/a       n/a       n/a       n/a       63,809 logic cells
repaired RTL, layout     c638749  clock tree      -0.941 *  n/a       n/a       n/a       n/a       stopped in the tree's repair
sync decisions held      c36fbe6  place repair    -0.549    -1.3      n/a       n/a       n/a       trial, see below
sync decisions held      c36fbe6  clock tree      -0.409    -0.7      -0.106    n/a       n/a       trial, see below
sync decisions held      c36fbe6  global route    -0.135    -0.6      met       0         n/a       trial, 5.31 m wire estimate
two more savings         c36fbe6  synthesis       n/a       n/a       n/a       n/a       n/a       63,762 logic cells
mutants, pipelined RTL   c36fbe6  RTL mutants     n/a       n/a       n/a       n/a       n/a       22/30, 14/20; 9,180 s, 3 cores
whole run, repaired RTL  dec8263  detailed route  +0.010    0.00      n/a       0         0 (DRT)   routed, 3.78 m wire
whole run, ECO 1st       dec8263  ECO, rerouted   -0.06     -0.06     +0.101 *  0         0 (DRT)   routed
carrier estimate trial   da7cfcc  clock tree      -0.292    n/a       met       n/a       n/a       63,486 logic cells
carrier estimate trial   da7cfcc  global route    -0.246    -0.8      -0.166    0         n/a       stopped in detailed route
mutants, estimate        fb25c1c  RTL mutants     n/a       n/a       n/a       n/a       n/a       21/30, 12/20; 5,406 s, 14 cores
mutants, estimate        127bb3f  RTL mutants     n/a       n/a       n/a       n/a       n/a       21/30, 13/20; 8,361 s, 4 cores
mutants, new tests       13a7fed  RTL mutants     n/a       n/a       n/a       n/a       n/a       25/30, 15/20; 7,202 s, 4 cores
repaired RTL, layout     127bb3f  global route    -0.246    -0.8      -0.166    0         n/a       5.25 m wire estimate
repaired RTL, layout     127bb3f  ECO post        +0.041    0.00      +0.100    0         0 (DRT)   routed, final database
repaired RTL, layout     127bb3f  signoff, part   +0.041    0.00      +0.092    0         see rec.  slack pass; 1 antenna net
repaired RTL, antenna    70943bb  signoff, part   +0.041    0.00      +0.092    0         0 (DRT)   antenna pass; electrical 1 pad
whole sign-off run       7233047  GDS, signoff    +0.041    0.00      +0.092    0         pass      SIGNOFF FAIL (rtl)
extra DRC rules          7233047  GDS, drc only   n/a       n/a       n/a       n/a       0         same database
rebuild, repaired RTL    bb21881  ECO post        +0.041    0.00      +0.100    0         0 (DRT)   same figures as 127bb3f's
rtl check, each stage    bb21881  signoff rtl     n/a       n/a       n/a       n/a       n/a       pass on all ten databases
rebuild, 2nd machine     5f38b97  ECO post        +0.041    0.00      +0.100    0         0 (DRT)   same figures as 127bb3f's
whole sign-off, stopped  5f38b97  GDS, signoff    n/a       n/a       n/a       n/a       n/a       stopped before rtl ended
=======================  =======  ==============  ========  ========  ========  ========  ========  ==============================

Records: ``lane_size.rst`` (first synthesis and the lane), ``station0_loop.rst``
(the carrier loop), ``placement.rst`` (the first placement),
``clock_tree.rst`` (the clock tree and its gated branches),
``first_route.rst`` (the trial routed pass and what its sign-off found),
``second_pass.rst`` (the routed pass of the frozen RTL), ``rtl_freeze.rst``,
``third_pass.rst`` (decap cells, the ECO stage and the project's fill),
``eco_pass.rst`` (the ECO stage run on the third pass),
``full_signoff.rst`` (the whole sign-off run of the third pass, with the
ECO stage of 1ef8d6e and the fill of 98b422b), ``eco_second.rst`` (the
ECO stage's next version, run on the same database), ``eco_hold.rst``
(the flow rebuilt from an empty build folder and the ECO stage's two
rounds), ``eco_reroute.rst`` (the second round routed whole), ``synthesis_size.rst``
(the adder map and the cell count), ``adder_pass.rst`` (the 0.1 ns hold
margin and the pass of the new adder map), ``post_pass.rst`` (the sign-off
of the post stage and the SRAM pins' antennas), ``extra_rules.rst`` (the
kit's extra DRC rules and the strict antenna deck on 2bc32d7, the refill,
and the clean rebuild with its release run), ``mutant_draws.rst`` (why
the mutant draws differ, and the survivors' tests), ``ci_time.rst``
(the time of CI before and after its cores were shared out),
``release_1_0.rst`` (the release run, and the hand-off views read as an
integrator would), ``repaired_layout.rst`` (the layout of the repaired
RTL and its whole sign-off run) and ``rtl_check.rst`` (the rtl check on
each stage of that layout's rebuild).
The trial's WNS, TNS and hold are sign-off's, func mode at the slow corner
(setup) and all modes at the slow corner (hold), on the first clock tree. WNS and TNS of
the placements are at the slow corner with ideal clocks and estimated
parasitics; the repaired figure is the func mode's SDC. A global route of a
placement from the same RTL by the flow's FastRoute gave 0 overflow; it was
not repeated on 0db675f. The ECO stage's row is sign-off's, setup in func
mode at the slow corner and hold at the fast corner, where it is worst;
so is the whole run's row, whose DRC column is signoff's drc with the
density rules. The second version's row is the ECO stage's own timing
after extraction, which read hold 0.05 ns better than sign-off on the
whole run's worst path. The rebuild's row is sign-off's slack check
alone on the first ECO round's database, finished by hand; the second
round's row (marked with an asterisk) is its own timing before routing, which stopped
(``eco_hold.rst``). The rerouted second round's row is its own timing
after extraction, and the whole run after it is sign-off's, as for
98b422b (``eco_reroute.rst``). The adder map row is the clock tree stage's own
repair log for the synthesis of 665e3cb, setup at the slow corner and hold
at the fast one (``synthesis_size.rst``). The 0.1 ns round's row (marked with an asterisk)
is its own timing before routing; its route ended clean, but the run
stopped before writing the database. The new adder map's routed row is the
ECO stage's extraction before its repairs, its first and second rounds'
rows the extraction after each round's route, and the antenna and post
stages' rows their own extraction after their routes. The whole run of
0fc458f is sign-off's; its DRC column is signoff drc, and it missed on
one slew pin and one clock pin (``adder_pass.rst``).
The whole run of 226d648 is sign-off's too; it gave SIGNOFF PASS, and the
project's SRAM pin antenna check failed on its database
(``post_pass.rst``). The post stage of 2bc32d7 adds diodes at those pins;
its row is its own extraction, and the whole run after it is sign-off's,
which gave SIGNOFF PASS with every own check passing. The extra rules row
is signoff drc with the kit's extra rules on that run's GDS, and the
refill's whole run is sign-off's on the same database with the metal fill
of 42b374b, followed by the extra rules on that GDS (``extra_rules.rst``).
The clean rebuild started from an empty build folder at e7a9942 and ended
at 0349745 with ``signoff run --release``. Its databases but the global
route's are equal to those of 2bc32d7 byte for byte, and its filled layout
to the refill's.


The rows of 127bb3f's layout are recorded in ``repaired_layout.rst``. Its
sign-off row is sign-off's timing, layout and antenna checks run on their
own on the final database, before and after the post stage's antenna
repair.
The whole sign-off run of 7233047 ran on that layout's final database.
It gave SIGNOFF FAIL on the rtl and record checks, with the electrical
and mutant checks open under their pending rows. The
extra rules row is signoff drc with the kit's extra rules on that run's
GDS.

The rebuild of bb21881 ran the flow again from an empty build folder on a
new machine. Its row is the ECO post stage's own extraction, equal to
127bb3f's. Sign-off's rtl check, run alone on the synthesised netlist and
on each stage's database of that rebuild, passed on every one
(``rtl_check.rst``).
The flow ran once more from an empty build folder at 5f38b97 with the same
figures, and the whole sign-off run after it was stopped before its rtl
check ended, with every check that had ended passing but the electrical
one under its pending row (``rtl_check.rst``).

The repaired RTL's layout row (asterisk) is the clock tree stage's own
repair log, setup at the slow corner after 330 iterations, when the run
was stopped (``repairs.rst``).

The detailed route row of dec8263 is the ECO stage's timing of the routed
database before any change (func SDC, extracted parasitics, slow corner);
its global route had no overflow, -0.340 ns of setup and -0.493 ns of hold
at the fast corner on one scan data input, and the stage after it repairs
hold. Its ECO row is the stage's timing after the reroute, with the hold
figure (asterisk) from its repair before the reroute; the second round,
which repairs against these routed parasitics, reached +0.125 ns of setup
and +0.100 ns of hold in its repair, before its own reroute. The three trial rows ran the flow on the RTL of c36fbe6 with one more
input on the carrier loop's quarter select, taken out before that commit,
and without its two cell savings (``repairs.rst``). Each figure is the
stage's own repair log at the slow corner.
