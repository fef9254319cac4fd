// Steering store

module bfm_store #(
    parameter ENGINES = 2
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire                   scan_en,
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
    input  wire [2:0]             pc_rd_bank,
    input  wire [3:0]             pc_rd_slot,
    input  wire [5:0]             pc_rd_tone,
    output wire [191:0]           pc_rd_data
);

    localparam INDEX = (ENGINES > 2) ? 2 : 1;
    localparam LIMIT = 2 * ENGINES;
    localparam LAST  = ENGINES - 1;

    function [2:0] bank_of;
        input [1:0] bank;
        begin
            bank_of = {bank == 2'd2, bank == 2'd1, bank == 2'd0};
        end
    endfunction

    // engine result buffers
    reg  [ENGINES-1:0]     buffer_valid;
    reg  [ENGINES-1:0]     buffer_claimed;
    wire [192*ENGINES-1:0] buffer_data;
    wire [10*ENGINES-1:0]  buffer_tag;

    // tone pipeline from the decision edge
    reg             stage1_valid;
    reg [INDEX-1:0] stage1_engine;
    reg [9:0]       stage1_tag;
    reg [3:0]       stage1_old_slot;
    reg             stage1_old_valid;
    reg             stage2_valid;
    reg [INDEX-1:0] stage2_engine;
    reg [9:0]       stage2_tag;
    reg [3:0]       stage2_old_slot;
    reg             stage2_old_valid;
    reg             stage3_valid;
    reg [INDEX-1:0] stage3_engine;
    reg [9:0]       stage3_tag;
    reg             stage3_old_valid;
    reg             stage4_valid;
    reg [9:0]       stage4_tag;
    reg             stage4_old_valid;
    reg             compare_valid;
    reg [9:0]       compare_tag;
    reg             compare_old_valid;

    // store cycle bookkeeping
    reg [INDEX-1:0] turn;
    reg             started;
    reg             block;
    reg [12:0]      history;
    reg [2:0]       window_count;
    reg [3:0]       target;

    // macro controls for the update path
    reg [2:0]   bank_enable;
    reg         write_enable;
    reg [7:0]   update_row;
    reg [191:0] write_data;
    reg [2:0]   read_select;
    reg [191:0] read_data;

    // next tone in dispatch order
    wire [9:0] head_tag   = buffer_tag[10*turn +: 10];
    wire       head_ready = buffer_valid[turn] & ~buffer_claimed[turn];
    wire       head_first = head_tag[5:0] == 6'd0;

    assign cur_station = head_tag[9:6];

    // Uses are counted over the fourteen edges up to the one before the new read,
    // so both windows that end on the new read and on its write stay within limit.
    wire [2:0] recent_count = window_count - {2'b00, history[12]};
    wire       rate_ok      = ~started & (window_count < LIMIT[2:0]) & (recent_count < LIMIT[2:0] - 3'd1);
    wire       start        = head_ready & rate_ok & (~head_first | (start_ok & alloc_ok));
    wire       block_next   = start | started;

    assign alloc_take = start & head_first;

    // take results into empty buffers
    assign result_ready = ~buffer_valid;

    genvar engine;
    generate
        for (engine = 0; engine < ENGINES; engine = engine + 1) begin : g_buffer
            wire take   = result_valid[engine] & ~buffer_valid[engine];
            wire vacate = stage3_valid && stage3_engine == engine;
            wire claim  = start && turn == engine;

            always @(posedge clk) begin
                if (rst) begin
                    buffer_valid[engine]   <= 1'b0;
                    buffer_claimed[engine] <= 1'b0;
                end else if (take) begin
                    buffer_valid[engine] <= 1'b1;
                end else if (vacate) begin
                    buffer_valid[engine]   <= 1'b0;
                    buffer_claimed[engine] <= 1'b0;
                end else if (claim) begin
                    buffer_claimed[engine] <= 1'b1;
                end
            end

            // The result buffer loads once per stored tone, so its clock runs only then
            wire        buffer_clock;
            reg [191:0] data;
            reg [9:0]   tag;

            bfm_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (take),
                .test_enable (scan_en),
                .gclk        (buffer_clock)
            );

            always @(posedge buffer_clock) begin
                data <= result_data[192*engine +: 192];
                tag  <= result_tag[10*engine +: 10];
            end

            assign buffer_data[192*engine +: 192] = data;
            assign buffer_tag[10*engine +: 10]    = tag;
        end
    endgenerate

    // book the read three edges ahead and the write four
    always @(posedge clk) begin
        if (rst) begin
            turn         <= {INDEX{1'b0}};
            started      <= 1'b0;
            block        <= 1'b0;
            history      <= 13'd0;
            window_count <= 3'd0;
        end else begin
            if (start) begin
                turn <= (turn == LAST[INDEX-1:0]) ? {INDEX{1'b0}} : turn + 1'b1;
            end
            started      <= start;
            block        <= block_next;
            history      <= {history[11:0], block};
            window_count <= window_count + {2'b00, block_next} - {2'b00, history[12]};
        end
    end

    always @(posedge clk) begin
        if (alloc_take) begin
            target <= alloc_slot;
        end
    end

    // carry the tone to its read and write
    always @(posedge clk) begin
        if (rst) begin
            stage1_valid  <= 1'b0;
            stage2_valid  <= 1'b0;
            stage3_valid  <= 1'b0;
            stage4_valid  <= 1'b0;
            compare_valid <= 1'b0;
        end else begin
            stage1_valid  <= start;
            stage2_valid  <= stage1_valid;
            stage3_valid  <= stage2_valid;
            stage4_valid  <= stage3_valid;
            compare_valid <= stage4_valid;
        end
    end

    always @(posedge clk) begin
        stage1_engine     <= turn;
        stage1_tag        <= head_tag;
        stage1_old_slot   <= cur_slot;
        stage1_old_valid  <= cur_valid;
        stage2_engine     <= stage1_engine;
        stage2_tag        <= stage1_tag;
        stage2_old_slot   <= stage1_old_slot;
        stage2_old_valid  <= stage1_old_valid;
        stage3_engine     <= stage2_engine;
        stage3_tag        <= stage2_tag;
        stage3_old_valid  <= stage2_old_valid;
        stage4_tag        <= stage3_tag;
        stage4_old_valid  <= stage3_old_valid;
        compare_tag       <= stage4_tag;
        compare_old_valid <= stage4_old_valid;
    end

    // set up the old read, then the new write
    always @(posedge clk) begin
        if (rst) begin
            bank_enable  <= 3'd0;
            write_enable <= 1'b0;
        end else if (stage3_valid) begin
            bank_enable  <= bank_of(target[3:2]);
            write_enable <= 1'b1;
        end else if (stage2_valid && stage2_old_valid) begin
            bank_enable  <= bank_of(stage2_old_slot[3:2]);
            write_enable <= 1'b0;
        end else begin
            bank_enable  <= 3'd0;
            write_enable <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (stage3_valid) begin
            update_row <= {target[1:0], stage3_tag[5:0]};
        end else begin
            update_row <= {stage2_old_slot[1:0], stage2_tag[5:0]};
        end
    end

    // The write word stays until the compare cycle after the write, so it loads
    // only for a write, on a clock that runs only then.
    wire write_clock;

    bfm_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (stage3_valid),
        .test_enable (scan_en),
        .gclk        (write_clock)
    );

    always @(posedge write_clock) begin
        write_data <= buffer_data[192*stage3_engine +: 192];
    end

    // share the macros with the precoder
    wire [2:0] precoder_bank = pc_rd_bank;
    wire [7:0] precoder_row  = {pc_rd_slot[1:0], pc_rd_tone};
    wire [2:0] macro_enable  = bank_enable | precoder_bank;

    wire [575:0] bank_data;

    genvar bank;
    genvar slice;
    generate
        for (bank = 0; bank < 3; bank = bank + 1) begin : g_bank
            wire [7:0] row = bank_enable[bank] ? update_row : precoder_row;
            wire       bank_clock;

            // Run a bank's clock only on the edges where its macros are enabled. The
            // enable is the chip enable itself, so every path that reaches the macros,
            // update or precoder, opens the gate.
            bfm_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (macro_enable[bank] | rst),
                .test_enable (scan_en),
                .gclk        (bank_clock)
            );

            for (slice = 0; slice < 3; slice = slice + 1) begin : g_slice
                bfm_sram_256x64 u_macro (
                    .clk   (bank_clock),
                    .ce    (macro_enable[bank]),
                    .we    (write_enable),
                    .addr  (row),
                    .wdata (write_data[64*slice +: 64]),
                    .rdata (bank_data[192*bank + 64*slice +: 64])
                );
            end
        end
    endgenerate

    // select the bank read at the previous edge, zero when none was
    always @(posedge clk) begin
        if (rst) begin
            read_select <= 3'd0;
        end else begin
            read_select <= macro_enable & ~{3{write_enable}};
        end
    end

    always @(posedge clk) begin
        read_data <= ({192{read_select[0]}} & bank_data[191:0]) |
                     ({192{read_select[1]}} & bank_data[383:192]) |
                     ({192{read_select[2]}} & bank_data[575:384]);
    end

    // check the reservation
    always @(posedge clk) begin
        if (!rst) begin
            assert (!(pc_rd_valid && (bank_enable != 3'd0)));
            assert (pc_rd_bank == ({3{pc_rd_valid}} & bank_of(pc_rd_slot[3:2])));
        end
    end

    // outputs
    assign pc_block      = block;
    assign pc_rd_data    = read_data;
    assign written_valid = write_enable;
    assign written_slot  = target;
    assign cmp_valid     = compare_valid;
    assign cmp_new       = write_data;
    assign cmp_old       = read_data;
    assign cmp_old_valid = compare_old_valid;
    assign cmp_tag       = compare_tag;

endmodule
