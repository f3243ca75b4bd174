// Register group behind its own clock gate
module lane_gated_register #(
    parameter int WIDTH = 8,
    parameter bit RESET = 1'b1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             enable,
    input  logic             test_mode,
    input  logic [WIDTH-1:0] data,
    output logic [WIDTH-1:0] value
);

    logic clk_gated;

    // Pass the clock during reset so that the group sees it
    cmb_clock_gate u_gate (
        .clk       (clk),
        .enable    (enable || !rst_n),
        .test_mode (test_mode),
        .gclk      (clk_gated)
    );

    if (RESET) begin : g_reset
        always_ff @(posedge clk_gated) begin
            if (!rst_n)
                value <= '0;
            else
                value <= data;
        end
    end else begin : g_plain
        always_ff @(posedge clk_gated) begin
            value <= data;
        end
    end

endmodule
