// Context store, context match and bank word address
module lane_context #(
    parameter int ALLOCS = 8
) (
    input  logic        clk,
    input  logic        clk_free,
    input  logic        rst_n,
    input  logic        test_mode,

    // Beat
    input  logic        in_valid,
    input  logic [63:0] in_data,
    input  logic [3:0]  in_sym,
    input  logic [9:0]  in_sc,
    input  logic        in_slot_start,
    input  logic        in_set,

    // Context load
    input  logic        ctx_valid,
    input  logic        ctx_set,
    input  logic [3:0]  ctx_index,
    input  logic [1:0]  ctx_word,
    input  logic [63:0] ctx_data,

    // Input register and phase parameters
    output logic [63:0] sample,
    output logic [23:0] theta,
    output logic [23:0] step,
    output logic [23:0] ramp,
    output logic [3:0]  phase_symbol,
    output logic [9:0]  phase_subcarrier,

    // Beat descriptor
    output logic        beat_valid,
    output logic        beat_slot_start,
    output logic        beat_set,
    output logic        beat_hit,
    output logic [3:0]  beat_context,
    output logic [3:0]  beat_symbol,
    output logic [9:0]  beat_subcarrier,
    output logic [7:0]  beat_entry,
    output logic        beat_last,
    output logic        beat_dmrs,
    output logic        beat_output,
    output logic        beat_first,
    output logic        beat_correlate,
    output logic        beat_difference,
    output logic [2:0]  beat_shift,
    output logic [9:0]  beat_word,
    output logic        beat_odd,
    output logic        beat_follows,
    output logic        beat_paired,
    output logic        busy
);

    // Context store, loaded one word at a time. Each word of each context
    // sits behind its own clock gate, so its flops need no load multiplexer.
    logic [1:0][ALLOCS-1:0]        store_valid;
    logic [1:0][ALLOCS-1:0][63:0]  store_word0;
    logic [1:0][ALLOCS-1:0][57:0]  store_word1;
    logic [1:0][ALLOCS-1:0][29:0]  store_word2;

    for (genvar set = 0; set < 2; set++) begin : g_set
        for (genvar index = 0; index < ALLOCS; index++) begin : g_context
            logic selected;

            assign selected = ctx_valid && (ctx_set == 1'(set)) && (ctx_index == 4'(index));

            lane_gated_register #(
                .WIDTH (64),
                .RESET (1'b0)
            ) u_word0 (
                .clk       (clk_free),
                .rst_n     (rst_n),
                .enable    (selected && (ctx_word == 2'd0)),
                .test_mode (test_mode),
                .data      (ctx_data),
                .value     (store_word0[set][index])
            );

            lane_gated_register #(
                .WIDTH (58),
                .RESET (1'b0)
            ) u_word1 (
                .clk       (clk_free),
                .rst_n     (rst_n),
                .enable    (selected && (ctx_word == 2'd1)),
                .test_mode (test_mode),
                .data      (ctx_data[57:0]),
                .value     (store_word1[set][index])
            );

            lane_gated_register #(
                .WIDTH (30),
                .RESET (1'b0)
            ) u_word2 (
                .clk       (clk_free),
                .rst_n     (rst_n),
                .enable    (selected && (ctx_word == 2'd2)),
                .test_mode (test_mode),
                .data      (ctx_data[29:0]),
                .value     (store_word2[set][index])
            );
        end
    end

    // Fields for the touch marks
    logic [1:0][ALLOCS-1:0]      store_first;
    logic [1:0][ALLOCS-1:0][9:0] store_base;

    for (genvar set = 0; set < 2; set++) begin : g_fields
        for (genvar index = 0; index < ALLOCS; index++) begin : g_context
            assign store_first[set][index] = store_word0[set][index][62];
            assign store_base[set][index] = store_word2[set][index][9:0];
        end
    end

    // Word 2 makes a context valid, word 3 clears the set
    always_ff @(posedge clk_free) begin
        if (!rst_n) begin
            store_valid <= '0;
        end else if (ctx_valid) begin
            for (int index = 0; index < ALLOCS; index++) begin
                if (ctx_word == 2'd3)
                    store_valid[ctx_set][index] <= 1'b0;
                else if ((ctx_word == 2'd2) && (ctx_index == 4'(index)))
                    store_valid[ctx_set][index] <= 1'b1;
            end
        end
    end

    // Input register
    logic        valid_0;
    logic [3:0]  symbol_0;
    logic [9:0]  subcarrier_0;
    logic        slot_start_0;
    logic        set_0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_0      <= 1'b0;
            symbol_0     <= '0;
            subcarrier_0 <= '0;
            slot_start_0 <= 1'b0;
            set_0        <= 1'b0;
        end else begin
            valid_0      <= in_valid;
            symbol_0     <= in_sym;
            subcarrier_0 <= in_sc;
            slot_start_0 <= in_slot_start;
            set_0        <= in_set;
        end
    end

    always_ff @(posedge clk) begin
        sample <= in_data;
    end

    // Match the contexts of the beat's set, lowest index first
    logic [ALLOCS-1:0] covers;
    logic [ALLOCS-1:0] chosen;

    for (genvar index = 0; index < ALLOCS; index++) begin : g_match
        assign covers[index] = store_valid[set_0][index]
            && (subcarrier_0 >= store_word1[set_0][index][33:24])
            && (subcarrier_0 <= store_word1[set_0][index][43:34]);
    end

    always_comb begin
        chosen = '0;
        for (int index = ALLOCS - 1; index >= 0; index--) begin
            if (covers[index])
                chosen = ALLOCS'(1) << index;
        end
    end

    logic              valid_1;
    logic [3:0]        symbol_1;
    logic [9:0]        subcarrier_1;
    logic              slot_start_1;
    logic              set_1;
    logic              hit_1;
    logic [ALLOCS-1:0] chosen_1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_1      <= 1'b0;
            symbol_1     <= '0;
            subcarrier_1 <= '0;
            slot_start_1 <= 1'b0;
            set_1        <= 1'b0;
            hit_1        <= 1'b0;
            chosen_1     <= '0;
        end else begin
            valid_1      <= valid_0;
            symbol_1     <= symbol_0;
            subcarrier_1 <= subcarrier_0;
            slot_start_1 <= slot_start_0;
            set_1        <= set_0;
            hit_1        <= valid_0 && (symbol_0 < 4'd14) && (covers != '0);
            chosen_1     <= chosen;
        end
    end

    // Select the fields of the chosen context
    logic [63:0] word0_1;
    logic [57:0] word1_1;
    logic [29:0] word2_1;
    logic [3:0]  index_1;

    always_comb begin
        word0_1 = '0;
        word1_1 = '0;
        word2_1 = '0;
        index_1 = '0;
        for (int index = 0; index < ALLOCS; index++) begin
            index_1 = index_1 | ({4{chosen_1[index]}} & 4'(index));
            for (int set = 0; set < 2; set++) begin
                if (chosen_1[index] && (set_1 == 1'(set))) begin
                    word0_1 = word0_1 | store_word0[set][index];
                    word1_1 = word1_1 | store_word1[set][index];
                    word2_1 = word2_1 | store_word2[set][index];
                end
            end
        end
    end

    // Compare with the last valid beat for the pairing of word halves
    logic       last_hit;
    logic [3:0] last_index;
    logic       last_set;
    logic [3:0] last_symbol;
    logic       follows_1;

    assign follows_1 = hit_1 && last_hit && (last_index == index_1) && (last_set == set_1)
        && (last_symbol == symbol_1);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last_hit    <= 1'b0;
            last_index  <= '0;
            last_set    <= 1'b0;
            last_symbol <= '0;
        end else if (valid_1) begin
            last_hit    <= hit_1;
            last_index  <= index_1;
            last_set    <= set_1;
            last_symbol <= symbol_1;
        end
    end

    logic        valid_2;
    logic [3:0]  symbol_2;
    logic [9:0]  subcarrier_2;
    logic        slot_start_2;
    logic        set_2;
    logic        hit_2;
    logic [3:0]  index_2;
    logic        follows_2;
    // The touch marks read the first-pass bit from the store
    // verilator lint_off UNUSEDSIGNAL
    logic [63:0] word0_2;
    // verilator lint_on UNUSEDSIGNAL
    logic [57:0] word1_2;
    logic [29:0] word2_2;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_2      <= 1'b0;
            symbol_2     <= '0;
            subcarrier_2 <= '0;
            slot_start_2 <= 1'b0;
            set_2        <= 1'b0;
            hit_2        <= 1'b0;
            index_2      <= '0;
            follows_2    <= 1'b0;
        end else begin
            valid_2      <= valid_1;
            symbol_2     <= symbol_1;
            subcarrier_2 <= subcarrier_1;
            slot_start_2 <= slot_start_1;
            set_2        <= set_1;
            hit_2        <= hit_1;
            index_2      <= index_1;
            follows_2    <= follows_1;
        end
    end

    always_ff @(posedge clk) begin
        word0_2 <= word0_1;
        word1_2 <= word1_1;
        word2_2 <= word2_1;
    end

    assign theta = word0_2[23:0];
    assign step = word0_2[47:24];
    assign ramp = word1_2[23:0];
    assign phase_symbol = symbol_2;
    assign phase_subcarrier = subcarrier_2;

    // Classify the symbol and find the data row
    logic [13:0] dmrs_mask;
    logic [13:0] below;
    logic [13:0] current;
    logic        is_dmrs;
    logic        last_dmrs;
    logic [3:0]  data_row;
    logic [9:0]  offset;

    assign dmrs_mask = word1_2[57:44];
    assign current = 14'(1) << symbol_2;
    assign below = current - 14'd1;
    assign is_dmrs = (dmrs_mask & current) != '0;
    assign last_dmrs = (dmrs_mask & ~below & ~current) == '0;
    assign data_row = 4'($countones(~dmrs_mask & below));
    assign offset = subcarrier_2 - word1_2[33:24];

    logic        valid_3;
    logic [3:0]  symbol_3;
    logic [9:0]  subcarrier_3;
    logic        slot_start_3;
    logic        set_3;
    logic        hit_3;
    logic [3:0]  index_3;
    logic        follows_3;
    logic [7:0]  entry_3;
    logic        last_3;
    logic        dmrs_3;
    logic        output_3;
    logic        difference_3;
    logic [2:0]  shift_3;
    logic [9:0]  offset_3;
    logic [3:0]  row_3;
    logic [9:0]  base_3;
    logic [9:0]  joint_base_3;
    logic [9:0]  width_3;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_3      <= 1'b0;
            symbol_3     <= '0;
            subcarrier_3 <= '0;
            slot_start_3 <= 1'b0;
            set_3        <= 1'b0;
            hit_3        <= 1'b0;
            index_3      <= '0;
            follows_3    <= 1'b0;
            entry_3      <= '0;
            last_3       <= 1'b0;
            dmrs_3       <= 1'b0;
            output_3     <= 1'b0;
            difference_3 <= 1'b0;
            shift_3      <= '0;
            offset_3     <= '0;
            row_3        <= '0;
            base_3       <= '0;
            joint_base_3 <= '0;
            width_3      <= '0;
        end else begin
            valid_3      <= valid_2;
            symbol_3     <= symbol_2;
            subcarrier_3 <= subcarrier_2;
            slot_start_3 <= slot_start_2;
            set_3        <= set_2;
            hit_3        <= hit_2;
            index_3      <= index_2;
            follows_3    <= follows_2;
            entry_3      <= word0_2[55:48];
            last_3       <= subcarrier_2 == word1_2[43:34];
            dmrs_3       <= is_dmrs;
            output_3     <= hit_2 && word0_2[63] && (!is_dmrs || last_dmrs);
            difference_3 <= hit_2 && is_dmrs && follows_2 && (offset != '0);
            shift_3      <= is_dmrs ? word0_2[61:59] : word0_2[58:56];
            offset_3     <= offset;
            row_3        <= data_row;
            base_3       <= word2_2[9:0];
            joint_base_3 <= word2_2[19:10];
            width_3      <= word2_2[29:20];
        end
    end

    // Word address: row start plus half the offset, modulo 1024
    logic [5:0][9:0] address_rows;
    logic [1:0][9:0] address_sum;
    logic [9:0]      word;

    assign address_rows[0] = dmrs_3 ? joint_base_3 : base_3;
    assign address_rows[1] = {1'b0, offset_3[9:1]};
    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_row
        assign address_rows[bit_index+2] = (row_3[bit_index] && !dmrs_3) ? (width_3 << bit_index) : '0;
    end

    lane_csa_tree #(
        .ROWS     (6),
        .WIDTH    (10),
        .OUT_ROWS (2)
    ) u_address_tree (
        .rows_in  (address_rows),
        .rows_out (address_sum)
    );

    lane_prefix_adder #(
        .WIDTH (10)
    ) u_address_adder (
        .a        (address_sum[0]),
        .b        (address_sum[1]),
        .carry_in (1'b0),
        .sum      (word)
    );

    logic        valid_4;
    logic [3:0]  symbol_4;
    logic [9:0]  subcarrier_4;
    logic        slot_start_4;
    logic        set_4;
    logic        hit_4;
    logic [3:0]  index_4;
    logic        follows_4;
    logic [7:0]  entry_4;
    logic        last_4;
    logic        dmrs_4;
    logic        output_4;
    logic        difference_4;
    logic [2:0]  shift_4;
    logic [9:0]  word_4;
    logic        odd_4;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_4      <= 1'b0;
            symbol_4     <= '0;
            subcarrier_4 <= '0;
            slot_start_4 <= 1'b0;
            set_4        <= 1'b0;
            hit_4        <= 1'b0;
            index_4      <= '0;
            follows_4    <= 1'b0;
            entry_4      <= '0;
            last_4       <= 1'b0;
            dmrs_4       <= 1'b0;
            output_4     <= 1'b0;
            difference_4 <= 1'b0;
            shift_4      <= '0;
            word_4       <= '0;
            odd_4        <= 1'b0;
        end else begin
            valid_4      <= valid_3;
            symbol_4     <= symbol_3;
            subcarrier_4 <= subcarrier_3;
            slot_start_4 <= slot_start_3;
            set_4        <= set_3;
            hit_4        <= hit_3;
            index_4      <= index_3;
            follows_4    <= follows_3;
            entry_4      <= entry_3;
            last_4       <= last_3;
            dmrs_4       <= dmrs_3;
            output_4     <= output_3;
            difference_4 <= difference_3;
            shift_4      <= shift_3;
            word_4       <= word;
            odd_4        <= offset_3[0];
        end
    end

    // Decide the first touch of the word in its bundle
    logic first_4;

    lane_touch #(
        .ALLOCS (ALLOCS)
    ) u_touch (
        .clk              (clk),
        .clk_free         (clk_free),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .ctx_valid        (ctx_valid),
        .ctx_set          (ctx_set),
        .ctx_index        (ctx_index),
        .ctx_word         (ctx_word),
        .ctx_dmrs         (ctx_data[57:44]),
        .ctx_width        (ctx_data[29:20]),
        .ctx_base         (ctx_data[9:0]),
        .context_valid    (store_valid),
        .context_first    (store_first),
        .context_base     (store_base),
        .ahead_valid      (valid_3),
        .ahead_slot_start (slot_start_3),
        .ahead_set        (set_3),
        .beat_valid       (valid_4),
        .beat_slot_start  (slot_start_4),
        .beat_set         (set_4),
        .beat_hit         (hit_4),
        .beat_word        (word_4),
        .beat_odd         (odd_4),
        .beat_follows     (follows_4),
        .first            (first_4)
    );

    // An odd beat right behind the even beat of its word shares its op
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid      <= 1'b0;
            beat_slot_start <= 1'b0;
            beat_set        <= 1'b0;
            beat_hit        <= 1'b0;
            beat_context    <= '0;
            beat_symbol     <= '0;
            beat_subcarrier <= '0;
            beat_entry      <= '0;
            beat_last       <= 1'b0;
            beat_dmrs       <= 1'b0;
            beat_output     <= 1'b0;
            beat_first      <= 1'b0;
            beat_correlate  <= 1'b0;
            beat_difference <= 1'b0;
            beat_shift      <= '0;
            beat_word       <= '0;
            beat_odd        <= 1'b0;
            beat_follows    <= 1'b0;
            beat_paired     <= 1'b0;
        end else begin
            beat_valid      <= valid_4;
            beat_slot_start <= slot_start_4;
            beat_set        <= set_4;
            beat_hit        <= hit_4;
            beat_context    <= index_4;
            beat_symbol     <= symbol_4;
            beat_subcarrier <= subcarrier_4;
            beat_entry      <= entry_4;
            beat_last       <= last_4;
            beat_dmrs       <= dmrs_4;
            beat_output     <= output_4;
            beat_first      <= first_4;
            beat_correlate  <= hit_4 && dmrs_4 && !first_4;
            beat_difference <= difference_4;
            beat_shift      <= shift_4;
            beat_word       <= word_4;
            beat_odd        <= odd_4;
            beat_follows    <= follows_4;
            beat_paired     <= hit_4 && follows_4 && odd_4 && beat_valid && beat_hit && !beat_odd;
        end
    end

    assign busy = valid_0 || valid_1 || valid_2 || valid_3 || valid_4 || beat_valid;

endmodule
