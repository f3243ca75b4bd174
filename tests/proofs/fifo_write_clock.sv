// FIFO write clock proof harness

// One ingress FIFO with the reset synchronizers and the BIST controller, wired
// as in the top. The stub macro below keeps one bit of one word twice, once
// written on the rising edge of the write clock and once on the falling edge.
// Every read of that word whose data are used must return the same bit from
// both copies.
module fifo_write_clock (
    input  logic              clk_core,
    input  logic              clk_fe,
    input  logic              core_reset_request,
    input  logic              fe_reset_request,
    input  logic [63:0]       s_tdata,
    input  logic              s_tvalid,
    input  logic              s_tlast,
    input  logic [2:0]        s_tuser,
    input  logic              pop,
    input  logic              bist_start,
    input  logic              steady,
    input  logic              pass_busy,
    input  logic [3:0]        lane_done,
    input  logic [3:0]        lane_fail,
    input  logic [63:0]       alloc_rdata,
    input  logic [127:0]      state_rdata,
    input  logic [2:0][63:0]  other_read_data,
    input  logic              free_read_sel,
    input  logic              free_read_enable,
    input  logic [5:0]        free_read_address
);

    logic              core_rst_n;
    logic              core_count_rst_n;
    logic              flush_read_stop;
    logic              read_stop;
    logic              read_clear;
    logic              fe_domain_rst_n;
    logic              fe_count_rst_n;
    logic              flush_write_stop;
    logic              write_stop;
    logic              write_clear;
    logic              write_hold;
    logic              bist_launch;
    logic              s_tready;
    logic              head_valid;
    logic [63:0]       head_data;
    logic              head_last;
    logic [2:0]        head_user;
    logic [63:0]       read_data;
    logic              bist_busy;
    logic              fifo_read_enable;
    logic [5:0]        fifo_read_address;
    logic              fifo_write_mode;
    logic              fifo_write_enable;
    logic [5:0]        fifo_write_address;
    logic [63:0]       fifo_write_data;
    logic              read_sel;
    logic              read_enable;
    logic [5:0]        read_address;

    // Drive each reset pin from a register on clk_core, which covers every
    // arrival time of the pin at the synchronizers, since clk_fe is free.
    // Hold it low for at least three rising edges of both clocks, and assert
    // it again only after clk_fe has seen its release. Both pins start low
    // together, and afterwards each falls only while the other is high, so
    // every later reset is a lone one, as the integration notes require.
    logic       rst_core_n = 1'b0;
    logic       rst_fe_n = 1'b0;
    logic [1:0] core_pin_core_edges = '0;
    logic [1:0] core_pin_fe_edges = '0;
    logic [1:0] fe_pin_core_edges = '0;
    logic [1:0] fe_pin_fe_edges = '0;
    logic       core_fall;
    logic       fe_fall;

    assign core_fall = core_reset_request && core_pin_fe_edges == 2'd0 && rst_fe_n;
    assign fe_fall = fe_reset_request && fe_pin_fe_edges == 2'd0 && rst_core_n && !core_fall;

    always_ff @(posedge clk_core) begin
        if (rst_core_n)
            rst_core_n <= !core_fall;
        else
            rst_core_n <= !core_reset_request && core_pin_core_edges == 2'd3 && core_pin_fe_edges == 2'd3;
        if (rst_fe_n)
            rst_fe_n <= !fe_fall;
        else
            rst_fe_n <= !fe_reset_request && fe_pin_core_edges == 2'd3 && fe_pin_fe_edges == 2'd3;
        core_pin_core_edges <= rst_core_n ? 2'd0 : core_pin_core_edges + {1'b0, core_pin_core_edges != 2'd3};
        fe_pin_core_edges <= rst_fe_n ? 2'd0 : fe_pin_core_edges + {1'b0, fe_pin_core_edges != 2'd3};
    end

    always_ff @(posedge clk_fe) begin
        core_pin_fe_edges <= rst_core_n ? 2'd0 : core_pin_fe_edges + {1'b0, core_pin_fe_edges != 2'd3};
        fe_pin_fe_edges <= rst_fe_n ? 2'd0 : fe_pin_fe_edges + {1'b0, fe_pin_fe_edges != 2'd3};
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
        .read_stop        (flush_read_stop),
        .read_clear       (read_clear),
        .flush_done       (),
        .fe_domain_rst_n  (fe_domain_rst_n),
        .fe_count_rst_n   (fe_count_rst_n),
        .write_stop       (flush_write_stop),
        .write_clear      (write_clear),
        .write_hold       (write_hold)
    );

    assign read_stop = flush_read_stop || bist_busy;
    assign write_stop = flush_write_stop || fifo_write_mode;

    // The self-test lets the BIST read port run free of the controller.
