// Port 5 with the core reset synchronizer and the input arbiter, wired as in the router core.
module port_arbiter_slice (
    input  logic             core_clk,
    input  logic             link_clk,
    input  logic             rst_n,
    input  logic             link_rst_n,
    input  logic             test_mode,
    input  logic             scan_en,

    // LINK PINS
    input  logic [1:0]       rx_data,
    input  logic             rx_frame,
    output logic [1:0]       tx_data,
    output logic             tx_frame,

    // CONTROL
    input  logic             router_reset,
    input  logic             link_reset,
    input  logic             enable,
    input  logic [4:0]       key_shift,
    output logic             port_up,

    // OTHER PORTS, bit 5 unused
    input  logic [6:0]       other_valid,
    input  logic [6:0][74:0] other_word,
    output logic [6:0]       in_read,

    // OUTPUT FIFO TAIL
    output logic             out_full,
    input  logic             out_write,
    input  logic [88:0]      out_word,

    // HEADER CHECK
    output logic             occupied,
    output logic [71:0]      packet,
    output logic             long_packet,
    output logic [2:0]       port,
    output logic [5:0]       bucket,
    input  logic [2:0]       bucket_count,
    output logic             request,
    output logic [2:0]       request_count,
    input  logic             accept,
    output logic             header_drop,
    output logic [2:0]       header_drop_reason,
    output logic             packet_accepted
);

    logic             core_rst_n;
    logic             port_valid;
    logic [74:0]      port_word;
    logic [6:0]       in_valid;
    logic [6:0][74:0] in_word;

    fowey_reset_sync u_core_reset (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_n_sync (core_rst_n)
    );

    fowey_port #(
        .DATA_WIDTH (2),
        .LOCAL      (1'b0),
        .DEPTH      (4)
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
        .link_reset   (link_reset),
        .port_up      (port_up),
        .in_valid     (port_valid),
        .in_word      (port_word),
        .in_read      (in_read[5]),
        .out_full     (out_full),
        .out_write    (out_write),
        .out_word     (out_word),
        .scan_en      (scan_en)
    );

    always_comb begin
        in_valid = other_valid;
        in_word = other_word;
        in_valid[5] = port_valid;
        in_word[5] = port_word;
    end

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
        .occupied           (occupied),
        .packet             (packet),
        .long_packet        (long_packet),
        .port               (port),
        .bucket             (bucket),
        .bucket_count       (bucket_count),
        .request            (request),
        .request_count      (request_count),
        .accept             (accept),
        .header_drop        (header_drop),
        .header_drop_reason (header_drop_reason),
        .packet_accepted    (packet_accepted)
    );

endmodule
