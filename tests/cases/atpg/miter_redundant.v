module miter_redundant (clk,
    test_mode,
    data_in,
    data_out);
 input clk;
 input test_mode;
 input data_in;
 output data_out;

 wire pad_clk;
 wire pad_test_mode;
 wire pad_data_in;
 wire data_in_n;
 wire never;
 wire reset_high;
 wire state;

 sg13g2_IOPadIn u_pad_clk (.p2c(pad_clk),
    .pad(clk));
 sg13g2_IOPadIn u_pad_test_mode (.p2c(pad_test_mode),
    .pad(test_mode));
 sg13g2_IOPadIn u_pad_data_in (.p2c(pad_data_in),
    .pad(data_in));
 sg13g2_inv_1 u_invert (.A(pad_data_in),
    .Y(data_in_n));
 sg13g2_and2_1 u_never (.A(pad_data_in),
    .B(data_in_n),
    .X(never));
 sg13g2_tiehi u_tie (.L_HI(reset_high));
 sg13g2_sdfrbpq_1 u_flop (.Q(state),
    .CLK(pad_clk),
    .RESET_B(reset_high),
    .SCD(pad_data_in),
    .D(never),
    .SCE(pad_test_mode));
 sg13g2_IOPadOut16mA u_pad_data_out (.c2p(state),
    .pad(data_out));
endmodule
