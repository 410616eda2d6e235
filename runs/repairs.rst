Repairs found at the pins
=========================

Testing the laid-out design at its pins against the README, the interface,
the integration notes and the specification found seven faults (design
review R16 to R22). This record gives, for each, the bench run that shows
it on the RTL of 97e18b3 and the result after the repair. Every "before"
line is from the new checks built on that RTL, and every "after" line of
the first table from the bench of 06a3e47 (``signoff run --only
lock,design,bench``) or a single run of its binary, before the sync
repairs. The repaired RTL has been taken through the global route in a
trial of the flow (last section), and nothing of it is yet routed or
signed off.

Alerts, lane gate and MISO
--------------------------

=====================  ===============================================  ===============================================
fault                  before (97e18b3)                                 after (06a3e47)
=====================  ===============================================  ===============================================
retune between two     ``recovery +parts=8``: IRQ_STATUS 0x0000 and     ``recovery +parts=24``: IRQ_STATUS 0x0008 and
alert stations (R18)   irq 0 with the new station's first frame         irq 1 with the new station's first frame,
                                                                        142,377 samples after the retune
lane enabled again     ``recovery +parts=16``: ``nco.sv:126``           1,376 disable and enable phases with no
(R19)                  ``!(start && busy)`` fails during the sweep      assertion, then a good frame 133,290 samples
                                                                        after the sweep
MISO on a shared bus   ``spi +shared_bus``: MISO reads 0 with           ``spi +seed=1 +shared_bus`` passes (14 reads of
(R20)                  spi_cs_n 1, rst_n 0 and the board pulling it     the other target exact), and the four-state
                       up, at the end of the power-on reset             check expects MISO undriven in reset
=====================  ===============================================  ===============================================

The MISO pad's enable comes from the released core reset and spi_cs_n
without a register. Timed to the port, the reset's path fell under the
core_clk to spi_sck bound with MISO's 25 ns output delay on top (slack
-29.07 ns on the placed database of the repair). The func SDC now ends it
at the pad's ``c2p_en`` pin with a bound of one core period, 4.93 ns there
(slack +3.47 ns, placed), and the spi_cs_n path through the same pin keeps
its timing against spi_sck to the port (+19.0 ns). A false path from
core_clk through the pin to the port, tried first, matched no path in
sign-off's early run, because the bound already ends those paths at the
pin. The flow's own SDC, which leaves test_mode free, needed the same
bound from rst_n: the first layout run of the repaired RTL (at b55b2fc)
chased spi_miso at -29.1 ns in its post-tree repair, through the reset
bypass, and was stopped. With the bound the path ends at the pin with
+2.30 ns (placed), and spi_miso's worst path is the MISO flop's, +19.04 ns.

SPI read path
-------------

Both crossing legs of a read were bounded only by one core period, so bit
15 could settle 8.398 + 4 x 8.398 + 8.398 = 50.4 ns after the eighth rising
edge. They are now held to 2 ns each, and the interface asks for SCK high
for 40 ns after that edge. On the placed database of 97e18b3, with
placement parasitics at the slow corner::

    u_core/u_spi_target/u_request_sync/stage1$_DFF_PN0_/D  1.78  0.25  1.53 (MET)
    u_core/u_spi_target/spi_miso$_DFF_NN0_/D                1.77  0.43  1.34 (MET)

The clock latency differences that the remaining 2.4 ns must cover were
read on the trial's global route database (last section), with the func
SDC, propagated clocks and global-route parasitics at the slow corner, so
they are estimates until the routed design gives them:

==================================  ==============  ===========
clock pin                           clock           latency (ns)
==================================  ==============  ===========
request flop                        spi_sck, rise   1.169
MISO flop                           spi_sck, fall   2.905
request synchroniser, first stage   core_clk        2.837
bus_rdata[15]                       core_clk        2.701
==================================  ==============  ===========

