// Ingress CDC FIFO
module top_ingress_fifo (
    // write side on clk_fe
    input  logic        clk_fe,
    input  logic        write_stop,
    input  logic        write_clear,
    input  logic        write_hold,
    input  logic        count_rst_n,
    input  logic [63:0] s_tdata,
    input  logic        s_tvalid,
    output logic        s_tready,
    input  logic        s_tlast,
    input  logic [2:0]  s_tuser,
    input  logic        bist_write_sel,
    input  logic        bist_write_enable,
    input  logic [5:0]  bist_write_address,
    input  logic [63:0] bist_write_data,
    output logic [3:0]  slot_count,

    // read side on clk_core
    input  logic        clk_core,
    input  logic        read_stop,
    input  logic        read_clear,
    output logic        head_valid,
    output logic [63:0] head_data,
    output logic        head_last,
    output logic [2:0]  head_user,
    input  logic        pop,
    input  logic        bist_read_sel,
    input  logic        bist_read_enable,
    input  logic [5:0]  bist_read_address,
    output logic [63:0] read_data,

    input  logic        test_mode
);

    localparam int DEPTH = 64;

    logic [63:0] beat_data;
    logic        beat_valid;
    logic        beat_last;
    logic [2:0]  beat_user;
    logic        ready;
    logic        ready_seen;
    logic        write;
    logic        transfer;
    logic [3:0]  start_count;
    logic [3:0]  start_count_next;
    logic [6:0]  write_pointer;
    logic [6:0]  write_gray;
    logic [6:0]  read_gray_sync;
    logic [6:0]  read_pointer_sync;
    logic [6:0]  read_gray_binary;
    logic [6:0]  used;
    logic [6:0]  write_pointer_next;
    logic [3:0]  side_array [DEPTH];

    logic [6:0]  read_pointer;
    logic [6:0]  read_gray;
    logic [6:0]  write_gray_sync;
    logic [6:0]  read_pointer_next;
    logic        empty;
    logic        read;
    logic        in_flight;
    logic [3:0]  side_read;
    logic        head_full;
    logic [63:0] next_data;
    logic        next_last;
    logic [2:0]  next_user;
    logic        next_full;
    logic [63:0] third_data;
    logic        third_last;
    logic [2:0]  third_user;
    logic        third_full;
    logic        head_load;
    logic        next_load;
    logic        third_load;
    logic        head_clock;
    logic        next_clock;
    logic        third_clock;

    // Capture the pins with no logic in front
    always_ff @(posedge clk_fe) begin
        beat_data  <= s_tdata;
        beat_valid <= s_tvalid;
        beat_last  <= s_tlast;
        beat_user  <= s_tuser;
    end

    // Gate tready with the same stop as the logic behind it. A beat taken
    // on the edge before a stop is counted but not written, and the clear
    // of the flush round that follows every stop accounts for it.
    assign s_tready = ready & ~write_stop;
    assign transfer = beat_valid & ready_seen;
    assign write = transfer & ~write_stop;
    assign write_pointer_next = write_pointer + 7'd1;

    // Convert the synchronized read pointer
    for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_gray_binary
        assign read_gray_binary[bit_index] = ^read_gray_sync[6:bit_index];
    end

    assign used = write_pointer - read_pointer_sync;

    // Keep room for the beat in the input register and one more from the
    // pin, because tready reaches the source a cycle late.
    always_ff @(posedge clk_fe) begin
        if (write_stop) begin
            ready      <= 1'b0;
            ready_seen <= 1'b0;
        end else begin
            ready_seen <= ready;
            ready      <= ({6'd0, write} + used) <= 7'(DEPTH - 2);
        end
    end

    // Move the pointer only on a flush round's clear, never on a stop, so
    // that it jumps only while the read side holds its synchronizer
    always_ff @(posedge clk_fe) begin
        if (write_clear) begin
            write_pointer <= '0;
            write_gray    <= '0;
        end else if (write) begin
            write_pointer <= write_pointer_next;
            write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    // Take the read pointer as 0 while the round holds its synchronizer,
    // since the read side restarts there
    always_ff @(posedge clk_fe) begin
        if (write_hold)
            read_pointer_sync <= '0;
        else
            read_pointer_sync <= read_gray_binary;
    end

    // Count the slot starts taken at the pin, flushed or not, and hold the
    // count at each clear for the distributor, which compares it across
    // lanes once the flush round ends. Only both resets together clear the
    // counts.
    assign start_count_next = start_count + {3'd0, transfer && beat_user[1] && !beat_user[2]};

    always_ff @(posedge clk_fe) begin
        if (!count_rst_n) begin
            start_count <= '0;
            slot_count  <= '0;
        end else begin
            start_count <= start_count_next;
            if (write_clear)
                slot_count <= start_count_next;
        end
    end

    // Store tlast and tuser beside the macro, each word through its own
    // clock gate. The gates open on a clear only: a stop keeps the words,
    // which the read side may still take.
    for (genvar index = 0; index < DEPTH; index++) begin : g_side
        logic       side_load;
        logic       side_clock;
        logic [3:0] side_word;

        assign side_load = (write && write_pointer[5:0] == 6'(index)) || write_clear;

        cmb_clock_gate u_clock_gate (
            .clk       (clk_fe),
            .enable    (side_load),
            .test_mode (test_mode),
            .gclk      (side_clock)
        );

        always_ff @(posedge side_clock) begin
            side_word <= {beat_last, beat_user};
        end

        assign side_array[index] = side_word;
    end

    cmb_regfile_64x64 u_regfile (
        .wclk       (clk_fe),
        .wen        (write),
        .waddr      (write_pointer[5:0]),
        .wdata      (beat_data),
        .rclk       (clk_core),
        .ren        (read),
        .raddr      (read_pointer[5:0]),
        .rdata      (read_data),
        .bist_wsel  (bist_write_sel),
        .bist_wen   (bist_write_enable),
        .bist_waddr (bist_write_address),
        .bist_wdata (bist_write_data),
        .bist_rsel  (bist_read_sel),
        .bist_ren   (bist_read_enable),
        .bist_raddr (bist_read_address)
    );

    // Synchronize the Gray pointers
    for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_pointer_sync
        cmb_sync u_write_sync (
            .clk   (clk_core),
            .rst_n (!read_stop),
            .d     (write_gray[bit_index]),
            .q     (write_gray_sync[bit_index])
        );

        cmb_sync u_read_sync (
            .clk   (clk_fe),
            .rst_n (!write_hold),
            .d     (read_gray[bit_index]),
            .q     (read_gray_sync[bit_index])
        );
    end

    assign empty = read_gray == write_gray_sync;
    assign read_pointer_next = read_pointer + 7'd1;

    // Issue the read from registered state only, so the pop stays out of
    // the pointers and the macro. Three registers cover the word in flight
    // and a pop that does not come, and still pass one word a cycle.
    assign read = !read_stop && !empty && !third_full && !(next_full && in_flight);

    always_ff @(posedge clk_core) begin
        if (read_stop)
            in_flight <= 1'b0;
        else
            in_flight <= read;
    end

    // Clear the pointer only on a flush round's clear, as on the write side
    always_ff @(posedge clk_core) begin
        if (read_clear) begin
            read_pointer <= '0;
            read_gray    <= '0;
        end else if (read) begin
            read_pointer <= read_pointer_next;
            read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
        end
    end

    // Read the side array with the macro
    always_ff @(posedge clk_core) begin
        if (read)
            side_read <= side_array[read_pointer[5:0]];
    end

    // Shift the held words toward the head and append the word in flight.
    // A read is never issued with three words held, so a word in flight
    // always finds room.
    always_ff @(posedge clk_core) begin
        if (read_stop) begin
            head_full  <= 1'b0;
            next_full  <= 1'b0;
            third_full <= 1'b0;
        end else if (pop) begin
            head_full  <= next_full | in_flight;
            next_full  <= third_full | (next_full & in_flight);
            third_full <= 1'b0;
        end else begin
            head_full  <= head_full | in_flight;
            next_full  <= next_full | (head_full & in_flight);
            third_full <= third_full | (next_full & in_flight);
        end
    end

    // Move the words with their full bits, which qualify them. Each register
    // takes the one above it when that is full and the macro's word
    // otherwise, so the pop reaches only the full bits and the clock enables.
    // A register loaded on a pop with nothing to take is left marked empty.
    assign head_load = pop || (!head_full && in_flight) || read_stop;
    assign next_load = pop || (head_full && !next_full && in_flight) || read_stop;
    assign third_load = (next_full && in_flight) || read_stop;

    cmb_clock_gate u_head_gate (
        .clk       (clk_core),
        .enable    (head_load),
        .test_mode (test_mode),
        .gclk      (head_clock)
    );

    cmb_clock_gate u_next_gate (
        .clk       (clk_core),
        .enable    (next_load),
        .test_mode (test_mode),
        .gclk      (next_clock)
    );

    cmb_clock_gate u_third_gate (
        .clk       (clk_core),
        .enable    (third_load),
        .test_mode (test_mode),
        .gclk      (third_clock)
    );

    always_ff @(posedge head_clock) begin
        if (next_full) begin
            head_data <= next_data;
            head_last <= next_last;
            head_user <= next_user;
        end else begin
            head_data <= read_data;
            head_last <= side_read[3];
            head_user <= side_read[2:0];
        end
    end

    always_ff @(posedge next_clock) begin
        if (third_full) begin
            next_data <= third_data;
            next_last <= third_last;
            next_user <= third_user;
        end else begin
            next_data <= read_data;
            next_last <= side_read[3];
            next_user <= side_read[2:0];
        end
    end

    // Load the third register whenever a word arrives behind a full next
    // register. When a pop moves that word to the next register instead, the
    // copy stays unqualified.
    always_ff @(posedge third_clock) begin
        third_data <= read_data;
        third_last <= side_read[3];
        third_user <= side_read[2:0];
    end

    assign head_valid = head_full;

endmodule
