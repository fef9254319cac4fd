module bfm_extractor #(
    parameter ENGINES = 2
) (
    input  wire               clk,
    input  wire               rst,
    input  wire               scan_en,
    output wire               buf_re,
    output wire [6:0]         buf_raddr,
    input  wire [63:0]        buf_rdata,
    input  wire [7:0]         buf_wr_ptr,
    output wire [7:0]         buf_rd_ptr,
    input  wire               start_valid,
    output wire               start_ready,
    input  wire [3:0]         start_station,
    input  wire               start_mu,
    input  wire               start_two_col,
    output wire [ENGINES-1:0] tone_valid,
    input  wire [ENGINES-1:0] tone_ready,
    output wire [99:0]        tone_angles,
    output wire               tone_two_col,
    output wire [9:0]         tone_tag
);
endmodule
