// Stall distribution
module top_stall (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       stall,
    output logic       distributor_stall,
    output logic [3:0] first_stage_stall,
    output logic [3:0] second_stage_stall,
    output logic [3:0] lane_stall
);

    logic       distributor_delay;
    logic [3:0] lane_delay;

    // Delay every copy by the same two cycles. The first register of each
    // chain is placed halfway to its destinations, so the far ones meet
    // timing and the near ones still see the same latency. The partitions
    // register the stall at their pins, so they get it after one cycle.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            distributor_delay  <= 1'b0;
            distributor_stall  <= 1'b0;
            lane_delay         <= '0;
            first_stage_stall  <= '0;
            second_stage_stall <= '0;
            lane_stall         <= '0;
        end else begin
            distributor_delay  <= stall;
            distributor_stall  <= distributor_delay;
            lane_delay         <= {4{stall}};
            first_stage_stall  <= lane_delay;
            second_stage_stall <= lane_delay;
            lane_stall         <= {4{stall}};
        end
    end

endmodule
