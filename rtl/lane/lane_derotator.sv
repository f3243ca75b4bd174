// Derotation of both ports by c - js
module lane_derotator #(
    parameter int MID_ROWS = 4
) (
    input  logic        clk,
    // verilator lint_off UNUSEDSIGNAL
    input  logic        rst_n,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [63:0] sample,
    input  logic [7:0]  cos_neg,
    input  logic [7:0]  cos_two,
    input  logic [7:0]  cos_one,
    input  logic [7:0]  sin_neg,
    input  logic [7:0]  sin_two,
    input  logic [7:0]  sin_one,
    input  logic [7:0]  nsin_neg,
    output logic [63:0] rotated
);

    localparam int WIDTH = 33;
    localparam int ROWS  = 19;

    logic [3:0][MID_ROWS-1:0][WIDTH-1:0] middle_q;
    logic [3:0][35:0]                    high_q;
    logic [3:0]                          carry_q;

    // Output k is I*c + Q*s (even k) or Q*c - I*s (odd k) of port k/2
    for (genvar output_index = 0; output_index < 4; output_index++) begin : g_output
        localparam int PORT = output_index / 2;

        logic [15:0] in_phase;
        logic [15:0] quadrature;

        assign in_phase = sample[32*PORT+15:32*PORT];
        assign quadrature = sample[32*PORT+31:32*PORT+16];

        logic [1:0][15:0] multiplicand;
        logic [1:0][7:0]  neg;
        logic [1:0][7:0]  two;
        logic [1:0][7:0]  one;

        if (output_index % 2 == 0) begin : g_real
            assign multiplicand = {quadrature, in_phase};
            assign neg = {sin_neg, cos_neg};
        end else begin : g_imaginary
            assign multiplicand = {in_phase, quadrature};
            assign neg = {nsin_neg, cos_neg};
        end

        assign two = {sin_two, cos_two};
        assign one = {sin_one, cos_one};

        // Build the rows with the rounding constant and reduce them
        logic [ROWS-1:0][WIDTH-1:0]     rows;
        logic [MID_ROWS-1:0][WIDTH-1:0] middle;

        lane_product_rows #(
            .TERMS  (2),
            .WIDTH  (WIDTH),
            .ADDEND (40'h4000)
        ) u_rows (
            .multiplicand (multiplicand),
            .neg          (neg),
            .two          (two),
            .one          (one),
            .rows         (rows)
        );

        lane_csa_tree #(
            .ROWS     (ROWS),
            .WIDTH    (WIDTH),
            .OUT_ROWS (MID_ROWS)
        ) u_first_tree (
            .rows_in  (rows),
            .rows_out (middle)
        );

        always_ff @(posedge clk) begin
            middle_q[output_index] <= middle;
        end

        // Reduce to two rows and find the carry into bit 15
        logic [1:0][WIDTH-1:0] final_rows;
        logic                  low_carry;

        lane_csa_tree #(
            .ROWS     (MID_ROWS),
            .WIDTH    (WIDTH),
            .OUT_ROWS (2)
        ) u_second_tree (
            .rows_in  (middle_q[output_index]),
            .rows_out (final_rows)
        );

        lane_carry_out #(
            .WIDTH (15)
        ) u_low_carry (
            .a     (final_rows[0][14:0]),
            .b     (final_rows[1][14:0]),
            .carry (low_carry)
        );

        always_ff @(posedge clk) begin
            high_q[output_index]  <= {final_rows[1][32:15], final_rows[0][32:15]};
            carry_q[output_index] <= low_carry;
        end

        // Add the upper bits, which are the sum shifted right by 15
        logic [17:0] scaled;

        lane_prefix_adder #(
            .WIDTH (18)
        ) u_adder (
            .a        (high_q[output_index][17:0]),
            .b        (high_q[output_index][35:18]),
            .carry_in (carry_q[output_index]),
            .sum      (scaled)
        );

        // Saturate to 16 bits
        logic        overflow;
        logic [15:0] limited;

        assign overflow = (scaled[17:15] != 3'b000) && (scaled[17:15] != 3'b111);
        assign limited = overflow ? {scaled[17], {15{~scaled[17]}}} : scaled[15:0];

        always_ff @(posedge clk) begin
            rotated[16*output_index+15:16*output_index] <= limited;
        end
    end

endmodule
