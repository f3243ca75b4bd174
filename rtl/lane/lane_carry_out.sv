// Carry out of a two-operand sum
module lane_carry_out #(
    parameter int WIDTH = 16
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    output logic             carry
);

    localparam int LEVELS = $clog2(WIDTH);
    localparam int SPAN   = 1 << LEVELS;

    logic [SPAN-1:0] generate_bits [LEVELS+1];
    logic [SPAN-1:0] propagate_bits [LEVELS+1];

    assign generate_bits[0] = SPAN'(a & b);

    // Pad the top with transparent bits
    logic [SPAN-1:0] padding;

    assign padding = ~SPAN'({WIDTH{1'b1}});
    assign propagate_bits[0] = SPAN'(a ^ b) | padding;

    // Merge neighbouring blocks, upper block first
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int BLOCKS = SPAN >> (level + 1);

        for (genvar block = 0; block < BLOCKS; block++) begin : g_block
            assign generate_bits[level+1][block] = generate_bits[level][2*block+1]
                | (propagate_bits[level][2*block+1] & generate_bits[level][2*block]);
            assign propagate_bits[level+1][block] = propagate_bits[level][2*block+1]
                & propagate_bits[level][2*block];
        end

        assign generate_bits[level+1][SPAN-1:BLOCKS] = '0;
        assign propagate_bits[level+1][SPAN-1:BLOCKS] = '0;
    end

    assign carry = generate_bits[LEVELS][0];

endmodule
