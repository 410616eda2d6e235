Nowcast-EAM verification
========================

The chip is checked against a reference model written from the
specification. The model writes the test cases, a workload of four stations
with a retune and a short case cut from it, and predicts what the chip must
report for them. The self-checking testbench ``eam_chip_tb`` drives the
chip's pins with those cases, talks to it over SPI as a host would, and
checks every result at the registers and the pins. A separate short
simulation in Icarus checks that no output is unknown after reset. The
memory wrappers' assertions (see the specification's memories section) are
active in every run.

Reference model
---------------

The reference model is Python 3 with numpy alone. ``model/eam_model.py``
holds the frame, the transmitter and the ADC, ``model/eam_receiver.py`` the
reference receiver, ``model/make_cases.py`` writes the test cases and
``model/check_cases.py`` decodes a case with the reference receiver and
checks it against its expected words. The cases are rewritten byte for byte
by ``make cases``, which runs::

    python3 model/make_cases.py --out tests/cases

Every random value comes from the PCG64 raw stream with a fixed seed, whose
output numpy keeps fixed across releases, so no other seed or library setting
affects the files. Each file starts with one ``//`` comment line that names
this command, which ``$readmemh`` skips.

Signal model
~~~~~~~~~~~~

A station's complex baseband b(n) at the ADC rate is its analog host plus its
OFDM symbols. The host is Ac (1 + 0.2 cos(2 pi 1000 n / f_adc + phase)) with
Ac = 1,100 ADC counts, so the audio sits in bins 5 and 6. The symbols are
built at the OFDM rate with bin k holding its phasor amplitude (A = 16 ADC
counts), the prefix first, and raised to the ADC rate by a windowed-sinc
interpolator (Kaiser, beta 8, 20 OFDM samples each side, cut-off f_ofdm / 2).
The station then reaches the ADC as the real signal

    x(n) = Re( b(n) exp(j (2 pi (f + offset) n / f_adc + carrier phase)) )

where f is the channel frequency and offset the station's carrier offset. A
lane that mixes with exp(-j phase) at the word of f therefore sees b(n)
rotating at the offset, with bin k at f + k x 181.69 Hz, and a real cosine of
amplitude a gives a baseband phasor of a/2 before the lane's gain. The whole
signal, symbol timing included, is shifted by the offset, while the symbol
clock stays at exactly 21,600 ADC samples per symbol. The five stations are
summed, white Gaussian noise of 2 counts rms is added, and the sum is rounded
to 14 bits. A sample outside -8,192 to 8,191 is clipped and flagged with
adc_ovr.

An ADC clock that runs e fast (``drift`` in the model, 300 ppm is 3e-4)
takes sample n at time n / (f_adc (1 + e)). The model then evaluates b and the
carrier at t = n / (1 + e) nominal sample periods, with the interpolator's
taps computed at the fractional offset, so the carrier sits at (f + offset)
/ (1 + e) in the lane's view and a symbol takes 21,600 (1 + e) ADC samples.
At e = 0 the model takes the exact integer path above, so the workload does
not change.

The frame follows the specification. The model fixes these conventions,
which the specification now records.

========================  ====================================================
item                      convention
========================  ====================================================
category bits 17 to 23    bit 0 of the category first, like the identifier
encoder register          seven bits, newest input in bit 6, coded bit 2i the
                          parity of the register AND 133 (octal), coded bit
                          2i + 1 of the register AND 171
programme data            pseudo-random, new for every frame
carrier offset            the whole station, digital part included, is shifted
========================  ====================================================

Stations
~~~~~~~~

Symbol s of a station starts its prefix at ADC sample start + 21,600 s, and
the symbols whose s is congruent to the block phase modulo 4 carry the
markers. Lanes 1 and 2 share their symbol timing exactly, so their symbols
complete together in every block.

=====  =========  ==========  ======  =====  ========  ======  ======  ======
lane   frequency  word        id      alert  category  offset  start   first
                                                                       block
=====  =========  ==========  ======  =====  ========  ======  ======  ======
0      880 kHz    0x3C8B3BD6  0x1C3B  0      0x11      +12 Hz  7,300   50,500
1      1,150 kHz  0x4F1EAE31  0x2D4E  0      0x22      0       15,000  36,600
2      1,420 kHz  0x61B2208D  0x3E51  0, 1    0x4C     0       15,000  79,800
3      1,690 kHz  0x744592E9  0x4F62  1      0x65      0       3,100   3,100
fifth  610 kHz    0x29F7C97A  0x6A75  1      0x3A      -6 Hz   11,700  33,300
=====  =========  ==========  ======  =====  ========  ======  ======  ======

Station 2 carries alert 0 in every block that starts before ADC sample
240,000 and alert 1 from the block at 252,600 on, so its alert rises during
the workload. The fifth station is on air for the whole workload, and lane 0
is retuned to it at sample 220,000, which takes lane 0 from alert 0 to alert
1. Blocks repeat every 86,400 samples.

Over the workload the ADC signal has an rms of 1,998 counts and a peak of
8,114, with no sample clipped. The lane's rounding adds about 0.03 counts rms
per bin against a 16-QAM level of about 49 bin counts.

Test-case files
~~~~~~~~~~~~~~~

Besides the workload and its short cut, the model writes the cases of the
drift and recovery runs, with the workload's noise of 2 counts rms unless
stated.

==========  =======  ==========================================================
case        samples  content
==========  =======  ==========================================================
drift_fast  220,000  four stations (530, 1,030, 1,370 and 1,700 kHz) sampled
                     with the ADC clock 300 ppm fast. The 1,030 kHz station
                     has a carrier of 791 and A = 8.3, and the 530 and 1,700
                     kHz stations carry alert 1
drift_slow  220,000  the same stations with the ADC clock 300 ppm slow
drift_      270,000  the same stations sampled at the nominal rate. Word 15 +
nominal              8i gives the station's first block start
together    270,000  four stations on frequency (620, 960, 1,280 and 1,590
                     kHz, the second and fourth with alert 1) with one symbol
                     timing (offset 8,400) and block phase 2, so their blocks
                     start together, first at sample 51,600
steps       220,000  1,480 kHz (lane 0) and 1,660 kHz (lane 1, alert 1), on
                     frequency, with symbol offsets of 13,000 and 13,640 and
                     block phase 3, so lane 1's symbols come 8 output samples
                     after lane 0's. Word 3 is the stream index (1,000) at
                     which the testbench ends BIST
recovery    850,000  700 kHz (lane 0), whose transmitter restarts at sample
                     200,000 with its symbols 9,000 samples later and a
                     carrier phase of 4.0 rad; 1,240 kHz (lane 1), on the air
                     from sample 93,000; 890 kHz (lane 2), carrier 629 and A
                     = 8.3, a block starting at sample 62,188; 1,600 kHz
                     (lane 3) and 1,420 kHz, both with alert 1. 5 counts rms
                     of noise
==========  =======  ==========================================================

``check_cases.py`` reads the drift cases like the others. Its reference
receiver tunes with the nominal f_adc and has no correction for the ADC
clock, so it decodes no good frame of any station in ``drift_fast`` or
``drift_slow`` (one bad frame at most per lane), while it passes the workload.

``tests/cases/workload.adc.hex`` holds 440,000 samples and
``tests/cases/short.adc.hex`` the first 20,000 of them, one sample per line
as four hex digits. Bit 14 is adc_ovr and bits 13 to 0 are adc_data in two's
complement. The testbench applies them at the nominal rate, one every 32 core
cycles, sample 0 first.

``workload.expect.hex`` and ``short.expect.hex`` hold 32-bit words, one per
line as eight hex digits. 0xFFFFFFFF marks a value that the case does not
reach.

=======  ===============================================================
word     content
=======  ===============================================================
0        station count S (4)
1        ADC sample count
2        predicted SYMBOL_CYCLES
3        ADC sample index at which the testbench retunes lane 0, or
         0xFFFFFFFF for no retune (short case)
4        frequency word of the fifth station
5        station identifier of the fifth station
6        alert flag of the fifth station's frames
7        alert category of the fifth station's frames
8 + 8i   station i, frequency word round(f / f_adc x 2^32)
9 + 8i   station identifier
10 + 8i  alert flag of the last frame decoded before the end of the case,
         or before the retune for lane 0
11 + 8i  alert category of that frame
12 + 8i  ADC sample index by which the first good frame must be decoded,
         or 0xFFFFFFFF (short case)
13 + 8i  alert flag of the first frame
14 + 8i  carrier offset in Hz, signed
15 + 8i  0
=======  ===============================================================

In the drift and recovery cases the station rows hold the same words, with
word 12 + 8i the cold start figure (216,000 ADC samples) counted from the
lane's start and word 15 + 8i a sample index: in the recovery case the
transmitter's restart (lane 0), the station's start of transmission (lane 1)
and a block start (lanes 2 and 3, of the 1,420 kHz station for lane 3). Word
4 of a drift case is the ADC clock's error in ppm. In the recovery case word
3 is the phase, modulo a block of 86,400 samples, at which the stream
resumes after the clock stop, and words 4 to 7 describe the 1,420 kHz
station.

The deadline of stations 0 to 3 is 216,000, ten symbol periods after sample
0 or after the lane's start if that comes later. The fifth station's first
good frame is due ten symbol periods after the retune (sample 436,000). In
the short case no frame completes, so its alert words give the stations'
first frames.

Lane start
~~~~~~~~~~