`ifdef FREE_READ
    assign read_sel = free_read_sel;
    assign read_enable = free_read_enable;
    assign read_address = free_read_address;
`else
    assign read_sel = bist_busy;
    assign read_enable = fifo_read_enable;
    assign read_address = fifo_read_address;
`endif

    top_ingress_fifo u_fifo (
        .clk_fe             (clk_fe),
        .write_stop         (write_stop),
        .write_clear        (write_clear),
        .write_hold         (write_hold),
        .count_rst_n        (fe_count_rst_n),
        .s_tdata            (s_tdata),
        .s_tvalid           (s_tvalid),
        .s_tready           (s_tready),
        .s_tlast            (s_tlast),
        .s_tuser            (s_tuser),
        .bist_write_sel     (fifo_write_mode),
        .bist_write_enable  (fifo_write_enable),
        .bist_write_address (fifo_write_address),
        .bist_write_data    (fifo_write_data),
        .slot_count         (),
        .clk_core           (clk_core),
        .read_stop          (read_stop),
        .read_clear         (read_clear),
        .head_valid         (head_valid),
        .head_data          (head_data),
        .head_last          (head_last),
        .head_user          (head_user),
        .pop                (pop),
        .bist_read_sel      (read_sel),
        .bist_read_enable   (read_enable),
        .bist_read_address  (read_address),
        .read_data          (read_data),
        .test_mode          (1'b0)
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
        .fifo_read_data     ({other_read_data, read_data}),
        .fifo_write_mode    (fifo_write_mode),
        .fifo_write_enable  (fifo_write_enable),
        .fifo_write_address (fifo_write_address),
        .fifo_write_data    (fifo_write_data)
    );

    // Mark the reads of the self-test's free port
    logic free_read_seen;

    always_ff @(posedge clk_core) begin
        free_read_seen <= free_read_sel && free_read_enable;
    end

    // Check each read of the watched word that reaches a register: a FIFO
    // read qualified into the head registers, or a BIST read compared. Both
    // registers take the read data one core cycle after the read, and only
    // when their side is not stopped in that cycle. The FIFO issues no read
    // while stopped.
    logic read_used;

`ifdef FREE_READ
    assign read_used = free_read_seen && core_rst_n;
`else
    assign read_used = (u_fifo.in_flight && !read_stop) || (u_bist.fifo_check && core_rst_n);
`endif

    always_comb begin
        if (u_fifo.u_regfile.u_macro.read_seen && read_used)
            assert (u_fifo.u_regfile.u_macro.rising_read == u_fifo.u_regfile.u_macro.falling_read);
    end

    // Show that a used FIFO read of the watched word, a BIST write pass and
    // a reset inside the FIFO test are reached
    always_comb begin
        cover (u_fifo.u_regfile.u_macro.read_seen && u_fifo.in_flight && !read_stop);
        cover (u_bist.fe_writing && fe_domain_rst_n);
        cover (u_bist.fifo_state == 2'd1 && !rst_fe_n);
    end

endmodule

// Register file stub that keeps one bit under both write clocks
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

    (* anyconst *) logic [5:0] watch_address;
    (* anyconst *) logic [5:0] watch_bit;
    (* anyseq *)   logic [63:0] free_data;

    // Start both copies with the same contents. The value does not matter,
    // because the ingress data reach the word with either value.
    logic rising_bit = 1'b0;
    logic falling_bit = 1'b0;
    logic rising_read = 1'b0;
    logic falling_read = 1'b0;
    logic read_seen = 1'b0;

    // Write the watched bit on each edge of the write clock
    always_ff @(posedge wclk) begin
        if (wen_in && waddr_in == watch_address && wmask_in[watch_bit])
            rising_bit <= wdata_in[watch_bit];
    end

    always_ff @(negedge wclk) begin
        if (wen_in && waddr_in == watch_address && wmask_in[watch_bit])
            falling_bit <= wdata_in[watch_bit];
    end

    // Read both copies of the watched word
    always_ff @(posedge rclk) begin
        read_seen    <= ren_in && raddr_in == watch_address;
        rising_read  <= rising_bit;
        falling_read <= falling_bit;
    end

    // The read data are free, since the proof is about the word read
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
