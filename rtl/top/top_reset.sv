// Reset synchronizers and FIFO flush handshake
module top_reset (
    input  logic clk_core,
    input  logic clk_fe,
    input  logic rst_core_n,
    input  logic rst_fe_n,
    input  logic test_mode,
    input  logic bist_launch,

    // core domain
    output logic core_rst_n,
    output logic egress_rst_n,
    output logic core_count_rst_n,
    output logic read_stop,
    output logic read_clear,
    output logic flush_done,

    // front-end domain
    output logic fe_domain_rst_n,
    output logic fe_count_rst_n,
    output logic write_stop,
    output logic write_clear,
    output logic write_hold
);

    logic fe_rst_n;
    logic fe_core_rst_n;
    logic core_fe_rst_n;
    logic line;
    logic waiting;
    logic core_event;
    logic echo_sync;
    logic pending_sync;
    logic round_end;
    logic line_fe;
    logic line_fe_q;
    logic clear_edge;
    logic echo;
    logic pending;
    logic served;

    // Synchronize each pin into each domain
    cmb_reset_sync u_core_sync (
        .clk       (clk_core),
        .pin_n     (rst_core_n),
        .test_mode (test_mode),
        .rst_n     (core_rst_n)
    );

    // Give the egress its own synchronizer beside the output flip-flops, so
    // the gate on m_axis_tvalid does not wait for the core reset tree. Both
    // copies see the pin on the same edges and can differ by one cycle only
    // when the pin changes inside the capture window.
    cmb_reset_sync u_egress_sync (
        .clk       (clk_core),
        .pin_n     (rst_core_n),
        .test_mode (test_mode),
        .rst_n     (egress_rst_n)
    );

    cmb_reset_sync u_core_fe_sync (
        .clk       (clk_core),
        .pin_n     (rst_fe_n),
        .test_mode (test_mode),
        .rst_n     (core_fe_rst_n)
    );

    cmb_reset_sync u_fe_sync (
        .clk       (clk_fe),
        .pin_n     (rst_fe_n),
        .test_mode (test_mode),
        .rst_n     (fe_rst_n)
    );

    cmb_reset_sync u_fe_core_sync (
        .clk       (clk_fe),
        .pin_n     (rst_core_n),
        .test_mode (test_mode),
        .rst_n     (fe_core_rst_n)
    );

    // Reset the flush handshake and the slot start counts only when both
    // pins are low together, so that a lone reset of either pin, however
    // short, finds the other domain's half of the handshake intact.
    assign core_count_rst_n = core_rst_n | core_fe_rst_n;
    assign fe_count_rst_n = fe_rst_n | fe_core_rst_n;

    // Reset the front end's BIST side and stop its FIFO writes with either pin
    assign fe_domain_rst_n = fe_rst_n & fe_core_rst_n;

    // Bring the handshake answers into the core
    cmb_sync u_echo_sync (
        .clk   (clk_core),
        .rst_n (core_count_rst_n),
        .d     (echo),
        .q     (echo_sync)
    );

    cmb_sync u_pending_sync (
        .clk   (clk_core),
        .rst_n (core_count_rst_n),
        .d     (pending),
        .q     (pending_sync)
    );

    // Run one flush round per event. The core stops its FIFO half first and
    // raises line; the front end clears its half when it first sees line
    // and answers with echo; the core then clears its own half and drops line,
    // and waits for echo to fall before it starts another round. Each
    // pointer therefore jumps to 0 only while the other domain holds its
    // synchronizer of that pointer in reset.
    assign round_end = line && echo_sync && core_rst_n;

    always_ff @(posedge clk_core) begin
        if (!core_count_rst_n) begin
            line    <= 1'b1;
            waiting <= 1'b0;
        end else if (line) begin
            if (round_end) begin
                line    <= 1'b0;
                waiting <= 1'b1;
            end
        end else if (waiting) begin
            if (!echo_sync)
                waiting <= 1'b0;
        end else if (!core_rst_n || core_event || pending_sync) begin
            line <= 1'b1;
        end
    end

    // Remember a core reset or a BIST start until a round has served it
    always_ff @(posedge clk_core) begin
        if (!core_rst_n)
            core_event <= 1'b1;
        else if (bist_launch)
            core_event <= 1'b1;
        else if (round_end)
            core_event <= 1'b0;
    end

    always_ff @(posedge clk_core) begin
        if (!core_rst_n)
            flush_done <= 1'b0;
        else
            flush_done <= round_end;
    end

    assign read_stop = !core_rst_n || core_event || line;
    assign read_clear = round_end || !core_count_rst_n;

    // Follow line in the front end
    cmb_sync #(
        .RESET_VALUE (1'b1)
    ) u_line_sync (
        .clk   (clk_fe),
        .rst_n (fe_count_rst_n),
        .d     (line),
        .q     (line_fe)
    );

    // Clear the write side once, on the edge at which it first sees line.
    // It may write again at once, counting from 0, because the core clears
    // its read pointer to 0 before it runs again. The synchronizer of the
    // read pointer stays in reset until line falls.
    assign clear_edge = line_fe && !line_fe_q;

    // Ask for a round once either pin is seen low here, unless a clear comes
    // while it is held. A rst_core_n seen here stops the write side and drops
    // the beat in each input register as rst_fe_n does, so it needs a round
    // too, whether or not clk_core sampled it. The request falls on the edge
    // that raises echo, so the core sees it low long before echo falls. A
    // joint reset clears the write side itself and counts as served until
    // both pins are high here.
    always_ff @(posedge clk_fe) begin
        if (!fe_count_rst_n) begin
            line_fe_q <= 1'b1;
            echo      <= 1'b0;
            pending   <= 1'b0;
            served    <= 1'b1;
        end else begin
            line_fe_q <= line_fe;
            echo      <= line_fe;
            served    <= !fe_domain_rst_n && (served || clear_edge);
            if (clear_edge)
                pending <= 1'b0;
            else if (!fe_domain_rst_n && !served)
                pending <= 1'b1;
        end
    end

    // Stop the write side at once on either pin, and after a short one until
    // its clear, so that every beat taken after tready rises again is kept
    assign write_stop = !fe_domain_rst_n || pending || clear_edge;
    assign write_clear = clear_edge || !fe_count_rst_n;
    assign write_hold = line_fe || !fe_count_rst_n;

endmodule