A lane starts at its restart (a FREQ_LO or LANE_CTRL write) or at the end of
a hold (a soft reset 18 cycles after its write, the write that ends standby,
or bist_done). After a hold its samples start again with the FIFO's first
word, which the testbench places from one ADC edge before the end of the hold
to four after it. A restart leaves the 16 output samples in which the filters
settle unread, so a lane on frequency enters tracking 663 written pairs
after its start. Pair m is written 80m + 79 samples after the start, plus 916
cycles, less the samples that a disabled lane held, and the search after the
lock's pair takes 1,264 cycles more. That puts LANE_STATUS bit 0 about 53,100
ADC samples after the start. The check allows 30 cycles early and 2,000
late, so a stale pair shows as a lock one output period early and a lost
pair as one period late.

A station 7.6 Hz or more off in its lane (the workload's station 0 at +12 Hz,
every station of a drift run with the error on adc_dclk) has its carrier
estimate loaded 145 pairs after the start, which starts its acquisition
again, so its lock comes 808 pairs (about 64,700 samples) after the start.
Until the lock CORR holds the estimate alone, because a lane's first tracked
service steps its phase and changes no correction. The testbench reads CORR
at the lock. It must read 0 for a station on frequency, and lie within 7.6
Hz of the carrier's offset in the lane for a loaded one, since the next
estimate loads what is left from 7.6 Hz on and is accurate at so small an
offset. The carrier's offset in the lane is the station's offset less f x e
for an ADC clock e fast.

Every first-frame deadline of 216,000 samples counts from the lane's start.
The carrier estimate's load is not a start, so a loaded lane has the same
deadline.

The predicted SYMBOL_CYCLES comes from ``predict_symbol_cycles()`` in the
model. It adds 6 cycles for selection and the starts, 45 for the tracking
search, 2,112 for the FFT and 535 to equalize and demap, which gives 2,698
(the specification's throughput section). The workload fails on any other
value.

Reference receiver
~~~~~~~~~~~~~~~~~~

The receiver runs the lanes in integer arithmetic, then the sync, canceller,
FFT, equalizer, demapper, deinterleaver, Viterbi decoder and CRC for each
lane in order of readiness, sharing one service of SYMBOL_CYCLES. Its lanes
follow the plan's first lane arithmetic, not the CORDIC lane as built: an
18-bit NCO phase into 16-bit cosine and sine, a mixer shift of 12, a
fifth-order CIC with a shift of 22, and half-band stages of 11 and 23 taps in
Q15 with rounding and saturation, designed as minimax filters for a 19 kHz
passband.

* stage 1: 325, 0, -1919, 0, 9786, 16384, 9786, 0, -1919, 0, 325
* stage 2: -299, 0, 497, 0, -915, 0, 1640, 0, -3194, 0, 10463, 16384,
  10463, 0, -3194, 0, 1640, 0, -915, 0, 497, 0, -299

The model therefore predicts decoded frames and their deadlines, and not the
lane's samples bit for bit.

Its sync is not the sync as built either. By default it uses a product
metric on first differences with a four-sample back-off, a carrier loop that
drives C to the quarter turn of its phase at the first service, and two
same-way votes to move the window. ``check_cases.py --specification``
selects the plan's first sync instead (the prefix correlation, the loop on
Im(C) and one vote). A lane enabled at sample 0 decodes the workload as
follows.

=====  ===============================  ==================================
lane   default sync                     plan's first sync
=====  ===============================  ==================================
0      first good frame 6.39 symbols    none before the retune
1      5.74 symbols, 4 of 4 good        5.74 symbols, 3 of 4 good
2      7.75 symbols, 4 of 4 good        11.75 symbols, 3 of 4 good
3      8.19 symbols, 4 of 4 good        none, 0 of 4 good
fifth  7.40 symbols after the retune    7.40 symbols after the retune
=====  ===============================  ==================================

Over 40 enable times spread across 200,000 samples, the default sync
decoded the first frame of all four stations in every trial, within 8.53
symbol periods (5.90 million cycles), and decoded every later frame. The
plan's first sync missed the ten-period deadline in 74 of the 160 cold
starts.

Testbench
---------

``tb/eam_chip_tb.sv`` instantiates ``eam_chip`` and drives only its pins. It
runs one test per simulation, chosen by plusargs.

================  ========  ===================================================
plusarg           default   effect
================  ========  ===================================================
+test=NAME        workload  the run below
+seed=N           1         seed of the testbench's random choices
+adc_ppm=N        0         adc_dclk faster than its nominal clk / 32 by N
                            ppm (slower if negative)
+clk_ppm=N        0         clk faster than its nominal period by N ppm,
                            with adc_dclk left at its nominal 268.736 ns
+shared_bus       off       the second SPI target's checks in ``spi``,
                            with MISO pulled up
+parts=N          63        the parts of ``recovery`` that run, one bit
                            each: 1 transmitter restart, 2 station on the
                            air after noise, 4 clock stop, 8 retune between
                            alert stations, 16 lane disabled and enabled, 32
                            cold start of lane 2 at a fixed lead to a block.
                            For ``starts``: 1 LANE_CTRL write after reset, 2
                            soft reset, 4 standby, 8 BIST, 16 four lanes
                            started by a soft reset, 32 by standby and BIST,
                            64 two lanes whose first commits meet
+bist_cut=N       off       ``drift`` starts BIST after its power-on reset
                            and cuts it by rst_n N cycles later, and
                            ``retune_cancel`` cuts its BIST at N cycles
                            instead of 6,000
+period_ns=X      8.398     nominal core clock period
+power_ms=N       off       the workload ends N ms after its stream starts
                            (see the power window below)
================  ========  ===================================================

``+test`` may name several tests separated by commas. They run one after
another in one simulation, each from its own power-on reset and with the
bench's state set back, and the seed counts up from ``+seed`` for each.

The sign-off runs, listed in ``design.json``, are twelve: ``workload``,
``retune_cancel`` followed by ``lane_match`` and ``decode_margin``,
``bist``, ``spi`` (with ``+shared_bus``), ``resets`` twice, ``phases``,
``fifo``, ``test_mode`` and ``estimate_level`` in one run (seeds 1 to 6),
``drift`` with adc_dclk at +300 and -300 ppm, ``drift`` with clk at +300
(after a BIST cut by rst_n) and -300 ppm, ``recovery``, and ``starts`` with
parts 15 and with parts 32 and 64. The sign-off command allows twelve runs,
which is why the short runs share one. Each run prints ``BENCH PASS``, or
``BENCH FAIL`` with the first failing check and stops there. A watchdog
fails a run that is still going after 20 or 40 ms of simulated time, the
workload's length plus 20 ms for the workload, ten symbol periods (58 ms)
for ``retune_cancel``, 36 ms for ``lane_match`` and 35 ms for
``decode_margin``, the case's length plus 8 ms (``drift``) or 10 ms
(``recovery``), and for ``starts`` 216,040 samples for each part plus a
block (255 ms for parts 15). It looks at the time every 0.1 ms, so it fires
at most 0.1 ms late.

