Nowcast-EAM floorplan, power and constraints
============================================

Floorplan
---------

The floorplan is derived by the flow's scripts from the synthesised
netlist and the macros' LEF sizes, so the figures below are those of the
signed-off flow of 2bc32d7 (synthesis of 665e3cb) and move with the RTL. All coordinates are in um from
the core's south-west corner unless the die is named.

Core and die
~~~~~~~~~~~~

We size the core so that the cells and macros fill 53% of the core less the
keep-out. The cell area counts every flop as its scan twin
(sg13g2_sdfrbpq_1, 63.5 um2), leaves out the ABC buffers that the floorplan
step removes, and counts a tie cell for each pin it drives, since the
floorplan splits ties per load.

==============================  ====================================
quantity                        value
==============================  ====================================
cells (13,187 flops)            66,406, 1.309 mm2 with scan flops
macros (nine SRAMs)             1.025 mm2
keep-out                        300 x 300 um, 0.090 mm2
core area needed                (1.309 + 1.025) / 0.53 + 0.090
                                = 4.49 mm2
core                            2,119.68 x 2,120.58 um
starting utilisation            53.0% (checked within 0.5 points)
die                             2,885 um square
==============================  ====================================

The core's width is a whole number of sites (0.48 um) and its height a whole
number of rows (3.78 um), so its sides differ by less than a row. The die
adds, on each side, 70 um of seal ring, the 70 um bond pads, the 180 um pad
cells and 62 um for the core ring and its straps to the pads, rounded up to
whole microns for the 1 um pad sites. The core's corner sits on the site
grid in x and the row grid in y, at (382.56, 381.78) on the die.

The synthesised design is larger than planned (66,406 cells against about
32,000, 13,187 flops against 8,000), mostly in the lanes (2,044 flops and
about 175,000 um2 each). The core therefore came out at 2,120 um rather than
1,900 um.

Pads
~~~~

Each side holds 16 pads of 80 um, with I/O fillers between every two pads
and from corner to corner. Signal pads stand at a 90 um pitch next to the
logic they serve, and each side's supply pads share the rest of the side at
equal gaps.

=====  =====================================  ===============================
side   signal pads (in order)                 placement
=====  =====================================  ===============================
west   adc_data[13] to adc_data[3], north     from 10 um below the north-west
       end first                              corner
north  adc_data[2:0], adc_dclk, adc_ovr,      from 10 um east of the
       tuner_gain[3:0], standby, rst_n        north-west corner
east   clk, spi_sck, spi_cs_n, spi_mosi,      ending 10 um north of the
       spi_miso, irq, alert[3:0], bist_done,  keep-out, beside spi_target,
       north end first                        regs and alerts
south  bist_fail, test_mode, scan_en,         ending 10 um west of the
       scan_in[3:0], scan_out[3:0], west end  keep-out
       first
=====  =====================================  ===============================

The three supply pads at the south end of the east side and the east end of
the south side face the keep-out, so no signal wire crosses it.

Each port's pin is the Metal5 shape of its pad cell's pad pin, at the cell's
inner edge. The pad pin also has shapes up to TopMetal2, where the bond pad
joins it, but signals stay on Metal1 to Metal5, and the router takes one pin
a port.

Macros
~~~~~~

Every macro keeps a 40 um halo with no rows in it, and neighbouring macros
stand exactly one halo apart, so the channels between them are 40 um wide
and carry only wires. The layout follows the data flow from the lanes in the
north to the decoder in the south.

=======================  ======  ======================  ====================
macro                    orient  lower-left corner       pins face
=======================  ======  ======================  ====================
u_ring[0], u_ring[1]     R0      (708.0, 1900.6),        south, into the lane
                                 (1433.8, 1900.6)        channel
u_ring[2], u_ring[3]     MX      (708.0, 970.4),         north, into the lane
                                 (1433.8, 970.4)         channel
u_fft_bank[0], [1]       R0      (708.0, 811.5),         south, into the
                                 (1165.0, 811.5)         demodulator
