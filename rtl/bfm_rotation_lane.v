// Rotation lane

module bfm_rotation_lane (
    input  wire        clk,
    input  wire        rst,
    input  wire [11:0] x,
    input  wire [11:0] a,
    input  wire [11:0] y,
    input  wire [11:0] b,
    input  wire        negate_xa,
    input  wire        negate_yb,
    output wire [11:0] result
);

    // Add the Booth rows' sign constants and 1023 in one row, modulo 2^25. R(v) is then
    // (v + 1023) >> 11, plus one when v is not negative and the low eleven bits are all ones.
    localparam [24:0] OFFSET = 25'd1023 - 25'd2 * 25'd4096 * 25'd1365;

    // recode a and b in radix 4
    wire [12:0] a_bits = {a, 1'b0};
    wire [12:0] b_bits = {b, 1'b0};
    wire [5:0]  a_one;
    wire [5:0]  a_two;
    wire [5:0]  a_neg;
    wire [5:0]  b_one;
    wire [5:0]  b_two;
    wire [5:0]  b_neg;

    // select the multiples of x and y
    wire [12:0] x_single = {x[11], x};
    wire [12:0] x_double = {x, 1'b0};
    wire [12:0] y_single = {y[11], y};
    wire [12:0] y_double = {y, 1'b0};
    wire [12:0] x_part [0:5];
    wire [12:0] y_part [0:5];

    genvar digit;
    generate
        for (digit = 0; digit < 6; digit = digit + 1) begin : g_digit
            wire [2:0]  a_group = a_bits[2*digit+2:2*digit];
            wire [2:0]  b_group = b_bits[2*digit+2:2*digit];
            wire [12:0] x_select;
            wire [12:0] y_select;

            assign a_one[digit] = a_group[1] ^ a_group[0];
            assign a_two[digit] = (a_group == 3'b100) | (a_group == 3'b011);
            assign a_neg[digit] = a_group[2] ^ negate_xa;
            assign b_one[digit] = b_group[1] ^ b_group[0];
            assign b_two[digit] = (b_group == 3'b100) | (b_group == 3'b011);
            assign b_neg[digit] = b_group[2] ^ negate_yb;

            assign x_select = ({13{a_one[digit]}} & x_single) | ({13{a_two[digit]}} & x_double);
            assign y_select = ({13{b_one[digit]}} & y_single) | ({13{b_two[digit]}} & y_double);
            assign x_part[digit] = x_select ^ {13{a_neg[digit]}};
            assign y_part[digit] = y_select ^ {13{b_neg[digit]}};
        end
    endgenerate

    // place the rows, each negation bit in the gap of the next row
    wire [24:0] row_0 = {12'd0, ~x_part[0][12], x_part[0][11:0]};
    wire [24:0] row_1 = {10'd0, ~x_part[1][12], x_part[1][11:0], 1'b0, a_neg[0]};
    wire [24:0] row_2 = {8'd0, ~x_part[2][12], x_part[2][11:0], 1'b0, a_neg[1], 2'd0};
    wire [24:0] row_3 = {6'd0, ~x_part[3][12], x_part[3][11:0], 1'b0, a_neg[2], 4'd0};
    wire [24:0] row_4 = {4'd0, ~x_part[4][12], x_part[4][11:0], 1'b0, a_neg[3], 6'd0};
    wire [24:0] row_5 = {2'd0, ~x_part[5][12], x_part[5][11:0], 1'b0, a_neg[4], 8'd0};
    wire [24:0] row_6 = {12'd0, ~y_part[0][12], y_part[0][11:0]};
    wire [24:0] row_7 = {10'd0, ~y_part[1][12], y_part[1][11:0], 1'b0, b_neg[0]};
    wire [24:0] row_8 = {8'd0, ~y_part[2][12], y_part[2][11:0], 1'b0, b_neg[1], 2'd0};
    wire [24:0] row_9 = {6'd0, ~y_part[3][12], y_part[3][11:0], 1'b0, b_neg[2], 4'd0};
    wire [24:0] row_10 = {4'd0, ~y_part[4][12], y_part[4][11:0], 1'b0, b_neg[3], 6'd0};
    wire [24:0] row_11 = {2'd0, ~y_part[5][12], y_part[5][11:0], 1'b0, b_neg[4], 8'd0};

    // fold the last two negation bits into the offset, whose bits 11:10 are zero
    wire [24:0] row_12 = OFFSET | {13'd0, a_neg[5] & b_neg[5], a_neg[5] ^ b_neg[5], 10'd0};

    // reduce thirteen rows to two
    wire [24:0] sum_1a = row_0 ^ row_1 ^ row_2;
    wire [24:0] carry_1a = {(row_0[23:0] & row_1[23:0]) | (row_0[23:0] & row_2[23:0]) | (row_1[23:0] & row_2[23:0]), 1'b0};
    wire [24:0] sum_1b = row_3 ^ row_4 ^ row_5;
    wire [24:0] carry_1b = {(row_3[23:0] & row_4[23:0]) | (row_3[23:0] & row_5[23:0]) | (row_4[23:0] & row_5[23:0]), 1'b0};
    wire [24:0] sum_1c = row_6 ^ row_7 ^ row_8;
    wire [24:0] carry_1c = {(row_6[23:0] & row_7[23:0]) | (row_6[23:0] & row_8[23:0]) | (row_7[23:0] & row_8[23:0]), 1'b0};
    wire [24:0] sum_1d = row_9 ^ row_10 ^ row_11;
    wire [24:0] carry_1d = {(row_9[23:0] & row_10[23:0]) | (row_9[23:0] & row_11[23:0]) | (row_10[23:0] & row_11[23:0]), 1'b0};

    wire [24:0] sum_2a = sum_1a ^ carry_1a ^ sum_1b;
    wire [24:0] carry_2a = {(sum_1a[23:0] & carry_1a[23:0]) | (sum_1a[23:0] & sum_1b[23:0]) | (carry_1a[23:0] & sum_1b[23:0]), 1'b0};
    wire [24:0] sum_2b = carry_1b ^ sum_1c ^ carry_1c;
    wire [24:0] carry_2b = {(carry_1b[23:0] & sum_1c[23:0]) | (carry_1b[23:0] & carry_1c[23:0]) | (sum_1c[23:0] & carry_1c[23:0]), 1'b0};
    wire [24:0] sum_2c = sum_1d ^ carry_1d ^ row_12;
    wire [24:0] carry_2c = {(sum_1d[23:0] & carry_1d[23:0]) | (sum_1d[23:0] & row_12[23:0]) | (carry_1d[23:0] & row_12[23:0]), 1'b0};

    wire [24:0] sum_3a = sum_2a ^ carry_2a ^ sum_2b;
    wire [24:0] carry_3a = {(sum_2a[23:0] & carry_2a[23:0]) | (sum_2a[23:0] & sum_2b[23:0]) | (carry_2a[23:0] & sum_2b[23:0]), 1'b0};
    wire [24:0] sum_3b = carry_2b ^ sum_2c ^ carry_2c;
    wire [24:0] carry_3b = {(carry_2b[23:0] & sum_2c[23:0]) | (carry_2b[23:0] & carry_2c[23:0]) | (sum_2c[23:0] & carry_2c[23:0]), 1'b0};

    wire [24:0] sum_4 = sum_3a ^ carry_3a ^ sum_3b;
    wire [24:0] carry_4 = {(sum_3a[23:0] & carry_3a[23:0]) | (sum_3a[23:0] & sum_3b[23:0]) | (carry_3a[23:0] & sum_3b[23:0]), 1'b0};

    wire [24:0] sum_5 = sum_4 ^ carry_4 ^ carry_3b;
    wire [24:0] carry_5 = {(sum_4[23:0] & carry_4[23:0]) | (sum_4[23:0] & carry_3b[23:0]) | (carry_4[23:0] & carry_3b[23:0]), 1'b0};

    // register the partial products in carry-save form
    reg  [24:0] partial_sum;
    reg  [24:0] partial_carry;

    always @(posedge clk) begin
        if (rst) begin
            partial_sum <= 25'd0;
            partial_carry <= 25'd0;
        end else begin
            partial_sum <= sum_5;
            partial_carry <= carry_5;
        end
    end

    // add, then decide the rounding and the overflow
    wire [24:0] total = partial_sum + partial_carry;
    wire [13:0] total_high = total[24:11];
    wire        half_up = (&total[10:0]) & ~total[24];
    reg  [11:0] truncated;
    reg         round_up;
    reg         above;
    reg         below;

    always @(posedge clk) begin
        if (rst) begin
            truncated <= 12'd0;
            round_up <= 1'b0;
            above <= 1'b0;
            below <= 1'b0;
        end else begin
            truncated <= total_high[11:0];
            round_up <= half_up;
            above <= ~total_high[13] & ((total_high[12:11] != 2'b00) | (half_up & (&total_high[10:0])));
            below <= total_high[13] & (total_high[12:11] != 2'b11);
        end
    end

    // round and saturate for the write-back
    assign result = above ? 12'h7ff : (below ? 12'h800 : truncated + {11'd0, round_up});

endmodule
