module bfm_change_monitor (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         cmp_valid,
    input  wire [191:0] cmp_new,
    input  wire [191:0] cmp_old,
    input  wire         cmp_old_valid,
    input  wire [9:0]   cmp_tag,
    output wire         total_valid,
    output wire [23:0]  total,
    output wire         total_prior_valid
);
endmodule
