module bfm_store #(
    parameter ENGINES = 2
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire [ENGINES-1:0]     result_valid,
    output wire [ENGINES-1:0]     result_ready,
    input  wire [192*ENGINES-1:0] result_data,
    input  wire [10*ENGINES-1:0]  result_tag,
    input  wire [3:0]             alloc_slot,
    input  wire                   alloc_ok,
    output wire                   alloc_take,
    input  wire                   start_ok,
    output wire [3:0]             cur_station,
    input  wire [3:0]             cur_slot,
    input  wire                   cur_valid,
    output wire                   written_valid,
    output wire [3:0]             written_slot,
    output wire                   cmp_valid,
    output wire [191:0]           cmp_new,
    output wire [191:0]           cmp_old,
    output wire                   cmp_old_valid,
    output wire [9:0]             cmp_tag,
    output wire                   pc_block,
    input  wire                   pc_rd_valid,
    input  wire [3:0]             pc_rd_slot,
    input  wire [5:0]             pc_rd_tone,
    output wire [191:0]           pc_rd_data
);
endmodule
