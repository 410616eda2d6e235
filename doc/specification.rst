Nowcast-EAM specification
=========================

Nowcast-EAM watches up to four hybrid AM IBOC stations at once and raises a
flag and an interrupt when a station's information service (SIS) carries an
alert. One external 14-bit ADC samples the whole AM band at 3.72 MS/s. Every
station has its own lane that turns the band into that station's complex
baseband at the OFDM rate of 46.51 kS/s, and one shared back end does the
synchronisation, FFT, equalisation, demapping, deinterleaving and Viterbi
decoding for every station in turn. A host sets the stations up and reads
their flags over SPI.

The chip is one flat level, ``eam_chip``, which holds the pad ring and the
core ``eam_core``. The port and register view is in the interface document
(``interface.rst``), the testbench and reference model in the verification
document (``verification.rst``), the notes for the chip integrator in
``integration.rst``, the floorplan, power grid and constraints with their
derivations in ``floorplan.rst``, and the findings of the plan's review in
``design_review.rst``.

Numbers used everywhere
-----------------------

============================  ======================================  ======
quantity                      value                                   symbol
============================  ======================================  ======
core clock                    119.07 MHz (8.398 ns)                   f_core
ADC sample rate (nominal)     f_core / 32 = 3.7209375 MS/s            f_adc
OFDM sample rate              f_adc / 80 = 46,511.7 S/s               f_ofdm
core cycles per OFDM sample   2,560
symbol                        270 samples (14 prefix + 256)           N_sym
symbol period                 691,200 core cycles (5.805 ms)
subcarrier spacing            f_ofdm / 256 = 181.69 Hz
stations                      ``NUM_LANES``, default 4, range 2 to 6  L
============================  ======================================  ======

The board's adc_dclk is nominally f_core / 32. It is not locked to the core
clock and may differ by the crystals' tolerance (we design for 300 ppm). An
ADC clock that is e fast against the transmitters puts a station at f about
-e x f off in its lane (513 Hz at 1,710 kHz and 300 ppm) and stretches each
symbol to 21,600 (1 + e) ADC samples. Only the received signal shows e, so
the sync measures each station's carrier in its lane before the lane
acquires and starts the lane's carrier loop from it (see Carrier frequency
estimate), and its tracking search follows the symbol timing. Nothing in a
lane depends on the accuracy of core_clk.

The received frame
------------------

Each station transmits a continuous stream of OFDM symbols locked to its
analog carrier. In the 256-point FFT of one symbol the bins are numbered k =
-128 to 127 relative to the carrier.

=================  ==========================================================
bins               content
=================  ==========================================================
k = 0              analog carrier
1 <= abs(k) <= 15  analog audio (the host), never decoded
abs(k) = 20 + 5m   reference subcarriers, m = 0 to 16 (17 per side, 34 in all)
20 < abs(k) < 100  data subcarriers, every bin that is not a reference
                   (64 per side, 128 in all)
abs(k) = 103       block markers
other              empty
=================  ==========================================================

Data subcarriers are numbered d = 0 to 127. d = 0 to 63 run up through the
negative side from k = -99 to k = -21, and d = 64 to 127 up through the
positive side from k = 21 to k = 99, skipping references in both.

Amplitudes are given in units of A, the 16-QAM level unit.

* A data subcarrier carries a 16-QAM point with I and Q each in {-3, -1, +1,
  +3} times A.
* Reference m on the positive side carries +2A times c(m), and on the
  negative side -2A times c(m), with c(m) = +1 except c(m) = -1 for m in {2,
  3, 5, 8, 11, 13}. This keeps the reference comb's peak low.
* The two block markers carry +2A in the first symbol of every interleaver
  block and nothing in the other three.

The testbench holds the design to stations with their carrier at 629 to
1,100 LSB at the ADC and A at 1.05% to 1.45% of the carrier's amplitude, in
white noise of 2 to 5 LSB rms, and to two of them decoded with 600 LSB rms
of noise added.

Each 16-QAM point carries four coded bits c0 to c3. c0 and c2 are the signs of
I and Q (1 for positive), and c1 and c3 select the inner level (1 for
magnitude 1, 0 for magnitude 3). Both axes are therefore Gray coded.

The cyclic prefix is the last 14 samples of the 256, sent ahead of them.

Interleaver block and SIS frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An interleaver block is four symbols, s = 0 to 3, and the first carries the
markers. It holds 2,048 coded bits. A coded bit's position in the block is
p = 512s + 4d + b, where b is its index c0 to c3 on subcarrier d. The block
holds one SIS frame of 1,024 bits, convolutionally coded at rate 1/2 with K =
7 and the generators 133 and 171 (octal).

The encoder is a 7-bit shift register. Input bit u_i enters bit 6, and bits 5
to 0 hold the previous six inputs, newest first. Coded bit j = 2i is the
parity of the register masked with 133 (octal), and coded bit j = 2i + 1 the
parity with 171. The state after bit i is register bits 6 to 1, so the newest
input is the state's most significant bit. The encoder starts in state 0, and
the six tail bits return it to state 0.

Coded bit j is sent at position p = 128 (j mod 16) + (j div 16). Read back
the other way, row r = p mod 128 and column c = p div 128 of the
deinterleaver hold coded bit j = 16r + c, so rows come out in code order
(eight decoded bits per row).

================  =========================================================
SIS frame bits    content
================  =========================================================
0 to 15           station identifier, bit 0 sent first and least significant
16                alert flag (1 = an alert is in force)
17 to 23          alert category, bit 17 least significant
24 to 1001        programme data, not interpreted
1002 to 1017      CRC-16 over bits 0 to 1001
1018 to 1023      tail, zero
================  =========================================================

The CRC is CRC-16-CCITT (polynomial 0x1021, register preset to 0xFFFF, no
reflection, no final inversion), fed bit 0 first. Bit 1002 is the CRC's most
significant bit. A frame is good when the CRC over bits 0 to 1017 leaves the
register at zero.

Data path
---------

Every unit below runs on core_clk unless stated. One ADC sample reaches the
lanes every 32 cycles. Slower rates inside a unit are cycle enables, so every
path is a single-cycle path.

adc_capture and adc_fifo
~~~~~~~~~~~~~~~~~~~~~~~~