The bench waits on only three events (an ADC edge, the ADC clock's run
flag and a numbered SCK edge), counts core clock edges from the time, and
sets test_mode, scan_en and scan_in from a process of its own, since
Verilator evaluates every waited event, and the logic behind pins that a
delayed process writes, at each of its steps. In side-by-side runs on this
machine this took the workload from about 100 s to about 64 s of wall time,
with the same messages and figures. A profile of the workload then put
about 5% of the time in the bench; the rest is the RTL (the halfband and
CIC shift rings of the four lanes about 28%, the gated clocks' scheduling
about 15%, sync's per-lane arrays 7%, the SRAM models 6%). So the main
runs stay well over 40 s (98 s in the whole sign-off run of 2bc32d7, 131 s in
one on a loaded machine).

The main runs cannot reach 40 s with this RTL and these checks. Verilator
simulates about 190,000 core cycles a second with all four lanes running
(1.6 ms of simulated time a second in that run), so 40 s holds about 7.6
million cycles, or eleven symbol periods of 691,200 cycles. The workload's
checks alone need about 84 ms, or 14.5 symbol periods, because the loop check
reads lanes 2 and 3 from sample 311,000 and the retuned lane takes up to
160,000 samples to its first frame. ``retune_cancel`` needs 6.5 symbol periods
(38 ms) for a block lock and the block's last commit. Lanes without turning
rings would save at most the 28% that the rings take. Moving the retune, the
loop check and ``retune_cancel`` to the extra bench would take them out of
gatesim, and the four cold starts (47.6 ms, about 30 s) with the short runs
(about 10 s) would still come to about 40 s.

We therefore keep the retune, the loop check and ``retune_cancel`` in the
main runs, so that both netlists see them, and the RTL is not changed after
sign-off for simulation speed alone. The 40 s is the sign-off command's
advice, printed as a note under a bench check that passes (``the runs took
132 s in all; over 40 s makes gatesim and mutants slow`` in the run of the
lock, bench and goals on 9574d49, beside a flow run). It is not a limit of
the specification, so it has no row in ``signoff/pending``. The miss stands
as a known limitation, with the figures above, and its main cost is the
time of the mutant check in CI.

The testbench acts as the board and the host.

* The SPI host runs mode 0 at 10 MHz, changes MOSI 5 ns after each falling
  edge, keeps spi_cs_n high for at least 400 ns between transfers and starts
  each transfer at a random fraction of a core period. At every rising edge
  where no read value is due it checks that MISO is low, unless test_mode
  has been high or rst_n low at some point since the transfer began. With
  spi_cs_n low and rst_n high MISO must be driven. Outside a transfer it may
  be low or undriven, except in the shared bus checks. The rule that MISO
  is low outside a read value holds in functional mode only. With test_mode
  high the SPI clock branch runs on clk, and on the netlist scan_en then
  makes the MISO flop, the first flop of a scan chain, take its scan input.
  MISO therefore shows scan data in a transfer that test mode interrupts.
  The RTL has no chains and keeps MISO low there.
* MISO has a pull resistor on the board, a weak driver that any pad
  overrides. It pulls down, and up in the ``+shared_bus`` run. Verilator has
  no z value, so an undriven MISO shows only as the pull's level. Outside a
  transfer MISO must read the pull's level, and 25 ns after spi_cs_n rises
  (or in reset) the shared bus checks also move the pull down and up for
  1 ns and require the line to follow it. At every rising edge of a
  transfer the bench makes the same 1 ns test just before the edge, which
  shows whether the chip drives MISO there.
* A second SPI target shares SCK, MOSI and MISO and has its own chip
  select. It sends a status byte and a 16-bit value, and drives MISO only
  while selected. Verilator resolves two enabled drivers of one net as the
  OR of their values, so a fight of the chip's low with the other target's
  high reads as 1. The chip driving MISO outside its transfers therefore
  shows on the idle line, not in the other target's bits.
* adc_dclk runs at 32 nominal core clock periods / (1 + e), with e from
  +adc_ppm, so the cases, which are sampled at clk / 32, keep their stations
  on frequency (268.736 ns at e = 0). With +clk_ppm the core clock's edges
  lie at exact multiples of its half period, each rounded to the 1 ps
  precision, since a half period rounded once would be up to 120 ppm off. Its phase against clk then stays fixed
  between stops of the clock, and the ``phases`` run and the random ADC rates
  of the ``resets`` run move it. The ADC data changes 50 ns after each rising
  edge. The testbench can stop the clock between
  whole periods, give an exact count of edges, and drive adc_ovr from the
  case, low, or high.
* Every reset of rst_n lasts 1 us, the specified minimum, unless stated. The
  testbench checks that every output is low 20 ns after rst_n falls and at
  its end, and that after reset every output is low except tuner_gain, which
  is 8, and spi_miso, which reads the pull's level.
* A register shadow holds the RW fields, so register sweeps compare every
  address with its reset value or the last value written.
* Every LANE_STATUS read in every run is checked for bit 1 without bit 0.
  Block lock means a marker seen since the acquisition, and the lane's
  clears, losses and acquisitions clear it, so it never stands without the
  timing lock.
* The FIFO burst check stops adc_dclk, gives it a burst of fast edges (one
  per 16 or 20 core cycles) and compares the rise of SAMPLES_LOST with the
  range that the read side's 30-cycle spacing allows.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - run
     - what it does
     - what it checks
   * - workload
     - Power-on reset, then lane 2's gated resets as in ``bist`` (disables
       from 923 to 930 cycles after its 80th ADC edge, each followed by a
       soft reset, and a last disable at 625, while a sample pair is being
       computed, also followed by a soft reset). Then BIST runs once, as it
       would at power-up, so the stream starts with the March C- pattern in
       every memory. Then lane 3 is disabled
       625 cycles after its 80th ADC edge with no reset after it, so it
       holds its first pair and 19 later samples. Set-up of the four
       stations from ``workload.expect.hex``, lane 2 first, then the
       440,000 workload samples at the nominal rate. Registers are polled
       every 1,024 samples. At the retune sample lane 0 is retuned to the
       fifth station. Near the end lane 3 is restarted by a LANE_CTRL
       write whose 24th edge comes 220 cycles after the ADC edge of stream
       sample 370,987, about 210 cycles into the service of its last
       marker symbol, while the FFT reads the window. After the fifth
       station's first frame a soft reset is written. At every poll, each
       lane that has held its timing lock for 12 symbol periods reads CORR.
     - CHIP_ID and CHIP_INFO (2 to 6 lanes). BIST ends with bist_done and
       without bist_fail, BIST_FAIL_MAP reads 0, and BIST_CYCLES is non-zero
       and under 12,000 (``FIGURE bist_cycles``). Each station's first good frame
       by its deadline, with SIS_ID, SIS_INFO (alert, category, a non-zero
       frame count), LANE_STATUS 0b111, ALERT and the alert pin, and the
       IRQ_STATUS bit with irq masked, unmasked and cleared. For a station
       with a carrier offset, CORR is non-zero with the offset's sign and
       FREQ reads back the host's word. After the retune, FREQ reads the new
       word and CORR reads 0, and the fifth station's first good frame comes
       within ten symbol periods. CORR read after 12 tracked symbols is
       within 3,220 counts (2.79 Hz) of the station's carrier offset, and at
       least one such read is made. At the end, the alert pins equal ALERT, an
       alert that rose has its IRQ_STATUS bit, and irq follows status and
       mask. ``FIGURE symbol_cycles`` must equal the model's prediction and
       ``FIGURE samples_lost`` must be 0. LANE_STATUS bit 0 of lanes 2 and
       3 rises at their 663rd written pair after their enable (lane 3 holds
       99 samples), and of lane 0, whose station is 12 Hz off, at its 808th,
       where CORR holds the carrier estimate within 7.6 Hz of 12 Hz (see
       Lane start). Every first-frame deadline counts from the lane's
       start. The soft reset at the end, which follows the fifth
       station's last soft values, changes no SIS_INFO, ALERT or IRQ_STATUS
       over the next 25,590 cycles. SYMBOL_CYCLES reads 2,698 before lane
       3's restart and, after a clear, 2,698 again, because the restarted
       pass keeps its marker and writes its soft values. CORR and
       LANE_STATUS of lane 3 then read 0.
   * - retune_cancel
     - Power-on reset, then BIST started and cut by rst_n 6,000 cycles
       later, then lanes 0 to 3 leave a standby hold together on
       the first station whose first frames carry the alert flag, with the
       workload's samples, so that the lanes start at sample 57,720 and
       their first search reads from sample 59,000, and 600 counts rms of
       added noise from sample 59,000 (see below). The first marker symbol is
       seen as LANE_STATUS bit 1, within four symbol periods of the start. Three symbol periods later the commit of
       the block's last symbol is seen as a change of CORR_LO on lanes 0
       and 1, and lane 0 is retuned at once to an empty channel midway
       between stations 0 and 1, lane 1 to a station without alerts, and
       IRQ_STATUS is cleared. Lane 0's block is then being decoded and lane
       1's waits. One symbol period later, when lane 2's next commit is
       seen, BIST is started 2,010 cycles after it, while lane 3's symbol
       is being equalized.
     - Outputs at their reset levels and STATUS 0 after the cut BIST,
       whose memories must return to the datapath for the decoding below.
       alert[1:0] and irq never rise (IRQ_MASK 0x0003), and 42,650 cycles
       after the retune ALERT and IRQ_STATUS read 0x000C, SIS_ID and
       SIS_INFO of lanes 0 and 1 read 0, their LANE_STATUS bit 2 and CORR
       are 0, and FREQ reads the new words. Lanes 2 and 3, which kept the
       station, show that the block decodes: LANE_STATUS 0b111, one good
       frame with the station's identifier, alert and category. After the
       marker symbol all four lanes read the same CORR, since they took the
       same samples from the same cycle. The BIST in mid-pass passes with
       the wrappers' assertions silent, and ALERT and IRQ_STATUS keep their
       bits.
   * - lane_match (in the retune_cancel run)
     - Power-on reset, then lanes 0 to 3 leave a standby hold together on
       station 0 of ``drift_fast`` (530 kHz, 159 Hz off in the lane), with
       the case from sample 23,000. Once lane 0's carrier estimate is seen
       in CORR_LO, the other lanes are disabled. Lane 0 then locks and
       tracks from symbol 3. At case sample 114,754, 580 samples before the
       prefix of its third tracked window (symbol 5), the stream leaves out
       two samples.
     - After the estimate, lane 0's CORR lies within 7.6 Hz of -159 Hz and
       every lane reads the same CORR, since the four estimate services
       follow each other within one pair period and read the same samples.
       Lane 0 locks at its 808th pair (within four), and its CORR keeps the
       estimate until the skip. The third service then moves CORR by
       exactly 34,814 (see below).
   * - decode_margin (in the retune_cancel run)
     - Power-on reset, then lane 1 leaves a standby hold on the alert
       station of the workload as in ``retune_cancel``, and 800 counts rms
       of noise are added from sample 59,000.
     - A good frame with the station's identifier, alert and category by
       sample 179,900, from the block that ends at sample 175,900.
   * - bist
     - Power-on reset and traffic from the short case, then two BIST runs
       started by CONTROL bit 3, the first with over-range samples fed and
       adc_dclk stopped near its end, the second with adc_dclk running.
       During each run a second start is written and station 1's frequency
       word is written. Then lane 2's gated resets: after a soft reset with
       adc_dclk stopped, lane 2 is disabled 400, 1,040, 1,680 and 2,320
       cycles after its 80th ADC edge and at every cycle from 895 to 930
       (its first ring write falls in this range), a soft reset follows,
       and BIST runs after the seven disables from 922 to 928 and after a
       last one at 925.
     - STATUS shows BIST running and the datapath held, and bist_start reads
       0. irq rises within 12,100 cycles, bist_done is 1 and bist_fail 0,
       STATUS is 0x0001, BIST_FAIL_MAP 0, BIST_CYCLES non-zero, under 12,000,
       within 2 below and 10 above the count measured at the pins, and equal
       in both runs (``FIGURE bist_cycles``). IRQ_STATUS is 0x0100 and
       clearing it drops irq. The word written during BIST reads back. After
       BIST the AGC sees no stale over-range word over 4,200 samples, a run of
       over-range words steps the gain down by one, and the FIFO burst check
       passes. After each gated reset lane 2's LANE_STATUS and CORR read 0,
       and the memory wrappers' assertions (MEN and BIST_MEN low around
       every BIST_EN edge, no port collision) stay silent.
   * - spi
     - Register sweeps of all 128 addresses after reset and after writes,
       CONTROL fields, writes to read-only and unmapped addresses, transfers
       cut after 1, 7, 8, 9, 16 and 23 edges, and back-to-back transfers at
       the shortest gap. First, with ``+shared_bus``, 14 reads of the second
       SPI target with spi_cs_n high, two of them with rst_n low, its MOSI
       frames being writes of standby, and chip reads between them at the
       shortest gap.
     - The second target's bits read exactly on the line. In reset and
       between transfers the line reads 1 and follows the pull both ways, so
       the chip leaves it undriven. standby and CONTROL are unchanged by the
       second target's frames. Reset values, RW
       fields of every station, unmapped addresses reading
       0. standby rises within six core cycles of the 24th edge, and STATUS
       reads 0x0010 in standby. The manual gain drives tuner_gain and
       AGC_STATUS. Read-only and unmapped addresses ignore writes, and a cut
       transfer changes nothing. A read straight after a write returns the
       new value. SAMPLES_LOST stays 0.
   * - resets
     - Each reset alone in mid-traffic (rst_n during an SPI write, a transfer
       cut by spi_cs_n, a soft reset, standby), then each again from four
       random start states (random registers, adc_dclk within 300 ppm of
       nominal, any over-range mode, sometimes a BIST in progress), then all
       together (a soft reset running, a cut transfer and rst_n 1 to 12
       cycles after a write's 24th edge).
     - A register access in the first cycle after each reset, outputs at
       their reset levels, registers at their reset values (after rst_n) or
       unchanged (after the others), CONTROL bit 0 and STATUS bit 3 clear
       after a soft reset, STATUS 0x0010 in standby and 0 after it, and the
       FIFO burst check after each case.
   * - phases
     - rst_n at 14 offsets from a rising edge of adc_dclk (0 to 7 core
       cycles, then every 4 up to 28), at 8 offsets after a write's 24th
       edge, and at 6 offsets after a read's eighth edge with rst_n held 2.2
       us.
     - The first access after each reset, outputs at their reset levels,
       SAMPLES_LOST 0, the cut write not applied (CONTROL 0), a read cut by
       the reset shifting out 0, and the FIFO burst check.
   * - fifo
     - Fast adc_dclk bursts, overruns in standby with adc_dclk stopped after
       20 to 35 edges (the write pointer at every position), standby left at
       16 phases of adc_dclk against clk with over-range words in the FIFO,
       soft resets at 8 phases, and three BIST runs (adc_dclk stopped, then
       two phases).
     - Drops within the bounds of the burst check. In standby with adc_dclk
       stopped, either no word is dropped for every length or exactly the
       words beyond eight, the same way for every length. SAMPLES_LOST does
       not move in plain traffic. After the flushes the AGC sees no stale
       over-range word, a run of over-range words steps the gain down, and
       STATUS reads 0x0001.
   * - test_mode
     - test_mode raised during an SPI write at each level of adc_dclk, once
       alone and once with scan_en and random scan_in for 300 cycles, then
       lowered and followed by rst_n.
     - The first access after the reset, outputs at their reset levels,
       registers at their reset values, the FIFO burst check, and an AGC step
       down on over-range words. MISO is not checked in the write that test
       mode interrupts.
   * - estimate_level
     - Two carriers of the testbench's own instead of a case, each 300 Hz
       above the word of its lane (880 kHz on lane 0, 1,420 kHz on lane 1),
       with 3 counts rms of noise. Lane 1's carrier has an amplitude of
       1,000 counts throughout. Lane 0's has 40 counts until 115 output
       pairs after its LANE_CTRL write and 1,000 from then on, so its first
       estimate (pairs 17 to 144) sees it only in the last of its four
       blocks. CORR and LANE_STATUS are read 170 pairs after the start
       (about 3.7 ms).
     - Lane 0 reads CORR 0 and LANE_STATUS 0, because a carrier is present
       only when every block sum reaches the level, and 40 counts give a
       block mean of about 75 ring counts against the level of 128. Lane 1
       reads CORR within 7.6 Hz of 300 Hz, the load of its first estimate.
   * - drift
     - Power-on reset with adc_dclk 300 ppm fast (``+adc_ppm=300``) or slow
       (``+adc_ppm=-300``) against its nominal rate, and the case
       ``drift_fast`` or ``drift_slow`` streamed from sample 0. With
       ``+clk_ppm=300`` or ``-300`` clk is off instead, adc_dclk is exact
       and the case is ``drift_nominal``. The run with clk 300 ppm fast
       also starts BIST and cuts it by rst_n 6,000 cycles later
       (``+bist_cut=6000``), in the checkerboard pass. Then the four
       stations are set up with the host's words for the nominal f_adc,
       lane 0 first, and run until every station has decoded a frame, at
       most 220,000 samples (59 ms).
     - LANE_STATUS bit 0 of each lane rises at its 808th written pair after
       its write at the drifted rate (its 663rd with the error on clk),
       within 2,000 cycles plus one search and one tracked service (1,264
       and 2,698 cycles) for each lane enabled before it. CORR at the lock
       lies within 7.6 Hz of -e x f (-159 to -510 Hz at +300 ppm), and reads
       0 with the error on clk. Every lane keeps bit 0, read every 1,024
       samples. Each station's
       first good frame within 216,000 samples of its start, with SIS_ID, SIS_INFO, ALERT
       and its pin and the IRQ_STATUS bit as the case gives them.
       SAMPLES_LOST rises by the ADC words in excess of one per 30 core
       cycles, give or take the FIFO's eight words and one more, and never
       below 0. At 300 ppm either way a word takes 31.99 or 32.01 cycles,
       so no word may be lost.
       After the cut BIST the outputs are idle and STATUS reads 0, and
       the frames show that the estimates memory is back with the
       equalizer.
   * - recovery
     - Power-on reset, IRQ_MASK 0x0008, the ``recovery`` case from sample 0.
       Each lane is enabled and then tuned, which starts it. Lane 2's
       FREQ_LO is written at sample 89,400, 59,188 samples before a block
       of its station, while the other lanes acquire. Lane 0's transmitter
       restarts at sample 200,000. Lane 1 is enabled on its station's
       channel 93,000 samples before the station comes on the air, and
       after its first frame adc_dclk stops for 48 samples. Lane 3 is
       retuned from its alert station to the 1,420 kHz one 45,000 samples
       before a block of it, then IRQ_STATUS is cleared. After its first
       frame lane 2 is disabled at each of the 43 cycles after an ADC edge
       and enabled 345 to 3,871 cycles later at each of the 32 cycles of
       the ADC period (1,376 pairs), then restarted 45,000 samples before a
       block. Last, adc_dclk stops for 1.2 ms while the stations go on
       sending, and the stream resumes 4,465 samples on, 9,000 and 22,188
       samples before blocks of lanes 0 and 2.
     - Every station's first good frame within 216,000 samples of its
       start (lane 2's cold start included). After each disturbance the lane's
       next good frame with its station's identifier within 216,000
       samples of the station being back, without a host write, and frames
       are counted from 2,000 samples after it. The 48-sample stop is such
       a disturbance for every lane still waiting for a frame, which then
       counts from the stop's end. Lane 1 reads LANE_STATUS
       bits 0 and 1 clear at every poll before its station comes on the
       air, and keeps 0b111 after the 48-sample stop with its next frame
       within a block and 4,000 samples. Lane 3 reads ALERT bit 3 and the
       alert pin high until the new station's first frame, IRQ_STATUS 0
       with irq low after the clear and until then, and bit 3 set with irq
       high with that frame. No assertion fires in the re-enable sweep, and
       SAMPLES_LOST does not move over the clock stop. ``+parts`` selects
       the disturbances.
   * - starts
     - Power-on reset and BIST, whose length at the pins times the BIST
       holds below. With ``+parts=15``, one station (1,370 kHz of
       ``drift_nominal``) on lane 2 is enabled by a LANE_CTRL write 44,273
       samples before a block. After its first frame the lane is restarted
       by a soft reset, by 16,000 cycles of standby with adc_dclk running,
       and by BIST, each ending 44,918, 43,348 and 43,546 samples before
       that block. The stream jumps back to the block's lead just before
       each hold. With ``+parts=32``, the four ``together`` stations are set
       up, then standby, BIST, and the end of standby during BIST, and
       bist_done comes 88,058 samples before a block of every station.
       ``+parts=16`` starts them by a soft reset instead. With
       ``+parts=64``, lanes 0 and 1 are set up on the ``steps`` stations,
       lanes 2 and 3 are disabled, and both lanes are started by standby
       and BIST as in part 32, with bist_done at stream sample 1,000.
       Lane 1's symbols come 8 output samples after lane 0's, so its first
       tracked commit falls while lane 0's phase step waits, and lane 0's
       second service comes before lane 1's step. Part 64 runs before
       parts 16 and 32.
     - For each start of the single lane, LANE_STATUS bits 1 and 0 and CORR
       read 0 after it, CORR still reads 0 40,000 samples later, LANE_STATUS
       bit 0 rises at its 663rd pair (see Lane start), and the first good
       frame, from that block, comes within 216,000 samples of the start.
       The next block would end past that. For the four lanes started
       together, every first good frame within 216,000 samples of
       bist_done, with SIS_ID, SIS_INFO, ALERT, its pin and the IRQ_STATUS
       bit. In those parts and in part 64, CORR of every lane is read at
       each poll up to its first good frame and must stay within 14,421
       counts (12.5 Hz) either way, as derived below.

Part 64 of ``starts`` tells the per-lane phase steps from the single step
of the RTL before them (623bc69), on which a first commit of another lane
took over the one armed step, and the step added the register that every
service's normalisation overwrites. In the ``steps`` case both lanes acquire
together and their first tracked windows start 9 output samples apart, so
lane 1's first commit comes 172 us after lane 0's. On 623bc69 lane 0's step
(k = +6, for C at 36.5 degrees from its quarter turn) is never applied, and
lane 1's step adds the +6 of lane 0's second service instead of its own -5
(C at -26 degrees), which puts lane 1's third window at -59.7 degrees. The
third services then write CORR of 22,219 counts on lane 0 and -32,028
(-27.75 Hz) on lane 1, and the run, with the limit then at the 12,315
counts of exact rounding, failed at lane 0::

    BENCH FAIL lanes whose first commits meet, started by standby and BIST: lane 0 reads CORR 0x000056cb (19.25 Hz) 121446 samples after its restart, on a station on frequency (12315 counts allowed)

On that RTL both blocks still decode, lane 1's with one spoiled symbol, by
165,936 and 166,010 samples after bist_done, so the frame checks alone do
not catch the fault in this case. The same check fails part 16 there (lane
0 at -25,836 counts, 22.38 Hz), while part 32 passes (5,361 counts at
most). Part 64 runs before parts 16 and 32, because after part 32 that
RTL's one step slot still names lane 3, which part 64 disables, and then
neither lane's step is armed at all. On the present RTL each lane applies
its own step, and the largest CORR before the first frame is 911 and 720
counts in part 64, 3,576 in part 32 and 2,369 in part 16.

The limit of 14,421 counts follows from the specification's carrier loop.
At the first tracked service the phase of C lies within 45 degrees of the
stored quarter turn, and e = 2^14 r tan(phase), where r = abs(Re)/2^p lies
between 1 and 2. The step of k/64 turn, with k round(5e / 2^14) or one
less, leaves at most 22.5 degrees (19.5 degrees if k were always the
rounded value). The third service's error is then at most 2^15 tan(22.5
degrees), and CORR, that error plus a sixteenth of it in the integrator, at
most 14,421 counts (12.5 Hz). The proportional gain is at most about 1.1
per symbol, and a linear model of the loop with the service's half-symbol
delay gives later corrections of at most half the third service's, so the
limit holds up to the first frame. A lane whose step is lost or takes
another lane's value can sit 45 degrees or more from its quarter turn,
which gives up to 34,815 counts (30.2 Hz). The failures on 623bc69 above
(22,219 and 25,836 counts) lie above the present limit too, though that
RTL was not run again with it.

The workload's loop check rests on the specification's figure for the
carrier loop, which stays within 0.05 rad per symbol after 5 to 12 symbols.
A frequency error of 0.05 rad per symbol period (5.805 ms) is 1.37 Hz, or
1,582 correction counts of 0.866 mHz, and a phase error of 0.05 rad adds at
most 0.05 x 2^15 = 1,638 counts of proportional term. CORR read 12 or more
symbol periods after a lane's timing lock must therefore lie within 3,220
counts of the station's offset. Lane 0 is retuned and lane 1 restarted
before they have tracked that long, so the workload checks lane 2 from
about sample 311,000 to the end and lane 3 from there up to its restart at
sample 370,987. The case gives no offset for the fifth station, so lane 0
is not checked after the retune. In the workload on the RTL, 127 such reads
were at most 203 counts from the offset. In
sign-off's mutant check, bit 14 of the loop's error register stuck at 0
turns a small negative error into about -16,400 counts, and the workload
then fails at sample 311,336, where lane 2 reads 14,904 counts.

``retune_cancel`` adds noise to the case's samples from a generator of the
testbench's own (four uniform terms, so nearly Gaussian), clips the sum to
14 bits and sets adc_ovr where it clips. The level comes from the RTL, not
from the model, whose lanes and sync differ from the RTL's and which
therefore cannot predict the soft values near the decoding threshold. With
the level changed in a copy of the testbench, lanes 2 and 3 decoded the
block at 400, 600, 700 and 850 counts rms and lost it at 925 and 1,000.
The run uses 600, which leaves 3 dB of margin, so the check shows that the
decoder keeps that margin rather than a figure of the specification. In
sign-off's mutant check, one path-metric bit of a Viterbi butterfly stuck at
0 loses lane 2's block at this level (ALERT reads 0x0008).

``decode_margin`` holds the decoder to a smaller margin on a single lane.
With the level changed in a copy of the testbench, lane 1 decoded its block
at 800, 850 and 900 counts rms and lost it at 950 and 1,000, so 800
leaves 1.5 dB. In sign-off's mutant pool, bit 2 of the odd candidate of
butterfly 0 stuck at 0 (``viterbi_butterfly.sv:23``) decodes the block at
700 counts rms and loses it from 750 on, and the run then fails with no
good frame (LANE_STATUS 0x0003).

``lane_match`` checks the carrier loop's arithmetic at one point where the
specification fixes it exactly. A lane's first two tracked services leave
the integrator and CORR as the estimate left them, and the third is the
first that adds an error. The error is saturated to plus or minus 32,767,
so a third window whose carrier lies near 90 degrees from the quarter
stored at the first service gives e = 32,767. The integrator then takes e
>>> 4 = 2,047, and CORR becomes the integrator plus e, 34,814 above its
value at the lock.

The bench turns the third window's carrier by leaving ADC samples out just
ahead of it. Each sample left out turns a carrier at f by f / f_adc of a
turn in its lane (0.1424 of a turn at 530 kHz), so two turn it by 102.5
degrees. The lane's filters spread an ADC sample over 591 samples either
way, and a window whose search metric fails the station test drops its
proportional term even in the third service. The skip therefore comes 580
samples before the third window's prefix, where it spoils only the end of
the second window. That window is then doubtful, which changes nothing
here, because the second service drops its term anyway. The phase that the
first service's step leaves is not specified. On the RTL the third service
without a skip moved CORR by 1,583 (an error of about 1,490, a few
degrees), so the turn puts the window well inside the saturated range
(beyond about 63 degrees).

The window positions follow from the specification's acquisition. The
estimate loads at pair 145, and both searches after it (pairs 176 to 417
and 311 to 552 of the lane's count) hold symbol 2 alone, whose body starts
at pair 364, so tracking starts with symbol 3. The run fails with
``bench:`` if the lock moves.

The workload's BIST leaves the March C- pattern in the estimates memory, as
on a chip that tests itself at power-up. The sync must therefore replace a
lane's estimates at its first pass that writes them, and not average them
with what the memory holds. With the sync as it was before that fix, the
workload fails, because station 0 has no good frame by its deadline (sample
216,000, LANE_STATUS 0x0003).

The drift cases model a board's ADC crystal, so the stations' carriers and
symbol timing move with adc_dclk. At 300 ppm a carrier at 1,700 kHz sits
510 Hz off in its lane, one at 530 kHz 159 Hz off, and the symbol window
drifts one OFDM sample in about 12 symbols. The other runs play cases
sampled at the nominal rate with adc_dclk at exactly 32 x 8.398 ns. The
drift runs with ``+clk_ppm`` put the 300 ppm between the crystals on clk
instead. The stations then sit on frequency in their lanes, and a lane that
took its tuning from clk would put each one f x 300 ppm off, 510 Hz at
1,700 kHz.

Mutants
~~~~~~~

Sign-off's mutant check draws 30 mutants from the whole RTL and 20 more from
its control logic, and a run of the twelve main runs must catch 26 and 14
of them. The draw is not the same
in every run of the same sources. The check first builds a pool of 150
numbered mutants (0 to 89 for the whole RTL, 90 to 149 for control logic)
into one netlist, and takes the draw and its replacements from the front of
each part. Between runs of the same checkout the control part comes in one
of two orders. In one, mutant 112 is the equalizer's ``phase == 2'd0``
stuck at 0 (``equalizer.sv:411``). In the other, that mutant is missing
from the pool, every later one moves up a place, and 112 is the sync
search's ``start`` stuck at 0 (``sync_search.sv:91``). The draw uses 112
only as a replacement, here for mutant 95, which is set aside, so the two
orders differ in that one mutant. The refill's run drew the first order and
the release run the second, and the two ``mutants.csv`` files differ in
that row alone. The netlists that the two runs' pools were built into
(``mutants/mutated.v``) differ only where the numbers of those mutation
points move. Starting the check 13 times on one checkout, with no change of
input, gave the first order 6 times and the second 7 times. The cause lies
inside the check, so the bench must catch the survivors of both orders.

The survivors of both orders, and what now catches each, are below. A run
that catches one is named; otherwise the steps show that no output of the
chip changes, in the kit's SRAM models. The table is for the draw of the
RTL before the sync's pipelining. The RTL of c36fbe6 moved the draw.

The check of 127bb3f (``signoff run --only lock,design,bench,mutants -j
4``, 8,361 s) caught 21 of 30 mutants over the whole RTL and 13 of 20 in
control logic. The next two tables list them with
the run that now fails on each, tried on a bench built from that check's
``mutants/mutated.v`` with ``+signoff_mutant=N`` and passing without it, or
the reason why no run fails. The check of 13a7fed, with these tests,
caught 25 of 30 and 15 of 20 (7,202 s with 4 cores), which meets the
control bar and misses the whole-RTL bar by one, and it stands in
``signoff/pending``. Control survivors
of 127bb3f, and mutant 9 of the whole RTL:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - survivor
     - test or reason
   * - ``sync.sv:576``, the tracked commit's ``lane_block_lock`` stuck at 1
       (96)
     - The commit of an acquisition takes that branch too, so the mutant
       sets block lock from the ``marker`` register of the last service of
       any lane. The workload's polls then read LANE_STATUS 0x0002 on lane
       3 at sample 42,025, before its timing lock, which every LANE_STATUS
       read now fails. The check costs no run time.
   * - ``carrier_loop.sv:190``, ``angle_first`` stuck at 1 in the load of
       ``estimate_present`` (102)
     - ``estimate_level``. The mutant judges the carrier on the last block
       alone, so lane 0 is loaded with the turn of its weak blocks and
       reads CORR 364,079 (315 Hz) instead of 0.
   * - ``sync.sv:378``, bit 5 of the ``8'd3`` that S_BLOCK loads into
       ``carrier_left`` inverted (98)
     - Not caught. The wait for each block sum grows from 4 to 36 cycles,
       so an estimate service takes 128 cycles longer, and the sums, the
       angles and the load stay the same (``estimate_level`` reads the same
       CORR on both lanes). Only the timing of later services moves. A
       lane's lock would come one output period late if its load then fell
       after its next pair write, which needs the load to wait behind
       another lane's tracked service to within about 60 cycles of that
       write. No run sets that up.
   * - ``sync.sv:262``, ``loop_angle`` without its reset (99)
     - No output changes. ``loop_angle`` is a one-cycle pulse whose next
       value is 0 whenever the state is S_IDLE, which reset forces. In
       functional mode the reset synchroniser holds the core in reset for
       at least two core_clk edges, and the first of them clears the
       flop. Only in test mode, with clk stopped across a reset, could the
       pulse outlive it, and then it starts one angle in the idle loop,
       whose results the next estimate's first block overwrites before
       anything reads them.
   * - ``adc_fifo.sv:111``, ``sample_ovr`` without its reset (107)
     - No output changes, by the steps of 101 in the table below.
   * - ``equalizer.sv:198``, ``accept`` stuck at 1 in the load of
       ``station_q`` (108)
     - No output changes, by the steps of 102 in the table below.
   * - ``fft_butterfly.sv:82``, ``arrive_a`` stuck at 1 in the load of
       ``a_re`` (110)
     - No output changes, by the steps of 104 in the table below.
   * - ``bist_collar.sv:58``, the estimates collar's ``macro_enable``
       without its reset (9, whole RTL)
     - ``drift`` with clk 300 ppm fast, after BIST cut by rst_n at 6,000
       cycles. The cut falls in the checkerboard pass, so the estimates
       macro stays in BIST mode with 0xAAAAAAAA or 0x55555555 on its
       output, and every averaging pass then equalizes with an estimate of
       about 11,000 in both parts. Station 0 has no good frame by its
       deadline (LANE_STATUS 0x0003). ``retune_cancel``, which cuts its
       BIST at the same point, no longer loses its block with this mutant.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - survivor
     - test or reason
   * - ``bist_collar.sv:58``, the estimates collar's ``macro_enable`` never
       reset (7)
     - ``retune_cancel`` now starts BIST and cuts it by rst_n after 6,000
       cycles. The collars run on the sequencer's gated clock, which stops
       with the reset, so without its reset the flop holds BIST_EN high on
       u_estimates. The memory then ignores the equalizer, and lanes 2 and 3
       lose the block at the run's noise level (ALERT reads 0x0000, expected
       0x000C). The check rests on the decoder's margin, and so does the
       catch of a Viterbi path-metric mutant in the same run (below the
       runs table). Of the cut points tried, 6,000 and 7,000 cycles catch
       both, while 500, 1,000, 1,500, 5,000, 5,500, 6,500, 8,000 and 9,000
       catch one or the other. Without a mutant the run passed at every cut
       tried (1,000, 2,000, 5,000, 6,000, 6,500 and 7,000).
   * - ``ram_ring.sv:49``, ``~bist_port_b`` stuck at 1 in ring 0's
       BIST_MEN_A (13)
     - No output changes. (1) BIST_MEN_A then follows the collar's enable
       in both passes, so in the port B pass port A repeats every access.
       (2) Both ports take the same collar outputs (BIST_WEN, BIST_REN,
       BIST_ADDR, BIST_DIN, and BIST_BM all ones), so a write puts the same
       word at the same address twice, and the kit's two-port model stores
       one word. (3) A read on port A changes only A_DOUT, which
       ``read_data_a`` registers. (4) ``read_data_a`` reaches the collar's
       comparator only while ``bist_port_b`` is low (line 53), in the port A
       pass, where the mutant changes nothing, and each compare there uses
       the word that port A read two cycles before. (5) The functional path never
       reads port A (A_REN is tied low). On silicon the two ports would
       meet on one address in every cycle of the pass, which the model does
       not show.
   * - ``fft.sv:129``, bit 1 of ``rd_en_q`` stuck at 1 in the
       ``soft_rst || !advance`` branch (25)
     - No output changes. (1) The branch loads ``rd_en_q[1]`` only in a
       cycle with ``soft_rst`` high, or with ``running`` and ``fft_start``
       both low (line 82). (2) In the first case line 90 clears
       ``running`` at the same edge, and in the second ``running`` stays
       low, so after either edge ``running`` is 0. (3) ``rd_en_q[1]`` is
       read only at line 205, through ``running ? rd_en_q[1] :
       bin_rd_en``, so while ``running`` is 0 the bank reads
       ``bin_rd_en``. (4) ``running`` rises only at an edge with
       ``advance`` high and ``soft_rst`` low (lines 93 to 100), and at that
       edge ``rd_en_q[1]`` is loaded from the normal branch (line 137).
       So every cycle that uses ``rd_en_q[1]`` sees the value of the normal
       branch.
   * - ``adc_fifo.sv:111``, ``sample_ovr`` never reset (101)
     - No output changes. (1) ``sample_ovr`` is loaded only at an edge with
       ``deliver`` (lines 143 to 147), the same edge at which
       ``sample_valid`` takes ``deliver``, and ``sample_valid`` keeps its
       reset. So whenever ``sample_valid`` is high, ``sample_ovr`` holds
       the delivered word's bit in both designs. (2) Its only load is the
       AGC (``eam_core.sv:304``), which reads it only inside ``else if
       (sample_valid)`` (``agc.sv:36`` to 56). (3) The AGC's state and
       ``tuner_gain`` are therefore the same in every cycle, from any start
       state.
   * - ``equalizer.sv:204``, ``accept`` stuck at 1 in the load of
       ``station_q`` (102)
     - No output changes. (1) ``station_q`` is read only during a pass,
       for the estimate address (lines 432 and 433) and for
       ``carrier_station`` (line 544), which the demapper stores only with
       ``carrier_valid``. (2) A pass starts only with ``accept``, and
       ``soft_rst`` ends it. (3) The sync changes ``eq_station`` only at
       the edge that raises the one-cycle ``eq_start`` (``sync.sv:340``
       and 341), and ``eq_start`` never comes while the equalizer is busy,
       because the sync waits in S_EQUALIZE for ``eq_done``. So the cycle
       after each change of ``eq_station`` is an ``accept``, unless
       ``soft_rst`` is high. (4) Without ``soft_rst``, both designs load
       the same value at the same edge. With ``soft_rst``, only the mutant
       loads it, no pass runs, and the next ``accept`` loads both alike.
   * - ``fft_butterfly.sv:81``, ``arrive_a`` stuck at 1 in the load of
       ``a_re`` (104)
     - No output changes. (1) ``a_re`` is used only through terms that are
       stored under ``arrive_b`` (lines 92 to 111), so only its value in an
       ``arrive_b`` cycle matters. (2) ``arrive_b`` in one cycle means that
       ``count`` was at least 3 in the cycle before (``fft.sv:110``, 159
       and 160). (3) A non-zero ``count`` goes with ``running``, so it
       steps by one every cycle, and two cycles before the ``arrive_b``
       cycle ``count`` was one lower, in the same stage. That even slot
       set ``arrive_a`` for the cycle just before. (4) So every
       ``arrive_b`` cycle follows an ``arrive_a`` cycle at once, and both
       designs load ``a_re`` from the same ``in_data`` at that edge. A
       reset clears ``count``, ``arrive_a`` and ``arrive_b`` together.
   * - ``sync.sv:254``, ``busy`` stuck at 1 in the count of
       ``service_cycles`` (93)
     - No output changes. (1) ``service_cycles`` is read only for the
       SYMBOL_CYCLES update (lines 437 to 441), in S_EQUALIZE. (2) Every
       path to S_EQUALIZE starts in S_IDLE with ``grant_valid``, where line
       263 sets ``service_cycles`` to 2 after the count in the same block,
       so it wins in both designs. (3) From the grant to S_EQUALIZE the
       state is never S_IDLE, so ``busy`` is 1 and the mutant counts as the
       design does. A soft reset leaves the register alone and returns to
       S_IDLE, so step 2 comes again before the next read. Only the idle
       value differs, and it is never read.
   * - ``sync_search.sv:91``, ``start`` stuck at 0 in the logic of
       ``pair_second`` (112 in the second order only)
     - No output changes, because ``pair_second`` is already 0 whenever a
       start arrives. (1) ``pair_second`` is set only at lines 126 to 128,
       with ``steps_left`` non-zero, and ``steps_left`` moves only in the
       cycle that clears it (line 132). (2) ``running`` falls only through
       ``done_next``, which needs ``steps_left`` at zero (lines 136 to 138
       and 251), so ``pair_second`` is 0 whenever ``running`` is 0. (3)
       ``search_start`` is raised only in S_LOAD and at the end of
       S_CARRIER (``sync.sv:277`` and 297), which the sync reaches only from
       S_IDLE, and it leaves S_SEARCH only on ``search_done``, a cycle
       after ``running`` fell, or on a soft reset, which clears the search
       as well. (4) So every start finds ``running`` and ``pair_second``
       at 0, and the mutant writes the 0 that the design writes.
   * - ``sis_check.sv:37``, ``in_frame`` stuck at 1 (0)
     - No output changes, because ``in_frame`` is 1 at every ``bit_last``.
       (1) Bits come only from the traceback's output mode, 64 a trace,
       with ``bit_first`` on the first output of a block's first window
       trace and ``bit_last`` on the last output of its final long trace
       (``viterbi.sv:145``, 275 to 278 and 319 to 326). (2) No trace start
       is lost. A block enters DECODE only from IDLE, with the traceback
       idle, windows are at least 512 cycles apart against about 215 cycles
       for a trace, and the final states wait for ``trace_idle``. (3) So
       every block sends exactly 1,024 bits, first ``bit_first`` and last
       ``bit_last``, and blocks never overlap. (4) ``in_frame`` is set by
       ``bit_first`` and cleared only by ``bit_last`` or a soft reset. (5)
       A soft reset also returns the decoder, the traceback and the
       best-state search to idle, so the next ``bit_last`` belongs to a
       block whose ``bit_first`` came after it.
   * - ``sync.sv:481``, ``state == S_LOAD`` stuck at 1 in the load of
       ``held_im`` (108)
     - The workload now restarts lane 3 in the service of its last marker
       symbol, while the FFT reads the window, and expects SYMBOL_CYCLES
       to take that service (see the workload row). The mutant lets
       ``held_im`` follow the lane's stored carrier, which the restart
       clears, so the rest of the window keeps Im(C)/4 of the analog
       carrier. In the first FFT stage that constant reaches only the even
       bins, where the references at plus and minus 20 grow, and the pass
       then finds no marker, writes no soft values and leaves
       SYMBOL_CYCLES at 0. The check hits one cycle. With the mutant in,
       restarts at 216, 218, 220 and 222 cycles after that ADC edge lose
       the marker and 221 and 224 keep it. Without it, every tried point
       keeps it. A change to the workload's timing before 100 ms would
       move the band, so the point must then be found again. The restart
       also ends the loop check of lane 3 at sample 370,987.

The other whole-RTL survivors of 127bb3f:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - survivor
     - test or reason
   * - ``nco.sv:52``, bit 10 of lane 0's ``x_shifted`` stuck at 1 (20)
     - ``lane_match``. Lane 0's CORDIC adds a bias to every rotation, so its
       carrier estimate differs from the other lanes' (``BENCH FAIL lane
       match: CORR of lane 1 reads 0xfffd32f9 and of lane 0 0xfffd32b5
       after the carrier estimate``, 3.2 ms into the test).
   * - ``carrier_loop.sv:108``, bit 1 of the saturated error's constant
       stuck at 1 (7)
     - ``lane_match``. Yosys builds the two constants from one 2-bit value
       (2 for 0x8001, 1 for 0x7FFF) whose bit 1 is the sign, so the mutant
       turns a positive saturated error into 0xFFFF, -1, and leaves the
       negative one alone. The third service's CORR step is then -2
       instead of 34,814 (``BENCH FAIL lane match: lane 0's CORR moves
       from 0xfffd32f9 to 0xfffd32f7 in its third service, expected a step
       of 34814 for a saturated error``).
   * - ``viterbi_butterfly.sv:23``, bit 2 of butterfly 0's ``low_from_odd``
       stuck at 0 (19)
     - ``decode_margin``. The mutant loses the block from 750 counts rms on
       (``BENCH FAIL decoding margin: lane 1 has no good frame by sample
       180905 with 800 counts rms of noise (LANE_STATUS 0x0003)``).
   * - ``equalizer.sv:374``, ``interp_double`` inverted (11)
     - No test. The mutant swaps the interpolation weights of offsets 1
       and 2 (51 and 102) and of 3 and 4 (154 and 205), so it changes H
       only by a fifth of the step H_(m+1) - H_m between neighbouring
       references. On the stations of the cases that step is noise, and the
       swap keeps the noise of the four interpolated estimates as a set
       ((1 - w)^2 + w^2 is 0.68 for w = 0.2 and 0.8 and 0.52 for 0.4 and
       0.6). ``decode_margin`` passes with it at 800 counts rms. Only a
       channel whose response changes across the 908 Hz between references
       (an echo of a few output samples) would show it, and neither the
       specification nor the cases have one.
   * - lane 3's clock gate with its test enable inverted (22)
     - No test. Lane 3's clock then never stops. Its filter rings turn with
       their phase counters, so a disabled lane resumes in the same state,
       and the only register that moves while the lane is disabled is the
       NCO's increment, which takes the frequency word plus the correction
       in every cycle. A gated lane holds the increment of its last enabled
       cycle, so after a FREQ_LO write to a disabled lane the first sample
       after the enable advances the phase by the old word when that sample
       comes in the enable's first cycle. The mutant uses the new word. That
       moves only the lane's carrier phase, which is arbitrary at a start
       and which no register or pin shows, so no check can tell the two
       apart.
   * - ``sis_check.sv:37``, ``in_frame`` stuck at 1 (0)
     - No output changes (first table).
   * - ring 0's ``~bist_port_b`` stuck at 1 in BIST_MEN_A (15)
     - No output changes, as for 13 in the first table.
   * - ``fft.sv:129``, bit 1 of ``rd_en_q`` stuck at 1 (25)
     - No output changes. The mutant holds bank 1's read enable high in
       every cycle of a transform (``bank_rd_en[1]`` is ``rd_en_q[1]``
       only while ``running``). In stages that write bank 1 the macro then
       sees a read with each write, which the wrapper's assertion reports
       in the RTL but the mutant netlist lacks, and the kit's model still
       performs the write. The extra reads change only DOUT and the read
       flops. The butterfly takes bank 1's data only in the stages that
       read bank 1, at the slots whose reads the design issues as well,
       and after ``fft_done`` the equalizer's reads through ``bin_rd_en``
       refresh the flops two cycles before each use.

