// Allocation scheduler and loop
module top_scheduler #(
    parameter int ALLOCS = 8,
    parameter int RPT_LATENCY = 4
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 slot_start,
    input  logic [9:0]           slot_number,
    input  logic                 next_set,
    input  logic                 pass_enable,
    output logic                 pass_busy,
    input  logic                 cfg_valid,
    input  logic [3:0]           cfg_type,
    input  logic [7:0]           cfg_entry,
    input  logic [15:0]          cfg_header,
    input  logic [127:0]         cfg_payload,
    output logic                 cfg_ready,
    input  logic [3:0]           rpt_valid,
    input  logic [3:0][80:0]     rpt_data,
    output logic [5:0]           rpt_sel,
    output logic                 ctx_valid,
    output logic                 ctx_set,
    output logic [3:0]           ctx_index,
    output logic [1:0]           ctx_word,
    output logic [63:0]          ctx_data,
    input  logic                 clear_started,
    input  logic                 clear_entries,
    output logic                 err_alloc_overflow,
    output logic                 err_alloc_range,
    output logic                 err_bundle_lost,
    output logic                 err_sleep_lost,
    input  logic                 bist_sel,
    input  logic                 bist_alloc_ce,
    input  logic                 bist_alloc_we,
    input  logic [7:0]           bist_alloc_addr,
    input  logic [63:0]          bist_alloc_wdata,
    output logic [63:0]          bist_alloc_rdata,
    input  logic                 bist_state_ce,
    input  logic                 bist_state_we,
    input  logic [7:0]           bist_state_addr,
    input  logic [127:0]         bist_state_wdata,
    output logic [127:0]         bist_state_rdata
);

    // One CORDIC run from start to the next start
    localparam int CORDIC_PERIOD = 17;

    localparam logic [3:0] TYPE_ALLOC   = 4'd1;
    localparam logic [3:0] TYPE_STATE   = 4'd2;
    localparam logic [3:0] TYPE_GAINS   = 4'd3;
    localparam logic [3:0] TYPE_RELEASE = 4'd4;

    localparam logic [3:0] CONTEXTS = 4'(ALLOCS);

    typedef enum logic [2:0] {
        IDLE,
        PACKET,
        WAIT_REPORTS,
        REPORT,
        PRELOAD
    } phase_t;

    phase_t         phase_q;
    phase_t         phase_next;
    logic           start_request;
    logic           start_pending_q;
    logic           start_pending_next;
    logic [9:0]     slot_next_q;
    logic           pass_set_q;
    logic           packet_accept;
    logic           reports_ready;
    logic           report_done;
    logic           preload_done;

    logic [3:0]     packet_type_q;
    logic [7:0]     packet_entry_q;
    logic [1:0]     packet_step_q;
    logic           packet_done;
    logic           alloc_check;
    logic           alloc_commit;
    logic           state_write;
    logic           release_entry;
    logic           entry_written;

    logic [3:0]     kp_q;
    logic [3:0]     kf_q;
    logic [3:0]     kr_q;
    logic [3:0]     kt_q;

    logic [255:0]   valid_q;
    logic [255:0]   started_q;
    logic [7:0]     table_index;
    logic           drop_valid;
    logic           mark_started;
    logic           final_preloaded_q;
    logic           sleep_lost;

    logic [7:0]     ctx_entry_q [0:2*ALLOCS-1];
    logic [2*ALLOCS-1:0] ctx_loaded_q;
    logic [2*ALLOCS-1:0] ctx_dirty_q;
    logic [2*ALLOCS-1:0] ctx_in_pass;
    logic [2*ALLOCS-1:0] ctx_target;
    logic           ctx_commit;
    logic [3:0]     ctx_count_q;

    logic [3:0]     reports_seen_q;

    logic [3:0]     report_index_q;
    logic [4:0]     gap_q;
    logic [4:0]     select_q;
    logic           select_kind_q;
    logic [1:0]     select_lane_q;
    logic           select_fix_q;
    logic           issuing_q;
    logic           report_wanted;
    logic           issue_phase;
    logic           front_done;
    logic [1:0]     in_flight_q;
    logic [8:0]     tag_pipe_q [0:RPT_LATENCY-1];
    logic [8:0]     report_tag;

    logic [80:0]    lane_q;
    logic [8:0]     lane_tag_q;
    logic           lane_first;
    logic [20:0]    low_i_q;
    logic [20:0]    low_q_q;
    logic [20:0]    high_i_q;
    logic [20:0]    high_q_q;
    logic           carry_i_q;
    logic           carry_q_q;
    logic [20:0]    high_i_sum;
    logic [20:0]    high_q_sum;
    logic [41:0]    sum_i;
    logic [41:0]    sum_q;
    logic           sum_ref_q;
    logic [6:0]     sum_tag_q;

    logic           angle_start;
    logic           phase_start;
    logic           ramp_start;
    logic           phase_done;
    logic           ramp_done;
    logic [23:0]    phase_angle;
    logic [23:0]    ramp_angle;
    logic [7:0]     report_entry;
    logic [7:0]     run_entry_q [0:3];
    logic [3:0]     run_phase_q;
    logic [3:0]     run_ramp_q;
    logic [1:0]     run_write_q;
    logic [1:0]     run_read_q;
    logic [7:0]     update_entry;
    logic           update_phase;
    logic           update_ramp;
    logic           update_any;
    logic [3:1]     update_step_q;
    logic [23:0]    theta_delta_q;
    logic [23:0]    f_delta_q;
    logic [23:0]    r_delta_q;
    logic [23:0]    rho_delta_q;
    logic [4:0]     ramp_shift;

    logic           scan_found;
    logic [7:0]     scan_entry;
    logic           scan_finished;
    logic           read_issue;
    logic           read_valid_q;
    logic [7:0]     read_entry_q;
    logic           capture_valid_q;
    logic [7:0]     capture_entry_q;
    logic [63:0]    alloc_word_q;
    logic           fields_load;
    logic           eval_valid_q;
    logic           flush;
    logic           lost;
    logic           overflow;
    logic           place;
    logic [4:1]     emit_step_q;

    logic [7:0]     e_entry;
    logic           e_started;
    logic           e_active;
    logic           e_first;
    logic           e_final;
    logic [2:0]     e_data_shift;
    logic [13:0]    e_dmrs;
    logic [9:0]     e_base;
    logic [9:0]     e_width;
    logic [9:0]     e_j0;
    logic [9:0]     e_j1;
    logic [2:0]     e_estimate_shift;
    logic [9:0]     e_estimate_base;
    logic           range_ok;

    logic [127:0]   state_q;
    logic           state_ce;
    logic           state_we;
    logic [7:0]     state_addr;
    logic [127:0]   state_rdata;
    logic           alloc_ce;
    logic           alloc_we;
    logic [7:0]     alloc_addr;
    logic [63:0]    alloc_rdata;

    logic           clear_word_q;

    logic           err_alloc_overflow_q;
    logic           err_alloc_range_q;
    logic           err_bundle_lost_q;
    logic           err_sleep_lost_q;

    // Sequence the pass and the packet writes
    assign start_request = slot_start && pass_enable && ((phase_q == IDLE) || (phase_q == PACKET));
    assign packet_accept = (phase_q == IDLE) && !start_pending_q && cfg_valid;
    assign reports_ready = (phase_q == WAIT_REPORTS) && (&reports_seen_q);

    always_comb begin
        phase_next         = phase_q;
        start_pending_next = start_pending_q;
        case (phase_q)
            IDLE: begin
                if (packet_accept) begin
                    phase_next         = PACKET;
                    start_pending_next = start_request;
                end else if (start_request || start_pending_q) begin
                    phase_next         = WAIT_REPORTS;
                    start_pending_next = 1'b0;
                end
            end
            PACKET: begin
                if (start_request) begin
                    start_pending_next = 1'b1;
                end
                if (packet_done) begin
                    phase_next = IDLE;
                end
            end
            WAIT_REPORTS: begin
                if (reports_ready) begin
                    phase_next = REPORT;
                end
            end
            REPORT: begin
                if (report_done) begin
                    phase_next = PRELOAD;
                end
            end
            PRELOAD: begin
                if (preload_done) begin
                    phase_next = IDLE;
                end
            end
            default: begin
                phase_next = IDLE;
            end
        endcase
    end

    // Register the busy and ready flags from the next state, so they leave
    // on flip-flops and keep the timing of the decoded state exactly
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase_q         <= IDLE;
            start_pending_q <= 1'b0;
            pass_busy       <= 1'b0;
            cfg_ready       <= 1'b1;
        end else begin
            phase_q         <= phase_next;
            start_pending_q <= start_pending_next;
            pass_busy       <= (phase_next != IDLE) || start_pending_next;
            cfg_ready       <= (phase_next == IDLE) && !start_pending_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_next_q <= 10'd0;
            pass_set_q  <= 1'b0;
        end else if (start_request) begin
            slot_next_q <= slot_number + 10'd1;
            pass_set_q  <= next_set;
        end
    end

    // Latch the report pulses
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reports_seen_q <= 4'd0;
        end else if (clear_started || clear_entries) begin
            reports_seen_q <= 4'd0;
        end else if (reports_ready) begin
            reports_seen_q <= rpt_valid;
        end else begin
            reports_seen_q <= reports_seen_q | rpt_valid;
        end
    end

    // Step through the packet write
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            packet_type_q  <= 4'd0;
            packet_entry_q <= 8'd0;
            packet_step_q  <= 2'd0;
        end else if (packet_accept) begin
            packet_type_q  <= cfg_type;
            packet_entry_q <= cfg_entry;
            packet_step_q  <= 2'd0;
        end else if (phase_q == PACKET) begin
            packet_step_q <= packet_step_q + 2'd1;
        end
    end

    // The range check of an ALLOC waits three cycles for the field pipeline.
    assign alloc_check   = (phase_q == PACKET) && (packet_type_q == TYPE_ALLOC) && (packet_step_q == 2'd3);
    assign alloc_commit  = alloc_check && range_ok;
    assign state_write   = (phase_q == PACKET) && (packet_type_q == TYPE_STATE) && (packet_step_q == 2'd0);
    assign release_entry = (phase_q == PACKET) && (packet_type_q == TYPE_RELEASE) && (packet_step_q == 2'd0);
    assign entry_written = alloc_commit || state_write || release_entry;
    assign packet_done   = (packet_type_q != TYPE_ALLOC) || (packet_step_q == 2'd3);

    // Load the gains
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            kp_q <= 4'd2;
            kf_q <= 4'd7;
            kr_q <= 4'd12;
            kt_q <= 4'd2;
        end else if (packet_accept && (cfg_type == TYPE_GAINS)) begin
            kt_q <= cfg_header[15:12];
            kr_q <= cfg_header[11:8];
            kf_q <= cfg_header[7:4];
            kp_q <= cfg_header[3:0];
        end
    end

    // Update the valid and started marks
    assign table_index  = (phase_q == PACKET) ? packet_entry_q : e_entry;
    // An active entry at its final position is dropped even when it gets no context.
    assign drop_valid   = release_entry || (flush && (lost || e_final));
    assign mark_started = place;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_q   <= '0;
            started_q <= '0;
        end else if (clear_entries) begin
            valid_q   <= '0;
            started_q <= '0;
        end else begin
            if (clear_started) begin
                started_q <= '0;
            end else if (mark_started) begin
                started_q[table_index] <= 1'b1;
            end else if (alloc_commit) begin
                started_q[table_index] <= 1'b0;
            end
            if (clear_started) begin
                valid_q <= valid_q & ~started_q;
            end
            if (alloc_commit) begin
                valid_q[table_index] <= 1'b1;
            end else if (drop_valid) begin
                valid_q[table_index] <= 1'b0;
            end
        end
    end

    // Drop the bundles in progress on entering SLEEP
    // An entry goes invalid when its final pass is preloaded, so a flag keeps that preload until
    // the slot starts. A sleep can skip that slot, and the bundle is then lost.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            final_preloaded_q <= 1'b0;
        end else if (place && e_final) begin
            final_preloaded_q <= 1'b1;
        end else if (slot_start || clear_started || clear_entries) begin
            final_preloaded_q <= 1'b0;
        end
    end

    assign sleep_lost = clear_started && (final_preloaded_q || (|(valid_q & started_q)));

    // Keep the contexts of both sets
    // Set 0 holds contexts 0 to ALLOCS - 1 and set 1 the rest.
    assign ctx_commit = emit_step_q[4];

    always_comb begin
        for (int c = 0; c < 2 * ALLOCS; c++) begin
            ctx_in_pass[c] = pass_set_q == 1'(c / ALLOCS);
            ctx_target[c]  = ctx_in_pass[c] && (ctx_count_q == 4'(c % ALLOCS));
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ctx_loaded_q <= '0;
            ctx_dirty_q  <= '0;
        end else begin
            if (clear_started || clear_entries) begin
                ctx_loaded_q <= '0;
            end else if (report_done) begin
                ctx_loaded_q <= ctx_loaded_q & ~ctx_in_pass;
            end else if (ctx_commit) begin
                ctx_loaded_q <= ctx_loaded_q | ctx_target;
            end
            for (int c = 0; c < 2 * ALLOCS; c++) begin
                if (entry_written && (ctx_entry_q[c] == packet_entry_q)) begin
                    ctx_dirty_q[c] <= 1'b1;
                end else if (ctx_commit && ctx_target[c]) begin
                    ctx_dirty_q[c] <= 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int c = 0; c < 2 * ALLOCS; c++) begin
            if (ctx_commit && ctx_target[c]) begin
                ctx_entry_q[c] <= e_entry;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ctx_count_q <= 4'd0;
        end else if (report_done) begin
            ctx_count_q <= 4'd0;
        end else if (ctx_commit) begin
            ctx_count_q <= ctx_count_q + 4'd1;
        end
    end

    // Pick the contexts with a report to take
    always_comb begin
        report_wanted = 1'b0;
        for (int c = 0; c < 2 * ALLOCS; c++) begin
            if (ctx_in_pass[c] && (report_index_q == 4'(c % ALLOCS))) begin
                report_wanted = ctx_loaded_q[c] && !ctx_dirty_q[c];
            end
        end
    end

    assign front_done  = (report_index_q == CONTEXTS) && !issuing_q;
    assign issue_phase = (phase_q == REPORT) && !issuing_q && (report_index_q != CONTEXTS)
                         && report_wanted && (gap_q == 5'd0);

    // Issue the selects
    // A context holds its C select for four cycles, one lane a cycle, then its D select. A fifth
    // cycle after each adds the last carry of the split accumulator. Contexts start one CORDIC run
    // apart, so the loop needs no queue.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            select_q       <= 5'd0;
            select_kind_q  <= 1'b0;
            select_lane_q  <= 2'd0;
            select_fix_q   <= 1'b0;
            issuing_q      <= 1'b0;
            report_index_q <= 4'd0;
            gap_q          <= 5'd0;
        end else begin
            if (gap_q != 5'd0) begin
                gap_q <= gap_q - 5'd1;
            end
            if (reports_ready) begin
                issuing_q      <= 1'b0;
                report_index_q <= 4'd0;
                gap_q          <= 5'd0;
            end else if (phase_q == REPORT) begin
                if (issuing_q) begin
                    if (select_fix_q) begin
                        issuing_q     <= !select_kind_q;
                        select_kind_q <= 1'b1;
                        select_lane_q <= 2'd0;
                        select_fix_q  <= 1'b0;
                    end else if (select_lane_q == 2'd3) begin
                        select_fix_q <= 1'b1;
                    end else begin
                        select_lane_q <= select_lane_q + 2'd1;
                    end
                end else if (issue_phase) begin
                    select_q       <= {pass_set_q, report_index_q};
                    select_kind_q  <= 1'b0;
                    select_lane_q  <= 2'd0;
                    select_fix_q   <= 1'b0;
                    issuing_q      <= 1'b1;
                    gap_q          <= 5'(CORDIC_PERIOD - 1);
                    report_index_q <= report_index_q + 4'd1;
                end else if ((report_index_q != CONTEXTS) && !report_wanted) begin
                    report_index_q <= report_index_q + 4'd1;
                end
            end
        end
    end

    assign rpt_sel = {select_q[4], select_kind_q, select_q[3:0]};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_flight_q <= 2'd0;
        end else if (issue_phase && !update_step_q[3]) begin
            in_flight_q <= in_flight_q + 2'd1;
        end else if (!issue_phase && update_step_q[3]) begin
            in_flight_q <= in_flight_q - 2'd1;
        end
    end

    assign report_done = (phase_q == REPORT) && front_done && (in_flight_q == 2'd0);

    // Delay the select tags to the report data
    // A tag holds valid, kind, context, carry cycle and lane.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int k = 0; k < RPT_LATENCY; k++) begin
                tag_pipe_q[k] <= 9'd0;
            end
        end else begin
            tag_pipe_q[0] <= {issuing_q, select_kind_q, select_q[3:0], select_fix_q, select_lane_q};
            for (int k = 1; k < RPT_LATENCY; k++) begin
                tag_pipe_q[k] <= tag_pipe_q[k - 1];
            end
        end
    end

    assign report_tag = tag_pipe_q[RPT_LATENCY - 1];

    // Take one lane a cycle
    // The reports cross the die from all four partitions, so they are registered before the add.
    always_ff @(posedge clk) begin
        if (report_tag[2]) begin
            lane_q <= 81'd0;
        end else begin
            case (report_tag[1:0])
                2'd0:    lane_q <= rpt_data[0];
                2'd1:    lane_q <= rpt_data[1];
                2'd2:    lane_q <= rpt_data[2];
                default: lane_q <= rpt_data[3];
            endcase
        end
    end

    // Add up the lanes in two halves
    // The carry of the low half reaches the high half one cycle later, as the low bit of a
    // one-bit-wider add.
    assign lane_first = !lane_tag_q[2] && (lane_tag_q[1:0] == 2'd0);
    assign high_i_sum = 21'(({lane_first ? 21'd0 : high_i_q, 1'b1}
                             + {{2{lane_q[39]}}, lane_q[39:21], carry_i_q && !lane_first}) >> 1);
    assign high_q_sum = 21'(({lane_first ? 21'd0 : high_q_q, 1'b1}
                             + {{2{lane_q[79]}}, lane_q[79:61], carry_q_q && !lane_first}) >> 1);

    always_ff @(posedge clk) begin
        {carry_i_q, low_i_q} <= {1'b0, lane_first ? 21'd0 : low_i_q} + {1'b0, lane_q[20:0]};
        {carry_q_q, low_q_q} <= {1'b0, lane_first ? 21'd0 : low_q_q} + {1'b0, lane_q[60:40]};
        high_i_q  <= high_i_sum;
        high_q_q  <= high_q_sum;
        sum_ref_q <= (!lane_first && sum_ref_q) || lane_q[80];
    end

    assign sum_i = {high_i_q, low_i_q};
    assign sum_q = {high_q_q, low_q_q};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_tag_q <= 9'd0;
            sum_tag_q  <= 7'd0;
        end else begin
            lane_tag_q <= report_tag;
            sum_tag_q  <= lane_tag_q[8:2];
        end
    end

    // Run the two angles
    assign angle_start = sum_tag_q[6] && sum_tag_q[0];
    assign phase_start = angle_start && !sum_tag_q[5];
    assign ramp_start  = angle_start && sum_tag_q[5];

    top_cordic u_cordic (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (angle_start),
        .kind        (sum_tag_q[5]),
        .x_in        (sum_i),
        .y_in        (sum_q),
        .phase_done  (phase_done),
        .phase_angle (phase_angle),
        .ramp_done   (ramp_done),
        .ramp_angle  (ramp_angle)
    );

    // Look up the entry of the reported context
    always_comb begin
        report_entry = 8'd0;
        for (int c = 0; c < 2 * ALLOCS; c++) begin
            if (ctx_in_pass[c] && (sum_tag_q[4:1] == 4'(c % ALLOCS))) begin
                report_entry = ctx_entry_q[c];
            end
        end
    end

    // Queue the contexts in the loop
    // Up to three contexts are between their C start and their state write.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            run_write_q <= 2'd0;
            run_read_q  <= 2'd0;
        end else if (reports_ready) begin
            run_write_q <= 2'd0;
            run_read_q  <= 2'd0;
        end else begin
            if (phase_start) begin
                run_write_q <= run_write_q + 2'd1;
            end
            if (update_step_q[3]) begin
                run_read_q <= run_read_q + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (phase_start) begin
            run_entry_q[run_write_q] <= report_entry;
            run_phase_q[run_write_q] <= sum_ref_q;
        end
        if (ramp_start) begin
            run_ramp_q[run_write_q - 2'd1] <= sum_ref_q;
        end
    end

    assign update_entry = run_entry_q[run_read_q];
    assign update_phase = run_phase_q[run_read_q];
    assign update_ramp  = run_ramp_q[run_read_q];

    // Step through the loop update
    // The ramp angle is ready five cycles after the phase angle.
    assign update_any = update_phase || update_ramp;
    assign ramp_shift = {1'b0, kt_q} + 5'd2;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            update_step_q <= 3'd0;
        end else begin
            update_step_q <= {update_step_q[2:1], ramp_done};
        end
    end

    // Set the state increments
    // The preload reuses them for the slot advance, 14 * f on theta and r on f.
    always_ff @(posedge clk) begin
        if (phase_done) begin
            theta_delta_q <= update_phase ? 24'($signed(phase_angle) >>> kp_q) : 24'd0;
            f_delta_q     <= update_phase ? 24'($signed(phase_angle) >>> kf_q) : 24'd0;
            r_delta_q     <= update_phase ? 24'($signed(phase_angle) >>> kr_q) : 24'd0;
        end else if (emit_step_q[2]) begin
            theta_delta_q <= {state_q[43:24], 4'd0} - {state_q[46:24], 1'b0};
            f_delta_q     <= state_q[71:48];
            r_delta_q     <= 24'd0;
        end
        if (ramp_done) begin
            rho_delta_q <= update_ramp ? 24'($signed(ramp_angle) >>> ramp_shift) : 24'd0;
        end else if (emit_step_q[2]) begin
            rho_delta_q <= 24'd0;
        end
    end

    // Scan the valid entries
    top_sched_scan u_scan (
        .clk          (clk),
        .rst_n        (rst_n),
        .valid        (valid_q),
        .restart      (report_done),
        .rewind       (flush),
        .rewind_entry (e_entry),
        .run          (phase_q == PRELOAD),
        .found        (scan_found),
        .entry        (scan_entry),
        .finished     (scan_finished)
    );

    // Read the allocation words ahead
    // Entries read behind an active one are dropped and read again after its contexts are sent.
    assign read_issue = (phase_q == PRELOAD) && scan_found && !flush;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid_q    <= 1'b0;
            capture_valid_q <= 1'b0;
            eval_valid_q    <= 1'b0;
        end else begin
            read_valid_q    <= read_issue;
            capture_valid_q <= read_valid_q && !flush;
            eval_valid_q    <= (phase_q == PRELOAD) && capture_valid_q && !flush;
        end
    end

    always_ff @(posedge clk) begin
        read_entry_q    <= scan_entry;
        capture_entry_q <= read_entry_q;
        if (read_valid_q) begin
            alloc_word_q <= alloc_rdata;
        end else if (packet_accept && (cfg_type == TYPE_ALLOC)) begin
            alloc_word_q <= cfg_payload[63:0];
        end
    end

    // Derive the context fields
    assign fields_load = ((phase_q == PRELOAD) && capture_valid_q && !flush)
                         || ((phase_q == PACKET) && (packet_step_q == 2'd0));

    top_sched_fields u_fields (
        .clk            (clk),
        .load           (fields_load),
        .word           (alloc_word_q),
        .entry_in       (capture_entry_q),
        .started_in     (started_q[capture_entry_q]),
        .slot_next      (slot_next_q),
        .entry          (e_entry),
        .started        (e_started),
        .active         (e_active),
        .first          (e_first),
        .final_pass     (e_final),
        .data_shift     (e_data_shift),
        .dmrs           (e_dmrs),
        .base           (e_base),
        .width          (e_width),
        .j0             (e_j0),
        .j1             (e_j1),
        .estimate_shift (e_estimate_shift),
        .estimate_base  (e_estimate_base),
        .range_ok       (range_ok)
    );

    // Place an active entry
    assign flush    = (phase_q == PRELOAD) && eval_valid_q && e_active;
    assign lost     = !e_first && !e_started;
    assign overflow = !lost && (ctx_count_q == CONTEXTS);
    assign place    = flush && !lost && !overflow;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            emit_step_q <= 4'd0;
        end else begin
            emit_step_q <= {emit_step_q[3:1], place};
        end
    end

    assign preload_done = (phase_q == PRELOAD) && scan_finished && !scan_found && !read_valid_q
                          && !capture_valid_q && !eval_valid_q && (emit_step_q == 4'd0);

    // Hold the loop state being updated
    always_ff @(posedge clk) begin
        if (packet_accept && (cfg_type == TYPE_STATE)) begin
            state_q <= cfg_payload;
        end else if (update_step_q[1] || emit_step_q[1]) begin
            state_q <= state_rdata;
        end else if (update_step_q[2] || emit_step_q[3]) begin
            state_q[23:0]  <= state_q[23:0] + theta_delta_q;
            state_q[47:24] <= state_q[47:24] + f_delta_q;
            state_q[71:48] <= state_q[71:48] + r_delta_q;
            state_q[95:72] <= state_q[95:72] + rho_delta_q;
        end
    end

    // Drive the loop state memory
    assign state_ce = state_write
                      || (ramp_done && update_any)
                      || (update_step_q[3] && update_any)
                      || place
                      || emit_step_q[4];
    assign state_we = state_write
                      || (update_step_q[3] && update_any)
                      || emit_step_q[4];

    always_comb begin
        case (phase_q)
            PACKET:  state_addr = packet_entry_q;
            REPORT:  state_addr = update_entry;
            default: state_addr = e_entry;
        endcase
    end

    cmb_sram_256x128 u_state (
        .clk        (clk),
        .ce         (state_ce),
        .we         (state_we),
        .addr       (state_addr),
        .wdata      (state_q),
        .rdata      (state_rdata),
        .bist_sel   (bist_sel),
        .bist_ce    (bist_state_ce),
        .bist_we    (bist_state_we),
        .bist_addr  (bist_state_addr),
        .bist_wdata (bist_state_wdata)
    );

    assign bist_state_rdata = state_rdata;

    // Drive the allocation memory
    assign alloc_ce   = read_issue || alloc_commit;
    assign alloc_we   = alloc_commit;
    assign alloc_addr = (phase_q == PACKET) ? packet_entry_q : scan_entry;

    cmb_sram_256x64 u_alloc (
        .clk        (clk),
        .ce         (alloc_ce),
        .we         (alloc_we),
        .addr       (alloc_addr),
        .wdata      (alloc_word_q),
        .rdata      (alloc_rdata),
        .bist_sel   (bist_sel),
        .bist_ce    (bist_alloc_ce),
        .bist_we    (bist_alloc_we),
        .bist_addr  (bist_alloc_addr),
        .bist_wdata (bist_alloc_wdata)
    );

    assign bist_alloc_rdata = alloc_rdata;

    // Send the context words
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clear_word_q <= 1'b0;
        end else begin
            clear_word_q <= report_done;
        end
    end

    assign ctx_valid = clear_word_q || (|emit_step_q[4:2]);
    assign ctx_set   = pass_set_q;
    assign ctx_index = clear_word_q ? 4'd0 : ctx_count_q;

    always_comb begin
        if (clear_word_q) begin
            ctx_word = 2'd3;
            ctx_data = 64'd0;
        end else if (emit_step_q[2]) begin
            ctx_word = 2'd0;
            ctx_data = {e_final, e_first, e_estimate_shift, e_data_shift, e_entry, state_q[47:24], state_q[23:0]};
        end else if (emit_step_q[3]) begin
            ctx_word = 2'd1;
            ctx_data = {6'd0, e_dmrs, e_j1, e_j0, state_q[95:72]};
        end else begin
            ctx_word = 2'd2;
            ctx_data = {34'd0, e_width, e_estimate_base, e_base};
        end
    end

    // Pulse the errors
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            err_alloc_overflow_q <= 1'b0;
            err_alloc_range_q    <= 1'b0;
            err_bundle_lost_q    <= 1'b0;
            err_sleep_lost_q     <= 1'b0;
        end else begin
            err_alloc_overflow_q <= flush && overflow;
            err_alloc_range_q    <= alloc_check && !range_ok;
            err_bundle_lost_q    <= flush && lost;
            err_sleep_lost_q     <= sleep_lost;
        end
    end

    assign err_alloc_overflow = err_alloc_overflow_q;
    assign err_alloc_range    = err_alloc_range_q;
    assign err_bundle_lost    = err_bundle_lost_q;
    assign err_sleep_lost     = err_sleep_lost_q;

endmodule
