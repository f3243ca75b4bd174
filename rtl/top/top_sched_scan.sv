// Valid entry scan
module top_sched_scan (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [255:0] valid,
    input  logic         restart,
    input  logic         rewind,
    input  logic [7:0]   rewind_entry,
    input  logic         run,
    output logic         found,
    output logic [7:0]   entry,
    output logic         finished
);

    logic [3:0]  group_q;
    logic [3:0]  index_q;
    logic        exclusive_q;
    logic        end_q;
    logic        found_q;
    logic [7:0]  entry_q;

    logic [15:0] slice;
    logic [15:0] hits;
    logic [3:0]  hit_index;
    logic [15:0] group_any;
    logic [15:0] later_groups;
    logic [3:0]  next_group;

    // Mask the current group from the pointer on
    assign slice = valid[group_q * 16 +: 16];

    always_comb begin
        for (int b = 0; b < 16; b++) begin
            hits[b] = slice[b] && ((4'(b) > index_q) || (!exclusive_q && (4'(b) == index_q)));
        end
    end

    always_comb begin
        hit_index = 4'd0;
        for (int b = 15; b >= 0; b--) begin
            if (hits[b]) begin
                hit_index = 4'(b);
            end
        end
    end

    // Find the next group that holds a valid entry
    always_comb begin
        for (int g = 0; g < 16; g++) begin
            group_any[g]    = |valid[g * 16 +: 16];
            later_groups[g] = group_any[g] && (4'(g) > group_q);
        end
    end

    always_comb begin
        next_group = 4'd0;
        for (int g = 15; g >= 0; g--) begin
            if (later_groups[g]) begin
                next_group = 4'(g);
            end
        end
    end

    // Step the pointer
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            group_q     <= 4'd0;
            index_q     <= 4'd0;
            exclusive_q <= 1'b0;
            end_q       <= 1'b1;
            found_q     <= 1'b0;
            entry_q     <= 8'd0;
        end else if (restart) begin
            group_q     <= 4'd0;
            index_q     <= 4'd0;
            exclusive_q <= 1'b0;
            end_q       <= 1'b0;
            found_q     <= 1'b0;
        end else if (rewind) begin
            group_q     <= rewind_entry[7:4];
            index_q     <= rewind_entry[3:0];
            exclusive_q <= 1'b1;
            end_q       <= 1'b0;
            found_q     <= 1'b0;
        end else if (run && !end_q) begin
            found_q <= |hits;
            if (|hits) begin
                index_q     <= hit_index;
                exclusive_q <= 1'b1;
                entry_q     <= {group_q, hit_index};
            end else if (|later_groups) begin
                group_q     <= next_group;
                index_q     <= 4'd0;
                exclusive_q <= 1'b0;
            end else begin
                end_q <= 1'b1;
            end
        end else begin
            found_q <= 1'b0;
        end
    end

    assign found    = found_q;
    assign entry    = entry_q;
    assign finished = end_q;

endmodule
