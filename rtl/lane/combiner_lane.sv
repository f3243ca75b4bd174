// Combiner partition
module combiner_lane (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic [1:0]  lane_id,

    input  logic        in_valid,
    input  logic [63:0] in_data,
    input  logic [3:0]  in_sym,
    input  logic [9:0]  in_sc,
    input  logic        in_slot_start,
    input  logic        in_set,
    input  logic        in_stall,

    input  logic        ctx_valid,
    input  logic        ctx_set,
    input  logic [3:0]  ctx_index,
    input  logic [1:0]  ctx_word,
    input  logic [63:0] ctx_data,

    input  logic [5:0]  rpt_sel,
    output logic        rpt_valid,
    output logic        rpt_set,
    output logic [80:0] rpt_data,

    output logic        out_valid,
    output logic [63:0] out_data,
    output logic [24:0] out_user,
    output logic        pwr_idle,

    input  logic        bist_start,
    output logic        bist_done,
    output logic        bist_fail,

    input  logic        test_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  logic        scan_en,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    localparam int ALLOCS = cmb_sizes::ALLOCS;

    // Register the reset once at the pin, so its tree inside the
    // partition has a whole cycle rather than what the channel leaves.
    logic rst_n;

    always_ff @(posedge clk_core) begin
        rst_n <= rst_core_n;
    end

    // The scan chains are stitched after synthesis
    assign scan_out = scan_in;

    // Freeze the pipeline on a stall, but never during reset
    logic advance;
    logic clk_pipe;

    // Register the stall at the pin. The top sends it one cycle early, so
    // the partition still freezes in step with the distributor.
    logic stall;

    always_ff @(posedge clk_core) begin
        if (!rst_n)
            stall <= 1'b0;
        else
            stall <= in_stall;
    end

    assign advance = !stall || !rst_n;

    // Register the lane number, the report select and the BIST start at the
    // pin too, since the channel leaves too little of the cycle for the
    // phase multiply and the report multiplexer behind them.
    logic [1:0] lane;
    logic [5:0] report_select;
    logic       bist_request;

    always_ff @(posedge clk_core) begin
        lane          <= lane_id;
        report_select <= rpt_sel;
    end

    always_ff @(posedge clk_core) begin
        if (!rst_n)
            bist_request <= 1'b0;
        else
            bist_request <= bist_start;
    end

    // Register the context load at the pin as well. The context words'
    // clock gates sit high in the tree, so their clocks arrive about 100 ps
    // ahead of the registers' mean that the port budget follows, and the
    // select logic behind an unregistered pin missed the gates' enable setup
    // by 110.8 ps (run lane_signoff_1). The load lands one cycle later; the
    // contexts are loaded two slots ahead of their use.
    logic        load_valid;
    logic        load_set;
    logic [3:0]  load_index;
    logic [1:0]  load_word;
    logic [63:0] load_data;

    always_ff @(posedge clk_core) begin
        if (!rst_n)
            load_valid <= 1'b0;
        else
            load_valid <= ctx_valid;
    end

    always_ff @(posedge clk_core) begin
        load_set   <= ctx_set;
        load_index <= ctx_index;
        load_word  <= ctx_word;
        load_data  <= ctx_data;
    end

    cmb_clock_gate u_pipe_gate (
        .clk       (clk_core),
        .enable    (advance),
        .test_mode (test_mode),
        .gclk      (clk_pipe)
    );

    // Input, context match and word address
    logic [63:0] sample_0;
    logic [23:0] theta;
    logic [23:0] step;
    logic [23:0] ramp;
    logic [3:0]  phase_symbol;
    logic [9:0]  phase_subcarrier;
    logic        context_busy;

    logic        beat_valid;
    logic        beat_slot_start;
    logic        beat_set;
    logic        beat_hit;
    logic [3:0]  beat_context;
    logic [3:0]  beat_symbol;
    logic [9:0]  beat_subcarrier;
    logic [7:0]  beat_entry;
    logic        beat_last;
    logic        beat_dmrs;
    logic        beat_output;
    logic        beat_first;
    logic        beat_correlate;
    logic        beat_difference;
    logic [2:0]  beat_shift;
    logic [9:0]  beat_word;
    logic        beat_odd;
    logic        beat_follows;
    logic        beat_paired;

    lane_context #(
        .ALLOCS (ALLOCS)
    ) u_context (
        .clk              (clk_pipe),
        .clk_free         (clk_core),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .in_valid         (in_valid),
        .in_data          (in_data),
        .in_sym           (in_sym),
        .in_sc            (in_sc),
        .in_slot_start    (in_slot_start),
        .in_set           (in_set),
        .ctx_valid        (load_valid),
        .ctx_set          (load_set),
        .ctx_index        (load_index),
        .ctx_word         (load_word),
        .ctx_data         (load_data),
        .sample           (sample_0),
        .theta            (theta),
        .step             (step),
        .ramp             (ramp),
        .phase_symbol     (phase_symbol),
        .phase_subcarrier (phase_subcarrier),
        .beat_valid       (beat_valid),
        .beat_slot_start  (beat_slot_start),
        .beat_set         (beat_set),
        .beat_hit         (beat_hit),
        .beat_context     (beat_context),
        .beat_symbol      (beat_symbol),
        .beat_subcarrier  (beat_subcarrier),
        .beat_entry       (beat_entry),
        .beat_last        (beat_last),
        .beat_dmrs        (beat_dmrs),
        .beat_output      (beat_output),
        .beat_first       (beat_first),
        .beat_correlate   (beat_correlate),
        .beat_difference  (beat_difference),
        .beat_shift       (beat_shift),
        .beat_word        (beat_word),
        .beat_odd         (beat_odd),
        .beat_follows     (beat_follows),
        .beat_paired      (beat_paired),
        .busy             (context_busy)
    );

    // Phase, sine and cosine
    logic [9:0] phase;
    logic [7:0] cos_neg;
    logic [7:0] cos_two;
    logic [7:0] cos_one;
    logic [7:0] sin_neg;
    logic [7:0] sin_two;
    logic [7:0] sin_one;
    logic [7:0] nsin_neg;

    lane_phase u_phase (
        .clk        (clk_pipe),
        .lane_id    (lane),
        .theta      (theta),
        .step       (step),
        .ramp       (ramp),
        .symbol     (phase_symbol),
        .subcarrier (phase_subcarrier),
        .phase      (phase)
    );

    lane_sincos u_sincos (
        .clk      (clk_pipe),
        .rst_n    (rst_n),
        .phase    (phase),
        .cos_neg  (cos_neg),
        .cos_two  (cos_two),
        .cos_one  (cos_one),
        .sin_neg  (sin_neg),
        .sin_two  (sin_two),
        .sin_one  (sin_one),
        .nsin_neg (nsin_neg)
    );

    // Derotation, with the sample delayed to meet its sine and cosine
    logic [63:0] sample_6;
    logic [63:0] rotated;

    lane_delay #(
        .WIDTH  (64),
        .STAGES (6),
        .RESET  (1'b0)
    ) u_sample_delay (
        .clk   (clk_pipe),
        .rst_n (rst_n),
        .din   (sample_0),
        .dout  (sample_6)
    );

    lane_derotator u_derotator (
        .clk      (clk_pipe),
        .rst_n    (rst_n),
        .sample   (sample_6),
        .cos_neg  (cos_neg),
        .cos_two  (cos_two),
        .cos_one  (cos_one),
        .sin_neg  (sin_neg),
        .sin_two  (sin_two),
        .sin_one  (sin_one),
        .nsin_neg (nsin_neg),
        .rotated  (rotated)
    );

    // Beat descriptor, delayed to meet the derotated sample
    localparam int DESCRIPTOR = 51;

    logic [DESCRIPTOR-1:0] descriptor;
    logic [DESCRIPTOR-1:0] descriptor_9;
    logic [3:0]            valid_delay;

    always_ff @(posedge clk_pipe) begin
        if (!rst_n)
            valid_delay <= '0;
        else
            valid_delay <= {valid_delay[2:0], beat_valid};
    end

    assign descriptor = {beat_slot_start, beat_set, beat_hit, beat_context, beat_symbol,
                         beat_subcarrier, beat_entry, beat_last, beat_dmrs, beat_output, beat_first,
                         beat_correlate, beat_difference, beat_shift, beat_word, beat_odd, beat_follows,
                         beat_paired};

    lane_delay #(
        .WIDTH  (DESCRIPTOR),
        .STAGES (4),
        .RESET  (1'b0)
    ) u_descriptor_delay (
        .clk   (clk_pipe),
        .rst_n (rst_n),
        .din   (descriptor),
        .dout  (descriptor_9)
    );

    logic        read_valid;
    logic        read_slot_start;
    logic        read_set;
    logic        read_hit;
    logic [3:0]  read_context;
    logic [3:0]  read_symbol;
    logic [9:0]  read_subcarrier;
    logic [7:0]  read_entry;
    logic        read_last;
    logic        read_dmrs;
    logic        read_output;
    logic        read_first;
    logic        read_correlate;
    logic        read_difference;
    logic [2:0]  read_shift;
    logic [9:0]  read_word;
    logic        read_odd;
    logic        read_follows;
    logic        read_paired;

    assign read_valid = valid_delay[3];
    assign {read_slot_start, read_set, read_hit, read_context, read_symbol,
            read_subcarrier, read_entry, read_last, read_dmrs, read_output, read_first,
            read_correlate, read_difference, read_shift, read_word, read_odd, read_follows,
            read_paired} = descriptor_9;

    // Bank read-modify-write
    logic                 read_request;
    logic [9:0]           read_address;
    logic [127:0]         read_data;
    logic [3:0]           write_pending;
    logic [3:0][9:0]      write_word;
    logic [3:0][127:0]    write_data;
    logic [3:0]           write_issue;
    logic [3:0][127:0]    bank_data;
    logic                 accumulator_busy;

    logic        result_valid;
    logic        result_slot_start;
    logic        result_set;
    logic        result_hit;
    logic [3:0]  result_context;
    logic [3:0]  result_symbol;
    logic [9:0]  result_subcarrier;
    logic [7:0]  result_entry;
    logic        result_last;
    logic        result_dmrs;
    logic        result_output;
    logic        result_correlate;
    logic        result_difference;
    logic [63:0] result_sample;
    logic [3:0][7:0] result_neg;
    logic [3:0][7:0] result_two;
    logic [3:0][7:0] result_one;
    logic [63:0] result_before;
    logic [63:0] result_after;

    lane_accumulator u_accumulator (
        .clk               (clk_pipe),
        .clk_free          (clk_core),
        .rst_n             (rst_n),
        .advance           (advance),
        .beat_valid        (read_valid),
        .beat_slot_start   (read_slot_start),
        .beat_set          (read_set),
        .beat_hit          (read_hit),
        .beat_context      (read_context),
        .beat_symbol       (read_symbol),
        .beat_subcarrier   (read_subcarrier),
        .beat_entry        (read_entry),
        .beat_last         (read_last),
        .beat_dmrs         (read_dmrs),
        .beat_output       (read_output),
        .beat_first        (read_first),
        .beat_correlate    (read_correlate),
        .beat_difference   (read_difference),
        .beat_shift        (read_shift),
        .beat_word         (read_word),
        .beat_odd          (read_odd),
        .beat_follows      (read_follows),
        .beat_paired       (read_paired),
        .beat_sample       (rotated),
        .read_request      (read_request),
        .read_word         (read_address),
        .read_data         (read_data),
        .write_pending     (write_pending),
        .write_word        (write_word),
        .write_data        (write_data),
        .write_issue       (write_issue),
        .result_valid      (result_valid),
        .result_slot_start (result_slot_start),
        .result_set        (result_set),
        .result_hit        (result_hit),
        .result_context    (result_context),
        .result_symbol     (result_symbol),
        .result_subcarrier (result_subcarrier),
        .result_entry      (result_entry),
        .result_last       (result_last),
        .result_dmrs       (result_dmrs),
        .result_output     (result_output),
        .result_correlate  (result_correlate),
        .result_difference (result_difference),
        .result_sample     (result_sample),
        .result_neg        (result_neg),
        .result_two        (result_two),
        .result_one        (result_one),
        .result_before     (result_before),
        .result_after      (result_after),
        .busy              (accumulator_busy)
    );

    // Banks and BIST
    logic         bist_select;
    logic         bist_enable;
    logic         bist_write;
    logic [7:0]   bist_address;
    logic [127:0] bist_data;

    lane_bank_port u_bank_port (
        .clk           (clk_core),
        .rst_n         (rst_n),
        .advance       (advance),
        .read_request  (read_request),
        .read_word     (read_address),
        .read_data     (read_data),
        .write_pending (write_pending),
        .write_word    (write_word),
        .write_data    (write_data),
        .write_issue   (write_issue),
        .bist_select   (bist_select),
        .bist_enable   (bist_enable),
        .bist_write    (bist_write),
        .bist_address  (bist_address),
        .bist_data     (bist_data),
        .bank_data     (bank_data)
    );

    lane_bist u_bist (
        .clk          (clk_core),
        .rst_n        (rst_n),
        .bist_start   (bist_request),
        .bank_data    (bank_data),
        .bist_select  (bist_select),
        .bist_enable  (bist_enable),
        .bist_write   (bist_write),
        .bist_address (bist_address),
        .bist_data    (bist_data),
        .bist_done    (bist_done),
        .bist_fail    (bist_fail)
    );

    // Correlation and reports
    logic [1:0][ALLOCS-1:0][79:0] correlation;
    logic [1:0][ALLOCS-1:0][79:0] difference;
    logic [1:0][ALLOCS-1:0]       correlation_ref;
    logic [1:0][ALLOCS-1:0]       difference_ref;
    logic                         slot_done;
    logic                         slot_set;
    logic                         correlator_busy;

    lane_correlator #(
        .ALLOCS (ALLOCS)
    ) u_correlator (
        .clk               (clk_pipe),
        .clk_free          (clk_core),
        .rst_n             (rst_n),
        .advance           (advance),
        .test_mode         (test_mode),
        .result_valid      (result_valid),
        .result_slot_start (result_slot_start),
        .result_set        (result_set),
        .result_hit        (result_hit),
        .result_context    (result_context),
        .result_correlate  (result_correlate),
        .result_difference (result_difference),
        .result_sample     (result_sample),
        .result_neg        (result_neg),
        .result_two        (result_two),
        .result_one        (result_one),
        .result_before     (result_before),
        .correlation       (correlation),
        .difference        (difference),
        .correlation_ref   (correlation_ref),
        .difference_ref    (difference_ref),
        .slot_done         (slot_done),
        .slot_set          (slot_set),
        .busy              (correlator_busy)
    );

    lane_report #(
        .ALLOCS (ALLOCS)
    ) u_report (
        .clk             (clk_core),
        .rst_n           (rst_n),
        .advance         (advance),
        .correlation     (correlation),
        .difference      (difference),
        .correlation_ref (correlation_ref),
        .difference_ref  (difference_ref),
        .slot_done       (slot_done),
        .slot_set        (slot_set),
        .rpt_sel         (report_select),
        .rpt_valid       (rpt_valid),
        .rpt_set         (rpt_set),
        .rpt_data        (rpt_data)
    );

    // Output register and idle flag
    logic pipeline_busy;

    assign pipeline_busy = context_busy || (valid_delay != '0) || accumulator_busy || correlator_busy;

    lane_output u_output (
        .clk               (clk_core),
        .rst_n             (rst_n),
        .advance           (advance),
        .result_valid      (result_valid),
        .result_set        (result_set),
        .result_hit        (result_hit),
        .result_output     (result_output),
        .result_dmrs       (result_dmrs),
        .result_symbol     (result_symbol),
        .result_subcarrier (result_subcarrier),
        .result_entry      (result_entry),
        .result_last       (result_last),
        .result_after      (result_after),
        .busy              (pipeline_busy),
        .out_valid         (out_valid),
        .out_data          (out_data),
        .out_user          (out_user),
        .pwr_idle          (pwr_idle)
    );

endmodule
