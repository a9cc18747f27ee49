// Router core: ports, routing pipeline, registers, SPI target and MBIST.
module fowey_core #(
    parameter int PORT_FIFO_DEPTH = 4
) (
    input  logic         core_clk,
    input  logic         link_clk,
    input  logic         spi_sclk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         scan_en,

    // SPI
    input  logic         spi_cs_n,
    input  logic         spi_mosi,
    output logic         spi_miso,

    // LINKS, link p on data bits 2p + 1:2p
    input  logic [11:0]  link_rx_data,
    input  logic [5:0]   link_rx_frame,
    output logic [11:0]  link_tx_data,
    output logic [5:0]   link_tx_frame,

    // LOCAL PORT
    input  logic [7:0]   local_rx_data,
    input  logic         local_rx_frame,
    output logic [7:0]   local_tx_data,
    output logic         local_tx_frame
);

    // RESETS
    logic              core_rst_n;
    logic              link_rst_n;
    logic              spi_rst_n;

    // CONTROL
    logic              enable;
    logic              router_reset;
    logic [6:0]        link_reset;
    logic [4:0]        key_shift;
    logic [15:0]       wait1;
    logic [15:0]       wait2;
    logic [6:0]        port_up;

    // PORTS
    logic [6:0]        in_valid;
    logic [6:0][74:0]  in_word;
    logic [6:0]        in_read;
    logic [6:0]        out_full;
    logic [6:0]        out_write;
    logic [6:0][88:0]  out_word;

    // HEADER CHECK
    logic              header_occupied;
    logic [71:0]       header_packet;
    logic              header_long;
    logic [2:0]        header_port;
    logic [5:0]        header_bucket;
    logic              header_drop;
    logic [2:0]        header_drop_reason;
    logic              packet_accepted;
    logic [7:0]        bucket_base;
    logic [2:0]        bucket_count;
    logic              walk_request;
    logic [2:0]        walk_count;
    logic              walk_accept;

    // WALK
    logic              head_valid;
    logic [71:0]       head_packet;
    logic              head_long;
    logic [2:0]        head_port;
    logic              head_hit;
    logic [23:0]       head_route;
    logic              head_pop;
    logic              walk_empty;
    logic              walk_first_row;

    // OUTPUT CONTROL
    logic              output_busy;
    logic              output_drop;
    logic [2:0]        output_drop_reason;
    logic [2:0]        output_drop_copies;
    logic [2:0]        output_drop_port;
    logic              output_drop_long;
    logic [71:0]       output_drop_packet;
    logic [2:0]        diverted_copies;

    // TABLE ACCESS
    logic              table_write;
    logic              table_read;
    logic [7:0]        table_row;
    logic [2:0]        table_slot;
    logic [31:0]       stage_key;
    logic [31:0]       stage_mask;
    logic [31:0]       stage_route;
    logic              table_read_valid;
    logic [31:0]       table_read_key;
    logic [31:0]       table_read_mask;
    logic [31:0]       table_read_route;

    // BUCKET DIRECTORY
    logic              bucket_write;
    logic              bucket_clear;
    logic [5:0]        bucket_index;
    logic [10:0]       bucket_write_data;
    logic [10:0]       bucket_read_data;

    // SPI REQUESTS
    logic              spi_request;
    logic              spi_write;
    logic [6:0]        spi_address;
    logic [31:0]       spi_write_data;
    logic              spi_acknowledge;
    logic [31:0]       spi_read_data;

    // MBIST
    logic              mbist_start;
    logic              mbist_busy;
    logic              mbist_done;
    logic [11:0]       mbist_fail;
    logic              pipeline_idle;
    logic              bist_enable;
    logic              bist_select;
    logic              bist_write;
    logic              bist_read;
    logic [7:0]        bist_address;
    logic [63:0]       bist_data;
    logic              check;
    logic [63:0]       check_data;
    logic              clear_fail;

    // RESET SYNCHRONIZERS
    fowey_reset_sync u_core_reset (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (core_rst_n)
    );

    fowey_reset_sync u_link_reset (
        .clk        (link_clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (link_rst_n)
    );

    fowey_reset_sync u_spi_reset (
        .clk        (spi_sclk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (spi_rst_n)
    );

    // PORTS
    for (genvar p = 0; p < 7; p++) begin : port
        localparam int WIDTH = (p == 6) ? 8 : 2;

        logic [WIDTH-1:0] rx_data;
        logic             rx_frame;
        logic [WIDTH-1:0] tx_data;
        logic             tx_frame;

        if (p == 6) begin : local_pins
            assign rx_data = local_rx_data;
            assign rx_frame = local_rx_frame;
            assign local_tx_data = tx_data;
            assign local_tx_frame = tx_frame;
        end else begin : link_pins
            assign rx_data = link_rx_data[2 * p +: 2];
            assign rx_frame = link_rx_frame[p];
            assign link_tx_data[2 * p +: 2] = tx_data;
            assign link_tx_frame[p] = tx_frame;
        end

        fowey_port #(
            .DATA_WIDTH (WIDTH),
            .LOCAL      (p == 6),
            .DEPTH      (PORT_FIFO_DEPTH)
        ) u_port (
            .link_clk     (link_clk),
            .link_rst_n   (link_rst_n),
            .rx_data      (rx_data),
            .rx_frame     (rx_frame),
            .tx_data      (tx_data),
            .tx_frame     (tx_frame),
            .core_clk     (core_clk),
            .core_rst_n   (core_rst_n),
            .router_reset (router_reset),
            .link_reset   (link_reset[p]),
            .port_up      (port_up[p]),
            .in_valid     (in_valid[p]),
            .in_word      (in_word[p]),
            .in_read      (in_read[p]),
            .out_full     (out_full[p]),
            .out_write    (out_write[p]),
            .out_word     (out_word[p]),
            .scan_en      (scan_en)
        );
    end

    // ARBITER AND HEADER CHECK
    fowey_input_arbiter u_arbiter (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
        .router_reset       (router_reset),
        .scan_en            (scan_en),
        .enable             (enable),
        .key_shift          (key_shift),
        .in_valid           (in_valid),
        .in_word            (in_word),
        .in_read            (in_read),
        .occupied           (header_occupied),
        .packet             (header_packet),
        .long_packet        (header_long),
        .port               (header_port),
        .bucket             (header_bucket),
        .bucket_count       (bucket_count),
        .request            (walk_request),
        .request_count      (walk_count),
        .accept             (walk_accept),
        .header_drop        (header_drop),
        .header_drop_reason (header_drop_reason),
        .packet_accepted    (packet_accepted)
    );

    // The register block stores row counts above 4 as 4.
    fowey_bucket_directory u_directory (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .bucket_write      (bucket_write),
        .bucket_clear      (bucket_clear),
        .bucket_index      (bucket_index),
        .bucket_write_data (bucket_write_data),
        .bucket_read_data  (bucket_read_data),
        .lookup_index      (header_bucket),
        .lookup_base       (bucket_base),
        .lookup_count      (bucket_count)
    );

    // WALK
    fowey_walk u_walk (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .router_reset     (router_reset),
        .scan_en          (scan_en),
        .request          (walk_request),
        .request_packet   (header_packet),
        .request_long     (header_long),
        .request_port     (header_port),
        .request_base     (bucket_base),
        .request_count    (walk_count),
        .accept           (walk_accept),
        .head_valid       (head_valid),
        .head_packet      (head_packet),
        .head_long        (head_long),
        .head_port        (head_port),
        .head_hit         (head_hit),
        .head_route       (head_route),
        .head_pop         (head_pop),
        .empty            (walk_empty),
        .first_row        (walk_first_row),
        .table_write      (table_write),
        .table_read       (table_read),
        .table_row        (table_row),
        .table_slot       (table_slot),
        .stage_key        (stage_key),
        .stage_mask       (stage_mask),
        .stage_route      (stage_route),
        .table_read_valid (table_read_valid),
        .table_read_key   (table_read_key),
        .table_read_mask  (table_read_mask),
        .table_read_route (table_read_route),
        .bist_enable      (bist_enable),
        .bist_select      (bist_select),
        .bist_write       (bist_write),
        .bist_read        (bist_read),
        .bist_address     (bist_address),
        .bist_data        (bist_data),
        .check            (check),
        .check_data       (check_data),
        .clear_fail       (clear_fail),
        .fail             (mbist_fail)
    );

    // OUTPUT CONTROL
    fowey_output_control u_output (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
        .router_reset       (router_reset),
        .scan_en            (scan_en),
        .wait1              (wait1),
        .wait2              (wait2),
        .head_valid         (head_valid),
        .head_packet        (head_packet),
        .head_long          (head_long),
        .head_port          (head_port),
        .head_hit           (head_hit),
        .head_route         (head_route),
        .head_pop           (head_pop),
        .busy               (output_busy),
        .out_full           (out_full),
        .out_write          (out_write),
        .out_word           (out_word),
        .output_drop        (output_drop),
        .output_drop_reason (output_drop_reason),
        .output_drop_copies (output_drop_copies),
        .output_drop_port   (output_drop_port),
        .output_drop_long   (output_drop_long),
        .output_drop_packet (output_drop_packet),
        .diverted_copies    (diverted_copies)
    );

    assign pipeline_idle = !header_occupied && walk_empty && !output_busy;

    // REGISTERS
    fowey_registers u_registers (
        .core_clk           (core_clk),
        .core_rst_n         (core_rst_n),
        .spi_request        (spi_request),
        .spi_write          (spi_write),
        .spi_address        (spi_address),
        .spi_write_data     (spi_write_data),
        .spi_acknowledge    (spi_acknowledge),
        .spi_read_data      (spi_read_data),
        .enable             (enable),
        .router_reset       (router_reset),
        .link_reset         (link_reset),
        .key_shift          (key_shift),
        .wait1              (wait1),
        .wait2              (wait2),
        .port_up            (port_up),
        .table_write        (table_write),
        .table_read         (table_read),
        .table_row          (table_row),
        .table_slot         (table_slot),
        .stage_key          (stage_key),
        .stage_mask         (stage_mask),
        .stage_route        (stage_route),
        .table_read_valid   (table_read_valid),
        .table_read_key     (table_read_key),
        .table_read_mask    (table_read_mask),
        .table_read_route   (table_read_route),
        .bucket_write       (bucket_write),
        .bucket_clear       (bucket_clear),
        .bucket_index       (bucket_index),
        .bucket_write_data  (bucket_write_data),
        .bucket_read_data   (bucket_read_data),
        .mbist_start        (mbist_start),
        .mbist_busy         (mbist_busy),
        .mbist_done         (mbist_done),
        .mbist_fail         (mbist_fail),
        .header_drop        (header_drop),
        .header_drop_reason (header_drop_reason),
        .header_drop_port   (header_port),
        .header_drop_long   (header_long),
        .header_drop_packet (header_packet),
        .output_drop        (output_drop),
        .output_drop_reason (output_drop_reason),
        .output_drop_copies (output_drop_copies),
        .output_drop_port   (output_drop_port),
        .output_drop_long   (output_drop_long),
        .output_drop_packet (output_drop_packet),
        .packet_accepted    (packet_accepted),
        .diverted_copies    (diverted_copies),
        .walk_first_row     (walk_first_row),
        .scan_en            (scan_en)
    );

    // SPI TARGET
    fowey_spi_target u_spi (
        .spi_sclk    (spi_sclk),
        .spi_rst_n   (spi_rst_n),
        .spi_cs_n    (spi_cs_n),
        .spi_mosi    (spi_mosi),
        .spi_miso    (spi_miso),
        .request     (spi_request),
        .write       (spi_write),
        .address     (spi_address),
        .write_data  (spi_write_data),
        .acknowledge (spi_acknowledge),
        .read_data   (spi_read_data),
        .test_mode   (test_mode),
        .scan_en     (scan_en)
    );

    // MBIST
    fowey_mbist u_mbist (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .start         (mbist_start),
        .pipeline_idle (pipeline_idle),
        .busy          (mbist_busy),
        .done          (mbist_done),
        .bist_enable   (bist_enable),
        .bist_select   (bist_select),
        .bist_write    (bist_write),
        .bist_read     (bist_read),
        .bist_address  (bist_address),
        .bist_data     (bist_data),
        .check         (check),
        .check_data    (check_data),
        .clear_fail    (clear_fail),
        .fail          (mbist_fail)
    );

endmodule
