// Register file and station table

module bfm_regs #(
    parameter ENGINES  = 2,
    parameter STATIONS = 11
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire                   scan_en,
    input  wire                   cross_req,
    input  wire                   cross_write,
    input  wire [7:0]             cross_addr,
    input  wire [31:0]            cross_wdata,
    output wire                   cross_ack,
    output wire [31:0]            cross_rdata,
    output wire                   sound_enable,
    output wire [15:0]            tick_period,
    output wire [15:0]            resp_timeout,
    output wire [11*STATIONS-1:0] sta_aid,
    output wire [STATIONS-1:0]    sta_enable,
    output wire [STATIONS-1:0]    sta_mu,
    output wire [STATIONS-1:0]    sta_two_col,
    output wire [16*STATIONS-1:0] sta_interval,
    output wire [16*STATIONS-1:0] sta_lifetime,
    output wire [24*STATIONS-1:0] sta_threshold,
    output wire [STATIONS-1:0]    sta_invalidate,
    output wire [STATIONS-1:0]    sta_enabling,
    input  wire [4*STATIONS-1:0]  sta_slot,
    input  wire [STATIONS-1:0]    sta_valid,
    input  wire [STATIONS-1:0]    sta_stale,
    input  wire [STATIONS-1:0]    sta_awaiting,
    input  wire                   commit_valid,
    input  wire [3:0]             commit_station,
    input  wire [23:0]            commit_total,
    input  wire                   abandon_valid,
    input  wire                   drop_valid,
    input  wire                   sounding_valid,
    input  wire                   timeout_valid,
    input  wire [3:0]             timeout_count,
    input  wire                   seq_busy,
    input  wire [5:0]             seq_token,
    input  wire                   unpacker_busy
);

    localparam [1:0] ENGINE_COUNT = ENGINES;

    // synchronize the request
    wire req_sync;

    bfm_sync u_req_sync (
        .clk (clk),
        .d   (cross_req),
        .q   (req_sync)
    );

    // perform an access once per request
    reg  acknowledge;
    wire perform = req_sync & ~acknowledge & ~rst;
    wire write   = perform & cross_write;
    wire read    = perform & ~cross_write;

    // Clear the acknowledge in reset only while the request is low. An access
    // acknowledged before a core reset is then not repeated, and one that was
    // not yet performed waits for the end of the reset.
    always @(posedge clk) begin
        acknowledge <= req_sync & (acknowledge | ~rst);
    end

    // decode the address
    wire [5:0] word  = cross_addr[7:2];
    wire [1:0] field = cross_addr[1:0];

    // control registers
    reg        sound_en;
    reg [15:0] period;
    reg [15:0] timeout;

    always @(posedge clk) begin
        if (rst) begin
            sound_en <= 1'b0;
            period <= 16'd1061;
            timeout <= 16'd100;
        end else if (write) begin
            if (cross_addr == 8'h01) begin
                sound_en <= cross_wdata[0];
            end
            if (cross_addr == 8'h02) begin
                period <= cross_wdata[15:0];
            end
            if (cross_addr == 8'h03) begin
                timeout <= cross_wdata[15:0];
            end
        end
    end

    // count events
    reg [15:0] reports;
    reg [15:0] dropped;
    reg [15:0] abandoned;
    reg [15:0] timeouts;
    reg [15:0] rounds;
    reg [23:0] last_total;
    reg [3:0]  last_station;

    always @(posedge clk) begin
        if (rst) begin
            reports <= 16'd0;
            dropped <= 16'd0;
            abandoned <= 16'd0;
            timeouts <= 16'd0;
            rounds <= 16'd0;
            last_total <= 24'd0;
            last_station <= 4'd0;
        end else begin
            if (commit_valid) begin
                reports <= reports + 16'd1;
                last_total <= commit_total;
                last_station <= commit_station;
            end
            if (drop_valid) begin
                dropped <= dropped + 16'd1;
            end
            if (abandon_valid) begin
                abandoned <= abandoned + 16'd1;
            end
            if (timeout_valid) begin
                timeouts <= timeouts + {12'd0, timeout_count};
            end
            if (sounding_valid) begin
                rounds <= rounds + 16'd1;
            end
        end
    end

    // station table
    wire [32*STATIONS-1:0] station_read;

    // The station table changes only on an access or a commit, so its clock runs only
    // then and in reset. The enable leaves out the address, which crosses from clk_reg.
    wire table_clock;

    bfm_clock_gate u_table_gate (
        .clk         (clk),
        .enable      ((req_sync & ~acknowledge) | commit_valid | rst),
        .test_enable (scan_en),
        .gclk        (table_clock)
    );

    genvar i;
    generate
        for (i = 0; i < STATIONS; i = i + 1) begin : g_station
            localparam [5:0] WORD  = 6'd4 + i;
            localparam [3:0] INDEX = i;

            wire selected     = (word == WORD);
            wire cfg_write    = write & selected & (field == 2'd0);
            wire timing_write = write & selected & (field == 2'd1);
            wire thresh_write = write & selected & (field == 2'd2);

            reg [10:0] aid;
            reg        enable;
            reg        mu;
            reg        two_col;
            reg [15:0] interval;
            reg [15:0] lifetime;
            reg [23:0] threshold;
            reg [23:0] total;

            always @(posedge table_clock) begin
                if (rst) begin
                    aid <= 11'd0;
                    enable <= 1'b0;
                    mu <= 1'b0;
                    two_col <= 1'b0;
                    interval <= 16'd0;
                    lifetime <= 16'd0;
                    threshold <= 24'hFFFFFF;
                    total <= 24'd0;
                end else begin
                    if (cfg_write) begin
                        aid <= cross_wdata[10:0];
                        enable <= cross_wdata[12];
                        mu <= cross_wdata[13];
                        two_col <= cross_wdata[14];
                    end
                    if (timing_write) begin
                        interval <= cross_wdata[15:0];
                        lifetime <= cross_wdata[31:16];
                    end
                    if (thresh_write) begin
                        threshold <= cross_wdata[23:0];
                    end
                    if (commit_valid && commit_station == INDEX) begin
                        total <= commit_total;
                    end
                end
            end

            // flag entry changes in the write cycle
            assign sta_invalidate[i] = cfg_write & enable & (~cross_wdata[12] | (cross_wdata[10:0] != aid));
            assign sta_enabling[i]   = cfg_write & ~enable & cross_wdata[12];

            assign sta_aid[11*i +: 11]       = aid;
            assign sta_enable[i]             = enable;
            assign sta_mu[i]                 = mu;
            assign sta_two_col[i]            = two_col;
            assign sta_interval[16*i +: 16]  = interval;
            assign sta_lifetime[16*i +: 16]  = lifetime;
            assign sta_threshold[24*i +: 24] = threshold;

            // report slot 15 and stale for a station without a matrix
            wire [3:0] slot  = sta_valid[i] ? sta_slot[4*i +: 4] : 4'd15;
            wire       stale = sta_stale[i] | ~sta_valid[i];

            reg [31:0] entry_read;

            always @(*) begin
                case (field)
                    2'd0:    entry_read = {17'd0, two_col, mu, enable, 1'b0, aid};
                    2'd1:    entry_read = {lifetime, interval};
                    2'd2:    entry_read = {8'd0, threshold};
                    default: entry_read = {1'b0, sta_awaiting[i], stale, sta_valid[i], slot, total};
                endcase
            end

            assign station_read[32*i +: 32] = entry_read;
        end
    endgenerate

    // select the read word
    wire [5:0] station_word = word - 6'd4;
    wire       station_hit  = (word >= 6'd4) && (station_word < STATIONS);

    reg [31:0] read_word;

    always @(*) begin
        case (cross_addr)
            8'h00:   read_word = {16'd0, 8'd12, 4'd11, 2'd0, ENGINE_COUNT};
            8'h01:   read_word = {31'd0, sound_en};
            8'h02:   read_word = {16'd0, period};
            8'h03:   read_word = {16'd0, timeout};
            8'h04:   read_word = {18'd0, seq_token, 6'd0, unpacker_busy, seq_busy};
            8'h05:   read_word = {4'd0, last_station, last_total};
            8'h08:   read_word = {16'd0, reports};
            8'h09:   read_word = {16'd0, dropped};
            8'h0A:   read_word = {16'd0, abandoned};
            8'h0B:   read_word = {16'd0, timeouts};
            8'h0C:   read_word = {16'd0, rounds};
            default: read_word = station_hit ? station_read[32*station_word[3:0] +: 32] : 32'd0;
        endcase
    end

    // The read hold register has no reset, so a read acknowledged before a core
    // reset still returns its data.
    reg [31:0] read_hold;

    always @(posedge clk) begin
        if (read) begin
            read_hold <= read_word;
        end
    end

    assign cross_ack    = acknowledge;
    assign cross_rdata  = read_hold;
    assign sound_enable = sound_en;
    assign tick_period  = period;
    assign resp_timeout = timeout;

endmodule
