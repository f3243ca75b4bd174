// Sticky error flags
module top_error_flags (
    input  logic       clk,
    input  logic       rst_n,

    // CLEAR and the stream positions around it
    input  logic       clear,
    input  logic       lane_data_taken,
    input  logic       slot_start,
    input  logic       range_cleared,

    input  logic       cfg_wrong_lane,
    input  logic       cfg_malformed,
    input  logic       alloc_overflow,
    input  logic       lane_misalign,
    input  logic       alloc_range,
    input  logic       bundle_lost,
    input  logic       sleep_lost,
    output logic [5:0] flags
);

    logic       window;
    logic       pass_cleared;
    logic       wrong_lane;
    logic       range;
    logic [1:0] pass_events;
    logic       lost;
    logic [5:0] events;

    // Open a window from a CLEAR to lane 0's next data beat. Configuration
    // beats of lanes 1 to 3 leave their FIFOs in any order against lane 0's
    // beats ahead of the same data beat, and count as ahead of them.
    always_ff @(posedge clk) begin
        if (!rst_n)
            window <= 1'b0;
        else if (lane_data_taken)
            window <= 1'b0;
        else if (clear)
            window <= 1'b1;
    end

    // Note a CLEAR behind the slot start of the running pass
    always_ff @(posedge clk) begin
        if (!rst_n)
            pass_cleared <= 1'b0;
        else if (slot_start)
            pass_cleared <= 1'b0;
        else if (clear)
            pass_cleared <= 1'b1;
    end

    // Drop the late events that a CLEAR has overtaken. The pass and the
    // ALLOC check report long after the beats they belong to, while the
    // misalignment and the packet drops are reported in stream order.
    assign wrong_lane  = cfg_wrong_lane && !clear && !window;
    assign range       = alloc_range && !clear && !range_cleared;
    assign pass_events = {bundle_lost, alloc_overflow} & {2{!clear && !pass_cleared}};

    // Keep the drop on entering SLEEP, which comes after every CLEAR of the
    // stopped slot in stream order
    assign lost = pass_events[1] || sleep_lost;

    assign events = {lost, range, lane_misalign, pass_events[0], cfg_malformed, wrong_lane};

    // Keep the events behind the CLEAR
    always_ff @(posedge clk) begin
        if (!rst_n)
            flags <= '0;
        else if (clear)
            flags <= events;
        else
            flags <= flags | events;
    end

endmodule
