Extra DRC rules, the strict antenna deck and the refill
=======================================================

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

=======  ==========================================  ==========================================
layer    before (2bc32d7)                            after (42b374b)
=======  ==========================================  ==========================================
Metal2   80, 52,993, 206,192 squares; 27,753 pieces  80, 52,993, 206,188 squares; 27,756 pieces
Metal3   839, 60,410, 266,641 squares; 74,853 pieces 839, 60,410, 266,639 squares; 74,854 pieces
Metal4   1,801, 80,761, 286,373; 102,283 pieces      the same
Metal5   1,252, 63,002, 271,023; 115,298 pieces      the same
=======  ==========================================  ==========================================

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
What differs was not looked into. The antenna and post stages, the GDS
and the sign-off of the rebuild were still to run when this record was
written (the antenna stage had started).
