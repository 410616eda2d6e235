Release notes
=============

Release 1.0
-----------

Release 1.0 is the Nowcast-EAM chip signed off for chip integration and the
test house. It is not made yet. These notes give the figures of the clean
rebuild that ended at 0349745, which made the databases of the flow of
2bc32d7 byte for byte and gave SIGNOFF PASS at the release bars
(``runs/extra_rules.rst``). The RTL and constraints have been repaired
since (``runs/repairs.rst``). The repaired RTL is laid out
(``runs/repaired_layout.rst``), and sign-off's rtl check passes on that
layout run alone (``runs/rtl_check.rst``), but no whole sign-off run of it
has passed yet, so the release waits for that and its release run.

Contents
~~~~~~~~

* The chip as one flat level (``eam_chip``) in a QFN-64 pad ring: four
  station lanes, the shared sync, FFT, equalizer, demapper, deinterleaver,
  Viterbi decoder and SIS check, the SPI target and registers, memory BIST
  of all nine SRAMs and four scan chains.
* The hand-off views that ``make handoff`` builds: the GDS with seal ring
  and fill, LEF, Liberty and SPEF at the three corners, the netlist, the SDC
  of each mode, the lead map and the scan chain order
  (doc/integration.rst).
* The BIST and scan procedures for the test house (doc/integration.rst).

Main figures
~~~~~~~~~~~~

=================================  =====================  ==========================
figure                             required               measured (0349745)
=================================  =====================  ==========================
clock                              119.07 MHz (8.398 ns)  met in every mode
setup slack, slow corner           met                    +0.047 ns
hold slack, slow and fast          met                    +0.076 ns
SYMBOL_CYCLES                      under 8,000            2,698
BIST of nine macros                under 12,000 cycles    10,264, pass on both
                                                          netlists
scan chain lengths                 within 10%             3,296 to 3,297 flops
static IR drop                     3% per rail            0.87% VDD, 1.06% VSS
die                                at most 8,323,225 um2  2,885 um square
power, typical corner, workload    reported               142 mW
logic cells                        about 32,000           63,811
=================================  =====================  ==========================

Known limitations
~~~~~~~~~~~~~~~~~

* spi_miso's three-state pad (``sg13g2_IOPadTriOut16mA``) sees the board's
  10 pF and its own 0.25 pF, 10.25 pF, while its delay tables end at 10
  pF, so sign-off's electrical check fails on that pin in every mode and
  corner, and its delay into a full board load is extrapolated past the
  tables' last point. Every three-state and bidirectional pad of the kit
  is characterised only up to 10 pF. A board that keeps the MISO line
  under 9.75 pF stays inside the tables.
* The standard-cell Liberty that the flow and sign-off read is the flow
  platform's copy, revision 0.1.3. The kit's own copy is revision 0.1.4,
  whose tables differ for buffers, flops and several AND-OR cells, and
  whose buffers are slower. With revision 0.1.4, setup at the slow corner
  misses in func and bist by 0.080 ns on three endpoints (TNS -0.181 ns):
  ``u_lane[3]/u_halfband1/sum[33]`` (-0.08), ``u_lane[0]/u_nco/x[0]``
  (-0.08) and ``u_sync/u_search/sum[6]`` (-0.02). Hold stays met (+0.046
  ns at the fast corner). Sign-off's slack check gave these figures when a
  copy of the configuration named the kit's Liberty for each corner, and
  its electrical check still passed (a probe on the database of 2bc32d7,
  outside the release run). The NCO and search paths run through strings
  of single-fanout buffers that the placement repair left
  (``runs/adder_pass.rst``), and revision 0.1.4 makes the NCO path 0.126
  ns longer. In a timing trial without a route, taking the two strings out
  closes both of those endpoints. The half-band endpoint, whose carry chain
  is placed in two clusters 720 um apart, stays at -0.080 ns
  (``runs/release_1_0.rst``).
* The nine main bench runs take 98 s in a whole sign-off run (up to 147 s
  beside other work) against the 40 s that the sign-off command advises.
  The RTL's shift rings and gated clocks set most of the time, and the
  workload's checks need 14.5 symbol periods. The retune, the loop check
  and ``retune_cancel`` stay in the main runs so that both netlists see
  them (doc/verification.rst). The cost is the mutant check's time, which
  sets CI at 1,119 to 1,445 s against its aim of 20 minutes.
* Timing near the SRAMs rests on the kit's Liberty for the macros, so the
  macro path slacks (1.333 ns into the macros, 1.170 ns out of them) and
  the hold at their pins (+0.093 ns at the fast corner) are estimates of
  that kind.
* The ECO stage's second round routes every signal net again, clock nets
  included, because incremental routes of its changes stopped on pins
  without access (DRT-1231) for a cause not found (``runs/eco_hold.rst``).
  This costs about two and a half hours a run.
* Sign-off's antenna check reads only a macro pin's gate area. The
  project's check of the SRAM pins, which counts the SRAMs' own wiring from
  their LEF, stands beside it (worst 187.75 against 200, with 19 diodes at
  the SRAM pins).
* The repaired design has 63,486 logic cells (sign-off's size check on the
  layout of 127bb3f) against the planned 32,000 (an estimate). The lanes'
  CIC and half-band delay lines, 2,044 flops a lane, make most of the
  difference (doc/floorplan.rst).
* The mutant check at 7233047 caught 25 of 30 mutants over the whole RTL,
  against 26, and 14 of 20 in control logic. The five survivors change no
  output, or only a lane's carrier phase, or the equalizer's interpolation
  on channels that no case varies (doc/verification.rst, Mutants). The
  order of the check's control-logic pool changes from run to run.
* The ADC drift runs (design review R4) play stations sampled by an ADC
  clock 300 ppm off, and further drift runs put the 300 ppm on clk with
  adc_dclk exact. Every lane measures its carrier before it acquires
  (specification, Carrier frequency estimate), so tuning does not rest on
  clk. A station 7.6 Hz or more off in its lane starts about 11,600 ADC
  samples later than one on frequency. The audio on the analog host moves
  the measurement in proportion to the offset and the modulation depth,
  by up to 4 Hz at 510 Hz in the testbench's signal (20% at 1 kHz), and
  the loop takes up the rest.
* A lane keeps the quarter turn that its carrier loop chose at its first
  tracked service. When a short stop of adc_dclk turns the carrier by more
  than 45 degrees, the loop turns it back through the frequency, up to half
  a turn. In the recovery run a stop turned lane 3's carrier by about 95
  degrees two windows after its first tracked service, C then moved about
  35 degrees a symbol for five symbols, and the lane's first good frame
  still came with the first block after the spoiled one
  (``runs/repairs.rst``).
