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

# Test pin delays, from the shift budget
set_input_delay -clock core_clk -max 11.0 [get_ports {test_mode scan_en}]
set_input_delay -clock core_clk -min 2.0 [get_ports {test_mode scan_en}]

# LINKS
# Board budgets count from the clock edge at its pad. A link output feeds a
# Fowey neighbour's link input, which needs 2 ns of hold after the edge, so
# the output may change no sooner than 2 ns after it.
set_input_delay -clock link_clk -max 11.0 [get_ports link*_rx_*]
set_input_delay -clock link_clk -min 2.0 [get_ports link*_rx_*]
set_output_delay -clock link_clk -max 11.0 [get_ports link*_tx_*]
set_output_delay -clock link_clk -min -2.0 [get_ports link*_tx_*]

# LOCAL PORT
set_input_delay -clock link_clk -max 10.0 [get_ports local_rx_*]
set_input_delay -clock link_clk -min 0.0 [get_ports local_rx_*]
set_output_delay -clock link_clk -max 10.0 [get_ports local_tx_*]
set_output_delay -clock link_clk -min 0.0 [get_ports local_tx_*]

# SPI
set_input_delay -clock spi_sclk -max 40.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock spi_sclk -max 40.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]
