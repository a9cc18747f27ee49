// DOUT registers, ternary compare and MBIST check of one table slot.
module fowey_slot_compare (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // SRAM OUTPUTS
    input  logic         capture,             // a read of this slot was clocked in the cycle before
    input  logic [63:0]  key_data,            // key SRAM DOUT, key bit i at 2i, mask bit i at 2i + 1
    input  logic [31:0]  route_data,          // route SRAM DOUT

    // COMPARE
    input  logic [31:0]  lookup_key,          // key of the row on DOUT, captured with it
    output logic         hit,
    output logic [63:0]  key_word,
    output logic [31:0]  route_word,

    // MBIST
    input  logic         check,
    input  logic [63:0]  check_data,
    input  logic         clear_fail,
    output logic         fail_key,
    output logic         fail_route
);

    // MBIST timing: the address is at the SRAM pins in cycle t (registered), the
    // word is on DOUT during t + 1 and captured here at the end of t + 1, and
    // check is 1 in t + 2 while these registers still hold it.

    logic dout_clk;
    logic [31:0] key;
    logic [31:0] match;

    // DOUT REGISTERS
    fowey_clock_gate u_dout_gate (
        .clk       (clk),
        .enable    (capture),
        .scan_en   (scan_en),
        .gated_clk (dout_clk)
    );

    // Each slot keeps its own copy of the key beside its DOUT registers, so the
    // compare cycle starts from local flops only.
    always_ff @(posedge dout_clk) begin
        key_word <= key_data;
        route_word <= route_data;
        key <= lookup_key;
    end

    // TERNARY COMPARE
    always_comb begin
        for (int i = 0; i < 32; i++) begin
            match[i] = !key_word[2 * i + 1] || (key_word[2 * i] == key[i]);
        end
    end

    assign hit = route_word[22] && (&match);

    // MBIST CHECK
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail_key <= 1'b0;
            fail_route <= 1'b0;
        end else if (clear_fail) begin
            fail_key <= 1'b0;
            fail_route <= 1'b0;
        end else if (check) begin
            fail_key <= fail_key || (key_word != check_data);
            fail_route <= fail_route || (route_word != check_data[31:0]);
        end
    end

endmodule
