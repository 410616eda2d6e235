Extra DRC rules, the strict antenna deck, the refill and the release run
=========================================================================

Two checks had not been run on the signed-off GDS of 2bc32d7: the kit's
extra DRC rules, which ``signoff`` leaves out for a design of over 10,000
cells, and the stricter copy of the kit's antenna deck. Both ran on the
database and GDS of that whole sign-off run, unchanged.

Extra rules
-----------

``signoff run --only drc`` ran with a copy of ``signoff/eam_chip.toml`` in
which ``extra_rules = true`` was the only change (a file outside the
repository), with ``-j 3``. It took 9,482 s beside the clean rebuild. The
main rules, the density rules and five of the six extra decks found
nothing. The sixth found six pairs of fill squares too close::

    FAIL  drc          3 of 5 items passed, 9482 s
            fail rule/M2Fil.b: 4 of 'Min. Metal2:filler space = 0.42' at (2000.12, 1898.18) in eam_chip, ...
            fail rule/M3Fil.b: 2 of 'Min. Metal3:filler space = 0.42' at (2000.12, 806.77) in eam_chip, ...

Every marker lies at x = 2000, an edge between two of the 400 um windows in
which ``flow/scripts/fill.py`` places its metal squares. A window saw the
drawn metal and the kit's fill around it, but not the squares that the
window before it had placed, so a square on each side of the edge, on
grids of different offset or size, could stand 0.30 um apart. The channel
pieces already kept the margin from a window's edge, and the squares did
not.

Since 42b374b a window also counts the fill of the windows done before it
as metal. On the same kit fill, Metal2 loses 4 one-micron squares and gains
3 channel pieces, Metal3 loses 2 squares and 1 piece, and Metal4 and
Metal5 keep the same counts:

=======  ===========================================  ==========================================
layer    before (2bc32d7)                             after (42b374b)
=======  ===========================================  ==========================================
Metal2   80, 52,993, 206,192 squares; 27,753 pieces   80, 52,993, 206,188 squares; 27,756 pieces
Metal3   839, 60,410, 266,641 squares; 74,853 pieces  839, 60,410, 266,639 squares; 74,854 pieces
Metal4   1,801, 80,761, 286,373; 102,283 pieces       the same
Metal5   1,252, 63,002, 271,023; 115,298 pieces       the same
=======  ===========================================  ==========================================

Squares are of 4.0, 2.0 and 1.0 um. The refilled GDS was merged by the
make rule's command in a copy of the build folder of 2bc32d7 (the database
and the kit's fill unchanged), and a whole ``signoff run`` was started on
it. The sixth extra deck, run with sign-off's own command line on the GDS
that this run prepared for its DRC, reports no marker::

    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 1617.24 seconds

The refill moves only Metal2 and Metal3 fill, whose rules lie in the
sixth deck (the first holds the front-end rules, the other four
latch-up). All six ran again afterwards, in a second ``signoff run --only
drc`` with ``extra_rules = true`` on the refilled GDS, from the clone of
42b374b with ``-j 3``. It took 9,251 s beside the clean rebuild and found
nothing::

    PASS  drc          3 of 3 items passed, 9251 s
            note: not counted: 813 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

Its deck item reads ``ran 863 KLayout rules, density``, as in the run on
2bc32d7, against 591 for the main rules alone. The markers that it does not
count lie inside the kit's pad cells, and the whole run of the refill
reports the same 813.

The whole run on the refilled GDS, from a clone of 42b374b whose build
folder is that copy, ended::

    PASS  drc          3 of 3 items passed, 5629 s
    PASS  lvs          26 of 26 items passed, 4154 s
    SIGNOFF PASS eam_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its lock check had no lock beside the clone to compare. ``signoff run
--only lock`` from the project's own checkout passed at the same commit.
Every figure of the run equals that of the run of 2bc32d7 but the bench's
time, 114 s against 98 s, on a machine busy with the clean rebuild (setup
+0.047 ns, hold +0.076 ns, 142.5 mW, mutants 86.7% and 75%). The
project's own checks read the database, which did not change, and were
not run again.

