// Booth partial-product rows of a sum of signed products
module lane_product_rows #(
    parameter int          TERMS  = 2,
    parameter int          WIDTH  = 33,
    parameter logic [39:0] ADDEND = '0
) (
    input  logic [TERMS-1:0][15:0] multiplicand,
    input  logic [TERMS-1:0][7:0]  neg,
    input  logic [TERMS-1:0][7:0]  two,
    input  logic [TERMS-1:0][7:0]  one,
    output logic [TERMS*9:0][WIDTH-1:0] rows
);

    // Every row keeps its sign as an inverted top bit, and this constant
    // removes the bias of 2^16 that the inversion adds to each digit.
    localparam logic [63:0] BIAS     = 64'(TERMS) * 64'd21845 * 64'h1_0000;
    localparam logic [63:0] CONSTANT = 64'(ADDEND) - BIAS;

    for (genvar term = 0; term < TERMS; term++) begin : g_term
        logic [16:0] single;
        logic [16:0] double;

        assign single = {multiplicand[term][15], multiplicand[term]};
        assign double = {multiplicand[term], 1'b0};

        for (genvar digit = 0; digit < 8; digit++) begin : g_digit
            logic [16:0]      selected;
            logic [16:0]      signed_value;
            logic [WIDTH-1:0] shifted;
            logic [WIDTH-1:0] carry_in;

            // Select 0, x or 2x and apply the sign
            assign selected = ({17{one[term][digit]}} & single) | ({17{two[term][digit]}} & double);
            assign signed_value = selected ^ {17{neg[term][digit]}};
            assign shifted = WIDTH'({~signed_value[16], signed_value[15:0]}) << (2 * digit);

            // Place the previous digit's +1 in the free bits below this row
            if (digit == 0) begin : g_first
                assign carry_in = '0;
            end else begin : g_next
                assign carry_in = WIDTH'(neg[term][digit-1]) << (2 * digit - 2);
            end

            assign rows[9*term+digit] = shifted | carry_in;
        end

        assign rows[9*term+8] = WIDTH'(neg[term][7]) << 14;
    end

    assign rows[9*TERMS] = CONSTANT[WIDTH-1:0];

endmodule
