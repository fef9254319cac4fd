module bfm_precoder (
    input  wire         clk,
    input  wire         rst,
    input  wire         req_valid,
    output wire         req_ready,
    input  wire [3:0]   req_station,
    input  wire [5:0]   req_tone,
    input  wire         pc_block,
    output wire [3:0]   lookup_station,
    input  wire [3:0]   lookup_slot,
    input  wire         lookup_valid,
    input  wire         lookup_stale,
    output wire         rd_valid,
    output wire [3:0]   rd_slot,
    output wire [5:0]   rd_tone,
    input  wire [191:0] rd_data,
    output wire         rsp_valid,
    output wire [191:0] rsp_data,
    output wire         rsp_stale,
    output wire [3:0]   rsp_slot
);
endmodule
