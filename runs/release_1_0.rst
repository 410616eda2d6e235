Release 1.0 run
===============

The release run builds the chip from an empty build folder in a fresh
clone and signs it off at the release bars: ``make handoff`` for the flow
and the hand-off views, then ``make signoff SIGNOFF_ARGS="--release
--record"``. The clone started at bf64c00. It was moved on to later
commits between stages, and only documents, records and the hand-off
views' recipe changed among them, so every flow stage ran on the same
inputs (each stage's stamp holds the SHA-256 of its inputs and did not
change). The run has not ended at this commit.

Flow stages
-----------

=====================  ==================  ========  =========================
stage                  ended               threads   wall time
=====================  ==================  ========  =========================
synthesis              Dec 26 20:32        6         2 min
floorplan, placement   Dec 26 20:38        6         6 min
clock tree             Dec 26 20:41        6         3 min
global route           Dec 26 21:11        6         30 min
detailed route, fill   Dec 27 00:26        12        50 min (second start)
ECO first round        Dec 27 02:47        12        1 h 35 min
ECO second round       Dec 27 04:19        12        1 h 31 min
ECO antenna stage      Dec 27 05:47        12        1 h 28 min
ECO post stage         Dec 27 06:21        12        34 min
finish                 Dec 27 06:23        12        2 min to the database
=====================  ==================  ========  =========================

The ECO stages shared the machine with sign-off's gate-level check (three
cores) and the view trials below.

The first detailed route ran with six threads and its violation counts
left those of the flow of 2bc32d7 from the first iterations on. It was
stopped, and the stage was started again with twelve threads, the count
with which the clean rebuild of 0349745 had matched 2bc32d7. The router's
result depends on its thread count, so the thread count is part of the
release's inputs. From then on the databases are equal to 2bc32d7's byte
for byte (first 12 hex digits of the SHA-1):

====================  ============  ============
database              2bc32d7       release run
====================  ============  ============
1_2_yosys.v           ea8df122705b  ea8df122705b
2_floorplan.odb       d01535a2eebc  d01535a2eebc
3_place.odb           b2060d7c1c75  b2060d7c1c75
4_cts.odb             b45c54ba39f1  b45c54ba39f1
5_1_grt.odb           c029346a6b08  58ac3f30823d
5_2_route.odb         fae3b962aa0f  fae3b962aa0f
5_3_fillcell.odb      fae3b962aa0f  fae3b962aa0f
5_4_eco.odb           a79f46cc0b66  a79f46cc0b66
5_5_eco_hold.odb      86166dbacb82  86166dbacb82
5_6_eco_antenna.odb   e180cc9b2061  e180cc9b2061
6_final.odb           31d7f73078b1  31d7f73078b1
6_final.v             a3e65f8555b2  a3e65f8555b2
====================  ============  ============

The global route's database differs again, as it did in the clean
rebuild, while the detailed route that reads it does not. The final
database and netlist are those of 2bc32d7 and of the clean rebuild.

Hand-off views, read as an integrator would
-------------------------------------------

Before the release run reached its views, the views of the clean rebuild
(0349745) were opened once each in the tool that would read them. KLayout
read the GDS (2,885 um square, seal ring, 2.55 million fill shapes on the
fill layers), OpenROAD read the LEF (a 48-pin block) and the three Liberty
models, and Yosys read the netlist against the kit's cells. The lead map
gave 64 leads with five supply pads a side, and the chain order four
chains of 3,297, 3,297, 3,297 and 3,296 flops.

OpenROAD then timed the netlist with its SPEF and the func SDC at the slow
corner, the way an integrator checks a block. Three faults of the views
showed up:

* The SPEF named 211 antenna diodes that the netlist did not hold (211
  STA-1648 warnings, and STA-1650 warnings past their limit of 1,000).
  ORFS writes its final netlist without physical-only cells, and counts
  the diodes among them.
* There was one SPEF, at nominal RC. Sign-off times the slow corner with
  the capacitance 12% higher and the fast corner 12% lower, and the
  Liberty models at those corners had been built from the nominal SPEF.
* The views read the kit's standard-cell Liberty (revision 0.1.4), while
  the flow and sign-off read the flow platform's copy (revision 0.1.3).

