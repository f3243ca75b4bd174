// FIFO reset overlap proof harness

// One ingress FIFO with the reset synchronizers and the flush handshake,
// wired as in the top. After a reset of both pins, each pin is free: it may
// fall and rise at any time, for any width, as long as both are never low
// together. Each pointer may jump (change in more than one bit) only while
// the other domain holds its synchronizer of that pointer in reset, and that
// domain must keep it in reset until its clock has risen after the jump.
// Whenever the read side runs, it stands at most a FIFO depth behind the
// write side and never ahead of it. A beat that the write side drops from
// its input register is always followed by a clear before the next write,
// so that only a flush round loses beats.
module fifo_reset_overlap (
    input logic        clk_core,
    input logic        clk_fe,
    input logic        core_pin,
    input logic        fe_pin,
    input logic        launch_request,
    input logic [63:0] s_tdata,
    input logic        s_tvalid,
    input logic        s_tlast,
    input logic [2:0]  s_tuser,
    input logic        pop
);

    logic       core_rst_n;
    logic       core_count_rst_n;
    logic       read_stop;
    logic       read_clear;
    logic       flush_done;
    logic       fe_domain_rst_n;
    logic       fe_count_rst_n;
    logic       write_stop;
    logic       write_clear;
    logic       write_hold;
    logic       s_tready;
    logic       head_valid;
    logic [63:0] head_data;
    logic       head_last;
    logic [2:0] head_user;
    logic [3:0] slot_count;
    logic       bist_launch = 1'b0;

    // Start with both pins low until each clock has risen four times
    logic [2:0] core_edges = '0;
    logic [2:0] fe_edges = '0;
    logic       started;

    always_ff @(posedge clk_core) begin
        if (core_edges != 3'd4)
            core_edges <= core_edges + 3'd1;
        bist_launch <= launch_request && started;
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
        .core_count_rst_n (core_count_rst_n),
        .read_stop        (read_stop),
        .read_clear       (read_clear),
        .flush_done       (flush_done),
        .fe_domain_rst_n  (fe_domain_rst_n),
        .fe_count_rst_n   (fe_count_rst_n),
        .write_stop       (write_stop),
        .write_clear      (write_clear),
        .write_hold       (write_hold)
    );

    // The self-tests clear the write side on rst_fe_n at once, as a reset
    // without the handshake would, or stop it only while a pin is seen low
    logic fifo_write_clear;
    logic fifo_write_stop;

`ifdef EARLY_CLEAR
    assign fifo_write_clear = write_clear || !u_reset.fe_rst_n;
`else
    assign fifo_write_clear = write_clear;
`endif

`ifdef SHORT_STOP
    assign fifo_write_stop = !fe_domain_rst_n || u_reset.clear_edge;
`else
    assign fifo_write_stop = write_stop;
`endif

    top_ingress_fifo u_fifo (
        .clk_fe             (clk_fe),
        .write_stop         (fifo_write_stop),
        .write_clear        (fifo_write_clear),
        .write_hold         (write_hold),
        .count_rst_n        (fe_count_rst_n),
        .s_tdata            (s_tdata),
        .s_tvalid           (s_tvalid),
        .s_tready           (s_tready),
        .s_tlast            (s_tlast),
        .s_tuser            (s_tuser),
        .bist_write_sel     (1'b0),
        .bist_write_enable  (1'b0),
        .bist_write_address ('0),
        .bist_write_data    ('0),
        .slot_count         (slot_count),
        .clk_core           (clk_core),
        .read_stop          (read_stop),
        .read_clear         (read_clear),
        .head_valid         (head_valid),
        .head_data          (head_data),
        .head_last          (head_last),
        .head_user          (head_user),
        .pop                (pop),
        .bist_read_sel      (1'b0),
        .bist_read_enable   (1'b0),
        .bist_read_address  ('0),
        .read_data          (),
        .test_mode          (1'b0)
    );

    // Check the synchronizer resets around every jump, once the joint reset
    // has run a whole round. A jump on one clock toggles a flag that the
    // other clock compares at its next rising edge, where its synchronizer
    // must still be held.
    logic settled = 1'b0;
    logic write_jump_toggle = 1'b0;
    logic write_jump_seen = 1'b0;
    logic read_jump_toggle = 1'b0;
    logic read_jump_seen = 1'b0;

    always_ff @(posedge clk_fe) begin
        if (fifo_write_clear && u_fifo.write_gray != '0) begin
            if (settled)
                assert (read_stop);
            write_jump_toggle <= !write_jump_toggle;
        end
        if (settled && read_jump_toggle != read_jump_seen)
            assert (write_hold);
        read_jump_seen <= read_jump_toggle;
    end

    always_ff @(posedge clk_core) begin
        if (flush_done)
            settled <= 1'b1;
        if (read_clear && u_fifo.read_gray != '0) begin
            if (settled)
                assert (write_hold);
            read_jump_toggle <= !read_jump_toggle;
        end
        if (settled && write_jump_toggle != write_jump_seen)
            assert (read_stop);
        write_jump_seen <= write_jump_toggle;
    end

    // Allow no write between a dropped beat and the next clear
    logic dropped = 1'b0;

    always_ff @(posedge clk_fe) begin
        if (fifo_write_clear)
            dropped <= 1'b0;
        else if (u_fifo.transfer && fifo_write_stop)
            dropped <= 1'b1;
    end

    always_comb begin
        if (dropped)
            assert (!u_fifo.write);
    end

    // Keep the read pointer at or behind the write pointer, and the write
    // pointer at most a FIFO depth ahead, whenever the read side runs
    logic [6:0] occupancy;

    assign occupancy = u_fifo.write_pointer - u_fifo.read_pointer;

`ifdef OCCUPANCY
    always_comb begin
        if (settled && !read_stop)
            assert (occupancy <= 7'd64);
    end
`endif

    // Show that lone pulses of either pin, a BIST start and data through
    // the FIFO are reached
    logic core_pulse_seen = 1'b0;
    logic fe_pulse_seen = 1'b0;

    always_ff @(posedge clk_core) begin
        if (settled && !core_rst_n)
            core_pulse_seen <= 1'b1;
    end

    always_ff @(posedge clk_fe) begin
        if (settled && !u_reset.fe_rst_n)
            fe_pulse_seen <= 1'b1;
    end

    always_comb begin
        cover (core_pulse_seen && flush_done);
        cover (fe_pulse_seen && flush_done);
        cover (settled && bist_launch);
        cover (settled && head_valid && pop);
    end

endmodule

// Register file stub: the proof is about the pointers, not the words
module fakeregfile_64x64 (
    output logic [63:0] rdata_out,
    input  logic [5:0]  raddr_in,
    input  logic        ren_in,
    input  logic        rclk,
    input  logic [5:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in,
    input  logic        wen_in,
    input  logic        wclk
);

    (* anyseq *) logic [63:0] free_data;

    assign rdata_out = free_data;

endmodule

// Clock gate cell: the latch is open while CLK is low
module ICGx1_ASAP7_75t_R (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    logic enable_latch;

    always_latch begin
        if (!CLK)
            enable_latch = ENA | SE;
    end

    assign GCLK = CLK & enable_latch;

endmodule
