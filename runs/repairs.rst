Repairs found at the pins
=========================

Testing the laid-out design at its pins against the README, the interface,
the integration notes and the specification found seven faults (design
review R16 to R22). This record gives, for each, the bench run that shows
it on the RTL of 97e18b3 and the result after the repair. Every "before"
line is from the new checks built on that RTL, and every "after" line of
the first table from the bench of 06a3e47 (``signoff run --only
lock,design,bench``) or a single run of its binary, before the sync
repairs. No layout of the repaired RTL has been made, so nothing here
was placed, routed or signed off beyond the bench and the size check.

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

The clock latency differences that the remaining 2.4 ns must cover come
from the layout and are still to be read from the repaired design's
routed timing.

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

With only the retune part (``+parts=8``) lane 3 decodes the new station
133,146 samples after the retune, so the 48-sample stop, which falls about
60,000 samples into that lane's acquisition, is what spoils it. Its cause
is not found. Because the recovery run stops there, its re-enable sweep and
its 1.2 ms stop are not judged in the full run, and the mutant and coverage
checks, which need every run to pass, wait with it in ``signoff/pending``.
Lane 3's cold start in the same run came 202,832 samples after its start.

A layout run of c638749 (``make signoff``, twelve threads) reached the
clock tree stage before this record was written and was stopped there. Its
post-tree repair started at -5.763 ns on the carrier loop's correction and
integrator paths (1,209 violating endpoints) and stood at -0.941 ns after
330 iterations, the worst endpoint then in the sync search
(``u_core/u_sync/u_search/square[23]``). The frozen RTL's flow had reached
-0.255 ns at the same stage (``runs/synthesis_size.rst``), so the new sync
logic needs pipelining before the layout can close.

Not run: gate-level simulation, coverage and mutants of the new runs, and
every flow stage after the clock tree for the repaired RTL.
