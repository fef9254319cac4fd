// Givens engine

module bfm_givens #(
    parameter INDEX = 0,
    parameter ENGINES = 2
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         in_valid,
    output wire         in_ready,
    input  wire [99:0]  in_angles,
    input  wire         in_two_col,
    input  wire [9:0]   in_tag,
    output wire         out_valid,
    input  wire         out_ready,
    output wire [191:0] out_data,
    output wire [9:0]   out_tag
);

    // spread the engines' start slots over the 15-cycle period
    localparam integer START_DELAY = (15 * INDEX) / ENGINES;
    localparam integer PHASE_RESET = (15 - START_DELAY) % 15;

    // count the period on the free clock
    reg  [3:0] phase;
    reg  [1:0] quarter;
    wire       wrap = phase == 4'd14;
    wire [3:0] phase_next = wrap ? 4'd0 : phase + 4'd1;
    wire [1:0] quarter_next = quarter + {1'b0, wrap};

    always @(posedge clk) begin
        if (rst) begin
            phase <= PHASE_RESET[3:0];
            quarter <= 2'd0;
        end else begin
            phase <= phase_next;
            quarter <= quarter_next;
        end
    end

    // track context states and result order
    integer    state_slot;
    integer    order_slot;
    integer    context_slot;
    reg  [3:0] busy;
    reg  [3:0] running;
    reg  [7:0] order;
    reg  [1:0] order_head;
    reg  [1:0] order_tail;
    wire [1:0] head = order[2*order_head +: 2];
    wire       accept = in_valid & in_ready;
    wire       take = out_valid & out_ready;
    wire       finish;
    wire [1:0] finish_context;

    // a context starts in the slot of its first operation
    assign in_ready = (phase == 4'd1) & ~busy[quarter];
    assign out_valid = busy[head] & ~running[head];

    always @(posedge clk) begin
        if (rst) begin
            busy <= 4'd0;
            running <= 4'd0;
        end else begin
            for (state_slot = 0; state_slot < 4; state_slot = state_slot + 1) begin
                if (accept && quarter == state_slot[1:0]) begin
                    busy[state_slot] <= 1'b1;
                    running[state_slot] <= 1'b1;
                end
                if (take && head == state_slot[1:0]) begin
                    busy[state_slot] <= 1'b0;
                end
                if (finish && finish_context == state_slot[1:0]) begin
                    running[state_slot] <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            order <= 8'd0;
            order_head <= 2'd0;
            order_tail <= 2'd0;
        end else begin
            for (order_slot = 0; order_slot < 4; order_slot = order_slot + 1) begin
                if (accept && order_tail == order_slot[1:0]) begin
                    order[2*order_slot +: 2] <= quarter;
                end
            end
            if (accept) begin
                order_tail <= order_tail + 2'd1;
            end
            if (take) begin
                order_head <= order_head + 2'd1;
            end
        end
    end

    // gate the datapath while no tone is offered or in flight
    wire gclk;

    bfm_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (in_valid | (|running) | rst),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    // hold each context's inputs
    reg [399:0] context_angles;
    reg [3:0]   context_two_col;
    reg [39:0]  context_tag;

    always @(posedge gclk) begin
        if (rst) begin
            context_angles <= 400'd0;
            context_two_col <= 4'd0;
            context_tag <= 40'd0;
        end else begin
            for (context_slot = 0; context_slot < 4; context_slot = context_slot + 1) begin
                if (accept && quarter == context_slot[1:0]) begin
                    context_angles[100*context_slot +: 100] <= in_angles;
                    context_two_col[context_slot] <= in_two_col;
                    context_tag[10*context_slot +: 10] <= in_tag;
                end
            end
        end
    end

    assign out_tag = context_tag[10*head +: 10];

    // Map the next period slot to an operation and its context. A tone issues its rows at
    // 0, 1, 8, 9, 17, 18, 25, 26, 34, 35, 42, 43, 44, 51 and 52 cycles after its first slot,
    // one of each residue of 15, so contexts started 15 cycles apart never meet in the lanes.
    reg [3:0] next_op;
    reg [1:0] next_lag;

    always @(*) begin
        case (phase_next)
            4'd0: begin next_op = 4'd12; next_lag = 2'd3; end
            4'd1: begin next_op = 4'd0; next_lag = 2'd0; end
            4'd2: begin next_op = 4'd1; next_lag = 2'd0; end
            4'd3: begin next_op = 4'd4; next_lag = 2'd1; end
            4'd4: begin next_op = 4'd5; next_lag = 2'd1; end
            4'd5: begin next_op = 4'd8; next_lag = 2'd2; end
            4'd6: begin next_op = 4'd9; next_lag = 2'd2; end
            4'd7: begin next_op = 4'd13; next_lag = 2'd3; end
            4'd8: begin next_op = 4'd14; next_lag = 2'd3; end
            4'd9: begin next_op = 4'd2; next_lag = 2'd0; end
            4'd10: begin next_op = 4'd3; next_lag = 2'd0; end
            4'd11: begin next_op = 4'd6; next_lag = 2'd1; end
            4'd12: begin next_op = 4'd7; next_lag = 2'd1; end
            4'd13: begin next_op = 4'd10; next_lag = 2'd2; end
            default: begin next_op = 4'd11; next_lag = 2'd2; end
        endcase
    end

    wire [1:0] next_context = quarter_next - next_lag;

    // find the operation's angle
    reg [3:0] next_angle_index;

    always @(*) begin
        case (next_op)
            4'd0: next_angle_index = 4'd9;
            4'd1: next_angle_index = 4'd9;
            4'd2: next_angle_index = 4'd8;
            4'd3: next_angle_index = 4'd8;
            4'd4: next_angle_index = 4'd6;
            4'd5: next_angle_index = 4'd7;
            4'd6: next_angle_index = 4'd5;
            4'd7: next_angle_index = 4'd5;
            4'd8: next_angle_index = 4'd4;
            4'd9: next_angle_index = 4'd4;
            4'd10: next_angle_index = 4'd3;
            4'd11: next_angle_index = 4'd3;
            4'd12: next_angle_index = 4'd2;
            4'd13: next_angle_index = 4'd0;
            default: next_angle_index = 4'd1;
        endcase
    end

    // decode the slot a cycle ahead
    reg [3:0]  slot_op;
    reg [1:0]  slot_context;
    reg [39:0] slot_pick;

    always @(posedge gclk) begin
        if (rst) begin
            slot_op <= 4'd0;
            slot_context <= 2'd0;
            slot_pick <= 40'd0;
        end else begin
            slot_op <= next_op;
            slot_context <= next_context;
            slot_pick <= 40'd1 << (10 * next_context + next_angle_index);
        end
    end

    // Take a new tone's first operation straight from the input, because the slot
    // registers are stale in that cycle when the datapath clock was off.
    wire [3:0] chosen_op = accept ? 4'd0 : slot_op;
    wire [1:0] chosen_context = accept ? quarter : slot_context;
    wire       chosen_two_col = accept ? in_two_col : context_two_col[slot_context];
    reg  [9:0] slot_angle;
    integer    pick;

    always @(*) begin
        slot_angle = 10'd0;
        for (pick = 0; pick < 40; pick = pick + 1) begin
            slot_angle = slot_angle | ({10{slot_pick[pick]}} & context_angles[10*pick +: 10]);
        end
    end

    // Decode the operation, numbered in step order: G42' rows 2 and 4, G32' rows 2 and 3,
    // D2 rows 2 and 3, G41' rows 1 and 4, G31' rows 1 and 3, G21' rows 1 and 2, D1 rows 3, 1
    // and 2. A row that the tone has not written yet is read as zero, never from the registers.
    reg [1:0] op_row;
    reg [3:0] op_x_source;
    reg [6:0] op_y_source;
    reg       op_second;
    reg       op_phase;
    reg       op_direct_first;
    reg       op_direct_second;

    always @(*) begin
        op_row = 2'd0;
        op_x_source = 4'b0000;
        op_y_source = 7'b0000000;
        op_second = 1'b0;
        op_phase = 1'b0;
        op_direct_first = 1'b0;
        op_direct_second = 1'b0;
        case (chosen_op)
            4'd0: begin op_row = 2'd1; op_direct_second = 1'b1; end
            4'd1: begin op_row = 2'd3; op_second = 1'b1; op_direct_second = 1'b1; end
            4'd2: begin op_row = 2'd1; op_x_source = 4'b0010; end
            4'd3: begin op_row = 2'd2; op_y_source = 7'b0000010; op_second = 1'b1; end
            4'd4: begin op_row = 2'd1; op_x_source = 4'b0010; op_y_source = 7'b0100000; op_phase = 1'b1; end
            4'd5: begin op_row = 2'd2; op_x_source = 4'b0100; op_y_source = 7'b1000000; op_phase = 1'b1; end
            4'd6: begin op_row = 2'd0; op_y_source = 7'b0001000; op_direct_first = 1'b1; end
            4'd7: begin op_row = 2'd3; op_x_source = 4'b1000; op_second = 1'b1; op_direct_first = 1'b1; end
            4'd8: begin op_row = 2'd0; op_x_source = 4'b0001; op_y_source = 7'b0000100; end
            4'd9: begin op_row = 2'd2; op_x_source = 4'b0100; op_y_source = 7'b0000001; op_second = 1'b1; end
            4'd10: begin op_row = 2'd0; op_x_source = 4'b0001; op_y_source = 7'b0000010; end
            4'd11: begin op_row = 2'd1; op_x_source = 4'b0010; op_y_source = 7'b0000001; op_second = 1'b1; end
            4'd12: begin op_row = 2'd2; op_x_source = 4'b0100; op_y_source = 7'b1000000; op_phase = 1'b1; end
            4'd13: begin op_row = 2'd0; op_x_source = 4'b0001; op_y_source = 7'b0010000; op_phase = 1'b1; end
            default: begin op_row = 2'd1; op_x_source = 4'b0010; op_y_source = 7'b0100000; op_phase = 1'b1; end
        endcase
    end

    // Make a direct entry as 2048 c or 2048 s from an operand of -2048. The other operand
    // of column 1 in G41' is row 4, which holds the zeros that G42' wrote.
    wire [3:0] lane_direct = {1'b0, op_direct_second & chosen_two_col, 1'b0, op_direct_first};
    wire [3:0] lane_direct_x = lane_direct & {4{~op_second}};
    wire [3:0] lane_direct_y = lane_direct & {4{op_second}};
    wire       negate_in_phase = ~op_second;
    wire       negate_quadrature = ~op_second & ~op_phase;
    wire [3:0] lane_negate_yb = {negate_quadrature, negate_in_phase, negate_quadrature, negate_in_phase} | lane_direct_y;

    // select stage
    reg        select_valid;
    reg [1:0]  select_context;
    reg [1:0]  select_row;
    reg        select_last;
    reg [9:0]  select_angle;
    reg [15:0] select_x_pick;
    reg [27:0] select_y_pick;
    reg [3:0]  select_direct_x;
    reg [3:0]  select_direct_y;
    reg [3:0]  select_negate_yb;

    always @(posedge gclk) begin
        if (rst) begin
            select_valid <= 1'b0;
            select_context <= 2'd0;
            select_row <= 2'd0;
            select_last <= 1'b0;
            select_angle <= 10'd0;
            select_x_pick <= 16'd0;
            select_y_pick <= 28'd0;
            select_direct_x <= 4'd0;
            select_direct_y <= 4'd0;
            select_negate_yb <= 4'd0;
        end else begin
            select_valid <= running[slot_context] | accept;
            select_context <= chosen_context;
            select_row <= op_row;
            select_last <= chosen_op == 4'd14;
            select_angle <= accept ? in_angles[99:90] : slot_angle;
            select_x_pick <= {12'd0, op_x_source} << (4 * chosen_context);
            select_y_pick <= {21'd0, op_y_source} << (7 * chosen_context);
            select_direct_x <= lane_direct_x;
            select_direct_y <= lane_direct_y;
            select_negate_yb <= lane_negate_yb;
        end
    end

    // table stage
    wire [11:0] sine;
    wire        sine_negate;
    wire [11:0] cosine;
    wire        cosine_negate;

    bfm_sine_table u_sine_table (
        .clk           (gclk),
        .rst           (rst),
        .angle         (select_angle),
        .sine_base     (sine),
        .sine_negate   (sine_negate),
        .cosine_base   (cosine),
        .cosine_negate (cosine_negate)
    );

    // read the operands, lanes 0 to 3 being column 1 I and Q, column 2 I and Q
    reg [767:0] matrix;
    reg [47:0]  read_x;
    reg [47:0]  read_y;
    integer     lane_index;
    integer     source;
    integer     row;

    always @(*) begin
        for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin
            read_x[12*lane_index +: 12] = {select_direct_x[lane_index], 11'd0};
            read_y[12*lane_index +: 12] = {select_direct_y[lane_index], 11'd0};
            for (source = 0; source < 4; source = source + 1) begin
                for (row = 0; row < 4; row = row + 1) begin
                    read_x[12*lane_index +: 12] = read_x[12*lane_index +: 12]
                        | ({12{select_x_pick[4*source+row]}} & matrix[192*source + 96*(lane_index/2) + 12*(lane_index%2) + 24*row +: 12]);
                    read_y[12*lane_index +: 12] = read_y[12*lane_index +: 12]
                        | ({12{select_y_pick[7*source+row]}} & matrix[192*source + 96*(lane_index/2) + 12*(lane_index%2) + 24*row +: 12]);
                end
                for (row = 0; row < 3; row = row + 1) begin
                    read_y[12*lane_index +: 12] = read_y[12*lane_index +: 12]
                        | ({12{select_y_pick[7*source+4+row]}} & matrix[192*source + 96*(lane_index/2) + 12*(1-lane_index%2) + 24*row +: 12]);
                end
            end
        end
    end

    // issue stage
    reg        issue_valid;
    reg [1:0]  issue_context;
    reg [1:0]  issue_row;
    reg        issue_last;
    reg [47:0] issue_x;
    reg [47:0] issue_y;
    reg [3:0]  issue_negate_xa;
    reg [3:0]  issue_negate_yb;

    always @(posedge gclk) begin
        if (rst) begin
            issue_valid <= 1'b0;
            issue_context <= 2'd0;
            issue_row <= 2'd0;
            issue_last <= 1'b0;
            issue_x <= 48'd0;
            issue_y <= 48'd0;
            issue_negate_xa <= 4'd0;
            issue_negate_yb <= 4'd0;
        end else begin
            issue_valid <= select_valid;
            issue_context <= select_context;
            issue_row <= select_row;
            issue_last <= select_last;
            issue_x <= read_x;
            issue_y <= read_y;
            issue_negate_xa <= select_direct_x;
            issue_negate_yb <= select_negate_yb;
        end
    end

    // rotate one row per cycle, x by the cosine and y by the sine
    wire [47:0] lane_result;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            bfm_rotation_lane u_lane (
                .clk       (gclk),
                .rst       (rst),
                .x         (issue_x[12*lane +: 12]),
                .a         (cosine),
                .y         (issue_y[12*lane +: 12]),
                .b         (sine),
                .negate_xa (issue_negate_xa[lane] ^ cosine_negate),
                .negate_yb (issue_negate_yb[lane] ^ sine_negate),
                .result    (lane_result[12*lane +: 12])
            );
        end
    endgenerate

    // follow the operations down the lanes
    reg       product_valid;
    reg [1:0] product_context;
    reg [1:0] product_row;
    reg       product_last;
    reg       round_valid;
    reg [1:0] round_context;
    reg [1:0] round_row;
    reg       round_last;

    always @(posedge gclk) begin
        if (rst) begin
            product_valid <= 1'b0;
            product_context <= 2'd0;
            product_row <= 2'd0;
            product_last <= 1'b0;
            round_valid <= 1'b0;
            round_context <= 2'd0;
            round_row <= 2'd0;
            round_last <= 1'b0;
        end else begin
            product_valid <= issue_valid;
            product_context <= issue_context;
            product_row <= issue_row;
            product_last <= issue_last;
            round_valid <= product_valid;
            round_context <= product_context;
            round_row <= product_row;
            round_last <= product_last;
        end
    end

    assign finish = round_valid & round_last;
    assign finish_context = round_context;

    // write the row back, column 1 in entries 0-3 and column 2 in entries 4-7
    integer target;
    integer write_row;

    always @(posedge gclk) begin
        if (rst) begin
            matrix <= 768'd0;
        end else begin
            for (target = 0; target < 4; target = target + 1) begin
                for (write_row = 0; write_row < 4; write_row = write_row + 1) begin
                    if (round_valid && round_context == target[1:0] && round_row == write_row[1:0]) begin
                        matrix[192*target + 24*write_row +: 24] <= lane_result[23:0];
                        matrix[192*target + 96 + 24*write_row +: 24] <= lane_result[47:24];
                    end
                end
            end
        end
    end

    // hold the oldest finished tone
    assign out_data = matrix[192*head +: 192];

endmodule