u_estimates              R0      (1621.9, 739.0)         south
u_deint                  MX      (577.0, 0.0)            north
u_survivors              R90     (0.0, 145.7)            east, into the
                                                         decoder
=======================  ======  ======================  ====================

Rings 0 and 1 stand on the north edge, flush with the east edge and one halo
apart. The FFT banks and the estimates hang one halo under rings 2 and 3,
tops level, and the survivor memory stands on the west edge with its top
level with them. The deinterleaver memory sits on the south edge, centred
between the survivor memory's halo and the keep-out's.

The height of rings 2 and 3 (the bottom at y = 970.4, 1,352.2 on the die)
is chosen so that the cells north of it (the lanes, their ring wrappers,
adc_capture, adc_fifo and agc: 0.735 mm2) and those south of it (0.574
mm2) see the same density, 44%, over the rows left outside the halos and the
keep-out. This leaves the lane channel 630 um of rows between the two ring
rows' halos. On the placement of 2bc32d7's flow it is 49% full, of which
60% is lane and ring logic, and the area west of the rings (the ADC corner)
is 51% full, counted by cell centres.

A soft placement blockage one halo deep closes each open end of a channel
between two macros: south of the gap between rings 0 and 1, north of the gap
between rings 2 and 3, south of the gap between the FFT banks, and west of
the channel between the ring row and the FFT row. They keep the placer from
filling the mouths and leave room for repair buffers.

Keep-out
~~~~~~~~

The keep-out is the core's south-east corner, x 1,819.7 to 2,119.7 and y 0
to 300. It has a hard placement blockage, no rows, and routing blockages on
Metal1 to Metal5. TopMetal1 and TopMetal2 straps pass over it.

Power grid
~~~~~~~~~~

====================  ======================================================
layer                 use
====================  ======================================================
TopMetal1/2 ring      VDD and VSS, 10 um wide, 5 um apart, 5 um outside the
                      core, joined to every core supply pad
TopMetal1             straps north to south, 5 um wide, 75.6 um pitch
TopMetal2             straps east to west, 5 um wide, 75.6 um pitch
Metal1                rails along the rows, 0.44 um
Metal5                over each SRAM in R0 or MX, straps of 2 um at a 20 um
                      pitch across its Metal4 VDD!, VDDARRAY! and VSS! strips,
                      joined to TopMetal1; VDDARRAY! is on VDD
Metal4 to TopMetal1   the survivor memory (R90), whose strips run east to west,
                      is reached by stacked vias from the TopMetal1 straps
====================  ======================================================

The 20 um pitch puts a strap of each net across the lower 45 um of every
SRAM, where VDD! runs, as well as across VDDARRAY! above it.

Scan
~~~~

Every flop becomes a scan flop at the floorplan, before the power grid. The
chains are stitched after global placement: the scan flops are split into
four strips of equal count from west to east, and each chain runs up the
west half of its strip and down the east half, so both ends lie near the
scan pads on the south side. Falling-edge flops lead their chain, since a
rising-edge flop ahead of one would pass its bit on in the same cycle; the
core_clk part of the chain then starts at the flop nearest them. Each muxed
clock branch (adc, spi) in a chain is entered once, between two core_clk
flops and beside the one nearest to it, so that no two muxed branches meet
and the hops between branches are short. A lockup latch (sg13g2_dllrq_1,
open while the launching clock is low, reset tied high) stands at each hop
between clock branches, next to the capturing flop, since the wire after it
has only half a cycle. A falling-edge flop needs none after it, since it
already gives the next rising edge half a cycle, and a latch there would
open on the capturing edge itself. A synchroniser's first stage may feed
nothing but its second stage, so the chain takes each second stage right
after its first, and the strips count such a pair as two flops. The chains
are within one flop of each other (3,296 or 3,297 flops in the flow of
2bc32d7).

Clock tree
~~~~~~~~~~

The flow's tree builder makes one tree a clock net: core_clk from the clk
pad, and one below each clock gate and each clock mux. Leaves hold at most
eight sinks, which keeps the kit's fanout limit of 8 on the clock nets too,
and the trunk has a buffer every 300 um. The nine macros' clock pins form
their own cluster near the root, so they are clocked 0.6 to 1.0 ns ahead of
the registers at the slow corner. That is the skew the plan asks for: the
512-word reads gain it, and it pays the macros' input hold.

