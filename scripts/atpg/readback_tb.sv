// Production test bench: register writes, checked reads and polls over SPI from a step file.
`timescale 1ns/1ps

module readback_tb;

    localparam int  STEPS = 65536;
    localparam real LINK_PERIOD = 20.0;
    localparam real SPI_PERIOD = 100.0;        // 10 MHz, the fastest the interface allows
    localparam real SELECT_GAP = 200.0;        // spi_cs_n high between transfers

    // STEP CODES
    localparam logic [7:0] STEP_WRITE = 8'h57;
    localparam logic [7:0] STEP_READ = 8'h52;
    localparam logic [7:0] STEP_POLL = 8'h4C;
    localparam logic [7:0] STEP_END = 8'h45;

    // CLOCKS AND PINS
    real         core_period = 7.14;
    logic        core_clk = 1'b0;
    logic        link_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        spi_sclk = 1'b0;
    logic        spi_cs_n = 1'b1;
    logic        spi_mosi = 1'b0;
    wire         spi_miso;

    // {code, address, poll limit, data, mask}
    logic [95:0] steps [STEPS];
    string       step_path;
    real         limit_us = 1000000.0;

    fowey dut (
        .core_clk       (core_clk),
        .link_clk       (link_clk),
        .rst_n          (rst_n),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .spi_sclk       (spi_sclk),
        .spi_cs_n       (spi_cs_n),
        .spi_mosi       (spi_mosi),
        .spi_miso       (spi_miso),
        .link0_rx_data  (2'b00),
        .link0_rx_frame (1'b0),
        .link0_tx_data  (),
        .link0_tx_frame (),
        .link1_rx_data  (2'b00),
        .link1_rx_frame (1'b0),
        .link1_tx_data  (),
        .link1_tx_frame (),
        .link2_rx_data  (2'b00),
        .link2_rx_frame (1'b0),
        .link2_tx_data  (),
        .link2_tx_frame (),
        .link3_rx_data  (2'b00),
        .link3_rx_frame (1'b0),
        .link3_tx_data  (),
        .link3_tx_frame (),
        .link4_rx_data  (2'b00),
        .link4_rx_frame (1'b0),
        .link4_tx_data  (),
        .link4_tx_frame (),
        .link5_rx_data  (2'b00),
        .link5_rx_frame (1'b0),
        .link5_tx_data  (),
        .link5_tx_frame (),
        .local_rx_data  (8'h00),
        .local_rx_frame (1'b0),
        .local_tx_data  (),
        .local_tx_frame ()
    );

    initial begin
        void'($value$plusargs("period_ns=%f", core_period));
        #0.37;
        forever #(core_period / 2.0) core_clk = ~core_clk;
    end

    initial begin
        #3.1;
        forever #(LINK_PERIOD / 2.0) link_clk = ~link_clk;
    end

    // SPI MASTER
    // spi_miso is sampled just before each rising edge and spi_mosi moves on the falling edge (mode 0).
    // spi_cs_n rises 10 ns after the last rising edge, the earliest the interface allows.
    task automatic transfer(input logic [47:0] bits_out, input int count, output logic [47:0] bits_in);
        bits_in = '0;
        spi_mosi = bits_out[47];
        spi_cs_n = 1'b0;
        #(SPI_PERIOD / 2.0);
        for (int i = 0; i < count; i++) begin
            bits_in = {bits_in[46:0], spi_miso};
            spi_sclk = 1'b1;
            if (i == count - 1) begin
                #10.0;
                spi_cs_n = 1'b1;
                spi_mosi = 1'b0;
                #(SPI_PERIOD / 2.0 - 10.0);
                spi_sclk = 1'b0;
            end else begin
                #(SPI_PERIOD / 2.0);
                spi_sclk = 1'b0;
                spi_mosi = bits_out[46 - i];
                #(SPI_PERIOD / 2.0);
            end
        end
        #(SELECT_GAP - SPI_PERIOD / 2.0 + 10.0);
    endtask

    task automatic register_write(input logic [6:0] address, input logic [31:0] data);
        logic [47:0] unused;
        transfer({1'b1, address, data, 8'h00}, 40, unused);
    endtask

    task automatic register_read(input logic [6:0] address, output logic [31:0] data, output bit framing);
        logic [47:0] bits_in;
        transfer({1'b0, address, 40'h0}, 48, bits_in);
        framing = (bits_in[47:32] === 16'h0);
        data = bits_in[31:0];
    endtask

    // STEPS
    // Every stop prints its line and leaves the loop, since $finish only takes effect at the next wait.
    initial begin
        logic [95:0] step;
        logic [31:0] value;
        bit          framing;
        bit          stop;
        int          reads;

        if (!$value$plusargs("steps=%s", step_path)) begin
            $display("BENCH ERROR: no +steps=FILE");
            $finish;
        end
        void'($value$plusargs("limit_us=%f", limit_us));
        for (int i = 0; i < STEPS; i++) begin
            steps[i] = {STEP_END, 88'h0};
        end
        $readmemh(step_path, steps);

        // Release rst_n with spi_cs_n high, then one empty transfer lets the SPI flops see spi_cs_n rise.
        #(200.0);
        rst_n = 1'b1;
        #(100.0);
        spi_cs_n = 1'b0;
        #(100.0);
        spi_cs_n = 1'b1;
        #(2000.0);
        $display("START %0.1f", $realtime);

        stop = 1'b0;
        for (int index = 0; index < STEPS && !stop; index++) begin
            step = steps[index];
            case (step[95:88])
                STEP_WRITE: register_write(step[86:80], step[63:32]);
                STEP_READ: begin
                    register_read(step[86:80], value, framing);
                    $display("READ %0d %08h", index, value);
                    if (!framing || ((value ^ step[63:32]) & step[31:0]) != 32'h0) begin
                        $display("MISMATCH %0d at %0.1f ns: register %02h reads %08h, expected %08h under %08h%s",
                                 index, $realtime, step[86:80], value, step[63:32], step[31:0],
                                 framing ? "" : ", spi_miso not zero before the data");
                        stop = 1'b1;
                    end
                end
                STEP_POLL: begin
                    reads = 0;
                    do begin
                        register_read(step[86:80], value, framing);
                        reads++;
                    end while (((value ^ step[63:32]) & step[31:0]) != 32'h0 && reads < int'(step[79:64]));
                    $display("POLL %0d %0d %08h", index, reads, value);
                    if (((value ^ step[63:32]) & step[31:0]) != 32'h0) begin
                        $display("TIMEOUT %0d at %0.1f ns: register %02h reads %08h after %0d reads", index,
                                 $realtime, step[86:80], value, reads);
                        stop = 1'b1;
                    end
                end
                STEP_END: begin
                    $display("END %0d %0.1f", index, $realtime);
                    stop = 1'b1;
                end
                default: begin
                    $display("BENCH ERROR: step %0d has code %02h", index, step[95:88]);
                    stop = 1'b1;
                end
            endcase
            if (!stop && $realtime > limit_us * 1000.0) begin
                $display("WATCHDOG %0d at %0.1f ns", index, $realtime);
                stop = 1'b1;
            end
        end
        $finish;
    end

endmodule
