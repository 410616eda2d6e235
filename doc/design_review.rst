Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan. Each finding below came with a failing case, and
the plan was changed for every one. The last column names the test or run
that shows the fix holds. R14 and R15 came from a second reading of the
plan against the requirements, after the RTL was written, and R16 to R22
from testing the laid-out design at its pins against the documents. Bench
runs are the plusargs of
``design.json`` (``test=NAME``). Each bench run named in R1 to R15 but R4
passed on the RTL (sign-off's bench check) and on the synthesised and final
netlists (its gatesim check) in the whole sign-off run of the clean rebuild
at 0349745, which gave SIGNOFF PASS at the release bars, and so did each
sign-off item named. That run is called the release-bar run below, and its
record is ``runs/extra_rules.rst``. Earlier runs are recorded under
``runs/``. The runs of R4 and R16 to R22 are newer and have been run on the
RTL alone (``runs/repairs.rst``), where every one of them passes at
c36fbe6. R21's sign-off item waits for the repaired design's layout.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The carrier loop writes its correction into the host's frequency word,
       so a lane tuned to 1,000 kHz moves to 12 Hz, and a retune is undone at
       the next loop update.
     - serious
     - Only the host writes the word. The loop keeps its own correction per
       lane, and the NCO adds the two in a registered adder. A host write to
       the word or the enable clears the correction and restarts
       acquisition; in the same cycle as a loop update the host wins.
     - bench ``test=workload``: a station with a +12 Hz carrier offset, the
       correction read back non-zero, the frequency word read back as
       written, then a retune of lane 0 in mid-workload and a decoded frame of
       the new station within 10 symbol periods
   * - R2
     - Both single-port banks are busy every cycle of a stage, so stage k+1
       cannot read before stage k's last write, and the service takes at
       least 2,650 cycles, not 2,600.
     - minor
     - The FFT is 2,112 cycles and the service is built up from its parts in
       the specification.
     - bench ``test=workload``: ``SYMBOL_CYCLES`` equals the model's
       prediction; every bank wrapper asserts no read and write in one cycle
       in every run
   * - R3
     - u_deint has two masters. With two stations' symbols completing
       together, the demapper's writes and the Viterbi's row reads meet on
       the single port.
     - minor
     - The demapper's writes have priority, and the Viterbi prefetches its
       next row into a buffer with 64 cycles of slack.
     - bench ``test=workload``: two stations with symbol timing within 2,000
       cycles, decoded frames equal to the model's, port assertion in the
       wrapper
   * - R4
     - 3.72 MHz / 80 is not the OFDM rate, so the symbol window drifts one
       sample every 14.7 symbols.
     - minor
     - adc_dclk is nominally core_clk / 32 and the sync absorbs drift with
       269- and 271-sample symbols.
     - bench ``test=drift`` with ``+adc_ppm=300`` and ``+adc_ppm=-300``
       in the main runs, on cases of four stations from 530 to 1,700 kHz
       sampled by an ADC clock 300 ppm off, so the window drifts against
       each transmitter and the carriers move by up to 510 Hz: every
       station's first good frame within the cold start figure, lock times
       at the drifted rate and SAMPLES_LOST as the read side's 30-cycle
       spacing predicts
   * - R5
     - A flush that resets the Gray write pointer can show 7 stale words and
       a false occupancy of 9, and a flush with adc_dclk stopped never
       completes.
     - serious
     - The flush acts on the read side alone: the read pointer takes the
       synchronised write pointer. A full FIFO drops and counts samples.
     - bench ``test=fifo``: overrun and flush at many phases of adc_dclk
       against clk, and across standby with adc_dclk stopped
   * - R6
     - In scan mode the ADC and SPI flops run on clk while their ports are
       still timed against adc_dclk and spi_sck, which gives -108 ns or
       unconstrained endpoints.
     - serious
     - In scan every port is timed against core_clk with the tester's 12 ns
       and 2 ns, adc_dclk and spi_sck are not defined, and the flow's SDC
       leaves test_mode and scan_en free so shift paths get hold repair.
       Lockup latches sit at hops between clock branches.
     - ``signoff run --early`` in every mode in CI; in the release-bar
       run, sign-off's sdc, constrained (no unconstrained endpoint) and
       exceptions items in scan, and hold in scan met at every corner
       (+0.277 ns slow, +0.076 ns fast); ``make check-scan-shift`` traces
       the ten lockup latches of the chains (0, 4, 4 and 2)
   * - R7
     - Nothing keeps MEN and BIST_MEN low around a BIST_EN edge, as the SRAM
       datasheet asks.
     - minor
     - BIST_EN and BIST_MEN are held low in scan, and the sequencer keeps
       every enable low for two cycles on each side of each BIST_EN edge.
     - assertion in every memory wrapper, active in every bench run; bench
       ``test=bist``, and BIST started during an equalizer pass in
       ``test=retune_cancel``
   * - R8
     - Toggling test_mode in the field switches clock muxes between
       unrelated clocks and leaves state that nothing recovers.
     - minor
     - rst_n must be low whenever test_mode changes, and the board holds
       test_mode low with a pull-down.
     - bench ``test=resets``: test_mode toggled in mid-traffic, then rst_n,
       and recovery of the outputs and the FIFO
   * - R9
     - The lane channel and the cell area were too small once flops are scan
       flops.
     - serious
     - Cell area estimated with 63.5 um2 scan flops, core near 1,900 um, lane
       channel 380 um tall, and the floorplan script sizes from synthesis.
     - first synthesis with scan (area per lane, ``runs/lane_size.rst``) and
       density over the lane channel at placement (49%,
       ``runs/placement.rst``); in the release-bar run, sign-off's
       placement and routing items, on a global route with no overflow on
       any layer. The chip came out about twice the planned size, so its
       core is 2,120 um square, not 1,900 um
   * - R10
     - The SRAM's input hold is 0.92 ns at the slow corner, so 0.3 ns of skew
       leaves -0.30 ns on about 1,100 macro pins.
     - minor
     - The macros' clock branch is tapped ahead of the register tree, and
       room for delay cells is kept at the pin edges.
     - sign-off's hold items in the release-bar run: met at every corner,
       with the worst macro pin at +0.196 ns slow and +0.093 ns fast (both
       on ``u_estimates``), and 1,595 hold delay cells in the final netlist.
       Those figures rest on the kit's SRAM Liberty, so they are estimates
       of that kind
   * - R11
     - A 10 pF board load exceeds every output pad's max_capacitance.
     - minor
     - Outputs use sg13g2_IOPadOut16mA (spi_miso the three-state
       sg13g2_IOPadTriOut16mA) and the pad pins are listed under
       ``[[timing.macro_pin]]`` with the board-load reason.
     - sign-off's slack and electrical items in the release-bar run, with
       the 17 output pad pins under ``[[timing.macro_pin]]`` held to their
       tables at 10 pF, output setup met in every mode (scan's spi_miso is
       strobed against the falling edge, ``runs/eco_pass.rst``)
   * - R12
     - The first floorplan's coordinates collide.
     - minor
     - Every coordinate is derived by the floorplan script from LEF sizes and
       halos.
     - the CI floorplan check: halos, overlaps, macro orientation; sign-off's
       macros item in the release-bar run
   * - R13
     - Signal pads faced macros and the keep-out.
     - minor
     - Signal pads face the logic they serve and supply pads face the
       keep-out. The east side's signals run north end first, from clk down
       to bist_done, ending 10 um above the keep-out, and its three
       southern places are supply pads.
     - the CI floorplan check: pad sides, no signal pad facing the keep-out;
       ``make check-keepout`` on the routed layout after the release-bar run
   * - R14
     - Lane 0 receives a station whose frames carry the alert flag and is
       retuned just after the last symbol of a block is written. The decoder
       still decodes that block, or has it queued, and reports it for
       station 0, so alert[0], its IRQ_STATUS bit, SIS_ID and SIS_INFO show
       a station that the lane no longer receives.
     - serious
     - The lane's restart pulse drops a block that the sync is serving or
       that waits in the decoder, marks a block being decoded so that its
       frame is reported bad, and keeps the alerts unit from taking a frame
       that ends in the restart's cycle.
     - bench ``test=retune_cancel``: lanes 0 and 1 retuned while one block is
       decoded and the other waits, with lanes 2 and 3 decoding the same
       block as a check
   * - R15
     - A lane disabled in the cycle of its ring write stops its clock, so a
       soft reset or BIST that follows does not clear it, and when enabled
       again it writes a pair computed from samples taken before the reset.
     - minor
     - The lane's clock runs until one cycle after the last cycle in which
       the lane was enabled or had a pass of its sequence running, and every
       gated unit runs while soft_rst is high so that the reset clears it.
     - bench ``test=bist``: lane 2 disabled in each cycle from 30 before to
       5 after its first ring write and at four other points, each time
       followed by a soft reset and eight times by BIST, with the wrappers'
       R7 assertions active; ``test=workload``: lane 2's timing
       lock after such a reset comes no earlier than a clean start allows,
       and lane 3, disabled without a reset, writes the pair it held
   * - R16
     - adc_dclk runs 128 ppm slow. The NCO word is f / f_adc x 2^32 for the
       nominal f_adc, so a station at 1,030 kHz sits 132 Hz off in its lane
       and its symbols stretch by 128 ppm. The lane locks but decodes no
       frame. At 300 ppm the offset reaches 513 Hz at 1,710 kHz, against a
       loop pull-in of about 25 Hz.
     - serious
     - Each lane's carrier is measured in the lane before it acquires, and
       an offset of 7.6 Hz or more is loaded into its loop (see R23). The
       tracking search follows the symbol drift.
     - bench ``test=drift`` at +300 and -300 ppm: stations at 530 to 1,701
       kHz, first good frames 122,557 to 194,249 samples after each lane's
       start
   * - R17
     - A decoded station's transmitter restarts (its symbols 6,000 to
       18,000 samples later), adc_dclk stops for 0.3 to 2 ms, or a lane is
       enabled on a channel of noise. The lane stays in tracking with
       LANE_STATUS 0x0007, or claims timing and block lock on the noise,
       and decodes nothing until the host restarts it.
     - serious
     - Acquisition tracks only from a search whose largest metric is 16
       times its smallest. A tracked window that no longer stands out is
       doubtful, and a second one in a row sends the lane back to
       acquisition by itself.
     - bench ``test=recovery``: the restarted station 110,406 samples after
       the restart, no lock claimed on noise and the station 194,332
       samples after it came on, a 48-sample stop followed, and lanes 0
       and 2 found again 182,976 and 110,655 samples after a 1.2 ms stop
   * - R18
     - Lane i decodes station A with alert 1 (IRQ_MASK = 1 << i). The host
       retunes it to station B, which also carries alert 1, and clears
       IRQ_STATUS bit i. B's first good frame leaves IRQ_STATUS at 0 and irq
       low, because the flag keeps A's 1 and the bit was set only on a rise.
     - serious
     - The first good frame after a restart of the lane sets the bit when it
       carries an alert. ALERT and the pin keep their values until then.
     - bench ``test=recovery``: lane 3 retuned from one alert station to
       another, IRQ_STATUS bit 3 and irq with the new station's first frame
   * - R19
     - A lane disabled within 42 cycles of a sample freezes its CORDIC, CIC
       and halfband passes, and when it is enabled again the next sample can
       start while the CORDIC is busy (about one try in ten).
     - serious
     - The lane's clock runs until every pass of its sequence is done, and a
       pair that finishes while the lane is disabled is written in the cycle
       after it is enabled again.
     - bench ``test=recovery``: lane 2 disabled at each cycle of a sample's
       sequence and enabled at each phase of the next, 1,376 pairs, with the
       nco and cic assertions active, then decoding again
   * - R20
     - A second SPI target shares SCK, MOSI and MISO. While the chip is not
       selected it drives MISO low, so the other target's ones read as 0 and
       the two drivers fight.
     - serious
     - MISO is an sg13g2_IOPadTriOut16mA whose enable is the released core
       reset with spi_cs_n low, or test_mode.
     - bench ``test=spi +shared_bus``: a second target read while spi_cs_n
       is high and while rst_n is low, and the pulled-up idle line; the
       four-state reset check expects MISO undriven in reset
   * - R21
     - With both SPI crossing legs at their bound of one core period, bit 15
       can settle 8.398 + 4 x 8.398 + 8.398 = 50.4 ns after the eighth
       rising edge of a read, after the falling edge that takes it at
       10 MHz, and no minimum SCK high time is stated.
     - serious
     - The request leg and the read leg are bounded to 2 ns each, 37.6 ns in
       all, and the interface asks for SCK high for at least 40 ns after the
       eighth rising edge of a read.
     - sign-off's slack item on the two legs, with the sum in the crossing's
       reason
   * - R22
     - One station at 890 kHz, written 59,188 samples before its next
       block. The first loop update applies a start phase 45 degrees from
       the nearest quarter turn as a 25 Hz frequency step, the block's
       marker symbol is smeared, and the first good frame comes a block
       later than the cold start figure allows.
     - serious
     - The first update steps the NCO's phase, in the prefix of the window
       after next, and leaves the frequency at the integrator.
     - bench ``test=recovery``: a first correction of -25.34 Hz, and the
       first good frame 146,966 samples after the write
   * - R23
     - adc_dclk exact and clk 45 ppm slow, stations at 1,300 and 900 kHz.
       The loop, which measured adc_dclk against clk, loads CORR with
       -57.03 and -39.47 Hz, and neither lane decodes a frame. A usual board
       oscillator is 20 to 100 ppm.
     - serious
     - No measurement against clk. An estimate service takes the angles of
       four block sums of the lane's latest 128 samples and loads a present
       carrier's offset of 7.6 Hz or more, then measures again after the
       lane's new start.
     - bench ``test=drift +clk_ppm=300`` and ``-300``: the drift stations
       sampled at the nominal rate with clk 300 ppm off, every station's
       first frame within 216,000 samples
   * - R24
     - Two lanes acquire together after a hold. Lane 0's first commit arms
       the phase step, lane 1's first commit 168 us later arms it again for
       lane 1, lane 0's step never comes and lane 1 gets lane 0's k.
     - serious
     - Each lane has its own armed flag and its own k. Steps are applied
       one at a time, lowest lane first, within the condition's whole
       output sample.
     - bench ``test=starts``: four stations with one symbol timing whose
       lanes start together at the end of a soft reset, and of standby with
       BIST, every first frame within 216,000 samples
   * - R25
     - Every lane waited for the first ADC rate, 16,392 samples after a
       reset and after every hold, so a block starting about 44,000 samples
       after the lane's start was missed and the first frame came after
       216,000 samples.
     - serious
     - A lane acquires from its start at once (there is no rate). Its
       estimate, 145 output samples on, restarts it only for a station 7.6
       Hz or more off.
     - bench ``test=starts``: the block 44,273, 44,919, 43,348 and 43,546
       samples after a write at power-up, a soft reset, standby and BIST,
       first frames within 216,000 samples
