module miter_blocked (clk,
    test_mode,
    data_in,
    data_out);
 input clk;
 input test_mode;
 input [1:0] data_in;
 output data_out;

 wire pad_clk;
 wire pad_test_mode;
 wire [1:0] pad_data_in;
 wire functional;
 wire gated;
 wire reset_high;
 wire state;

 sg13g2_IOPadIn u_pad_clk (.p2c(pad_clk),
    .pad(clk));
 sg13g2_IOPadIn u_pad_test_mode (.p2c(pad_test_mode),
    .pad(test_mode));
 sg13g2_IOPadIn u_pad_data_in_0 (.p2c(pad_data_in[0]),
    .pad(data_in[0]));
 sg13g2_IOPadIn u_pad_data_in_1 (.p2c(pad_data_in[1]),
    .pad(data_in[1]));
 sg13g2_inv_1 u_functional (.A(pad_test_mode),
    .Y(functional));
 sg13g2_and2_1 u_gate (.A(pad_data_in[0]),
    .B(functional),
    .X(gated));
 sg13g2_tiehi u_tie (.L_HI(reset_high));
 sg13g2_sdfrbpq_1 u_flop (.Q(state),
    .CLK(pad_clk),
    .RESET_B(reset_high),
    .SCD(pad_data_in[1]),
    .D(gated),
    .SCE(pad_test_mode));
 sg13g2_IOPadOut16mA u_pad_data_out (.c2p(state),
    .pad(data_out));
endmodule