With those views the slow corner read +0.119 ns of setup slack where
sign-off had read +0.047 ns. With the SPEF's capacitance scaled to the
slow corner, the kit's Liberty gave -0.079 ns and the platform's Liberty
+0.0465 ns, sign-off's figure. The change of d503337 writes the netlist with the diodes, an SPEF
for each corner, and timing models from the platform's Liberty and the
corner's SPEF. On the views that it makes from the database of 2bc32d7,
OpenROAD reads the netlist and SPEF with no warning and gives +0.0465 ns
setup and +0.1964 ns hold at the slow corner, sign-off's figures to the
last digit. The release run's views come from that recipe. In every mode
and corner the views give sign-off's worst slacks (ns):

=====  ======================  ======================  ======================
mode   slow setup / hold       typical setup / hold    fast setup / hold
=====  ======================  ======================  ======================
func   +0.0465 / +0.1964       +3.1872 / +0.1510       +4.6216 / +0.0763
bist   +0.0465 / +0.1964       +3.1872 / +0.1510       +4.6216 / +0.0763
scan   +4.1388 / +0.2766       +5.1868 / +0.1619       +5.7479 / +0.0763
=====  ======================  ======================  ======================

With the kit's revision 0.1.4 on the corrected views, func at the slow
corner misses by 0.080 ns on three endpoints (TNS -0.181 ns)::

    u_core/u_lane[3]/u_halfband1/sum[33]$_DFFE_PN0P_/D   10.72   10.80   -0.08 (VIOLATED)
    u_core/u_lane[0]/u_nco/x[0]$_DFFE_PN0P_/D            10.09   10.17   -0.08 (VIOLATED)
    u_core/u_sync/u_search/sum[6]$_DFFE_PN0P_/D           9.82    9.84   -0.02 (VIOLATED)

Hold stays met (+0.152 ns slow, +0.046 ns fast) and typical setup is
+3.098 ns. Sign-off itself agrees. A copy of the configuration, kept
outside the repository, names the kit's Liberty as each corner's ``lib``,
and ``signoff run --only slack,electrical`` on the database of 2bc32d7
gave::

    PASS  electrical   28 of 28 items passed, 464 s
    FAIL  slack        61 of 63 items passed, 465 s
            fail setup/func/slow_1p08V_125C: -0.079813 ns (at least 0), u_core/u_lane[3]/u_halfband1/sum[15]$_DFFE_PN0P_/Q to u_core/u_lane[3]/u_halfband1/sum[33]$_DFFE_PN0P_/D; 3 of 27590 endpoints miss, by 0.181 ns in all
            fail setup/bist/slow_1p08V_125C: -0.079813 ns (at least 0), ...
    figures: period_ns=8.398 setup_slack_ns=-0.079813 hold_slack_ns=0.046212

The two revisions differ in the tables of the buffers, the flops and
several AND-OR cells, and on the recovery path of ``u_lane[1]/u_halfband2``
each single-fanout ``sg13g2_buf_1`` is 7 to 16 ps slower. The NCO and sync
search paths carry strings of such buffers (see the worst paths below). Sign-off
reads revision 0.1.3, so this is not a sign-off miss, and it stays open
for the next release, whose flow would read the kit's Liberty and repair
those paths again.

Gate-level runs of the bench
----------------------------

The bench gained two checks after the clean rebuild (3083327), so
sign-off's gate-level check was run alone on the netlists of 2bc32d7
before the release run reached it, with the bench of 637f368 and three
cores beside the release flow::

    PASS  gatesim      18 of 18 items passed, 9306 s

Every main run passed on the synthesised and the final netlist from three
random starts and from all ones.

Worst paths
-----------

These are the five worst endpoints of the core_clk group in sign-off's
reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``) of the clean
rebuild at 0349745, whose databases the release run reproduces so far.
func and bist give the same paths, because BIST's own logic is timed in
func too.

========  =================================================  ==================================================
slack     setup, func and bist, slow corner                  what limits it
========  =================================================  ==================================================
+0.047    ``u_lane[0]/u_nco/iteration[0]`` to ``x[0]``       45 single-fanout ``rebuffer`` cells, 5.40 ns of
                                                             the 7.64 ns data path
