// Shift-mode bench: all twelve chains shifted at once on the link data pads.
`timescale 1ns/1ps

module scan_shift_tb;

    localparam real PERIOD = 50.0;             // 20 MHz on all three clock pads

    logic        clock = 1'b1;                 // high first, so the first cycle has a falling edge
    logic [11:0] scan_in = '0;                 // bit 2N+b is linkN_rx_data[b]
    wire  [11:0] scan_out;                     // bit 2N+b is linkN_tx_data[b]
    logic [11:0] pattern [0:65535];
    integer      cycles;
    integer      out_file;
    string       in_name;
    string       out_name;

    fowey dut (
        .local_rx_data  (8'h00),
        .local_rx_frame (1'b0),
        .local_tx_data  (),
        .local_tx_frame (),
        .link0_rx_data  (scan_in[1:0]),
        .link0_rx_frame (1'b0),
        .link0_tx_data  (scan_out[1:0]),
        .link0_tx_frame (),
        .link1_rx_data  (scan_in[3:2]),
        .link1_rx_frame (1'b0),
        .link1_tx_data  (scan_out[3:2]),
        .link1_tx_frame (),
        .link2_rx_data  (scan_in[5:4]),
        .link2_rx_frame (1'b0),
        .link2_tx_data  (scan_out[5:4]),
        .link2_tx_frame (),
        .link3_rx_data  (scan_in[7:6]),
        .link3_rx_frame (1'b0),
        .link3_tx_data  (scan_out[7:6]),
        .link3_tx_frame (),
        .core_clk       (clock),
        .link_clk       (clock),
        .rst_n          (1'b1),
        .test_mode      (1'b1),
        .scan_en        (1'b1),
        .spi_sclk       (clock),
        .spi_cs_n       (1'b1),
        .spi_mosi       (1'b0),
        .spi_miso       (),
        .link4_rx_data  (scan_in[9:8]),
        .link4_rx_frame (1'b0),
        .link4_tx_data  (scan_out[9:8]),
        .link4_tx_frame (),
        .link5_rx_data  (scan_in[11:10]),
        .link5_rx_frame (1'b0),
        .link5_tx_data  (scan_out[11:10]),
        .link5_tx_frame ()
    );

    // SHIFT
    // Scan data changes 10 ns after the rising edge, so a falling-edge head flop takes it in the same cycle.
    // The pads are read 10 ns before the next rising edge.
    initial begin
        if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("in=%s", in_name)
                || !$value$plusargs("out=%s", out_name)) begin
            $fatal(1, "usage: +cycles=N +in=FILE +out=FILE");
        end
        $readmemb(in_name, pattern);
        out_file = $fopen(out_name, "w");
        if (out_file == 0) begin
            $fatal(1, "cannot write %s", out_name);
        end
        for (int cycle = 0; cycle < cycles; cycle++) begin
            #(PERIOD * 0.2);
            scan_in = pattern[cycle];
            #(PERIOD * 0.3);
            clock = 1'b0;
            #(PERIOD * 0.3);
            $fwrite(out_file, "%b\n", scan_out);
            #(PERIOD * 0.2);
            clock = 1'b1;
        end
        $fclose(out_file);
        $finish;
    end

endmodule