The kit's clock gate is a x1 cell, and the tree builder puts the root buffer
of each gated tree near the gate's sinks. The hook after the tree moves
that buffer beside its gate, so that the gate drives a short net and the
buffer the long one. Without it the mbist branch, which spans all nine
collars, came 2 ns after the free registers (``runs/clock_tree.rst``).

After the tree the hook reads the flow's SDC again and repairs setup and
hold at the slow and fast corners together, with 0.05 ns of setup and
0.1 ns of hold margin. Repair runs again after global routing, with slew and
capacitance kept 20% inside their limits, since extraction reads long nets
heavier than the global route's estimate.

Routing, ECO and fill
~~~~~~~~~~~~~~~~~~~~~

Before detailed routing, decap cells (sg13g2_decap_8 and sg13g2_decap_4)
take every row gap that is wide enough, and fill cells the rest. Plain fill
cells carry too little Activ and GatPoly for the kit's density minimums (the
second pass read 30.4% Activ and 9.8% GatPoly against 35% and 15%), and
decap cells placed before the router sees the rows stay clean against its
Metal1.

The ECO stage works on the routed database in two rounds, each between
two extractions. Extraction uses the kit's rules, with capacitance scaled by
1.12 for the slow corner and 0.88 for the fast one and resistance left
nominal, as sign-off does. It has a session of its own because the detailed
router afterwards reads some extracted wires as diagonal (DRT-1010). The
repairs read the functional SDC, because the flow's own SDC also times
scan shift at the core period, which sign-off times at 40 ns.

The first round (``flow/scripts/eco.tcl``)

1. splits each clock net with more than eight sinks over buffers at the
   centres of groups of eight,
2. puts a buffer before the loads more than 150 um from the driver on each
   clock net whose register pins see more than 170 ps at the slow corner,
3. repairs slew, capacitance and fanout, and setup with 0.05 ns of margin,
   with no buffer smaller than sg13g2_buf_4 and no delay cell, then sizes
   each new buffer for its estimated routed load, and then repairs hold
   with 0.1 ns of margin,
4. legalises the new and resized cells with every other cell locked,
   removing decap cells around them for room,
5. puts antenna diodes in from the global route, and
6. routes every signal net again in its guides, except the clock nets that
   the repairs left alone, and then the diodes that the routed wires still
   need.

A route of only the changed nets stopped twice with DRT-1231 (a pin without
an access point), once on a new clock buffer and once on an unchanged flop
beside a new cell, so step 6 routes nearly every net again. It takes as
long as the flow's own detailed route.

The clock buffers of the first round are placed before their nets have
parasitics, so its hold repair works against estimates there. The second
round (``flow/scripts/eco_hold.tcl``) reads the first round's extracted
parasitics, gives every register or macro clock pin over 190 ps at the slow
corner a buffer of its own, repeats step 3 with margins of 0.12 ns (setup)
and 0.1 ns (hold), the hold repair keeping 0.08 ns of setup slack, and
puts a delay cell at any hold endpoint that the repair leaves, where setup
allows. It then destroys every signal wire, clock nets included, and
routes the design whole in its guides. A route of only its changes, and
one that kept the untouched clock nets' wires, both stopped with DRT-1231
on unchanged pins near the round's new cells (``runs/eco_hold.rst``).
On the rebuilt database the whole route is clean and moves slack by under
0.01 ns (``runs/eco_reroute.rst``). The ECO report (``5_4_eco.rpt``)
holds the figures before, between and after the rounds, and
``5_5_eco_hold.rpt`` the second round's steps.