+0.110    ``u_lane[3]/u_halfband1/sum[15]`` to ``sum[33]``   a carry chain split between two clusters 720 um
                                                             apart, three nets of 216 to 285 fF from small
                                                             gates, slews up to 1.84 ns
+0.148    ``u_sync/u_search/phase`` to ``sum[6]``            36 ``rebuffer`` cells, 4.37 ns of 7.59 ns
+0.231    ``u_sync/lane[0]`` to ``rotated_im[17]``           the lane select's fanout buffers (14 cells,
                                                             4.10 ns) ahead of the carrier loop's rotation
+0.267    ``u_mbist/bist_port_b`` to ``u_ring[0]`` collar    the port select's fanout over the core (8 cells,
          ``bist_fail``                                      3.37 ns) and three hold delay cells (2.04 ns)
========  =================================================  ==================================================

The two ``rebuffer`` strings do no work. Their cells sit within 36 by 42
um and 29 by 26 um, so they bridge no distance, and hold through the NCO
string has 2.34 ns to spare at the fast corner. An earlier trial that took
such strings out before the repair made setup worse
(``adder_pass.rst``). A timing trial on the routed database of 2bc32d7
with the kit's Liberty 0.1.4 took the two strings out (72 buffers, by
``remove_buffers`` in OpenROAD, the remaining nets keeping their extracted
parasitics, with no route). ``u_lane[0]/u_nco/x[0]`` then has +0.95 ns and
``u_sync/u_search/sum[6]`` +3.96 ns, and only the half-band endpoint still
misses (-0.080 ns), among other endpoints at +0.13 ns. A routed ECO of that
change was not tried. The half-band path needs its lane's cells kept together in the lane
channel, or larger drivers on the three long nets. The lane select and
port select paths would take a register copy of the select next to their
loads.

========  ==================================================================  ==================================================
slack     scan, slow corner                                                   what limits it
========  ==================================================================  ==================================================
+4.139    ``scan_en`` to ``u_spi_target/spi_miso``                            the falling-edge flop: half the 40 ns period less
                                                                              the tester's 12 ns input delay
+7.210    ``scan_in[1]`` to ``spi_miso``                                      the same flop, on its scan input
+17.498   ``scan_lockup_1_4`` to ``u_adc_fifo/lost_count[0]``                 the same half period after a lockup latch
+17.792   ``spi_miso`` to ``u_regs/soft_count[2]``                            a falling-edge launch into a rising-edge flop
+17.798   ``scan_lockup_0_0`` to ``u_adc_capture/capture_data[4]``            as the third
========  ==================================================================  ==================================================

Scan setup has wide margins. Its least is set by the tester's timing and
the falling-edge flop, not by logic.

========  ==================================================================  ==================================================
slack     hold, fast corner (func; scan gives the same first paths)           what limits it
========  ==================================================================  ==================================================
+0.076    ``u_lane[3]/u_halfband2/ring_i[101]`` to ``u_ring_writer/``         a scan hop with no logic between two leaves of
          ``sample_count[1]`` (SCD)                                           lane 3's gated tree, the capture clock 0.22 ns
                                                                              later
+0.084    ``ring_i[24]`` to ``u_ring_writer/ring_wr_en``                      the same kind
+0.093    ``u_equalizer/est_addr[0]`` to ``u_estimates`` ``A_ADDR[0]``        the SRAM's 0.354 ns hold, less its early clock
+0.096    ``u_demapper/block_station[0]`` to ``u_viterbi/pending[1]``         a short path across the decoder
+0.099    ``u_sync/u_carrier_loop/correction[10]`` to                         a short path into the NCO's registered adder
          ``u_lane[0]/u_nco/increment[10]``
========  ==================================================================  ==================================================

The hold repair aimed at 0.1 ns with the flow's own extraction, and these
endpoints came out just under it. A larger hold margin in the ECO stage, or
chain hops kept within one clock leaf, would raise them.

Not run yet
-----------

At this commit the finish's reports, the GDS and fill, the hand-off
views, the sign-off run, the project's own checks, the comparison of the
filled layout with the refill's, and the view checks on the release's own
views are still to come.
