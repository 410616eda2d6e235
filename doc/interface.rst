Nowcast-EAM interface
=====================

The chip is packaged in a QFN-64 with 44 signal pads and 20 supply pads. Core
logic runs at 1.2 V and the pads at 3.3 V. Every output is an
``sg13g2_IOPadOut16mA`` pad sized for a board load of up to 10 pF, except
spi_miso, whose ``sg13g2_IOPadTriOut16mA`` pad has the same drive and can be
undriven. Every input is an ``sg13g2_IOPadIn``.

Pins
----

The place is the pad's position along its side, counted from the north end
on the west and east sides and from the west end on the north and south
sides. Pad instances are named ``u_pad_SIDE_NN_SIGNAL`` after it (for example
``u_pad_east_03_clk``).

=================  ===  ============  =========================================
pin                dir  side, place   function
=================  ===  ============  =========================================
adc_data[13:3]     in   west 1 to 11  ADC sample bits, two's complement,
                                      bit 13 at place 1
adc_data[2:0]      in   north 1 to 3  ADC sample bits, bit 2 at place 1
adc_dclk           in   north 4       ADC data clock, 3.72 MHz nominal
adc_ovr            in   north 5       ADC over-range, timed as adc_data
tuner_gain[3:0]    out  north 6 to 9  tuner gain step, bit 3 at place 6,
                                      quasi-static
standby            out  north 10      tuner and ADC standby, quasi-static
rst_n              in   north 11      chip reset, active low
clk                in   east 3        core clock, 119.07 MHz
spi_sck            in   east 4        SPI clock, up to 10 MHz
spi_cs_n           in   east 5        SPI chip select, active low
spi_mosi           in   east 6        SPI data in
spi_miso           out  east 7        SPI data out, undriven while spi_cs_n
                                      is high
irq                out  east 8        interrupt, active high, quasi-static
alert[3:0]         out  east 9 to 12  alert flag of stations 0 to 3, bit 3 at
                                      place 9, quasi-static
bist_done          out  east 13       BIST finished, quasi-static
bist_fail          out  south 3       BIST found a fault, quasi-static
test_mode          in   south 4       test mode, low in the field (pull-down)
scan_en            in   south 5       scan shift enable, used only in test
                                      mode
scan_in[3:0]       in   south 6 to 9  scan chain inputs, bit 3 at place 6
scan_out[3:0]      out  south 10 to   scan chain outputs, bit 3 at place 10,
                        13            low unless test_mode
=================  ===  ============  =========================================

The other places hold the supply pads, listed with the package in the
integration notes. While rst_n is low every output is low except tuner_gain,
which is 8, the AGC's starting gain, and spi_miso, which is undriven.

Board timing
~~~~~~~~~~~~

============================  ===============================================
interface                     timing at the pins
============================  ===============================================
adc_data, adc_ovr             valid 110 ns after the rising edge of adc_dclk,
                              held 2 ns after it
spi_mosi, spi_cs_n            valid 45 ns after the rising edge of spi_sck
spi_miso                      valid 25 ns after the falling edge of spi_sck
alert, irq, tuner_gain,       levels, valid within 20 ns of the core clock
standby, bist_done,           edge that launches them
bist_fail
scan_in, scan_en, scan_out    12 ns clock to out, 2 ns hold, against clk at
                              40 ns
============================  ===============================================

SPI protocol
------------

The chip is an SPI target in mode 0 (clock idles low, data sampled on the
rising edge, changed on the falling edge), most significant bit first, at up
to 10 MHz. A transaction is 24 clocks with spi_cs_n low. The first byte is
the command: bit 7 is 1 for a write and 0 for a read, and bits 6:0 are the
register address. The next 16 bits are the write data, or, for a read, the
register value that the chip shifts out on MISO.

* For a read, the chip drives the value's bit 15 on MISO from the falling
  edge after the eighth rising edge, and each later bit from the following
  falling edges. The value is taken from the register 2 to 3 core cycles
  after the eighth rising edge (one more if the synchroniser resolves late).
  spi_sck must stay high for at least 40 ns after the eighth rising edge of
  a read, so that bit 15 reaches the MISO flop before the falling edge that
  puts it out.
* A write takes effect within six core cycles of the 24th rising edge (2.2
  cycles measured).
* spi_cs_n must be high for at least 400 ns between transactions. A
  transaction cut short by spi_cs_n rising before the 24th edge has no
  effect, and a read has no side effect.
* While spi_cs_n is high the chip ignores spi_sck and spi_mosi and leaves
  spi_miso undriven, so other targets may share the bus. MISO is driven from
  the falling edge of spi_cs_n to its rising edge, and is undriven while
  rst_n is low.
* While spi_cs_n is low, MISO is low whenever no read value is being
  shifted, and zeros follow bit 0 of a read value.
* Clocks after the 24th are ignored, and a read shifts out zeros on them.