With these checks the mutant check of 3083327 caught 27 of 30 mutants over
the whole RTL and 15 of 20 in control logic, in the release run's order.
In the refill's order the control draw's 112, the equalizer mutant, fails
``retune_cancel`` on that order's netlist with the same bench, and CI's
runs of that order gave 16 of 20 (``runs/mutant_draws.rst``).

Where the steps say that no output changes, the sign-off check's own proof
stayed undecided within its time, so the mutant counts as a survivor. For
101, 102 and 104 the steps were also checked by a SymbiYosys proof on copies
of the RTL, outside the repository, in which a copy of the mutated register
must equal the real one wherever it is read. Each passed, and each failed
once its premise was taken away (the comparison made without
``sample_valid``, one cycle late, or with the equalizer's handshake inputs
left free). The other arguments rest on the steps alone.

Power window
~~~~~~~~~~~~

Sign-off's power check runs the workload on the routed netlist, where the
full 104 ms of simulated time takes over 40 minutes. With ``+power_ms=N`` the
workload stops N ms after its stream starts. Every check that falls due
before then is made as usual. The run then prints one line starting with
``power window:``, which names the end-of-run checks that were not made,
and ``BENCH PASS``. Without the plusarg the workload is unchanged.

The table shows how far the workload has got at three times after its
stream starts, on the RTL. The figures were logged from the sync's lock
outputs and the FFT, demapper and decoder strobes by a logging module bound
into a separate build, which is not part of the testbench. A lane's
equalizer writes soft values from its block lock on.

