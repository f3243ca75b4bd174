// Allocation word fields
module top_sched_fields (
    input  logic        clk,
    input  logic        load,
    input  logic [63:0] word,
    input  logic [7:0]  entry_in,
    input  logic        started_in,
    input  logic [9:0]  slot_next,
    output logic [7:0]  entry,
    output logic        started,
    output logic        active,
    output logic        first,
    output logic        final_pass,
    output logic [2:0]  data_shift,
    output logic [13:0] dmrs,
    output logic [9:0]  base,
    output logic [9:0]  width,
    output logic [9:0]  j0,
    output logic [9:0]  j1,
    output logic [2:0]  estimate_shift,
    output logic [9:0]  estimate_base,
    output logic        range_ok
);

    logic [8:0]  prb_first;
    logic [8:0]  prb_count;
    logic [4:0]  length_m1;
    logic [9:0]  start_slot;
    logic [9:0]  position;
    logic [3:0]  dmrs_count;
    logic [2:0]  shift_of_length;

    logic [4:0]  length_m1_q;
    logic [3:0]  dmrs_count_q;
    logic [9:0]  j0_q;
    logic [9:0]  prb_end_q;
    logic        prb_count_ok_q;

    logic [11:0] j1_q;
    logic [9:0]  rows_q;
    logic [13:0] rows_end_q;
    logic [6:0]  estimate_terms_q;

    logic [2:0]  shift_of_terms;

    logic [9:0]  estimate_base_q;
    logic [2:0]  estimate_shift_q;
    logic        end_ok_q;
    logic        shape_ok_q;

    assign prb_first  = word[8:0];
    assign prb_count  = word[17:9];
    assign length_m1  = word[22:18];
    assign start_slot = word[32:23];

    // Place the slot in the bundle
    assign position = slot_next - start_slot;

    // Count the DMRS symbols
    always_comb begin
        dmrs_count = 4'd0;
        for (int n = 0; n < 14; n++) begin
            dmrs_count = dmrs_count + {3'd0, word[33 + n]};
        end
    end

    // Take ceil(log2 L) from L - 1
    always_comb begin
        shift_of_length = 3'd0;
        for (int b = 0; b < 5; b++) begin
            if (length_m1[b]) begin
                shift_of_length = 3'(b + 1);
            end
        end
    end

    // Stage 1: register the fields and the single adds
    always_ff @(posedge clk) begin
        if (load) begin
            entry          <= entry_in;
            started        <= started_in;
            active         <= (position[9:5] == 5'd0) && (position[4:0] <= length_m1);
            first          <= position == 10'd0;
            final_pass     <= position == {5'd0, length_m1};
            data_shift     <= shift_of_length;
            dmrs           <= word[46:33];
            base           <= word[56:47];
            width          <= prb_count + {1'b0, prb_count[8:1]} + {9'd0, prb_count[0]};
            j0_q           <= {1'b0, prb_first} + {prb_first, 1'b0};
            prb_end_q      <= {1'b0, prb_first} + {1'b0, prb_count};
            prb_count_ok_q <= prb_count != 9'd0;
            length_m1_q    <= length_m1;
            dmrs_count_q   <= dmrs_count;
        end
    end

    assign j0 = j0_q;

    // Stage 2: last subcarrier, rows before and after the joint estimate, and L * D - 1
    // The row counts assume D is 1 to 3; any other D fails the range check.
    always_ff @(posedge clk) begin
        j1_q <= {2'd0, prb_end_q} + {1'b0, prb_end_q, 1'b0} - 12'd1;
        case (dmrs_count_q[1:0])
            2'd1:    rows_q <= 10'({1'b0, width, 3'd0} + {2'd0, width, 2'd0} + {4'd0, width});
            2'd2:    rows_q <= 10'({1'b0, width, 3'd0} + {2'd0, width, 2'd0});
            default: rows_q <= 10'({1'b0, width, 3'd0} + {3'd0, width, 1'b0} + {4'd0, width});
        endcase
        case (dmrs_count_q[1:0])
            2'd1:    rows_end_q <= {1'b0, width, 3'd0} + {2'd0, width, 2'd0} + {3'd0, width, 1'b0};
            2'd2:    rows_end_q <= {1'b0, width, 3'd0} + {2'd0, width, 2'd0} + {4'd0, width};
            default: rows_end_q <= {1'b0, width, 3'd0} + {2'd0, width, 2'd0};
        endcase
        case (dmrs_count_q[1:0])
            2'd1:    estimate_terms_q <= {2'd0, length_m1_q};
            2'd2:    estimate_terms_q <= {1'b0, length_m1_q, 1'b1};
            default: estimate_terms_q <= {2'd0, length_m1_q} + {1'b0, length_m1_q, 1'b0} + 7'd2;
        endcase
    end

    assign j1 = j1_q[9:0];

    // Take ceil(log2(L * D)) from L * D - 1
    always_comb begin
        shift_of_terms = 3'd0;
        for (int b = 0; b < 7; b++) begin
            if (estimate_terms_q[b]) begin
                shift_of_terms = 3'(b + 1);
            end
        end
    end

    // Stage 3: joint-estimate row and the range check
    always_ff @(posedge clk) begin
        estimate_base_q  <= base + rows_q;
        estimate_shift_q <= shift_of_terms;
        end_ok_q         <= ({5'd0, base} + {1'b0, rows_end_q}) <= 15'd1024;
        shape_ok_q       <= (length_m1_q >= 5'd3)
                            && (dmrs_count_q != 4'd0)
                            && (dmrs_count_q <= 4'd3)
                            && prb_count_ok_q
                            && (j1_q[11:10] == 2'd0);
    end

    assign estimate_base  = estimate_base_q;
    assign estimate_shift = estimate_shift_q;
    assign range_ok       = end_ok_q && shape_ok_q;

endmodule
