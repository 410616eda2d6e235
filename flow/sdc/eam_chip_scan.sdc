# Scan mode of eam_chip: shift and capture on the clk pad at 25 MHz

# mode pins
# Test mode selects the clk pad's clock for every branch and bypasses the
# reset synchronisers; scan_en stays free so shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]

# clocks
# adc_dclk and spi_sck are not clocks here: the clock muxes pass clk.
create_clock -name core_clk -period 40.0 [get_ports clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# board
set_input_transition 2.0 [all_inputs]
# The tester drives clk with edges of 0.5 ns at most (integration notes).
# The clk pad's falling edge is 1.1 ns slower from a 2 ns edge than from a
# 0.5 ns one (slow corner), and the falling-edge spi_miso register is
# clocked by it.
set_input_transition 0.5 [get_ports clk]
set_load 10.0 [all_outputs]

# tester
# The tester's budgets count from the clk pin.
set tester_inputs [get_ports {adc_data[*] adc_dclk adc_ovr rst_n spi_sck spi_cs_n spi_mosi test_mode scan_en scan_in[*]}]
set_input_delay -clock core_clk -max 12.0 $tester_inputs
set_input_delay -clock core_clk -min 2.0 $tester_inputs
set_output_delay -clock core_clk -max 12.0 [all_outputs]
set_output_delay -clock core_clk -min -2.0 [all_outputs]

# spi_miso is launched on the falling edge in scan too. The tester strobes it
# 12 ns before the next falling edge, which leaves it the same 28 ns from its
# launching edge as every other output.
set_output_delay -clock core_clk -clock_fall -max 12.0 [get_ports spi_miso]
set_output_delay -clock core_clk -clock_fall -min -2.0 [get_ports spi_miso]
