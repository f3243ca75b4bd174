// NTN PUSCH repetition combiner
module pusch_combiner (
    input  logic         clk_core,
    input  logic         clk_fe,
    input  logic         rst_core_n,
    input  logic         rst_fe_n,

    input  logic [63:0]  s_axis_l0_tdata,
    input  logic         s_axis_l0_tvalid,
    output logic         s_axis_l0_tready,
    input  logic         s_axis_l0_tlast,
    input  logic [2:0]   s_axis_l0_tuser,

    input  logic [63:0]  s_axis_l1_tdata,
    input  logic         s_axis_l1_tvalid,
    output logic         s_axis_l1_tready,
    input  logic         s_axis_l1_tlast,
    input  logic [2:0]   s_axis_l1_tuser,

    input  logic [63:0]  s_axis_l2_tdata,
    input  logic         s_axis_l2_tvalid,
    output logic         s_axis_l2_tready,
    input  logic         s_axis_l2_tlast,
    input  logic [2:0]   s_axis_l2_tuser,

    input  logic [63:0]  s_axis_l3_tdata,
    input  logic         s_axis_l3_tvalid,
    output logic         s_axis_l3_tready,
    input  logic         s_axis_l3_tlast,
    input  logic [2:0]   s_axis_l3_tuser,

    output logic [255:0] m_axis_tdata,
    output logic [31:0]  m_axis_tkeep,
    output logic         m_axis_tvalid,
    input  logic         m_axis_tready,
    output logic         m_axis_tlast,
    output logic [28:0]  m_axis_tuser,

    input  logic         pwr_sleep_req,
    output logic         pwr_sleep_ack,

    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [18:0]  scan_in,
    output logic [18:0]  scan_out,

    input  logic         bist_start,
    output logic         bist_done,
    output logic         bist_fail
);

    // Take the context count from the package that the partitions read too,
    // since a hardened partition takes no parameter from its parent
    localparam int ALLOCS = cmb_sizes::ALLOCS;

    // Cycles from rpt_sel at the scheduler to rpt_data at its inputs: two
    // stages out, two in the partition, the capture register and one stage back
    localparam int RPT_LATENCY = 6;

    // resets
    logic                  core_rst_n;
    logic                  egress_rst_n;
    logic                  core_count_rst_n;
    logic                  flush_read_stop;
    logic                  read_clear;
    logic                  flush_done;
    logic                  fe_domain_rst_n;
    logic                  fe_count_rst_n;
    logic                  flush_write_stop;
    logic                  write_clear;
    logic                  write_hold;
    logic                  read_stop;
    logic                  write_stop;

    // ingress
    logic [3:0][63:0]      s_tdata;
    logic [3:0]            s_tvalid;
    logic [3:0]            s_tready;
    logic [3:0]            s_tlast;
    logic [3:0][2:0]       s_tuser;
    logic [3:0]            head_valid;
    logic [3:0][63:0]      head_data;
    // Only lane 0 carries packets, so the other lanes' tlast is never read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0]            head_last;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [3:0][2:0]       head_user;
    logic [3:0]            pop;
    logic [3:0][3:0]       slot_count;

    // distributor
    logic                  distributor_stopped;
    logic                  beat_valid;
    logic [3:0][63:0]      beat_data;
    logic [3:0]            beat_sym;
    logic [9:0]            beat_sc;
    logic                  beat_slot_start;
    logic                  beat_set;
    logic                  slot_start;
    logic [9:0]            slot_number;
    logic                  next_set;
    logic                  err_wrong_lane;
    logic                  err_misalign;

    // configuration
    logic                  parser_beat_valid;
    logic [63:0]           parser_beat_data;
    logic                  parser_beat_last;
    logic                  parser_cut;
    logic                  parser_ready;
    logic                  parser_pending;
    logic                  parser_flush;
    logic                  cfg_valid;
    logic [3:0]            cfg_type;
    logic [7:0]            cfg_entry;
    logic [15:0]           cfg_header;
    logic [127:0]          cfg_payload;
    logic                  cfg_ready;
    logic                  slot_number_load;
    logic [9:0]            slot_number_value;
    logic                  clear_errors;
    logic                  taken_cleared;
    logic                  lane_data_taken;
    logic                  err_malformed;
    logic [5:0]            error_flags;

    // scheduler
    logic                  pass_enable;
    logic                  pass_busy;
    logic [3:0]            rpt_valid;
    logic [3:0][80:0]      rpt_data;
    logic [5:0]            rpt_sel;
    logic                  ctx_first_valid;
    logic                  ctx_first_set;
    logic [3:0]            ctx_first_index;
    logic [1:0]            ctx_first_word;
    logic [63:0]           ctx_first_data;
    logic [5:0]            rpt_sel_first;
    logic                  ctx_valid;
    logic                  ctx_set;
    logic [3:0]            ctx_index;
    logic [1:0]            ctx_word;
    logic [63:0]           ctx_data;
    logic                  clear_started;
    logic                  err_alloc_overflow;
    logic                  err_alloc_range;
    logic                  err_bundle_lost;
    logic                  err_sleep_lost;
    logic [63:0]           alloc_rdata;
    logic [127:0]          state_rdata;

    // stall
    logic                  merge_stall;
    logic                  distributor_stall;
    logic [3:0]            first_stage_stall;
    logic [3:0]            second_stage_stall;
    logic [3:0]            lane_stall;

    // partitions
    logic [3:0]            lane_clock;
    logic                  lane_clock_enable;
    logic                  lane_rst_n;
    logic                  clamp_enable;
    logic [3:0]            lane_in_valid;
    logic [3:0][63:0]      lane_in_data;
    logic [3:0][3:0]       lane_in_sym;
    logic [3:0][9:0]       lane_in_sc;
    logic [3:0]            lane_in_slot_start;
    logic [3:0]            lane_in_set;
    logic [3:0]            lane_ctx_valid;
    logic [3:0]            lane_ctx_set;
    logic [3:0][3:0]       lane_ctx_index;
    logic [3:0][1:0]       lane_ctx_word;
    logic [3:0][63:0]      lane_ctx_data;
    logic [3:0][5:0]       lane_rpt_sel;
    logic [3:0]            lane_rpt_valid;
    logic [3:0]            lane_rpt_set;
    logic [3:0][80:0]      lane_rpt_data;
    logic [3:0]            lane_out_valid;
    logic [3:0][63:0]      lane_out_data;
    logic [3:0][24:0]      lane_out_user;
    logic [3:0]            lane_pwr_idle;
    logic [3:0]            lane_bist_done;
    logic [3:0]            lane_bist_fail;
    logic [3:0][3:0]       lane_scan_out;
    logic [3:0][3:0]       scan_out_clamped;
    logic [3:0]            pwr_idle;
    logic [3:0]            bist_lane_done;
    logic [3:0]            bist_lane_fail;

    // The merge takes its valid and label from lane 0, because the lanes
    // run in lockstep on the same contexts.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0]            out_valid;
    logic [3:0][24:0]      out_user;
    /* verilator lint_on UNUSEDSIGNAL */

    // Set of the final report sums of each partition, registered with
    // rpt_valid. It is left for the scheduler's report input.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0]            rpt_set;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [3:0][63:0]      out_data;

    // sequencer and BIST
    logic                  hold_slot;
    logic                  discard;
    logic                  steady;
    logic                  bist_busy;
    logic                  bist_freeze;
    logic                  bist_wake;
    logic                  clear_entries;
    logic                  bist_lane_start;
    logic                  memory_ce;
    logic                  memory_we;
    logic [7:0]            memory_address;
    logic [127:0]          memory_wdata;
    logic                  fifo_read_enable;
    logic [5:0]            fifo_read_address;
    logic [3:0][63:0]      fifo_read_data;
    logic                  fifo_write_mode;
    logic                  fifo_write_enable;
    logic [5:0]            fifo_write_address;
    logic [63:0]           fifo_write_data;

    top_reset u_reset (
        .clk_core         (clk_core),
        .clk_fe           (clk_fe),
        .rst_core_n       (rst_core_n),
        .rst_fe_n         (rst_fe_n),
        .test_mode        (test_mode),
        .bist_launch      (bist_lane_start),
        .core_rst_n       (core_rst_n),
        .egress_rst_n     (egress_rst_n),
        .core_count_rst_n (core_count_rst_n),
        .read_stop        (flush_read_stop),
        .read_clear       (read_clear),
        .flush_done       (flush_done),
        .fe_domain_rst_n  (fe_domain_rst_n),
        .fe_count_rst_n   (fe_count_rst_n),
        .write_stop       (flush_write_stop),
        .write_clear      (write_clear),
        .write_hold       (write_hold)
    );

    // Hold both FIFO sides still through BIST. The flush round that BIST
    // starts clears them meanwhile.
    assign read_stop = flush_read_stop || bist_busy;
    assign write_stop = flush_write_stop || fifo_write_mode;

    // Gather the ingress lanes
    assign s_tdata = {s_axis_l3_tdata, s_axis_l2_tdata, s_axis_l1_tdata, s_axis_l0_tdata};
    assign s_tvalid = {s_axis_l3_tvalid, s_axis_l2_tvalid, s_axis_l1_tvalid, s_axis_l0_tvalid};
    assign s_tlast = {s_axis_l3_tlast, s_axis_l2_tlast, s_axis_l1_tlast, s_axis_l0_tlast};
    assign s_tuser = {s_axis_l3_tuser, s_axis_l2_tuser, s_axis_l1_tuser, s_axis_l0_tuser};
    assign s_axis_l0_tready = s_tready[0];
    assign s_axis_l1_tready = s_tready[1];
    assign s_axis_l2_tready = s_tready[2];
    assign s_axis_l3_tready = s_tready[3];

    for (genvar lane = 0; lane < 4; lane++) begin : g_ingress
        top_ingress_fifo u_fifo (
            .clk_fe             (clk_fe),
            .write_stop         (write_stop),
            .write_clear        (write_clear),
            .write_hold         (write_hold),
            .count_rst_n        (fe_count_rst_n),
            .s_tdata            (s_tdata[lane]),
            .s_tvalid           (s_tvalid[lane]),
            .s_tready           (s_tready[lane]),
            .s_tlast            (s_tlast[lane]),
            .s_tuser            (s_tuser[lane]),
            .bist_write_sel     (fifo_write_mode),
            .bist_write_enable  (fifo_write_enable),
            .bist_write_address (fifo_write_address),
            .bist_write_data    (fifo_write_data),
            .slot_count         (slot_count[lane]),
            .clk_core           (clk_core),
            .read_stop          (read_stop),
            .read_clear         (read_clear),
            .head_valid         (head_valid[lane]),
            .head_data          (head_data[lane]),
            .head_last          (head_last[lane]),
            .head_user          (head_user[lane]),
            .pop                (pop[lane]),
            .bist_read_sel      (bist_busy),
            .bist_read_enable   (fifo_read_enable),
            .bist_read_address  (fifo_read_address),
            .read_data          (fifo_read_data[lane]),
            .test_mode          (test_mode)
        );
    end

    top_distributor u_distributor (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .count_rst_n       (core_count_rst_n),
        .test_mode         (test_mode),
        .flush             (read_stop),
        .flush_done        (flush_done),
        .slot_count        (slot_count),
        .head_valid        (head_valid),
        .head_data         (head_data),
        .head_last         (head_last[0]),
        .head_user         (head_user),
        .pop               (pop),
        .hold_slot         (hold_slot),
        .discard           (discard),
        .freeze            (bist_freeze),
        .stall             (distributor_stall),
        .pass_busy         (pass_busy),
        .stopped           (distributor_stopped),
        .cfg_ready         (parser_ready),
        .cfg_pending       (parser_pending),
        .cfg_valid         (parser_beat_valid),
        .cfg_data          (parser_beat_data),
        .cfg_last          (parser_beat_last),
        .cfg_cut           (parser_cut),
        .slot_number_load  (slot_number_load),
        .slot_number_value (slot_number_value),
        .slot_start        (slot_start),
        .slot_number       (slot_number),
        .next_set          (next_set),
        .beat_valid        (beat_valid),
        .beat_data         (beat_data),
        .beat_sym          (beat_sym),
        .beat_sc           (beat_sc),
        .beat_slot_start   (beat_slot_start),
        .beat_set          (beat_set),
        .err_wrong_lane    (err_wrong_lane),
        .err_misalign      (err_misalign)
    );

    // Drop an open packet when the FIFOs are flushed under it
    assign parser_flush = read_stop;

    top_config_parser u_config_parser (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .test_mode         (test_mode),
        .flush             (parser_flush),
        .beat_valid        (parser_beat_valid),
        .beat_data         (parser_beat_data),
        .beat_last         (parser_beat_last),
        .cut               (parser_cut),
        .ready             (parser_ready),
        .pending           (parser_pending),
        .cfg_valid         (cfg_valid),
        .cfg_type          (cfg_type),
        .cfg_entry         (cfg_entry),
        .cfg_header        (cfg_header),
        .cfg_payload       (cfg_payload),
        .cfg_ready         (cfg_ready),
        .slot_number_load  (slot_number_load),
        .slot_number_value (slot_number_value),
        .clear_errors      (clear_errors),
        .taken_cleared     (taken_cleared),
        .err_malformed     (err_malformed)
    );

    // Mark lane 0's data beats leaving the FIFO, taken or dropped
    assign lane_data_taken = pop[0] && head_valid[0] && !head_user[0][2];

    top_error_flags u_error_flags (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .clear           (clear_errors),
        .lane_data_taken (lane_data_taken),
        .slot_start      (slot_start),
        .range_cleared   (taken_cleared),
        .cfg_wrong_lane  (err_wrong_lane),
        .cfg_malformed   (err_malformed),
        .alloc_overflow  (err_alloc_overflow),
        .lane_misalign   (err_misalign),
        .alloc_range     (err_alloc_range),
        .bundle_lost     (err_bundle_lost),
        .sleep_lost      (err_sleep_lost),
        .flags           (error_flags)
    );

    top_scheduler #(
        .ALLOCS      (ALLOCS),
        .RPT_LATENCY (RPT_LATENCY)
    ) u_scheduler (
        .clk                (clk_core),
        .rst_n              (core_rst_n),
        .slot_start         (slot_start),
        .slot_number        (slot_number),
        .next_set           (next_set),
        .pass_enable        (pass_enable),
        .pass_busy          (pass_busy),
        .cfg_valid          (cfg_valid),
        .cfg_type           (cfg_type),
        .cfg_entry          (cfg_entry),
        .cfg_header         (cfg_header),
        .cfg_payload        (cfg_payload),
        .cfg_ready          (cfg_ready),
        .rpt_valid          (rpt_valid),
        .rpt_data           (rpt_data),
        .rpt_sel            (rpt_sel),
        .ctx_valid          (ctx_valid),
        .ctx_set            (ctx_set),
        .ctx_index          (ctx_index),
        .ctx_word           (ctx_word),
        .ctx_data           (ctx_data),
        .clear_started      (clear_started),
        .clear_entries      (clear_entries),
        .err_alloc_overflow (err_alloc_overflow),
        .err_alloc_range    (err_alloc_range),
        .err_bundle_lost    (err_bundle_lost),
        .err_sleep_lost     (err_sleep_lost),
        .bist_sel           (bist_busy),
        .bist_alloc_ce      (memory_ce),
        .bist_alloc_we      (memory_we),
        .bist_alloc_addr    (memory_address),
        .bist_alloc_wdata   (memory_wdata[63:0]),
        .bist_alloc_rdata   (alloc_rdata),
        .bist_state_ce      (memory_ce),
        .bist_state_we      (memory_we),
        .bist_state_addr    (memory_address),
        .bist_state_wdata   (memory_wdata),
        .bist_state_rdata   (state_rdata)
    );

    top_stall u_stall (
        .clk                (clk_core),
        .rst_n              (core_rst_n),
        .stall              (merge_stall),
        .distributor_stall  (distributor_stall),
        .first_stage_stall  (first_stage_stall),
        .second_stage_stall (second_stage_stall),
        .lane_stall         (lane_stall)
    );

    // Send context loads and report selects through one first stage shared
    // by the four links. Only the context word needs no reset.
    always_ff @(posedge clk_core) begin
        if (!core_rst_n) begin
            ctx_first_valid <= 1'b0;
            ctx_first_set   <= 1'b0;
            ctx_first_index <= '0;
            ctx_first_word  <= '0;
            rpt_sel_first   <= '0;
        end else begin
            ctx_first_valid <= ctx_valid;
            ctx_first_set   <= ctx_set;
            ctx_first_index <= ctx_index;
            ctx_first_word  <= ctx_word;
            rpt_sel_first   <= rpt_sel;
        end
    end

    always_ff @(posedge clk_core) begin
        ctx_first_data <= ctx_data;
    end

    // Link, clock gate and scan chains of each partition
    for (genvar lane = 0; lane < 4; lane++) begin : g_link
        top_lane_link u_link (
            .clk                (clk_core),
            .rst_n              (core_rst_n),
            .clamp_enable       (clamp_enable),
            .test_mode          (test_mode),
            .first_stall        (first_stage_stall[lane]),
            .second_stall       (second_stage_stall[lane]),
            .beat_valid         (beat_valid),
            .beat_data          (beat_data[lane]),
            .beat_sym           (beat_sym),
            .beat_sc            (beat_sc),
            .beat_slot_start    (beat_slot_start),
            .beat_set           (beat_set),
            .ctx_valid          (ctx_first_valid),
            .ctx_set            (ctx_first_set),
            .ctx_index          (ctx_first_index),
            .ctx_word           (ctx_first_word),
            .ctx_data           (ctx_first_data),
            .rpt_sel            (rpt_sel_first),
            .lane_in_valid      (lane_in_valid[lane]),
            .lane_in_data       (lane_in_data[lane]),
            .lane_in_sym        (lane_in_sym[lane]),
            .lane_in_sc         (lane_in_sc[lane]),
            .lane_in_slot_start (lane_in_slot_start[lane]),
            .lane_in_set        (lane_in_set[lane]),
            .lane_ctx_valid     (lane_ctx_valid[lane]),
            .lane_ctx_set       (lane_ctx_set[lane]),
            .lane_ctx_index     (lane_ctx_index[lane]),
            .lane_ctx_word      (lane_ctx_word[lane]),
            .lane_ctx_data      (lane_ctx_data[lane]),
            .lane_rpt_sel       (lane_rpt_sel[lane]),
            .lane_rpt_valid     (lane_rpt_valid[lane]),
            .lane_rpt_set       (lane_rpt_set[lane]),
            .lane_rpt_data      (lane_rpt_data[lane]),
            .lane_out_valid     (lane_out_valid[lane]),
            .lane_out_data      (lane_out_data[lane]),
            .lane_out_user      (lane_out_user[lane]),
            .lane_pwr_idle      (lane_pwr_idle[lane]),
            .lane_bist_done     (lane_bist_done[lane]),
            .lane_bist_fail     (lane_bist_fail[lane]),
            .lane_scan_out      (lane_scan_out[lane]),
            .rpt_valid          (rpt_valid[lane]),
            .rpt_set            (rpt_set[lane]),
            .rpt_data           (rpt_data[lane]),
            .out_valid          (out_valid[lane]),
            .out_data           (out_data[lane]),
            .out_user           (out_user[lane]),
            .pwr_idle           (pwr_idle[lane]),
            .bist_done          (bist_lane_done[lane]),
            .bist_fail          (bist_lane_fail[lane]),
            .scan_out           (scan_out_clamped[lane])
        );

        cmb_clock_gate u_clock_gate (
            .clk       (clk_core),
            .enable    (lane_clock_enable),
            .test_mode (test_mode),
            .gclk      (lane_clock[lane])
        );

        // Hold the scan outputs low outside test mode, so they carry no
        // functional paths across the die to the south pins
        assign scan_out[4 * lane +: 4] = scan_out_clamped[lane] & {4{test_mode}};
    end

    // Pass the top's own chains straight through until scan insertion
    assign scan_out[18:16] = scan_in[18:16];

    combiner_lane u_lane0 (
        .clk_core      (lane_clock[0]),
        .rst_core_n    (lane_rst_n),
        .lane_id       (2'd0),
        .in_valid      (lane_in_valid[0]),
        .in_data       (lane_in_data[0]),
        .in_sym        (lane_in_sym[0]),
        .in_sc         (lane_in_sc[0]),
        .in_slot_start (lane_in_slot_start[0]),
        .in_set        (lane_in_set[0]),
        .in_stall      (lane_stall[0]),
        .ctx_valid     (lane_ctx_valid[0]),
        .ctx_set       (lane_ctx_set[0]),
        .ctx_index     (lane_ctx_index[0]),
        .ctx_word      (lane_ctx_word[0]),
        .ctx_data      (lane_ctx_data[0]),
        .rpt_sel       (lane_rpt_sel[0]),
        .rpt_valid     (lane_rpt_valid[0]),
        .rpt_set       (lane_rpt_set[0]),
        .rpt_data      (lane_rpt_data[0]),
        .out_valid     (lane_out_valid[0]),
        .out_data      (lane_out_data[0]),
        .out_user      (lane_out_user[0]),
        .pwr_idle      (lane_pwr_idle[0]),
        .bist_start    (bist_lane_start),
        .bist_done     (lane_bist_done[0]),
        .bist_fail     (lane_bist_fail[0]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[3:0]),
        .scan_out      (lane_scan_out[0])
    );

    combiner_lane u_lane1 (
        .clk_core      (lane_clock[1]),
        .rst_core_n    (lane_rst_n),
        .lane_id       (2'd1),
        .in_valid      (lane_in_valid[1]),
        .in_data       (lane_in_data[1]),
        .in_sym        (lane_in_sym[1]),
        .in_sc         (lane_in_sc[1]),
        .in_slot_start (lane_in_slot_start[1]),
        .in_set        (lane_in_set[1]),
        .in_stall      (lane_stall[1]),
        .ctx_valid     (lane_ctx_valid[1]),
        .ctx_set       (lane_ctx_set[1]),
        .ctx_index     (lane_ctx_index[1]),
        .ctx_word      (lane_ctx_word[1]),
        .ctx_data      (lane_ctx_data[1]),
        .rpt_sel       (lane_rpt_sel[1]),
        .rpt_valid     (lane_rpt_valid[1]),
        .rpt_set       (lane_rpt_set[1]),
        .rpt_data      (lane_rpt_data[1]),
        .out_valid     (lane_out_valid[1]),
        .out_data      (lane_out_data[1]),
        .out_user      (lane_out_user[1]),
        .pwr_idle      (lane_pwr_idle[1]),
        .bist_start    (bist_lane_start),
        .bist_done     (lane_bist_done[1]),
        .bist_fail     (lane_bist_fail[1]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[7:4]),
        .scan_out      (lane_scan_out[1])
    );

    combiner_lane u_lane2 (
        .clk_core      (lane_clock[2]),
        .rst_core_n    (lane_rst_n),
        .lane_id       (2'd2),
        .in_valid      (lane_in_valid[2]),
        .in_data       (lane_in_data[2]),
        .in_sym        (lane_in_sym[2]),
        .in_sc         (lane_in_sc[2]),
        .in_slot_start (lane_in_slot_start[2]),
        .in_set        (lane_in_set[2]),
        .in_stall      (lane_stall[2]),
        .ctx_valid     (lane_ctx_valid[2]),
        .ctx_set       (lane_ctx_set[2]),
        .ctx_index     (lane_ctx_index[2]),
        .ctx_word      (lane_ctx_word[2]),
        .ctx_data      (lane_ctx_data[2]),
        .rpt_sel       (lane_rpt_sel[2]),
        .rpt_valid     (lane_rpt_valid[2]),
        .rpt_set       (lane_rpt_set[2]),
        .rpt_data      (lane_rpt_data[2]),
        .out_valid     (lane_out_valid[2]),
        .out_data      (lane_out_data[2]),
        .out_user      (lane_out_user[2]),
        .pwr_idle      (lane_pwr_idle[2]),
        .bist_start    (bist_lane_start),
        .bist_done     (lane_bist_done[2]),
        .bist_fail     (lane_bist_fail[2]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[11:8]),
        .scan_out      (lane_scan_out[2])
    );

    combiner_lane u_lane3 (
        .clk_core      (lane_clock[3]),
        .rst_core_n    (lane_rst_n),
        .lane_id       (2'd3),
        .in_valid      (lane_in_valid[3]),
        .in_data       (lane_in_data[3]),
        .in_sym        (lane_in_sym[3]),
        .in_sc         (lane_in_sc[3]),
        .in_slot_start (lane_in_slot_start[3]),
        .in_set        (lane_in_set[3]),
        .in_stall      (lane_stall[3]),
        .ctx_valid     (lane_ctx_valid[3]),
        .ctx_set       (lane_ctx_set[3]),
        .ctx_index     (lane_ctx_index[3]),
        .ctx_word      (lane_ctx_word[3]),
        .ctx_data      (lane_ctx_data[3]),
        .rpt_sel       (lane_rpt_sel[3]),
        .rpt_valid     (lane_rpt_valid[3]),
        .rpt_set       (lane_rpt_set[3]),
        .rpt_data      (lane_rpt_data[3]),
        .out_valid     (lane_out_valid[3]),
        .out_data      (lane_out_data[3]),
        .out_user      (lane_out_user[3]),
        .pwr_idle      (lane_pwr_idle[3]),
        .bist_start    (bist_lane_start),
        .bist_done     (lane_bist_done[3]),
        .bist_fail     (lane_bist_fail[3]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[15:12]),
        .scan_out      (lane_scan_out[3])
    );

    top_merge u_merge (
        .clk           (clk_core),
        .rst_n         (egress_rst_n),
        .test_mode     (test_mode),
        .in_valid      (out_valid[0]),
        .in_data       (out_data),
        .in_user       (out_user[0]),
        .stall         (merge_stall),
        .errors        (error_flags),
        .slot_start    (slot_start),
        .slot_set      (beat_set),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser)
    );

    top_sequencer u_sequencer (
        .clk                 (clk_core),
        .rst_n               (core_rst_n),
        .rst_core_pin_n      (rst_core_n),
        .test_mode           (test_mode),
        .pwr_sleep_req       (pwr_sleep_req),
        .pwr_sleep_ack       (pwr_sleep_ack),
        .distributor_stopped (distributor_stopped),
        .pass_busy           (pass_busy),
        .lane_idle           (pwr_idle),
        .bist_busy           (bist_busy),
        .bist_wake           (bist_wake),
        .lane_clock_enable   (lane_clock_enable),
        .lane_rst_n          (lane_rst_n),
        .clamp_enable        (clamp_enable),
        .hold_slot           (hold_slot),
        .discard             (discard),
        .pass_enable         (pass_enable),
        .clear_started       (clear_started),
        .steady              (steady)
    );

    top_bist u_bist (
        .clk_core           (clk_core),
        .rst_n              (core_rst_n),
        .clk_fe             (clk_fe),
        .fe_rst_n           (fe_domain_rst_n),
        .bist_start         (bist_start),
        .bist_done          (bist_done),
        .bist_fail          (bist_fail),
        .steady             (steady),
        .pass_busy          (pass_busy),
        .busy               (bist_busy),
        .freeze             (bist_freeze),
        .wake               (bist_wake),
        .clear_entries      (clear_entries),
        .lane_start         (bist_lane_start),
        .lane_done          (bist_lane_done),
        .lane_fail          (bist_lane_fail),
        .memory_ce          (memory_ce),
        .memory_we          (memory_we),
        .memory_address     (memory_address),
        .memory_wdata       (memory_wdata),
        .alloc_rdata        (alloc_rdata),
        .state_rdata        (state_rdata),
        .fifo_read_enable   (fifo_read_enable),
        .fifo_read_address  (fifo_read_address),
        .fifo_read_data     (fifo_read_data),
        .fifo_write_mode    (fifo_write_mode),
        .fifo_write_enable  (fifo_write_enable),
        .fifo_write_address (fifo_write_address),
        .fifo_write_data    (fifo_write_data)
    );

endmodule