=====  ============  ============  ===========  ===============================
after  timing lock   block lock    FFTs so far  decoder
=====  ============  ============  ===========  ===============================
20 ms  lanes 0 to 3  lanes 0, 1    5            idle, no block complete
30 ms  lanes 0 to 3  lanes 0 to 2  11           idle, no block complete
40 ms  lanes 0, 2,   lanes 0, 2,   18           frames of stations 1 and 0
       3             3                          decoded
=====  ============  ============  ===========  ===============================

The table and the figures below were logged on an earlier RTL, on which a
lane locked 16 pairs (0.34 ms) sooner after its start and had no carrier
estimate. On the present RTL lanes 2 and 3 lock 53,021 and 53,117 samples
(14.2 and 14.3 ms) after their writes, lane 0, whose station is 12 Hz off,
808 pairs after its write, and station 1's first frame is read at sample
124,991 (33.6 ms), so ``+power_ms=34`` still takes in the decoder's first
run. Block lock was not logged again. On the earlier RTL all four lanes
locked their timing between 13.8 and 13.9 ms. Block lock comes
at 15.9 ms (lane 1), 19.6 ms (lane 0), 27.4 ms (lane 2) and 30.1 ms (lane 3).
The decoder takes its first block (station 1) at 33.29 ms and reports its
frame at 33.36 ms. At 33.6 ms the testbench restarts lane 1 after that first
frame, as the workload requires, so lane 1 does not track again until 47.5
ms. Every lane therefore tracks with the FFT and equalizer at work from 30.1
ms, and the decoder first runs at 33.3 ms. ``+power_ms=34`` is the shortest
whole number of milliseconds that covers both. With the bench of 31f9b17 the
window took 31.6 s on the RTL (Verilator) and the whole workload 90.5 s. With
the present bench the whole workload took 65 s in the sign-off run of
2bc32d7. The same window on the routed netlist of the second pass
(``runs/second_pass.rst``) passed in 943 s on one thread, at 38 us of
simulated time per second.

