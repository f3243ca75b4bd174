// Bank word touch marks
module lane_touch #(
    parameter int ALLOCS = 8
) (
    input  logic                          clk,
    input  logic                          clk_free,
    input  logic                          rst_n,
    input  logic                          test_mode,

    // Context load
    input  logic                          ctx_valid,
    input  logic                          ctx_set,
    input  logic [3:0]                    ctx_index,
    input  logic [1:0]                    ctx_word,
    input  logic [13:0]                   ctx_dmrs,
    input  logic [9:0]                    ctx_width,
    input  logic [9:0]                    ctx_base,

    // Stored contexts
    input  logic [1:0][ALLOCS-1:0]        context_valid,
    input  logic [1:0][ALLOCS-1:0]        context_first,
    input  logic [1:0][ALLOCS-1:0][9:0]   context_base,

    // Beat at the lookup stage
    input  logic                          beat_valid,
    input  logic                          beat_slot_start,
    input  logic                          beat_set,
    input  logic                          beat_hit,
    input  logic [9:0]                    beat_word,
    input  logic                          beat_odd,
    input  logic                          beat_follows,
    output logic                          first
);

    localparam int WORDS = 1024;
    localparam int INDEX = $clog2(ALLOCS);

    // Region end of each context, worked out as its word 2 is loaded. The
    // top sends words 0, 1 and 2 of a context back to back, so the rows
    // taken from the last word 1 belong to the same context.
    logic [3:0] load_rows;

    always_ff @(posedge clk_free) begin
        if (!rst_n)
            load_rows <= '0;
        else if (ctx_valid && (ctx_word == 2'd1))
            load_rows <= 4'(5'd15 - 5'($countones(ctx_dmrs)));
    end

    logic [13:0] load_length;
    logic [10:0] load_end;

    assign load_length = 14'(load_rows) * 14'(ctx_width);
    assign load_end = 11'(ctx_base) + 11'(load_length[9:0]);

    logic [1:0][ALLOCS-1:0][9:0] region_end;
    logic [1:0][ALLOCS-1:0]      region_wraps;
    logic [1:0][ALLOCS-1:0]      region_whole;

    for (genvar set = 0; set < 2; set++) begin : g_set
        for (genvar index = 0; index < ALLOCS; index++) begin : g_context
            lane_gated_register #(
                .WIDTH (12),
                .RESET (1'b0)
            ) u_region (
                .clk       (clk_free),
                .rst_n     (rst_n),
                .enable    (ctx_valid && (ctx_set == 1'(set)) && (ctx_index == 4'(index))
                            && (ctx_word == 2'd2)),
                .test_mode (test_mode),
                .data      ({load_length[13:10] != '0, load_end}),
                .value     ({region_whole[set][index], region_wraps[set][index],
                             region_end[set][index]})
            );
        end
    end

    // Find whether the beat's word lies in a first-pass region
    logic [ALLOCS-1:0] contains;
    logic              in_region;

    for (genvar index = 0; index < ALLOCS; index++) begin : g_contains
        logic from_base;
        logic below_end;

        assign from_base = beat_word >= context_base[beat_set][index];
        assign below_end = beat_word < region_end[beat_set][index];
        assign contains[index] = context_valid[beat_set][index] && context_first[beat_set][index]
            && (region_whole[beat_set][index]
                || (region_wraps[beat_set][index] ? (from_base || below_end) : (from_base && below_end)));
    end

    assign in_region = contains != '0;

    // Marks since the slot start and since the bundle start
    logic [WORDS-1:0] slot_mark;
    logic [WORDS-1:0] bundle_mark;
    logic [WORDS-1:0] copy_region;
    logic             touched;
    logic             previous_first;

    assign touched = in_region ? (slot_mark[beat_word] && !beat_slot_start) : bundle_mark[beat_word];
    assign first = !touched || (beat_odd && beat_follows && previous_first);

    always_ff @(posedge clk) begin
        if (!rst_n)
            previous_first <= 1'b0;
        else if (beat_valid)
            previous_first <= first;
    end

    // Decode the word of a hit in two halves
    logic [31:0] mark_row;
    logic [31:0] mark_column;

    for (genvar index = 0; index < 32; index++) begin : g_decode
        assign mark_row[index] = beat_valid && beat_hit && (beat_word[9:5] == 5'(index));
        assign mark_column[index] = beat_word[4:0] == 5'(index);
    end

    // Clear the slot marks at the slot start. The bundle marks always hold
    // every slot mark, so copying a region means clearing the bundle marks
    // there that have no slot mark.
    logic slot_clear;

    assign slot_clear = beat_valid && beat_slot_start;

    for (genvar bit_index = 0; bit_index < WORDS; bit_index++) begin : g_mark
        logic set_mark;

        assign set_mark = mark_row[bit_index/32] && mark_column[bit_index%32];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                slot_mark[bit_index]   <= 1'b0;
                bundle_mark[bit_index] <= 1'b0;
            end else begin
                slot_mark[bit_index] <= (slot_mark[bit_index] && !slot_clear) || set_mark;
                bundle_mark[bit_index] <= (bundle_mark[bit_index]
                    && (slot_mark[bit_index] || !copy_region[bit_index])) || set_mark;
            end
        end
    end

    // Walk the contexts of the set after its slot start beat, one a cycle
    logic       walking;
    logic [INDEX-1:0] walk_index;
    logic             walk_set;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            walking    <= 1'b0;
            walk_index <= '0;
            walk_set   <= 1'b0;
        end else if (slot_clear) begin
            walking    <= 1'b1;
            walk_index <= '0;
            walk_set   <= beat_set;
        end else if (walking) begin
            walking    <= walk_index != INDEX'(ALLOCS - 1);
            walk_index <= walk_index + 1'b1;
        end
    end

    // Register the region of the walked context
    logic       copying;
    logic [9:0] copy_base;
    logic [9:0] copy_end;
    logic       copy_wraps;
    logic       copy_whole;
    logic       walk_first;

    assign walk_first = walking && context_valid[walk_set][walk_index]
        && context_first[walk_set][walk_index];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            copying    <= 1'b0;
            copy_base  <= '0;
            copy_end   <= '0;
            copy_wraps <= 1'b0;
            copy_whole <= 1'b0;
        end else begin
            copying <= walk_first;
            if (walk_first) begin
                copy_base  <= context_base[walk_set][walk_index];
                copy_end   <= region_end[walk_set][walk_index];
                copy_wraps <= region_wraps[walk_set][walk_index];
                copy_whole <= region_whole[walk_set][walk_index];
            end
        end
    end

    // Expand the region into 16 chunks of 64 words: whole chunks, the
    // chunk of the base and the chunk of the end
    logic [63:0] from_base_bits;
    logic [63:0] below_end_bits;
    logic [63:0] base_bits;
    logic        same_chunk;

    // verilator lint_off CMPCONST
    // verilator lint_off UNSIGNED
    for (genvar index = 0; index < 64; index++) begin : g_bits
        assign from_base_bits[index] = 6'(index) >= copy_base[5:0];
        assign below_end_bits[index] = 6'(index) < copy_end[5:0];
    end

    assign same_chunk = copy_base[9:6] == copy_end[9:6];
    assign base_bits = (same_chunk && !copy_wraps) ? (from_base_bits & below_end_bits) : from_base_bits;

    logic [15:0] chunk_full;
    logic [15:0] chunk_base;
    logic [15:0] chunk_end;

    for (genvar chunk = 0; chunk < 16; chunk++) begin : g_chunk
        logic above_base;
        logic at_base;
        logic under_end;
        logic at_end;

        assign above_base = 4'(chunk) > copy_base[9:6];
        assign at_base = 4'(chunk) == copy_base[9:6];
        assign under_end = 4'(chunk) < copy_end[9:6];
        assign at_end = 4'(chunk) == copy_end[9:6];

        assign chunk_full[chunk] = copying && (copy_whole
            || (copy_wraps ? (above_base || under_end) : (above_base && under_end)));
        assign chunk_base[chunk] = copying && !copy_whole && at_base;
        assign chunk_end[chunk] = copying && !copy_whole && at_end && (copy_wraps || above_base);

        for (genvar index = 0; index < 64; index++) begin : g_word
            assign copy_region[64*chunk+index] = chunk_full[chunk]
                || (chunk_base[chunk] && base_bits[index]) || (chunk_end[chunk] && below_end_bits[index]);
        end
    end
    // verilator lint_on UNSIGNED
    // verilator lint_on CMPCONST

    // The walk must end before the next slot start reaches the lookup
    walk_before_slot_start : assert property (@(posedge clk) disable iff (!rst_n)
        !(slot_clear && (walking || copying)));

endmodule
