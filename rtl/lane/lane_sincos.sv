// Sine and cosine of the beat phase, as Booth digits
module lane_sincos (
    input  logic       clk,
    // verilator lint_off UNUSEDSIGNAL
    input  logic       rst_n,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [9:0] phase,
    output logic [7:0] cos_neg,
    output logic [7:0] cos_two,
    output logic [7:0] cos_one,
    output logic [7:0] sin_neg,
    output logic [7:0] sin_two,
    output logic [7:0] sin_one,
    output logic [7:0] nsin_neg
);

    logic [1:0]  quadrant;
    logic [8:0]  forward_index;
    logic [8:0]  mirror_index;
    logic [14:0] forward_value;
    logic [14:0] mirror_value;

    logic [1:0]  quadrant_q;
    logic [14:0] forward_q;
    logic [14:0] mirror_q;

    // Look up T[i] and T[256 - i]
    assign quadrant = phase[9:8];
    assign forward_index = {1'b0, phase[7:0]};
    assign mirror_index = 9'd256 - forward_index;

    lane_sine_table u_forward (
        .index (forward_index),
        .value (forward_value)
    );

    lane_sine_table u_mirror (
        .index (mirror_index),
        .value (mirror_value)
    );

    always_ff @(posedge clk) begin
        quadrant_q <= quadrant;
        forward_q  <= forward_value;
        mirror_q   <= mirror_value;
    end

    // Swap the magnitudes in odd quadrants
    logic [15:0] sin_magnitude;
    logic [15:0] cos_magnitude;
    logic        sin_negative;
    logic        cos_negative;

    assign sin_magnitude = quadrant_q[0] ? {1'b0, mirror_q} : {1'b0, forward_q};
    assign cos_magnitude = quadrant_q[0] ? {1'b0, forward_q} : {1'b0, mirror_q};
    assign sin_negative = quadrant_q[1];
    assign cos_negative = quadrant_q[1] ^ quadrant_q[0];

    // Recode both magnitudes and negate by flipping the digit signs
    logic [7:0] sin_neg_raw;
    logic [7:0] sin_two_raw;
    logic [7:0] sin_one_raw;
    logic [7:0] cos_neg_raw;
    logic [7:0] cos_two_raw;
    logic [7:0] cos_one_raw;

    lane_booth_encode u_sin_encode (
        .value (sin_magnitude),
        .neg   (sin_neg_raw),
        .two   (sin_two_raw),
        .one   (sin_one_raw)
    );

    lane_booth_encode u_cos_encode (
        .value (cos_magnitude),
        .neg   (cos_neg_raw),
        .two   (cos_two_raw),
        .one   (cos_one_raw)
    );

    always_ff @(posedge clk) begin
        cos_neg  <= cos_neg_raw ^ {8{cos_negative}};
        cos_two  <= cos_two_raw;
        cos_one  <= cos_one_raw;
        sin_neg  <= sin_neg_raw ^ {8{sin_negative}};
        sin_two  <= sin_two_raw;
        sin_one  <= sin_one_raw;
        nsin_neg <= sin_neg_raw ^ {8{~sin_negative}};
    end

endmodule
