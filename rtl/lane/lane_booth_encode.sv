// Radix-4 Booth recoding of a 16-bit multiplier
module lane_booth_encode (
    input  logic [15:0] value,
    output logic [7:0]  neg,
    output logic [7:0]  two,
    output logic [7:0]  one
);

    logic [16:0] extended;

    assign extended = {value, 1'b0};

    for (genvar digit = 0; digit < 8; digit++) begin : g_digit
        logic [2:0] triple;

        assign triple = extended[2*digit+2:2*digit];
        assign neg[digit] = triple[2];
        assign one[digit] = triple[1] ^ triple[0];
        assign two[digit] = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
    end

endmodule
