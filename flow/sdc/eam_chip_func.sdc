# Functional mode of eam_chip

# mode pins
# Functional operation: the board holds test_mode low, and scan_en does
# nothing without it.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# clocks
create_clock -name core_clk -period 8.398 [get_ports clk]
create_clock -name adc_dclk -period 268.8 [get_ports adc_dclk]
create_clock -name spi_sck -period 100.0 [get_ports spi_sck]
set core_period [get_property [get_clocks core_clk] period]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# board
# The board budgets count from the clock pins, as the pads see them.
set_input_transition 2.0 [all_inputs]
set_load 10.0 [all_outputs]

# adc_dclk: adc interface
set adc_inputs [get_ports {adc_data[*] adc_ovr}]
set_input_delay -clock adc_dclk -max 110.0 $adc_inputs
set_input_delay -clock adc_dclk -min 2.0 $adc_inputs

# adc_dclk and core_clk crossings
# The FIFO's Gray pointers and sample-loss count cross through synchronisers
# and its words are read only after the pointer that covers them; one core
# period bounds the skew between the bits of each word.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks adc_dclk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_dclk]
# Synchronisers take these crossings, so they have no hold relation.
set_false_path -hold -from [get_clocks adc_dclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_dclk]

# spi_sck: spi interface
set_input_delay -clock spi_sck -max 45.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -min 0.0 [get_ports {spi_mosi spi_cs_n}]

# MISO leaves on the falling edge and must be valid 25 ns later, which is
# 25 ns before the host samples it on the next rising edge.
set_output_delay -clock spi_sck -max 25.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# spi_sck and core_clk crossings
# The request flag crosses through a synchroniser, and the command, write
# data and read value it qualifies stand still for several core cycles; one
# core period bounds their skew.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sck]
# Synchronisers take these crossings, so they have no hold relation.
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sck]

# spi read path
set spi_leg 2.0
# After the eighth rising edge of a read, the request flag reaches the
# synchroniser, bus_rdata is registered at most four core cycles later, and
# bit 15 must reach the MISO flop before the falling edge. Both legs are
# held to 2 ns so that 2 + 4 x 8.398 + 2 = 37.6 ns, within the 40 ns
# minimum spi_sck high time with 2.4 ns left for the clock latency
# differences.
set_max_delay $spi_leg -ignore_clock_latency -from [get_clocks spi_sck] -to [get_pins u_core/u_spi_target/u_request_sync/stage1*/D]
set_max_delay $spi_leg -ignore_clock_latency -from [get_pins u_core/u_regs/bus_rdata*/CLK] -to [get_clocks spi_sck]

# spi_miso pad enable
set miso_enable [get_pins u_pad_east_07_spi_miso/c2p_en]
# The released core reset enables the MISO pad while spi_cs_n is low. It
# changes only at the end of a reset, at least 750 ns before the host can
# sample a read value, so its path ends at the pad's enable pin with a bound
# of one core period. Timed on to the port against the host's SCK, MISO's
# 25 ns output delay would leave it no time.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $miso_enable

# core_clk: quasi-static outputs
# The board reads these as levels, so they are bounded from their registers
# instead of being timed against a board clock.
set_max_delay 20.0 -to [get_ports {tuner_gain[*] standby irq alert[*] bist_done bist_fail}]

# scan inputs
# The board holds scan_in outside test, and it reaches only SCD pins, which
# take no data here; it is bounded like an asynchronous input.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
# A held input has no hold requirement.
set_false_path -hold -from [get_ports {scan_in[*]}]

# reset
# rst_n asserts asynchronously and leaves reset through a synchroniser in
# each domain, so its release is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# The synchronisers take the release, so rst_n has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
