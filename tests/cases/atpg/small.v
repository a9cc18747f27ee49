// Three scan flops on one chain, with one detected, one redundant and one blocked fault known by hand.
module fowey (core_clk, link_clk, spi_sclk, rst_n, test_mode, scan_en, spi_cs_n, local_rx_data, link0_rx_data,
              link0_tx_data, local_tx_data);
  input core_clk;
  input link_clk;
  input spi_sclk;
  input rst_n;
  input test_mode;
  input scan_en;
  input spi_cs_n;
  input [1:0] local_rx_data;
  input [0:0] link0_rx_data;
  output [0:0] link0_tx_data;
  output [0:0] local_tx_data;
  wire clock, link_clock, spi_clock, reset, test, enable, select, a, b, scan_in, head;
  wire product, redundant_term, any, not_test, blocked_term, q0, q1, q2, tail;

  // PADS
  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(clock));
  sg13g2_IOPadIn u_pad_link_clk (.pad(link_clk), .p2c(link_clock));
  sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(spi_clock));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(reset));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(enable));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(select));
  sg13g2_IOPadIn u_pad_local_rx_data_0 (.pad(local_rx_data[0]), .p2c(a));
  sg13g2_IOPadIn u_pad_local_rx_data_1 (.pad(local_rx_data[1]), .p2c(b));
  sg13g2_IOPadIn u_pad_link0_rx_data_0 (.pad(link0_rx_data[0]), .p2c(scan_in));
  sg13g2_IOPadOut16mA u_pad_link0_tx_data_0 (.c2p(tail), .pad(link0_tx_data[0]));
  sg13g2_IOPadOut16mA u_pad_local_tx_data_0 (.c2p(q1), .pad(local_tx_data[0]));

  // LOGIC
  sg13g2_and2_1 detected_and (.A(a), .B(b), .X(product));
  sg13g2_and2_1 redundant_and (.A(a), .B(b), .X(redundant_term));
  sg13g2_or2_1 absorb (.A(a), .B(redundant_term), .X(any));
  sg13g2_inv_1 test_inverse (.A(test), .Y(not_test));
  sg13g2_and2_1 blocked_and (.A(b), .B(not_test), .X(blocked_term));

  // CHAIN
  sg13g2_and2_1 scan_in_gate (.A(scan_in), .B(test), .X(head));
  sg13g2_sdfrbpq_1 flop0 (.CLK(clock), .D(product), .RESET_B(reset), .SCD(head), .SCE(enable), .Q(q0));
  sg13g2_sdfrbpq_1 flop1 (.CLK(clock), .D(any), .RESET_B(reset), .SCD(q0), .SCE(enable), .Q(q1));
  sg13g2_sdfrbpq_1 flop2 (.CLK(clock), .D(blocked_term), .RESET_B(reset), .SCD(q1), .SCE(enable), .Q(q2));
  sg13g2_mux2_1 tail_mux (.A0(q0), .A1(q2), .S(enable), .X(tail));
endmodule
