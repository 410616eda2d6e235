# Flow constraints of eam_chip: functional clocks and board timing, with
# test_mode and scan_en left free so that shift and capture paths are timed

# clocks
create_clock -name core_clk -period 8.398 [get_ports clk]
create_clock -name adc_dclk -period 268.8 [get_ports adc_dclk]
create_clock -name spi_sck -period 100.0 [get_ports spi_sck]
set core_period [get_property [get_clocks core_clk] period]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# With test_mode free, core_clk also reaches the adc and spi branches through
# their clock muxes, so every crossing appears again between one flop on both
# clocks. The flow keeps the three clocks apart; sign-off's func and bist
# modes bound the crossings.
set_clock_groups -asynchronous -group core_clk -group adc_dclk -group spi_sck

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# board
# Every budget counts from the clock pin, as the pads see it, so hold
# repair adds the delay that the clock tree's latency takes from them.
set_input_transition 2.0 [all_inputs]
set_load 10.0 [all_outputs]

# adc interface
set adc_inputs [get_ports {adc_data[*] adc_ovr}]
set_input_delay -clock adc_dclk -max 110.0 $adc_inputs
set_input_delay -clock adc_dclk -min 2.0 $adc_inputs

# spi interface
set_input_delay -clock spi_sck -max 45.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -min 0.0 [get_ports {spi_mosi spi_cs_n}]

# MISO leaves on the falling edge and must be valid 25 ns later, which is
# 25 ns before the host samples it on the next rising edge.
set_output_delay -clock spi_sck -max 25.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# quasi-static outputs
set static_outputs [get_ports {tuner_gain[*] standby irq alert[*] bist_done bist_fail}]

# The board reads these as levels, so they are bounded from their registers
# instead of being timed against a board clock.
set_max_delay 20.0 -to $static_outputs

# reset
# rst_n asserts asynchronously and leaves reset through a synchroniser in
# each domain, so its release is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# The synchronisers take the release, so rst_n has no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# spi_miso pad enable
set miso_enable [get_pins u_pad_east_07_spi_miso/c2p_en]
# With test_mode free the reset bypass takes rst_n straight to the MISO pad's
# enable, where MISO's 25 ns output delay would leave the bound no time. As
# in the func mode, the reset's path ends at the enable pin with a bound of
# one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to $miso_enable

# spi read path
# Sign-off's func mode holds both legs of a read to 2 ns. With test_mode
# free the same flops meet through the spi clock mux as core_clk paths,
# whose hold repair put 1.36 ns of delay cells on the request's leg. The
# legs keep the func bound here, so that repair stays within it.
set spi_leg 2.0
set_max_delay $spi_leg -ignore_clock_latency -from [get_pins u_core/u_spi_target/request*/CLK] \
  -to [get_pins u_core/u_spi_target/u_request_sync/stage1*/D]
set_max_delay $spi_leg -ignore_clock_latency -from [get_pins u_core/u_regs/bus_rdata*/CLK] \
  -to [get_pins {u_core/u_spi_target/read_shift*/D u_core/u_spi_target/spi_miso*/D}]

# test pins
# test_mode changes only while rst_n is low, so its paths never switch
# against a clock edge.
set_false_path -from [get_ports test_mode]

# Scan shift runs at 40 ns, which leaves 28 ns to these paths after the
# tester's 12 ns. The inputs are held to one core period here. The outputs
# get their 28 ns written against the core period (12 - (40 - 8.398) ns), so
# that hold repair can add the delay that the tester's 2 ns of hold needs
# behind the 10 pF pads.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay -clock core_clk -max 0.0 $scan_inputs
set_input_delay -clock core_clk -min 2.0 $scan_inputs
set scan_budget [expr {12.0 - (40.0 - $core_period)}]
set_output_delay -clock core_clk -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min -2.0 [get_ports {scan_out[*]}]

# In scan mode every pin is timed against clk with the tester's 2 ns of hold,
# and every output toggles during shift, so the flow repairs that hold on
# all of them.
set board_inputs [get_ports {adc_data[*] adc_ovr spi_mosi spi_cs_n}]
set_input_delay -clock core_clk -min 2.0 -add_delay $board_inputs
set board_outputs [get_ports {tuner_gain[*] standby spi_miso irq alert[*] bist_done bist_fail}]
set_output_delay -clock core_clk -min -2.0 -add_delay $board_outputs

