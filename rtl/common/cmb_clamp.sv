// Isolation clamp
module cmb_clamp #(
    parameter int   WIDTH = 1,
    parameter logic VALUE = 1'b0
) (
    input  logic             isolate,
    input  logic [WIDTH-1:0] din,
    output logic [WIDTH-1:0] dout
);

    // Clamp to 0 with an AND of the inverted enable, to 1 with an OR.
    if (VALUE == 1'b0) begin : g_clamp0
        logic pass;

        assign pass = ~isolate;

        for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
            AND2x2_ASAP7_75t_R u_clamp (
                .A (din[bit_index]),
                .B (pass),
                .Y (dout[bit_index])
            );
        end
    end else begin : g_clamp1
        for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
            OR2x2_ASAP7_75t_R u_clamp (
                .A (din[bit_index]),
                .B (isolate),
                .Y (dout[bit_index])
            );
        end
    end

endmodule
