// One router port: receiver, transmitter and their two asynchronous FIFOs.
module fowey_port #(
    parameter int DATA_WIDTH = 2,        // 2 on a link, 8 on the local port
    parameter bit LOCAL = 1'b0,
    parameter int DEPTH = 4
) (
    // LINK DOMAIN
    input  logic                  link_clk,
    input  logic                  link_rst_n,      // rst_n, released by the link domain synchronizer
    input  logic [DATA_WIDTH-1:0] rx_data,
    input  logic                  rx_frame,
    output logic [DATA_WIDTH-1:0] tx_data,
    output logic                  tx_frame,

    // CORE DOMAIN
    input  logic                  core_clk,
    input  logic                  core_rst_n,      // rst_n, released by the core domain synchronizer
    input  logic                  router_reset,    // CTRL.router_reset
    input  logic                  link_reset,      // CTRL.link_reset of this port
    output logic                  port_up,         // handshake done and both FIFOs out of reset

    // input FIFO head: {parity_error, length_error, long, packet}
    output logic                  in_valid,
    output logic [74:0]           in_word,
    input  logic                  in_read,

    // output FIFO tail: {core_mask, long, packet}; core_mask is used on the local port only
    output logic                  out_full,
    input  logic                  out_write,
    input  logic [88:0]           out_word,

    // TEST
    input  logic                  scan_en
);

    localparam int OUT_WIDTH = LOCAL ? 89 : 73;
    localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

    // LINK DOMAIN RESET
    // The soft reset of the link side waits until the transmitter has sent a
    // token, so the partner cuts its packet short instead of ending it with
    // the idle beats of a port in reset and a length error.
    logic link_reset_request;
    logic link_soft_reset;
    logic tx_halted;

    fowey_sync u_link_reset_sync (
        .clk   (link_clk),
        .rst_n (link_rst_n),
        .d     (link_reset),
        .q     (link_reset_request)
    );

    assign link_soft_reset = link_reset_request && tx_halted;

    // CORE DOMAIN RESET
    logic core_soft_reset;

    assign core_soft_reset = router_reset || link_reset;

    // INPUT FIFO
    logic                   in_write;
    logic [74:0]            in_write_word;
    logic [COUNT_WIDTH-1:0] in_free;
    logic                   in_write_running;
    logic                   in_read_running;

    fowey_async_fifo #(
        .WIDTH (75),
        .DEPTH (DEPTH)
    ) u_in_fifo (
        .write_clk     (link_clk),
        .write_rst_n   (link_rst_n),
        .write_reset   (link_soft_reset),
        .write         (in_write),
        .write_data    (in_write_word),
        .write_running (in_write_running),
        .write_free    (in_free),
        .read_clk      (core_clk),
        .read_rst_n    (core_rst_n),
        .read_reset    (core_soft_reset),
        .read          (in_read && in_valid),
        .read_running  (in_read_running),
        .read_valid    (in_valid),
        .read_data     (in_word),
        .scan_en       (scan_en)
    );

    // OUTPUT FIFO
    logic                   out_write_running;
    logic [COUNT_WIDTH-1:0] out_free;
    logic                   out_read_running;
    logic                   out_valid;
    logic                   out_read;
    logic [OUT_WIDTH-1:0]   out_head;

    fowey_async_fifo #(
        .WIDTH (OUT_WIDTH),
        .DEPTH (DEPTH)
    ) u_out_fifo (
        .write_clk     (core_clk),
        .write_rst_n   (core_rst_n),
        .write_reset   (core_soft_reset),
        .write         (out_write),
        .write_data    (out_word[OUT_WIDTH-1:0]),
        .write_running (out_write_running),
        .write_free    (out_free),
        .read_clk      (link_clk),
        .read_rst_n    (link_rst_n),
        .read_reset    (link_soft_reset),
        .read          (out_read),
        .read_running  (out_read_running),
        .read_valid    (out_valid),
        .read_data     (out_head),
        .scan_en       (scan_en)
    );

    // RECEIVER AND TRANSMITTER
    logic                   down;
    logic                   running;
    logic                   token;
    logic                   acknowledge;
    logic [2:0]             credits;
    logic [COUNT_WIDTH-1:0] grants;

    assign down = !in_write_running || !out_read_running;

    fowey_port_rx #(
        .DATA_WIDTH (DATA_WIDTH),
        .LOCAL      (LOCAL),
        .DEPTH      (DEPTH)
    ) u_rx (
        .clk         (link_clk),
        .rst_n       (link_rst_n),
        .soft_reset  (link_soft_reset),
        .rx_data     (rx_data),
        .rx_frame    (rx_frame),
        .running     (running && !down),
        .fifo_free   (in_free),
        .fifo_write  (in_write),
        .fifo_word   (in_write_word),
        .token       (token),
        .acknowledge (acknowledge),
        .credits     (credits),
        .grants      (grants)
    );

    fowey_port_tx #(
        .DATA_WIDTH (DATA_WIDTH),
        .LOCAL      (LOCAL),
        .DEPTH      (DEPTH)
    ) u_tx (
        .clk         (link_clk),
        .rst_n       (link_rst_n),
        .soft_reset  (link_soft_reset),
        .down        (down),
        .token       (token),
        .acknowledge (acknowledge),
        .credits     (credits),
        .grants      (grants),
        .fifo_valid  (out_valid),
        .fifo_word   (out_head),
        .fifo_read   (out_read),
        .running     (running),
        .halted      (tx_halted),
        .tx_data     (tx_data),
        .tx_frame    (tx_frame)
    );

    // PORT STATUS
    logic running_synced;

    fowey_sync u_running_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (running),
        .q     (running_synced)
    );

    assign port_up = running_synced && in_read_running && out_write_running;
    assign out_full = !port_up || out_free == '0;

endmodule