Registers
---------

All registers are 16 bits. Unused bits read 0 and ignore writes. Addresses
not listed read 0. "W1C" bits are cleared by writing 1.

Global registers
~~~~~~~~~~~~~~~~

====  ===============  ====  ==========  ====================================
addr  name             type  reset       fields
====  ===============  ====  ==========  ====================================
0x00  CHIP_ID          RO    0xEA01      identifier
0x01  CONTROL          RW    0x0000      [0] soft_reset: writing 1 starts
                                         a 16-cycle soft reset, reads 1 while
                                         it runs; [1] standby (drives the
                                         pin); [2] agc_manual; [3]
                                         bist_start: writing 1 starts BIST,
                                         reads 0; [7:4] manual tuner gain
0x02  CHIP_INFO        RO    L           [2:0] NUM_LANES
0x03  STATUS           RO    0x0000      [0] bist_done; [1] bist_fail; [2]
                                         bist running; [3] soft reset active;
                                         [4] datapath held (standby, BIST or
                                         soft reset)
0x04  IRQ_STATUS       W1C   0x0000      [L-1:0] alert rose on station i,
                                         or came with its first good frame
                                         after a restart; [8] BIST finished
0x05  IRQ_MASK         RW    0x0000      [5:0], [8] as IRQ_STATUS, 1 enables;
                                         bits of absent stations are stored
                                         and have no effect
0x06  ALERT            RO    0x0000      [L-1:0] current alert flag per station
0x07  SAMPLES_LOST     RO    0x0000      ADC samples dropped by a full FIFO,
                                         wraps at 2^16
0x08  SYMBOL_CYCLES    RO    0x0000      longest service of one station
                                         symbol, in core cycles; any write
                                         clears it, a soft reset keeps it
0x09  BIST_FAIL_MAP    RO    0x0000      [L+4:0] fail bit per macro: rings
                                         0 to L-1, then fft banks 0 and 1,
                                         estimates, deinterleaver, survivors
                                         ([8:0] at L = 4)
0x0A  BIST_CYCLES      RO    0x0000      cycles from start to done of the
                                         last BIST (10,264 at L = 4); counts
                                         up during a run, then holds its
                                         length
0x0B  AGC_STATUS       RO    0x0008      [3:0] tuner gain in use
====  ===============  ====  ==========  ====================================

Station registers
~~~~~~~~~~~~~~~~~

Station i (0 to NUM_LANES - 1) has eight registers at 0x10 + 8i.

======  ===========  ====  =====  ============================================
offset  name         type  reset  fields
======  ===========  ====  =====  ============================================
+0      FREQ_HI      RW    0      frequency word bits 31:16, staged; reads
                                  return the staged value
+1      FREQ_LO      RW    0      frequency word bits 15:0; a write loads
                                  the whole word from FREQ_HI's staged value
                                  and this one, and restarts the lane
+2      LANE_CTRL    RW    0      [0] enable; a write restarts the lane and
                                  clears LANE_STATUS bit 2
+3      LANE_STATUS  RO    0      [0] timing locked; [1] block locked; [2]
                                  a good frame decoded since the last
                                  LANE_CTRL write
+4      CORR_HI      RO    0      loop correction bits 31:16, the sign
                                  extension of a 22-bit value
+5      CORR_LO      RO    0      loop correction bits 15:0
+6      SIS_ID       RO    0      station identifier of the last good frame
+7      SIS_INFO     RO    0      [0] alert flag; [7:1] category; [15:8]
                                  good frames, wrapping
======  ===========  ====  =====  ============================================

The NCO's increment is the frequency word plus the loop correction. Reading
FREQ_HI returns the value last written to FREQ_HI, and reading FREQ_LO the
low half of the word in use, so the pair reads back the host's word once
FREQ_LO has been written after FREQ_HI, and never the sum. SIS_ID and
SIS_INFO change only on a good frame.

