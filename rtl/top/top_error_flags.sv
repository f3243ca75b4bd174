// Sticky error flags
module top_error_flags (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       clear,
    input  logic       cfg_wrong_lane,
    input  logic       cfg_malformed,
    input  logic       alloc_overflow,
    input  logic       lane_misalign,
    input  logic       alloc_range,
    input  logic       bundle_lost,
    output logic [5:0] flags
);

    logic [5:0] events;

    assign events = {bundle_lost, alloc_range, lane_misalign, alloc_overflow, cfg_malformed, cfg_wrong_lane};

    // Let an event in the cycle of a clear survive it
    always_ff @(posedge clk) begin
        if (!rst_n)
            flags <= '0;
        else if (clear)
            flags <= events;
        else
            flags <= flags | events;
    end

endmodule