Strict antenna deck
-------------------

The stricter copy of the kit's antenna deck (the sed commands of
``signoff help closing``) ran on the unfilled ``6_final.gds`` of 2bc32d7
with two threads, in 1 h 25 min. It reports no marker. On the GDS of
226d648, before the SRAM pin diodes of the post stage, it had marked 11
gates inside the SRAMs (``post_pass.rst``).

Clean rebuild
-------------

``make signoff`` started from an empty build folder in a fresh clone of
e7a9942 (``FLOW_CORES=12``, ``SIGNOFF_ARGS=--release``), with the fill of
42b374b pulled in before it reached the fill. Its databases are identical,
byte for byte, to those of the signed-off flow through both ECO rounds,
although that flow ran its stages with 6, 8 and 14 threads:

==================  ============  ============
database            2bc32d7       clean rebuild
==================  ============  ============
1_2_yosys.v         ea8df122705b  ea8df122705b
2_floorplan.odb     d01535a2eebc  d01535a2eebc
3_place.odb         b2060d7c1c75  b2060d7c1c75
4_cts.odb           b45c54ba39f1  b45c54ba39f1
5_1_grt.odb         c029346a6b08  914578d5067f
5_2_route.odb       fae3b962aa0f  fae3b962aa0f
5_4_eco.odb         a79f46cc0b66  a79f46cc0b66
5_5_eco_hold.odb    86166dbacb82  86166dbacb82
==================  ============  ============

The first 12 hex digits of each file's SHA-1 are given. The global
route's database differs while the detailed route that reads it does not.
What differs was not looked into.

The rebuild was stopped in its antenna stage and resumed in the same
folder at 0349745, whose changes since e7a9942 are documents and the fill
of 42b374b. The remaining stages came out equal as well:

====================  ============  ============
result                2bc32d7       clean rebuild
====================  ============  ============
5_6_eco_antenna.odb   e180cc9b2061  e180cc9b2061
6_final.odb           31d7f73078b1  31d7f73078b1
6_final.v             a3e65f8555b2  a3e65f8555b2
====================  ============  ============

``6_final.gds``, the kit's fill and the filled ``eam_chip.gds`` are not
equal byte for byte to the files of 2bc32d7 and of the refill, but
KLayout's ``strmcmp`` finds no difference between the layouts. So the
extra rules' pass above holds for the rebuild's GDS too. ``6_final.spef``
differs only in its date line.

``signoff run --release`` on the rebuild then gave the release verdict::

    PASS  drc          3 of 3 items passed, 7201 s
    PASS  mutants      2 of 2 items passed, 7327 s
    SIGNOFF PASS eam_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its lock check had no lock beside the clone, as in the refill's run.
Every figure equals that of the refill's run except two. The RTL runs
took 146.5 s (114.4 s before) beside the other checks. Mutants in control
logic were 14 of 20 (70%) against 15 of 20, exactly the bar. With the RTL
and the bench unchanged, control mutant 112 of the draw was
another one: ``sync_search.sv:91``, where ``start`` stuck at 0 keeps
``pair_second`` from being cleared at a search's start, survived, while
the refill's run had drawn an equalizer mutant there and caught it. Why
the draw differed was not looked into. The project's own checks ran after
the sign-off on the rebuilt database, and every one passed with the
figures of 2bc32d7:

======================  =====================================================
check                   rebuild
======================  =====================================================
keep-out                no cell, signal wire or via inside
macro slack with BIST   1.333 ns into u_ring[3]'s B_MEN, 1.170 ns out of u_ring[0]
DC currents             pass, worst VDD Metal1 at 0.915 of its limit
SRAM pin antennas       pass, worst 187.75 against 200 (u_fft_bank[1] A_DIN[8])
scan shift              pass, 4 chains of 3,296 and 3,297 flops, 13,187 in all
four-state reset        pass, 46,499 core clock edges with every output known
======================  =====================================================

The hand-off views (filled GDS, LEF, Liberty at three corners, netlist,
SPEF, the SDC of each mode, the lead map and the scan chain order) were
all written by the same ``make signoff``.