A lane starts at its restart (a FREQ_LO or LANE_CTRL write) or at the end
of a hold (soft reset, standby or BIST), and CORR reads 0 from then. About
145 output samples (11,600 ADC samples) after the start the chip measures
the station's carrier in the lane. When it is 7.6 Hz or more off, the
measured offset is loaded, CORR reads it (-e x f for an ADC clock e fast
against the transmitter, within a few hertz), and the lane's acquisition
starts again from the load, so its timing lock comes about 11,600 ADC
samples later than for a station on frequency. A channel without a station
is not loaded. The carrier loop then tracks the rest (see the
specification's Carrier frequency estimate). LANE_STATUS bit 0
is set only when an acquisition has found a symbol start that stands out, so
a channel without a station leaves it 0. A lane that loses its station (the
transmitter restarts, adc_dclk stops, the station leaves the air) clears
bits 0 and 1 and acquires again by itself.

Retuning a station
------------------

A write to a station's FREQ_LO or LANE_CTRL restarts its lane. Nothing that
the chip decodes from samples taken before the write can change that
station's ALERT bit, IRQ_STATUS bit, SIS_ID, SIS_INFO, LANE_STATUS bit 2 or
the irq pin after the write. A FREQ_HI write only stages a value and
restarts nothing.

The restart drops the lane's queued work:

* the samples waiting in the lane's ring, because acquisition starts again
  from the samples written after the restart,
* the symbol being served, of which nothing is kept,
* the lane's partly written interleaver block, whose four symbols are all
  written again before the lane's next block is decoded,
* a block of the station waiting for the decoder, which leaves the queue,
* a block of the station being decoded, which runs to its end, and its
  frame then changes nothing. The decoder stays busy for the rest of that
  block (at most about 8,530 cycles), and other stations' blocks wait that
  much longer.

The lane's filters still carry the old tuning into up to 16 of the first
samples written after the restart. Only the first acquisition search reads
them, and no decoded symbol does.

The write changes nothing that was already reported. ALERT, SIS_ID and
SIS_INFO keep the old station's last values until the new station's first
good frame, and an IRQ_STATUS bit that was set before the write stays set
until the host clears it. A host that retunes a station therefore writes
FREQ_HI and FREQ_LO (or LANE_CTRL) and then clears the station's IRQ_STATUS
bit. From then on only the new station can set that bit and raise irq. Its
first good frame sets the bit when it carries an alert, even if ALERT
already reads 1 from the old station.

Where requests meet
-------------------

A host write reaches the register in the cycle of its core-side request. The
lane restart that a FREQ_LO or LANE_CTRL write causes reaches the sync, the
loop and the decoder in the next cycle, or in the first cycle after the
datapath hold. In the rows below, the cycle of a write is the cycle of its
core-side request.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - a lane restart (FREQ_LO or LANE_CTRL write) in the cycle the loop
       updates that lane
     - the restart wins, so the correction and integrator read 0 and
       acquisition restarts
   * - host clears an IRQ_STATUS bit in the cycle hardware sets it (an alert
       rising or the end of BIST)
     - the bit stays set
   * - host writes SYMBOL_CYCLES in the cycle a service ends
     - the register takes the new service's length
   * - a register read over SPI in the cycle hardware updates it
     - the read returns the old value or the new one, never a mix
   * - soft reset during an SPI transfer
     - the transfer completes normally
   * - soft reset during a service
     - the service is abandoned and nothing more is written for it
   * - soft reset while the decoder holds a block or a pending station
     - the block is abandoned, no frame is reported, and a block_ready during
       the soft reset is lost
   * - bist_start while BIST runs
     - ignored while BIST is running (STATUS bit 2); from the first cycle
       with done high a start begins a new run
   * - SPI access during BIST
     - served as usual. A station register takes the written value at once,
       and the lane's restart is issued in the first cycle after BIST
   * - two stations' symbols ready in one cycle
     - the lower station is served first, the other waits in its ring. A
       station that became ready earlier is served before both
   * - a lane restart during that lane's own service
     - the FFT and equalizer finish, and nothing of the service is committed.
       The equalizer writes soft values if it had started by the restart's
       cycle or the symbol carries a marker, and the service queues no block
       for the decoder, even if it wrote the block's last symbol
   * - demapper write and Viterbi row read on u_deint in one cycle
     - the write goes to the port, and the read waits for the first cycle
       without a write
   * - decision word write and traceback read on u_survivors in one cycle
     - the write goes first, and the read waits a cycle
   * - block_ready for a station in the cycle the decoder takes that station
     - the flag stays set, and the new block is decoded next
   * - LANE_CTRL write in the cycle of a good frame for that station
     - LANE_STATUS bit 2 is cleared, because the frame came before the write
   * - FREQ_LO or LANE_CTRL write in the cycle of a good frame for that
       station
     - the frame is taken (ALERT, SIS_ID, SIS_INFO and IRQ_STATUS as usual),
       because it came before the write
   * - a good frame for that station in the cycle after a FREQ_LO or
       LANE_CTRL write, or later, from a block that was queued or being
       decoded when the lane restarted
     - the frame changes nothing
   * - lane restart in the cycle the decoder takes that station's block, or
       in the cycle of the block's last decoded bit
     - the block is decoded to its end and its frame changes nothing
   * - lane restart in the cycle the block's last symbol is complete
       (block_ready)
     - the block is not queued
   * - two or more FREQ_LO or LANE_CTRL writes while the station's block
       waits for the decoder
     - the first write drops the block, and the later ones find nothing to
       drop. A block that becomes ready after the last write is decoded as
       usual
   * - FREQ_LO or LANE_CTRL write while the datapath is held (soft reset,
       standby or BIST)
     - the hold has already abandoned every symbol and block, and the lane's
       restart is issued in the first cycle after the hold
