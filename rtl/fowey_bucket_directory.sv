// Bucket directory: 64 entries of base row and row count in flops.
module fowey_bucket_directory (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // REGISTER PORT
    input  logic         bucket_write,
    input  logic         bucket_clear,
    input  logic [5:0]   bucket_index,
    input  logic [10:0]  bucket_write_data,   // {count, base}, count already limited to 4
    output logic [10:0]  bucket_read_data,

    // LOOKUP
    input  logic [5:0]   lookup_index,
    output logic [7:0]   lookup_base,
    output logic [2:0]   lookup_count
);

    logic [63:0][10:0] bucket;
    logic [10:0]       lookup_entry;

    // ENTRIES
    for (genvar b = 0; b < 64; b++) begin : entry
        logic        entry_clk;
        logic [10:0] value;

        fowey_clock_gate u_gate (
            .clk       (clk),
            .enable    (bucket_clear || (bucket_write && (bucket_index == 6'(b)))),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= 11'd0;
            end else if (bucket_clear) begin
                value <= 11'd0;
            end else begin
                value <= bucket_write_data;
            end
        end

        assign bucket[b] = value;
    end

    // READ PORTS
    assign bucket_read_data = bucket[bucket_index];

    assign lookup_entry = bucket[lookup_index];
    assign lookup_base = lookup_entry[7:0];
    assign lookup_count = lookup_entry[10:8];

endmodule