The MISO flop's clock comes 1.736 ns after the request flop's, and
bus_rdata's 0.136 ns before the synchroniser's, so the latencies give
1.87 ns back instead of taking from the 2.4 ns: with both legs at their
bounds bit 15 settles 35.73 ns after the eighth rising edge. The same
database had the request leg at 1.794 ns against 1.646 required, over its
bound, because the flow's hold repair had put 1.36 ns of delay cells on it.
The flow's SDC now carries both legs' bounds (dec8263), and the whole run
started after that change is the first to be built with them.

Logic cells
-----------

=====================================================  ===========
RTL                                                    logic cells
=====================================================  ===========
97e18b3                                                63,811
equalizer and demapper savings (c084073)               62,798
with the alerts, lane gate and MISO repairs (8f52112)  62,870
with the first sync round (65bb7e4 merged)             64,112
with the second sync round (76f8533)                   63,809
the same after b55b2fc, counted again at 4ba3d72       63,879
with the sync pipelining and two savings (c36fbe6)     63,762
=====================================================  ===========

The savings are four rewrites of the demodulator, each proved equal to the
old module by Yosys (``runs/synthesis_size.rst``). The count is
sign-off's size check on ORFS synthesis of each commit.

Sync
----

On 97e18b3 the new runs fail as follows.

====================  ===================================================================
run                   first failure
====================  ===================================================================
drift +300 ppm        530 kHz station: no good frame 216,873 samples after its enable
                      (LANE_STATUS 0x0001, CORR 14 Hz)
drift -300 ppm        the same station at 216,874 samples (LANE_STATUS 0x0003, CORR -6 Hz)
recovery +parts=1     lane 0: no good frame within 216,000 samples of the transmitter's
                      restart (LANE_STATUS 0x0007)
recovery +parts=2     lane 1: LANE_STATUS 0x0001 at sample 51,979 with only noise on its
                      channel
recovery +parts=4     lane 0: no good frame within 216,000 samples after a 1.2 ms stop of
                      adc_dclk (LANE_STATUS 0x0007)
recovery +parts=32    890 kHz cold start: CORR 28,866 counts (25.01 Hz) after the first
                      commit, and no good frame within 216,000 samples (LANE_STATUS 0x0003)
====================  ===================================================================

The sync repair came in two rounds. The first (65bb7e4) measures adc_dclk
against clk over windows of 2^14 samples and loads each restarted lane's
loop with the correction for its word, acquires only from a search whose
largest metric is 16 times its smallest, sends a tracked lane whose window
no longer stands out back to acquisition, and turns the first loop update
into a timed phase step. It was merged and reverted (573d271), because it
took the design to 64,112 logic cells, a restarted lane waited up to 2^14
samples for its load, and a 48-sample stop of adc_dclk sent the recovery
run's lane 1 back to acquisition. The second round (ce04637) loads a lane
from the last good rate within 16 cycles a lane, treats one failing window
as doubtful and only a second in a row as lost, and takes out three of the
loop's registers and a negation. The bench's lock times, block lock and
deadlines now count from the lane's start, the later of its restart and
its rate load (c6b1b57), which for lanes enabled at power-up is FIFO
sample 16,392.

On 76f8533 (``signoff run --only lock,design,bench``):

====================  ===================================================================
run                   result
====================  ===================================================================
drift +300 ppm        pass, first good frames 122,557 to 194,249 samples after the
                      lanes' start at sample 16,359
drift -300 ppm        pass, the same within a sample
workload              pass, first good frames 122,570 to 195,274 samples after the start
                      (138,584 to 211,288 after the writes), the retuned lane 160,431
                      after its retune
retune_cancel         pass
recovery              restarted transmitter found again, good frame 110,406 samples
                      after the restart; no lock on noise, and a good frame 194,332
                      samples after the station came on; 48-sample stop followed, good
                      frame 86,366 samples after it; first correction -25.34 Hz, good
                      frame 146,966 samples after the write; then FAIL: lane 3,
                      retuned between two alert stations at sample 227,584, has no good
                      frame of the new station within 216,000 samples
                      (LANE_STATUS 0x0007)
