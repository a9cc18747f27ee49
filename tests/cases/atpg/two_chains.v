module fowey (core_clk,
    spi_sclk,
    rst_n,
    test_mode,
    scan_en,
    spi_cs_n,
    local_rx_frame,
    local_tx_frame,
    link0_rx_data,
    link0_tx_data);
 input core_clk;
 input spi_sclk;
 input rst_n;
 input test_mode;
 input scan_en;
 input spi_cs_n;
 input local_rx_frame;
 output local_tx_frame;
 input [1:0] link0_rx_data;
 output [1:0] link0_tx_data;

 wire pad_core_clk;
 wire pad_spi_sclk;
 wire pad_rst_n;
 wire pad_scan_en;
 wire pad_frame;
 wire \pad_rx_data[0] ;
 wire \pad_rx_data[1] ;
 wire \pad_tx_data[0] ;
 wire \pad_tx_data[1] ;
 wire pad_tx_frame;
 wire spi_clock_n;
 wire \core.q[0] ;
 wire \core.q[1] ;
 wire \core.d[0] ;
 wire \core.d[1] ;
 wire \spi.q[0] ;
 wire \spi.d[0] ;
 wire \spi.d[1] ;

 sg13g2_IOPadIn u_pad_core_clk (.p2c(pad_core_clk),
    .pad(core_clk));
 sg13g2_IOPadIn u_pad_spi_sclk (.p2c(pad_spi_sclk),
    .pad(spi_sclk));
 sg13g2_IOPadIn u_pad_rst_n (.p2c(pad_rst_n),
    .pad(rst_n));
 sg13g2_IOPadIn u_pad_scan_en (.p2c(pad_scan_en),
    .pad(scan_en));
 sg13g2_IOPadIn u_pad_local_rx_frame (.p2c(pad_frame),
    .pad(local_rx_frame));
 sg13g2_IOPadIn u_pad_link0_rx_data_0 (.p2c(\pad_rx_data[0] ),
    .pad(link0_rx_data[0]));
 sg13g2_IOPadIn u_pad_link0_rx_data_1 (.p2c(\pad_rx_data[1] ),
    .pad(link0_rx_data[1]));
 sg13g2_IOPadOut4mA u_pad_link0_tx_data_0 (.c2p(\pad_tx_data[0] ),
    .pad(link0_tx_data[0]));
 sg13g2_IOPadOut4mA u_pad_link0_tx_data_1 (.c2p(\pad_tx_data[1] ),
    .pad(link0_tx_data[1]));
 sg13g2_IOPadOut4mA u_pad_local_tx_frame (.c2p(pad_tx_frame),
    .pad(local_tx_frame));
 sg13g2_xor2_1 \core.next0  (.A(pad_frame),
    .B(\pad_tx_data[0] ),
    .X(\core.d[0] ));
 sg13g2_nand2_1 \core.next1  (.A(\core.q[0] ),
    .B(\pad_tx_data[0] ),
    .Y(\core.d[1] ));
 sg13g2_sdfrbp_1 \core.state[0]$_DFF_PN0_  (.CLK(pad_core_clk),
    .D(\core.d[0] ),
    .RESET_B(pad_rst_n),
    .SCD(\pad_rx_data[0] ),
    .SCE(pad_scan_en),
    .Q(\core.q[0] ));
 sg13g2_sdfrbp_1 \core.state[1]$_DFF_PN0_  (.CLK(pad_core_clk),
    .D(\core.d[1] ),
    .RESET_B(pad_rst_n),
    .SCD(\core.q[0] ),
    .SCE(pad_scan_en),
    .Q(\core.q[1] ));
 sg13g2_sdfrbp_1 \core.state[2]$_DFF_PN0_  (.CLK(pad_core_clk),
    .D(\core.q[1] ),
    .RESET_B(pad_rst_n),
    .SCD(\core.q[1] ),
    .SCE(pad_scan_en),
    .Q(\pad_tx_data[0] ));
 sg13g2_and2_1 \core.frame  (.A(\core.q[1] ),
    .B(pad_frame),
    .X(pad_tx_frame));
 sg13g2_inv_1 \spi.clock_n  (.A(pad_spi_sclk),
    .Y(spi_clock_n));
 sg13g2_inv_1 \spi.next0  (.A(\pad_tx_data[1] ),
    .Y(\spi.d[0] ));
 sg13g2_xnor2_1 \spi.next1  (.A(\spi.q[0] ),
    .B(pad_frame),
    .Y(\spi.d[1] ));
 sg13g2_sdfrbp_1 \spi.state[0]$_DFF_PN0_  (.CLK(spi_clock_n),
    .D(\spi.d[0] ),
    .RESET_B(pad_rst_n),
    .SCD(\pad_rx_data[1] ),
    .SCE(pad_scan_en),
    .Q(\spi.q[0] ));
 sg13g2_sdfrbp_1 \spi.state[1]$_DFF_PN0_  (.CLK(pad_spi_sclk),
    .D(\spi.d[1] ),
    .RESET_B(pad_rst_n),
    .SCD(\spi.q[0] ),
    .SCE(pad_scan_en),
    .Q(\pad_tx_data[1] ));
endmodule
