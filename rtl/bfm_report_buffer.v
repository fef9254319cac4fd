// Report buffer macro

module bfm_report_buffer (
    input  wire        clk,
    input  wire        we,
    input  wire [6:0]  waddr,
    input  wire [63:0] wdata,
    input  wire        re,
    input  wire [6:0]  raddr,
    output wire [63:0] rdata
);

    fakeregfile_128x64 u_macro (
        .wclk      (clk),
        .wen_in    (we),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}}),
        .rclk      (clk),
        .ren_in    (re),
        .raddr_in  (raddr),
        .rdata_out (rdata)
    );

endmodule
