// DMRS correlation and differential sums
module lane_correlator #(
    parameter int ALLOCS   = 8,
    parameter int MID_ROWS = 6
) (
    input  logic                         clk,
    input  logic                         clk_free,
    input  logic                         rst_n,
    input  logic                         advance,
    input  logic                         test_mode,

    // Beat result
    input  logic                         result_valid,
    input  logic                         result_slot_start,
    input  logic                         result_set,
    input  logic                         result_hit,
    input  logic [3:0]                   result_context,
    input  logic                         result_correlate,
    input  logic                         result_difference,
    input  logic [63:0]                  result_sample,
    input  logic [3:0][7:0]              result_neg,
    input  logic [3:0][7:0]              result_two,
    input  logic [3:0][7:0]              result_one,
    input  logic [63:0]                  result_before,

    // Sums of both sets, {Q, I} each
    output logic [1:0][ALLOCS-1:0][79:0] correlation,
    output logic [1:0][ALLOCS-1:0][79:0] difference,
    output logic [1:0][ALLOCS-1:0]       correlation_ref,
    output logic [1:0][ALLOCS-1:0]       difference_ref,
    output logic                         slot_done,
    output logic                         slot_set,
    output logic                         busy
);

    localparam int WIDTH = 34;
    localparam int ROWS  = 37;

    // The rows carry the sum plus 2^33. A sum lies within 2^32 of zero, so
    // every row and the total stay non-negative and below 2^34, and the
    // Booth constant stays positive. The two final rows can then be shifted
    // right on their own and added to the stored sum, with only the carry
    // out of bits 9:0 kept.
    localparam logic [39:0] BIAS = 40'h2_0000_0000;

    // Keep the sample of the beat before
    logic [63:0] previous;

    always_ff @(posedge clk) begin
        if (result_valid)
            previous <= result_sample;
    end

    // Sums 0 to 3: correlation I and Q, differential I and Q. The I sums
    // take yI hI + yQ hQ and the Q sums yQ hI - yI hQ over both ports.
    logic [3:0][MID_ROWS-1:0][WIDTH-1:0] middle_q;

    for (genvar sum_index = 0; sum_index < 4; sum_index++) begin : g_sum
        logic [63:0]      other;
        logic [3:0][15:0] multiplicand;
        logic [3:0][7:0]  term_neg;
        logic [3:0][7:0]  term_two;
        logic [3:0][7:0]  term_one;

        assign other = (sum_index < 2) ? result_before : previous;
        assign multiplicand = other;

        if (sum_index % 2 == 0) begin : g_in_phase
            assign term_neg = result_neg;
            assign term_two = result_two;
            assign term_one = result_one;
        end else begin : g_quadrature
            assign term_neg = {~result_neg[2], result_neg[3], ~result_neg[0], result_neg[1]};
            assign term_two = {result_two[2], result_two[3], result_two[0], result_two[1]};
            assign term_one = {result_one[2], result_one[3], result_one[0], result_one[1]};
        end

        logic [ROWS-1:0][WIDTH-1:0]     rows;
        logic [MID_ROWS-1:0][WIDTH-1:0] middle;

        lane_product_rows #(
            .TERMS  (4),
            .WIDTH  (WIDTH),
            .ADDEND (BIAS)
        ) u_rows (
            .multiplicand (multiplicand),
            .neg          (term_neg),
            .two          (term_two),
            .one          (term_one),
            .rows         (rows)
        );

        lane_csa_tree #(
            .ROWS     (ROWS),
            .WIDTH    (WIDTH),
            .OUT_ROWS (MID_ROWS)
        ) u_tree (
            .rows_in  (rows),
            .rows_out (middle)
        );

        always_ff @(posedge clk) begin
            middle_q[sum_index] <= middle;
        end
    end

    logic       valid_1;
    logic       slot_start_1;
    logic       set_1;
    logic [3:0] context_1;
    logic       correlate_1;
    logic       difference_1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_1      <= 1'b0;
            slot_start_1 <= 1'b0;
            set_1        <= 1'b0;
            context_1    <= '0;
            correlate_1  <= 1'b0;
            difference_1 <= 1'b0;
        end else begin
            valid_1      <= result_valid;
            slot_start_1 <= result_slot_start;
            set_1        <= result_set;
            context_1    <= result_context;
            correlate_1  <= result_valid && result_hit && result_correlate;
            difference_1 <= result_valid && result_hit && result_difference;
        end
    end

    // Reduce each sum to two rows and find the carry out of bits 9:0
    logic [3:0][1:0][23:0] high_2;
    logic [3:0]            carry_2;

    for (genvar sum_index = 0; sum_index < 4; sum_index++) begin : g_finish
        logic [1:0][WIDTH-1:0] final_rows;
        logic                  low_carry;

        lane_csa_tree #(
            .ROWS     (MID_ROWS),
            .WIDTH    (WIDTH),
            .OUT_ROWS (2)
        ) u_tree (
            .rows_in  (middle_q[sum_index]),
            .rows_out (final_rows)
        );

        lane_carry_out #(
            .WIDTH (10)
        ) u_low_carry (
            .a     (final_rows[0][9:0]),
            .b     (final_rows[1][9:0]),
            .carry (low_carry)
        );

        always_ff @(posedge clk) begin
            high_2[sum_index]  <= {final_rows[1][WIDTH-1:10], final_rows[0][WIDTH-1:10]};
            carry_2[sum_index] <= low_carry;
        end
    end

    // Read the sums of the beat's context ahead of the add
    logic [79:0] stored_correlation;
    logic [79:0] stored_difference;
    logic        stored_correlation_ref;
    logic        stored_difference_ref;

    always_comb begin
        {stored_difference_ref, stored_correlation_ref, stored_difference, stored_correlation} = '0;
        for (int set = 0; set < 2; set++) begin
            for (int index = 0; index < ALLOCS; index++) begin
                if ((set_1 == 1'(set)) && (context_1 == 4'(index))) begin
                    stored_correlation = stored_correlation | correlation[set][index];
                    stored_difference = stored_difference | difference[set][index];
                    stored_correlation_ref = stored_correlation_ref | correlation_ref[set][index];
                    stored_difference_ref = stored_difference_ref | difference_ref[set][index];
                end
            end
        end
    end

    logic        valid_2;
    logic        slot_start_2;
    logic        set_2;
    logic [3:0]  context_2;
    logic        correlate_2;
    logic        difference_2;
    logic [79:0] base_correlation_2;
    logic [79:0] base_difference_2;
    logic        chain_correlation_2;
    logic        chain_difference_2;

    // The beat ahead may still change the stored sums: take its result
    // when it adds to the same context, and zero when it clears the set.
    // A slot start beat starts from zero itself.
    logic same_context;
    logic cleared;

    assign same_context = valid_2 && (set_2 == set_1) && (context_2 == context_1);
    assign cleared = slot_start_1 || (valid_2 && slot_start_2 && (set_2 == set_1));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_2             <= 1'b0;
            slot_start_2        <= 1'b0;
            set_2               <= 1'b0;
            context_2           <= '0;
            correlate_2         <= 1'b0;
            difference_2        <= 1'b0;
            chain_correlation_2 <= 1'b0;
            chain_difference_2  <= 1'b0;
        end else begin
            valid_2             <= valid_1;
            slot_start_2        <= slot_start_1;
            set_2               <= set_1;
            context_2           <= context_1;
            correlate_2         <= correlate_1;
            difference_2        <= difference_1;
            chain_correlation_2 <= same_context && correlate_2 && !slot_start_1;
            chain_difference_2  <= same_context && difference_2 && !slot_start_1;
        end
    end

    always_ff @(posedge clk) begin
        base_correlation_2 <= (stored_correlation_ref && !cleared) ? stored_correlation : '0;
        base_difference_2  <= (stored_difference_ref && !cleared) ? stored_difference : '0;
    end

    // Start from the stored sum or from the result of the beat ahead
    logic [79:0] last_correlation;
    logic [79:0] last_difference;
    logic [79:0] sum_correlation;
    logic [79:0] sum_difference;
    logic [79:0] start_correlation;
    logic [79:0] start_difference;

    assign start_correlation = chain_correlation_2 ? last_correlation : base_correlation_2;
    assign start_difference = chain_difference_2 ? last_difference : base_difference_2;

    // Add the two rows, less the bias of 2^23 after the shift, to the
    // start value. Flipping bit 23 of one row and extending its sign
    // subtracts the bias.
    logic [3:0][39:0] start;
    logic [3:0][39:0] total;

    assign start = {start_difference, start_correlation};

    for (genvar sum_index = 0; sum_index < 4; sum_index++) begin : g_add
        logic [2:0][39:0] operands;
        logic [1:0][39:0] pair;

        assign operands[0] = start[sum_index];
        assign operands[1] = {{16{~high_2[sum_index][0][23]}}, ~high_2[sum_index][0][23], high_2[sum_index][0][22:0]};
        assign operands[2] = {16'd0, high_2[sum_index][1]};

        lane_csa_tree #(
            .ROWS     (3),
            .WIDTH    (40),
            .OUT_ROWS (2)
        ) u_tree (
            .rows_in  (operands),
            .rows_out (pair)
        );

        lane_prefix_adder #(
            .WIDTH (40)
        ) u_adder (
            .a        (pair[0]),
            .b        (pair[1]),
            .carry_in (carry_2[sum_index]),
            .sum      (total[sum_index])
        );
    end

    assign sum_correlation = {total[1], total[0]};
    assign sum_difference = {total[3], total[2]};

    // Write the context's sums, each behind its own clock gate. The gates
    // run on the free clock and open only while the pipeline advances.
    for (genvar set = 0; set < 2; set++) begin : g_set
        for (genvar index = 0; index < ALLOCS; index++) begin : g_context
            logic selected;

            assign selected = advance && (set_2 == 1'(set)) && (context_2 == 4'(index));

            lane_gated_register #(
                .WIDTH (80),
                .RESET (1'b0)
            ) u_correlation (
                .clk       (clk_free),
                .rst_n     (rst_n),
                .enable    (selected && correlate_2),
                .test_mode (test_mode),
                .data      (sum_correlation),
                .value     (correlation[set][index])
            );

            lane_gated_register #(
                .WIDTH (80),
                .RESET (1'b0)
            ) u_difference (
                .clk       (clk_free),
                .rst_n     (rst_n),
                .enable    (selected && difference_2),
                .test_mode (test_mode),
                .data      (sum_difference),
                .value     (difference[set][index])
            );
        end
    end

    // Set the reference flags; a slot start clears its set first
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            correlation_ref  <= '0;
            difference_ref   <= '0;
        end else if (valid_2) begin
            if (slot_start_2) begin
                correlation_ref[set_2] <= '0;
                difference_ref[set_2] <= '0;
            end
            for (int index = 0; index < ALLOCS; index++) begin
                if (context_2 == 4'(index)) begin
                    if (correlate_2)
                        correlation_ref[set_2][index] <= 1'b1;
                    if (difference_2)
                        difference_ref[set_2][index] <= 1'b1;
                end
            end
        end
    end

    // Keep the newest sums for the beat behind
    always_ff @(posedge clk) begin
        if (valid_2 && correlate_2)
            last_correlation <= sum_correlation;
        if (valid_2 && difference_2)
            last_difference <= sum_difference;
    end

    assign slot_done = valid_2 && slot_start_2;
    assign slot_set = set_2;
    assign busy = result_valid || valid_1 || valid_2;

endmodule
