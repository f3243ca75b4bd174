// Configuration packet parser
module top_config_parser (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         flush,

    // lane 0 beats from the distributor
    input  logic         beat_valid,
    input  logic [63:0]  beat_data,
    input  logic         beat_last,
    input  logic         cut,
    output logic         ready,
    output logic         pending,

    // committed packets
    output logic         cfg_valid,
    output logic [3:0]   cfg_type,
    output logic [7:0]   cfg_entry,
    output logic [15:0]  cfg_header,
    output logic [127:0] cfg_payload,
    input  logic         cfg_ready,

    // packets handled in the top
    output logic         slot_number_load,
    output logic [9:0]   slot_number_value,
    output logic         clear_errors,
    output logic         taken_cleared,

    output logic         err_malformed
);

    localparam logic [3:0] TYPE_SLOTNUM = 4'd5;
    localparam logic [3:0] TYPE_CLEAR   = 4'd6;

    logic         in_valid;
    logic [63:0]  in_data;
    logic         in_last;
    logic         open;
    logic [1:0]   count;
    logic [1:0]   length;
    logic         bad;
    logic [3:0]   header_type;
    logic [1:0]   header_length;
    logic         header_known;
    logic         commit;
    logic         queue_commit;
    logic         drop;
    logic         open_next;
    logic         take;
    logic         load_header;
    logic         load_low;
    logic         load_high;

    logic [3:0]   queue_type    [4];
    logic [7:0]   queue_entry   [4];
    logic [15:0]  queue_header  [4];
    logic [127:0] queue_payload [4];
    logic [1:0]   head;
    logic [1:0]   tail;
    logic [2:0]   used;
    logic [2:0]   used_next;
    logic [3:0]   cleared;

    // Register the beat
    always_ff @(posedge clk) begin
        if (!rst_n)
            in_valid <= 1'b0;
        else
            in_valid <= beat_valid;
    end

    always_ff @(posedge clk) begin
        if (beat_valid) begin
            in_data <= beat_data;
            in_last <= beat_last;
        end
    end

    // Decode the header type
    assign header_type = in_data[63:60];

    always_comb begin
        header_known  = 1'b1;
        header_length = 2'd1;
        case (header_type)
            4'd1:    header_length = 2'd2;
            4'd2:    header_length = 2'd3;
            4'd3,
            4'd4,
            4'd5,
            4'd6:    header_length = 2'd1;
            default: header_known = 1'b0;
        endcase
    end

    // Close the packet on tlast, on a data beat behind it or on a flush
    always_comb begin
        commit    = 1'b0;
        drop      = 1'b0;
        open_next = open;
        if (in_valid) begin
            if (!open) begin
                if (in_last) begin
                    commit = header_known && header_length == 2'd1;
                    drop   = !commit;
                end else begin
                    open_next = 1'b1;
                end
            end else if (in_last) begin
                open_next = 1'b0;
                commit    = !bad && count + 2'd1 == length;
                drop      = !commit;
            end
        end
        if (open_next && (cut || flush)) begin
            open_next = 1'b0;
            drop      = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            open   <= 1'b0;
            count  <= '0;
            length <= '0;
            bad    <= 1'b0;
        end else begin
            open <= open_next;
            if (in_valid && !open) begin
                count  <= 2'd1;
                length <= header_length;
                bad    <= !header_known || header_length == 2'd1;
            end else if (in_valid) begin
                if (count != 2'd3)
                    count <= count + 2'd1;
                if (count + 2'd1 >= length)
                    bad <= 1'b1;
            end
        end
    end

    assign err_malformed = drop;

    // Assemble the packet in the tail slot of the queue. Each part of a slot
    // is loaded through its own clock gate, and a slot is read only below
    // the fill count, so it has no reset.
    assign load_header = in_valid && !open;
    assign load_low = in_valid && open && count == 2'd1;
    assign load_high = in_valid && open && count == 2'd2;

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
        logic        selected;
        logic [2:0]  part_load;
        logic [2:0]  part_clock;
        logic [3:0]  slot_type;
        logic [7:0]  slot_entry;
        logic [15:0] slot_header;
        logic [63:0] slot_low;
        logic [63:0] slot_high;

        assign selected = tail == 2'(slot);
        assign part_load[0] = (selected && load_header) || !rst_n;
        assign part_load[1] = (selected && load_low) || !rst_n;
        assign part_load[2] = (selected && load_high) || !rst_n;

        for (genvar part = 0; part < 3; part++) begin : g_part
            cmb_clock_gate u_clock_gate (
                .clk       (clk),
                .enable    (part_load[part]),
                .test_mode (test_mode),
                .gclk      (part_clock[part])
            );
        end

        always_ff @(posedge part_clock[0]) begin
            slot_type   <= header_type;
            slot_entry  <= in_data[59:52];
            slot_header <= in_data[15:0];
        end

        always_ff @(posedge part_clock[1]) begin
            slot_low <= in_data;
        end

        always_ff @(posedge part_clock[2]) begin
            slot_high <= in_data;
        end

        assign queue_type[slot]    = slot_type;
        assign queue_entry[slot]   = slot_entry;
        assign queue_header[slot]  = slot_header;
        assign queue_payload[slot] = {slot_high, slot_low};
    end

    // Act on a CLEAR at its commit, in stream order with the other flag
    // events, and keep it out of the queue. A CLEAR is one beat long, so
    // only a packet closed on its header beat can be one.
    assign clear_errors = commit && !open && header_type == TYPE_CLEAR;
    assign queue_commit = commit && !clear_errors;

    assign take = cfg_valid & cfg_ready;
    assign used_next = used + {2'd0, queue_commit} - {2'd0, take};

    // Accept a beat only while the packet it may close has a slot. The flag
    // is registered from the next fill count and the beat now taken, so it
    // reaches the distributor from a flip-flop.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head  <= '0;
            tail  <= '0;
            used  <= '0;
            ready <= 1'b1;
        end else begin
            if (queue_commit)
                tail <= tail + 2'd1;
            if (take)
                head <= head + 2'd1;
            used  <= used_next;
            ready <= !(used_next == 3'd4) && !(used_next == 3'd3 && beat_valid && beat_last);
        end
    end

    assign pending = (used != 3'd0) || in_valid;

    // Mark the queued packets that a CLEAR has overtaken
    always_ff @(posedge clk) begin
        if (!rst_n)
            cleared <= '0;
        else if (clear_errors)
            cleared <= '1;
        else if (queue_commit)
            cleared[tail] <= 1'b0;
    end

    // Carry the mark of the packet in the scheduler until the next take.
    // The rejection of an ALLOC is pulsed no later than the cycle of the
    // next take, so it still reads the mark of its own packet.
    always_ff @(posedge clk) begin
        if (!rst_n)
            taken_cleared <= 1'b0;
        else if (take)
            taken_cleared <= cleared[head] || clear_errors;
        else if (clear_errors)
            taken_cleared <= 1'b1;
    end

    assign cfg_valid = used != 3'd0;
    assign cfg_type = queue_type[head];
    assign cfg_entry = queue_entry[head];
    assign cfg_header = queue_header[head];
    assign cfg_payload = queue_payload[head];

    assign slot_number_load = take && cfg_type == TYPE_SLOTNUM;
    assign slot_number_value = cfg_header[9:0];

endmodule
