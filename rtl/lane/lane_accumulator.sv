// Bank read-modify-write with forwarding
module lane_accumulator #(
    parameter int WINDOW = 5,
    parameter int QUEUE  = 4
) (
    input  logic                     clk,
    input  logic                     clk_free,
    input  logic                     rst_n,
    input  logic                     advance,

    // Beat at the read stage
    input  logic                     beat_valid,
    input  logic                     beat_slot_start,
    input  logic                     beat_set,
    input  logic                     beat_hit,
    input  logic [3:0]               beat_context,
    input  logic [3:0]               beat_symbol,
    input  logic [9:0]               beat_subcarrier,
    input  logic [7:0]               beat_entry,
    input  logic                     beat_last,
    input  logic                     beat_dmrs,
    input  logic                     beat_output,
    input  logic                     beat_first,
    input  logic                     beat_correlate,
    input  logic                     beat_difference,
    input  logic [2:0]               beat_shift,
    input  logic [9:0]               beat_word,
    input  logic                     beat_odd,
    input  logic                     beat_follows,
    input  logic                     beat_paired,
    input  logic [63:0]              beat_sample,

    // Bank port
    output logic                     read_request,
    output logic [9:0]               read_word,
    input  logic [127:0]             read_data,
    output logic [QUEUE-1:0]         write_pending,
    output logic [QUEUE-1:0][9:0]    write_word,
    output logic [QUEUE-1:0][127:0]  write_data,
    input  logic [QUEUE-1:0]         write_issue,

    // Beat result
    output logic                     result_valid,
    output logic                     result_slot_start,
    output logic                     result_set,
    output logic                     result_hit,
    output logic [3:0]               result_context,
    output logic [3:0]               result_symbol,
    output logic [9:0]               result_subcarrier,
    output logic [7:0]               result_entry,
    output logic                     result_last,
    output logic                     result_dmrs,
    output logic                     result_output,
    output logic                     result_correlate,
    output logic                     result_difference,
    output logic [63:0]              result_sample,
    output logic [3:0][7:0]          result_neg,
    output logic [3:0][7:0]          result_two,
    output logic [3:0][7:0]          result_one,
    output logic [63:0]              result_before,
    output logic [63:0]              result_after,
    output logic                     busy
);

    // Ops ahead, newest first
    logic              add_valid;
    logic              add_starts;
    logic [9:0]        add_word;
    logic [WINDOW:1]   window_valid;
    logic [WINDOW:1][9:0]   window_word;
    logic [WINDOW:1][127:0] window_data;

    // Read stage: issue the read with the first beat of the word. A first
    // touch writes the whole word without a read, except for an odd beat
    // whose even beat went ahead in an op of its own.
    logic        starts_op;
    logic [63:0] contribution;

    assign starts_op = beat_valid && beat_hit && !beat_paired;
    assign read_word = beat_word;

    for (genvar part = 0; part < 4; part++) begin : g_shift
        assign contribution[16*part+15:16*part] = $signed(beat_sample[16*part+15:16*part]) >>> beat_shift;
    end

    // The odd beat of a pair enters the capture stage as its even beat
    // enters the add stage.
    logic [63:0] partner_contribution;

    assign partner_contribution = (beat_valid && beat_hit && beat_paired) ? contribution : '0;

    // Capture stage
    logic        capture_valid;
    logic        capture_slot_start;
    logic        capture_set;
    logic        capture_hit;
    logic [3:0]  capture_context;
    logic [3:0]  capture_symbol;
    logic [9:0]  capture_subcarrier;
    logic [7:0]  capture_entry;
    logic        capture_last;
    logic        capture_dmrs;
    logic        capture_output;
    logic        capture_first;
    logic        capture_correlate;
    logic        capture_difference;
    logic [9:0]  capture_word;
    logic        capture_odd;
    logic        capture_follows;
    logic        capture_paired;
    logic        capture_starts;
    logic [63:0] capture_sample;
    logic [63:0] capture_contribution;

    // Skip the read when an op ahead holds the word; it is forwarded then.
    // This also keeps a word split by a gap from costing its bank a read.
    logic ahead;

    always_comb begin
        ahead = capture_valid && capture_starts && (capture_word == beat_word);
        ahead = ahead || (add_starts && (add_word == beat_word));
        for (int slot = 1; slot <= WINDOW - 2; slot++)
            ahead = ahead || (window_valid[slot] && (window_word[slot] == beat_word));
    end

    assign read_request = starts_op && !ahead && !(beat_first && !(beat_odd && beat_follows));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            capture_valid        <= 1'b0;
            capture_slot_start   <= 1'b0;
            capture_set          <= 1'b0;
            capture_hit          <= 1'b0;
            capture_context      <= '0;
            capture_symbol       <= '0;
            capture_subcarrier   <= '0;
            capture_entry        <= '0;
            capture_last         <= 1'b0;
            capture_dmrs         <= 1'b0;
            capture_output       <= 1'b0;
            capture_first        <= 1'b0;
            capture_correlate    <= 1'b0;
            capture_difference   <= 1'b0;
            capture_word         <= '0;
            capture_odd          <= 1'b0;
            capture_follows      <= 1'b0;
            capture_paired       <= 1'b0;
            capture_starts       <= 1'b0;
            capture_sample       <= '0;
            capture_contribution <= '0;
        end else begin
            capture_valid        <= beat_valid;
            capture_slot_start   <= beat_slot_start;
            capture_set          <= beat_set;
            capture_hit          <= beat_hit;
            capture_context      <= beat_context;
            capture_symbol       <= beat_symbol;
            capture_subcarrier   <= beat_subcarrier;
            capture_entry        <= beat_entry;
            capture_last         <= beat_last;
            capture_dmrs         <= beat_dmrs;
            capture_output       <= beat_output;
            capture_first        <= beat_first;
            capture_correlate    <= beat_correlate;
            capture_difference   <= beat_difference;
            capture_word         <= beat_word;
            capture_odd          <= beat_odd;
            capture_follows      <= beat_follows;
            capture_paired       <= beat_paired && beat_hit;
            capture_starts       <= starts_op;
            capture_sample       <= beat_sample;
            capture_contribution <= contribution;
        end
    end

    // Match the word against the ops ahead, one stage early
    logic [63:0]       window_old_odd;
    logic [WINDOW:1]   forward_match;
    logic [WINDOW:0]   forward_select;

    assign forward_match[1] = add_valid && add_starts && (add_word == capture_word);
    for (genvar slot = 2; slot <= WINDOW; slot++) begin : g_match
        assign forward_match[slot] = window_valid[slot-1] && (window_word[slot-1] == capture_word);
    end

    // Take the nearest op, else the bank data
    always_comb begin
        forward_select = (WINDOW + 1)'(1);
        for (int slot = WINDOW; slot >= 1; slot--) begin
            if (forward_match[slot])
                forward_select = (WINDOW + 1)'(1) << slot;
        end
    end

    // Add stage
    logic        add_slot_start;
    logic        add_set;
    logic        add_hit;
    logic [3:0]  add_context;
    logic [3:0]  add_symbol;
    logic [9:0]  add_subcarrier;
    logic [7:0]  add_entry;
    logic        add_last;
    logic        add_dmrs;
    logic        add_output;
    logic        add_correlate;
    logic        add_difference;
    logic        add_odd;
    logic        add_paired;
    logic [63:0] add_sample;
    logic [63:0] add_even_contribution;
    logic [63:0] add_odd_contribution;
    logic [WINDOW:0] add_even_select;
    logic [WINDOW:0] add_odd_select;
    logic [127:0] add_read;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            add_valid        <= 1'b0;
            add_slot_start   <= 1'b0;
            add_set          <= 1'b0;
            add_hit          <= 1'b0;
            add_context      <= '0;
            add_symbol       <= '0;
            add_subcarrier   <= '0;
            add_entry        <= '0;
            add_last         <= 1'b0;
            add_dmrs         <= 1'b0;
            add_output       <= 1'b0;
            add_correlate    <= 1'b0;
            add_difference   <= 1'b0;
            add_word         <= '0;
            add_odd          <= 1'b0;
            add_paired       <= 1'b0;
            add_starts       <= 1'b0;
            add_even_select       <= '0;
            add_odd_select        <= '0;
        end else begin
            add_valid        <= capture_valid;
            add_slot_start   <= capture_slot_start;
            add_set          <= capture_set;
            add_hit          <= capture_hit;
            add_context      <= capture_context;
            add_symbol       <= capture_symbol;
            add_subcarrier   <= capture_subcarrier;
            add_entry        <= capture_entry;
            add_last         <= capture_last;
            add_dmrs         <= capture_dmrs;
            add_output       <= capture_output;
            add_correlate    <= capture_correlate;
            add_difference   <= capture_difference;
            add_word         <= capture_word;
            add_odd          <= capture_odd;
            add_paired       <= capture_paired;
            add_starts       <= capture_valid && capture_starts;
            add_even_select       <= (capture_first && !(capture_odd && capture_follows)) ? '0 : forward_select;
            add_odd_select        <= capture_first ? '0 : forward_select;
        end
    end

    always_ff @(posedge clk) begin
        add_sample            <= capture_sample;
        add_even_contribution <= capture_odd ? '0 : capture_contribution;
        add_odd_contribution  <= capture_odd ? capture_contribution : partner_contribution;
        add_read              <= read_data;
    end

    // Newest value of the word, or zero for a first touch
    logic [63:0] even_before;
    logic [63:0] odd_before;

    always_comb begin
        even_before = {64{add_even_select[0]}} & add_read[63:0];
        odd_before = {64{add_odd_select[0]}} & add_read[127:64];
        for (int slot = 1; slot <= WINDOW; slot++) begin
            even_before = even_before | ({64{add_even_select[slot]}} & window_data[slot][63:0]);
            odd_before = odd_before | ({64{add_odd_select[slot]}} & window_data[slot][127:64]);
        end
    end

    logic [63:0]  even_after;
    logic [63:0]  odd_after;

    // A half without a beat adds zero and keeps its value
    for (genvar part = 0; part < 4; part++) begin : g_add
        lane_saturating_add u_even (
            .a   (even_before[16*part+15:16*part]),
            .b   (add_even_contribution[16*part+15:16*part]),
            .sum (even_after[16*part+15:16*part])
        );

        lane_saturating_add u_odd (
            .a   (odd_before[16*part+15:16*part]),
            .b   (add_odd_contribution[16*part+15:16*part]),
            .sum (odd_after[16*part+15:16*part])
        );
    end

    // Window of recent ops, in stream order
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            window_valid <= '0;
        end else begin
            window_valid[1] <= add_starts;
            for (int slot = 2; slot <= WINDOW; slot++)
                window_valid[slot] <= window_valid[slot-1];
        end
    end

    always_ff @(posedge clk) begin
        window_word[1] <= add_word;
        window_data[1] <= {odd_after, even_after};
        window_old_odd <= odd_before;
        for (int slot = 2; slot <= WINDOW; slot++) begin
            window_word[slot] <= window_word[slot-1];
            window_data[slot] <= window_data[slot-1];
        end
    end

    // Write-back queue. Slot 0 offers the add stage's sum to the banks
    // straight from the adder, so a write-back has four cycles, two to five
    // after its read, to find its bank without a read.
    logic             add_written;
    logic [QUEUE-1:1] pending;

    // Hold off a second write of a stalled add stage
    always_ff @(posedge clk_free) begin
        if (!rst_n)
            add_written <= 1'b0;
        else if (advance)
            add_written <= 1'b0;
        else if (write_issue[0])
            add_written <= 1'b1;
    end

    assign write_pending[0] = add_starts && !add_written;
    assign write_word[0] = add_word;
    assign write_data[0] = {odd_after, even_after};

    // Pending writes keep draining while the pipeline is stalled
    always_ff @(posedge clk_free) begin
        if (!rst_n) begin
            pending <= '0;
        end else if (advance) begin
            pending[1] <= write_pending[0] && !write_issue[0];
            for (int slot = 2; slot < QUEUE; slot++)
                pending[slot] <= pending[slot-1] && !write_issue[slot-1];
        end else begin
            pending[QUEUE-1:1] <= pending[QUEUE-1:1] & ~write_issue[QUEUE-1:1];
        end
    end

    for (genvar slot = 1; slot < QUEUE; slot++) begin : g_queue
        assign write_pending[slot] = pending[slot];
        assign write_word[slot] = window_word[slot];
        assign write_data[slot] = window_data[slot];
    end

    write_in_queue : assert property (@(posedge clk_free) disable iff (!rst_n)
        !(advance && pending[QUEUE-1] && !write_issue[QUEUE-1]));

    // Recode the sample for the correlator's products
    logic [3:0][7:0] add_neg;
    logic [3:0][7:0] add_two;
    logic [3:0][7:0] add_one;

    for (genvar part = 0; part < 4; part++) begin : g_encode
        lane_booth_encode u_encode (
            .value (add_sample[16*part+15:16*part]),
            .neg   (add_neg[part]),
            .two   (add_two[part]),
            .one   (add_one[part])
        );
    end

    // Beat result
    logic result_odd;
    logic result_paired;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_valid      <= 1'b0;
            result_slot_start <= 1'b0;
            result_set        <= 1'b0;
            result_hit        <= 1'b0;
            result_context    <= '0;
            result_symbol     <= '0;
            result_subcarrier <= '0;
            result_entry      <= '0;
            result_last       <= 1'b0;
            result_dmrs       <= 1'b0;
            result_output     <= 1'b0;
            result_correlate  <= 1'b0;
            result_difference <= 1'b0;
            result_odd        <= 1'b0;
            result_paired     <= 1'b0;
        end else begin
            result_valid      <= add_valid;
            result_slot_start <= add_slot_start;
            result_set        <= add_set;
            result_hit        <= add_hit;
            result_context    <= add_context;
            result_symbol     <= add_symbol;
            result_subcarrier <= add_subcarrier;
            result_entry      <= add_entry;
            result_last       <= add_last;
            result_dmrs       <= add_dmrs;
            result_output     <= add_output;
            result_correlate  <= add_correlate;
            result_difference <= add_difference;
            result_odd        <= add_odd;
            result_paired     <= add_paired;
        end
    end

    always_ff @(posedge clk) begin
        result_sample <= add_sample;
        result_neg    <= add_neg;
        result_two    <= add_two;
        result_one    <= add_one;
        if (add_paired)
            result_before <= window_old_odd;
        else if (add_odd)
            result_before <= odd_before;
        else
            result_before <= even_before;
    end

    // The new value of the beat's half is in its op, one slot further for
    // the odd beat of a pair.
    assign result_after = result_paired ? window_data[2][127:64]
        : result_odd ? window_data[1][127:64] : window_data[1][63:0];

    assign busy = capture_valid || add_valid || result_valid || (pending != '0);

endmodule
