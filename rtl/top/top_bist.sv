// BIST controller
module top_bist #(
    parameter int READ_LATENCY = 1
) (
    input  logic                 clk_core,
    input  logic                 rst_n,
    input  logic                 clk_fe,
    input  logic                 fe_rst_n,

    input  logic                 bist_start,
    output logic                 bist_done,
    output logic                 bist_fail,

    // interlocks
    input  logic                 steady,
    input  logic                 pass_busy,
    output logic                 busy,
    output logic                 freeze,
    output logic                 wake,
    output logic                 clear_entries,

    // partitions
    output logic                 lane_start,
    input  logic [3:0]           lane_done,
    input  logic [3:0]           lane_fail,

    // loop state and allocation memories
    output logic                 memory_ce,
    output logic                 memory_we,
    output logic [7:0]           memory_address,
    output logic [127:0]         memory_wdata,
    input  logic [63:0]          alloc_rdata,
    input  logic [127:0]         state_rdata,

    // FIFO read ports on clk_core
    output logic                 fifo_read_enable,
    output logic [5:0]           fifo_read_address,
    input  logic [3:0][63:0]     fifo_read_data,

    // FIFO write ports on clk_fe
    output logic                 fifo_write_mode,
    output logic                 fifo_write_enable,
    output logic [5:0]           fifo_write_address,
    output logic [63:0]          fifo_write_data
);

    localparam logic [3:0] GUARD_LAST = 4'd15;

    typedef enum logic [1:0] {
        FIFO_IDLE  = 2'd0,
        FIFO_WAIT  = 2'd1,
        FIFO_READ  = 2'd2,
        FIFO_FLUSH = 2'd3
    } fifo_state_t;

    logic                    start_sync;
    logic                    start_previous;
    logic                    pending;
    logic                    launch;
    logic                    finish;
    logic [3:0]              guard;
    logic                    guard_done;
    logic [3:0]              lane_finished;
    logic [3:0]              lane_status;
    logic                    alloc_status;
    logic                    state_status;
    logic [3:0]              fifo_status;

    logic                    march_run;
    logic                    march_active;
    logic [2:0]              element;
    logic                    phase;
    logic                    single;
    logic                    down;
    logic                    step;
    logic                    last_address;
    logic                    march_read;
    logic                    expect_bit;
    logic [READ_LATENCY-1:0] check_pipe;
    logic [READ_LATENCY-1:0] expect_pipe;
    logic                    check;
    logic                    check_expect;
    logic [7:0]              alloc_partial;
    logic [15:0]             state_partial;
    logic                    partial_valid;

    fifo_state_t             fifo_state;
    logic                    fifo_active;
    logic [1:0]              background;
    logic                    request;
    logic                    acknowledge_sync;
    logic                    request_echo;
    logic                    fifo_check;
    logic [1:0]              fifo_check_background;
    logic [3:0][7:0]         fifo_partial;
    logic                    fifo_partial_valid;

    logic                    fe_request;
    logic                    fe_acknowledge;
    logic                    fe_writing;
    logic [1:0]              fe_background;

    function automatic logic [63:0] pattern(input logic [1:0] code);
        pattern = {32{code[0], code[0] ^ code[1]}};
    endfunction

    // Detect a rising edge of the pin
    cmb_sync u_start_sync (
        .clk   (clk_core),
        .rst_n (rst_n),
        .d     (bist_start),
        .q     (start_sync)
    );

    // Start when no power sequence and no pass runs
    assign launch = pending && steady && !pass_busy && !busy;
    assign guard_done = guard == GUARD_LAST;
    assign finish = busy && !march_active && !fifo_active && (&lane_finished);

    // Give the distributor its own freeze flop, away from the wide fanout of
    // busy. It rises with busy and falls a cycle after it, so synthesis
    // cannot merge the two. The FIFOs stay empty in that cycle, because
    // their write side leaves BIST mode through a synchronizer.
    always_ff @(posedge clk_core) begin
        if (!rst_n)
            freeze <= 1'b0;
        else
            freeze <= launch || busy;
    end

    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            start_previous <= 1'b0;
            pending        <= 1'b0;
            busy           <= 1'b0;
            lane_start     <= 1'b0;
            wake           <= 1'b0;
            clear_entries  <= 1'b0;
            guard          <= '0;
            bist_done      <= 1'b0;
            bist_fail      <= 1'b0;
        end else begin
            start_previous <= start_sync;
            lane_start     <= launch;
            wake           <= finish;
            clear_entries  <= finish;
            // Drop the old result on the edge that lowers bist_done
            bist_fail      <= !launch && (alloc_status | state_status | (|fifo_status) | (|lane_status));
            if (start_sync && !start_previous && !busy)
                pending <= 1'b1;
            else if (launch)
                pending <= 1'b0;
            if (launch) begin
                busy      <= 1'b1;
                guard     <= '0;
                bist_done <= 1'b0;
            end else if (finish) begin
                busy      <= 1'b0;
                bist_done <= 1'b1;
            end else if (!guard_done) begin
                guard <= guard + 4'd1;
            end
        end
    end

    // Collect the partitions once their old done has had time to fall
    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            lane_finished <= '0;
            lane_status   <= '0;
        end else if (launch) begin
            lane_finished <= '0;
            lane_status   <= '0;
        end else if (busy && guard_done) begin
            for (int lane = 0; lane < 4; lane++) begin
                if (lane_done[lane] && !lane_finished[lane]) begin
                    lane_finished[lane] <= 1'b1;
                    lane_status[lane]   <= lane_fail[lane];
                end
            end
        end
    end

    // Run March C- on both scheduler memories together
    assign single = element == 3'd0 || element == 3'd5;
    assign down = element == 3'd3 || element == 3'd4;
    assign step = single || phase;
    assign last_address = down ? memory_address == 8'd0 : memory_address == 8'd255;

    assign memory_ce = march_run;
    assign memory_we = march_run && (element == 3'd0 || (element != 3'd5 && phase));
    assign memory_wdata = {2{pattern({1'b0, element == 3'd1 || element == 3'd3})}};
    assign march_read = march_run && !memory_we;
    assign expect_bit = element == 3'd2 || element == 3'd4;

    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            march_run      <= 1'b0;
            element        <= '0;
            memory_address <= '0;
            phase          <= 1'b0;
        end else if (launch) begin
            march_run      <= 1'b1;
            element        <= '0;
            memory_address <= '0;
            phase          <= 1'b0;
        end else if (march_run) begin
            if (!single)
                phase <= ~phase;
            if (step) begin
                if (!last_address) begin
                    memory_address <= down ? memory_address - 8'd1 : memory_address + 8'd1;
                end else if (element == 3'd5) begin
                    march_run <= 1'b0;
                end else begin
                    element        <= element + 3'd1;
                    memory_address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
                    phase          <= 1'b0;
                end
            end
        end
    end

    // Compare the read data in two steps
    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            check_pipe  <= '0;
            expect_pipe <= '0;
        end else begin
            check_pipe[0]  <= march_read;
            expect_pipe[0] <= expect_bit;
            for (int index = 1; index < READ_LATENCY; index++) begin
                check_pipe[index]  <= check_pipe[index - 1];
                expect_pipe[index] <= expect_pipe[index - 1];
            end
        end
    end

    assign check = check_pipe[READ_LATENCY - 1];
    assign check_expect = expect_pipe[READ_LATENCY - 1];

    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            partial_valid <= 1'b0;
            alloc_partial <= '0;
            state_partial <= '0;
        end else begin
            partial_valid <= check;
            if (check) begin
                for (int index = 0; index < 8; index++)
                    alloc_partial[index] <= |(alloc_rdata[8 * index +: 8] ^ {8{check_expect}});
                for (int index = 0; index < 16; index++)
                    state_partial[index] <= |(state_rdata[8 * index +: 8] ^ {8{check_expect}});
            end
        end
    end

    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            march_active <= 1'b0;
            alloc_status <= 1'b0;
            state_status <= 1'b0;
        end else if (launch) begin
            march_active <= 1'b1;
            alloc_status <= 1'b0;
            state_status <= 1'b0;
        end else begin
            if (!march_run && !(|check_pipe) && !partial_valid)
                march_active <= 1'b0;
            if (partial_valid) begin
                alloc_status <= alloc_status | (|alloc_partial);
                state_status <= state_status | (|state_partial);
            end
        end
    end

    // Ask the write side for each background, then read it back. Request
    // and acknowledge return to zero between backgrounds. The front end also
    // returns its own copy of the request, and a request rises only once both
    // are seen low, so the front end has dropped any pass of the request
    // before it can see the next one. Both synchronizers reset high, because
    // a core reset that clk_fe never sampled can leave the front end in a
    // pass.
    cmb_sync #(
        .RESET_VALUE (1'b1)
    ) u_acknowledge_sync (
        .clk   (clk_core),
        .rst_n (rst_n),
        .d     (fe_acknowledge),
        .q     (acknowledge_sync)
    );

    cmb_sync #(
        .RESET_VALUE (1'b1)
    ) u_echo_sync (
        .clk   (clk_core),
        .rst_n (rst_n),
        .d     (fe_request),
        .q     (request_echo)
    );

    assign fifo_read_enable = fifo_state == FIFO_READ;

    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            fifo_state        <= FIFO_IDLE;
            fifo_active       <= 1'b0;
            background        <= '0;
            request           <= 1'b0;
            fifo_read_address <= '0;
        end else if (launch) begin
            fifo_state  <= FIFO_WAIT;
            fifo_active <= 1'b1;
            background  <= '0;
        end else begin
            case (fifo_state)
                FIFO_WAIT: begin
                    if (!request) begin
                        if (!acknowledge_sync && !request_echo)
                            request <= 1'b1;
                    end else if (acknowledge_sync) begin
                        fifo_state        <= FIFO_READ;
                        fifo_read_address <= '0;
                    end
                end
                FIFO_READ: begin
                    fifo_read_address <= fifo_read_address + 6'd1;
                    if (fifo_read_address == 6'd63) begin
                        request <= 1'b0;
                        if (background == 2'd3) begin
                            fifo_state <= FIFO_FLUSH;
                        end else begin
                            fifo_state <= FIFO_WAIT;
                            background <= background + 2'd1;
                        end
                    end
                end
                FIFO_FLUSH: begin
                    if (!fifo_check && !fifo_partial_valid) begin
                        fifo_state  <= FIFO_IDLE;
                        fifo_active <= 1'b0;
                    end
                end
                default: begin
                    fifo_state <= FIFO_IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk_core) begin
        if (!rst_n) begin
            fifo_check            <= 1'b0;
            fifo_check_background <= '0;
            fifo_partial_valid    <= 1'b0;
            fifo_partial          <= '0;
            fifo_status           <= '0;
        end else begin
            fifo_check            <= fifo_read_enable;
            fifo_check_background <= background;
            fifo_partial_valid    <= fifo_check;
            if (fifo_check) begin
                for (int lane = 0; lane < 4; lane++)
                    for (int index = 0; index < 8; index++)
                        fifo_partial[lane][index] <= |(fifo_read_data[lane][8 * index +: 8]
                                                       ^ pattern(fifo_check_background)[8 * index +: 8]);
            end
            if (launch) begin
                fifo_status <= '0;
            end else if (fifo_partial_valid) begin
                for (int lane = 0; lane < 4; lane++)
                    fifo_status[lane] <= fifo_status[lane] | (|fifo_partial[lane]);
            end
        end
    end

    // Write all words of every FIFO from clk_fe
    cmb_sync u_mode_sync (
        .clk   (clk_fe),
        .rst_n (fe_rst_n),
        .d     (busy),
        .q     (fifo_write_mode)
    );

    cmb_sync u_request_sync (
        .clk   (clk_fe),
        .rst_n (fe_rst_n),
        .d     (request),
        .q     (fe_request)
    );

    // Take the background when a request arrives, write every word and
    // acknowledge. Drop the pass and the acknowledge once the request or the
    // BIST mode has fallen.
    always_ff @(posedge clk_fe) begin
        if (!fe_rst_n) begin
            fe_writing         <= 1'b0;
            fe_acknowledge     <= 1'b0;
            fe_background      <= '0;
            fifo_write_address <= '0;
        end else if (!fe_request || !fifo_write_mode) begin
            fe_writing     <= 1'b0;
            fe_acknowledge <= 1'b0;
        end else if (fe_writing) begin
            fifo_write_address <= fifo_write_address + 6'd1;
            if (fifo_write_address == 6'd63) begin
                fe_writing     <= 1'b0;
                fe_acknowledge <= 1'b1;
            end
        end else if (!fe_acknowledge) begin
            fe_writing         <= 1'b1;
            fe_background      <= background;
            fifo_write_address <= '0;
        end
    end

    assign fifo_write_enable = fe_writing;
    assign fifo_write_data = pattern(fe_background);

endmodule
