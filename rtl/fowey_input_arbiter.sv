// Round-robin input arbiter and header check.
module fowey_input_arbiter (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             router_reset,
    input  logic             scan_en,
    input  logic             enable,
    input  logic [4:0]       key_shift,

    // INPUT FIFO HEADS
    input  logic [6:0]       in_valid,
    input  logic [6:0][74:0] in_word,         // {parity_error, length_error, long, packet}
    output logic [6:0]       in_read,

    // HEADER CHECK
    output logic             occupied,
    output logic [71:0]      packet,
    output logic             long_packet,
    output logic [2:0]       port,
    output logic [5:0]       bucket,          // bucket directory index of the key
    input  logic [2:0]       bucket_count,
    output logic             request,
    output logic [2:0]       request_count,
    input  logic             accept,

    // EVENTS
    output logic             header_drop,
    output logic [2:0]       header_drop_reason,
    output logic             packet_accepted
);

    // GRANT
    logic [6:0]  priority_mask;               // ports above the last grant
    logic [6:0]  masked_valid;
    logic [6:0]  candidates;
    logic [6:0]  grant;
    logic [6:0]  grant_below;
    logic        decide;
    logic [6:0]  granted;                     // grant of the cycle before, pops the FIFO
    logic        read;
    logic [74:0] read_word;
    logic [31:0] read_key;
    logic [2:0]  read_port;

    // HEADER
    logic        word_clk;
    logic [1:0]  read_mark;
    logic        length_error;
    logic        parity_error;
    logic        type_error;
    logic        flag_error;
    logic        mark_error;
    logic        read_error;
    logic [2:0]  read_reason;
    logic        header_error;

    assign masked_valid = in_valid & priority_mask;
    assign candidates = (masked_valid != 7'd0) ? masked_valid : in_valid;

    always_comb begin
        grant = 7'd0;
        for (int p = 6; p >= 0; p--) begin
            if (candidates[p]) begin
                grant = 7'd1 << p;
            end
        end
    end

    // The grant is registered and pops its FIFO in the next cycle, so no
    // path runs from one port's FIFO through the priority to another's. A
    // new grant waits until that read has reached the header stage.
    assign decide = enable && !occupied && (granted == 7'd0) && !router_reset && (in_valid != 7'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            granted <= 7'd0;
        end else if (router_reset || !decide) begin
            granted <= 7'd0;
        end else begin
            granted <= grant;
        end
    end

    // A FIFO that went down since the grant shows no head: the port ignores
    // the read and the header stage stays empty.
    assign in_read = granted;
    assign read = ((granted & in_valid) != 7'd0) && !router_reset;

    always_comb begin
        read_word = 75'd0;
        read_port = 3'd0;
        for (int p = 0; p < 7; p++) begin
            read_word = read_word | ({75{granted[p]}} & in_word[p]);
            read_port = read_port | ({3{granted[p]}} & 3'(p));
        end
    end

    always_comb begin
        for (int p = 0; p < 7; p++) begin
            grant_below[p] = 1'b0;
            for (int q = 0; q < p; q++) begin
                grant_below[p] = grant_below[p] || grant[q];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            priority_mask <= 7'd0;
        end else if (router_reset) begin
            priority_mask <= 7'd0;
        end else if (decide) begin
            priority_mask <= grant_below;
        end
    end

    // HEADER STAGE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            occupied <= 1'b0;
        end else if (router_reset) begin
            occupied <= 1'b0;
        end else if (occupied) begin
            occupied <= !(header_drop || accept);
        end else begin
            occupied <= read;
        end
    end

    fowey_clock_gate u_word_gate (
        .clk       (clk),
        .enable    (read),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
    );

    // HEADER CHECK
    // Checked on the word as it is read, so the drop leaves the stage from a
    // flop and the counters behind it get the whole cycle. The receiver has
    // already accumulated the packet parity.
    assign read_mark = read_word[5:4];
    assign length_error = read_word[73];
    assign parity_error = read_word[74];
    assign type_error = (read_word[7:6] != 2'b00);
    assign flag_error = (read_word[1] != read_word[72]);
    assign mark_error = (read_mark == 2'b11) || ((read_port == 3'd6) && (read_mark != 2'b00));
    assign read_error = length_error || parity_error || type_error || flag_error || mark_error;

    always_comb begin
        if (length_error || (!parity_error && !type_error && flag_error)) begin
            read_reason = 3'd1;
        end else if (parity_error) begin
            read_reason = 3'd0;
        end else if (type_error) begin
            read_reason = 3'd2;
        end else begin
            read_reason = 3'd3;
        end
    end

    // The bucket index is taken here, so the directory read in the next cycle
    // goes straight to the walk.
    assign read_key = read_word[39:8] >> key_shift;

    always_ff @(posedge word_clk) begin
        bucket <= read_key[5:0];
        long_packet <= read_word[72];
        packet <= read_word[71:0];
        port <= read_port;
        header_error <= read_error;
        header_drop_reason <= read_reason;
    end

    assign header_drop = occupied && header_error;

    // Mark 01 takes its second detour leg without a lookup.
    assign request = occupied && !header_error;
    assign request_count = (packet[5:4] == 2'b01) ? 3'd0 : bucket_count;
    assign packet_accepted = accept;

endmodule
