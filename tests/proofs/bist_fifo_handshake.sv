// BIST FIFO handshake proof harness

// The BIST controller with the reset synchronizers, wired as in the top.
// After a joint reset each pin is free to fall and rise at any time, for any
// width, as long as both are never low together. From a point that the
// prover picks, both pins stay high, and every BIST run launched after it
// must compare each word of the FIFO pass against the background that the
// front end last wrote there. Runs before it may be cut by any reset, and
// both clocks are free.
module bist_fifo_handshake (
    input  logic              clk_core,
    input  logic              clk_fe,
    input  logic              core_pin,
    input  logic              fe_pin,
    input  logic              quiet_request,
    input  logic              bist_start,
    input  logic              steady,
    input  logic              pass_busy,
    input  logic [3:0]        lane_done,
    input  logic [3:0]        lane_fail,
    input  logic [63:0]       alloc_rdata,
    input  logic [127:0]      state_rdata,
    input  logic [3:0][63:0]  fifo_read_data
);

    logic       core_rst_n;
    logic       fe_domain_rst_n;
    logic       bist_launch;
    logic       bist_busy;
    logic       fifo_read_enable;
    logic [5:0] fifo_read_address;
    logic       fifo_write_mode;
    logic       fifo_write_enable;
    logic [5:0] fifo_write_address;

    // Start with both pins low until each clock has risen four times
    logic [2:0] core_edges = '0;
    logic [2:0] fe_edges = '0;
    logic       started;

    always_ff @(posedge clk_core) begin
        if (core_edges != 3'd4)
            core_edges <= core_edges + 3'd1;
    end

    always_ff @(posedge clk_fe) begin
        if (fe_edges != 3'd4)
            fe_edges <= fe_edges + 3'd1;
    end

    assign started = core_edges == 3'd4 && fe_edges == 3'd4;

    logic rst_core_n;
    logic rst_fe_n;

    assign rst_core_n = started && core_pin;
    assign rst_fe_n = started && fe_pin;

    always_comb begin
        if (started)
            assume (core_pin || fe_pin);
    end

    top_reset u_reset (
        .clk_core         (clk_core),
        .clk_fe           (clk_fe),
        .rst_core_n       (rst_core_n),
        .rst_fe_n         (rst_fe_n),
        .test_mode        (1'b0),
        .bist_launch      (bist_launch),
        .core_rst_n       (core_rst_n),
        .egress_rst_n     (),
        .core_count_rst_n (),
        .read_stop        (),
        .read_clear       (),
        .flush_done       (),
        .fe_domain_rst_n  (fe_domain_rst_n),
        .fe_count_rst_n   (),
        .write_stop       (),
        .write_clear      (),
        .write_hold       ()
    );

    top_bist u_bist (
        .clk_core           (clk_core),
        .rst_n              (core_rst_n),
        .clk_fe             (clk_fe),
        .fe_rst_n           (fe_domain_rst_n),
        .bist_start         (bist_start),
        .bist_done          (),
        .bist_fail          (),
        .steady             (steady),
        .pass_busy          (pass_busy),
        .busy               (bist_busy),
        .freeze             (),
        .wake               (),
        .clear_entries      (),
        .lane_start         (bist_launch),
        .lane_done          (lane_done),
        .lane_fail          (lane_fail),
        .memory_ce          (),
        .memory_we          (),
        .memory_address     (),
        .memory_wdata       (),
        .alloc_rdata        (alloc_rdata),
        .state_rdata        (state_rdata),
        .fifo_read_enable   (fifo_read_enable),
        .fifo_read_address  (fifo_read_address),
        .fifo_read_data     (fifo_read_data),
        .fifo_write_mode    (fifo_write_mode),
        .fifo_write_enable  (fifo_write_enable),
        .fifo_write_address (fifo_write_address),
        .fifo_write_data    ()
    );

    // Keep both pins high from the picked point on, and mark the runs
    // launched after it
    logic quiet = 1'b0;
    logic run_quiet = 1'b0;

    always_ff @(posedge clk_core) begin
        if (started && quiet_request)
            quiet <= 1'b1;
        if (u_bist.launch)
            run_quiet <= quiet;
    end

    always_comb begin
        if (quiet)
            assume (core_pin && fe_pin);
    end

    // Follow one word of the FIFO: the background of the BIST write that
    // last reached it, invalid once the write port leaves BIST mode, since
    // ingress beats may then overwrite it
    (* anyconst *) logic [5:0] watch_address;
    logic       word_valid = 1'b0;
    logic [1:0] word_background = '0;

    always_ff @(posedge clk_fe) begin
        if (!fifo_write_mode)
            word_valid <= 1'b0;
        else if (fifo_write_enable && fifo_write_address == watch_address) begin
            word_valid      <= 1'b1;
            word_background <= u_bist.fe_background;
        end
    end

    // Take the word's state at each BIST read of it, and check it when the
    // controller compares the read data a cycle later. The self-test checks
    // every run, though a run that a reset touches is void, since the FIFO
    // can take ingress beats while the BIST mode is down.
    logic       run_checked;
    logic       read_seen = 1'b0;
    logic       read_valid = 1'b0;
    logic [1:0] read_background = '0;

    always_ff @(posedge clk_core) begin
        read_seen       <= fifo_read_enable && fifo_read_address == watch_address;
        read_valid      <= word_valid;
        read_background <= word_background;
    end

`ifdef ANY_RUN
    assign run_checked = 1'b1;
`else
    assign run_checked = run_quiet;
`endif

    always_comb begin
        if (run_checked && read_seen && u_bist.fifo_check && core_rst_n)
            assert (read_valid && read_background == u_bist.fifo_check_background);
    end

    // Steps toward the claim: the March and the FIFO passes run only while
    // BIST is busy, a held acknowledge or a pass beyond the watched word
    // leaves the pass's background in it, and in a quiet run the front end
    // holds the acknowledge that the core sees with its request high, for the
    // core's background, through the whole read pass
    always_comb begin
        assert (!u_bist.march_active || u_bist.busy);
        assert (!u_bist.fifo_active || u_bist.busy);
        assert (u_bist.fifo_state == 2'd0 || u_bist.fifo_active);
        assert (!(u_bist.fe_acknowledge && u_bist.fe_writing));
        if (u_bist.request)
            assert (u_bist.fifo_state == 2'd1 || u_bist.fifo_state == 2'd2);
        if (u_bist.fe_acknowledge || (u_bist.fe_writing && fifo_write_address > watch_address))
            assert (word_valid && word_background == u_bist.fe_background);
        if (run_quiet && core_rst_n && u_bist.request && u_bist.acknowledge_sync)
            assert (u_bist.fe_acknowledge);
        if (run_quiet && core_rst_n && u_bist.request && u_bist.fe_acknowledge)
            assert (u_bist.fe_background == u_bist.background);
        if (run_quiet && core_rst_n && u_bist.fifo_state == 2'd2)
            assert (u_bist.fe_acknowledge);
    end

    // Show a checked compare in a run after a core reset that cut a write
    // pass which the front end never saw. The reach task asks PDR for a
    // trace to it, since a cover task does not get that deep.
`ifdef REACH
    logic cut_unseen = 1'b0;

    always_ff @(posedge clk_core) begin
        if (!core_rst_n && u_bist.fe_writing && u_reset.fe_core_rst_n)
            cut_unseen <= 1'b1;
    end

    always_comb begin
        assert (!(cut_unseen && run_quiet && read_seen && u_bist.fifo_check && core_rst_n));
    end
`endif

endmodule
