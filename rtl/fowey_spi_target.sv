// SPI target in mode 0, clocked by spi_sclk.
module fowey_spi_target (
    input  logic         spi_sclk,
    input  logic         spi_rst_n,           // rst_n, released by the SPI domain synchronizer
    input  logic         spi_cs_n,
    input  logic         spi_mosi,
    output logic         spi_miso,

    output logic         request,             // toggles once per request
    output logic         write,
    output logic [6:0]   address,
    output logic [31:0]  write_data,
    input  logic         acknowledge,         // core_clk domain toggle
    input  logic [31:0]  read_data,           // core_clk domain, held with acknowledge

    input  logic         test_mode,
    input  logic         scan_en
);

    // TRANSFER RESET
    // spi_cs_n high clears the bit counter, the shift register and the
    // data out flop at once. spi_rst_n stays off these flops because its
    // synchronizer only releases after two sclk edges, which would cut
    // the first transfer after rst_n. In test mode they follow spi_rst_n,
    // so that scan controls them.
    logic transfer_rst_n;

    assign transfer_rst_n = (test_mode & spi_rst_n) | (~test_mode & ~spi_cs_n);

    // BIT COUNTER
    logic [5:0]  bit_count;                   // rising edges taken, stops at 48
    logic [31:0] shift;

    always_ff @(posedge spi_sclk or negedge transfer_rst_n) begin
        if (!transfer_rst_n) begin
            bit_count <= '0;
        end else if (bit_count != 6'd48) begin
            bit_count <= bit_count + 6'd1;
        end
    end

    // REQUEST POINTS
    logic command_take;
    logic read_take;
    logic write_take;
    logic acknowledge_sync;
    logic acknowledged;
    logic read_load;

    assign command_take = bit_count == 6'd7;
    assign read_take = command_take & ~shift[6];
    assign write_take = (bit_count == 6'd39) & write;
    assign acknowledged = acknowledge_sync == request;
    assign read_load = (bit_count == 6'd15) & ~write & acknowledged;

    fowey_sync u_acknowledge_sync (
        .clk   (spi_sclk),
        .rst_n (spi_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    // SHIFT REGISTER
    // A read loads the answer at the 16th rising edge and shifts it out
    // through bit 31; the bits shifted in behind it are ignored.
    always_ff @(posedge spi_sclk or negedge transfer_rst_n) begin
        if (!transfer_rst_n) begin
            shift <= '0;
        end else if (read_load) begin
            shift <= read_data;
        end else begin
            shift <= {shift[30:0], spi_mosi};
        end
    end

    // DATA OUT
    // Bits 16 to 47 of a read, changing on the falling edge.
    logic data_phase;

    assign data_phase = ~write & (bit_count[5] ^ bit_count[4]);

    always_ff @(negedge spi_sclk or negedge transfer_rst_n) begin
        if (!transfer_rst_n) begin
            spi_miso <= 1'b0;
        end else begin
            spi_miso <= data_phase & shift[31];
        end
    end

    // HELD REQUEST
    // Kept under spi_rst_n alone, so a request survives spi_cs_n rising right
    // after its last bit. The next command byte cannot arrive before the
    // core has taken it.
    logic command_clk;
    logic data_clk;

    fowey_clock_gate u_command_gate (
        .clk       (spi_sclk),
        .enable    (command_take),
        .scan_en   (scan_en),
        .gated_clk (command_clk)
    );

    fowey_clock_gate u_data_gate (
        .clk       (spi_sclk),
        .enable    (write_take),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    always_ff @(posedge command_clk or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            write <= 1'b0;
            address <= '0;
        end else begin
            write <= shift[6];
            address <= {shift[5:0], spi_mosi};
        end
    end

    always_ff @(posedge data_clk or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            write_data <= '0;
        end else begin
            write_data <= {shift[30:0], spi_mosi};
        end
    end

    always_ff @(posedge spi_sclk or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            request <= 1'b0;
        end else if (read_take | write_take) begin
            request <= ~request;
        end
    end

endmodule
