// 64 x 64 two-clock register file
module cmb_regfile_64x64 (
    input  logic        wclk,
    input  logic        wen,
    input  logic [5:0]  waddr,
    input  logic [63:0] wdata,
    input  logic        rclk,
    input  logic        ren,
    input  logic [5:0]  raddr,
    output logic [63:0] rdata,
    input  logic        bist_wsel,
    input  logic        bist_wen,
    input  logic [5:0]  bist_waddr,
    input  logic [63:0] bist_wdata,
    input  logic        bist_rsel,
    input  logic        bist_ren,
    input  logic [5:0]  bist_raddr
);

    logic        macro_wen;
    logic [5:0]  macro_waddr;
    logic [63:0] macro_wdata;
    logic        macro_ren;
    logic [5:0]  macro_raddr;

    // Select the BIST ports, each in its own clock domain
    assign macro_wen   = bist_wsel ? bist_wen   : wen;
    assign macro_waddr = bist_wsel ? bist_waddr : waddr;
    assign macro_wdata = bist_wsel ? bist_wdata : wdata;
    assign macro_ren   = bist_rsel ? bist_ren   : ren;
    assign macro_raddr = bist_rsel ? bist_raddr : raddr;

    // Every write covers the whole word.
    fakeregfile_64x64 u_macro (
        .wclk      (wclk),
        .wen_in    (macro_wen),
        .waddr_in  (macro_waddr),
        .wdata_in  (macro_wdata),
        .wmask_in  ({64{1'b1}}),
        .rclk      (rclk),
        .ren_in    (macro_ren),
        .raddr_in  (macro_raddr),
        .rdata_out (rdata)
    );

endmodule
