// Loop angle CORDIC
module top_cordic (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        kind,
    input  logic [41:0] x_in,
    input  logic [41:0] y_in,
    output logic        phase_done,
    output logic [23:0] phase_angle,
    output logic        ramp_done,
    output logic [23:0] ramp_angle
);

    logic [41:0]        sign_free;
    logic [4:0]         shift;

    logic               norm_valid_q;
    logic               norm_kind_q;
    logic signed [41:0] norm_x_q;
    logic signed [41:0] norm_y_q;
    logic [4:0]         norm_shift_q;
    logic               norm_zero_q;

    logic [23:0]        shifted_x;
    logic [23:0]        shifted_y;

    logic               load_valid_q;
    logic               load_kind_q;
    logic signed [23:0] load_x_q;
    logic signed [23:0] load_y_q;
    logic               load_zero_q;

    logic [1:0]         done;
    logic [23:0]        angle [0:1];
    logic [23:0]        atan [0:1];

    // Find the normalizing shift
    // Bits above the sign that differ from it set the shift, which is 0 to 18.
    assign sign_free = (x_in ^ {42{x_in[41]}}) | (y_in ^ {42{y_in[41]}});

    always_comb begin
        shift = 5'd0;
        for (int b = 23; b <= 40; b++) begin
            if (sign_free[b]) begin
                shift = 5'(b - 22);
            end
        end
    end

    // Both angles share the normalizer, which is a plain pipeline.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            norm_valid_q <= 1'b0;
            load_valid_q <= 1'b0;
        end else begin
            norm_valid_q <= start;
            load_valid_q <= norm_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        norm_kind_q  <= kind;
        norm_x_q     <= x_in;
        norm_y_q     <= y_in;
        norm_shift_q <= shift;
        norm_zero_q  <= (x_in == 42'd0) && (y_in == 42'd0);
    end

    // Shift to 24 bits
    assign shifted_x = 24'(norm_x_q >>> norm_shift_q);
    assign shifted_y = 24'(norm_y_q >>> norm_shift_q);

    always_ff @(posedge clk) begin
        load_kind_q <= norm_kind_q;
        load_x_q    <= shifted_x;
        load_y_q    <= shifted_y;
        load_zero_q <= norm_zero_q;
    end

    // Run one iterative core for each angle
    // An iteration takes two cycles, a shift and an add. Each core interleaves two angles, one in
    // each stage, which needs starts of one kind to be an odd number of cycles apart.
    for (genvar c = 0; c < 2; c++) begin : core
        logic               load;
        logic               turn_down;
        logic               add_busy_q;
        logic [3:0]         add_step_q;
        logic signed [26:0] add_x_q;
        logic signed [26:0] add_y_q;
        logic [23:0]        add_z_q;
        logic               add_zero_q;
        logic               add_done_q;
        logic               shift_busy_q;
        logic [3:0]         shift_step_q;
        logic signed [26:0] shift_x_q;
        logic signed [26:0] shift_y_q;
        logic [26:0]        shift_x_term_q;
        logic [26:0]        shift_y_term_q;
        logic               shift_x_carry_q;
        logic               shift_y_carry_q;
        logic [23:0]        shift_z_q;
        logic [23:0]        shift_z_term_q;
        logic               shift_z_carry_q;
        logic               shift_zero_q;
        logic [26:0]        x_sum;
        logic [26:0]        y_sum;
        logic [23:0]        z_sum;
        logic signed [26:0] x_step;
        logic signed [26:0] y_step;

        assign load      = load_valid_q && (load_kind_q == 1'(c));
        assign turn_down = !add_y_q[26];

        // Track the two angles
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                add_busy_q   <= 1'b0;
                add_done_q   <= 1'b0;
                shift_busy_q <= 1'b0;
            end else begin
                shift_busy_q <= add_busy_q;
                add_busy_q   <= load || (shift_busy_q && (shift_step_q != 4'd15));
                add_done_q   <= !load && shift_busy_q && (shift_step_q == 4'd15);
            end
        end

        always_comb begin
            case (add_step_q)
                4'd0:    atan[c] = 24'd2097152;
                4'd1:    atan[c] = 24'd1238021;
                4'd2:    atan[c] = 24'd654136;
                4'd3:    atan[c] = 24'd332050;
                4'd4:    atan[c] = 24'd166669;
                4'd5:    atan[c] = 24'd83416;
                4'd6:    atan[c] = 24'd41718;
                4'd7:    atan[c] = 24'd20860;
                4'd8:    atan[c] = 24'd10430;
                4'd9:    atan[c] = 24'd5215;
                4'd10:   atan[c] = 24'd2608;
                4'd11:   atan[c] = 24'd1304;
                4'd12:   atan[c] = 24'd652;
                4'd13:   atan[c] = 24'd326;
                4'd14:   atan[c] = 24'd163;
                default: atan[c] = 24'd81;
            endcase
        end

        // Shift by the step and set the signs of the terms
        // A subtraction is an add of the inverted term with a carry in, so the add stage has no choice.
        // The carry enters as the low bit of a one-bit-wider add, which keeps a single adder.
        assign x_step = add_y_q >>> add_step_q;
        assign y_step = add_x_q >>> add_step_q;

        always_ff @(posedge clk) begin
            if (add_busy_q) begin
                shift_step_q    <= add_step_q;
                shift_x_q       <= add_x_q;
                shift_y_q       <= add_y_q;
                shift_zero_q    <= add_zero_q;
                shift_x_term_q  <= turn_down ? x_step : ~x_step;
                shift_x_carry_q <= !turn_down;
                shift_y_term_q  <= turn_down ? ~y_step : y_step;
                shift_y_carry_q <= turn_down;
                shift_z_q       <= add_z_q;
                shift_z_term_q  <= turn_down ? atan[c] : ~atan[c];
                shift_z_carry_q <= !turn_down;
            end
        end

        assign x_sum = 27'(({shift_x_q, 1'b1} + {shift_x_term_q, shift_x_carry_q}) >> 1);
        assign y_sum = 27'(({shift_y_q, 1'b1} + {shift_y_term_q, shift_y_carry_q}) >> 1);
        assign z_sum = 24'(({shift_z_q, 1'b1} + {shift_z_term_q, shift_z_carry_q}) >> 1);

        // Pre-rotate by a half turn, or add
        always_ff @(posedge clk) begin
            if (load) begin
                add_step_q <= 4'd0;
                add_zero_q <= load_zero_q;
                if (load_x_q[23]) begin
                    add_x_q <= -27'(load_x_q);
                    add_y_q <= -27'(load_y_q);
                    add_z_q <= 24'h800000;
                end else begin
                    add_x_q <= 27'(load_x_q);
                    add_y_q <= 27'(load_y_q);
                    add_z_q <= 24'd0;
                end
            end else if (shift_busy_q) begin
                add_step_q <= shift_step_q + 4'd1;
                add_zero_q <= shift_zero_q;
                add_x_q    <= x_sum;
                add_y_q    <= y_sum;
                add_z_q    <= z_sum;
            end
        end

        assign done[c]  = add_done_q;
        assign angle[c] = add_zero_q ? 24'd0 : add_z_q;
    end

    assign phase_done  = done[0];
    assign phase_angle = angle[0];
    assign ramp_done   = done[1];
    assign ramp_angle  = angle[1];

endmodule