other seven runs      pass
====================  ===================================================================

With only the retune part (``+parts=8``) lane 3 decoded the new station
133,146 samples after the retune.

The recovery run's last failure
-------------------------------

A monitor of lane 3's commits in the full run (a bench build of 76f8533's
RTL with a bound module, not kept) showed the cause. The 48-sample stop of
adc_dclk ends at sample 287,391, 59,807 samples after the retune, and falls
in the new station's second tracked window. That window fails the search
test and is doubtful, as the specification's tracking section has it, and
it also carries the block's marker, so the block it starts is decoded with
one spoiled symbol and fails its CRC. The first good frame can then come
only with the next block, which ends at about sample 446,000, after the
deadline of 227,584 + 216,000 counted from the retune. The bench counted
the deadline from the disturbance for lane 1 alone, although the run's
documented check counts it from the station being back after each
disturbance. The bench now moves that point to the stop's end for every
lane still waiting for a frame (fba3e79).

The run then went on for the first time past the retune and the re-enable
sweep, and its case ran out 91,569 samples after the 1.2 ms clock stop,
before the deadline of the lanes it checks. The case now holds 850,000
samples. The full run on the RTL of 76f8533 with that bench (a build of
its own) passed::

    recovery, lane 3: retuned from an alert station to another, the 48-sample stop ends at sample 287391, 59807 samples after the station was back
    recovery, lane 3: retuned from an alert station to another, good frame of id 0x2e5b 159577 samples after the station was back at sample 287391
    recovery, lane 2: disabled and enabled at every phase of its sample sequence, good frame of id 0x3c39 132774 samples after the station was back at sample 362819
    recovery, lane 2: adc_dclk stopped for 1.2 ms, good frame of id 0x3c39 110655 samples after the station was back at sample 558431
    recovery, lane 0: adc_dclk stopped for 1.2 ms, good frame of id 0x5a17 182976 samples after the station was back at sample 558431
    BENCH PASS

The same monitor showed a weakness that the run does not fail on. The stop
turned lane 3's carrier by about 95 degrees, and the loop, whose quarter
turn was fixed at the first tracked service, turned it back through the
frequency: C moved by about 35 degrees a symbol for five symbols, with
corrections of up to 31,560 counts (27 Hz). Taking the nearest quarter
again after a doubtful window settled C within three symbols in a trial,
but the frame came 159,577 samples after the stop either way, so no test
shows the need, and the change was not kept. It is listed in the release
notes.

Pipelining for the layout
-------------------------

At placement of c638749 (slow corner, placement parasitics, no repair) the
worst paths started at the sync's lane register and ran through its lane
select into the service's decisions::

    u_core/u_sync/u_carrier_loop/correction[114]$_DFFE_PN0P_/D        7.78   13.33   -5.55 (VIOLATED)
    u_core/u_sync/u_carrier_loop/integrator_update[15]$_DFFE_PN0P_/D  7.78   12.85   -5.07 (VIOLATED)

With the loop's error gate registered, the next were the commit's branches
of the lane state (-4.98 ns into ``lane_stepped``). The loop now registers
first || hold at its compute, the sync holds acquired, doubtful, lost,
hold and first in registers read a cycle or more after they settle, and the
commit leaves out the served lane's same-cycle stop, whose clear wins in
every lane register anyway (c36fbe6). The flow of that RTL, with one more
input on the loop's quarter select that was later taken out, gave:

==========================  ========  ========  =========  ========
stage                       WNS (ns)  TNS (ns)  hold (ns)  overflow
==========================  ========  ========  =========  ========
placement, flow's repair    -0.549    -1.3      n/a        n/a
clock tree, its repair      -0.409    -0.7      -0.106     n/a
global route, its repair    -0.135    -0.6      met        0
==========================  ========  ========  =========  ========

