// Beat phase theta + n * f + k * rho, rounded to ten bits
module lane_phase (
    input  logic        clk,
    input  logic [1:0]  lane_id,
    input  logic [23:0] theta,
    input  logic [23:0] step,
    input  logic [23:0] ramp,
    input  logic [3:0]  symbol,
    input  logic [9:0]  subcarrier,
    output logic [9:0]  phase
);

    localparam int ROWS     = 18;
    localparam int MID_ROWS = 4;

    // Carrier subcarrier k = 4j + l
    logic [11:0] carrier;

    assign carrier = {subcarrier, lane_id};

    // Partial products of n * f and k * rho, theta and the rounding half
    logic [ROWS-1:0][23:0]     rows;
    logic [MID_ROWS-1:0][23:0] middle;

    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_step
        assign rows[bit_index] = symbol[bit_index] ? (step << bit_index) : '0;
    end

    for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : g_ramp
        assign rows[bit_index+4] = carrier[bit_index] ? (ramp << bit_index) : '0;
    end

    assign rows[16] = theta;
    assign rows[17] = 24'h00_2000;

    lane_csa_tree #(
        .ROWS     (ROWS),
        .WIDTH    (24),
        .OUT_ROWS (MID_ROWS)
    ) u_first_tree (
        .rows_in  (rows),
        .rows_out (middle)
    );

    logic [MID_ROWS-1:0][23:0] middle_q;

    always_ff @(posedge clk) begin
        middle_q <= middle;
    end

    // Finish the sum and keep the top ten bits
    logic [1:0][23:0] final_rows;
    logic             low_carry;
    logic [9:0]       rounded;

    lane_csa_tree #(
        .ROWS     (MID_ROWS),
        .WIDTH    (24),
        .OUT_ROWS (2)
    ) u_second_tree (
        .rows_in  (middle_q),
        .rows_out (final_rows)
    );

    lane_carry_out #(
        .WIDTH (14)
    ) u_low_carry (
        .a     (final_rows[0][13:0]),
        .b     (final_rows[1][13:0]),
        .carry (low_carry)
    );

    lane_prefix_adder #(
        .WIDTH (10)
    ) u_adder (
        .a        (final_rows[0][23:14]),
        .b        (final_rows[1][23:14]),
        .carry_in (low_carry),
        .sum      (rounded)
    );

    always_ff @(posedge clk) begin
        phase <= rounded;
    end

endmodule
