include = "signoff/eam_chip.limits.toml"
design = "design.json"

# 73,000 cells on a 2.9 mm die: every tool gets ten times its usual time.
# The workload on the final netlist gave no verdict within the 20 minutes
# of twice the usual time, and on the synthesised netlist it took about 50
# minutes beside the rest of a whole run.
patience = 10

[[mode]]
name = "func"
sdc = ["flow/sdc/eam_chip_func.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/eam_chip_bist.sdc"]

[[mode]]
name = "scan"
sdc = ["flow/sdc/eam_chip_scan.sdc"]

# Pad Liberty for each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Every output pad drives the board's 10 pF, beyond the pads' Liberty limit
# of 2.1 pF (2.2 pF for spi_miso's three-state pad); their delay tables reach
# 15 pF (10 pF for the three-state pad).
[[timing.macro_pin]]
name = ["u_pad_*_tuner_gain*/pad", "u_pad_*_standby/pad", "u_pad_*_spi_miso/pad", "u_pad_*_irq/pad",
        "u_pad_*_alert*/pad", "u_pad_*_bist_done/pad", "u_pad_*_bist_fail/pad", "u_pad_*_scan_out*/pad"]
reason = "board load of 10 pF on every output pad, within the pad's delay tables"

# Scan flops, chains and lockup latches come from the floorplan and
# placement scripts.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between the core_clk tree and the muxed adc and spi branches of the scan chains"

# Clock-domain crossings of the specification

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_fifo.write_gray", "u_core.u_adc_fifo.write_pointer[3]", "u_core.u_adc_fifo.read_gray",
        "u_core.u_adc_fifo.read_pointer[3]", "u_core.u_adc_fifo.lost_gray", "u_core.u_adc_fifo.lost_count[15]"]
reason = "the FIFO pointers and the lost-sample count cross as Gray codes; synthesis shares each code's top bit with its binary count"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_target.request"]
reason = "the SPI request is a toggle flag that changes once a transfer; its path into the synchroniser is held to 2 ns, the first leg of the read path below"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_adc_fifo.entry"]
reason = "a FIFO word is read only once the synchronised write pointer has passed it"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_target.command", "u_core.u_spi_target.bus_wdata"]
reason = "command and write data stand still from the request's toggle to the next transfer, and the core takes them on the synchronised request"

[[crossing]]
scheme = "other"
from = ["u_core.u_regs.bus_rdata"]
reason = "after the eighth rising SCK edge of a read the request reaches the synchroniser within 2 ns, bus_rdata is registered at most four core cycles (33.6 ns) later and reaches the MISO flop and the shift register within 2 ns; the sum of 37.6 ns leaves 2.4 ns of the 40 ns minimum SCK high time for the clock latency differences"

[[crossing]]
scheme = "other"
from = ["u_core.u_core_reset.u_release.q"]
to = ["u_core.u_spi_target.*", "spi_miso"]
reason = "the synchronised core reset clears the SPI shift logic and keeps spi_miso's pad undriven; the host clocks no transfer while the chip is in reset, and spi_cs_n holds the counter in reset between transfers"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "rst_n asserts at once and leaves reset through a two-stage synchroniser in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["scan"]
reason = "test mode bypasses the reset synchronisers so that the tester controls rst_n directly"

# Activity for power: the workload's first 34 ms, by which all four lanes
# track and the Viterbi decoder has started. The whole workload takes over
# 40 minutes on the routed netlist.
[power]
workload = "test=workload +power_ms=34"

[files]
synth = "build/flow/results/ihp-sg13g2/eam_chip/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/eam_chip/base/6_final.odb"
gds = "build/out/eam_chip.gds"

# The kit's main rules and its density rules, as a release of over 10,000
# cells runs them; the extra rules alone take over an hour on this die.
[decks]
extra_rules = false
