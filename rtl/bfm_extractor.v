// Angle extractor

module bfm_extractor #(
    parameter ENGINES = 2
) (
    input  wire               clk,
    input  wire               rst,
    input  wire               scan_en,
    output wire               buf_read_open,
    output wire               buf_re,
    output wire [6:0]         buf_raddr,
    input  wire [63:0]        buf_rdata,
    input  wire [7:0]         buf_wr_ptr,
    output wire [7:0]         buf_rd_ptr,
    input  wire               start_valid,
    output wire               start_ready,
    input  wire [3:0]         start_station,
    input  wire               start_mu,
    input  wire               start_two_col,
    output wire [ENGINES-1:0] tone_valid,
    input  wire [ENGINES-1:0] tone_ready,
    output wire [99:0]        tone_angles,
    output wire               tone_two_col,
    output wire [9:0]         tone_tag
);

    // gate the clock while no report is queued and no tone waits
    wire       gclk;
    reg  [2:0] record_count;
    reg        out_valid;

    bfm_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (start_valid | (record_count != 3'd0) | out_valid | rst),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    // queue the report starts, oldest in the low entry
    reg  [23:0] records;
    wire        push = start_valid & start_ready;
    wire        pop;
    wire [2:0]  push_slot = record_count - {2'd0, pop};
    wire [3:0]  station = records[5:2];
    wire        mu = records[1];
    wire        two_col = records[0];
    wire        active = record_count != 3'd0;
    wire [23:0] records_next = {6'd0, records[23:6]};
    integer     entry;

    assign start_ready = record_count != 3'd4;

    always @(posedge gclk) begin
        if (rst) begin
            records <= 24'd0;
            record_count <= 3'd0;
        end else begin
            for (entry = 0; entry < 4; entry = entry + 1) begin
                if (push && push_slot == entry[2:0]) begin
                    records[6*entry +: 6] <= {start_station, start_mu, start_two_col};
                end else if (pop && entry < 3) begin
                    records[6*entry +: 6] <= records_next[6*entry +: 6];
                end
            end
            record_count <= record_count + {2'd0, push} - {2'd0, pop};
        end
    end

    // look up the bits per tone and the angle words
    reg [6:0] tone_bits;
    reg [6:0] report_words;

    always @(*) begin
        case ({mu, two_col})
            2'b00: begin tone_bits = 7'd30; report_words = 7'd31; end
            2'b01: begin tone_bits = 7'd50; report_words = 7'd51; end
            2'b10: begin tone_bits = 7'd48; report_words = 7'd49; end
            default: begin tone_bits = 7'd80; report_words = 7'd81; end
        endcase
    end

    // Keep bit positions in pairs, as every tone and both first offsets (48 and 56) are even.
    reg  [4:0] pair_position;
    reg        fresh;
    wire [5:0] position = fresh ? {2'b11, two_col, 3'b000} : {pair_position, 1'b0};

    // hold up to three buffer words
    reg  [191:0] window;
    reg  [1:0]   window_words;
    reg          read_pending;
    reg  [6:0]   words_read;
    reg  [7:0]   read_ptr;
    reg  [7:0]   captured_ptr;
    reg  [5:0]   tone;
    wire [7:0]   tone_end = {2'd0, position} + {1'b0, tone_bits};
    wire         last = tone == 6'd63;

    // cut a tone when its bits are in and the output register is empty
    wire take = |(tone_valid & tone_ready);
    wire cut = active & (tone_end <= {window_words, 6'd0}) & ~out_valid;
    assign pop = cut & last;

    // Drop the used words a cycle later, to keep the window off the cut path.
    // No cut can follow in that cycle, as the output register is full.
    reg [1:0] drop;

    always @(posedge gclk) begin
        if (rst) begin
            drop <= 2'd0;
        end else begin
            drop <= cut ? (last ? window_words : tone_end[7:6]) : 2'd0;
        end
    end

    // read ahead while the window has room
    assign buf_re = active & (words_read != report_words) & (read_ptr != buf_wr_ptr) & ({1'b0, window_words} + {2'd0, read_pending} <= 3'd2);
    assign buf_read_open = active;
    assign buf_raddr = read_ptr[6:0];
    assign buf_rd_ptr = captured_ptr;

    always @(posedge gclk) begin
        if (rst) begin
            read_pending <= 1'b0;
            read_ptr <= 8'd0;
            captured_ptr <= 8'd0;
            words_read <= 7'd0;
        end else begin
            read_pending <= buf_re;
            if (buf_re) begin
                read_ptr <= read_ptr + 8'd1;
            end
            if (read_pending) begin
                captured_ptr <= captured_ptr + 8'd1;
            end
            if (pop) begin
                words_read <= 7'd0;
            end else if (buf_re) begin
                words_read <= words_read + 7'd1;
            end
        end
    end

    // shift out the used words and append the arriving one
    wire [63:0] word_0 = window[63:0];
    wire [63:0] word_1 = window[127:64];
    wire [63:0] word_2 = window[191:128];
    wire        keep_0 = drop < window_words;
    wire        keep_1 = {1'b0, drop} + 3'd1 < {1'b0, window_words};
    wire        keep_2 = (drop == 2'd0) & (window_words == 2'd3);

    always @(posedge gclk) begin
        if (rst) begin
            window <= 192'd0;
            window_words <= 2'd0;
        end else begin
            window[63:0] <= keep_0 ? (drop == 2'd0 ? word_0 : (drop == 2'd1 ? word_1 : word_2)) : buf_rdata;
            window[127:64] <= keep_1 ? (drop == 2'd0 ? word_1 : word_2) : buf_rdata;
            window[191:128] <= keep_2 ? word_2 : buf_rdata;
            window_words <= window_words - drop + {1'b0, read_pending};
        end
    end

    // step to the next tone
    always @(posedge gclk) begin
        if (rst) begin
            pair_position <= 5'd0;
            fresh <= 1'b1;
            tone <= 6'd0;
        end else if (cut) begin
            pair_position <= tone_end[5:1];
            fresh <= last;
            tone <= tone + 6'd1;
        end
    end

    // decode the fields to multiples of pi/512
    wire [79:0] field = window[{2'd0, position} +: 80];
    wire [99:0] su_angles = {
        {10{two_col}} & {2'd0, field[49:46], 4'b1000},
        {10{two_col}} & {2'd0, field[45:42], 4'b1000},
        {10{two_col}} & {field[41:36], 4'b1000},
        {10{two_col}} & {field[35:30], 4'b1000},
        {2'd0, field[29:26], 4'b1000},
        {2'd0, field[25:22], 4'b1000},
        {2'd0, field[21:18], 4'b1000},
        {field[17:12], 4'b1000},
        {field[11:6], 4'b1000},
        {field[5:0], 4'b1000}
    };
    wire [99:0] mu_angles = {
        {10{two_col}} & {2'd0, field[79:73], 1'b1},
        {10{two_col}} & {2'd0, field[72:66], 1'b1},
        {10{two_col}} & {field[65:57], 1'b1},
        {10{two_col}} & {field[56:48], 1'b1},
        {2'd0, field[47:41], 1'b1},
        {2'd0, field[40:34], 1'b1},
        {2'd0, field[33:27], 1'b1},
        {field[26:18], 1'b1},
        {field[17:9], 1'b1},
        {field[8:0], 1'b1}
    };

    // hold the tone for its engine, tone n going to engine n mod ENGINES
    localparam [1:0] LAST_TURN = ENGINES - 1;

    reg [1:0]  turn;
    reg [99:0] out_angles;
    reg        out_two_col;
    reg [9:0]  out_tag;

    always @(posedge gclk) begin
        if (rst) begin
            out_valid <= 1'b0;
            turn <= 2'd0;
            out_angles <= 100'd0;
            out_two_col <= 1'b0;
            out_tag <= 10'd0;
        end else begin
            if (!out_valid) begin
                out_valid <= cut;
                out_angles <= mu ? mu_angles : su_angles;
                out_two_col <= two_col;
                out_tag <= {station, tone};
            end else if (take) begin
                out_valid <= 1'b0;
            end
            if (take) begin
                turn <= (turn == LAST_TURN) ? 2'd0 : turn + 2'd1;
            end
        end
    end

    genvar engine;
    generate
        for (engine = 0; engine < ENGINES; engine = engine + 1) begin : g_engine
            localparam [1:0] TURN = engine;

            assign tone_valid[engine] = out_valid & (turn == TURN);
        end
    endgenerate

    assign tone_angles = out_angles;
    assign tone_two_col = out_two_col;
    assign tone_tag = out_tag;

endmodule
