// Output control: routing rules, blocked timers and output FIFO writes.
module fowey_output_control (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             router_reset,
    input  logic             scan_en,
    input  logic [15:0]      wait1,
    input  logic [15:0]      wait2,

    // PACKET IN
    input  logic             head_valid,
    input  logic [71:0]      head_packet,
    input  logic             head_long,
    input  logic [2:0]       head_port,
    input  logic             head_hit,
    input  logic [23:0]      head_route,
    output logic             head_pop,
    output logic             busy,

    // OUTPUT FIFO TAILS
    input  logic [6:0]       out_full,
    output logic [6:0]       out_write,
    output logic [6:0][88:0] out_word,       // {core_mask, long, packet}

    // EVENTS
    output logic             output_drop,
    output logic [2:0]       output_drop_reason,
    output logic [2:0]       output_drop_copies,
    output logic [2:0]       output_drop_port,
    output logic             output_drop_long,
    output logic [71:0]      output_drop_packet,
    output logic [2:0]       diverted_copies
);

    // ROUTING
    logic [1:0]  head_mark;
    logic [2:0]  next_link;
    logic [2:0]  route_port;
    logic [2:0]  opposite_link;
    logic        route_parity_error;
    logic        no_destination;
    logic [6:0]  load_pending;
    logic        load_drop;
    logic [1:0]  load_drop_reason;

    // HELD PACKET
    logic        packet_clk;
    logic [71:0] packet;
    logic        long_packet;
    logic [2:0]  port;
    logic [15:0] core_mask;
    logic [6:0]  pending;                     // normal copies
    logic [5:0]  diverted;                    // diverted copies, by the link they leave on
    logic        packet_drop;
    logic [1:0]  packet_drop_reason;
    logic [1:0]  mark;
    logic [7:0]  normal_header;
    logic [7:0]  divert_header;

    // TIMERS
    logic [6:0][16:0] timer;
    logic [16:0]      total_less_one;
    logic [6:0]       past_wait1;             // timer at or past wait1 in this cycle
    logic [6:0]       past_total;             // timer at or past wait1 + wait2 in this cycle

    // COPIES
    logic [6:0]  divertible;                  // copies that leave marked 00 on a link
    logic [6:0]  normal_write;
    logic [6:0]  normal_drop;
    logic [5:0]  divert_move;
    logic [5:0]  divert_write;
    logic [5:0]  divert_drop;
    logic [6:0]  copy_drop;
    logic [2:0]  drop_count;
    logic [2:0]  divert_count;
    logic [2:0]  timeout_copies;

    // ROUTING
    assign head_mark = head_packet[5:4];
    assign next_link = (head_port == 3'd5) ? 3'd0 : head_port + 3'd1;
    assign route_port = (head_mark == 2'b10) ? next_link : head_port;
    assign opposite_link = (route_port >= 3'd3) ? route_port - 3'd3 : route_port + 3'd3;
    assign route_parity_error = ^head_route;
    assign no_destination = (head_route[21:0] == 22'd0);

    always_comb begin
        load_pending = 7'd0;
        load_drop = 1'b0;
        load_drop_reason = 2'd0;
        if (head_mark == 2'b01) begin
            load_pending[next_link] = 1'b1;
        end else if (!head_hit) begin
            if (head_port == 3'd6) begin
                load_drop = 1'b1;
            end else begin
                load_pending[opposite_link] = 1'b1;
            end
        end else if (route_parity_error) begin
            load_drop = 1'b1;
            load_drop_reason = 2'd1;
        end else if (no_destination) begin
            load_drop = 1'b1;
            load_drop_reason = 2'd2;
        end else begin
            load_pending = {head_route[21:6] != 16'd0, head_route[5:0]};
        end
    end

    // A new packet is taken only once every copy of the last one is gone.
    assign busy = (pending != 7'd0) || (diverted != 6'd0);
    assign head_pop = head_valid && !busy;

    // HELD PACKET
    fowey_clock_gate u_packet_gate (
        .clk       (clk),
        .enable    (head_pop),
        .scan_en   (scan_en),
        .gated_clk (packet_clk)
    );

    always_ff @(posedge packet_clk) begin
        packet <= head_packet;
        long_packet <= head_long;
        port <= head_port;
        core_mask <= head_route[21:6];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 7'd0;
            diverted <= 6'd0;
            packet_drop <= 1'b0;
            packet_drop_reason <= 2'd0;
        end else if (router_reset) begin
            pending <= 7'd0;
            diverted <= 6'd0;
            packet_drop <= 1'b0;
        end else begin
            if (head_pop) begin
                pending <= load_pending;
            end else begin
                pending <= pending & ~(normal_write | normal_drop | {1'b0, divert_move});
            end
            diverted <= (diverted & ~(divert_write | divert_drop)) | {divert_move[4:0], divert_move[5]};
            packet_drop <= head_pop && load_drop;
            packet_drop_reason <= load_drop_reason;
        end
    end

    // OUTPUT HEADERS
    // Normal copies of a packet marked 01 leave marked 10, of one marked 10
    // leave marked 00; the parity bit follows every change of the mark.
    assign mark = packet[5:4];
    assign normal_header = {packet[7:6], (mark == 2'b01) ? 2'b10 : 2'b00, packet[3:1], packet[0] ^ (mark == 2'b10)};
    assign divert_header = {packet[7:6], 2'b01, packet[3:1], packet[0] ^ (mark == 2'b00)};

    // TIMERS
    // The limit flags are set a cycle ahead from the timer, so the drop and
    // divert decisions start from flops.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            total_less_one <= 17'd0;
        end else begin
            total_less_one <= 17'(wait1) + 17'(wait2) - 17'd1;
        end
    end

    for (genvar o = 0; o < 7; o++) begin : output_timer
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                timer[o] <= 17'd0;
                past_wait1[o] <= 1'b0;
                past_total[o] <= 1'b0;
            end else if (router_reset || !out_full[o]) begin
                timer[o] <= 17'd0;
                past_wait1[o] <= 1'b0;
                past_total[o] <= 1'b0;
            end else begin
                if (timer[o] != 17'h1FFFF) begin
                    timer[o] <= timer[o] + 17'd1;
                end
                past_wait1[o] <= (timer[o] >= 17'(wait1 - 16'd1));
                past_total[o] <= (timer[o] >= total_less_one);
            end
        end
    end

    // COPIES
    // A copy marked 00 for a link diverts whenever its output's timer is at
    // or past wait1, and only the next link's timer can drop it; copies for
    // the local port and copies already marked drop at wait1 + wait2. The
    // diverted copy is written in a later cycle, and only once no normal copy
    // waits for its link.
    assign divertible = {1'b0, {6{mark != 2'b01}}};
    assign normal_write = pending & ~out_full;
    assign normal_drop = pending & out_full & past_total & ~divertible;
    assign divert_move = pending[5:0] & out_full[5:0] & past_wait1[5:0] & divertible[5:0];
    assign divert_write = diverted & ~pending[5:0] & ~out_full[5:0];
    assign divert_drop = diverted & out_full[5:0] & past_total[5:0];
    assign copy_drop = normal_drop | {1'b0, divert_drop};

    assign out_write = normal_write | {1'b0, divert_write};

    for (genvar o = 0; o < 7; o++) begin : output_word
        if (o < 6) begin : link
            assign out_word[o] = {core_mask, long_packet, packet[71:8], pending[o] ? normal_header : divert_header};
        end else begin : local_port
            assign out_word[o] = {core_mask, long_packet, packet[71:8], normal_header};
        end
    end

    // EVENTS
    // Copy counts are registered, so the counters behind them start from a
    // flop. The held packet is still in place in the cycle after the last
    // copy goes, because a new one loads only from that cycle.
    always_comb begin
        drop_count = 3'd0;
        divert_count = 3'd0;
        for (int o = 0; o < 7; o++) begin
            drop_count = drop_count + 3'(copy_drop[o]);
        end
        for (int o = 0; o < 6; o++) begin
            divert_count = divert_count + 3'(divert_write[o]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            timeout_copies <= 3'd0;
            diverted_copies <= 3'd0;
        end else if (router_reset) begin
            timeout_copies <= 3'd0;
            diverted_copies <= 3'd0;
        end else begin
            timeout_copies <= drop_count;
            diverted_copies <= divert_count;
        end
    end

    assign output_drop = packet_drop || (timeout_copies != 3'd0);
    assign output_drop_reason = packet_drop ? 3'd4 + 3'(packet_drop_reason) : 3'd7;
    assign output_drop_copies = packet_drop ? 3'd1 : timeout_copies;
    assign output_drop_port = port;
    assign output_drop_long = long_packet;
    assign output_drop_packet = packet;

endmodule
