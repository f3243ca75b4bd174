// Pipeline delay line
module lane_delay #(
    parameter int WIDTH  = 8,
    parameter int STAGES = 1,
    parameter bit RESET  = 1'b1
) (
    input  logic             clk,
    // verilator lint_off UNUSEDSIGNAL
    input  logic             rst_n,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [WIDTH-1:0] din,
    output logic [WIDTH-1:0] dout
);

    logic [STAGES-1:0][WIDTH-1:0] stage;

    if (RESET) begin : g_reset
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                stage <= '0;
            end else begin
                stage[0] <= din;
                for (int index = 1; index < STAGES; index++)
                    stage[index] <= stage[index-1];
            end
        end
    end else begin : g_plain
        always_ff @(posedge clk) begin
            stage[0] <= din;
            for (int index = 1; index < STAGES; index++)
                stage[index] <= stage[index-1];
        end
    end

    assign dout = stage[STAGES-1];

endmodule
