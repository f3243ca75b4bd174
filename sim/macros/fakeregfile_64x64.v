// fakeregfile_64x64 simulation model
module fakeregfile_64x64 (
    output reg [63:0] rdata_out,
    input      [5:0]  raddr_in,
    input             ren_in,
    input             rclk,
    input      [5:0]  waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in,
    input             wen_in,
    input             wclk
);

    reg [63:0] mem [0:63];
    integer index;

    // Write port
    always @(posedge wclk) begin
        if (wen_in === 1'bx || (wen_in && ^waddr_in === 1'bx)) begin
            for (index = 0; index < 64; index = index + 1)
                mem[index] <= {64{1'bx}};
        end else if (wen_in) begin
            mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
        end
    end

    // Read port; the output is not held between reads
    always @(posedge rclk) begin
        if (ren_in === 1'bx || (ren_in && ^raddr_in === 1'bx))
            rdata_out <= {64{1'bx}};
        else if (ren_in)
            rdata_out <= mem[raddr_in];
        else
            rdata_out <= {64{1'bx}};
    end

endmodule
