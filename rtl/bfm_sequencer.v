module bfm_sequencer #(
    parameter STATIONS = 11
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire                   sound_enable,
    input  wire [15:0]            tick_period,
    input  wire [15:0]            resp_timeout,
    input  wire [11*STATIONS-1:0] sta_aid,
    input  wire [STATIONS-1:0]    sta_enable,
    input  wire [STATIONS-1:0]    sta_mu,
    input  wire [STATIONS-1:0]    sta_two_col,
    input  wire [16*STATIONS-1:0] sta_interval,
    input  wire [STATIONS-1:0]    sta_invalidate,
    input  wire [STATIONS-1:0]    sta_enabling,
    input  wire                   done_valid,
    input  wire [3:0]             done_station,
    input  wire                   retrigger_valid,
    input  wire [3:0]             retrigger_station,
    output wire [63:0]            desc_data,
    output wire                   desc_first,
    output wire                   desc_last,
    output wire                   desc_valid,
    input  wire                   desc_ready,
    output wire                   tick,
    output wire [STATIONS-1:0]    sta_awaiting,
    output wire                   busy,
    output wire [5:0]             token,
    output wire                   sounding_valid,
    output wire                   timeout_valid,
    output wire [3:0]             timeout_count
);
endmodule
