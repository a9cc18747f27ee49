# CLOCKS
# The tester shifts every chain at 20 MHz on all three clock pads, driven from one source, so the three clocks are
# timed together in this mode.
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name link_clk -period 50.0 [get_ports link_clk]
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks link_clk]
set_clock_uncertainty -setup 3.0 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST PINS
# Shift: reset synchronizers bypassed and clock gates forced on.
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Shift: the tester holds rst_n high while it shifts, and pulses it only in capture, which is timed as func.
set_case_analysis 1 [get_ports rst_n]

# Test pin delays, from the shift budget
set_input_delay -clock core_clk -max 11.0 [get_ports {test_mode scan_en}]
set_input_delay -clock core_clk -min 2.0 [get_ports {test_mode scan_en}]

# PATHS BETWEEN CLOCKS
# No chain mixes clock domains, so in shift a path from a register of one clock to an end of another ends at a data
# input that the scan mux does not select, or at a clock gate that scan_en holds open. Setup stays timed, and the
# hold check is dropped on such paths only. Toward link_clk only registers are named, so that the chain outputs on
# the link pins keep their hold check.
set_false_path -hold -from [all_registers -clock core_clk] -to [all_registers -clock link_clk]
# As above, from the link side.
set_false_path -hold -from [all_registers -clock link_clk] -to [get_clocks core_clk]
# As above, from the SPI side.
set_false_path -hold -from [all_registers -clock spi_sclk] -to [get_clocks core_clk]
# As above, toward the SPI side.
set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks spi_sclk]

# LINK AND LOCAL PINS
# Board budgets count from the clock edge at its pad.
# Scan-in and scan-out ride on link pins with the link board timing.
set_input_delay -clock link_clk -max 11.0 [get_ports {link*_rx_* local_rx_*}]
set_input_delay -clock link_clk -min 2.0 [get_ports {link*_rx_* local_rx_*}]
set_output_delay -clock link_clk -max 11.0 [get_ports {link*_tx_* local_tx_*}]
set_output_delay -clock link_clk -min 0.0 [get_ports {link*_tx_* local_tx_*}]

# SPI
set_input_delay -clock spi_sclk -max 11.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -min 2.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock spi_sclk -max 11.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]
