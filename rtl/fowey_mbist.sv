// March C- controller for the twelve table SRAMs.
module fowey_mbist (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         start,               // one-cycle pulse
    input  logic         pipeline_idle,       // no packet in the walk or output control
    output logic         busy,
    output logic         done,

    // BIST PORTS, shared by all twelve SRAMs
    output logic         bist_enable,         // A_BIST_EN
    output logic         bist_select,         // A_BIST_MEN
    output logic         bist_write,          // A_BIST_WEN
    output logic         bist_read,           // A_BIST_REN
    output logic [7:0]   bist_address,
    output logic [63:0]  bist_data,           // A_BIST_DIN; route SRAMs take bits 31:0

    // RESULT CHECK at the DOUT registers of every slot
    output logic         check,               // DOUT registers hold the word read two cycles before
    output logic [63:0]  check_data,          // expected word; route SRAMs compare bits 31:0
    output logic         clear_fail,          // clears the sticky fail flags, one-cycle pulse
    input  logic [11:0]  fail                 // sticky flags from the slots: key 5:0, route 11:6
);

    // Elements of one pass, 0 to 5:
    //   up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; down r0
    // The first pass has an all-zero background, the second a
    // checkerboard. The second pass ends each last read with a write of
    // zero, so every route word is left invalid. A run always ends with
    // the element, address and background back at zero.

    typedef enum logic [2:0] {
        IDLE,
        WAIT,                                 // for the pipeline to drain
        ENTER,                                // BIST_EN up, no access
        RUN,
        LEAVE,                                // BIST_EN still up, no access
        EXIT                                  // BIST_EN down, no access
    } phase_t;

    phase_t     phase;
    logic       checkerboard;
    logic [2:0] element;
    logic       second;                       // second operation at this address
    logic [7:0] address;

    // OPERATION
    logic two_operations;
    logic down;
    logic operation_write;
    logic clean;
    logic polarity;
    logic checkered;
    logic last_address;
    logic turn;

    assign two_operations = ((element != 3'd0) & (element != 3'd5)) | ((element == 3'd5) & checkerboard);
    assign down = element >= 3'd3;
    assign operation_write = (element == 3'd0) | second;
    assign clean = second & (element == 3'd5);
    assign polarity = (element != 3'd0) & ~clean & (second ^ ~element[0]);
    assign checkered = checkerboard & ~clean;
    assign last_address = address == {8{~down}};
    // The address wraps into the next element except where the
    // direction turns.
    assign turn = last_address & ((element == 3'd2) | (element == 3'd5));

    // SEQUENCE
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            phase <= IDLE;
            done <= 1'b0;
            checkerboard <= 1'b0;
            element <= '0;
            second <= 1'b0;
            address <= '0;
        end else begin
            case (phase)
                IDLE: begin
                    if (start) begin
                        phase <= WAIT;
                        done <= 1'b0;
                    end
                end
                WAIT: begin
                    if (pipeline_idle) begin
                        phase <= ENTER;
                    end
                end
                ENTER: begin
                    phase <= RUN;
                end
                RUN: begin
                    second <= two_operations & ~second;
                    if (second | ~two_operations) begin
                        if (!turn) begin
                            address <= down ? address - 8'd1 : address + 8'd1;
                        end
                        if (last_address & (element == 3'd5)) begin
                            if (checkerboard) begin
                                phase <= LEAVE;
                            end
                            checkerboard <= ~checkerboard;
                            element <= '0;
                        end else if (last_address) begin
                            element <= element + 3'd1;
                        end
                    end
                end
                LEAVE: begin
                    phase <= EXIT;
                end
                default: begin
                    phase <= IDLE;
                    done <= 1'b1;
                end
            endcase
        end
    end

    assign busy = phase != IDLE;
    assign clear_fail = start;

    // BIST PINS
    // Registered, so every SRAM sees its pins straight from a flop. The
    // data pins carry the expected word during reads as well.
    logic pattern_low;
    logic pattern_high;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            bist_enable <= 1'b0;
            bist_select <= 1'b0;
            bist_write <= 1'b0;
            bist_read <= 1'b0;
            bist_address <= '0;
            pattern_low <= 1'b0;
            pattern_high <= 1'b0;
        end else begin
            bist_enable <= (phase == ENTER) | (phase == RUN) | (phase == LEAVE);
            bist_select <= phase == RUN;
            bist_write <= (phase == RUN) & operation_write;
            bist_read <= (phase == RUN) & ~operation_write;
            bist_address <= address;
            pattern_low <= polarity ^ (checkered & ~address[0]);
            pattern_high <= polarity ^ (checkered & address[0]);
        end
    end

    assign bist_data = {32{pattern_high, pattern_low}};

    // RESULT CHECK
    logic check_early;
    logic expected_low_early;
    logic expected_high_early;
    logic expected_low;
    logic expected_high;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            check_early <= 1'b0;
            check <= 1'b0;
            expected_low_early <= 1'b0;
            expected_high_early <= 1'b0;
            expected_low <= 1'b0;
            expected_high <= 1'b0;
        end else begin
            check_early <= bist_read;
            check <= check_early;
            expected_low_early <= pattern_low;
            expected_high_early <= pattern_high;
            expected_low <= expected_low_early;
            expected_high <= expected_high_early;
        end
    end

    assign check_data = {32{expected_high, expected_low}};

endmodule