The testbench runs in Verilator under the sign-off command, which reads the
plusargs and the case directory from ``design.json``.

Four-state check
----------------

``checks/xcheck.sh`` (``make xcheck``) builds ``tb/eam_chip_xcheck_tb.sv``
with Icarus (``-g2012 -DFUNCTIONAL``) together with the RTL, the kit's
Verilog models of the SRAM macros that the RTL names and their behavioural
cores, the IO pads and the standard cells. The script passes when the
simulation prints ``XCHECK PASS``.

The check starts with every flop and memory unknown. It holds rst_n low for
1 us, with spi_cs_n low for 500 ns of it, and checks that spi_miso is
undriven (Z) on every rising edge of core_clk in reset. It then releases
rst_n and, from 100 ns later, checks on every rising edge that no other
output pin is X or Z, and that spi_miso is Z while spi_cs_n is high and 0 or
1 while it is low. Meanwhile it reads CHIP_ID (0xEA01)
and every other address from 0x01 to 0x7F over SPI at 10 MHz and checks that
no read value has an unknown bit. Then it enables lane 0, starts BIST and runs
for another 20 us with random ADC data. The pass line gives the count of
clock edges checked.

Scan shift check
----------------

Sign-off does not trace the scan chains, so ``checks/scan_shift.py``
(``make check-scan-shift``) flushes them in a gate-level simulation. It
reads ``SCAN_NETLIST``, by default the routed
``build/flow/results/ihp-sg13g2/eam_chip/base/6_final.v``. A database
(``.odb``) is written out as Verilog first, so
``make check-scan-shift SCAN_NETLIST=build/flow/results/ihp-sg13g2/eam_chip/base/3_place.odb``
runs it on the placed chip. The script fails when the netlist, the kit's
files or a tool is missing.

