// Sounding sequencer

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

    localparam IDLE = 2'd0;
    localparam SEND = 2'd1;
    localparam LAST = 2'd2;
    localparam WAIT = 2'd3;

    localparam NDPA    = 2'd1;
    localparam NDP     = 2'd2;
    localparam TRIGGER = 2'd3;

    // divide the clock into ticks
    reg [15:0] tick_count;
    reg        tick_pulse;

    always @(posedge clk) begin
        if (rst) begin
            tick_count <= 16'd0;
            tick_pulse <= 1'b0;
        end else if (tick_count >= tick_period) begin
            tick_count <= 16'd0;
            tick_pulse <= 1'b1;
        end else begin
            tick_count <= tick_count + 16'd1;
            tick_pulse <= 1'b0;
        end
    end

    reg [1:0]          state;
    reg [STATIONS-1:0] awaiting;
    wire               round_start;

    // count down each station
    wire [STATIONS-1:0] due;

    genvar i;
    generate
        for (i = 0; i < STATIONS; i = i + 1) begin : g_countdown
            localparam [3:0] INDEX = i;

            reg [15:0] countdown;
            wire       expired   = (countdown == 16'd0);
            wire       retrigger = retrigger_valid && retrigger_station == INDEX;

            always @(posedge clk) begin
                if (rst) begin
                    countdown <= 16'd0;
                end else if (round_start && due[i]) begin
                    countdown <= sta_interval[16*i +: 16];
                end else if (sta_enabling[i] || retrigger) begin
                    countdown <= 16'd0;
                end else if (tick_pulse && sta_enable[i] && !expired) begin
                    countdown <= countdown - 16'd1;
                end
            end

            assign due[i] = sta_enable[i] & expired & ~awaiting[i];
        end
    endgenerate

    // count the due stations
    reg [3:0] due_count;

    always @(*) begin : count_due
        integer k;
        due_count = 4'd0;
        for (k = 0; k < STATIONS; k = k + 1) begin
            due_count = due_count + {3'd0, due[k]};
        end
    end

    assign round_start = (state == IDLE) && sound_enable && (|due);

    // find the next station word
    reg  [STATIONS-1:0] pending;
    wire [STATIONS-1:0] next_bit  = pending & (~pending + 1'b1);
    wire [STATIONS-1:0] remaining = pending & ~next_bit;

    reg [3:0]  next_index;
    reg [10:0] next_aid;
    reg        next_mu;
    reg        next_two_col;

    always @(*) begin : select_station
        integer k;
        next_index = 4'd0;
        next_aid = 11'd0;
        next_mu = 1'b0;
        next_two_col = 1'b0;
        for (k = 0; k < STATIONS; k = k + 1) begin
            next_index = next_index | ({4{next_bit[k]}} & k[3:0]);
            next_aid = next_aid | ({11{next_bit[k]}} & sta_aid[11*k +: 11]);
            next_mu = next_mu | (next_bit[k] & sta_mu[k]);
            next_two_col = next_two_col | (next_bit[k] & sta_two_col[k]);
        end
    end

    // clear awaiting on a finished report or an invalidated entry
    reg [STATIONS-1:0] done_mask;

    always @(*) begin : decode_done
        integer k;
        for (k = 0; k < STATIONS; k = k + 1) begin
            done_mask[k] = done_valid && done_station == k[3:0];
        end
    end

    wire [STATIONS-1:0] cleared = sta_invalidate | done_mask;
    wire [STATIONS-1:0] left    = awaiting & ~cleared;

    // count the stations that time out
    reg [3:0] left_count;

    always @(*) begin : count_left
        integer k;
        left_count = 4'd0;
        for (k = 0; k < STATIONS; k = k + 1) begin
            left_count = left_count + {3'd0, left[k]};
        end
    end

    reg [1:0]          phase;
    reg                header_next;
    reg [STATIONS-1:0] round_mask;
    reg [STATIONS-1:0] expect_mask;
    reg [3:0]          round_size;
    reg [5:0]          round_token;
    reg [15:0]         timer;
    reg                sounding;
    reg                timed_out;
    reg [3:0]          timed_out_count;

    reg [63:0] word_data;
    reg        word_first;
    reg        word_last;
    reg        word_valid;

    wire out_free     = ~word_valid | desc_ready;
    wire trigger_done = (state == LAST) && word_valid && desc_ready;

    // header and station words
    wire [3:0]  header_count = (phase == NDP) ? 4'd1 : round_size + 4'd1;
    wire [63:0] header_word  = {29'd0, round_mask, 2'd0, round_token, 4'd0, header_count, 6'd0, phase};
    wire [63:0] station_word = {36'd0, next_index, 6'd0, 2'd2, 1'b1, 1'b1, next_two_col, next_mu, 1'b0, next_aid};

    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            phase <= NDPA;
            header_next <= 1'b0;
            pending <= {STATIONS{1'b0}};
            round_mask <= {STATIONS{1'b0}};
            expect_mask <= {STATIONS{1'b0}};
            round_size <= 4'd0;
            round_token <= 6'd0;
            timer <= 16'd0;
            awaiting <= {STATIONS{1'b0}};
            sounding <= 1'b0;
            timed_out <= 1'b0;
            timed_out_count <= 4'd0;
            word_data <= 64'd0;
            word_first <= 1'b0;
            word_last <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            sounding <= 1'b0;
            timed_out <= 1'b0;
            awaiting <= left;
            expect_mask <= expect_mask & ~sta_invalidate;

            // empty the output word once taken
            if (word_valid && desc_ready) begin
                word_valid <= 1'b0;
            end

            case (state)
                IDLE: begin
                    if (round_start) begin
                        round_mask <= due;
                        expect_mask <= due & ~sta_invalidate;
                        round_size <= due_count;
                        round_token <= round_token + 6'd1;
                        sounding <= 1'b1;
                        phase <= NDPA;
                        header_next <= 1'b1;
                        pending <= due;
                        state <= SEND;
                    end
                end
                SEND: begin
                    if (out_free) begin
                        word_valid <= 1'b1;
                        if (header_next) begin
                            word_data <= header_word;
                            word_first <= 1'b1;
                            word_last <= (phase == NDP);
                            header_next <= (phase == NDP);
                            if (phase == NDP) begin
                                phase <= TRIGGER;
                                pending <= round_mask;
                            end
                        end else begin
                            word_data <= station_word;
                            word_first <= 1'b0;
                            word_last <= ~|remaining;
                            pending <= remaining;
                            if (~|remaining) begin
                                if (phase == NDPA) begin
                                    phase <= NDP;
                                    header_next <= 1'b1;
                                end else begin
                                    state <= LAST;
                                end
                            end
                        end
                    end
                end
                LAST: begin
                    if (trigger_done) begin
                        awaiting <= expect_mask & ~cleared;
                        timer <= resp_timeout;
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (tick_pulse && timer != 16'd0) begin
                        timer <= timer - 16'd1;
                    end
                    if (awaiting == {STATIONS{1'b0}}) begin
                        state <= IDLE;
                    end else if (timer == 16'd0) begin
                        awaiting <= {STATIONS{1'b0}};
                        timed_out <= |left;
                        timed_out_count <= left_count;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    assign desc_data      = word_data;
    assign desc_first     = word_first;
    assign desc_last      = word_last;
    assign desc_valid     = word_valid;
    assign tick           = tick_pulse;
    assign sta_awaiting   = awaiting;
    assign busy           = (state != IDLE);
    assign token          = round_token;
    assign sounding_valid = sounding;
    assign timeout_valid  = timed_out;
    assign timeout_count  = timed_out_count;

endmodule
