// Bank access: reads, write-back issue and read-data capture
module lane_bank_port #(
    parameter int QUEUE = 4
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        advance,
    input  logic                        read_request,
    input  logic [9:0]                  read_word,
    output logic [127:0]                read_data,
    input  logic [QUEUE-1:0]            write_pending,
    input  logic [QUEUE-1:0][9:0]       write_word,
    input  logic [QUEUE-1:0][127:0]     write_data,
    output logic [QUEUE-1:0]            write_issue,
    input  logic                        bist_select,
    input  logic                        bist_enable,
    input  logic                        bist_write,
    input  logic [7:0]                  bist_address,
    input  logic [127:0]                bist_data,
    output logic [3:0][127:0]           bank_data
);

    logic [3:0] bank_read;
    logic [3:0] bank_write;
    logic [3:0][QUEUE-1:0] bank_select;

    // Give each bank its read, else its oldest pending write. Nothing
    // reaches a macro during reset, whatever the flops held at power-up.
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        logic [QUEUE-1:0] candidate;
        logic [7:0]       write_address;
        logic [127:0]     write_value;

        assign bank_read[bank] = rst_n && advance && read_request && (read_word[1:0] == 2'(bank));

        for (genvar slot = 0; slot < QUEUE; slot++) begin : g_candidate
            assign candidate[slot] = write_pending[slot] && (write_word[slot][1:0] == 2'(bank));
        end

        // Pick the highest slot, which holds the oldest write
        always_comb begin
            bank_select[bank] = '0;
            for (int slot = QUEUE - 1; slot >= 0; slot--) begin
                if (candidate[slot] && (bank_select[bank] == '0))
                    bank_select[bank][slot] = 1'b1;
            end
        end

        assign bank_write[bank] = rst_n && (candidate != '0) && !bank_read[bank];

        // Slot 0 carries the adder's sum, the latest signal here, so it
        // joins the write data in the last gate.
        always_comb begin
            write_address = '0;
            write_value = '0;
            for (int slot = QUEUE - 1; slot >= 0; slot--) begin
                write_address = write_address | ({8{bank_select[bank][slot]}} & write_word[slot][9:2]);
                write_value = write_value | ({128{bank_select[bank][slot]}} & write_data[slot]);
            end
        end

        cmb_sram_256x128 u_bank (
            .clk        (clk),
            .ce         (bank_read[bank] || bank_write[bank]),
            .we         (bank_write[bank]),
            .addr       (bank_read[bank] ? read_word[9:2] : write_address),
            .wdata      (write_value),
            .rdata      (bank_data[bank]),
            .bist_sel   (bist_select),
            .bist_ce    (bist_enable),
            .bist_we    (bist_write),
            .bist_addr  (bist_address),
            .bist_wdata (bist_data)
        );
    end

    // Report which slots were written this cycle
    always_comb begin
        write_issue = '0;
        for (int bank = 0; bank < 4; bank++) begin
            if (bank_write[bank])
                write_issue = write_issue | bank_select[bank];
        end
    end

    // Capture the read data in the cycle after the read, stalled or not
    logic         read_last;
    logic [1:0]   read_bank_last;
    logic [127:0] captured;
    logic [127:0] macro_data;

    assign macro_data = bank_data[read_bank_last];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_last      <= 1'b0;
            read_bank_last <= '0;
        end else begin
            read_last      <= advance && read_request;
            read_bank_last <= read_word[1:0];
        end
    end

    always_ff @(posedge clk) begin
        if (read_last)
            captured <= macro_data;
    end

    assign read_data = read_last ? macro_data : captured;

    // Check the bank schedule
    for (genvar bank = 0; bank < 4; bank++) begin : g_check
        logic waiting;

        assign waiting = (bank_select[bank] != '0) && !bank_write[bank];

        one_access : assert property (@(posedge clk) disable iff (!rst_n)
            !(bank_read[bank] && bank_write[bank]));

        write_deadline : assert property (@(posedge clk) disable iff (!rst_n)
            !(waiting && $past(waiting) && $past(waiting, 2) && $past(waiting, 3)));
    end

endmodule
