// Register block: SPI requests, control, table staging, counters and drop capture.
module fowey_registers (
    input  logic         core_clk,
    input  logic         core_rst_n,

    // SPI REQUESTS
    input  logic         spi_request,         // toggles once per request, spi_sclk domain
    input  logic         spi_write,           // held with spi_request
    input  logic [6:0]   spi_address,         // held with spi_request
    input  logic [31:0]  spi_write_data,      // held with spi_request
    output logic         spi_acknowledge,     // toggles once per request served
    output logic [31:0]  spi_read_data,       // held with spi_acknowledge

    // CONTROL
    output logic         enable,
    output logic         router_reset,
    output logic [6:0]   link_reset,
    output logic [4:0]   key_shift,
    output logic [15:0]  wait1,
    output logic [15:0]  wait2,
    input  logic [6:0]   port_up,

    // TABLE ACCESS
    output logic         table_write,         // one-cycle pulse
    output logic         table_read,          // one-cycle pulse
    output logic [7:0]   table_row,
    output logic [2:0]   table_slot,
    output logic [31:0]  stage_key,
    output logic [31:0]  stage_mask,
    output logic [31:0]  stage_route,
    input  logic         table_read_valid,    // one-cycle pulse with the entry read
    input  logic [31:0]  table_read_key,
    input  logic [31:0]  table_read_mask,
    input  logic [31:0]  table_read_route,

    // BUCKET DIRECTORY
    output logic         bucket_write,
    output logic         bucket_clear,        // one-cycle pulse when MBIST starts
    output logic [5:0]   bucket_index,
    output logic [10:0]  bucket_write_data,
    input  logic [10:0]  bucket_read_data,    // entry at bucket_index, same cycle

    // MBIST
    output logic         mbist_start,         // one-cycle pulse
    input  logic         mbist_busy,
    input  logic         mbist_done,
    input  logic [11:0]  mbist_fail,

    // EVENTS
    input  logic         header_drop,         // header check drop, one packet
    input  logic [2:0]   header_drop_reason,
    input  logic [2:0]   header_drop_port,
    input  logic         header_drop_long,
    input  logic [71:0]  header_drop_packet,
    input  logic         output_drop,         // output control drop
    input  logic [2:0]   output_drop_reason,
    input  logic [2:0]   output_drop_copies,  // copies dropped this cycle, 1 for a packet-level reason
    input  logic [2:0]   output_drop_port,
    input  logic         output_drop_long,
    input  logic [71:0]  output_drop_packet,
    input  logic         packet_accepted,
    input  logic [2:0]   diverted_copies,
    input  logic         walk_first_row,

    // TEST
    input  logic         scan_en
);

    localparam logic [31:0] CHIP_ID = 32'h464F_5759;

    localparam logic [6:0] ADDRESS_ID = 7'h00;
    localparam logic [6:0] ADDRESS_CTRL = 7'h01;
    localparam logic [6:0] ADDRESS_STATUS = 7'h02;
    localparam logic [6:0] ADDRESS_WAIT = 7'h03;
    localparam logic [6:0] ADDRESS_MBIST = 7'h04;
    localparam logic [6:0] ADDRESS_STAGE_KEY = 7'h08;
    localparam logic [6:0] ADDRESS_STAGE_MASK = 7'h09;
    localparam logic [6:0] ADDRESS_STAGE_ROUTE = 7'h0A;
    localparam logic [6:0] ADDRESS_TABLE_WRITE = 7'h0B;
    localparam logic [6:0] ADDRESS_TABLE_READ = 7'h0C;
    localparam logic [6:0] ADDRESS_READ_KEY = 7'h0D;
    localparam logic [6:0] ADDRESS_READ_MASK = 7'h0E;
    localparam logic [6:0] ADDRESS_READ_ROUTE = 7'h0F;
    localparam logic [6:0] ADDRESS_PACKET_COUNT = 7'h18;
    localparam logic [6:0] ADDRESS_DIVERT_COUNT = 7'h19;
    localparam logic [6:0] ADDRESS_CYCLE_COUNT = 7'h1A;
    localparam logic [6:0] ADDRESS_WALK_FIRST = 7'h1B;
    localparam logic [6:0] ADDRESS_WALK_LAST = 7'h1C;
    localparam logic [6:0] ADDRESS_WALK_COUNT = 7'h1D;
    localparam logic [6:0] ADDRESS_COUNT_CLEAR = 7'h1F;
    localparam logic [6:0] ADDRESS_DROP_INFO = 7'h20;
    localparam logic [6:0] ADDRESS_DROP_PACKET_LOW = 7'h21;
    localparam logic [6:0] ADDRESS_DROP_PACKET_MIDDLE = 7'h22;
    localparam logic [6:0] ADDRESS_DROP_PACKET_HIGH = 7'h23;

    // Adds an event count to a counter that sticks at all ones. The sum is
    // one 33-bit add, so its carry maps to a look-ahead, and the carry out
    // saturates the count.
    function automatic logic [31:0] saturating_add(input logic [31:0] count, input logic [2:0] amount);
        logic [32:0] sum;
        sum = {1'b0, count} + {30'd0, amount};
        return sum[31:0] | {32{sum[32]}};
    endfunction

    // SPI REQUEST
    // The held request fields are stable whenever request_sync differs
    // from the acknowledge, so they are used directly in that cycle.
    logic request_sync;
    logic serve;
    logic write_strobe;

    fowey_sync u_request_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (spi_request),
        .q     (request_sync)
    );

    assign serve = request_sync ^ spi_acknowledge;
    assign write_strobe = serve & spi_write;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            spi_acknowledge <= 1'b0;
        end else begin
            spi_acknowledge <= request_sync;
        end
    end

    // WRITE DECODE
    logic write_ctrl;
    logic write_wait;
    logic write_stage_key;
    logic write_stage_mask;
    logic write_stage_route;
    logic write_table_write;
    logic write_table_read;
    logic write_table_command;
    logic count_clear;
    logic write_drop_info;

    assign write_ctrl = write_strobe & (spi_address == ADDRESS_CTRL);
    assign write_wait = write_strobe & (spi_address == ADDRESS_WAIT);
    assign write_stage_key = write_strobe & (spi_address == ADDRESS_STAGE_KEY);
    assign write_stage_mask = write_strobe & (spi_address == ADDRESS_STAGE_MASK);
    assign write_stage_route = write_strobe & (spi_address == ADDRESS_STAGE_ROUTE);
    assign write_table_write = write_strobe & (spi_address == ADDRESS_TABLE_WRITE);
    assign write_table_read = write_strobe & (spi_address == ADDRESS_TABLE_READ);
    assign write_table_command = write_table_write | write_table_read;
    assign count_clear = write_strobe & (spi_address == ADDRESS_COUNT_CLEAR);
    assign write_drop_info = write_strobe & (spi_address == ADDRESS_DROP_INFO);

    // CONTROL
    logic       ctrl_enable;
    logic       ctrl_clk;
    logic [4:0] key_shift_written;

    assign key_shift_written = (spi_write_data[13:9] > 5'd26) ? 5'd26 : spi_write_data[13:9];

    fowey_clock_gate u_ctrl_gate (
        .clk       (core_clk),
        .enable    (write_ctrl),
        .scan_en   (scan_en),
        .gated_clk (ctrl_clk)
    );

    always_ff @(posedge ctrl_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            ctrl_enable <= 1'b0;
            router_reset <= 1'b0;
            link_reset <= '0;
            key_shift <= '0;
        end else begin
            ctrl_enable <= spi_write_data[0];
            router_reset <= spi_write_data[1];
            link_reset <= spi_write_data[8:2];
            key_shift <= key_shift_written;
        end
    end

    // The arbiter stays off while MBIST holds the SRAMs, even if software
    // sets enable meanwhile.
    assign enable = ctrl_enable & ~mbist_busy;

    // WAIT
    // Left ungated because its reset value is not zero: a gated clock
    // gives no edge during a reset that is active from time zero, and a
    // simulator would then keep the zero start value. Zero is stored as one.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            wait1 <= 16'd64;
            wait2 <= 16'd64;
        end else if (write_wait) begin
            wait1 <= {spi_write_data[15:1], spi_write_data[0] | ~|spi_write_data[15:0]};
            wait2 <= {spi_write_data[31:17], spi_write_data[16] | ~|spi_write_data[31:16]};
        end
    end

    // MBIST START
    // One pulse starts MBIST and clears the bucket directory.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            mbist_start <= 1'b0;
        end else begin
            mbist_start <= write_strobe & (spi_address == ADDRESS_MBIST) & spi_write_data[0] & ~ctrl_enable & ~mbist_busy;
        end
    end

    assign bucket_clear = mbist_start;

    // STAGING
    logic stage_key_clk;
    logic stage_mask_clk;
    logic stage_route_clk;

    fowey_clock_gate u_stage_key_gate (
        .clk       (core_clk),
        .enable    (write_stage_key),
        .scan_en   (scan_en),
        .gated_clk (stage_key_clk)
    );

    fowey_clock_gate u_stage_mask_gate (
        .clk       (core_clk),
        .enable    (write_stage_mask),
        .scan_en   (scan_en),
        .gated_clk (stage_mask_clk)
    );

    fowey_clock_gate u_stage_route_gate (
        .clk       (core_clk),
        .enable    (write_stage_route),
        .scan_en   (scan_en),
        .gated_clk (stage_route_clk)
    );

    always_ff @(posedge stage_key_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            stage_key <= '0;
        end else begin
            stage_key <= spi_write_data;
        end
    end

    always_ff @(posedge stage_mask_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            stage_mask <= '0;
        end else begin
            stage_mask <= spi_write_data;
        end
    end

    always_ff @(posedge stage_route_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            stage_route <= '0;
        end else begin
            stage_route <= spi_write_data;
        end
    end

    // TABLE COMMANDS
    logic table_command_clk;

    fowey_clock_gate u_table_command_gate (
        .clk       (core_clk),
        .enable    (write_table_command),
        .scan_en   (scan_en),
        .gated_clk (table_command_clk)
    );

    always_ff @(posedge table_command_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            table_row <= '0;
            table_slot <= '0;
        end else begin
            table_row <= spi_write_data[7:0];
            table_slot <= spi_write_data[10:8];
        end
    end

    // Ignored while MBIST holds the SRAMs.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            table_write <= 1'b0;
            table_read <= 1'b0;
        end else begin
            table_write <= write_table_write & ~mbist_busy;
            table_read <= write_table_read & ~mbist_busy;
        end
    end

    // TABLE READ RESULT
    logic [31:0] read_key;
    logic [31:0] read_mask;
    logic [31:0] read_route;
    logic        read_result_clk;

    fowey_clock_gate u_read_result_gate (
        .clk       (core_clk),
        .enable    (table_read_valid),
        .scan_en   (scan_en),
        .gated_clk (read_result_clk)
    );

    always_ff @(posedge read_result_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_key <= '0;
            read_mask <= '0;
            read_route <= '0;
        end else begin
            read_key <= table_read_key;
            read_mask <= table_read_mask;
            read_route <= table_read_route;
        end
    end

    // BUCKET DIRECTORY
    // Row counts above 4 are stored as 4.
    assign bucket_index = spi_address[5:0];
    assign bucket_write = write_strobe & spi_address[6];
    assign bucket_write_data = {spi_write_data[10], spi_write_data[9:8] & ~{2{spi_write_data[10]}}, spi_write_data[7:0]};

    // COUNTERS
    // A clear in the same cycle as an event wins, and a read sees the
    // value from before the event.
    logic [31:0] drop_count [8];
    logic [31:0] packet_count;
    logic [31:0] divert_count;
    logic [31:0] cycle_count;
    logic [31:0] walk_first;
    logic [31:0] walk_last;
    logic [31:0] walk_count;

    // EVENT REGISTERS
    // Events reach the counters one cycle late, so each 32-bit add gets a
    // whole cycle. Nothing reads a counter within a cycle of its event.
    logic       header_event;
    logic [2:0] header_event_reason;
    logic       output_event;
    logic [2:0] output_event_reason;
    logic [2:0] output_event_copies;
    logic       accepted_event;
    logic [2:0] diverted_event;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            header_event <= 1'b0;
            header_event_reason <= 3'd0;
            output_event <= 1'b0;
            output_event_reason <= 3'd0;
            output_event_copies <= 3'd0;
            accepted_event <= 1'b0;
            diverted_event <= 3'd0;
        end else begin
            header_event <= header_drop;
            header_event_reason <= header_drop_reason;
            output_event <= output_drop;
            output_event_reason <= output_drop_reason;
            output_event_copies <= output_drop_copies;
            accepted_event <= packet_accepted;
            diverted_event <= diverted_copies;
        end
    end

    // Reasons 0 to 3 come from the header check, 4 to 7 from output control.
    for (genvar reason = 0; reason < 8; reason++) begin : g_drop_count
        logic [2:0]  amount;
        logic        count_clk;
        logic [31:0] count;

        if (reason < 4) begin : g_header
            assign amount = {2'b00, header_event & (header_event_reason == reason)};
        end else begin : g_output
            assign amount = output_event_copies & {3{output_event & (output_event_reason == reason)}};
        end

        fowey_clock_gate u_count_gate (
            .clk       (core_clk),
            .enable    (count_clear | (|amount)),
            .scan_en   (scan_en),
            .gated_clk (count_clk)
        );

        always_ff @(posedge count_clk or negedge core_rst_n) begin
            if (!core_rst_n) begin
                count <= '0;
            end else begin
                count <= saturating_add(count, amount) & {32{~count_clear}};
            end
        end

        assign drop_count[reason] = count;
    end

    logic packet_count_clk;
    logic divert_count_clk;
    logic walk_count_clk;
    logic walk_first_clk;
    logic walk_last_clk;

    fowey_clock_gate u_packet_count_gate (
        .clk       (core_clk),
        .enable    (count_clear | accepted_event),
        .scan_en   (scan_en),
        .gated_clk (packet_count_clk)
    );

    fowey_clock_gate u_divert_count_gate (
        .clk       (core_clk),
        .enable    (count_clear | (|diverted_event)),
        .scan_en   (scan_en),
        .gated_clk (divert_count_clk)
    );

    fowey_clock_gate u_walk_count_gate (
        .clk       (core_clk),
        .enable    (count_clear | walk_first_row),
        .scan_en   (scan_en),
        .gated_clk (walk_count_clk)
    );

    fowey_clock_gate u_walk_first_gate (
        .clk       (core_clk),
        .enable    (count_clear | (walk_first_row & (walk_count == '0))),
        .scan_en   (scan_en),
        .gated_clk (walk_first_clk)
    );

    always_ff @(posedge packet_count_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            packet_count <= '0;
        end else begin
            packet_count <= saturating_add(packet_count, 3'd1) & {32{~count_clear}};
        end
    end

    always_ff @(posedge divert_count_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            divert_count <= '0;
        end else begin
            divert_count <= saturating_add(divert_count, diverted_event) & {32{~count_clear}};
        end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cycle_count <= '0;
        end else begin
            cycle_count <= cycle_count + 32'd1;
        end
    end

    // WALK TIMES
    // WALK_LAST shares the gate of WALK_COUNT, which has the same enable.
    assign walk_last_clk = walk_count_clk;

    always_ff @(posedge walk_count_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            walk_count <= '0;
        end else begin
            walk_count <= saturating_add(walk_count, 3'd1) & {32{~count_clear}};
        end
    end

    always_ff @(posedge walk_last_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            walk_last <= '0;
        end else begin
            walk_last <= cycle_count & {32{~count_clear}};
        end
    end

    always_ff @(posedge walk_first_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            walk_first <= '0;
        end else begin
            walk_first <= cycle_count & {32{~count_clear}};
        end
    end

    // DROP CAPTURE
    // The first drop after valid is cleared is kept whole. Output control
    // holds the older packet, so its drop wins over the header check's,
    // and a DROP_INFO write in the same cycle stops the capture.
    logic        drop_valid;
    logic [2:0]  drop_port;
    logic [2:0]  drop_reason;
    logic        drop_long;
    logic [71:0] drop_packet;
    logic        capture;
    logic        capture_clk;

    assign capture = ~drop_valid & ~write_drop_info & (header_drop | output_drop);

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            drop_valid <= 1'b0;
        end else begin
            drop_valid <= (drop_valid | header_drop | output_drop) & ~write_drop_info;
        end
    end

    fowey_clock_gate u_capture_gate (
        .clk       (core_clk),
        .enable    (capture),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            drop_port <= '0;
            drop_reason <= '0;
            drop_long <= 1'b0;
            drop_packet <= '0;
        end else if (output_drop) begin
            drop_port <= output_drop_port;
            drop_reason <= output_drop_reason;
            drop_long <= output_drop_long;
            drop_packet <= output_drop_packet;
        end else begin
            drop_port <= header_drop_port;
            drop_reason <= header_drop_reason;
            drop_long <= header_drop_long;
            drop_packet <= header_drop_packet;
        end
    end

    // READ
    logic [31:0] read_word;
    logic        read_data_clk;

    always_comb begin
        casez (spi_address)
            ADDRESS_ID:                 read_word = CHIP_ID;
            ADDRESS_CTRL:               read_word = {18'b0, key_shift, link_reset, router_reset, ctrl_enable};
            ADDRESS_STATUS:             read_word = {11'b0, port_up, mbist_fail, mbist_busy, mbist_done};
            ADDRESS_WAIT:               read_word = {wait2, wait1};
            ADDRESS_STAGE_KEY:          read_word = stage_key;
            ADDRESS_STAGE_MASK:         read_word = stage_mask;
            ADDRESS_STAGE_ROUTE:        read_word = stage_route;
            ADDRESS_READ_KEY:           read_word = read_key;
            ADDRESS_READ_MASK:          read_word = read_mask;
            ADDRESS_READ_ROUTE:         read_word = read_route;
            7'b001_0???:                read_word = drop_count[spi_address[2:0]];
            ADDRESS_PACKET_COUNT:       read_word = packet_count;
            ADDRESS_DIVERT_COUNT:       read_word = divert_count;
            ADDRESS_CYCLE_COUNT:        read_word = cycle_count;
            ADDRESS_WALK_FIRST:         read_word = walk_first;
            ADDRESS_WALK_LAST:          read_word = walk_last;
            ADDRESS_WALK_COUNT:         read_word = walk_count;
            ADDRESS_DROP_INFO:          read_word = {24'b0, drop_long, drop_reason, drop_port, drop_valid};
            ADDRESS_DROP_PACKET_LOW:    read_word = drop_packet[31:0];
            ADDRESS_DROP_PACKET_MIDDLE: read_word = drop_packet[63:32];
            ADDRESS_DROP_PACKET_HIGH:   read_word = {24'b0, drop_packet[71:64]};
            7'b1??_????:                read_word = {21'b0, bucket_read_data};
            default:                    read_word = '0;
        endcase
    end

    fowey_clock_gate u_read_data_gate (
        .clk       (core_clk),
        .enable    (serve),
        .scan_en   (scan_en),
        .gated_clk (read_data_clk)
    );

    always_ff @(posedge read_data_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            spi_read_data <= '0;
        end else begin
            spi_read_data <= read_word;
        end
    end

endmodule
