// Lane distributor
module top_distributor (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 count_rst_n,
    input  logic                 test_mode,

    // FIFO flush and the slot starts each lane took before it
    input  logic                 flush,
    input  logic                 flush_done,
    input  logic [3:0][3:0]      slot_count,

    // FIFO heads
    input  logic [3:0]           head_valid,
    input  logic [3:0][63:0]     head_data,
    input  logic                 head_last,
    input  logic [3:0][2:0]      head_user,
    output logic [3:0]           pop,

    // operating mode
    input  logic                 hold_slot,
    input  logic                 discard,
    input  logic                 freeze,
    input  logic                 stall,
    input  logic                 pass_busy,
    output logic                 stopped,

    // configuration beats to the parser
    input  logic                 cfg_ready,
    input  logic                 cfg_pending,
    output logic                 cfg_valid,
    output logic [63:0]          cfg_data,
    output logic                 cfg_last,
    output logic                 cfg_cut,
    input  logic                 slot_number_load,
    input  logic [9:0]           slot_number_value,

    // slot events
    output logic                 slot_start,
    output logic [9:0]           slot_number,
    output logic                 next_set,

    // beats to the partitions
    output logic                 beat_valid,
    output logic [3:0][63:0]     beat_data,
    output logic [3:0]           beat_sym,
    output logic [9:0]           beat_sc,
    output logic                 beat_slot_start,
    output logic                 beat_set,

    // error pulses
    output logic                 err_wrong_lane,
    output logic                 err_misalign
);

    logic        aligned;
    logic [3:0]  data_head;
    logic [3:0]  cfg_head;
    logic [3:0]  sym_flag;
    logic [3:0]  slot_flag;
    logic        all_data;
    logic        agree;
    logic        take;
    logic        take_slot;
    logic        slot_wait;
    logic [3:0]  drop;
    logic        sleep_drop;
    logic        sleep_slot;
    logic        cfg_take;
    logic [3:0]  sym_next;
    logic [9:0]  sc_next;
    logic [9:0]  slot_next;
    logic        data_load;
    logic        data_clock;
    logic        in_step;
    logic        flush_load;
    logic        deciding;
    logic        went_on;
    logic        afresh;
    logic        decide;
    logic        common_start;
    logic        all_start;
    logic [3:0]  skip_zero;
    logic [3:0]  start_pop;
    logic [3:0]  realign_drop;
    logic [3:0][3:0] popped;
    logic [3:0][3:0] reference;
    logic [3:0][3:0] taken;
    logic [3:0][3:0] skip;
    logic [3:0]  most_taken;

    // Classify the heads
    for (genvar lane = 0; lane < 4; lane++) begin : g_head
        assign data_head[lane] = head_valid[lane] & ~head_user[lane][2];
        assign cfg_head[lane]  = head_valid[lane] & head_user[lane][2];
        assign sym_flag[lane]  = head_user[lane][0];
        assign slot_flag[lane] = head_user[lane][1];
    end

    assign all_data = &data_head;
    assign agree = (sym_flag == {4{sym_flag[0]}}) && (slot_flag == {4{slot_flag[0]}});

    // Take a data beat from all four lanes together
    always_comb begin
        take = 1'b0;
        if (aligned && all_data && agree && !discard && !freeze && !stall) begin
            if (slot_flag[0])
                take = !hold_slot && !slot_wait;
            else
                take = 1'b1;
        end
    end

    assign take_slot = take & slot_flag[0];
    assign err_misalign = aligned && all_data && !agree && !discard && !freeze;

    // Drop data beats of all four lanes together while asleep, so the lanes
    // stay in step while lane 0 waits on configuration beats. A slot start
    // waits for the committed packets, because it takes a SLOTNUM number.
    assign sleep_drop = discard && in_step && !freeze && all_data && !(slot_flag[0] && slot_wait);
    assign sleep_slot = sleep_drop & slot_flag[0];

    // Drop data beats lane by lane while resynchronizing, up to the slot
    // start at which the lane resumes. A lane skips whole slots until its
    // skip count is used up, and holds a slot start while the source's
    // restart is undecided.
    for (genvar lane = 0; lane < 4; lane++) begin : g_skip
        assign skip_zero[lane] = skip[lane] == '0;
        assign realign_drop[lane] = data_head[lane] && !(slot_flag[lane] && (skip_zero[lane] || deciding));
        assign start_pop[lane] = pop[lane] && data_head[lane] && slot_flag[lane];
        assign taken[lane] = popped[lane] - reference[lane];
    end

    assign all_start = all_data && (&slot_flag) && (&skip_zero) && !deciding && !flush_done && !flush_load;

    always_comb begin
        drop = '0;
        if (sleep_drop)
            drop = data_head;
        else if (!aligned && !freeze && (!discard || !in_step) && !flush_done && !flush_load)
            drop = realign_drop;
    end

    // Hold slot starts on the pass and packet state of the cycle before, so
    // the far scheduler and parser stay out of the FIFO read. A pass or a
    // packet that begins in that cycle is announced by the slot start or the
    // configuration beat taken just before, which hold the next cycle too.
    always_ff @(posedge clk) begin
        if (!rst_n)
            slot_wait <= 1'b0;
        else
            slot_wait <= pass_busy || cfg_pending || take_slot || slot_start || cfg_take;
    end

    // Take configuration beats alone
    assign cfg_take = cfg_head[0] && cfg_ready && !freeze;
    assign err_wrong_lane = |cfg_head[3:1] && !freeze;
    assign cfg_valid = cfg_take;
    assign cfg_data = head_data[0];
    assign cfg_last = head_last;
    assign cfg_cut = data_head[0];

    always_comb begin
        pop = {4{take}} | drop;
        pop[0] = pop[0] | cfg_take;
        if (!freeze)
            pop[3:1] = pop[3:1] | cfg_head[3:1];
    end

    // The sequencer reads the stop condition a cycle late, from a register:
    // combined with the heads' flags it left 84 ps of setup at placement
    // (run top_cts_2). The condition holds once met, since hold_slot keeps
    // every slot start at its head while the sequencer waits on it.
    always_ff @(posedge clk) begin
        if (!rst_n)
            stopped <= 1'b1;
        else
            stopped <= !aligned || (all_data && (&slot_flag));
    end

    // Resynchronize until every head is the slot start at which its lane
    // resumes. The lanes stay in step through a sleep, whose drops take all
    // four together, and lose it with a flush or a misalignment.
    always_ff @(posedge clk) begin
        if (!rst_n)
            aligned <= 1'b0;
        else if (flush || discard || freeze || err_misalign)
            aligned <= 1'b0;
        else if (!aligned && all_start)
            aligned <= 1'b1;
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            in_step <= 1'b0;
        else if (flush || err_misalign)
            in_step <= 1'b0;
        else if (!in_step && all_start)
            in_step <= 1'b1;
    end

    // Count each lane's slot starts. A flush sets the count to the starts
    // that the lane took at its pin, flushed ones included, and a slot start
    // of all four lanes together marks the common reference. Neither is
    // cleared by a lone reset, so the next flush compares the lanes against
    // the last slot start they shared.
    assign common_start = take_slot || (sleep_slot && (&slot_flag));

    for (genvar lane = 0; lane < 4; lane++) begin : g_count
        always_ff @(posedge clk) begin
            if (!count_rst_n) begin
                popped[lane]    <= '0;
                reference[lane] <= '0;
            end else begin
                if (flush_done)
                    popped[lane] <= slot_count[lane];
                else if (start_pop[lane])
                    popped[lane] <= popped[lane] + 4'd1;
                if (common_start)
                    reference[lane] <= popped[lane] + 4'd1;
            end
        end
    end

    // Resume every lane at the first slot start that no lane took before
    // the flush: a lane skips as many slot starts as it lags the lane that
    // took the most since the common reference
    always_comb begin
        most_taken = taken[0];
        for (int lane = 1; lane < 4; lane++)
            if (taken[lane] > most_taken)
                most_taken = taken[lane];
    end

    always_ff @(posedge clk) begin
        if (!rst_n)
            flush_load <= 1'b0;
        else
            flush_load <= flush_done;
    end

    // Tell from each lane's first data beat after the flush whether the
    // source went on with its streams or started them afresh. While
    // deciding, every data head is its lane's first, since only a beat that
    // is not a slot start leaves, and that beat decides at once. If every
    // first beat is a slot start, every lane resumes at its own head.
    // Note that a source that goes on and has stopped every lane exactly at
    // a slot boundary, one lane a whole slot ahead of another, gives the
    // same heads. That needs slots of at most 67 beats a lane, and the
    // block then takes it as a fresh start, so the lanes resume a slot apart.
    assign went_on = |(data_head & ~slot_flag);
    assign afresh = all_data && (&slot_flag);
    assign decide = deciding && (went_on || afresh) && !freeze && !flush_done && !flush_load;

    always_ff @(posedge clk) begin
        if (!rst_n)
            deciding <= 1'b1;
        else if (flush)
            deciding <= 1'b1;
        else if (decide)
            deciding <= 1'b0;
    end

    for (genvar lane = 0; lane < 4; lane++) begin : g_skip_count
        always_ff @(posedge clk) begin
            if (!rst_n)
                skip[lane] <= '0;
            else if (flush_load)
                skip[lane] <= most_taken - taken[lane];
            else if (decide && !went_on)
                skip[lane] <= '0;
            else if (realign_drop[lane] && drop[lane] && slot_flag[lane])
                skip[lane] <= skip[lane] - 4'd1;
        end
    end

    // Number the beat from the previous one
    always_comb begin
        sym_next = beat_sym;
        sc_next  = beat_sc;
        if (slot_flag[0]) begin
            sym_next = '0;
            sc_next  = '0;
        end else if (sym_flag[0]) begin
            if (beat_sym != 4'd15)
                sym_next = beat_sym + 4'd1;
            sc_next = '0;
        end else if (beat_sc != 10'd1023) begin
            sc_next = beat_sc + 10'd1;
        end
    end

    // Count slots
    always_ff @(posedge clk) begin
        if (!rst_n)
            slot_next <= '0;
        else if (slot_number_load)
            slot_next <= slot_number_value;
        else if (take_slot || sleep_slot)
            slot_next <= slot_next + 10'd1;
    end

    // Register the slot event
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_start  <= 1'b0;
            slot_number <= '0;
            next_set    <= 1'b0;
        end else begin
            slot_start <= take_slot;
            if (take_slot) begin
                slot_number <= slot_next;
                next_set    <= beat_set;
            end
        end
    end

    // Register the beat and hold it while stalled. The set starts at 1, so
    // the first slot after reset uses set 0.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid      <= 1'b0;
            beat_sym        <= '0;
            beat_sc         <= '0;
            beat_slot_start <= 1'b0;
            beat_set        <= 1'b1;
        end else if (!stall) begin
            beat_valid      <= take;
            beat_slot_start <= take_slot;
            if (take) begin
                beat_sym  <= sym_next;
                beat_sc   <= sc_next;
                if (take_slot)
                    beat_set <= ~beat_set;
            end
        end
    end

    // Load the samples through a clock gate, since they follow beat_valid
    assign data_load = take || !rst_n;

    cmb_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (data_load),
        .test_mode (test_mode),
        .gclk      (data_clock)
    );

    always_ff @(posedge data_clock) begin
        beat_data <= head_data;
    end

endmodule
