# Nowcast-EAM chip: the specification's limits for sign-off.
kind = "block"
kit = "ihp-sg13g2"

# About 32,000 cells planned; the ceiling is twice that.
cells = 64000

[limits]
size_ratio = 1.0
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[timing]
max_delay_ns = 20.0

# Clocks, by mode: scan shift runs the core clock pad at 25 MHz.
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 8.398
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["core_clk"]
modes = ["scan"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["adc_dclk"]
modes = ["func", "bist"]
period_ns = 268.8
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["spi_sck"]
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

# Board timing in func and bist.
[[timing.port]]
name = ["adc_data*", "adc_ovr"]
modes = ["func", "bist"]
input_ns = [2.0, 110.0]

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "bist"]
input_ns = [0.0, 45.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "bist"]
output_ns = [0.0, 25.0]

# Tester timing on every pin in scan.
[[timing.port]]
name = ["*"]
modes = ["scan"]
input_ns = [2.0, 12.0]
output_ns = [-2.0, 12.0]

# Board load on every output.
[[timing.port]]
name = ["*"]
load_ff = 10000.0

[[goal]]
figure = "bench_symbol_cycles"
max = 8000

[[goal]]
figure = "bench_samples_lost"
max = 0

[[goal]]
figure = "bench_bist_cycles"
max = 11999

# Outline at RTL freeze: the square core at 53% starting utilisation
# (2,120 um a side) and its pad ring give a die of 2,885 um square.
[[goal]]
figure = "die_area_um2"
max = 8323225
