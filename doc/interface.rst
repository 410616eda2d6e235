Nowcast-EAM interface
=====================

The chip is packaged in a QFN-64 with 44 signal pads and 20 supply pads. Core
logic runs at 1.2 V and the pads at 3.3 V. Every output is an
``sg13g2_IOPadOut16mA`` pad sized for a board load of up to 10 pF, and every
input an ``sg13g2_IOPadIn``.

Pins
----

=================  ===  =====  ===============================================
pin                dir  side   function
=================  ===  =====  ===============================================
adc_data[13:3]     in   west   ADC sample bits, two's complement, west pads
                               from the north end down
adc_data[2:0]      in   north  ADC sample bits, north pads from the west end
adc_dclk           in   north  ADC data clock, 3.72 MHz nominal
adc_ovr            in   north  ADC over-range, timed as adc_data
tuner_gain[3:0]    out  north  tuner gain step, quasi-static
standby            out  north  tuner and ADC standby, quasi-static
rst_n              in   north  chip reset, active low
clk                in   east   core clock, 119.07 MHz
spi_sck            in   east   SPI clock, up to 10 MHz
spi_cs_n           in   east   SPI chip select, active low
spi_mosi           in   east   SPI data in
spi_miso           out  east   SPI data out
irq                out  east   interrupt, active high, quasi-static
alert[3:0]         out  east   alert flag of stations 0 to 3, quasi-static
bist_done          out  east   BIST finished, quasi-static
bist_fail          out  south  BIST found a fault, quasi-static
test_mode          in   south  test mode, low in the field (pull-down)
scan_en            in   south  scan shift enable, used only in test mode
scan_in[3:0]       in   south  scan chain inputs
scan_out[3:0]      out  south  scan chain outputs, low unless test_mode
=================  ===  =====  ===============================================

Board timing
~~~~~~~~~~~~

=========================  ==================================================
interface                  timing at the pins
=========================  ==================================================
adc_data, adc_ovr          valid 110 ns after the rising edge of adc_dclk,
                           held 2 ns after it
spi_mosi, spi_cs_n         valid 45 ns after the rising edge of spi_sck
spi_miso                   valid 25 ns after the falling edge of spi_sck
alert, irq, tuner_gain,    levels, valid within 20 ns of the core clock edge
standby, bist_done,        that launches them
bist_fail
scan_in, scan_en, scan_out 12 ns clock to out, 2 ns hold, against clk at 40 ns
=========================  ==================================================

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
  falling edges. The value is taken from the register about four core cycles
  after the eighth rising edge.
* A write takes effect within six core cycles of the 24th rising edge.
* spi_cs_n must be high for at least 400 ns between transactions. A
  transaction cut short by spi_cs_n rising before the 24th edge has no effect.
* MISO is low whenever no read value is being shifted.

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
0x04  IRQ_STATUS       W1C   0x0000      [5:0] alert rose on station i; [8]
                                         BIST finished
0x05  IRQ_MASK         RW    0x0000      [5:0], [8] as IRQ_STATUS, 1 enables
0x06  ALERT            RO    0x0000      [5:0] current alert flag per station
0x07  SAMPLES_LOST     RO    0x0000      ADC samples dropped by a full FIFO,
                                         wraps at 2^16
0x08  SYMBOL_CYCLES    RO    0x0000      longest service of one station
                                         symbol, in core cycles; any write
                                         clears it
0x09  BIST_FAIL_MAP    RO    0x0000      [8:0] fail bit per macro: rings 0
                                         to 3, fft banks 0 and 1, estimates,
                                         deinterleaver, survivors
0x0A  BIST_CYCLES      RO    0x0000      cycles from start to done of the
                                         last BIST
0x0B  AGC_STATUS       RO    0x0008      [3:0] tuner gain in use
====  ===============  ====  ==========  ====================================

Station registers
~~~~~~~~~~~~~~~~~

Station i (0 to NUM_LANES - 1) has eight registers at 0x10 + 8i.

======  ===========  ====  =====  ============================================
offset  name         type  reset  fields
======  ===========  ====  =====  ============================================
+0      FREQ_HI      RW    0      frequency word bits 31:16, staged
+1      FREQ_LO      RW    0      frequency word bits 15:0; a write loads
                                  the whole word from FREQ_HI's staged value
                                  and this one
+2      LANE_CTRL    RW    0      [0] enable
+3      LANE_STATUS  RO    0      [0] timing locked; [1] block locked; [2]
                                  a good frame decoded since enable
+4      CORR_HI      RO    0      loop correction bits 31:16
+5      CORR_LO      RO    0      loop correction bits 15:0
+6      SIS_ID       RO    0      station identifier of the last good frame
+7      SIS_INFO     RO    0      [0] alert flag; [7:1] category; [15:8]
                                  good frames, wrapping
======  ===========  ====  =====  ============================================

The NCO's increment is the frequency word plus the loop correction. Reading
FREQ_HI and FREQ_LO returns the host's word, never the sum.

Where requests meet
-------------------

==========================================  =================================
case                                        outcome
==========================================  =================================
host writes FREQ_LO or LANE_CTRL in the     the host's write wins: the
cycle the loop updates that lane            correction and integrator read 0
                                            and acquisition restarts
host clears an IRQ_STATUS bit in the cycle  the bit stays set
hardware sets it
host writes SYMBOL_CYCLES in the cycle a    the register takes the new
service ends                                service's length
a register read over SPI in the cycle       the read returns the old value or
hardware updates it                         the new one, never a mix
soft reset during an SPI transfer           the transfer completes normally
soft reset during a service                 the service is abandoned, nothing
                                            more is written for it
bist_start while BIST runs                  ignored
SPI access during BIST                      served as usual; writes to
                                            station registers take effect
                                            after BIST
two stations' symbols ready in one cycle    the lower station is served
                                            first, the other waits in its
                                            ring
demapper write and Viterbi read on u_deint  the write goes first, the read
in one cycle                                waits a cycle
==========================================  =================================
