Nowcast-EAM integration notes
=============================

Nowcast-EAM is a standalone chip in a QFN-64 package. It takes the samples of
an external 14-bit ADC, decodes the alert flags of up to four AM IBOC
stations, and reports them on four flag pins, an interrupt and an SPI target.
These notes cover what a board or package designer and the test house need
beyond the interface document, which gives the pins, the board timing and the
registers.

Package and pad order
---------------------

The die has 16 pads per side, 44 signal pads and 20 supply pads. Places are
counted from the north end on the west and east sides and from the west end
on the north and south sides, and every pad instance is named
``u_pad_SIDE_NN_SIGNAL`` after its place. Each pad is bonded to the lead in
front of it. Leads count anticlockwise seen from the top, from lead 1 at the
north end of the west side, so the west side holds leads 1 to 16 (places 1
to 16), the south side 17 to 32 (places 1 to 16), the east side 33 to 48
(places 16 to 1) and the north side 49 to 64 (places 16 to 1). The lead map
(``eam_chip_leads.csv``) gives each lead with its side, place, signal, pad
and bond pad centre, read from the final layout.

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

Each side carries five supply pads, as the package requires. The ADC bus
runs in order round the north-west corner, so the ADC should sit
on that corner of the board. The core's south-east corner is kept free of
cells and signal routing for a process monitor and a later band ADC, so the
pads that face it (east places 14 to 16 and south places 14 to 16) are supply
pads.

Supplies
--------

=======  =======  =====  =================================================
supply   voltage  pads   places
=======  =======  =====  =================================================
VDD      1.2 V    6      west 13, north 12 and 16, east 1 and 16, south 14
VSS      0 V      6      west 14 and 16, north 14, east 15, south 1 and 16
IOVDD    3.3 V    4      west 12, north 13, east 14, south 2
IOVSS    0 V      4      west 15, north 15, east 2, south 15
=======  =======  =====  =================================================

Every supply pad must be bonded, because the core ring and the static IR-drop
budget (3% of each rail) assume that all of them feed it. The core supply
has no power-down switch. Standby (CONTROL bit 1) only drives the standby pin
to the tuner and ADC and holds the datapath, and the registers keep their
values.

Board timing
------------

The board timing at the pins is in the interface document. The sign-off
constraints assume the following board conditions, which the board must meet.

* Inputs arrive with a transition of 2 ns or less.
* Outputs drive at most 10 pF. They are ``sg13g2_IOPadOut16mA`` pads, and
  spi_miso an ``sg13g2_IOPadTriOut16mA``, which take about 4.2 ns into 10 pF
  at the slow corner. The three-state pad's tables end at 10 pF including
  its own 0.25 pF, so its timing is characterised for a MISO line of up to
  9.75 pF.
* clk runs at 119.07 MHz and adc_dclk nominally at clk / 32 (3.7209375
  MHz), each from its own crystal. adc_dclk may stop (for example in
  standby). spi_sck runs at 10 MHz at most, and its high phase after the
  eighth rising edge of a read lasts at least 40 ns.
* Tuning rests on adc_dclk alone. The chip measures every station's carrier
  in its lane, so the stations decode with adc_dclk up to 300 ppm off
  against the transmitters, and clk's own error does not matter for
  tuning. The two clocks may differ by up to 300 ppm either way, however
  that is split between the crystals. A station more than 7.6 Hz off in its
  lane starts about 11,600 ADC samples later than one on frequency, since
  its lane acquires after the measurement is loaded.
* alert, irq, tuner_gain, standby, bist_done and bist_fail are levels. They
  are held to 20 ns from their launching flops, and the board should read
  them as levels, not as clocked signals.
* spi_miso changes on the falling edge of spi_sck, so the host samples it on
  the next rising edge. It is driven only while spi_cs_n is low and rst_n is
  high (and always in test mode), so other SPI targets may share it. A pull
  resistor on the board holds the line while no target drives it.

Reset and test_mode
-------------------

rst_n must be held low for at least 1 us, with clk and adc_dclk running, so
that every reset synchroniser clears. The ADC domain leaves reset only after
two adc_dclk edges, so a board that starts the ADC clock late delays only the
sample stream. Hold rst_n low at power-up until the supplies and clk are
stable. While rst_n is low every output is low except tuner_gain, which is 8,
and spi_miso, which is undriven. The first SPI access may follow at once after
rst_n rises.

test_mode must be tied low on the board through a pull-down, and may change
only while rst_n is low, because it switches clock muxes between unrelated
clocks. scan_en does nothing unless test_mode is high, and scan_out stays low
while test_mode is low. scan_in pins may be tied low in the field.

Memory BIST at the test house
-----------------------------

BIST runs in the functional mode (test_mode low) at the full clock rate and
is started over SPI.

