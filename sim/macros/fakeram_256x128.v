// fakeram_256x128 simulation model
module fakeram_256x128 (
    output reg [127:0] rd_out,
    input      [7:0]   addr_in,
    input              we_in,
    input      [127:0] wd_in,
    input              clk,
    input              ce_in
);

    reg [127:0] mem [0:255];
    integer index;

    // Corrupt everything on an unknown control, like the macro would.
    always @(posedge clk) begin
        if (ce_in === 1'bx || (ce_in && (^we_in === 1'bx || ^addr_in === 1'bx))) begin
            for (index = 0; index < 256; index = index + 1)
                mem[index] <= {128{1'bx}};
            rd_out <= {128{1'bx}};
        end else if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;
            rd_out <= {128{1'bx}};
        end else if (ce_in) begin
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {128{1'bx}};
        end
    end

endmodule
