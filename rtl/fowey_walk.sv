// Table walk: row issue, the six table slots, first-hit priority and the packet queue.
module fowey_walk (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         router_reset,
    input  logic         scan_en,

    // PACKET IN
    input  logic         request,             // packet at the header check passed it
    input  logic [71:0]  request_packet,
    input  logic         request_long,
    input  logic [2:0]   request_port,
    input  logic [7:0]   request_base,
    input  logic [2:0]   request_count,       // 0 for a miss or a packet without lookup
    output logic         accept,

    // PACKET OUT
    output logic         head_valid,
    output logic [71:0]  head_packet,
    output logic         head_long,
    output logic [2:0]   head_port,
    output logic         head_hit,
    output logic [23:0]  head_route,
    input  logic         head_pop,
    output logic         empty,               // no packet between issue and output control
    output logic         first_row,           // first row of a packet at the SRAM pins

    // TABLE ACCESS
    input  logic         table_write,
    input  logic         table_read,
    input  logic [7:0]   table_row,
    input  logic [2:0]   table_slot,
    input  logic [31:0]  stage_key,
    input  logic [31:0]  stage_mask,
    input  logic [31:0]  stage_route,
    output logic         table_read_valid,
    output logic [31:0]  table_read_key,
    output logic [31:0]  table_read_mask,
    output logic [31:0]  table_read_route,

    // MBIST
    input  logic         bist_enable,
    input  logic         bist_select,
    input  logic         bist_write,
    input  logic         bist_read,
    input  logic [7:0]   bist_address,
    input  logic [63:0]  bist_data,
    input  logic         check,
    input  logic [63:0]  check_data,
    input  logic         clear_fail,
    output logic [11:0]  fail
);

    // Two queue entries hold each packet from issue until output control takes
    // it. Issue needs a free entry, so rows already in flight never stall and
    // the SRAM read path stays register to register.

    // SRAM PINS
    logic [7:0]  row_address;
    logic [5:0]  row_select;
    logic        row_write;
    logic        row_read;
    logic [63:0] key_write_data;

    // ROW ISSUE
    logic        table_access;
    logic        walking;
    logic        advance;
    logic [1:0]  rows_left;
    logic [7:0]  walk_row;                    // row last issued, kept apart from the pins across table accesses

    // ROW STAGES
    logic        address_valid;
    logic        address_first;
    logic        address_last;
    logic        address_entry;
    logic        dout_valid;
    logic        dout_first;
    logic        dout_last;
    logic        dout_entry;
    logic        dout_read;
    logic [5:0]  dout_capture;
    logic        bist_capture;
    logic        compare_valid;
    logic        compare_first;
    logic        compare_last;
    logic        compare_entry;
    logic        compare_read;
    logic [2:0]  table_read_stage;
    logic [2:0]  table_read_slot;

    // SLOTS
    logic [5:0]        slot_hit;
    logic [5:0]        first_hit;
    logic [5:0][63:0]  key_word;
    logic [5:0][31:0]  route_word;
    logic [5:0]        fail_key;
    logic [5:0]        fail_route;
    logic [31:0]       row_key;               // key of the row on DOUT
    logic [75:0]       row_packet;
    logic [75:0]       head_entry;
    logic              row_hit;
    logic [23:0]       row_route;

    // QUEUE
    logic [1:0]        entry_count;
    logic              write_pointer;
    logic              read_pointer;
    logic [1:0]        entry_done;
    logic [1:0]        entry_rows;            // rows of the entry still in flight
    logic [1:0]        entry_hit;
    logic [1:0][23:0]  entry_route;
    logic [1:0][75:0]  entry_packet;          // {port, long, packet}
    logic [1:0]        entry_load;
    logic [1:0]        result_load;

    // ISSUE
    assign table_access = table_write || table_read;
    assign walking = (rows_left != 2'd0);
    assign accept = request && !walking && !table_access && (entry_count != 2'd2) && !entry_rows[write_pointer] && !router_reset;
    assign advance = walking && !table_access && !router_reset;

    // Table accesses share these registers with the walk and take the cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_address <= 8'd0;
            row_select <= 6'd0;
            row_write <= 1'b0;
            row_read <= 1'b0;
        end else if (table_access) begin
            row_address <= table_row;
            row_select <= 6'd1 << table_slot;
            row_write <= table_write;
            row_read <= table_read;
        end else if (accept) begin
            row_address <= request_base;
            row_select <= {6{request_count != 3'd0}};
            row_write <= 1'b0;
            row_read <= (request_count != 3'd0);
        end else if (advance) begin
            row_address <= walk_row + 8'd1;
            row_select <= 6'h3F;
            row_write <= 1'b0;
            row_read <= 1'b1;
        end else begin
            row_select <= 6'd0;
            row_write <= 1'b0;
            row_read <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rows_left <= 2'd0;
            walk_row <= 8'd0;
            address_valid <= 1'b0;
            address_first <= 1'b0;
            address_last <= 1'b0;
            address_entry <= 1'b0;
        end else if (router_reset) begin
            rows_left <= 2'd0;
            address_valid <= 1'b0;
            address_first <= 1'b0;
            address_last <= 1'b0;
            address_entry <= 1'b0;
        end else if (accept) begin
            rows_left <= (request_count == 3'd0) ? 2'd0 : 2'(request_count - 3'd1);
            walk_row <= request_base;
            address_valid <= 1'b1;
            address_first <= 1'b1;
            address_last <= (request_count <= 3'd1);
            address_entry <= write_pointer;
        end else if (advance) begin
            rows_left <= rows_left - 2'd1;
            walk_row <= walk_row + 8'd1;
            address_valid <= 1'b1;
            address_first <= 1'b0;
            address_last <= (rows_left == 2'd1);
            address_entry <= !write_pointer;
        end else begin
            address_valid <= 1'b0;
        end
    end

    assign first_row = address_valid && address_first && row_read;

    // SRAM OUTPUT AND COMPARE STAGES
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dout_valid <= 1'b0;
            dout_first <= 1'b0;
            dout_last <= 1'b0;
            dout_entry <= 1'b0;
            dout_read <= 1'b0;
            compare_valid <= 1'b0;
            compare_first <= 1'b0;
            compare_last <= 1'b0;
            compare_entry <= 1'b0;
            compare_read <= 1'b0;
        end else if (router_reset) begin
            dout_valid <= 1'b0;
            compare_valid <= 1'b0;
        end else begin
            dout_valid <= address_valid;
            dout_first <= address_first;
            dout_last <= address_last;
            dout_entry <= address_entry;
            dout_read <= row_read;
            compare_valid <= dout_valid;
            compare_first <= dout_first;
            compare_last <= dout_last;
            compare_entry <= dout_entry;
            compare_read <= dout_read;
        end
    end

    // Table reads and MBIST reads are not cleared by the router reset.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dout_capture <= 6'd0;
            bist_capture <= 1'b0;
            table_read_stage <= 3'd0;
            table_read_slot <= 3'd0;
        end else begin
            dout_capture <= row_select & {6{row_read}};
            bist_capture <= bist_enable && bist_select && bist_read;
            table_read_stage <= {table_read_stage[1:0], table_read};
            if (table_read) begin
                table_read_slot <= table_slot;
            end
        end
    end

    // SLOTS
    always_comb begin
        for (int i = 0; i < 32; i++) begin
            key_write_data[2 * i] = stage_key[i];
            key_write_data[2 * i + 1] = stage_mask[i];
        end
    end

    assign row_packet = entry_packet[dout_entry];
    assign row_key = row_packet[39:8];

    for (genvar s = 0; s < 6; s++) begin : slot
        logic [63:0] key_data;
        logic [31:0] route_data;

        // Stage registers drive the write data: software cannot change them
        // within the two cycles of a table write.
        fowey_sram_key u_key (
            .clk          (clk),
            .select       (row_select[s]),
            .write        (row_write),
            .read         (row_read),
            .address      (row_address),
            .write_data   (key_write_data),
            .read_data    (key_data),
            .bist_enable  (bist_enable),
            .bist_select  (bist_select),
            .bist_write   (bist_write),
            .bist_read    (bist_read),
            .bist_address (bist_address),
            .bist_data    (bist_data)
        );

        fowey_sram_route u_route (
            .clk          (clk),
            .select       (row_select[s]),
            .write        (row_write),
            .read         (row_read),
            .address      (row_address),
            .write_data   (stage_route),
            .read_data    (route_data),
            .bist_enable  (bist_enable),
            .bist_select  (bist_select),
            .bist_write   (bist_write),
            .bist_read    (bist_read),
            .bist_address (bist_address),
            .bist_data    (bist_data[31:0])
        );

        fowey_slot_compare u_compare (
            .clk        (clk),
            .rst_n      (rst_n),
            .scan_en    (scan_en),
            .capture    (dout_capture[s] || bist_capture),
            .key_data   (key_data),
            .route_data (route_data),
            .lookup_key (row_key),
            .hit        (slot_hit[s]),
            .key_word   (key_word[s]),
            .route_word (route_word[s]),
            .check      (check),
            .check_data (check_data),
            .clear_fail (clear_fail),
            .fail_key   (fail_key[s]),
            .fail_route (fail_route[s])
        );
    end

    assign fail = {fail_route, fail_key};

    // FIRST HIT
    always_comb begin
        first_hit = 6'd0;
        for (int s = 5; s >= 0; s--) begin
            if (slot_hit[s]) begin
                first_hit = 6'd1 << s;
            end
        end
    end

    always_comb begin
        row_route = 24'd0;
        for (int s = 0; s < 6; s++) begin
            row_route = row_route | ({24{first_hit[s]}} & 24'(route_word[s]));
        end
    end

    assign row_hit = compare_read && (slot_hit != 6'd0);

    // QUEUE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_count <= 2'd0;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
        end else if (router_reset) begin
            entry_count <= 2'd0;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
        end else begin
            entry_count <= entry_count + 2'(accept) - 2'(head_pop);
            write_pointer <= write_pointer ^ accept;
            read_pointer <= read_pointer ^ head_pop;
        end
    end

    for (genvar e = 0; e < 2; e++) begin : entry
        logic        packet_clk;
        logic        result_clk;
        logic [75:0] packet;
        logic        hit;
        logic [23:0] route;

        assign entry_load[e] = accept && (write_pointer == 1'(e));
        assign result_load[e] = compare_valid && (compare_entry == 1'(e)) && (compare_first || !entry_hit[e]);

        fowey_clock_gate u_packet_gate (
            .clk       (clk),
            .enable    (entry_load[e]),
            .scan_en   (scan_en),
            .gated_clk (packet_clk)
        );

        always_ff @(posedge packet_clk) begin
            packet <= {request_port, request_long, request_packet};
        end

        assign entry_packet[e] = packet;

        // first row of a packet, or no hit in its earlier rows
        fowey_clock_gate u_result_gate (
            .clk       (clk),
            .enable    (result_load[e]),
            .scan_en   (scan_en),
            .gated_clk (result_clk)
        );

        always_ff @(posedge result_clk) begin
            hit <= row_hit;
            route <= row_route;
        end

        assign entry_hit[e] = hit;
        assign entry_route[e] = route;

        // A hit ends the packet at once and the rows behind it are discarded.
        // The entry is reloaded only after its last row has left the compare
        // stage, so a discarded row never lands on the next packet.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                entry_done[e] <= 1'b0;
            end else if (entry_load[e]) begin
                entry_done[e] <= 1'b0;
            end else if (compare_valid && (compare_entry == 1'(e)) && (compare_last || row_hit)) begin
                entry_done[e] <= 1'b1;
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                entry_rows[e] <= 1'b0;
            end else if (router_reset) begin
                entry_rows[e] <= 1'b0;
            end else if (entry_load[e]) begin
                entry_rows[e] <= 1'b1;
            end else if (compare_valid && compare_last && (compare_entry == 1'(e))) begin
                entry_rows[e] <= 1'b0;
            end
        end
    end

    assign head_valid = (entry_count != 2'd0) && entry_done[read_pointer];
    assign head_entry = entry_packet[read_pointer];
    assign head_packet = head_entry[71:0];
    assign head_long = head_entry[72];
    assign head_port = head_entry[75:73];
    assign head_hit = entry_hit[read_pointer];
    assign head_route = entry_route[read_pointer];
    assign empty = (entry_count == 2'd0) && (entry_rows == 2'd0);

    // TABLE READ RESULT
    // The slots' DOUT registers span the SRAM block, so the selected entry is registered here before it crosses
    // to the register block. It reaches the register block one cycle after the DOUT capture.
    logic [63:0] read_key_word;
    logic        read_back_clk;

    assign read_key_word = key_word[table_read_slot];

    fowey_clock_gate u_read_back_gate (
        .clk       (clk),
        .enable    (table_read_stage[2]),
        .scan_en   (scan_en),
        .gated_clk (read_back_clk)
    );

    always_ff @(posedge read_back_clk or negedge rst_n) begin
        if (!rst_n) begin
            table_read_key <= '0;
            table_read_mask <= '0;
            table_read_route <= '0;
        end else begin
            for (int i = 0; i < 32; i++) begin
                table_read_key[i] <= read_key_word[2 * i];
                table_read_mask[i] <= read_key_word[2 * i + 1];
            end
            table_read_route <= route_word[table_read_slot];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_read_valid <= 1'b0;
        end else begin
            table_read_valid <= table_read_stage[2];
        end
    end

endmodule
