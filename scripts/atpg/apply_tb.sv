// Test program bench: drives every input pad from a cycle table and compares the strobed outputs.
`timescale 1ns/1ps

module apply_tb;

    localparam int PARTS = 5;
    localparam int REPORT_LIMIT = 50;

    logic [`INPUT_COUNT-1:0]  inputs;
    wire  [`OUTPUT_COUNT-1:0] outputs;

    `include "dut.svh"

    // TABLE
    // One line a cycle: part, strobe (0 none, 1 at 20 ns, 2 at 40 ns), inputs at 10 ns,
    // inputs that fall at 25 ns and rise at 50 ns, expected outputs, compared outputs.
    integer                   table_file;
    integer                   fields;
    string                    table_name;
    int                       part;
    int                       strobe;
    logic [`INPUT_COUNT-1:0]  drive;
    logic [`INPUT_COUNT-1:0]  pulse;
    logic [`OUTPUT_COUNT-1:0] expected;
    logic [`OUTPUT_COUNT-1:0] care;

    longint                   cycle;
    longint                   compared [PARTS];
    longint                   mismatches [PARTS];
    longint                   reported;
    bit                       stop;

    // COMPARE
    // A four-state difference catches an unknown output on a compared bit.
    task automatic compare();
        logic [`OUTPUT_COUNT-1:0] difference;
        difference = (outputs ^ expected) & care;
        compared[part] += $countones(care);
        if (difference !== '0) begin
            for (int bit_index = 0; bit_index < `OUTPUT_COUNT; bit_index++) begin
                if (difference[bit_index] !== 1'b0) begin
                    mismatches[part]++;
                    if (stop) begin
                        $display("FIRST %0d %0d %b %b", cycle, bit_index, outputs[bit_index], expected[bit_index]);
                        $finish;
                    end
                    if (reported < REPORT_LIMIT) begin
                        $display("MISMATCH %0d %0d %b %b", cycle, bit_index, outputs[bit_index], expected[bit_index]);
                        reported++;
                    end
                end
            end
        end
    endtask

    function automatic bit read_line();
        fields = $fscanf(table_file, "%d %d %h %h %h %h\n", part, strobe, drive, pulse, expected, care);
        if (fields == 6 && (part < 0 || part >= PARTS || strobe < 0 || strobe > 2
                || (^{drive, pulse, expected, care}) === 1'bx)) begin
            $fatal(1, "bad field in table line %0d", cycle + 1);
        end
        return fields == 6;
    endfunction

    // PROGRAM
    initial begin
        if (!$value$plusargs("table=%s", table_name)) begin
            $fatal(1, "usage: +table=FILE [+stop]");
        end
        stop = $test$plusargs("stop");
        table_file = $fopen(table_name, "r");
        if (table_file == 0) begin
            $fatal(1, "cannot read %s", table_name);
        end
        for (int index = 0; index < PARTS; index++) begin
            compared[index] = 0;
            mismatches[index] = 0;
        end
        reported = 0;
        cycle = 0;

        // The first line's inputs are also the state at time zero, so the clocks start high.
        if (read_line()) begin
            inputs = drive;
        end
        while (fields == 6) begin
            #10 inputs = drive;
            if (strobe == 1) begin
                #10 compare();
                #5;
            end
            else begin
                #15;
            end
            inputs = inputs & ~pulse;
            #15;
            if (strobe == 2) begin
                compare();
            end
            #10 inputs = inputs | pulse;
            cycle++;
            void'(read_line());
        end
        if (!$feof(table_file)) begin
            $fatal(1, "unparsed table line %0d", cycle + 1);
        end
        $fclose(table_file);

        for (int index = 0; index < PARTS; index++) begin
            $display("PART %0d %0d %0d", index, compared[index], mismatches[index]);
        end
        $display("DONE %0d", cycle);
        $finish;
    end

endmodule
