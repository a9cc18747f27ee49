# CLOCK CROSSINGS
# The three clocks are asynchronous and every crossing passes a synchronizer, a Gray-coded pointer or data held under a synchronized flag.
# core_clk to link_clk: output FIFO read pointers and port flags.
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
# As above, no hold check across asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
# link_clk to core_clk: FIFO write pointers and port flags, synchronized in the core domain.
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
# As above, no hold check across asynchronous clocks.
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
# spi_sclk to core_clk: the held request is qualified by a synchronized flag.
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk]
# As above, no hold check across asynchronous clocks.
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]
# core_clk to spi_sclk: read data is held until the SPI side has taken it.
set_max_delay 7.14 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sclk]
# As above, no hold check across asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]

# RESET
# rst_n has no clock at the board; this delay only starts its paths for the bound below.
set_input_delay 0.0 -clock core_clk [get_ports rst_n]
# rst_n is asynchronous at its pad and reaches the reset synchronizers of every domain within one core period.
set_max_delay 7.14 -ignore_clock_latency -from [get_ports rst_n]
# As above, no hold check on an asynchronous input.
set_false_path -hold -from [get_ports rst_n]
