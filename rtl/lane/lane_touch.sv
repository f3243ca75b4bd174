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

    // Beat a stage ahead of the lookup
    input  logic                          ahead_valid,
    input  logic                          ahead_slot_start,
    input  logic                          ahead_set,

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
    localparam int PAIRS = (ALLOCS + 1) / 2;
    localparam int PAIR_BITS = $clog2(PAIRS);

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

    // Add the rows times the width to the base in carry-save form. The
    // region takes the whole bank when the width reaches 1024 / rows,
    // rounded up, and the sum is exact otherwise.
    logic [4:0][10:0] load_terms;
    logic [1:0][10:0] load_sum;
    logic [10:0]      load_end;
    logic [10:0]      whole_width;
    logic             load_whole;

    assign load_terms[0] = 11'(ctx_base);
    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_load_term
        assign load_terms[bit_index+1] = load_rows[bit_index] ? (11'(ctx_width) << bit_index) : '0;
    end

    lane_csa_tree #(
        .ROWS     (5),
        .WIDTH    (11),
        .OUT_ROWS (2)
    ) u_end_tree (
        .rows_in  (load_terms),
        .rows_out (load_sum)
    );

    lane_prefix_adder #(
        .WIDTH (11)
    ) u_end_adder (
        .a        (load_sum[0]),
        .b        (load_sum[1]),
        .carry_in (1'b0),
        .sum      (load_end)
    );

    always_comb begin
        whole_width = 11'd1024;
        for (int rows = 1; rows < 16; rows++) begin
            if (load_rows == 4'(rows))
                whole_width = 11'((1024 + rows - 1) / rows);
        end
    end

    assign load_whole = 11'(ctx_width) >= whole_width;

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
                .data      ({load_whole, load_end}),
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

    // Walk the set's contexts two at a time. The first pair is selected
    // while the slot start beat is one stage ahead of the lookup, so its
    // region is cleared as that beat passes the lookup.
    logic                 walk_start;
    logic                 walking;
    logic [PAIR_BITS-1:0] walk_pair;
    logic                 walk_set;
    logic                 select;
    logic [PAIR_BITS-1:0] select_pair;
    logic                 select_set;

    assign walk_start = ahead_valid && ahead_slot_start;
    assign select = walk_start || walking;
    assign select_pair = walk_start ? '0 : walk_pair;
    assign select_set = walk_start ? ahead_set : walk_set;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            walking   <= 1'b0;
            walk_pair <= '0;
            walk_set  <= 1'b0;
        end else if (walk_start) begin
            walking   <= 1'b1;
            walk_pair <= PAIR_BITS'(1);
            walk_set  <= ahead_set;
        end else if (walking) begin
            walking   <= walk_pair != PAIR_BITS'(PAIRS - 1);
            walk_pair <= walk_pair + 1'b1;
        end
    end

    // Pick the pair's first-pass contexts
    logic [1:0]      pick_first;
    logic [1:0][9:0] pick_base;
    logic [1:0][9:0] pick_end;
    logic [1:0]      pick_wraps;
    logic [1:0]      pick_whole;

    always_comb begin
        pick_first = '0;
        pick_base  = '0;
        pick_end   = '0;
        pick_wraps = '0;
        pick_whole = '0;
        for (int index = 0; index < ALLOCS; index++) begin
            if (PAIR_BITS'(index / 2) == select_pair) begin
                pick_first[index%2] = context_valid[select_set][index] && context_first[select_set][index];
                pick_base[index%2]  = context_base[select_set][index];
                pick_end[index%2]   = region_end[select_set][index];
                pick_wraps[index%2] = region_wraps[select_set][index];
                pick_whole[index%2] = region_whole[select_set][index];
            end
        end
    end

    logic            clearing;
    logic [1:0]      clear_valid;
    logic [1:0][9:0] clear_base;
    logic [1:0][9:0] clear_end;
    logic [1:0]      clear_wraps;
    logic [1:0]      clear_whole;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clearing    <= 1'b0;
            clear_valid <= '0;
        end else begin
            clearing    <= select;
            clear_valid <= select ? pick_first : '0;
        end
    end

    for (genvar member = 0; member < 2; member++) begin : g_pick
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                clear_base[member]  <= '0;
                clear_end[member]   <= '0;
                clear_wraps[member] <= 1'b0;
                clear_whole[member] <= 1'b0;
            end else if (select && pick_first[member]) begin
                clear_base[member]  <= pick_base[member];
                clear_end[member]   <= pick_end[member];
                clear_wraps[member] <= pick_wraps[member];
                clear_whole[member] <= pick_whole[member];
            end
        end
    end

    // Expand each region into 16 chunks of 64 words: whole chunks, the
    // chunk of the base and the chunk of the end
    logic [1:0][WORDS-1:0] erase;

    // verilator lint_off CMPCONST
    // verilator lint_off UNSIGNED
    for (genvar member = 0; member < 2; member++) begin : g_region
        logic [63:0] from_base_bits;
        logic [63:0] below_end_bits;
        logic [63:0] base_bits;
        logic        same_chunk;

        for (genvar index = 0; index < 64; index++) begin : g_bits
            assign from_base_bits[index] = 6'(index) >= clear_base[member][5:0];
            assign below_end_bits[index] = 6'(index) < clear_end[member][5:0];
        end

        assign same_chunk = clear_base[member][9:6] == clear_end[member][9:6];
        assign base_bits = (same_chunk && !clear_wraps[member]) ? (from_base_bits & below_end_bits)
                                                                 : from_base_bits;

        for (genvar chunk = 0; chunk < 16; chunk++) begin : g_chunk
            logic above_base;
            logic at_base;
            logic under_end;
            logic at_end;
            logic chunk_full;
            logic chunk_base;
            logic chunk_end;

            assign above_base = 4'(chunk) > clear_base[member][9:6];
            assign at_base = 4'(chunk) == clear_base[member][9:6];
            assign under_end = 4'(chunk) < clear_end[member][9:6];
            assign at_end = 4'(chunk) == clear_end[member][9:6];

            assign chunk_full = !rst_n || (clear_valid[member] && (clear_whole[member]
                || (clear_wraps[member] ? (above_base || under_end) : (above_base && under_end))));
            assign chunk_base = clear_valid[member] && !clear_whole[member] && at_base;
            assign chunk_end = clear_valid[member] && !clear_whole[member] && at_end
                && (clear_wraps[member] || above_base);

            for (genvar index = 0; index < 64; index++) begin : g_word
                assign erase[member][64*chunk+index] = chunk_full
                    || (chunk_base && base_bits[index]) || (chunk_end && below_end_bits[index]);
            end
        end
    end
    // verilator lint_on UNSIGNED
    // verilator lint_on CMPCONST

    // Record the words hit while regions are still being cleared, since a
    // later clear of the walk can take their marks. They are set again,
    // one a cycle, once the walk has ended.
    logic                      slot_clear;
    logic [PAIRS-1:0]          record_valid;
    logic [PAIRS-1:0][9:0]     record_word;
    logic [PAIR_BITS-1:0]      record_count;
    logic                      replaying;
    logic [PAIR_BITS-1:0]      replay_index;

    assign slot_clear = beat_valid && beat_slot_start;

    always_comb begin
        replay_index = '0;
        for (int index = PAIRS - 1; index >= 0; index--) begin
            if (record_valid[index])
                replay_index = PAIR_BITS'(index);
        end
    end

    assign replaying = !clearing && (record_valid != '0);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            record_valid <= '0;
            record_count <= '0;
        end else if (slot_clear) begin
            record_valid[0] <= beat_hit;
            record_count    <= PAIR_BITS'(beat_hit);
        end else if (clearing && beat_valid && beat_hit) begin
            record_valid[record_count] <= 1'b1;
            record_count               <= record_count + 1'b1;
        end else if (replaying) begin
            record_valid[replay_index] <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (slot_clear)
            record_word[0] <= beat_word;
        else if (clearing && beat_valid && beat_hit)
            record_word[record_count] <= beat_word;
    end

    // Decode the beat's word and the replayed word in two halves each
    logic [9:0]  replay_word;
    logic [31:0] word_row;
    logic [31:0] word_column;
    logic [31:0] hit_row;
    logic [31:0] replay_row;
    logic [31:0] replay_column;

    assign replay_word = record_word[replay_index];

    for (genvar index = 0; index < 32; index++) begin : g_decode
        assign word_row[index] = beat_word[9:5] == 5'(index);
        assign word_column[index] = beat_word[4:0] == 5'(index);
        assign hit_row[index] = rst_n && beat_valid && beat_hit && word_row[index];
        assign replay_row[index] = rst_n && replaying && (replay_word[9:5] == 5'(index));
        assign replay_column[index] = replay_word[4:0] == 5'(index);
    end

    // Look up the mark. While a first-pass region may still hold marks from
    // before the slot start, only the recorded words count there.
    logic [WORDS-1:0] mark;
    logic [31:0]      row_marked;
    logic             marked;
    logic             recorded;
    logic             touched;
    logic             previous_first;

    for (genvar index = 0; index < 32; index++) begin : g_look
        assign row_marked[index] = (mark[32*index+:32] & word_column) != '0;
    end

    assign marked = (row_marked & word_row) != '0;

    always_comb begin
        recorded = 1'b0;
        for (int index = 0; index < PAIRS; index++)
            recorded = recorded || (record_valid[index] && (record_word[index] == beat_word));
    end

    assign touched = recorded || (marked && !(clearing && in_region));
    assign first = !touched || (beat_odd && beat_follows && previous_first);

    always_ff @(posedge clk) begin
        if (!rst_n)
            previous_first <= 1'b0;
        else if (beat_valid)
            previous_first <= first;
    end

    // Clear the regions of the pair and set the hit and the replayed word.
    // Reset erases every mark and holds both decoders off, which saves a
    // gate in each bit.
    for (genvar bit_index = 0; bit_index < WORDS; bit_index++) begin : g_mark
        always_ff @(posedge clk) begin
            mark[bit_index] <= (mark[bit_index] && !erase[0][bit_index] && !erase[1][bit_index])
                || (hit_row[bit_index/32] && word_column[bit_index%32])
                || (replay_row[bit_index/32] && replay_column[bit_index%32]);
        end
    end

    // Every recorded word must be set again before the next walk starts
    walk_before_slot_start : assert property (@(posedge clk) disable iff (!rst_n)
        !(walk_start && (walking || clearing || (record_valid != '0))));

endmodule