The script first traces each chain in the netlist, from the scan_in pad
through SCD pins, lockup latches, buffers and inverters, to the test_mode
gate in front of the scan_out pad with the same index. A chain that forks,
breaks, loops, inverts or ends at another scan_out fails, and the chains
together must hold every flop of the netlist. The traced order is written to
``chains.txt`` in the output folder (chain, place from scan_in, instance).

``tb/scan_shift_tb.sv`` then runs in Verilator. The standard cells are
modelled from the kit's typical Liberty (Yosys ``read_liberty``), and the
SRAMs and pads by the kit's Verilog models. The testbench holds its own
models of the clock gates, which Liberty does not describe, and of the
lockup latch.

The script works out each chain's shift delay from the clock edges of its
cells: it traces every flop's clock and every latch's gate back to the clk
pad through buffers, inverters, clock gates and the clock muxes, and steps
a bit through the chain in half cycles. A falling-edge flop moves the bit
half a cycle ahead. Chain 1 starts at the falling-edge MISO flop, so on the
routed netlist of 2bc32d7 it shifts its 3,297 flops in 3,296 cycles. A lockup latch that opens on the
edge at which the next flop samples fails the chain, since a run without
delays cannot show that race.

The testbench acts as the tester at 40 ns. test_mode rises while rst_n is
low, then rst_n rises and scan_en stays high. spi_cs_n is held low, because
it clears the SPI target's shift flops in test mode too. Inputs change 12 ns
after the rising edge of clk and scan_out is strobed at 28 ns.

