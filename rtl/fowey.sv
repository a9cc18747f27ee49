// Chip top: the pad ring and the router core.
module fowey (
    // NORTH: LOCAL PORT
    input  wire [7:0]  local_rx_data,
    input  wire        local_rx_frame,
    output wire [7:0]  local_tx_data,
    output wire        local_tx_frame,

    // EAST: LINKS 0 AND 1
    input  wire [1:0]  link0_rx_data,
    input  wire        link0_rx_frame,
    output wire [1:0]  link0_tx_data,
    output wire        link0_tx_frame,
    input  wire [1:0]  link1_rx_data,
    input  wire        link1_rx_frame,
    output wire [1:0]  link1_tx_data,
    output wire        link1_tx_frame,

    // WEST: LINKS 2 AND 3
    input  wire [1:0]  link2_rx_data,
    input  wire        link2_rx_frame,
    output wire [1:0]  link2_tx_data,
    output wire        link2_tx_frame,
    input  wire [1:0]  link3_rx_data,
    input  wire        link3_rx_frame,
    output wire [1:0]  link3_tx_data,
    output wire        link3_tx_frame,

    // SOUTH: CLOCKS, RESET, TEST, SPI, LINKS 4 AND 5
    input  wire        core_clk,
    input  wire        link_clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        spi_sclk,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    input  wire [1:0]  link4_rx_data,
    input  wire        link4_rx_frame,
    output wire [1:0]  link4_tx_data,
    output wire        link4_tx_frame,
    input  wire [1:0]  link5_rx_data,
    input  wire        link5_rx_frame,
    output wire [1:0]  link5_tx_data,
    output wire        link5_tx_frame
);

    // CORE SIDE OF THE PADS
    logic [11:0] pad_link_rx_data;
    logic [5:0]  pad_link_rx_frame;
    logic [11:0] pad_link_tx_data;
    logic [5:0]  pad_link_tx_frame;
    logic [7:0]  pad_local_rx_data;
    logic        pad_local_rx_frame;
    logic [7:0]  pad_local_tx_data;
    logic        pad_local_tx_frame;
    logic        pad_core_clk;
    logic        pad_link_clk;
    logic        pad_rst_n;
    logic        pad_test_mode;
    logic        pad_scan_en;
    logic        pad_spi_sclk;
    logic        pad_spi_cs_n;
    logic        pad_spi_mosi;
    logic        pad_spi_miso;

    // Supply pins of every pad are left to the flow's global connections.
    // The supply pads drive nothing, so they are marked keep.

    // NORTH PADS
    sg13g2_IOPadIn u_pad_local_rx_data_0 (.pad(local_rx_data[0]), .p2c(pad_local_rx_data[0]));
    sg13g2_IOPadIn u_pad_local_rx_data_1 (.pad(local_rx_data[1]), .p2c(pad_local_rx_data[1]));
    sg13g2_IOPadIn u_pad_local_rx_data_2 (.pad(local_rx_data[2]), .p2c(pad_local_rx_data[2]));
    sg13g2_IOPadIn u_pad_local_rx_data_3 (.pad(local_rx_data[3]), .p2c(pad_local_rx_data[3]));
    sg13g2_IOPadIn u_pad_local_rx_data_4 (.pad(local_rx_data[4]), .p2c(pad_local_rx_data[4]));
    sg13g2_IOPadIn u_pad_local_rx_data_5 (.pad(local_rx_data[5]), .p2c(pad_local_rx_data[5]));
    sg13g2_IOPadIn u_pad_local_rx_data_6 (.pad(local_rx_data[6]), .p2c(pad_local_rx_data[6]));
    sg13g2_IOPadIn u_pad_local_rx_data_7 (.pad(local_rx_data[7]), .p2c(pad_local_rx_data[7]));
    sg13g2_IOPadIn u_pad_local_rx_frame (.pad(local_rx_frame), .p2c(pad_local_rx_frame));
    sg13g2_IOPadOut16mA u_pad_local_tx_data_0 (.pad(local_tx_data[0]), .c2p(pad_local_tx_data[0]));
    sg13g2_IOPadOut16mA u_pad_local_tx_data_1 (.pad(local_tx_data[1]), .c2p(pad_local_tx_data[1]));
    sg13g2_IOPadOut16mA u_pad_local_tx_data_2 (.pad(local_tx_data[2]), .c2p(pad_local_tx_data[2]));
    sg13g2_IOPadOut16mA u_pad_local_tx_data_3 (.pad(local_tx_data[3]), .c2p(pad_local_tx_data[3]));
    sg13g2_IOPadOut16mA u_pad_local_tx_data_4 (.pad(local_tx_data[4]), .c2p(pad_local_tx_data[4]));
    sg13g2_IOPadOut16mA u_pad_local_tx_data_5 (.pad(local_tx_data[5]), .c2p(pad_local_tx_data[5]));
    sg13g2_IOPadOut16mA u_pad_local_tx_data_6 (.pad(local_tx_data[6]), .c2p(pad_local_tx_data[6]));
    sg13g2_IOPadOut16mA u_pad_local_tx_data_7 (.pad(local_tx_data[7]), .c2p(pad_local_tx_data[7]));
    sg13g2_IOPadOut16mA u_pad_local_tx_frame (.pad(local_tx_frame), .c2p(pad_local_tx_frame));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_north ();

    // EAST PADS
    sg13g2_IOPadIn u_pad_link0_rx_data_0 (.pad(link0_rx_data[0]), .p2c(pad_link_rx_data[0]));
    sg13g2_IOPadIn u_pad_link0_rx_data_1 (.pad(link0_rx_data[1]), .p2c(pad_link_rx_data[1]));
    sg13g2_IOPadIn u_pad_link0_rx_frame (.pad(link0_rx_frame), .p2c(pad_link_rx_frame[0]));
    sg13g2_IOPadOut16mA u_pad_link0_tx_data_0 (.pad(link0_tx_data[0]), .c2p(pad_link_tx_data[0]));
    sg13g2_IOPadOut16mA u_pad_link0_tx_data_1 (.pad(link0_tx_data[1]), .c2p(pad_link_tx_data[1]));
    sg13g2_IOPadOut16mA u_pad_link0_tx_frame (.pad(link0_tx_frame), .c2p(pad_link_tx_frame[0]));
    sg13g2_IOPadIn u_pad_link1_rx_data_0 (.pad(link1_rx_data[0]), .p2c(pad_link_rx_data[2]));
    sg13g2_IOPadIn u_pad_link1_rx_data_1 (.pad(link1_rx_data[1]), .p2c(pad_link_rx_data[3]));
    sg13g2_IOPadIn u_pad_link1_rx_frame (.pad(link1_rx_frame), .p2c(pad_link_rx_frame[1]));
    sg13g2_IOPadOut16mA u_pad_link1_tx_data_0 (.pad(link1_tx_data[0]), .c2p(pad_link_tx_data[2]));
    sg13g2_IOPadOut16mA u_pad_link1_tx_data_1 (.pad(link1_tx_data[1]), .c2p(pad_link_tx_data[3]));
    sg13g2_IOPadOut16mA u_pad_link1_tx_frame (.pad(link1_tx_frame), .c2p(pad_link_tx_frame[1]));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();

    // WEST PADS
    sg13g2_IOPadIn u_pad_link2_rx_data_0 (.pad(link2_rx_data[0]), .p2c(pad_link_rx_data[4]));
    sg13g2_IOPadIn u_pad_link2_rx_data_1 (.pad(link2_rx_data[1]), .p2c(pad_link_rx_data[5]));
    sg13g2_IOPadIn u_pad_link2_rx_frame (.pad(link2_rx_frame), .p2c(pad_link_rx_frame[2]));
    sg13g2_IOPadOut16mA u_pad_link2_tx_data_0 (.pad(link2_tx_data[0]), .c2p(pad_link_tx_data[4]));
    sg13g2_IOPadOut16mA u_pad_link2_tx_data_1 (.pad(link2_tx_data[1]), .c2p(pad_link_tx_data[5]));
    sg13g2_IOPadOut16mA u_pad_link2_tx_frame (.pad(link2_tx_frame), .c2p(pad_link_tx_frame[2]));
    sg13g2_IOPadIn u_pad_link3_rx_data_0 (.pad(link3_rx_data[0]), .p2c(pad_link_rx_data[6]));
    sg13g2_IOPadIn u_pad_link3_rx_data_1 (.pad(link3_rx_data[1]), .p2c(pad_link_rx_data[7]));
    sg13g2_IOPadIn u_pad_link3_rx_frame (.pad(link3_rx_frame), .p2c(pad_link_rx_frame[3]));
    sg13g2_IOPadOut16mA u_pad_link3_tx_data_0 (.pad(link3_tx_data[0]), .c2p(pad_link_tx_data[6]));
    sg13g2_IOPadOut16mA u_pad_link3_tx_data_1 (.pad(link3_tx_data[1]), .c2p(pad_link_tx_data[7]));
    sg13g2_IOPadOut16mA u_pad_link3_tx_frame (.pad(link3_tx_frame), .c2p(pad_link_tx_frame[3]));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();

    // SOUTH PADS
    sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(pad_core_clk));
    sg13g2_IOPadIn u_pad_link_clk (.pad(link_clk), .p2c(pad_link_clk));
    sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(pad_rst_n));
    sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(pad_test_mode));
    sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(pad_scan_en));
    sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(pad_spi_sclk));
    sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(pad_spi_cs_n));
    sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(pad_spi_mosi));
    sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(pad_spi_miso));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_south ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_south ();
    sg13g2_IOPadIn u_pad_link4_rx_data_0 (.pad(link4_rx_data[0]), .p2c(pad_link_rx_data[8]));
    sg13g2_IOPadIn u_pad_link4_rx_data_1 (.pad(link4_rx_data[1]), .p2c(pad_link_rx_data[9]));
    sg13g2_IOPadIn u_pad_link4_rx_frame (.pad(link4_rx_frame), .p2c(pad_link_rx_frame[4]));
    sg13g2_IOPadOut16mA u_pad_link4_tx_data_0 (.pad(link4_tx_data[0]), .c2p(pad_link_tx_data[8]));
    sg13g2_IOPadOut16mA u_pad_link4_tx_data_1 (.pad(link4_tx_data[1]), .c2p(pad_link_tx_data[9]));
    sg13g2_IOPadOut16mA u_pad_link4_tx_frame (.pad(link4_tx_frame), .c2p(pad_link_tx_frame[4]));
    sg13g2_IOPadIn u_pad_link5_rx_data_0 (.pad(link5_rx_data[0]), .p2c(pad_link_rx_data[10]));
    sg13g2_IOPadIn u_pad_link5_rx_data_1 (.pad(link5_rx_data[1]), .p2c(pad_link_rx_data[11]));
    sg13g2_IOPadIn u_pad_link5_rx_frame (.pad(link5_rx_frame), .p2c(pad_link_rx_frame[5]));
    sg13g2_IOPadOut16mA u_pad_link5_tx_data_0 (.pad(link5_tx_data[0]), .c2p(pad_link_tx_data[10]));
    sg13g2_IOPadOut16mA u_pad_link5_tx_data_1 (.pad(link5_tx_data[1]), .c2p(pad_link_tx_data[11]));
    sg13g2_IOPadOut16mA u_pad_link5_tx_frame (.pad(link5_tx_frame), .c2p(pad_link_tx_frame[5]));

    // CORE
    fowey_core u_core (
        .core_clk       (pad_core_clk),
        .link_clk       (pad_link_clk),
        .spi_sclk       (pad_spi_sclk),
        .rst_n          (pad_rst_n),
        .test_mode      (pad_test_mode),
        .scan_en        (pad_scan_en),
        .spi_cs_n       (pad_spi_cs_n),
        .spi_mosi       (pad_spi_mosi),
        .spi_miso       (pad_spi_miso),
        .link_rx_data   (pad_link_rx_data),
        .link_rx_frame  (pad_link_rx_frame),
        .link_tx_data   (pad_link_tx_data),
        .link_tx_frame  (pad_link_tx_frame),
        .local_rx_data  (pad_local_rx_data),
        .local_rx_frame (pad_local_rx_frame),
        .local_tx_data  (pad_local_tx_data),
        .local_tx_frame (pad_local_tx_frame)
    );

endmodule
