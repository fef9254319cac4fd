module bfm_unpacker #(
    parameter STATIONS = 11
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire [63:0]            rx_tdata,
    input  wire [7:0]             rx_tkeep,
    input  wire                   rx_tlast,
    input  wire                   rx_tuser,
    input  wire                   rx_tvalid,
    output wire                   rx_tready,
    input  wire [11*STATIONS-1:0] sta_aid,
    input  wire [STATIONS-1:0]    sta_enable,
    output wire                   buf_we,
    output wire [6:0]             buf_waddr,
    output wire [63:0]            buf_wdata,
    output wire [7:0]             buf_wr_ptr,
    input  wire [7:0]             buf_rd_ptr,
    output wire                   start_valid,
    input  wire                   start_ready,
    output wire [3:0]             start_station,
    output wire                   start_mu,
    output wire                   start_two_col,
    output wire                   end_valid,
    output wire                   end_ok,
    output wire                   drop_valid,
    output wire                   busy
);
endmodule
