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

The deadline of stations 0 to 3 is 216,000, ten symbol periods after sample
0, so the time the testbench takes to enable the lanes counts against it. The
fifth station's first good frame is due ten symbol periods after the retune
(sample 436,000). In the short case no frame completes, so its alert words
give the stations' first frames.

The predicted SYMBOL_CYCLES comes from ``predict_symbol_cycles()`` in the
model, the sum of the service steps (start 4, tracking 3 x 32, FFT 8 x (128 x
2 + 8), equalize and demap 540), which gives 2,752. The chip as built gives
2,698 (the specification's throughput section).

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
+adc_ppm=N        0         adc_dclk faster by N ppm (slower if negative)
+period_ns=X      8.398     core clock period
================  ========  ===================================================

The sign-off runs are ``workload``, ``bist``, ``spi``, ``resets`` (with
``+seed=1``) and ``fifo``. ``phases`` and ``test_mode`` are further runs of
the same testbench. Each run prints ``BENCH PASS``, or ``BENCH FAIL`` with
the first failing check and stops there. A watchdog fails a run that is
still going after 20 or 40 ms of simulated time (the workload's length plus
20 ms for the workload).

The testbench acts as the board and the host.

* The SPI host runs mode 0 at 10 MHz, changes MOSI 5 ns after each falling
  edge, keeps spi_cs_n high for at least 400 ns between transfers and starts
  each transfer at a random fraction of a core period. At every rising edge
  where no read value is due it checks that MISO is low.
* adc_dclk runs at 268.75 ns (changed by +adc_ppm), and the ADC data changes
  50 ns after each rising edge. The testbench can stop the clock between
  whole periods, give an exact count of edges, and drive adc_ovr from the
  case, low, or high.
* Every reset of rst_n lasts 1 us, the specified minimum, unless stated. The
  testbench checks that every output is low 20 ns after rst_n falls and at
  its end, and that after reset every output is low except tuner_gain, which
  is 8.
* A register shadow holds the RW fields, so register sweeps compare every
  address with its reset value or the last value written.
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
     - Power-on reset, set-up of the four stations from
       ``workload.expect.hex``, then the 440,000 workload samples at the
       nominal rate. Registers are polled every 1,024 samples. At the retune
       sample lane 0 is retuned to the fifth station.
     - CHIP_ID and CHIP_INFO (2 to 6 lanes). Each station's first good frame
       by its deadline, with SIS_ID, SIS_INFO (alert, category, a non-zero
       frame count), LANE_STATUS 0b111, ALERT and the alert pin, and the
       IRQ_STATUS bit with irq masked, unmasked and cleared. For a station
       with a carrier offset, CORR is non-zero with the offset's sign and
       FREQ reads back the host's word. After the retune, FREQ reads the new
       word and CORR reads 0, and the fifth station's first good frame comes
       within ten symbol periods. At the end, the alert pins equal ALERT, an
       alert that rose has its IRQ_STATUS bit, and irq follows status and
       mask. ``FIGURE symbol_cycles`` must equal the model's prediction and
       ``FIGURE samples_lost`` must be 0.
   * - bist
     - Power-on reset and traffic from the short case, then two BIST runs
       started by CONTROL bit 3, the first with over-range samples fed and
       adc_dclk stopped near its end, the second with adc_dclk running.
       During each run a second start is written and station 1's frequency
       word is written.
     - STATUS shows BIST running and the datapath held, and bist_start reads
       0. irq rises within 12,100 cycles, bist_done is 1 and bist_fail 0,
       STATUS is 0x0001, BIST_FAIL_MAP 0, BIST_CYCLES non-zero, under 12,000,
       within 2 below and 10 above the count measured at the pins, and equal
       in both runs (``FIGURE bist_cycles``). IRQ_STATUS is 0x0100 and
       clearing it drops irq. The word written during BIST reads back. After
       BIST the AGC sees no stale over-range word over 4,200 samples, a run of
       over-range words steps the gain down by one, and the FIFO burst check
       passes.
   * - spi
     - Register sweeps of all 128 addresses after reset and after writes,
       CONTROL fields, writes to read-only and unmapped addresses, transfers
       cut after 1, 7, 8, 9, 16 and 23 edges, and back-to-back transfers at
       the shortest gap.
     - Reset values, RW fields of every station, unmapped addresses reading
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
       down on over-range words.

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
1 us, releases it and, from 100 ns later, checks on every rising edge of
core_clk that no output pin is X or Z. Meanwhile it reads CHIP_ID (0xEA01)
and every other address from 0x01 to 0x7F over SPI at 10 MHz and checks that
no read value has an unknown bit. Then it enables lane 0, starts BIST and runs
for another 20 us with random ADC data. The pass line gives the count of
clock edges checked.
