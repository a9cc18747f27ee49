// Port transmitter: serializer, credit insertion and the link reset handshake.
module fowey_port_tx #(
    parameter int DATA_WIDTH = 2,        // 2 on a link, 8 on the local port
    parameter bit LOCAL = 1'b0,
    parameter int DEPTH = 4,
    localparam int WORD_WIDTH = LOCAL ? 89 : 73,
    localparam int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   soft_reset,
    input  logic                   down,           // a FIFO of the port is in reset

    // from the receiver
    input  logic                   token,
    input  logic                   acknowledge,
    input  logic [2:0]             credits,
    input  logic [COUNT_WIDTH-1:0] grants,

    // output FIFO head: {core_mask, long, packet} on the local port, {long, packet} on a link
    input  logic                   fifo_valid,
    input  logic [WORD_WIDTH-1:0]  fifo_word,
    output logic                   fifo_read,

    output logic                   running,        // handshake done
    output logic                   halted,         // down, token sent
    output logic [DATA_WIDTH-1:0]  tx_data,
    output logic                   tx_frame
);

    localparam int SHORT_BEATS = LOCAL ? 7 : 20;
    localparam int LONG_BEATS = LOCAL ? 11 : 36;
    localparam int BEAT_WIDTH = $clog2(LONG_BEATS);

    localparam logic [DATA_WIDTH-1:0] CODE_NONE = DATA_WIDTH'(2'b00);
    localparam logic [DATA_WIDTH-1:0] CODE_TOKEN = DATA_WIDTH'(2'b10);
    localparam logic [DATA_WIDTH-1:0] CODE_ACK = DATA_WIDTH'(2'b11);

    // BEAT ORDER
    // The local port carries the core mask right after the header byte.
    logic [LONG_BEATS*DATA_WIDTH-1:0] stream;

    if (LOCAL) begin : g_local_stream
        assign stream = {fifo_word[71:8], fifo_word[88:73], fifo_word[7:0]};
    end else begin : g_link_stream
        assign stream = fifo_word[71:0];
    end

    // CREDIT BEAT
    logic [COUNT_WIDTH-1:0] owed;
    logic [COUNT_WIDTH-1:0] credits_sent;
    logic [DATA_WIDTH-1:0]  credit_code;

    if (LOCAL) begin : g_credit_count
        // up to four credits, count less one in bits 3:2
        logic [1:0] count_less_one;

        if (DEPTH > 4) begin : g_clamp
            assign credits_sent = (owed > COUNT_WIDTH'(4)) ? COUNT_WIDTH'(4) : owed;
        end else begin : g_all
            assign credits_sent = owed;
        end

        assign count_less_one = 2'(credits_sent - 1'b1);
        assign credit_code = DATA_WIDTH'({count_less_one, 2'b01});
    end else begin : g_credit_single
        assign credits_sent = COUNT_WIDTH'(1);
        assign credit_code = DATA_WIDTH'(2'b01);
    end

    // NEXT BEAT
    // A down end sends at least MIN_DOWN_TOKENS tokens, so the partner's
    // acknowledge of that run arrives while the end is still down and is
    // never taken for the acknowledge of the run it sends when waiting.
    localparam int MIN_DOWN_TOKENS = 8;
    localparam int DOWN_TOKENS_WIDTH = $clog2(MIN_DOWN_TOKENS + 1);

    logic                         waiting;
    logic                         running_next;
    logic                         waiting_next;
    logic [DOWN_TOKENS_WIDTH-1:0] down_tokens;
    logic [DOWN_TOKENS_WIDTH-1:0] down_tokens_next;
    logic [BEAT_WIDTH-1:0]        beat;
    logic [BEAT_WIDTH-1:0]        beat_next;
    logic [BEAT_WIDTH-1:0]        last_beat;
    logic [COUNT_WIDTH-1:0]       credits_held;
    logic [COUNT_WIDTH-1:0]       credits_held_next;
    logic [COUNT_WIDTH-1:0]       owed_next;
    logic [DATA_WIDTH-1:0]        data_next;
    logic                         frame_next;

    assign last_beat = fifo_word[72] ? BEAT_WIDTH'(LONG_BEATS - 1) : BEAT_WIDTH'(SHORT_BEATS - 1);

    always_comb begin
        running_next = running;
        waiting_next = waiting;
        down_tokens_next = down_tokens;
        beat_next = beat;
        credits_held_next = credits_held;
        owed_next = owed;
        data_next = CODE_NONE;
        frame_next = 1'b0;
        fifo_read = 1'b0;

        if (down) begin
            running_next = 1'b0;
            waiting_next = 1'b0;
            beat_next = '0;
            credits_held_next = '0;
            owed_next = '0;
            data_next = CODE_TOKEN;
            if (down_tokens != DOWN_TOKENS_WIDTH'(MIN_DOWN_TOKENS)) begin
                down_tokens_next = down_tokens + 1'b1;
            end
        end else if (!running && !waiting) begin
            // leaving down: one beat of none ends the run of tokens
            if (down_tokens != DOWN_TOKENS_WIDTH'(MIN_DOWN_TOKENS)) begin
                down_tokens_next = down_tokens + 1'b1;
                data_next = CODE_TOKEN;
            end else begin
                down_tokens_next = '0;
                waiting_next = 1'b1;
            end
        end else if (!running) begin
            if (token) begin
                running_next = 1'b1;
                waiting_next = 1'b0;
                data_next = CODE_ACK;
            end else if (acknowledge) begin
                running_next = 1'b1;
                waiting_next = 1'b0;
            end else begin
                data_next = CODE_TOKEN;
            end
        end else if (token) begin
            // partner restarted: cut the packet short, it stays at the head
            beat_next = '0;
            credits_held_next = '0;
            owed_next = '0;
            data_next = CODE_ACK;
        end else begin
            credits_held_next = credits_held + COUNT_WIDTH'(credits);
            owed_next = owed + grants;
            if (beat != '0) begin
                frame_next = 1'b1;
                data_next = stream[beat*DATA_WIDTH+:DATA_WIDTH];
                if (beat == last_beat) begin
                    beat_next = '0;
                    fifo_read = 1'b1;
                end else begin
                    beat_next = beat + 1'b1;
                end
            end else if (owed != '0) begin
                owed_next = owed + grants - credits_sent;
                data_next = credit_code;
            end else if (credits_held != '0 && fifo_valid && !tx_frame) begin
                credits_held_next = credits_held + COUNT_WIDTH'(credits) - 1'b1;
                beat_next = BEAT_WIDTH'(1);
                frame_next = 1'b1;
                data_next = stream[DATA_WIDTH-1:0];
            end
        end
    end

    // OUTPUT AND STATE REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            waiting <= 1'b0;
            down_tokens <= '0;
            beat <= '0;
            credits_held <= '0;
            owed <= '0;
            tx_data <= '0;
            tx_frame <= 1'b0;
        end else if (soft_reset) begin
            running <= 1'b0;
            waiting <= 1'b0;
            down_tokens <= '0;
            beat <= '0;
            credits_held <= '0;
            owed <= '0;
            tx_data <= '0;
            tx_frame <= 1'b0;
        end else begin
            running <= running_next;
            waiting <= waiting_next;
            down_tokens <= down_tokens_next;
            beat <= beat_next;
            credits_held <= credits_held_next;
            owed <= owed_next;
            tx_data <= data_next;
            tx_frame <= frame_next;
        end
    end

    assign halted = !running && !waiting;

endmodule
