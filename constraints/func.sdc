# CLOCKS
create_clock -name core_clk -period 7.14 [get_ports core_clk]
create_clock -name link_clk -period 20.0 [get_ports link_clk]
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks link_clk]
set_clock_uncertainty -setup 3.0 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST PINS
# Functional mode: scan shift off and the test bypasses of resets and clock gates open.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# Test pin delays, from the shift budget
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 11.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$core_outside -min 2.0 [get_ports {test_mode scan_en}]

# LINKS
set link_outside [at_mean_arrival link_clk]
set_input_delay {*}$link_outside -max 11.0 [get_ports link*_rx_*]
set_input_delay {*}$link_outside -min 2.0 [get_ports link*_rx_*]
set_output_delay {*}$link_outside -max 11.0 [get_ports link*_tx_*]
set_output_delay {*}$link_outside -min 0.0 [get_ports link*_tx_*]

# LOCAL PORT
set_input_delay {*}$link_outside -max 10.0 [get_ports local_rx_*]
set_input_delay {*}$link_outside -min 0.0 [get_ports local_rx_*]
set_output_delay {*}$link_outside -max 10.0 [get_ports local_tx_*]
set_output_delay {*}$link_outside -min 0.0 [get_ports local_tx_*]

# SPI
set spi_outside [at_mean_arrival spi_sclk]
set_input_delay {*}$spi_outside -max 40.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay {*}$spi_outside -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay {*}$spi_outside -max 40.0 [get_ports spi_miso]
set_output_delay {*}$spi_outside -min 0.0 [get_ports spi_miso]
