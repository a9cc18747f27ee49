// Asynchronous FIFO with Gray-coded pointers and a reset handshake between its two sides.
module fowey_async_fifo #(
    parameter int WIDTH = 74,
    parameter int DEPTH = 4,
    localparam int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
    // WRITE SIDE
    input  logic                   write_clk,
    input  logic                   write_rst_n,
    input  logic                   write_reset,      // soft reset of the write side
    input  logic                   write,
    input  logic [WIDTH-1:0]       write_data,
    output logic                   write_running,
    output logic [COUNT_WIDTH-1:0] write_free,       // 0 while not running

    // READ SIDE
    input  logic                   read_clk,
    input  logic                   read_rst_n,
    input  logic                   read_reset,       // soft reset of the read side
    input  logic                   read,
    output logic                   read_running,
    output logic                   read_valid,
    output logic [WIDTH-1:0]       read_data,

    // TEST
    input  logic                   scan_en
);

    // POINTER CODING
    // A pointer counts 0 to 2*DEPTH-1 as {wrap, index} and crosses as the
    // reflected Gray code of count + OFFSET. The codes used are the middle
    // 2*DEPTH of the full code, whose first and last differ only in the top
    // bit, so the wrap is a single-bit change for any depth.
    localparam int SPAN = 2 * DEPTH;
    localparam int POINTER_WIDTH = $clog2(SPAN);
    localparam int INDEX_WIDTH = $clog2(DEPTH);
    localparam int OFFSET = ((1 << POINTER_WIDTH) - SPAN) / 2;
    localparam logic [POINTER_WIDTH-1:0] GRAY_ZERO = POINTER_WIDTH'(OFFSET ^ (OFFSET >> 1));

    // SIDE STATES
    // Each step changes one bit, so a side's state crosses as a Gray pair.
    localparam logic [1:0] RUN = 2'b00;
    localparam logic [1:0] STOP = 2'b01;     // stopped, pointer kept
    localparam logic [1:0] CLEAR = 2'b11;    // stopped, pointer cleared
    localparam logic [1:0] READY = 2'b10;    // cleared and released

    function automatic logic [POINTER_WIDTH-1:0] count_of(input logic wrap, input logic [INDEX_WIDTH-1:0] index);
        return wrap ? POINTER_WIDTH'(DEPTH) + POINTER_WIDTH'(index) : POINTER_WIDTH'(index);
    endfunction

    function automatic logic [POINTER_WIDTH-1:0] gray_of(input logic [POINTER_WIDTH-1:0] count);
        logic [POINTER_WIDTH-1:0] code;
        code = count + POINTER_WIDTH'(OFFSET);
        return code ^ (code >> 1);
    endfunction

    function automatic logic [POINTER_WIDTH-1:0] count_of_gray(input logic [POINTER_WIDTH-1:0] gray);
        logic [POINTER_WIDTH-1:0] code;
        code[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
        for (int bit_index = POINTER_WIDTH - 2; bit_index >= 0; bit_index--) begin
            code[bit_index] = code[bit_index+1] ^ gray[bit_index];
        end
        return code - POINTER_WIDTH'(OFFSET);
    endfunction

    // entries between two counts, modulo SPAN
    function automatic logic [COUNT_WIDTH-1:0] used_of(input logic [POINTER_WIDTH-1:0] write_count,
                                                       input logic [POINTER_WIDTH-1:0] read_count);
        logic [POINTER_WIDTH:0] difference;
        difference = {1'b0, write_count} - {1'b0, read_count};
        if (write_count < read_count) begin
            difference = difference + (POINTER_WIDTH + 1)'(SPAN);
        end
        return difference[COUNT_WIDTH-1:0];
    endfunction

    // A side stops on its own request or when the other side stops, clears
    // its pointer only once the other side has stopped too, and runs again
    // only after both sides have cleared. A side seen as READY may already be
    // running, so it never counts as stopped.
    function automatic logic [1:0] state_after(input logic [1:0] state, input logic request,
                                               input logic [1:0] partner);
        logic [1:0] next;
        next = state;
        case (state)
            RUN: begin
                if (request || partner[0]) begin
                    next = STOP;
                end
            end
            STOP: begin
                if (partner[0]) begin
                    next = CLEAR;
                end
            end
            CLEAR: begin
                if (!request && partner[1]) begin
                    next = READY;
                end
            end
            default: begin
                if (request || partner == STOP) begin
                    next = CLEAR;
                end else if (!partner[0]) begin
                    next = RUN;
                end
            end
        endcase
        return next;
    endfunction

    // STORAGE
    logic [INDEX_WIDTH-1:0] write_index;
    logic [INDEX_WIDTH-1:0] read_index;
    logic [WIDTH-1:0]       entries [DEPTH];

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic             entry_clk;
        logic [WIDTH-1:0] word;

        fowey_clock_gate u_gate (
            .clk       (write_clk),
            .enable    (write && write_index == INDEX_WIDTH'(entry)),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            word <= write_data;
        end

        assign entries[entry] = word;
    end

    assign read_data = entries[read_index];

    // WRITE SIDE
    logic [1:0]               write_state;
    logic [1:0]               write_state_next;
    logic [1:0]               write_partner;
    logic [1:0]               read_state;
    logic                     write_wrap;
    logic                     write_wrap_next;
    logic [INDEX_WIDTH-1:0]   write_index_next;
    logic [POINTER_WIDTH-1:0] write_gray;
    logic [POINTER_WIDTH-1:0] write_count_next;
    logic [POINTER_WIDTH-1:0] read_gray;
    logic [POINTER_WIDTH-1:0] read_gray_synced;
    logic [POINTER_WIDTH-1:0] read_count_synced;

    fowey_sync #(
        .WIDTH       (2),
        .RESET_VALUE (CLEAR)
    ) u_write_partner_sync (
        .clk   (write_clk),
        .rst_n (write_rst_n),
        .d     (read_state),
        .q     (write_partner)
    );

    fowey_sync #(
        .WIDTH       (POINTER_WIDTH),
        .RESET_VALUE (GRAY_ZERO)
    ) u_read_pointer_sync (
        .clk   (write_clk),
        .rst_n (write_rst_n),
        .d     (read_gray),
        .q     (read_gray_synced)
    );

    assign write_state_next = state_after(write_state, write_reset, write_partner);
    assign read_count_synced = count_of_gray(read_gray_synced);

    always_comb begin
        write_wrap_next = write_wrap;
        write_index_next = write_index;
        if (write_state_next == CLEAR) begin
            write_wrap_next = 1'b0;
            write_index_next = '0;
        end else if (write) begin
            write_wrap_next = write_wrap ^ (write_index == INDEX_WIDTH'(DEPTH - 1));
            write_index_next = (write_index == INDEX_WIDTH'(DEPTH - 1)) ? '0 : write_index + 1'b1;
        end
    end

    assign write_count_next = count_of(write_wrap_next, write_index_next);

    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_state <= CLEAR;
            write_wrap <= 1'b0;
            write_index <= '0;
            write_gray <= GRAY_ZERO;
            write_free <= '0;
        end else begin
            write_state <= write_state_next;
            write_wrap <= write_wrap_next;
            write_index <= write_index_next;
            write_gray <= gray_of(write_count_next);
            write_free <= (write_state_next == RUN) ? COUNT_WIDTH'(DEPTH) - used_of(write_count_next, read_count_synced) : '0;
        end
    end

    assign write_running = write_state == RUN;

    // READ SIDE
    logic [1:0]               read_state_next;
    logic [1:0]               read_partner;
    logic                     read_wrap;
    logic                     read_wrap_next;
    logic [INDEX_WIDTH-1:0]   read_index_next;
    logic [POINTER_WIDTH-1:0] read_gray_next;
    logic [POINTER_WIDTH-1:0] write_gray_synced;

    fowey_sync #(
        .WIDTH       (2),
        .RESET_VALUE (CLEAR)
    ) u_read_partner_sync (
        .clk   (read_clk),
        .rst_n (read_rst_n),
        .d     (write_state),
        .q     (read_partner)
    );

    fowey_sync #(
        .WIDTH       (POINTER_WIDTH),
        .RESET_VALUE (GRAY_ZERO)
    ) u_write_pointer_sync (
        .clk   (read_clk),
        .rst_n (read_rst_n),
        .d     (write_gray),
        .q     (write_gray_synced)
    );

    assign read_state_next = state_after(read_state, read_reset, read_partner);

    always_comb begin
        read_wrap_next = read_wrap;
        read_index_next = read_index;
        if (read_state_next == CLEAR) begin
            read_wrap_next = 1'b0;
            read_index_next = '0;
        end else if (read) begin
            read_wrap_next = read_wrap ^ (read_index == INDEX_WIDTH'(DEPTH - 1));
            read_index_next = (read_index == INDEX_WIDTH'(DEPTH - 1)) ? '0 : read_index + 1'b1;
        end
    end

    assign read_gray_next = gray_of(count_of(read_wrap_next, read_index_next));

    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_state <= CLEAR;
            read_wrap <= 1'b0;
            read_index <= '0;
            read_gray <= GRAY_ZERO;
            read_valid <= 1'b0;
        end else begin
            read_state <= read_state_next;
            read_wrap <= read_wrap_next;
            read_index <= read_index_next;
            read_gray <= read_gray_next;
            read_valid <= read_state_next == RUN && read_gray_next != write_gray_synced;
        end
    end

    assign read_running = read_state == RUN;

endmodule
