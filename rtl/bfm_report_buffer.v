module bfm_report_buffer (
    input  wire        clk,
    input  wire        we,
    input  wire [6:0]  waddr,
    input  wire [63:0] wdata,
    input  wire        re,
    input  wire [6:0]  raddr,
    output wire [63:0] rdata
);
endmodule
