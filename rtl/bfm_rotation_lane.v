module bfm_rotation_lane (
    input  wire        clk,
    input  wire        issue,
    input  wire [11:0] x,
    input  wire [11:0] a,
    input  wire [11:0] y,
    input  wire [11:0] b,
    input  wire        subtract,
    output wire        done,
    output wire [11:0] result
);
endmodule