adc_capture registers ``adc_data`` (two's complement) and ``adc_ovr`` on
every rising edge of adc_dclk and raises ``capture_valid`` from the first
edge after its reset ends. The FIFO writes the captured 15-bit word
(over-range in bit 14) on the next edge. Its eight entries live in the
adc_dclk domain, and the read side selects one with its own pointer, so the
path from an entry to ``sample_data`` is a crossing qualified by the
synchronised write pointer.

The write and read pointers are four bits (three of address and one of wrap)
and cross as Gray codes through two-stage ``sync_cell`` instances. The write
side compares its Gray pointer with the synchronised read pointer to detect
full. A full FIFO drops the word and adds one to a 16-bit counter. The counter
is kept as a registered Gray value, crosses through ``sync_cell``, and is
converted back to binary and registered in core_clk as ``SAMPLES_LOST``.

The read side delivers a word as a one-cycle ``sample_valid`` when the FIFO
is not empty and 30 cycles have passed since the previous delivery.
``sample_data`` and ``sample_ovr`` are registered and hold their value until
the next ``sample_valid``, and the lanes rely on this. Words are discarded,
one per cycle and without ``sample_valid``, in two cases:

* while ``soft_rst`` is high, every word that arrives,
* after a ``flush`` pulse, every word up to the synchronised write pointer
  seen in the cycle of the pulse. Later words are delivered as usual.

The discard moves the read pointer one step per cycle, so its Gray code
changes one bit at a time on its way to the write side. Copying the write
pointer into the read pointer in one step could change several bits at once
and show the write side a false full. A flush therefore takes up to eight
cycles, and nothing is delivered in that time. The write side is never
touched, so a flush works the same way while adc_dclk is stopped. The flush
pulse comes in the first cycle after ``soft_rst`` falls, which covers
standby, BIST and the soft reset alike.

The crossings are bounded by one core_clk period for the pointers, the lost
count and the entry read path.

agc
~~~

The AGC drives ``tuner_gain``. In automatic mode it counts ADC words in
windows of 4,096 and counts the words with over-range set, holding the count
at four. At the end of a window with four or more over-range words the gain
steps down by one (not below 0). A window with none adds to a run of quiet
windows, and the 64th quiet window in a row steps the gain up by one (not
above 15) and starts a new run. A window with one to three over-range words
leaves the gain and ends the run. In manual mode ``tuner_gain`` follows the
host's value, and the window and run counts are held at zero, so the first
automatic window starts with the write that ends manual mode and automatic
control resumes from the host's gain.

The gain is 8 while the core reset is asserted and leaves reset at 8. The
soft reset does not touch the AGC, and it pauses while the FIFO delivers
nothing.

Lanes
~~~~~

Lane i handles station i. Its input is the ADC sample at 3.72 MS/s and its
output the station's complex baseband at 46.51 kS/s. The lane has no
multiplier. The CORDIC that makes the oscillator also mixes, and the
halfbands sum their taps one coefficient bit at a time.

A lane handles one ADC sample in a fixed sequence of cycles counted from its
``sample_valid`` (cycle 0).

========  ==============================================================
cycle     step
========  ==============================================================
0         phase advances, CORDIC loads the sample and does rotation 0
1 to 15   CORDIC rotations 1 to 15
16        I and Q ready, held until the next sample's cycle 0
17 to 30  CIC integrator pass (10 cycles, starts when the ring is aligned)
31 to 42  CIC comb pass, every 20th sample
========  ==============================================================

The CORDIC must hold I and Q until the integrator pass has read them, and the
last read falls in cycle 30 at the latest. This sets the minimum spacing of
30 cycles between samples, which the FIFO guarantees. A disabled lane ignores
``sample_valid``, so its phase and filter state hold, it writes nothing and
its counter holds.

A lane that is disabled part-way through its sequence finishes every pass
under way before its clock stops. The lane is busy from a CORDIC start to its
I and Q, during a CIC integrator or comb pass, and from a halfband input to
its insertion or from an even-phase insertion to its output, each stage until
the next has taken its output. Its clock gate stays open one cycle past the
last cycle in which the lane was enabled or busy, which is at most about 950
cycles after the enable falls. The results stay in the filters, and an output
pair that completes while the lane is disabled waits in the second halfband's
output registers and is written in the cycle after the enable rises. An
enabled lane therefore always starts from whole passes.

``nco``
   The increment register takes the host's frequency word plus the sync's
   correction for the lane (both 32 bits, modulo 2^32) every cycle. On each
   sample the phase accumulator adds the increment, and the CORDIC uses the
   phase from before the addition. A frequency word is f / f_adc x 2^32 (1
   Hz is 1,154.3 counts).

CORDIC mixer
   The top 18 phase bits drive an iterative CORDIC in rotation mode with
   19-bit x and y and an 18-bit angle (unit 2^-18 turn). The start vector is
   (16x, 0), which is the sample with two fraction bits and a gain of 4.
   Phases in the second and third quadrants start from the negated vector and
   a half-turn less angle. The rotation is by minus the phase, so x and y end
   as 4G x cos(phase) and -4G x sin(phase), where G = 1.646760 is the CORDIC
   gain of 16 rotations. Rotation 0 (by 45 degrees) is done by the load, and
   rotations 1 to 15 take one cycle each. The angle table holds round(2^18
   atan(2^-i) / 2 pi) for i = 0 to 15: 32768, 19344, 10221, 5188, 2604, 1303,
   652, 326, 163, 81, 41, 20, 10, 5, 3, 1. The mixer outputs are bits 18 to 2
   of x and y (17 bits, at most 53,960 in magnitude). Bit 1 of each is added
   by the CIC as the carry into its first integrator, so the outputs are
   rounded.

``cic``
   Fifth order, decimation by 20, differential delay 1, on I and Q. The ten
   39-bit integrators form a ring that turns every cycle through one adder,
   and each integrator is updated from the previous sample's value of the
   stage below, which delays the output by four samples. Every 20th sample
   the comb pass takes the top 24 bits of the last integrator (bits 38 to 15)
   and runs the five combs in 24-bit arithmetic, also as a ring through one
   subtractor. Dropping those 15 bits adds noise of 0.07 of a CIC output LSB
   rms. The output is the comb result shifted right by 6 and truncated to 18
   bits. It needs no saturation, because the largest mixer output gives at
   most 82,340. The CIC output LSB is 0.398 of an LSB of the lane's output.

``halfband``
   Two stages, each decimating by 2. The first has 11 taps and the second 23.
   Coefficients are 16-bit two's complement, symmetric, and every other one
   is zero.

   ======  =======  ==============================================
   stage   centre   taps at 1, 3, 5, ... from the centre
   ======  =======  ==============================================
   first   13039    8594, -2523, 450
   second  16384    10463, -3194, 1640, -915, 497, -299
   ======  =======  ==============================================

   The second stage has a DC gain of exactly 1. The first stage's
   coefficients are those of a stage with DC gain 1 (16384 at the centre and
   10797, -3170, 565) scaled by 0.79593, so its DC gain is 26,081 / 32,768
   and cancels the CORDIC gain. It raises its passband by 0.51 dB at 19 kHz
   to offset most of the CIC's droop there (0.75 dB).

   Each stage keeps, per channel, its last 2K even-phase and K odd-phase
   inputs (K = 3 and 6) in a ring of 18-bit (first stage) or 17-bit (second
   stage) words that turns every cycle. These are exactly the samples that
   the nonzero taps need. Every other input starts an output, computed for I
   and then for Q. One channel takes 16 turns of the ring, one per
   coefficient bit from the sign bit down. In each turn the head sample is
   added to the sum when its coefficient has that bit set (subtracted for the
   sign bit), and the sum is doubled at the start of the next turn. The sum
   is exact, 34 bits wide in the first stage and 33 in the second, and starts
   from a fixed value that enters one bit per turn. An output pair takes 2 x
   145 cycles in the first stage and 2 x 289 in the second, well inside the
   1,200 and 2,400 cycles between their outputs.

   The first stage's sum starts at 29,230 and is shifted right by 15 and
   saturated to 17 bits. The start value is 0.892 of an output LSB, half to
   round and the rest to cancel the bias of the CIC's truncated output. The
   second stage's sum starts at 2^15 and is shifted right by 16 (rounded) and
   saturated to 16 bits, the lane's output.

``ring_writer``
   When the second stage's output is ready, the writer writes I (bits 31:16)
   and Q (bits 15:0) to the lane's ring at the low 9 bits of a 16-bit sample
   counter and then increments the counter. The sync reads the counter.

Output pair m is built from ADC samples up to number 80m + 79 (counted from
the end of the last reset or soft reset) and is written 920 to 944 cycles
after that sample's ``sample_valid`` when samples arrive every 32 cycles. The
filters' group delay is 591.5 ADC samples (7.4 output samples).

The lane's gain at DC is 4G x 20^5 / 2^21 x 26,081 / 32,768 x 1/2 = 3.99995
(-0.0001 dB), so a real cosine of amplitude a at the tuned frequency gives a
baseband phasor of magnitude 2a. The table gives the response measured on the
RTL with a tone of amplitude 4,000 (6,000 outside the passband) and the lane
tuned to 1,000 kHz.

==================  ============================
offset from tuning  output relative to 2a
==================  ============================
0                   +0.000 dB (8,000.2)
5 kHz               +0.09 dB
10 kHz              -0.00 dB
15 kHz              -0.17 dB
19 kHz              -0.28 dB
27.5 kHz            -45.4 dB
40 kHz              -55.3 dB
74 kHz              -36.3 dB
100 kHz             -65.9 dB
167 kHz             -101.6 dB
==================  ============================

The passband is flat within 0.39 dB from 0 to 19 kHz (from -0.28 to +0.11
dB). The weakest rejection of a tone that aliases into the 19 kHz band is -36
dB, for a tone 74 kHz from the carrier, which folds onto the band edge. The
residual beside an in-band tone is -84 dB or lower.

A soft reset of any length clears the lane. Its control state clears at once,
the sample counter returns to 0, and the filter rings are written with zeros
for the next 10 cycles (CIC) and 9 or 18 cycles (halfbands) after the soft
reset ends. A sample may follow in the first cycle after the soft reset,
because no ring is used before then.

sync
~~~~

The sync serves one lane at a time. A lane in acquisition gets two services
that each search 242 window starts, and a tracked lane gets one service per
symbol, which runs the tracking search, the FFT and the equalizer for that
symbol and then updates the lane's timing and carrier loop in one commit
cycle. The unit is ``sync`` with the submodules ``sync_arbiter``,
``sync_canceller``, ``sync_search`` and ``carrier_loop``.

Lane state
^^^^^^^^^^

=================  ======  ==================================================
state              bits    meaning
=================  ======  ==================================================
mode               2       idle, first search, second search, track
next_start         16      in tracking the sample count of the next window
                           start, in acquisition the earliest base of the
                           next search
carrier            2 x 18  carrier estimate C, in quarters of an input step.
                           Between the two searches it holds the first
                           search's metric (28 bits) and offset (8 bits)
symbol_index       2       position in the interleaver block
block_lock         1       a marker has been seen since acquisition
slipped            1       set by acquisition, cleared by the next commit.
                           Between the two searches it holds the first
                           search's contrast
stepped            3       shifts in slipped at every tracked commit, so
                           its bits mark the second to fourth services
reference          5       leading one of the acquisition's largest metric
doubt              1       the last tracked window failed the station test
estimate_due       1       a carrier frequency estimate is due
integrator         21      loop integrator, saturating
correction         22      registered correction, sign-extended to 32 bits
=================  ======  ==================================================

A lane whose enable is low, or which gets ``lane_restart``, is cleared in that
cycle. Its integrator and correction read 0, its estimate becomes due, and
its mode becomes first search (idle if disabled) with next_start = count +
17, so that neither its estimate nor its searches read the 16 output samples
in which the filters settle after a restart. The lane's start is this clear,
or the end of a hold (see Soft reset and the clock gates). A load of its
carrier frequency estimate clears its sync state in the same way and leaves
its estimate due. The clear wins over a commit in the same cycle. A restart during the lane's own service lets
the FFT and equalizer finish (the equalizer gets ``eq_block_lock`` = 0 and
``eq_replace`` = 1 if it has not started), and nothing of that service is
committed. ``block_cancel`` is high from the cycle after such a restart up to
the next grant, so the decoder drops the ``block_ready`` that the pass may
raise. A pass that had already started writes its soft values, which are never
decoded. The restart clears the lane's block lock, and the lane's next block
is ready only when all four of its symbols have been written again after a
marker. ``soft_rst`` returns the sync to idle, clears every lane and stops
ring reads in its first cycle. ``SYMBOL_CYCLES`` is kept across a soft reset.

Readiness and order of service
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

With d = count - next_start (16 bits, taken as signed), a tracked lane is
ready for 258 <= d < 480, an acquiring lane whose estimate is due for d >=
128, and any other acquiring lane for d >= 511. A tracked lane
that reaches d >= 480 without service has lost samples of its window and goes
back to the first search, and so does a tracked lane whose window no longer
holds its station (see Tracking). Readiness is registered, and a lane can be
granted once it has been ready for a full cycle. An age matrix grants the lane
that became ready first, and among lanes that became ready in the same cycle
the lowest. Symbols of several stations that complete together wait in their
rings. Three services ahead of a symbol take about 3 x 2,700 cycles, less than
four output samples against a ring's 242 spare entries.

Timing metric
^^^^^^^^^^^^^

The sync uses the squared cyclic-prefix difference of first-differenced
samples,

    e(u) = c(u) - c(u + 256),  d(u) = e(u) - e(u - 1),
    D(t) = sum over u = t - 13 to t - 1 of abs(d(u))^2,

where c is the cancelled sample, and the smallest D(t) wins. The first
difference removes a constant or slowly rotating carrier residue and most of
the audio, and it costs one prefix term (13 terms instead of 14) so that the
minimum stays at the true start. Each difference d is saturated to 16 bits,
each square is shifted right by 6, and the sum is kept in 29 bits, which
cannot overflow.

The leading one of each D(t) (bit 0 to 27 of the 28-bit metric) is kept
for the smallest and the largest D of a search. A search has contrast when
the largest's leading one is at least five places above the smallest's, so
the largest is 16 times the smallest or more. In simulation of single
stations with 2 to 5 LSB of noise, searches that held a symbol start gave 4
to 10 places, searches over noise alone gave none, and searches over
another symbol's samples or a fraction of a symbol gave at most 4. A search
whose window holds noise and then the first samples of a station that has
just come on can also show contrast.

A product metric M(t), the correlation of the prefix with the symbol's end,
was not used. Over a 14-sample prefix, noise
products at other starts exceed the peak at the true start, and the host
audio and a rotating carrier residue add a slow term that moves the maximum.
On a test signal (carrier 6,000, A = 50, audio at 15% modulation) the
two-search acquisition with M(t) found the exact start in at most 3 of 40
trials. With D(t) it found the exact start in 40 of 40 trials with audio up
to 30% and a 12 Hz offset, and in 33 of 40 (all within 3 samples) at A = 20.

Acquisition
^^^^^^^^^^^

A search service starts with base = count - 511, so samples base to base +
510 are in the ring. It sums the raw samples base + 128 to base + 383 to form
C for the search, then evaluates D(t) for t = base + 14 to base + 255. The
first search stores its minimum and offset, keeps its contrast in slipped
and sets the next base to base + 135. The second search takes the smaller
of the two minima (the first on a tie). If that search had contrast, it sets
next_start = t_best + 270, keeps its own C, stores the leading one of its own
largest metric as the lane's reference, and starts tracking with slipped
set. Otherwise it becomes the first search of the next pair, so a lane on a
channel without a station searches every 135 samples and claims no timing
lock, and takes its station within two searches of the station's samples
filling the ring.

Tracking
^^^^^^^^

The service evaluates D at next_start - 1, next_start and next_start + 1 and
moves the window to the smallest (the earliest on a tie). The window starts at
the minimum of D without a back-off into the prefix, because D is near zero
only at the true start. A window move on a single result is noisy: the sync's
unit bench sees one false move in a run of slips with the quarter-turn loop.
Two same-way votes before a move were tried and lost the retuned station of
the workload, so they are not built. The FFT then reads the window from that
start. ``eq_replace`` is 1 when the window moved or slipped is set, and in the
third service. At the commit next_start becomes the window start + 270, C
becomes the mean of the window, symbol_index becomes 0 on a marker and
otherwise advances, and block_lock is set on a marker. Soft values are written
only once block_lock is set or the symbol carries a marker.

The window holds the station while the smallest D of the service has its
leading one three places or more below the lane's reference, that is below an
eighth to a quarter of the acquisition's largest metric. In the simulations
above a tracked window's D sat 2 to 10 places below the reference, moving with
the fraction of a sample by which the window misses the true start and rising
after a proportional term of 10 Hz or more, and windows of other samples 0 to
2 places below it. A lost window can therefore pass and is then found at a
later service, and a lane still pulling in a carrier offset can be sent back
to acquisition by a window that holds its station. A window that fails this
is doubtful: its search does not move the window, its loop update drops the
proportional term and leaves the integrator, C is kept, the next service
replaces the channel estimates, and doubt is set. A stop or jump
of adc_dclk of a few dozen samples spoils only the window whose prefix and
body it falls between, and the window after it holds the station again,
which clears doubt. A service that fails with doubt set, the second failing
window in a row, is committed as lost: the lane goes back to the first search
with next_start = window start + 270 - 511, so its search runs on the 511 samples up to the end of that symbol
as soon as they are written, and its loop keeps its integrator. The first
service's phase step falls inside the third window's prefix, so the third
service is not judged and does not move the window, and the fourth is not
judged either, because the first proportional term after the step (the
third service's) falls inside its prefix. Either of them whose window fails
the test still drops its proportional term. A transmitter restart, a stop of
adc_dclk of more than a few dozen samples or a station that leaves the air is
found at the second service after its samples reach the window, and the lane takes the station again as in a cold start. Right after a
loss the ring still holds samples from before it, so the first search can
return the old timing, which the next service finds lost in turn. Moves of
less than a sample are followed by the search.

Canceller and carrier estimate
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every sample read for the sync or the FFT is returned as
saturate16(floor((4r - C) / 4)) on ``src_data`` three cycles after the read.
The raw samples of the 256 stage-1 reads are summed in 24 bits, and C = sum
>>> 6 (18 bits, two fraction bits). The canceller uses the lane's stored C
during a tracking service and the acquisition's own C during a search.

Carrier loop
^^^^^^^^^^^^

The loop drives the carrier to the quarter turn nearest its phase at the
lane's first tracked service, not to zero phase, because pulling an arbitrary
start phase to zero swings the NCO by tens of hertz for several symbols and
loses frames (station 0 of the workload, +12 Hz, decoded nothing that way).
At that service the loop stores the quarter turn q nearest the phase of C (0
or 2 when abs(Re) >= abs(Im), by the sign of Re, else 1 or 3 by the sign of
Im) and from then on forms D = C x (-j)^q, a swap and a negation. With D =
(Re, Im) and p the position of the leading one of abs(Re) (0 if Re = 0), the
error is e = saturate16((Im x 2^14) >>> p), limited to plus or minus 32,767.
The loop finds p by shifting abs(Re), with bit 0 set, and Im left together
one place per cycle until abs(Re) reaches bit 17, so e is ready 1 to 18
cycles after ``fft_done``. A lane_restart, a disable or soft_rst clears the
integrator and the correction, and q is set at the lane's next first
tracked service. Then integrator = saturate21(integrator + (e >>> 4)) takes
one cycle, and correction = integrator + e is formed at the commit, which
waits for them (at most 21 cycles after ``fft_done``). The NCO adds the new correction from its next sample on. One
correction count is f_adc / 2^32 = 0.866 mHz, so the integrator spans plus or
minus 908 Hz. The proportional gain is 0.5 to 1.0 of the phase error per
symbol, depending on where abs(Re) lies within its power of two. In the
testbench the loop pulls in 12 Hz either way from any starting phase and
stays within 0.05 rad per symbol after 5 to 12 symbols, and loop simulation
gives pull-in up to about 25 Hz.

The first tracked service sets the correction to the integrator, which it
leaves as it is, and turns its error into a phase step instead: a step of
k/64 turn with k = ((e >>> 11) + (e >>> 13) + 1) >>> 1, which is round(5 e /
2^14) or one less because both shifts round down. That is about the turn
that e gives as a frequency over one symbol (21,600 e / 2^32), and at most
56 degrees. A
frequency step of up to 30 Hz in the symbols after the first commit would
smear them, and a marker among them would be lost with its block. The step
waits until the lane has written sample window start + 525, so that after
the filters' delay it falls in the prefix of the window after next, clear of
both bodies, whenever the first service is done. It is added to bits 31:26
of the lane's correction from that cycle to the first ``sample_valid`` after
a cycle in which the NCO's increment register took it, so it enters the
phase for one sample. Each lane keeps its own armed step and its own k, so
other lanes' services in between change neither. Steps are applied one at a
time, the lowest lane first when two are due in one cycle. A step takes at
most two ADC samples and the condition above holds for a whole output
sample, so a step that waits still falls in its prefix. The second service's window comes before the step, so
that service too sets the correction to the integrator and leaves both, and
so does a service committed as lost (see Tracking), which drops the last
proportional term. The third service replaces the channel estimates. CORR
reads the correction without the step.

Carrier frequency estimate
^^^^^^^^^^^^^^^^^^^^^^^^^^

A lane's carrier can sit hundreds of hertz off in its lane (see Numbers used
everywhere), and the search needs it within about 10 Hz, because the cyclic
prefix it compares turns by the offset over 256 samples. So before a lane
acquires, the sync measures the turn of its carrier and loads it into the
loop. An estimate is due after every clear of the lane and after an
acquisition pair that did not take the station, so a station that comes on
the air later is measured again.

The estimate service reads the lane's latest 128 ring samples, raw, as four
blocks of 32 and sums each block in the canceller's accumulator. For each
block sum the loop takes the nearest quarter turn q and D as in Carrier
loop, divides abs(Im(D)) by abs(Re(D)) (restoring division, 11 quotient
bits with 10 below the point, after the normaliser's shifts) and forms the
angle q x 2^12 plus or minus atan of the quotient, in 2^-14 turn. atan is
twice the quotient plus a correction from a 16-entry table on the
quotient's top four fraction bits, within 22 units (0.48 degree). The turns
between consecutive angles, each taken within half a turn (14-bit
wrap-around), are summed into s (16 bits). The span is 96 samples, so one
unit of s is f_ofdm / (96 x 2^14) = 0.0296 Hz and 34.13 correction counts,
and the estimate covers plus or minus 726 Hz (half a turn in 32 samples).

The carrier is present when abs(Re(D)) of every block reaches 64, that is
a block mean of 128 ring counts. Stations at the carriers the testbench uses
give 500 to 1,200, and noise alone far less. When the carrier is present and
s is 256 or more either way (7.6 Hz), the loop adds s x 273 / 8 (34.125
counts, in three passes through its integrator adder) to the lane's
integrator and writes the sum to its correction, and the lane's sync state
is cleared as at a restart (see Lane state), which leaves the estimate due.
The next estimate, 128 samples later, then measures what is left, so an
error of the first does not stay. Otherwise nothing changes: the estimate
is no longer due and the acquisition goes on. Each block's angle takes the
normaliser's shifts (1 to 18 cycles) and 11 division cycles after the
block's 32 reads and 4 cycles for the sum, so the whole service takes 230
to 290 cycles from the grant to the commit.

The audio on the analog host weights the samples of a block unevenly, and
with the carrier turning across the block this moves the block's angle. In
the testbench's signal (20% at 1 kHz) the sum moved by up to 4 Hz at a 510
Hz offset, well inside the loop's pull-in, and the estimate after the load
is then small. Deeper modulation moves it further in proportion.

Service cycles
^^^^^^^^^^^^^^

Cycle 1 is the cycle in which the arbiter's grant is taken.

============================================  ================================
step                                          cycles
============================================  ================================
selection and state load                      2 (first ring read in cycle 4)
tracking search, 18 terms of 2 cycles         45, ``fft_start`` in cycle 49
FFT                                           T_fft, from ``fft_start`` to
                                              ``fft_done``
equalizer start                               ``eq_start`` one cycle after
                                              ``fft_done``
equalize and demap                            T_eq, from ``eq_start`` to
                                              ``eq_done``
commit                                        the cycle after ``eq_done``
                                              once the loop update is ready,
                                              and the next grant can be taken
                                              one cycle later
============================================  ================================

``SYMBOL_CYCLES`` counts from the grant cycle to the ``eq_done`` cycle, both
included, for services whose equalizer writes soft values (``eq_block_lock``
or ``eq_marker``). It is T_fft + T_eq + 51. A write of the register in the
same cycle as an update takes the new value. An acquisition service occupies
the back end for 1,264 cycles and an estimate service for 230 to 290, and
neither is counted.

fft
~~~

The FFT is a 256-point radix-2 decimation-in-frequency transform that runs in
place across the two working banks. Stage 1 reads the window from the sync
through the canceller and writes bank 0, and every later stage reads the bank
that the previous stage wrote and writes the other one, so stage 8 writes
bank 1. A bank is only read or only written during a stage, so no bank ever
sees a read and a write in one cycle.

Each stage takes 264 cycles. In cycle i (0 to 255) of a stage the FFT reads
point i of the stage, where slot 2n is the top point of butterfly n and slot
2n + 1 its bottom point, one span (128 >> (s - 1) in stage s) further on.
The top result is written three cycles after the bottom point arrives and the
bottom result six cycles after it, so the writes of neighbouring butterflies
alternate. Bank data arrives two cycles after its read and the window three,
which gives the following latencies.

=====================================  ===========  ===========
from the read of the top point to      stages 2-8   stage 1
=====================================  ===========  ===========
write of the top result                7 cycles     8 cycles
write of the bottom result             8 cycles     9 cycles
last write of the stage (cycle)        262          263
=====================================  ===========  ===========

The next stage reads from cycle 264 of the previous one, which is cycle 0 of
its own. The extra cycle of stage 1 is the canceller's, and it fits in the
drain. If fft_start is high in cycle T, the first window read is in cycle
T + 1, the last bank write in cycle T + 2,111 and fft_done is high in cycle
T + 2,112, so an FFT takes 8 x (128 x 2 + 8) = 2,112 cycles.

Points are 16-bit I and Q. A butterfly on points A and B writes (A + B) / 2
to the top and (A - B) W / 2 to the bottom, where W = exp(-j 2 pi e / 256)
with e = (n << (s - 1)) mod 128 for butterfly n of stage s. Both results are
rounded to the nearest with ties to even, and the bottom result is saturated
to 16 bits. A butterfly never increases the larger magnitude of its two
points by more than its rounding, so points whose complex magnitude stays
below about 32,760 never saturate. Inputs at the full 16-bit magnitude in
both parts can saturate in the first stages. The result is the DFT divided
by 256, so a subcarrier's bin holds its phasor amplitude.

The twiddles come from two 33-entry eighth-wave tables, round(32768 cos(2
pi i / 256)) and round(32768 sin(2 pi i / 256)) for i = 0 to 32, read at the
octant's index and swapped or negated for the other octants. The FFT multiplies by -W (both parts negated) and takes the
difference as B - A, so a twiddle of 1 is exactly -32,768 and stays within 16
bits. Each of the two time-shared multipliers forms its 17 x 16 product as
two registered half products (against the twiddle's high and low byte) that
are added together with the sum of the two products. Against a floating-point
FFT divided by 256, the bins differ by at most 1.8 LSB (the magnitude of the
complex error) for random inputs and tones within a magnitude of 32,760, and
by at most 0.8 LSB for single tones of amplitude 20,000 to 32,000.

While the FFT is idle, bank 1's port belongs to the equalizer. A read of bin
k (``bin_rd_k``, two's complement) goes to bank 1 at the bit reverse of k mod
256, and ``bin_rd_data`` is valid two cycles after ``bin_rd_en``. The bin
port is wired through to the bank without a register, so its enable and
address must come from flops. ``bin_rd_en`` and ``fft_start`` must be low
while the FFT runs, and assertions check both.

``fft_busy`` is high from the cycle after fft_start up to and including the
cycle of fft_done. A soft reset abandons the transform, and nothing is
written from the cycle after ``soft_rst`` first goes high.

equalizer
~~~~~~~~~

The equalizer serves one station symbol per pass. A pass starts with
``eq_start``, which samples eq_station, eq_prev_index, eq_block_lock and
eq_replace. The equalizer ignores eq_start while it is busy, and an
assertion checks that this does not happen.

Marker decision
   Cycles 1 to 5 after eq_start read the bins at +103, -103, +20, -20 and
   -25. The marker energy abs(Y(+103))^2 + abs(Y(-103))^2 is compared with
   half of abs(Y(+20))^2 + abs(Y(-20))^2, exactly as 2 x marker > sum, and
   the decision is made in cycle 10. The symbol index is then 0 with a marker
   and eq_prev_index + 1 (mod 4) otherwise. If neither eq_block_lock nor the
   marker is set, the pass writes nothing, leaves the estimates as they are,
   and eq_done is high in cycle 11 with eq_marker. eq_marker holds its value
   until the next decision.

Subcarriers
   A written pass takes the 128 data subcarriers in 128 slots of four cycles,
   the first slot starting in cycle 11. The negative side is taken first,
   both sides running outward from abs(k) = 21 to 99. In every slot the
   equalizer reads one bin, reads and writes one estimate, and at most once
   every four slots reads the reference that the next group needs.

For reference m, H_m is Y(k) times the reference's known sign, which is c(m)
on the positive side and -c(m) on the negative side (negating -32,768 gives
32,767), so H carries the 2A scale. A data subcarrier at offset j (1 to 4)
from reference m gets

   H = H_m + round(w_j (H_(m+1) - H_m) / 256), with w_j = 51, 102, 154, 205,

rounded half up. The stored estimate sits at address 128 x station + d of the
estimates memory (I in bits 31:16, Q in bits 15:0). It becomes H when
eq_replace is set and round((old + H) / 2), rounded half up, otherwise. The
subcarrier is equalized with the new H. Estimates are read and written only
in passes that write soft values, so the sync keeps eq_replace set for a
station until a pass of that station has written.

For each subcarrier the equalizer forms Z = Y conj(H) (33 bits per part) and
P = abs(H)^2 (32 bits, unsigned) and passes them to the demapper, so Z is 2A^2
abs(h)^2 times the sent point and the inner and outer threshold sits at P. Its
two 16 x 16 multipliers are time-shared between the marker energies and Z and
P, and each is built as two registered half products, as in the FFT.

demapper
~~~~~~~~

For each subcarrier the demapper forms four values, in the order c0 to c3:
Re(Z), P - abs(Re(Z)), Im(Z) and P - abs(Im(Z)). With L the position of P's
leading one (0 if P is 0) and s = max(L - 2, 0), a value v becomes the soft
value

   u = clamp(floor(2v / 2^s), -15, 14), soft = floor((u + 1) / 2),

which is v / 2^s rounded half up and saturated to -7 to +7. A positive value
stands for a 1 bit. The values are written one per cycle (``soft_valid``) at
soft_pos = 512 x symbol + 4d + b, starting two cycles after carrier_valid.
The writes of a pass fill 512 consecutive cycles.

In the cycle after the last soft value of a pass, eq_done is high and, if the
symbol index is 3, so is block_ready with block_station. If eq_start is high
in cycle 0 of a written pass, the soft values are written in cycles 23 to 534
and eq_done is high in cycle 535. A pass that writes nothing ends in cycle
11.

A soft reset abandons a pass in the equalizer and the demapper. Nothing is
written from the cycle after ``soft_rst`` first goes high, and the estimates
written before it stay as they are.

deinterleaver
~~~~~~~~~~~~~

Soft value p of station s is written at row 128s + (p mod 128), column p div
128, which is bits 4c+3 to 4c of the 64-bit word. The value is repeated
across the 64 data bits and ``wr_mask`` selects its column, so every write
touches exactly one soft value. Every ``u_deint`` port signal comes from a
flop in the deinterleaver, so a demapper write reaches the macro one cycle
after ``soft_valid``.

The demapper's writes have priority and are never delayed. A row read from
the Viterbi is held in a one-entry register and issued in the first cycle in
which the demapper does not write. ``row_valid`` and ``row_data`` follow four
cycles after ``row_req`` when no write is in the way, and one cycle later for
each cycle with a write. The Viterbi never has more than one row request
outstanding. A written pass holds the port for 512 consecutive cycles, so a
read can wait that long.

The 512-word memory holds four stations. With ``NUM_LANES`` of 5 or 6 the
address becomes 10 bits wide (station and p mod 128) for a 1024x64 memory.
The RTL builds and decodes that way, but the memory list below has no such
macro.

viterbi
~~~~~~~

The decoder follows the encoder's conventions above, so state s has the
predecessors 2(s mod 32) and 2(s mod 32) + 1.

A soft value y costs nothing when its sign agrees with the coded bit
hypothesis and abs(y) when it disagrees, so a branch metric is 0 to 14 and a
zero soft value is an erasure. The code -8, which the demapper never sends,
is also taken as an erasure. Path metrics are 8 bits wide and wrap around.
The metrics of one step lie within 84 of each other (six steps of at most
14), so comparing the signed 8-bit difference orders them correctly.

Each step takes eight cycles. In phase c the four add-compare-select
butterflies read states 8c to 8c+7 and write states 4c to 4c+3 and 32+4c to
32+4c+3. The metrics are kept in two shift registers that move only on ACS
cycles, so each group is found at a fixed depth when a later phase needs it,
and the operands and branch metrics of the next phase are fetched into
registers during the current one. A tie goes to the even predecessor. The
first six steps of a block always take the even predecessor, which starts
every path in state 0 without clearing the metrics.

Each step writes one 64-bit decision word at address (step mod 256) of
``u_survivors``. Bit s of the word is 1 when state s came from its odd
predecessor. The write takes the port in the cycle after the step's last
phase, and traceback reads use the other seven cycles. A decision write and
a traceback read in one cycle give the write first, and the read waits a
cycle.

After steps 127, 191 and so on up to 959 the decoder finds the state with
the smallest metric (ties go to the lower state within each group of four,
then to the low half, then to the earlier phase), reads 128 decision words
backwards from it and outputs the bits of the oldest 64 of those steps. At
the end of the block it traces 128 words back from state 0 and outputs bits
896 to 959, then traces 64 words back from state 0 and outputs bits 960 to
1023. Bits come out oldest first on ``bit_valid`` at one per cycle, with
``bit_first`` on bit 0 and ``bit_last`` on bit 1023.

``block_ready`` sets the station's pending flag, and the decoder takes the
lowest pending station whenever it is idle. A flag set in the cycle its
station is taken stays set, and that block is decoded next. A block takes
8,530 cycles from its start to ``frame_valid`` when no demapper write delays
a row read, which is 8,192 cycles of ACS plus the final tracebacks. A row
read delayed by more than about 64 cycles stalls the ACS between steps, and
the block takes longer by the same amount.

``busy`` is high while a block is being decoded, while any flag is pending
and in the cycle of ``block_ready``, so it drives the decoder's clock gate
directly. The soft reset clears the pending flags and abandons the block,
and no frame is reported for it. A block_ready during the soft reset is lost.

A ``lane_restart`` clears its station's pending flag, and it wins over a
``block_ready`` of that station in the same cycle. A ``block_ready`` that
comes with ``block_cancel`` sets no flag. A block whose station gets
``lane_restart`` while it is decoded, from the cycle in which the decoder
takes it up to the cycle of its last bit, is decoded to the end as usual.
From the restart on, ``bit_cancel`` is high with the block's bits, and
sis_check reports the frame as bad.

sis_check and alerts
~~~~~~~~~~~~~~~~~~~~

sis_check presets its CRC register to 0xFFFF at bit 0 and takes bits 0 to
1017, bit 0 first. ``frame_valid`` is a one-cycle pulse in the cycle after
bit 1023, with ``frame_good`` high when the register is zero, the frame had
its first and last bits at positions 0 and 1023, and ``bit_cancel`` was low
with bit 1023. sis_check reports the station identifier, alert flag and
category for every frame and stores nothing.

``alerts`` keeps the results per station. A good frame sets its station's
alert flag, identifier, category and good-frame bit (LANE_STATUS bit 2), and
counts one more good frame (modulo 256). A bad frame changes nothing, and
neither does a good frame in the cycle of its station's ``lane_restart``,
because it was decoded from samples taken before the host's write. When a
station's alert flag goes from 0 to 1, its IRQ_STATUS bit is set, and the end
of a BIST run sets IRQ_STATUS bit 8. The flag keeps the old station's value
across a restart of the lane (FREQ_LO or LANE_CTRL write), so the first good
frame after the restart also sets the bit when it carries an alert. The bit
is set in the cycle the flag takes the frame, so irq rises one cycle after
the alert pin. ``irq`` is registered and follows IRQ_STATUS and IRQ_MASK one
cycle later. ``alert[i]`` is the flag of station i for i = 0 to 3, and 0 for
a station that does not exist. The soft reset does not reach this unit.

Throughput
----------

The shared path's service of one station symbol adds up as follows.

====================================  =======
step                                  cycles
====================================  =======
selection, tracking search, starts    51
FFT, stage 1 reading the ring         2,112
equalize and demap, 512 soft values   535
service (``SYMBOL_CYCLES``)           2,698
====================================  =======

Every step is exact, so ``SYMBOL_CYCLES`` reads 2,698 after any tracked
service that wrote soft values, against the required 8,000. An acquisition
service takes 1,264 cycles. The decoder takes 8,530 cycles for a block of
four symbols when no row read waits, far inside the four symbol periods
(2,764,800 cycles) in which the next block arrives.

Memories
--------

Every macro is an IHP ``_bm_bist`` SRAM behind a wrapper, ``ram_ring`` for
the two-port capture rings and ``ram_sp`` for the single-port macros. A
wrapper holds the macro, the flops that register its read data, its BIST
collar and the gates that keep its enables low. It is the only place where a
macro is instantiated. ``ram_sp`` takes ``DEPTH`` and ``WIDTH`` and selects
RM_IHPSG13_1P_{256,512,1024}x{32,64}_c2_bm_bist, so the memories can follow
``NUM_LANES``.

==============  ===================================  =====  ===============
instance        macro                                count  users
==============  ===================================  =====  ===============
u_ring[i]       RM_IHPSG13_2P_512x32_c2_bm_bist      L      port A lane i,
                                                            port B sync, fft
u_fft_bank[j]   RM_IHPSG13_1P_256x32_c2_bm_bist      2      fft, equalizer
                                                            (bank 1 when
                                                            idle)
u_estimates     RM_IHPSG13_1P_512x32_c2_bm_bist      1      equalizer
u_deint         RM_IHPSG13_1P_512x64_c2_bm_bist      1      demapper (write),
                                                            viterbi (read)
u_survivors     RM_IHPSG13_1P_256x64_c2_bm_bist      1      viterbi
==============  ===================================  =====  ===============

The macros are found as ``u_ring[i].u_sram`` and ``u_NAME.g_macro.u_sram``,
their collars as ``u_NAME.u_collar``. The pins are tied as follows.

======================================  =====================================
pin                                     connection
======================================  =====================================
A_DLY, B_DLY                            1
A_CLK, B_CLK, A_BIST_CLK, B_BIST_CLK    core_clk, one net
A_MEN, B_MEN                            (rd_en or wr_en) and not bist_hold
                                        and not test_mode
A_BIST_EN, B_BIST_EN                    collar enable and not test_mode
A_BIST_MEN, B_BIST_MEN                  collar enable of the port under test
                                        and not test_mode
A_BIST_BM, B_BIST_BM                    all ones
ring A_REN, A_BM                        0, all ones (port A only writes)
ring B_WEN, B_DIN, B_BM                 0 (port B only reads)
======================================  =====================================

DOUT loads one flop per bit and nothing else. The flop takes DOUT on every
edge, so a read issued in cycle c is on ``rd_data`` in cycle c + 2 and stays
there until the next read, because the macro holds DOUT between reads. The
read flops have no reset. Port A of a ring is read only by BIST, and its 32
read flops feed only the collar.

Each wrapper checks in simulation that a single port never sees a read and a
write in one cycle, that the two ports of a ring never meet on one address in
one cycle (the read data would be undefined), and that MEN and BIST_MEN are
low in the two cycles on each side of every BIST_EN edge. The checks start
one cycle after the core reset is released.

With five or six stations the estimates and deinterleaver macros are 1,024
words deep. The required memory list has no such macro, and BIST would take
about 20,500 cycles (see below), so those station counts cannot be built
without a change to the BIST.

Clocks
------

==========  =============  ============  ====================================
clock       pad            period        reaches
==========  =============  ============  ====================================
core_clk    clk            8.398 ns      all else, every macro
                           40 ns (scan)
adc_dclk    adc_dclk       268.736 ns    adc_capture, FIFO write side
spi_sck     spi_sck        100 ns        spi_target shift logic
==========  =============  ============  ====================================

There are no divided clocks. Idle units sit behind ``clock_gate_cell``, whose
test enable is scan_en AND test_mode.

==================  =========================================================
clock gate          enable
==================  =========================================================
lane i              lane enable, or the enable or lane busy of the cycle
                    before (so the lane finishes its passes and clears its
                    ring write), or soft_rst
fft                 fft_busy or fft_start or soft_rst
viterbi             viterbi busy or soft_rst
mbist and collars   BIST start pulse, running, or finished
==================  =========================================================

In scan mode the two ``clock_mux_cell`` instances give the adc and spi
domains the clk pad's clock.

SPI crossing
~~~~~~~~~~~~

The spi_sck side of ``spi_target`` counts rising edges (to 24), shifts the
command byte and the write data in, and toggles a request flag on the eighth
rising edge of a read or the 24th of a write. spi_cs_n high clears the count,
the read shift register and MISO, but not the command, data or request flag,
so the core can take a write whose spi_cs_n rises right after the last edge.
A transaction cut short before the 24th edge makes no write, and a read has
no side effect.

The core side passes the flag through a ``sync_cell`` and a third flop and
makes ``bus_req`` from their difference. ``bus_write``, ``bus_addr`` and
``bus_wdata`` come straight from the spi_sck registers, which have been
steady for at least one core cycle when ``bus_req`` rises. ``regs`` registers
the read value in the ``bus_req`` cycle and holds ``bus_rdata`` until the
next read.

MISO is one flop on the falling edge. On the falling edge after the eighth
rising edge it takes bit 15 of ``bus_rdata``, and a 15-bit rising-edge shift
register loaded on the ninth rising edge supplies the other bits. Zeros
follow bit 0.

======================================  =====================================
figure                                  value
======================================  =====================================
read value registered after the eighth  2 to 3 core cycles (measured over 40
rising edge                             phases), one more if the first stage
                                        resolves late
bit 15 at the MISO flop after the        at most 37.6 ns (2 ns request leg,
eighth rising edge                      4 cycles, 2 ns read leg), against
                                        a minimum high time of 40 ns
write effect after the 24th edge        2.2 core cycles measured, 6 allowed
======================================  =====================================

The crossings are the request flag into ``u_request_sync`` (a synchroniser),
the command and data into ``regs`` (qualified by ``bus_req``) and
``u_regs.bus_rdata`` into ``spi_miso`` and ``read_shift``. The last is a held
value, taken at the falling edge after the eighth rising edge. The request
leg and the read leg are each bounded to 2 ns, and the rest of the
crossings to one core period. The 2.4 ns left of the 40 ns high time cover
the clock latency differences between the request flop and the MISO flop
on spi_sck and between the synchroniser and ``bus_rdata`` on core_clk.

The MISO pad is three-state, and its enable (``spi_miso_enable``) is high
while spi_cs_n is low and the core reset is released, and always in test
mode, where the tester strobes MISO. The enable has no register, so the pad
is driven from the fall of spi_cs_n to its rise, and the spi_cs_n pad, the
core reset and the test_mode pad reach the pad's ``c2p_en`` through logic
alone.

Resets
------

``reset_sync`` gives each of the core and adc domains a reset that asserts
with rst_n and is released through a ``sync_cell``. In test mode the pin
drives it directly. The spi_sck shift logic is reset by the core reset and by
spi_cs_n high.

.. list-table::
   :header-rows: 1
   :widths: 16 34 30 20

   * - reset
     - clears
     - how
     - minimum length
   * - rst_n pin
     - everything
     - asynchronous assertion, synchronised release per domain
     - 1 us low
   * - spi_cs_n high
     - spi_sck shift logic alone
     - asynchronous
     - 400 ns high
   * - soft reset
     - lanes, sync, fft, equalizer, demapper, deinterleaver, viterbi,
       sis_check
     - synchronous, every datapath clock gate held open
     - 16 cycles (fixed), one needed
   * - FIFO flush
     - FIFO read side
     - discards every word up to the synchronised write pointer
     - one pulse, up to 8 cycles of discard

The rst_n minimum covers three adc_dclk periods (806 ns) and the two-stage
synchronisers. While rst_n is low every output pin is low except
``tuner_gain``, which shows the AGC's reset value of 8, and MISO is undriven.

``regs`` drives ``soft_rst``, one flop that is high during a soft reset,
standby or ``bist_hold``. A soft reset holds it for exactly 16 cycles. While
it is high the FIFO's read side discards samples, the lanes write nothing,
and register reads and writes over SPI complete as usual. The FIFO flush
follows in the first cycle after ``soft_rst`` falls. A FREQ_LO or LANE_CTRL
write pulses ``lane_restart`` in the next cycle, and one made while the
datapath is held is issued in the first cycle after the hold, together with
the flush. A LANE_CTRL write also clears the lane's good-frame bit.

Soft reset and the clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lanes, the FFT and the Viterbi decoder run on gated clocks, and each of
their gates has ``soft_rst`` in its enable (see Clocks). Their clocks
therefore run for the whole soft reset and for the whole hold of standby and
BIST, whatever the units' own enables say.

``soft_rst`` enters the gates' enables without a register. The gate's latch
takes its enable while the clock is low, so the first edge that a stopped
unit gets is the one at the end of the first ``soft_rst`` cycle. The edge
that raised ``soft_rst`` is not passed, but no flop could have seen
``soft_rst`` at that edge anyway, so the gate costs no cycle. A gated unit
gets exactly one edge with ``soft_rst`` high for every cycle of the soft
reset, which is 16, the same as an ungated flop.

Every unit clears its control state at the first of those edges, so one
cycle of ``soft_rst`` is the minimum length, and the fixed 16 cycles leave
15 to spare. The lanes' filter rings (10 words in the CIC, 9 and 18 in the
halfbands) are zeroed one word per edge, 15 words during the soft reset and
the rest in the cycles after it. A lane that is disabled stops its clock
after the soft reset and finishes the zeroing when it is enabled again,
which is long before its first sample reaches the second halfband.

A lane's clock stops only after an edge at which the lane saw its enable low
or ``soft_rst`` high, and ``ring_wr_en`` falls at that edge. A stopped lane
therefore never holds port A of its ring enabled, and ``bist_hold`` masks
both ports besides, so MEN is low on each side of every BIST_EN edge. The
soft reset clears the ring writer's sample count and the sync's state of
every lane, so a lane that is enabled again after a soft reset serves only
samples written after it.

Modes
-----

=====  ========================  =============================================
mode   pins                      what runs
=====  ========================  =============================================
func   test_mode 0, scan_en 0    normal operation
bist   test_mode 0, scan_en 0    BIST, started by a register write. The
                                 datapath is held in soft reset, and the FIFO
                                 is flushed afterwards.
scan   test_mode 1               every domain on the clk pad's clock at 25
                                 MHz, reset synchronisers bypassed, every
                                 macro's MEN, BIST_EN and BIST_MEN held low
=====  ========================  =============================================

test_mode may change only while rst_n is low, because its clock muxes switch
between unrelated clocks. The board holds test_mode low with a pull-down.

Memory BIST
-----------

``mbist`` runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
up r0) on all macros at once. It broadcasts one command per cycle to the
collars over ten wires, and each collar keeps its own address counter,
expands the data from two pattern bits and returns one sticky fail bit. The
collar's counter has one bit more than its address, which ends the element
for a macro that is shallower than the sequencer's 512 steps, so the
256-word macros idle for the second half of each element.

The run has two passes of the six elements, 5,126 cycles each. The first
tests port A of the rings with a solid background, the second port B with a
checkerboard (bit j of word a is the element's value XOR (j XOR a) mod 2).
The single-port macros run both passes. BIST_EN of both ring ports stays high
for the whole run, so there is no BIST_EN edge between the passes, and
``bist_port_b`` changes only after the last compare of the first pass.

A read is compared three cycles after its command. The collar registers the
command at the pins, the macro reads, and the wrapper's read flop captures
DOUT. The sequencer waits for the last compare before it switches ports or
stops.

=========================  ===========================================
cycle (after the start)    event at the sequencer's outputs
=========================  ===========================================
0                          bist_hold high, functional MEN low at once
2                          bist_enable high (BIST_EN at the pins in 3)
3                          first element start (collars load addresses)
4 to 5,128                 first pass, one command per cycle
5,132 to 10,257            second pass
10,260                     bist_enable low (BIST_EN at the pins in 10,261)
10,263                     bist_hold low, done, fail, finished
=========================  ===========================================

BIST_CYCLES counts from the cycle in which the start pulse reaches the
sequencer to done, which is 10,264 cycles at ``NUM_LANES`` = 4, under the
required 12,000. A start is ignored while BIST is running (STATUS bit 2),
and from the first cycle with done high a start begins a new run. done and fail clear when
a run starts. The fail map has ``NUM_LANES`` + 5 bits, the rings first, then
fft banks 0 and 1, estimates, deinterleaver and survivors. The sequencer and
the collars run on a clock gate that is open from the start pulse until the
cycle after done, and ``finished`` sets IRQ_STATUS bit 8.

With five or six stations every element doubles for the 1,024-word macros,
and a run takes about 20,500 cycles, over the 12,000 limit. Those station
counts need a change to the BIST (for example, running the deep macros' two
halves in separate passes with the rings) before they can be built.

Scan
----

Every flop is a scan flop on one of four chains, whose lengths differ by one
flop at most. Chains are stitched by placement, never end on a synchroniser's
first stage, and take a lockup latch (sg13g2_dllrq_1) at each hop between the
core_clk tree and the muxed adc and spi branches. Each scan_out pin comes
from ``u_scan_out_gate[i].u_and`` (sg13g2_and2_1), with test_mode on A and a
constant 0 on B, to which scan stitching connects the chain's last flop, so
scan_out is low outside test mode. scan_in has no load in the RTL. Shift runs
at 25 MHz.

Pads
----

Every pad is an instance named ``u_pad_SIDE_NN_SIGNAL``, numbered along its
side from the north end (west and east sides) or the west end (north and
south sides), and kept by attribute. Outputs are ``sg13g2_IOPadOut16mA``,
except spi_miso's ``sg13g2_IOPadTriOut16mA`` (same size and drive, with an
enable), and inputs are ``sg13g2_IOPadIn``. The supply pads take the places that no signal
needs, and the south end of the east side and the east end of the south side,
which face the keep-out, hold three supply pads each.

=====  =====================================================================
side   places 1 to 16
=====  =====================================================================
west   adc_data[13] to adc_data[3], IOVDD, VDD, VSS, IOVSS, VSS
north  adc_data[2:0], adc_dclk, adc_ovr, tuner_gain[3:0], standby, rst_n,
       VDD, IOVDD, VSS, IOVSS, VDD
east   VDD, IOVSS, clk, spi_sck, spi_cs_n, spi_mosi, spi_miso, irq,
       alert[3:0], bist_done, IOVDD, VSS, VDD
south  VSS, IOVDD, bist_fail, test_mode, scan_en, scan_in[3:0],
       scan_out[3:0], VDD, IOVSS, VSS
=====  =====================================================================

The pad pins are inout in the kit's model, so each chip input reaches its pad
through a net of its own (``pad_NAME``), and the outputs are nets.

Unit interfaces
---------------

Units meet through the signals below. ``clk`` is core_clk (gated where the
unit is gated), ``rst_n`` the core domain's synchronised reset (asynchronous
assertion, active low), and ``soft_rst`` the datapath's synchronous clear,
high while the soft reset, standby or BIST hold the datapath. Per-lane
signals are packed vectors with lane 0 in the low bits. All memories are
instantiated in ``eam_core`` behind their wrappers, and a unit sees only its
memory's functional port: ``rd_en``, ``wr_en``, ``addr``, ``wr_data``,
``wr_mask`` (1 writes the bit) and ``rd_data``, which is valid two cycles
after ``rd_en``. A ring has a write-only port A (``wr_en``, ``wr_addr``,
``wr_data``) and a read-only port B (``rd_en``, ``rd_addr``, ``rd_data``).

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - signal
     - from, to
     - meaning
   * - capture_valid, capture_data[13:0], capture_ovr
     - adc_capture, adc_fifo
     - one ADC word per adc_dclk edge, from the first edge after reset
   * - sample_valid, sample_data[13:0], sample_ovr
     - adc_fifo, lanes and agc
     - one ADC word, one-cycle strobe, at least 30 cycles apart, data held
       until the next strobe
   * - flush, samples_lost[15:0]
     - regs, adc_fifo and back
     - flush pulse in the first cycle after soft_rst falls, lost count
   * - lane_enable[L], freq_word[32L]
     - regs, lanes and sync
     - host settings
   * - lane_restart[L]
     - regs, sync, viterbi and alerts
     - pulse in the cycle after a host write to FREQ_LO or LANE_CTRL, or in
       the first cycle after the hold
   * - correction[32L]
     - sync, lanes
     - registered loop correction
   * - sample_count[16L]
     - lanes, sync
     - baseband samples written
   * - ring_rd_en[L], ring_rd_addr[9L], ring_rd_data[32L]
     - sync, rings
     - port B of each ring
   * - fft_start, fft_done, fft_busy
     - sync, fft
     - one FFT. Done is a pulse 2,112 cycles after start, and busy covers
       the cycles in between and the done cycle
   * - src_rd_en, src_index[7:0], src_data[31:0]
     - fft, sync
     - stage 1 reads window sample src_index, and the cancelled sample
       arrives 3 cycles after src_rd_en
   * - eq_start, eq_station[2:0], eq_prev_index[1:0], eq_block_lock,
       eq_replace
     - sync, equalizer
     - start of equalize and demap for one symbol, sampled with eq_start
   * - eq_done, eq_marker
     - equalizer, sync
     - pulse after the last soft value (or in cycle 11 of a pass that writes
       nothing), marker decision held until the next one
   * - bin_rd_en, bin_rd_k[7:0], bin_rd_data[31:0]
     - equalizer, fft
     - reads bin k (two's complement) of the result from bank 1, valid 2
       cycles later, enable and address from flops, only while the FFT is
       idle
   * - carrier_valid, carrier_re[32:0], carrier_im[32:0],
       carrier_power[31:0], carrier_index[6:0], carrier_last,
       carrier_station[2:0], carrier_symbol[1:0]
     - equalizer, demapper
     - Z, P and the subcarrier d of one data subcarrier, at most every 4
       cycles, with the pass's station and symbol index
   * - demap_last
     - demapper, equalizer
     - the last soft value of the pass is written in this cycle
   * - soft_valid, soft_station[2:0], soft_pos[10:0], soft_value[3:0]
     - demapper, deinterleaver
     - one soft value at block position p, one per cycle
   * - block_ready, block_station[2:0]
     - demapper, viterbi
     - symbol 3 of a block is written
   * - block_cancel
     - sync, viterbi
     - the service whose pass ends now was cancelled by a restart of its
       lane, so its block_ready is dropped
   * - row_req, row_station[2:0], row_index[6:0], row_valid, row_data[63:0]
     - viterbi, deinterleaver
     - row read, answered by row_valid with the data 4 cycles later plus one
       per cycle of demapper writes, one request outstanding
   * - bit_valid, bit_value, bit_station[2:0], bit_first, bit_last,
       bit_cancel
     - viterbi, sis_check
     - decoded bits in order, first and last of a frame, and the mark of a
       block whose station restarted while it was decoded
   * - viterbi busy
     - viterbi, clock gate
     - a block is decoded or pending
   * - frame_valid, frame_station[2:0], frame_good, frame_id[15:0],
       frame_alert, frame_category[6:0]
     - sis_check, alerts
     - one decoded frame, fields reported for every frame
   * - bist_finished, irq_mask[8:0], irq_clear[8:0], lane_good_clear[L]
     - mbist and regs, alerts
     - end of a BIST run, IRQ_MASK, the data of a write to IRQ_STATUS as a
       one-cycle pulse, and a per-station clear of LANE_STATUS bit 2
   * - irq_status[8:0], alert_flags[L], lane_good[L], sis_id[16L],
       sis_info[16L]
     - alerts, regs
     - IRQ_STATUS (bits 7 and 6 are 0), ALERT, LANE_STATUS bit 2, SIS_ID and
       SIS_INFO per station
   * - bus_req, bus_write, bus_addr[6:0], bus_wdata[15:0], bus_rdata[15:0]
     - spi_target, regs
     - one register access in core_clk, one-cycle request, read data
       registered in the request cycle and held until the next read
   * - bist_hold, bist_enable, bist_start, bist_step, bist_down, bist_read,
       bist_write, bist_value, bist_checker, bist_port_b
     - mbist, collars
     - the broadcast BIST command, one per cycle
   * - collar_fail[L+4:0]
     - collars, mbist
     - sticky fail bit of each macro, in the order of the fail map
