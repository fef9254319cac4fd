module bfm_regport (
    input  wire        clk,
    input  wire        rst,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,
    output wire        cross_req,
    output wire        cross_write,
    output wire [7:0]  cross_addr,
    output wire [31:0] cross_wdata,
    input  wire        cross_ack,
    input  wire [31:0] cross_rdata
);
endmodule
