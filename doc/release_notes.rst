Release notes
=============

Release 1.0
-----------

Release 1.0 is the signed-off Nowcast-EAM chip, handed to chip integration
and the test house. It is not made yet: its clean release run from an empty
build folder is in progress, and these notes give the figures of the whole
sign-off run of the flow of 2bc32d7 with the fill of 42b374b, and of the
clean rebuild at 0349745, until that run's own figures replace them.

Contents
~~~~~~~~

* The chip as one flat level (``eam_chip``) in a QFN-64 pad ring: four
  station lanes, the shared sync, FFT, equalizer, demapper, deinterleaver,
  Viterbi decoder and SIS check, the SPI target and registers, memory BIST
  of all nine SRAMs and four scan chains.
* The hand-off views that ``make handoff`` builds: the GDS with seal ring
  and fill, LEF, Liberty at the three corners, the netlist, SPEF, the SDC
  of each mode, the lead map and the scan chain order
  (doc/integration.rst).

Main figures
~~~~~~~~~~~~

=================================  =====================  ==========================
figure                             required               measured (2bc32d7)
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
=================================  =====================  ==========================

Known limitations
~~~~~~~~~~~~~~~~~

* The nine main bench runs take 98 s in a whole sign-off run (up to 147 s
  beside other work) against the 40 s that the sign-off command advises.
  The RTL's shift rings and gated clocks set most of the time, and the
  workload's checks need 14.5 symbol periods. The retune, the loop check
  and ``retune_cancel`` stay in the main runs so that both netlists see
  them (doc/verification.rst).
* Timing near the SRAMs rests on the kit's Liberty for the macros, so the
  macro path slacks (1.333 ns into the macros, 1.170 ns out of them) and
  the hold repair at their pins are estimates of that kind.
* The ECO stage's second round routes every signal net again, clock nets
  included, because incremental routes of its changes stopped on pins
  without access (DRT-1231) for a cause not found
  (``runs/eco_hold.rst``).
* Sign-off's antenna check reads only a macro pin's gate area. The
  project's check of the SRAM pins, which counts the SRAMs' own wiring from
  their LEF, stands beside it (worst 187.75 against 200, with 19 diodes at
  the SRAM pins).
* The design has 63,811 logic cells against the planned 32,000 (an
  estimate). The lanes' CIC and half-band delay lines, 2,044 flops a lane,
  make most of the difference (doc/floorplan.rst).
* Eight surviving mutants change no output of the chip, by the steps in
  doc/verification.rst, and the order of the mutant check's pool changes
  from run to run, so the control-logic score is 15 or 16 of 20.
