// Port receiver: deserializer, frame length check, idle beat decode and credit grants.
module fowey_port_rx #(
    parameter int DATA_WIDTH = 2,        // 2 on a link, 8 on the local port
    parameter bit LOCAL = 1'b0,
    parameter int DEPTH = 4,
    localparam int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   soft_reset,
    input  logic [DATA_WIDTH-1:0]  rx_data,
    input  logic                   rx_frame,
    input  logic                   running,        // handshake done and both FIFOs running

    // input FIFO write side
    input  logic [COUNT_WIDTH-1:0] fifo_free,
    output logic                   fifo_write,
    output logic [74:0]            fifo_word,      // {parity_error, length_error, long, packet}

    // to the transmitter
    output logic                   token,          // first token of a run
    output logic                   acknowledge,
    output logic [2:0]             credits,        // credits carried by this beat
    output logic [COUNT_WIDTH-1:0] grants          // entries granted in this cycle
);

    localparam int SHORT_BEATS = LOCAL ? 5 : 20;
    localparam int LONG_BEATS = LOCAL ? 9 : 36;
    localparam int BEAT_WIDTH = $clog2(LONG_BEATS + 2);
    localparam logic [BEAT_WIDTH-1:0] TOO_LONG = BEAT_WIDTH'(LONG_BEATS + 1);

    localparam logic [1:0] CODE_CREDIT = 2'b01;
    localparam logic [1:0] CODE_TOKEN = 2'b10;
    localparam logic [1:0] CODE_ACK = 2'b11;

    // PAD SAMPLING
    logic [DATA_WIDTH-1:0] beat_data;
    logic                  beat_frame;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_data <= '0;
            beat_frame <= 1'b0;
        end else begin
            beat_data <= rx_data;
            beat_frame <= rx_frame;
        end
    end

    // IDLE BEAT DECODE
    logic token_beat;
    logic previous_token;
    logic credit_beat;

    assign token_beat = !beat_frame && beat_data[1:0] == CODE_TOKEN;
    assign token = token_beat && !previous_token;
    assign acknowledge = !beat_frame && beat_data[1:0] == CODE_ACK;
    assign credit_beat = !beat_frame && beat_data[1:0] == CODE_CREDIT;

    // Runs of tokens are tracked while the port is down too, so a run that
    // began before the port came up is not taken as a new one.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_token <= 1'b0;
        end else if (soft_reset) begin
            previous_token <= 1'b0;
        end else begin
            previous_token <= token_beat;
        end
    end

    if (LOCAL) begin : g_credit_count
        assign credits = credit_beat ? {1'b0, beat_data[3:2]} + 3'd1 : 3'd0;
    end else begin : g_credit_single
        assign credits = {2'b00, credit_beat};
    end

    // DESERIALIZER
    logic [BEAT_WIDTH-1:0]              beat_count;
    logic [LONG_BEATS*DATA_WIDTH-1:0]   packet;
    logic                               receiving;
    logic                               first_beat;

    assign receiving = beat_count != '0;
    assign first_beat = running && beat_frame && !receiving;

    // Beats past the longest packet are counted once more, for the length
    // check, and otherwise ignored.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_count <= '0;
        end else if (soft_reset || !running || !beat_frame) begin
            beat_count <= '0;
        end else if (beat_count != TOO_LONG) begin
            beat_count <= beat_count + 1'b1;
        end
    end

    // Cleared between frames, so bits of a short frame that never arrived read as 0.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packet <= '0;
        end else if (soft_reset || !running || !beat_frame) begin
            packet <= '0;
        end else begin
            for (int beat = 0; beat < LONG_BEATS; beat++) begin
                if (beat_count == BEAT_WIDTH'(beat)) begin
                    packet[beat*DATA_WIDTH+:DATA_WIDTH] <= beat_data;
                end
            end
        end
    end

    // PARITY
    // Accumulated beat by beat, so the core's header check needs no 72-bit tree.
    logic parity;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parity <= 1'b0;
        end else if (soft_reset || !running || !beat_frame) begin
            parity <= 1'b0;
        end else if (beat_count < BEAT_WIDTH'(LONG_BEATS)) begin
            parity <= parity ^ (^beat_data);
        end
    end

    // FIFO WRITE
    // A frame ends at its first idle beat, unless that beat is a token,
    // which drops the frame.
    logic length_error;
    logic long_packet;

    assign length_error = beat_count != BEAT_WIDTH'(SHORT_BEATS) && beat_count != BEAT_WIDTH'(LONG_BEATS);
    assign long_packet = beat_count > BEAT_WIDTH'(SHORT_BEATS);
    assign fifo_write = running && !beat_frame && receiving && !token;
    assign fifo_word = {!parity, length_error, long_packet, packet};

    // CREDIT GRANTS
    // Every free entry that is neither granted nor taken by the frame
    // arriving now is granted.
    logic [COUNT_WIDTH-1:0] granted;
    logic [COUNT_WIDTH:0]   reserved;

    assign reserved = {1'b0, granted} + (COUNT_WIDTH + 1)'(receiving);
    assign grants = (running && !token && {1'b0, fifo_free} > reserved) ? fifo_free - reserved[COUNT_WIDTH-1:0] : '0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            granted <= '0;
        end else if (soft_reset || !running || token) begin
            granted <= '0;
        end else begin
            granted <= granted + grants - COUNT_WIDTH'(first_beat);
        end
    end

endmodule
