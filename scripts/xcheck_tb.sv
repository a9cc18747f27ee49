`timescale 1ns/1ps

module fowey_xcheck_tb;

    localparam real CORE_PERIOD = 7.14;
    localparam real LINK_PERIOD = 20.0;
    localparam real SPI_HALF = 50.0;
    localparam real RESET_END = 400.0;
    localparam real CHECK_START = 200.0;     // 10 link cycles into reset
    localparam real RUN_END = 60000.0;

    logic core_clk = 0;
    logic link_clk = 0;
    logic rst_n;                            // unknown at power-up, so asserting it is an edge
    logic spi_sclk = 0;
    logic spi_cs_n = 1;
    logic spi_mosi = 0;
    logic loop = 0;

    wire [1:0] link_tx_data [6];
    wire       link_tx_frame [6];
    wire [1:0] link_rx_data [6];
    wire       link_rx_frame [6];
    wire [7:0] local_tx_data;
    wire       local_tx_frame;
    wire [7:0] local_rx_data;
    wire       local_rx_frame;
    wire       spi_miso;

    // LOOPBACK
    // Every port talks to itself through 2 ns of board once reset ends, so the handshake and credits run.
    for (genvar port = 0; port < 6; port++) begin : board
        assign #2 link_rx_data[port] = loop ? link_tx_data[port] : 2'b00;
        assign #2 link_rx_frame[port] = loop ? link_tx_frame[port] : 1'b0;
    end
    assign #2 local_rx_data = loop ? local_tx_data : 8'h00;
    assign #2 local_rx_frame = loop ? local_tx_frame : 1'b0;

    fowey dut (
        .core_clk(core_clk),
        .link_clk(link_clk),
        .rst_n(rst_n),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .spi_sclk(spi_sclk),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso),
        .link0_rx_data(link_rx_data[0]),
        .link0_rx_frame(link_rx_frame[0]),
        .link0_tx_data(link_tx_data[0]),
        .link0_tx_frame(link_tx_frame[0]),
        .link1_rx_data(link_rx_data[1]),
        .link1_rx_frame(link_rx_frame[1]),
        .link1_tx_data(link_tx_data[1]),
        .link1_tx_frame(link_tx_frame[1]),
        .link2_rx_data(link_rx_data[2]),
        .link2_rx_frame(link_rx_frame[2]),
        .link2_tx_data(link_tx_data[2]),
        .link2_tx_frame(link_tx_frame[2]),
        .link3_rx_data(link_rx_data[3]),
        .link3_rx_frame(link_rx_frame[3]),
        .link3_tx_data(link_tx_data[3]),
        .link3_tx_frame(link_tx_frame[3]),
        .link4_rx_data(link_rx_data[4]),
        .link4_rx_frame(link_rx_frame[4]),
        .link4_tx_data(link_tx_data[4]),
        .link4_tx_frame(link_tx_frame[4]),
        .link5_rx_data(link_rx_data[5]),
        .link5_rx_frame(link_rx_frame[5]),
        .link5_tx_data(link_tx_data[5]),
        .link5_tx_frame(link_tx_frame[5]),
        .local_rx_data(local_rx_data),
        .local_rx_frame(local_rx_frame),
        .local_tx_data(local_tx_data),
        .local_tx_frame(local_tx_frame)
    );

    // CLOCKS
    initial begin
        #0.37;
        forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
    end

    initial begin
        #3.1;
        forever #(LINK_PERIOD / 2.0) link_clk = ~link_clk;
    end

    // ERRORS
    int errors = 0;
    int checked = 0;

    function automatic void fail(string text);
        errors++;
        if (errors <= 20)
            $display("XCHECK ERROR at %0.1f ns: %s", $realtime, text);
    endfunction

    // Icarus gives $isunknown of a concatenation as 1, so the reduction is used instead.
    function automatic bit unknown(input logic [47:0] value);
        return (^value) === 1'bx;
    endfunction

    // OUTPUT CHECK
    // Outputs are sampled half a cycle after each launching edge of both clocks.
    task automatic check_outputs(string clock);
        for (int port = 0; port < 6; port++)
            if (unknown({link_tx_data[port], link_tx_frame[port]}))
                fail($sformatf("link%0d_tx data %b frame %b at %s", port, link_tx_data[port], link_tx_frame[port], clock));
        if (unknown({local_tx_data, local_tx_frame}))
            fail($sformatf("local_tx data %b frame %b at %s", local_tx_data, local_tx_frame, clock));
        if (unknown(spi_miso))
            fail($sformatf("spi_miso %b at %s", spi_miso, clock));
        checked++;
    endtask

    always @(negedge core_clk)
        if ($realtime >= CHECK_START)
            check_outputs("core_clk");

    always @(negedge link_clk)
        if ($realtime >= CHECK_START)
            check_outputs("link_clk");

    // SPI
    task automatic transfer(input logic [47:0] bits_out, input int count, output logic [47:0] bits_in);
        bits_in = '0;
        spi_cs_n = 0;
        #(SPI_HALF);
        for (int bit_index = 47; bit_index > 47 - count; bit_index--) begin
            spi_mosi = bits_out[bit_index];
            #(SPI_HALF);
            spi_sclk = 1;
            bits_in[bit_index] = spi_miso;
            #(SPI_HALF);
            spi_sclk = 0;
        end
        #(SPI_HALF);
        spi_cs_n = 1;
        spi_mosi = 0;
        #(300.0);
    endtask

    task automatic register_write(input logic [6:0] address, input logic [31:0] data);
        logic [47:0] ignored;
        transfer({1'b1, address, data, 8'h00}, 40, ignored);
    endtask

    task automatic register_check(input logic [6:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                  output logic [31:0] data);
        logic [47:0] bits_in;
        transfer({1'b0, address, 40'h0}, 48, bits_in);
        data = bits_in[31:0];
        $display("read %02h: %08h", address, data);
        if (unknown(bits_in))
            fail($sformatf("read of %02h returned unknown bits %b", address, bits_in));
        else if (bits_in[47:32] != 16'h0)
            fail($sformatf("read of %02h: turnaround bits %04h, expected 0", address, bits_in[47:32]));
        else if ((data & mask) != (expected & mask))
            fail($sformatf("read of %02h: %08h, expected %08h under mask %08h", address, data, expected, mask));
    endtask

    // RUN
    logic [31:0] data;

    initial begin
        #1.0;
        rst_n = 0;
        #(RESET_END - 1.0);
        rst_n = 1;
        #(LINK_PERIOD);
        loop = 1;
        #(1000.0);

        register_check(7'h00, 32'h464F5759, 32'hFFFFFFFF, data);    // ID
        register_check(7'h01, 32'h00000000, 32'hFFFFFFFF, data);    // CTRL
        register_check(7'h03, 32'h00400040, 32'hFFFFFFFF, data);    // WAIT
        register_check(7'h02, 32'h00000000, 32'h00003FFF, data);    // STATUS, MBIST idle
        register_check(7'h10, 32'h00000000, 32'hFFFFFFFF, data);    // DROP_COUNT[0]
        register_check(7'h20, 32'h00000000, 32'hFFFFFFFF, data);    // DROP_INFO
        register_write(7'h03, 32'h00120034);
        register_check(7'h03, 32'h00120034, 32'hFFFFFFFF, data);
        register_check(7'h1A, 32'h00000000, 32'h00000000, data);    // CYCLE_COUNT, known only

        // Every port has finished the handshake with itself.
        register_check(7'h02, 32'h001FC000, 32'h001FFFFF, data);

        if ($realtime < RUN_END)
            #(RUN_END - $realtime);
        if (checked < 1000)
            fail($sformatf("only %0d output samples taken", checked));
        $display("%0d output samples from %0.1f ns to %0.1f ns, %0d errors", checked, CHECK_START, $realtime, errors);
        if (errors == 0)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL");
        $finish;
    end

    // WATCHDOG
    initial begin
        #(RUN_END * 2);
        $display("XCHECK FAIL: watchdog");
        $finish;
    end

endmodule
