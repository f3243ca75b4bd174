// Reset synchronizer
module cmb_reset_sync (
    input  logic clk,
    input  logic pin_n,
    input  logic test_mode,
    output logic rst_n
);

    logic [1:0] stage;

    // Synchronize both edges of the pin, so the domain enters and leaves
    // reset on its own clock edge.
    always_ff @(posedge clk) begin
        stage <= {stage[0], pin_n};
    end

    // Take the reset from the pin in test mode.
    assign rst_n = test_mode ? pin_n : stage[1];

endmodule