Each worst endpoint after the placement is a scan data input (the
registers' ``soft_count`` and ``bus_rdata``) or, at the global route, the
sync search's sum, and no loop or lane-state path is among them. The
clock tree's hold miss is the SPI request synchroniser's first stage. The
same RTL with two more savings proved equal by Yosys, an eighth-wave
twiddle table (ce677ed) and the register read select (61504a8), is at
63,762 logic cells.

Not run here: gate-level simulation of the new runs. The whole ``make
signoff`` of dec8263, in a clean clone, was stopped in the second round
of its ECO stage (``runs.rst``), before that round's database was written
and before the GDS and sign-off.

Carrier estimate, phase steps and lane starts
---------------------------------------------

Three faults were left in the repairs above. The lanes' correction rested
on clk, because the loop loaded -word x r from adc_dclk measured against
clk: with adc_dclk exact and clk 45 ppm slow, CORR read -57.03 Hz at
1,300 kHz after the load and nothing was decoded. The first service's
phase step had one armed flag and one value register for every lane, so a
second lane's first commit took the slot over and the value added was the
last service's. And every lane waited for the first rate, 16,392 samples
after a reset and after each hold of standby or BIST, which pushed a block
that starts about 44,000 samples after the start past the deadline.

The rate measurement and its load are gone (7e6f87f). An estimate service
reads a lane's latest 128 ring samples as four blocks of 32, the loop takes
each block sum's angle with the normaliser, an 11-bit restoring division
and a 16-entry atan correction, and sums the turns between the blocks. A
carrier that is present and 7.6 Hz or more off is added to the lane's
loop, and the lane acquires again, with the estimate due once more. The
phase step has a flag and a value for each lane. Lanes acquire from their
start at once.

With the bench of 623bc69 (its lock-time checks, which count from the old
rate load, turned into messages) the new RTL gave:

====================  =======================================  ======================================
run                   estimates (units of 2^-14 turn / 96      first good frames, samples after the
                      samples, 0.0296 Hz each)                 old start
====================  =======================================  ======================================
drift +300 ppm        -5,396, -10,460, -13,728, -17,312        108,062, 122,376, 147,997, 161,320
                      loaded; then 40, -6, -150, 177
drift -300 ppm        5,303, 10,474, 13,846, 17,356 loaded;    108,062, 122,377, 147,997, 161,320
                      then 96, -38, 70, 8
workload              lane 0 (+12 Hz) 485 loaded; then -52;    109,003 to 161,216; the retuned
                      the others 60, 38, -123                  station 160,431 after its write
recovery              noise-only lanes never present           BENCH PASS
====================  =======================================  ======================================

The expected offsets at 300 ppm are 159, 309, 411 and 510 Hz, and the
first estimates read 159.7, 309.6, 406.3 and 512.5 Hz. The estimates after
the loads, at most 177 units (5.2 Hz), show what the audio's weighting of
each block does to the angle at the larger offsets. A first trial that
required the three turns to agree within 1/32 turn, as a test for a
carrier, rejected the 1,370 and 1,700 kHz stations, whose turns spread by
up to 3,181 units of 2^-16 turn for the same reason, so the carrier test
is now the block sums' level. A second trial let a lane's first search
read from its start, and a noise-only lane in ``recovery`` took timing
lock on the filters' settling (LANE_STATUS 0x0001 at sample 52,888), so a
clear now sets next_start 17 samples on.

Logic cells rose from 63,762 to 64,453 with the first version and 64,178
after narrowing the angle to 14 bits and dropping a register stage. Three
rewrites proved equal by Yosys (the sync search's squarer, the FFT
butterfly's adder, the demapper's level adders, 256c07a to 6a642f5) take
the chip to 63,486.