* Shift: every chain gets its own pseudo-random stream, longer than the
  longest chain by 256 bits and with runs of 0011 at both ends. Every bit
  must come out at scan_out after the chain's shift delay. The testbench
  also searches for the delay at which the whole stream comes out and
  reports it.
* Capture: one cycle with scan_en low, after which the chains are
  unloaded. D, CLK and Q of every flop are read by name on either side of
  each clock edge of that cycle. Every flop whose clock rose must hold its
  D, the others keep their value, and the unload must give those values in
  the traced order.

The script passes when the trace is whole and the testbench prints
``SCAN PASS``. A run takes about three minutes on four threads, most of it
in building the model.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - netlist
     - chains (scan_in[0] to [3])
     - result
   * - routed, ``6_final.v`` of 2bc32d7, present version
     - 3,297, 3,297, 3,297 and 3,296 flops, with 0, 4, 4 and 2 lockup
       latches, shift delays of 3,297, 3,296, 3,297 and 3,296 cycles
     - pass. In capture all 13,187 flops were clocked and 5,170 changed
   * - placed, written from ``3_place.odb``
     - 3,296, 3,295, 3,296 and 3,295 flops, with 0, 5, 4 and 2 lockup
       latches, each measured at its traced length
     - pass. In capture 12,910 of 13,182 flops were clocked and 4,770
       changed. 174 s
   * - after global routing, ``5_1_grt.odb``
     - as placed
     - pass, 182 s
   * - placed, chain 2 cut at its 1,500th flop
     - chain 2 traced to 1,499 flops, no delay passes its stream
     - fail
   * - placed, flop 2,000 of chains 0 and 1 swapped
     - chains 0 and 1 end at each other's scan_out
     - fail
   * - placed, flop 999 of chain 3 left out
     - chain 3 measured at 3,294, chains hold 13,181 of 13,182 flops
     - fail
   * - placed, latch behind the MISO flop bypassed
     - chain 1 traced to 3,295 flops, measured at 3,294
     - fail
   * - placed, 53 flops with SCE tied high
     - shift passes
     - fail, 24 flops did not take D in capture

The rows after the first were run on a placed database from before the
second pass (d46c31d), with the first version of the check, which expected
one cycle a flop and took a 0.1 ns delay in the latch model for the latch
then placed behind the MISO flop. On the routed netlist of the second pass
(``runs/second_pass.rst``) that version failed chain 2 (3,295 cycles for
3,296 flops). The present version passes it, with shift delays of 3,296,
3,296, 3,295 and 3,295 cycles and a whole capture, and fails a copy of it
with the old latch put back behind the MISO flop. The other bad inputs
above were not run again with the present version.

Layout and timing checks
------------------------

Four short scripts hold the final layout to the targets that ``signoff``
does not measure. ``make checks`` runs all four and fails if any of them
fails, and each has its own target. They read
``build/flow/results/ihp-sg13g2/eam_chip/base/6_final.odb`` and the output
of the full sign-off run in ``build/signoff/full``. Each prints one PASS or
FAIL line per item and a summary line, and exits with an error when an item
fails or when an input is missing or cannot be read.

===================  ===========================  ==========================================
target               script                       passes when
===================  ===========================  ==========================================
check-keepout        checks/keepout_routed.tcl    no instance and no signal wire or via
                                                  overlaps the keep-out, and the only supply
                                                  shapes over it are TopMetal1 and TopMetal2
                                                  straps and the TopVia2 between them
check-macro-slack    checks/macro_slack.tcl       every path into an input pin and out of an
                                                  output pin of each RM_IHPSG13_* macro keeps
                                                  0.2 ns of setup slack in func mode at the
                                                  slow corner
check-em             checks/em_check.py           no supply segment or via carries more DC
                                                  current than the technology LEF allows
check-macro-antenna  checks/macro_antenna.tcl     no SRAM input pin is over the antenna
                                                  limit with the SRAM's own wiring counted
===================  ===========================  ==========================================

The keep-out check finds the keep-out as the hard placement blockage at the
core's south-east corner, which must be 300 um square and carry routing
blockages on Metal1 to Metal5. It walks every segment and via of every
signal net's routing. A database without a single signal wire fails the
``routed`` item, so the placed database cannot pass it.

The macro check times the database with the slow Liberty of the cells, pads
and SRAMs, ``flow/sdc/eam_chip_func.sdc``, propagated clocks and on-chip
variation, as sign-off does. Parasitics come from the sign-off run's
``parasitics/slow_1p08V_125C.spef``. A SPEF older than the database fails.
Without one, parasitics are estimated from placement, and every line says
that its slack is an estimate. For each macro it reports the worst path
into its pins and the worst path out of them, with both ends, and then the
worst of each over all macros. ``CHECK_CLOCKS=ideal`` keeps the clocks ideal
for a database without a clock tree.

The EM check reads ``ir/VDD.current.csv`` and ``ir/VSS.current.csv``, which
the sign-off ir check writes for every supply net that feeds cells or
macros. Each row joins two solver nodes (layer, x and y in um) and gives the
current in amperes. A row on one layer is a wire segment, and its width is
taken from the database as the widest wire, pin or via landing of the net
that holds both ends, measured across the direction of the row. A row
between two layers belongs to the via array under its lower node. The rows
of one array add up, and the sum is shared by its cuts. Routing layers are
held to ``DCCURRENTDENSITY AVERAGE`` in mA per um of width and cut layers to
the same figure in mA per cut. A row that lies on no shape of the net is
held to the layer's minimum width or to one cut, and the line says how many
were. The check prints the worst ratio to the limit for each net and layer.

The SRAM pin antenna check runs ``check_antennas -net -verbose`` on the net
of every input pin of every SRAM. That report gives a macro pin's
cumulative ratio on each layer from the routed metal and the pin's gate
area alone. The check adds the ratio that the SRAM's LEF gives for its own
wiring behind the pin (ANTENNAMAXAREACAR) to the pin's layer and every
layer above, and holds the sum to the limit that the report gives for that
layer: 200 without diffusion, or the kit's limit with diffusion once a
driver or diode joins the net. A pin missing from its net's report, or a
LEF line that it does not understand, fails the check.

Results so far
~~~~~~~~~~~~~~

On the final database of the whole sign-off run of 2bc32d7, with its
parasitics and currents (``runs/post_pass.rst``):

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - result
   * - check-keepout
     - passes. No instance, signal segment or via lies in the keep-out, and
       no supply shape but the 48 TopMetal ones
   * - check-macro-slack
     - passes. Worst into macro pins 1.333 ns, into ``u_ring[3]``'s B_MEN;
       worst out of them 1.170 ns, from ``u_ring[0]``'s A_DOUT[1]
   * - check-em
     - passes. Worst 0.915 of the limit, on VDD Metal1
   * - check-macro-antenna
     - passes. Worst ``u_fft_bank[1]`` A_DIN[8] at 187.75 on Metal3
       (177.91 routed). On the database of 226d648, before the post
       stage's diodes at the SRAM pins, it failed: 13 pins over the
       limit, worst ``u_ring[0]`` A_ADDR[8] at 264.65 on Metal4

The stricter copy of the kit's antenna deck, run on the unfilled GDS of
0fc458f and of 226d648, marks gates inside the SRAMs at 11 of those 13
pins and no standard cell.
