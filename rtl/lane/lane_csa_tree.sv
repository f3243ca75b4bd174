// Carry-save reduction tree
module lane_csa_tree #(
    parameter int ROWS     = 9,
    parameter int WIDTH    = 32,
    parameter int OUT_ROWS = 2
) (
    input  logic [ROWS-1:0][WIDTH-1:0]     rows_in,
    output logic [OUT_ROWS-1:0][WIDTH-1:0] rows_out
);

    // Count the 3:2 levels down to OUT_ROWS
    function automatic int level_count(int rows);
        int remaining;
        int levels;
        remaining = rows;
        levels = 0;
        while (remaining > OUT_ROWS) begin
            remaining = remaining - remaining / 3;
            levels = levels + 1;
        end
        return levels;
    endfunction

    function automatic int rows_at(int level);
        int remaining;
        remaining = ROWS;
        for (int step = 0; step < level; step++)
            remaining = remaining - remaining / 3;
        return remaining;
    endfunction

    localparam int LEVELS = level_count(ROWS);

    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
        localparam int COUNT = rows_at(level);

        logic [COUNT-1:0][WIDTH-1:0] rows;

        if (level == 0) begin : g_input
            assign rows = rows_in;
        end else begin : g_reduce
            localparam int IN_ROWS = rows_at(level - 1);
            localparam int GROUPS  = IN_ROWS / 3;

            // Compress each group of three rows into a sum and a carry row
            for (genvar group = 0; group < GROUPS; group++) begin : g_group
                logic [WIDTH-1:0] a;
                logic [WIDTH-1:0] b;
                logic [WIDTH-1:0] c;
                logic [WIDTH-2:0] majority;

                assign a = g_level[level-1].rows[3*group];
                assign b = g_level[level-1].rows[3*group+1];
                assign c = g_level[level-1].rows[3*group+2];
                assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0])
                    | (b[WIDTH-2:0] & c[WIDTH-2:0]);
                assign rows[2*group] = a ^ b ^ c;
                assign rows[2*group+1] = {majority, 1'b0};
            end

            // Pass the leftover rows
            for (genvar row = 3 * GROUPS; row < IN_ROWS; row++) begin : g_pass
                assign rows[row-GROUPS] = g_level[level-1].rows[row];
            end
        end
    end

    for (genvar row = 0; row < OUT_ROWS; row++) begin : g_output
        if (row < rows_at(LEVELS)) begin : g_row
            assign rows_out[row] = g_level[LEVELS].rows[row];
        end else begin : g_zero
            assign rows_out[row] = '0;
        end
    end

endmodule
