// Result output register and idle flag
module lane_output (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        advance,
    input  logic        result_valid,
    input  logic        result_set,
    input  logic        result_hit,
    input  logic        result_output,
    input  logic        result_dmrs,
    input  logic [3:0]  result_symbol,
    input  logic [9:0]  result_subcarrier,
    input  logic [7:0]  result_entry,
    input  logic        result_last,
    input  logic [63:0] result_after,
    input  logic        busy,
    output logic        out_valid,
    output logic [63:0] out_data,
    output logic [24:0] out_user,
    output logic        pwr_idle
);

    // Pulse once for each beat as it leaves the frozen pipeline
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_data  <= '0;
            out_user  <= '0;
            pwr_idle  <= 1'b1;
        end else begin
            out_valid <= advance && result_valid && result_hit && result_output;
            if (advance) begin
                out_data <= result_after;
                out_user <= {result_set, result_last, result_entry, result_subcarrier, result_symbol, result_dmrs};
            end
            pwr_idle  <= !busy;
        end
    end

endmodule
