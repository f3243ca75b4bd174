// Report read port and report pulse
module lane_report #(
    parameter int ALLOCS = 8
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         advance,
    input  logic [1:0][ALLOCS-1:0][79:0] correlation,
    input  logic [1:0][ALLOCS-1:0][79:0] difference,
    input  logic [1:0][ALLOCS-1:0]       correlation_ref,
    input  logic [1:0][ALLOCS-1:0]       difference_ref,
    input  logic                         slot_done,
    input  logic                         slot_set,
    input  logic [5:0]                   rpt_sel,
    output logic                         rpt_valid,
    output logic                         rpt_set,
    output logic [80:0]                  rpt_data
);

    // Select set, kind and context; a sum without a reference reads as zero
    logic [80:0] selected;
    logic [79:0] selected_sum;
    logic        selected_ref;

    always_comb begin
        selected = '0;
        for (int set = 0; set < 2; set++) begin
            for (int index = 0; index < ALLOCS; index++) begin
                if ((rpt_sel[5] == 1'(set)) && (rpt_sel[3:0] == 4'(index))) begin
                    if (rpt_sel[4])
                        selected = selected | {difference_ref[set][index], difference[set][index]};
                    else
                        selected = selected | {correlation_ref[set][index], correlation[set][index]};
                end
            end
        end
    end

    assign {selected_ref, selected_sum} = selected;

    // The slot start beat has left the correlator, so the other set is final
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rpt_valid <= 1'b0;
            rpt_set   <= 1'b0;
            rpt_data  <= '0;
        end else begin
            rpt_valid <= advance && slot_done;
            if (advance && slot_done)
                rpt_set <= !slot_set;
            rpt_data  <= {selected_ref, {80{selected_ref}} & selected_sum};
        end
    end

endmodule
