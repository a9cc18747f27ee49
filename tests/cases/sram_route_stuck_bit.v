// Route SRAM model with data bit 31 stuck at 0 in slot 3 only.
module RM_IHPSG13_1P_256x32_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [7:0]  A_ADDR,
    input  [31:0] A_DIN,
    input         A_DLY,
    output [31:0] A_DOUT,
    input  [31:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [7:0]  A_BIST_ADDR,
    input  [31:0] A_BIST_DIN,
    input  [31:0] A_BIST_BM
);

    localparam string FAULTY = "slot[3].u_route.";
    localparam int STUCK_BIT = 31;       // written as 0 and ignored in the route word, so only MBIST sees it

    wire [31:0] array_dout;
    reg         faulty = 1'b0;
    string      path;

    SRAM_1P_behavioral_bm_bist #(
        .P_DATA_WIDTH(32),
        .P_ADDR_WIDTH(8)
    ) i_SRAM_1P_behavioral_bm_bist (
        .A_CLK(A_CLK),
        .A_MEN(A_MEN),
        .A_WEN(A_WEN),
        .A_REN(A_REN),
        .A_ADDR(A_ADDR),
        .A_DLY(A_DLY),
        .A_DIN(A_DIN),
        .A_DOUT(array_dout),
        .A_BM(A_BM),
        .A_BIST_CLK(A_BIST_CLK),
        .A_BIST_EN(A_BIST_EN),
        .A_BIST_MEN(A_BIST_MEN),
        .A_BIST_WEN(A_BIST_WEN),
        .A_BIST_REN(A_BIST_REN),
        .A_BIST_ADDR(A_BIST_ADDR),
        .A_BIST_DIN(A_BIST_DIN),
        .A_BIST_BM(A_BIST_BM)
    );

    // INSTANCE SELECT
    initial begin
        path = $sformatf("%m");
        for (int start = 0; start + FAULTY.len() <= path.len(); start++)
            if (path.substr(start, start + FAULTY.len() - 1) == FAULTY)
                faulty = 1'b1;
        if (faulty)
            $display("fault model: %s data bit %0d stuck at 0", path, STUCK_BIT);
    end

    assign A_DOUT = faulty ? (array_dout & ~(32'd1 << STUCK_BIT)) : array_dout;

endmodule