Two short stages follow the rounds. The antenna stage
(``flow/scripts/eco_antenna.tcl``) checks the antenna rule on the routed
database and, in up to three rounds, places diodes for the nets still over
it, with every routed cell locked, and routes incrementally. The post stage
(``flow/scripts/eco_post.tcl``) reads the antenna stage's own extraction
and applies the second round's slew, capacitance and clock pin rules once
more, because the whole routes after the second round can move a pin over
its limit. It also puts a diode on each SRAM input pin whose antenna ratio
comes within 5% of the limit once the SRAM's own wiring is counted. The
LEF gives that wiring's ratio for each pin (ANTENNAMAXAREACAR), but
``check_antennas`` reads only the pin's gate area, so a net that it passes
at 192 can stand at 265. Only the nets on changed cells are routed again.

The GDS gets the kit's metal fill on Metal1 to TopMetal2, and then the
project's fill (``flow/scripts/fill.py``). Tiles of a 3.4 um Activ square
and a 1.9 x 3.4 um GatPoly bar, 1.1 um apart, go wherever they keep 1.5 um
from every cell's outline, mostly between the pad ring and the core and in
the macro halos. On Metal2 to Metal5, squares of 4.0 um, then 2.0 um and
1.0 um go wherever they keep 0.45 um from any metal of their layer, outside
macros and pads. The squares are placed in windows of 400 um, and each
window counts the squares of the windows before it as metal, so that
squares on either side of a window's edge keep that space too. The kit's own metal fill uses 5 x 2 um shapes, which find little room
between the core's wires, and its Activ and GatPoly fill does not finish on
this die.

Constraints
-----------

Each mode has its own SDC, arranged by clock and interface. Board and tester
budgets count from the clock pins, as the pads see them, so the clock tree's
latency comes off the input hold margin, and the flow repairs it.

===========================  ================================================
item                         value
===========================  ================================================
core_clk                     8.398 ns (40 ns in scan)
adc_dclk                     268.8 ns, the longest period the board gives
spi_sck                      100 ns
uncertainty                  0.25 ns setup, 0.05 ns hold, every clock
derates                      5% early and late, cells and nets
inputs                       2.0 ns transition at the pads
outputs                      10 pF load
adc_data, adc_ovr            110 ns max, 2 ns min, against adc_dclk
spi_mosi, spi_cs_n           45 ns max, 0 ns min, against spi_sck rising
spi_miso                     25 ns max, 0 ns min, against the host's rising
                             edge, which is 25 ns after the falling edge that
                             launches it
quasi-static outputs         set_max_delay 20 ns from their registers
crossings                    set_max_delay of one core period with
                             -ignore_clock_latency, and no hold check, both
                             ways between core_clk and each of adc_dclk and
                             spi_sck
spi read path                set_max_delay 2 ns into ``u_request_sync`` and
                             2 ns from ``bus_rdata`` to spi_sck, so that
                             2 + 4 x 8.398 + 2 = 37.6 ns fits the 40 ns
                             minimum high time of spi_sck
spi_miso pad enable          set_max_delay of one core period from the
                             released core reset to the pad's c2p_en, where
                             its path ends
rst_n, scan_in (func, bist)  set_max_delay of one core period, no hold check
scan                         test_mode = 1, every other port 12 ns max and
                             2 ns min against core_clk (outputs -2 ns min),
                             spi_miso against the falling edge, where its
                             flop launches it, adc_dclk and spi_sck not
                             defined
===========================  ================================================

In func and bist, test_mode and scan_en are held at 0. The bist mode uses the
functional constraints, since BIST is started by a register write and no
pin tells the modes apart. scan_in, which the board holds outside test and
which reaches only SCD pins there, is bounded like an asynchronous input.

The flow's own SDC leaves test_mode and scan_en free, so that shift and
capture paths are repaired for hold. core_clk then also reaches the adc and
spi branches through their clock muxes, so the three clocks are kept apart
by clock groups in the flow alone. The flow times the scan pins against
core_clk with the tester's 2 ns of hold and no setup delay, since its
core_clk runs at the functional period. The output pads' pins are listed
for sign-off as macro pins, because the board's 10 pF exceeds their Liberty
limit of 2.1 pF (2.2 pF for spi_miso's three-state pad) while their delay
tables reach 15 pF (10 pF for spi_miso's).
