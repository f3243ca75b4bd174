// Egress merge
module top_merge #(
    parameter int DEPTH = 9,
    parameter int ROUND_TRIP = 6
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,

    // lane results in lockstep
    input  logic             in_valid,
    input  logic [3:0][63:0] in_data,
    input  logic [24:0]      in_user,
    output logic             stall,

    // error flags and the slot starts that snapshot them
    input  logic [5:0]       errors,
    input  logic             slot_start,
    input  logic             slot_set,

    output logic [255:0]     m_axis_tdata,
    output logic [31:0]      m_axis_tkeep,
    output logic             m_axis_tvalid,
    input  logic             m_axis_tready,
    output logic             m_axis_tlast,
    output logic [28:0]      m_axis_tuser
);

    localparam int COUNT_BITS = $clog2(DEPTH + 1);
    localparam int POINTER_BITS = $clog2(DEPTH);
    localparam logic [COUNT_BITS-1:0] THRESHOLD = COUNT_BITS'(DEPTH - ROUND_TRIP);
    localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);

    logic [255:0]            buffer_data [DEPTH];
    logic [23:0]             buffer_user [DEPTH];
    logic [5:0]              buffer_flags [DEPTH];
    logic [255:0]            head_data;
    logic [23:0]             head_user;
    logic [5:0]              head_flags;
    logic [5:0]              in_flags;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [COUNT_BITS-1:0]   count;
    logic                    empty;
    logic                    load;
    logic                    read;
    logic                    out_valid;
    logic [1:0][5:0]         snapshot;

    assign empty = count == '0;

    // Snapshot the flags for each context set at its slot start
    always_ff @(posedge clk) begin
        if (!rst_n)
            snapshot <= '0;
        else if (slot_start)
            snapshot[slot_set] <= errors;
    end

    // Bind the flags of its slot to each beat as it arrives, so a later
    // slot start of the same set cannot change them while the beat waits
    assign in_flags = snapshot[in_user[24]];

    // Write every result beat into the buffer. Each entry is loaded through
    // its own clock gate, so its flip-flops need no enable logic.
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic         entry_clock;
        logic         entry_write;
        logic [255:0] entry_data;
        logic [23:0]  entry_user;
        logic [5:0]   entry_flags;

        assign entry_write = (in_valid && write_pointer == POINTER_BITS'(entry)) || !rst_n;

        cmb_clock_gate u_clock_gate (
            .clk       (clk),
            .enable    (entry_write),
            .test_mode (test_mode),
            .gclk      (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            entry_data  <= in_data;
            entry_user  <= in_user[23:0];
            entry_flags <= in_flags;
        end

        assign buffer_data[entry]  = entry_data;
        assign buffer_user[entry]  = entry_user;
        assign buffer_flags[entry] = entry_flags;
    end

    // Read the oldest beat
    assign head_data = buffer_data[read_pointer];
    assign head_user = buffer_user[read_pointer];
    assign head_flags = buffer_flags[read_pointer];

    // Advance the output register from the pin. The pin drives only this
    // enable, so the path fits the input budget.
    assign load = m_axis_tready | ~out_valid;
    assign read = load & ~empty;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            count         <= '0;
        end else begin
            if (in_valid)
                write_pointer <= write_pointer == LAST ? '0 : write_pointer + 1'b1;
            if (read)
                read_pointer <= read_pointer == LAST ? '0 : read_pointer + 1'b1;
            count <= count + COUNT_BITS'(in_valid) - COUNT_BITS'(read);
        end
    end

    // Raise the stall from the occupancy alone. A read in the same cycle is
    // ignored, so the decision never waits for m_axis_tready.
    always_ff @(posedge clk) begin
        if (!rst_n)
            stall <= 1'b0;
        else
            stall <= count + COUNT_BITS'(in_valid) >= THRESHOLD;
    end

    // Drive the pins from flip-flops
    always_ff @(posedge clk) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else if (load)
            out_valid <= ~empty;
    end

    always_ff @(posedge clk) begin
        if (read) begin
            m_axis_tdata <= head_data;
            m_axis_tlast <= head_user[23];
            m_axis_tuser <= {head_flags, head_user[22:0]};
        end
    end

    assign m_axis_tvalid = out_valid & rst_n;
    assign m_axis_tkeep = '1;

endmodule
