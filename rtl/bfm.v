// Dalhousie-BFM top level

module bfm #(
    parameter ENGINES = 2
) (
    input  wire         clk_core,
    input  wire         rst_core_n,
    input  wire         clk_reg,
    input  wire         rst_reg_n,

    input  wire [63:0]  mac_rx_tdata,
    input  wire [7:0]   mac_rx_tkeep,
    input  wire         mac_rx_tlast,
    input  wire         mac_rx_tuser,
    input  wire         mac_rx_tvalid,
    output wire         mac_rx_tready,

    output wire [63:0]  mac_desc_data,
    output wire         mac_desc_first,
    output wire         mac_desc_last,
    output wire         mac_desc_valid,
    input  wire         mac_desc_ready,

    input  wire         pc_req_valid,
    output wire         pc_req_ready,
    input  wire [3:0]   pc_req_station,
    input  wire [5:0]   pc_req_tone,
    output wire         pc_rsp_valid,
    output wire [191:0] pc_rsp_data,
    output wire         pc_rsp_stale,
    output wire [3:0]   pc_rsp_slot,
    output wire         pc_upd_valid,
    output wire [3:0]   pc_upd_station,

    input  wire         reg_req,
    input  wire         reg_write,
    input  wire [7:0]   reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    localparam STATIONS = 11;

    // reset synchronizers
    wire core_rst;
    wire reg_rst;

    bfm_reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_n     (rst_core_n),
        .test_mode (test_mode),
        .rst       (core_rst)
    );

    bfm_reset_sync u_reg_reset (
        .clk       (clk_reg),
        .rst_n     (rst_reg_n),
        .test_mode (test_mode),
        .rst       (reg_rst)
    );

    // register port crossing
    wire        cross_req;
    wire        cross_write;
    wire [7:0]  cross_addr;
    wire [31:0] cross_wdata;
    wire        cross_ack;
    wire [31:0] cross_rdata;
    wire        reg_ack_raw;

    bfm_regport u_regport (
        .clk         (clk_reg),
        .rst         (reg_rst),
        .reg_req     (reg_req),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack_raw),
        .reg_rdata   (reg_rdata),
        .cross_req   (cross_req),
        .cross_write (cross_write),
        .cross_addr  (cross_addr),
        .cross_wdata (cross_wdata),
        .cross_ack   (cross_ack),
        .cross_rdata (cross_rdata)
    );

    // register file and station table
    wire                     sound_enable;
    wire [15:0]              tick_period;
    wire [15:0]              resp_timeout;
    wire [11*STATIONS-1:0]   sta_aid;
    wire [STATIONS-1:0]      sta_enable;
    wire [STATIONS-1:0]      sta_mu;
    wire [STATIONS-1:0]      sta_two_col;
    wire [16*STATIONS-1:0]   sta_interval;
    wire [16*STATIONS-1:0]   sta_lifetime;
    wire [24*STATIONS-1:0]   sta_threshold;
    wire [STATIONS-1:0]      sta_invalidate;
    wire [STATIONS-1:0]      sta_enabling;

    wire [4*STATIONS-1:0]    sta_slot;
    wire [STATIONS-1:0]      sta_valid;
    wire [STATIONS-1:0]      sta_stale;
    wire [STATIONS-1:0]      sta_awaiting;

    wire                     commit_valid;
    wire [3:0]               commit_station;
    wire [23:0]              commit_total;
    wire                     abandon_valid;
    wire                     drop_valid;
    wire                     sounding_valid;
    wire                     timeout_valid;
    wire [3:0]               timeout_count;
    wire                     seq_busy;
    wire [5:0]               seq_token;
    wire                     unpacker_busy;
    wire                     tick;

    bfm_regs #(
        .ENGINES  (ENGINES),
        .STATIONS (STATIONS)
    ) u_regs (
        .clk            (clk_core),
        .rst            (core_rst),
        .scan_en        (scan_en),
        .cross_req      (cross_req),
        .cross_write    (cross_write),
        .cross_addr     (cross_addr),
        .cross_wdata    (cross_wdata),
        .cross_ack      (cross_ack),
        .cross_rdata    (cross_rdata),
        .sound_enable   (sound_enable),
        .tick_period    (tick_period),
        .resp_timeout   (resp_timeout),
        .sta_aid        (sta_aid),
        .sta_enable     (sta_enable),
        .sta_mu         (sta_mu),
        .sta_two_col    (sta_two_col),
        .sta_interval   (sta_interval),
        .sta_lifetime   (sta_lifetime),
        .sta_threshold  (sta_threshold),
        .sta_invalidate (sta_invalidate),
        .sta_enabling   (sta_enabling),
        .sta_slot       (sta_slot),
        .sta_valid      (sta_valid),
        .sta_stale      (sta_stale),
        .sta_awaiting   (sta_awaiting),
        .commit_valid   (commit_valid),
        .commit_station (commit_station),
        .commit_total   (commit_total),
        .abandon_valid  (abandon_valid),
        .drop_valid     (drop_valid),
        .sounding_valid (sounding_valid),
        .timeout_valid  (timeout_valid),
        .timeout_count  (timeout_count),
        .seq_busy       (seq_busy),
        .seq_token      (seq_token),
        .unpacker_busy  (unpacker_busy)
    );

    // sounding sequencer
    wire        done_valid;
    wire [3:0]  done_station;
    wire        retrigger_valid;
    wire [3:0]  retrigger_station;
    wire        mac_desc_valid_raw;

    bfm_sequencer #(
        .STATIONS (STATIONS)
    ) u_sequencer (
        .clk               (clk_core),
        .rst               (core_rst),
        .sound_enable      (sound_enable),
        .tick_period       (tick_period),
        .resp_timeout      (resp_timeout),
        .sta_aid           (sta_aid),
        .sta_enable        (sta_enable),
        .sta_mu            (sta_mu),
        .sta_two_col       (sta_two_col),
        .sta_interval      (sta_interval),
        .sta_invalidate    (sta_invalidate),
        .sta_enabling      (sta_enabling),
        .done_valid        (done_valid),
        .done_station      (done_station),
        .retrigger_valid   (retrigger_valid),
        .retrigger_station (retrigger_station),
        .desc_data         (mac_desc_data),
        .desc_first        (mac_desc_first),
        .desc_last         (mac_desc_last),
        .desc_valid        (mac_desc_valid_raw),
        .desc_ready        (mac_desc_ready),
        .tick              (tick),
        .sta_awaiting      (sta_awaiting),
        .busy              (seq_busy),
        .token             (seq_token),
        .sounding_valid    (sounding_valid),
        .timeout_valid     (timeout_valid),
        .timeout_count     (timeout_count)
    );

    // report unpacker and buffer
    wire        buf_write_open;
    wire        buf_we;
    wire [6:0]  buf_waddr;
    wire [63:0] buf_wdata;
    wire        buf_read_open;
    wire        buf_re;
    wire [6:0]  buf_raddr;
    wire [63:0] buf_rdata;
    wire [7:0]  buf_wr_ptr;
    wire [7:0]  buf_rd_ptr;
    wire        start_valid;
    wire        start_ext_ready;
    wire        start_slot_ready;
    wire [3:0]  start_station;
    wire        start_mu;
    wire        start_two_col;
    wire        end_valid;
    wire        end_ok;
    wire        mac_rx_tready_raw;

    bfm_unpacker #(
        .STATIONS (STATIONS)
    ) u_unpacker (
        .clk           (clk_core),
        .rst           (core_rst),
        .rx_tdata      (mac_rx_tdata),
        .rx_tkeep      (mac_rx_tkeep),
        .rx_tlast      (mac_rx_tlast),
        .rx_tuser      (mac_rx_tuser),
        .rx_tvalid     (mac_rx_tvalid),
        .rx_tready     (mac_rx_tready_raw),
        .sta_aid       (sta_aid),
        .sta_enable    (sta_enable),
        .sta_invalidate (sta_invalidate),
        .buf_write_open (buf_write_open),
        .buf_we        (buf_we),
        .buf_waddr     (buf_waddr),
        .buf_wdata     (buf_wdata),
        .buf_wr_ptr    (buf_wr_ptr),
        .buf_rd_ptr    (buf_rd_ptr),
        .start_valid   (start_valid),
        .start_ready   (start_ext_ready & start_slot_ready),
        .start_station (start_station),
        .start_mu      (start_mu),
        .start_two_col (start_two_col),
        .end_valid     (end_valid),
        .end_ok        (end_ok),
        .drop_valid    (drop_valid),
        .busy          (unpacker_busy)
    );

    bfm_report_buffer u_report_buffer (
        .clk        (clk_core),
        .rst        (core_rst),
        .scan_en    (scan_en),
        .write_open (buf_write_open),
        .we         (buf_we),
        .waddr      (buf_waddr),
        .wdata      (buf_wdata),
        .read_open  (buf_read_open),
        .re         (buf_re),
        .raddr      (buf_raddr),
        .rdata      (buf_rdata)
    );

    // angle extractor
    wire [ENGINES-1:0] tone_valid;
    wire [ENGINES-1:0] tone_ready;
    wire [99:0]        tone_angles;
    wire               tone_two_col;
    wire [9:0]         tone_tag;

    bfm_extractor #(
        .ENGINES (ENGINES)
    ) u_extractor (
        .clk           (clk_core),
        .rst           (core_rst),
        .scan_en       (scan_en),
        .buf_read_open (buf_read_open),
        .buf_re        (buf_re),
        .buf_raddr     (buf_raddr),
        .buf_rdata     (buf_rdata),
        .buf_wr_ptr    (buf_wr_ptr),
        .buf_rd_ptr    (buf_rd_ptr),
        .start_valid   (start_valid & start_slot_ready),
        .start_ready   (start_ext_ready),
        .start_station (start_station),
        .start_mu      (start_mu),
        .start_two_col (start_two_col),
        .tone_valid    (tone_valid),
        .tone_ready    (tone_ready),
        .tone_angles   (tone_angles),
        .tone_two_col  (tone_two_col),
        .tone_tag      (tone_tag)
    );

    // Givens engines
    wire [ENGINES-1:0]     result_valid;
    wire [ENGINES-1:0]     result_ready;
    wire [192*ENGINES-1:0] result_data;
    wire [10*ENGINES-1:0]  result_tag;

    genvar engine;
    generate
        for (engine = 0; engine < ENGINES; engine = engine + 1) begin : g_engine
            bfm_givens #(
                .INDEX   (engine),
                .ENGINES (ENGINES)
            ) u_givens (
                .clk        (clk_core),
                .rst        (core_rst),
                .scan_en    (scan_en),
                .in_valid   (tone_valid[engine]),
                .in_ready   (tone_ready[engine]),
                .in_angles  (tone_angles),
                .in_two_col (tone_two_col),
                .in_tag     (tone_tag),
                .out_valid  (result_valid[engine]),
                .out_ready  (result_ready[engine]),
                .out_data   (result_data[192*engine +: 192]),
                .out_tag    (result_tag[10*engine +: 10])
            );
        end
    endgenerate

    // steering store, slot manager, change monitor
    wire [3:0]   alloc_slot;
    wire         alloc_ok;
    wire         alloc_take;
    wire         start_ok;
    wire [3:0]   cur_station;
    wire [3:0]   cur_slot;
    wire         cur_valid;
    wire         written_valid;
    wire [3:0]   written_slot;
    wire         cmp_valid;
    wire [191:0] cmp_new;
    wire [191:0] cmp_old;
    wire         cmp_old_valid;
    wire [9:0]   cmp_tag;
    wire         total_valid;
    wire [23:0]  total;
    wire         total_prior_valid;
    wire         pc_block;
    wire         pc_rd_valid;
    wire [2:0]   pc_rd_bank;
    wire [3:0]   pc_rd_slot;
    wire [5:0]   pc_rd_tone;
    wire [191:0] pc_rd_data;

    bfm_store #(
        .ENGINES (ENGINES)
    ) u_store (
        .clk           (clk_core),
        .rst           (core_rst),
        .scan_en       (scan_en),
        .result_valid  (result_valid),
        .result_ready  (result_ready),
        .result_data   (result_data),
        .result_tag    (result_tag),
        .alloc_slot    (alloc_slot),
        .alloc_ok      (alloc_ok),
        .alloc_take    (alloc_take),
        .start_ok      (start_ok),
        .cur_station   (cur_station),
        .cur_slot      (cur_slot),
        .cur_valid     (cur_valid),
        .written_valid (written_valid),
        .written_slot  (written_slot),
        .cmp_valid     (cmp_valid),
        .cmp_new       (cmp_new),
        .cmp_old       (cmp_old),
        .cmp_old_valid (cmp_old_valid),
        .cmp_tag       (cmp_tag),
        .pc_block      (pc_block),
        .pc_rd_valid   (pc_rd_valid),
        .pc_rd_bank    (pc_rd_bank),
        .pc_rd_slot    (pc_rd_slot),
        .pc_rd_tone    (pc_rd_tone),
        .pc_rd_data    (pc_rd_data)
    );

    bfm_change_monitor u_change_monitor (
        .clk               (clk_core),
        .rst               (core_rst),
        .scan_en           (scan_en),
        .cmp_valid         (cmp_valid),
        .cmp_new           (cmp_new),
        .cmp_old           (cmp_old),
        .cmp_old_valid     (cmp_old_valid),
        .cmp_tag           (cmp_tag),
        .total_valid       (total_valid),
        .total             (total),
        .total_prior_valid (total_prior_valid)
    );

    wire [3:0] lookup_station;
    wire [3:0] lookup_slot;
    wire       lookup_valid;
    wire       lookup_stale;
    wire       pc_upd_valid_raw;

    bfm_slots #(
        .STATIONS (STATIONS)
    ) u_slots (
        .clk               (clk_core),
        .rst               (core_rst),
        .scan_en           (scan_en),
        .tick              (tick),
        .sta_lifetime      (sta_lifetime),
        .sta_threshold     (sta_threshold),
        .sta_invalidate    (sta_invalidate),
        .start_valid       (start_valid & start_ext_ready),
        .start_ready       (start_slot_ready),
        .start_station     (start_station),
        .end_valid         (end_valid),
        .end_ok            (end_ok),
        .alloc_slot        (alloc_slot),
        .alloc_ok          (alloc_ok),
        .alloc_take        (alloc_take),
        .start_ok          (start_ok),
        .cur_station       (cur_station),
        .cur_slot          (cur_slot),
        .cur_valid         (cur_valid),
        .written_valid     (written_valid),
        .written_slot      (written_slot),
        .total_valid       (total_valid),
        .total             (total),
        .total_prior_valid (total_prior_valid),
        .lookup_station    (lookup_station),
        .lookup_slot       (lookup_slot),
        .lookup_valid      (lookup_valid),
        .lookup_stale      (lookup_stale),
        .commit_valid      (commit_valid),
        .commit_station    (commit_station),
        .commit_total      (commit_total),
        .abandon_valid     (abandon_valid),
        .done_valid        (done_valid),
        .done_station      (done_station),
        .retrigger_valid   (retrigger_valid),
        .retrigger_station (retrigger_station),
        .upd_valid         (pc_upd_valid_raw),
        .upd_station       (pc_upd_station),
        .sta_slot          (sta_slot),
        .sta_valid         (sta_valid),
        .sta_stale         (sta_stale)
    );

    // precoder port
    wire pc_req_ready_raw;
    wire pc_rsp_valid_raw;

    bfm_precoder u_precoder (
        .clk            (clk_core),
        .rst            (core_rst),
        .req_valid      (pc_req_valid),
        .req_ready      (pc_req_ready_raw),
        .req_station    (pc_req_station),
        .req_tone       (pc_req_tone),
        .pc_block       (pc_block),
        .lookup_station (lookup_station),
        .lookup_slot    (lookup_slot),
        .lookup_valid   (lookup_valid),
        .lookup_stale   (lookup_stale),
        .rd_valid       (pc_rd_valid),
        .rd_bank        (pc_rd_bank),
        .rd_slot        (pc_rd_slot),
        .rd_tone        (pc_rd_tone),
        .rd_data        (pc_rd_data),
        .rsp_valid      (pc_rsp_valid_raw),
        .rsp_data       (pc_rsp_data),
        .rsp_stale      (pc_rsp_stale),
        .rsp_slot       (pc_rsp_slot)
    );

    // gate handshake outputs with the synchronized resets
    assign mac_rx_tready  = mac_rx_tready_raw & ~core_rst;
    assign mac_desc_valid = mac_desc_valid_raw & ~core_rst;
    assign pc_req_ready   = pc_req_ready_raw & ~core_rst;
    assign pc_rsp_valid   = pc_rsp_valid_raw & ~core_rst;
    assign pc_upd_valid   = pc_upd_valid_raw & ~core_rst;
    assign reg_ack        = reg_ack_raw & ~reg_rst;

    // scan outputs until chains are stitched
    assign scan_out = 8'd0;

endmodule
