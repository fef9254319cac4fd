// SRAM stand-ins for the scan shift simulation

// The macros hold no scan state, so in shift their outputs only need a known value.
module fakeram_256x64 (
    output wire [63:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);
    assign rd_out = 64'd0;
endmodule

module fakeregfile_128x64 (
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output wire [63:0] rdata_out
);
    assign rdata_out = 64'd0;
endmodule
