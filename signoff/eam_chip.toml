include = "signoff/eam_chip.limits.toml"
design = "design.json"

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
# of 2.1 pF; their delay tables reach 15 pF.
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

[files]
synth = "build/flow/results/ihp-sg13g2/eam_chip/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/eam_chip/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/eam_chip/base/6_final.gds"
