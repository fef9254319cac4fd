module bfm_givens #(
    parameter INDEX = 0
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         in_valid,
    output wire         in_ready,
    input  wire [99:0]  in_angles,
    input  wire         in_two_col,
    input  wire [9:0]   in_tag,
    output wire         out_valid,
    input  wire         out_ready,
    output wire [191:0] out_data,
    output wire [9:0]   out_tag
);
endmodule
