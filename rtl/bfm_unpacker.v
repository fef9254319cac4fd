// Report unpacker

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
    input  wire [STATIONS-1:0]    sta_invalidate,
    output wire                   buf_write_open,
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

    localparam HUNT  = 3'd0;
    localparam CHECK = 3'd1;
    localparam START = 3'd2;
    localparam BODY  = 3'd3;
    localparam PAD   = 3'd4;

    // Receive beats go through a two-entry buffer, so that tready comes from
    // flops and the late MAC inputs only reach the entry registers.
    reg [1:0]  entry_valid;
    reg        fill;
    reg        drain;
    reg [63:0] entry0_data;
    reg [7:0]  entry0_keep;
    reg        entry0_last;
    reg        entry0_user;
    reg [63:0] entry1_data;
    reg [7:0]  entry1_keep;
    reg        entry1_last;
    reg        entry1_user;

    wire entries_full = entry_valid[0] & entry_valid[1];
    wire accept       = rx_tvalid & ~entries_full;
    wire take;

    // load the free entry every cycle and mark it on a valid beat
    always @(posedge clk) begin
        if (rst) begin
            entry_valid <= 2'b00;
            fill <= 1'b0;
            drain <= 1'b0;
            entry0_data <= 64'd0;
            entry0_keep <= 8'd0;
            entry0_last <= 1'b0;
            entry0_user <= 1'b0;
            entry1_data <= 64'd0;
            entry1_keep <= 8'd0;
            entry1_last <= 1'b0;
            entry1_user <= 1'b0;
        end else begin
            if (!entries_full && !fill) begin
                entry0_data <= rx_tdata;
                entry0_keep <= rx_tkeep;
                entry0_last <= rx_tlast;
                entry0_user <= rx_tuser;
            end
            if (!entries_full && fill) begin
                entry1_data <= rx_tdata;
                entry1_keep <= rx_tkeep;
                entry1_last <= rx_tlast;
                entry1_user <= rx_tuser;
            end
            if (accept) begin
                fill <= ~fill;
            end
            if (take) begin
                drain <= ~drain;
            end
            entry_valid[0] <= (entry_valid[0] & ~(take & ~drain)) | (accept & ~fill);
            entry_valid[1] <= (entry_valid[1] & ~(take & drain)) | (accept & fill);
        end
    end

    wire        head_valid = entry_valid[drain];
    wire [63:0] head_data  = drain ? entry1_data : entry0_data;
    wire [7:0]  head_keep  = drain ? entry1_keep : entry0_keep;
    wire        head_last  = drain ? entry1_last : entry0_last;
    wire        head_user  = drain ? entry1_user : entry0_user;

    // look up the AID among enabled entries
    reg [STATIONS-1:0] aid_match;

    always @(*) begin : match_aid
        integer k;
        for (k = 0; k < STATIONS; k = k + 1) begin
            aid_match[k] = sta_enable[k] && sta_aid[11*k +: 11] == head_data[10:0];
        end
    end

    // check the HE MIMO Control field
    wire [2:0] nc_index   = head_data[2:0];
    wire [1:0] fb_type    = head_data[11:10];
    wire       control_ok = (nc_index[2:1] == 2'd0)
                          & (head_data[5:3] == 3'd3)
                          & (head_data[7:6] == 2'd2)
                          & head_data[8]
                          & head_data[9]
                          & ~fb_type[1]
                          & (head_data[14:12] == 3'd0)
                          & head_data[15]
                          & (head_data[22:16] == 7'd0)
                          & (head_data[29:23] == 7'd36);

    reg [STATIONS-1:0] station_match;
    reg [3:0]          length_code;

    // An entry invalidated after the lookup no longer matches, because its
    // invalidation pulse lasts one cycle and the slot manager sees only later ones.
    wire [STATIONS-1:0] station_live = station_match & ~sta_invalidate;

    wire length_ok = fb_type[0] ? (nc_index[0] ? length_code[3] : length_code[2])
                                : (nc_index[0] ? length_code[1] : length_code[0]);
    wire report_ok = control_ok & length_ok & (|station_live);

    // pick the lowest matching entry
    reg [3:0] first_station;

    always @(*) begin : lowest_match
        integer k;
        first_station = 4'd0;
        for (k = STATIONS - 1; k >= 0; k = k - 1) begin
            if (station_live[k]) begin
                first_station = k[3:0];
            end
        end
    end

    reg [2:0] state;
    reg [6:0] index;
    reg       body_ok;
    reg       report_mu;
    reg       report_two_col;
    reg [3:0] report_station;
    reg       start_pending;
    reg       end_pulse;
    reg       end_good;
    reg       drop_pulse;
    reg [7:0] wr_ptr;

    // abandon a report whose entry is invalidated while its start waits
    wire [15:0] invalidate_all = {{(16 - STATIONS){1'b0}}, sta_invalidate};
    wire        held_lost      = (state == START) & invalidate_all[report_station];

    // size the report from its type
    wire [6:0] last_word = report_mu ? (report_two_col ? 7'd80 : 7'd48) : (report_two_col ? 7'd50 : 7'd30);
    wire [6:0] last_beat = report_mu ? (report_two_col ? 7'd88 : 7'd52) : (report_two_col ? 7'd50 : 7'd30);
    wire [7:0] last_keep = report_two_col ? 8'h7F : 8'h3F;

    wire in_angles    = (index <= last_word);
    wire at_last_word = (index == last_word);
    wire at_last_beat = (index == last_beat);

    // check the body beat framing
    wire keep_ok = at_last_beat ? (head_keep == last_keep) : (head_keep == 8'hFF);
    wire beat_ok = keep_ok & (head_last == at_last_beat);
    wire body_end = head_last | at_last_beat;

    // the buffer is full when the pointers differ by 128
    wire buffer_full = (wr_ptr[7] != buf_rd_ptr[7]) && (wr_ptr[6:0] == buf_rd_ptr[6:0]);

    wire header_beat = head_valid & head_user;
    wire body_beat   = head_valid & ~head_user;
    wire body_stall  = in_angles & buffer_full;

    // The first body word is taken at the edge where the start is taken.
    wire body_active = (state == BODY) | ((state == START) & start_ready);
    wire body_take   = body_active & body_beat & ~body_stall;
    wire pad_write = (state == PAD) & ~buffer_full;

    assign take = ((state == HUNT) & head_valid)
                | ((state == CHECK) & body_beat & ~report_ok)
                | body_take;

    always @(posedge clk) begin
        if (rst) begin
            state <= HUNT;
            station_match <= {STATIONS{1'b0}};
            length_code <= 4'd0;
            index <= 7'd0;
            body_ok <= 1'b0;
            report_mu <= 1'b0;
            report_two_col <= 1'b0;
            report_station <= 4'd0;
            start_pending <= 1'b0;
            end_pulse <= 1'b0;
            end_good <= 1'b0;
            drop_pulse <= 1'b0;
        end else begin
            end_pulse <= 1'b0;
            end_good <= 1'b0;
            drop_pulse <= 1'b0;

            case (state)
                HUNT: begin
                    if (header_beat) begin
                        station_match <= aid_match & ~sta_invalidate;
                        length_code[0] <= (head_data[27:16] == 12'd246);
                        length_code[1] <= (head_data[27:16] == 12'd407);
                        length_code[2] <= (head_data[27:16] == 12'd422);
                        length_code[3] <= (head_data[27:16] == 12'd711);
                        if (head_last) begin
                            drop_pulse <= 1'b1;
                        end else begin
                            state <= CHECK;
                        end
                    end
                end
                CHECK: begin
                    station_match <= station_live;

                    // leave a header beat here for the hunt state to take
                    if (header_beat) begin
                        drop_pulse <= 1'b1;
                        state <= HUNT;
                    end else if (body_beat && report_ok) begin
                        report_mu <= fb_type[0];
                        report_two_col <= nc_index[0];
                        report_station <= first_station;
                        start_pending <= 1'b1;
                        index <= 7'd0;
                        body_ok <= 1'b1;
                        state <= START;
                    end else if (body_beat) begin
                        drop_pulse <= 1'b1;
                        state <= HUNT;
                    end
                end
                START: begin
                    if (held_lost) begin
                        body_ok <= 1'b0;
                    end
                    if (start_ready) begin
                        start_pending <= 1'b0;
                        state <= BODY;
                    end
                end
                PAD: begin
                    if (pad_write) begin
                        index <= index + 7'd1;
                        if (at_last_word) begin
                            end_pulse <= 1'b1;
                            state <= HUNT;
                        end
                    end
                end
                default: begin
                    // body beats are handled below
                end
            endcase

            // cut the body short at a header beat
            if (body_active && header_beat) begin
                body_ok <= 1'b0;
                if (in_angles) begin
                    state <= PAD;
                end else begin
                    end_pulse <= 1'b1;
                    state <= HUNT;
                end
            end

            // take a body beat and find the end of the report
            if (body_take) begin
                index <= index + 7'd1;
                body_ok <= body_ok & beat_ok & ~held_lost;
                if (body_end && in_angles && !at_last_word) begin
                    state <= PAD;
                end else if (body_end) begin
                    end_pulse <= 1'b1;
                    end_good <= body_ok & beat_ok & ~held_lost;
                    state <= HUNT;
                end
            end
        end
    end

    // write the angle words and the padding
    assign buf_we    = (body_take & in_angles) | pad_write;
    assign buf_write_open = state[2] | state[1];
    assign buf_waddr = wr_ptr[6:0];
    assign buf_wdata = (state == PAD) ? 64'd0 : head_data;

    always @(posedge clk) begin
        if (rst) begin
            wr_ptr <= 8'd0;
        end else if (buf_we) begin
            wr_ptr <= wr_ptr + 8'd1;
        end
    end

    assign rx_tready     = ~entries_full;
    assign buf_wr_ptr    = wr_ptr;
    assign start_valid   = start_pending;
    assign start_station = report_station;
    assign start_mu      = report_mu;
    assign start_two_col = report_two_col;
    assign end_valid     = end_pulse;
    assign end_ok        = end_good;
    assign drop_valid    = drop_pulse;
    assign busy          = (state != HUNT);

endmodule
