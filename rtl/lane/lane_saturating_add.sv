// 16-bit saturating add
module lane_saturating_add (
    input  logic [15:0] a,
    input  logic [15:0] b,
    output logic [15:0] sum
);

    logic [15:0] raw;
    logic        overflow;

    lane_prefix_adder #(
        .WIDTH (16)
    ) u_adder (
        .a        (a),
        .b        (b),
        .carry_in (1'b0),
        .sum      (raw)
    );

    // Both operands share a sign that the sum lost
    assign overflow = (a[15] == b[15]) && (raw[15] != a[15]);
    assign sum = overflow ? {a[15], {15{~a[15]}}} : raw;

endmodule