1. Apply clk at 119.07 MHz and pulse rst_n low for at least 1 us.
2. Write 0x0008 to CONTROL (address 0x01) to start BIST. The datapath is held
   during the run.
3. Wait for bist_done to rise, 10,264 clock cycles (86.2 us) later. The run
   must finish in under 12,000 cycles.
4. Read bist_fail, or STATUS (address 0x03) bit 1. On a fail, BIST_FAIL_MAP
   (address 0x09) gives one bit per macro: the four capture rings in bits 0
   to 3, the FFT banks in bits 4 and 5, the estimates in bit 6, the
   deinterleaver in bit 7 and the survivors in bit 8. BIST_CYCLES (address
   0x0A) gives the run's length.

In the clean rebuild of the flow of 2bc32d7 (0349745) the ``bist`` run
passed on the synthesised and on the final netlist, from three random
starts and from all ones (sign-off's gatesim), with BIST_CYCLES at 10,264.

The sequencer runs March C- on all nine macros in parallel, in two passes.
The first tests port A of the rings with a solid background and the second
port B with a checkerboard, and the single-port macros run both. bist_done
and bist_fail hold until the next start or reset. BIST also sets IRQ_STATUS
bit 8, which raises irq if IRQ_MASK bit 8 is set.

Scan at the test house
----------------------

Scan uses four chains, from scan_in[i] to scan_out[i], whose lengths differ
by one flop at most. Every flop of the core is on a chain. Chains are
stitched by placement in strips of the core from west to east, and a lockup
latch sits at each hop between the clock branches.

1. With rst_n low, raise test_mode. The clk pad then clocks every domain, the
   reset synchronisers are bypassed so that rst_n acts directly, and every
   macro is disabled.
2. Apply clk at 25 MHz (40 ns) at most, with edges of 0.5 ns (10% to 90%)
   or faster. adc_dclk and spi_sck are not used. The edge rate matters for
   spi_miso's falling-edge flop, because the input pad's falling delay grows
   with the input edge (1.2 ns from a 0.5 ns edge and 2.3 ns from a 2 ns
   one, at the slow corner with this layout's load on the pad).
3. Hold scan_en high to shift and low to capture. Inputs are applied 12 ns
   after the clk edge and held 2 ns, and outputs are strobed 12 ns before
   the next rising edge. spi_miso comes from a falling-edge flop, the head
   of chain 1, so it is strobed 12 ns before the next falling edge instead,
   which gives it the same 28 ns from its launching edge.
4. Keep rst_n high while shifting, and use it as a controlled reset in
   capture if the patterns need it.
5. Lower test_mode only with rst_n low, and reset the chip before functional
   use.

The chain order is stitched by the flow and traced again from the final
database into ``eam_chip_scan_chains.txt``, position 1 being the element next
to scan_in. On the signed-off layout (flow of 2bc32d7) the chains hold 3,297, 3,297, 3,297 and
3,296 flops with 0, 4, 4 and 2 lockup latches.

Hand-off views
--------------

=====================  ======================================================
view                   content
=====================  ======================================================
GDS                    ``eam_chip.gds``, the chip with seal ring and fill
LEF                    ``eam_chip.lef``, the chip's abstract
Liberty                ``eam_chip_slow.lib``, ``_typ`` and ``_fast``, the
                       chip's timing model at each sign-off corner in the
                       func mode
netlist                ``eam_chip.v``, the Verilog netlist with pads, scan,
                       lockup latches and antenna diodes
SPEF                   ``eam_chip_slow.spef``, ``_typ`` and ``_fast``, the
                       extracted parasitics of the routed chip at each
                       corner
SDC                    the constraints of the func, bist and scan modes, one
                       file each
lead map               ``eam_chip_leads.csv``, each package lead with its pad
scan chain order       ``eam_chip_scan_chains.txt``, every flop and lockup
                       latch of each chain from scan_in to scan_out
BIST and scan          the procedures above
description
=====================  ======================================================

``make handoff`` builds these views in ``build/out/`` from the final
database. The lead map and the chain order are traced from the database by
``flow/scripts/handoff_test.tcl``, which stops when a bond pad does not face
the pad that its name gives, or when a step of a chain does not reach
exactly one scan input.

The extraction is nominal. The slow and fast SPEF files scale its
capacitance by 1.12 and 0.88 in their ``*C_UNIT`` line, which are the RC
corners that sign-off times the chip at. The netlist leaves out only fill,
decap, pad ring spacer and bond pad cells, so every instance that the SPEF
names is in it.

Timing was signed off with the standard-cell Liberty of the flow platform
(``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3), the kit's pad
and SRAM Liberty, and these SPEF files. The timing models are built from
the same files. The kit's own standard-cell Liberty (``libs.ref``,
revision 0.1.4) has slower buffers. With it, an analysis of the same views
misses setup at the slow corner by 0.080 ns on three endpoints in func.
This is an open item of the release (doc/release_notes.rst).
