// Slot manager

module bfm_slots #(
    parameter STATIONS = 11
) (
    input  wire                   clk,
    input  wire                   rst,
    input  wire                   scan_en,
    input  wire                   tick,
    input  wire [16*STATIONS-1:0] sta_lifetime,
    input  wire [24*STATIONS-1:0] sta_threshold,
    input  wire [STATIONS-1:0]    sta_invalidate,
    input  wire                   start_valid,
    output wire                   start_ready,
    input  wire [3:0]             start_station,
    input  wire                   end_valid,
    input  wire                   end_ok,
    output wire [3:0]             alloc_slot,
    output wire                   alloc_ok,
    input  wire                   alloc_take,
    output wire                   start_ok,
    input  wire [3:0]             cur_station,
    output wire [3:0]             cur_slot,
    output wire                   cur_valid,
    input  wire                   written_valid,
    input  wire [3:0]             written_slot,
    input  wire                   total_valid,
    input  wire [23:0]            total,
    input  wire                   total_prior_valid,
    input  wire [3:0]             lookup_station,
    output wire [3:0]             lookup_slot,
    output wire                   lookup_valid,
    output wire                   lookup_stale,
    output wire                   commit_valid,
    output wire [3:0]             commit_station,
    output wire [23:0]            commit_total,
    output wire                   abandon_valid,
    output wire                   done_valid,
    output wire [3:0]             done_station,
    output wire                   retrigger_valid,
    output wire [3:0]             retrigger_station,
    output wire                   upd_valid,
    output wire [3:0]             upd_station,
    output wire [4*STATIONS-1:0]  sta_slot,
    output wire [STATIONS-1:0]    sta_valid,
    output wire [STATIONS-1:0]    sta_stale
);

    localparam SLOTS = 12;
    localparam DEPTH = 8;
    localparam SPARE = 16 - STATIONS;

    // Station pointers hold 15 while the station has no matrix, so a free slot is
    // simply one that no pointer names and the open report does not fill.
    reg [4*STATIONS-1:0]  pointer;
    reg [STATIONS-1:0]    present;
    reg [16*STATIONS-1:0] age;

    // report being written
    reg       busy;
    reg [3:0] target;

    // reports in flight
    reg [3:0]         queue_head;
    reg [3:0]         queue_tail;
    reg [3:0]         queue_end;
    reg [4*DEPTH-1:0] queue_station;
    reg [DEPTH-1:0]   queue_doomed;
    reg               total_wait;

    // decision results
    reg       commit_q;
    reg       abandon_q;
    reg       retrigger_q;
    reg [3:0] decided_station;

    // pad station vectors to sixteen entries
    wire [63:0] pointer_all    = {{SPARE{4'hF}}, pointer};
    wire [15:0] present_all    = {{SPARE{1'b0}}, present};
    wire [15:0] stale_all      = {{SPARE{1'b1}}, sta_stale};
    wire [15:0] invalidate_all = {{SPARE{1'b0}}, sta_invalidate};

    // pointer reads
    assign cur_slot     = pointer_all[4*cur_station +: 4];
    assign cur_valid    = present_all[cur_station];
    assign lookup_slot  = pointer_all[4*lookup_station +: 4];
    assign lookup_valid = present_all[lookup_station];
    assign lookup_stale = stale_all[lookup_station];

    // mark slots in use
    reg [SLOTS-1:0] used;

    always @(*) begin : mark_used
        integer i;
        integer k;
        for (k = 0; k < SLOTS; k = k + 1) begin
            used[k] = busy && (target == k[3:0]);
            for (i = 0; i < STATIONS; i = i + 1) begin
                if (pointer[4*i +: 4] == k[3:0]) begin
                    used[k] = 1'b1;
                end
            end
        end
    end

    // find the lowest free slot
    reg [3:0] lowest_free;

    always @(*) begin : find_lowest
        integer k;
        lowest_free = 4'd0;
        for (k = SLOTS - 1; k >= 0; k = k - 1) begin
            if (!used[k]) begin
                lowest_free = k[3:0];
            end
        end
    end

    assign alloc_slot = lowest_free;
    assign alloc_ok   = ~&used;
    assign start_ok   = ~busy;

    // queue of reports in flight
    wire [2:0] head_index   = queue_head[2:0];
    wire [3:0] head_station = queue_station[4*head_index +: 4];
    wire       queue_full   = (queue_tail[2:0] == queue_head[2:0]) && (queue_tail[3] != queue_head[3]);
    wire       push         = start_valid & ~queue_full;
    wire       head_ended   = queue_end != queue_head;

    // decide the oldest report once its total and its end are in
    wire        decide           = (total_valid | total_wait) & head_ended;
    wire        head_invalidated = invalidate_all[head_station];
    wire        commit           = decide & ~queue_doomed[head_index] & ~head_invalidated;
    wire [23:0] head_threshold   = sta_threshold[24*head_station +: 24];

    // hold the target of the open report
    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
        end else if (alloc_take) begin
            busy <= 1'b1;
        end else if (decide) begin
            busy <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (alloc_take) begin
            target <= alloc_slot;
        end
    end

    assign start_ready = ~queue_full;

    always @(posedge clk) begin
        if (rst) begin
            queue_head <= 4'd0;
            queue_tail <= 4'd0;
            queue_end  <= 4'd0;
            total_wait <= 1'b0;
        end else begin
            if (push) begin
                queue_tail <= queue_tail + 4'd1;
            end
            if (end_valid) begin
                queue_end <= queue_end + 4'd1;
            end
            if (decide) begin
                queue_head <= queue_head + 4'd1;
            end
            if (decide) begin
                total_wait <= 1'b0;
            end else if (total_valid) begin
                total_wait <= 1'b1;
            end
        end
    end

    // doom reports that end badly or lose their station
    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
            wire [3:0] owner = queue_station[4*entry +: 4];

            always @(posedge clk) begin
                if (push && queue_tail[2:0] == entry) begin
                    queue_station[4*entry +: 4] <= start_station;
                    queue_doomed[entry]         <= invalidate_all[start_station];
                end else if (invalidate_all[owner]) begin
                    queue_doomed[entry] <= 1'b1;
                end else if (end_valid && !end_ok && queue_end[2:0] == entry) begin
                    queue_doomed[entry] <= 1'b1;
                end
            end
        end
    endgenerate

    // The change total stays in the monitor until the next report's first pair, and
    // that report cannot start before this decision, so it is read here directly.
    always @(posedge clk) begin
        if (rst) begin
            commit_q    <= 1'b0;
            abandon_q   <= 1'b0;
            retrigger_q <= 1'b0;
        end else begin
            commit_q    <= commit;
            abandon_q   <= decide & ~commit;
            retrigger_q <= commit & total_prior_valid & (total > head_threshold);
        end
    end

    always @(posedge clk) begin
        if (decide) begin
            decided_station <= head_station;
        end
    end

    // Ages change only on a tick or a commit, and a commit needs a decision, so
    // their clock runs only on ticks and on edges where a decision can fall.
    wire age_clock;

    bfm_clock_gate u_age_gate (
        .clk         (clk),
        .enable      (tick | total_valid | total_wait),
        .test_enable (scan_en),
        .gclk        (age_clock)
    );

    // move pointers, invalidation first
    genvar station;
    generate
        for (station = 0; station < STATIONS; station = station + 1) begin : g_station
            wire committing = commit && head_station == station;

            always @(posedge clk) begin
                if (rst) begin
                    pointer[4*station +: 4] <= 4'hF;
                    present[station]        <= 1'b0;
                end else if (sta_invalidate[station]) begin
                    pointer[4*station +: 4] <= 4'hF;
                    present[station]        <= 1'b0;
                end else if (committing) begin
                    pointer[4*station +: 4] <= target;
                    present[station]        <= 1'b1;
                end
            end

            // Ages are kept per station rather than per slot, because only a slot
            // that a station points at has an age anyone reads.
            always @(posedge age_clock) begin
                if (committing) begin
                    age[16*station +: 16] <= 16'd0;
                end else if (tick && age[16*station +: 16] != 16'hFFFF) begin
                    age[16*station +: 16] <= age[16*station +: 16] + 16'd1;
                end
            end

            assign sta_stale[station] = ~present[station] |
                (age[16*station +: 16] >= sta_lifetime[16*station +: 16]);
        end
    endgenerate

    // check that no write lands in a held slot
    reg written_held;

    always @(*) begin : find_held
        integer i;
        written_held = 1'b0;
        for (i = 0; i < STATIONS; i = i + 1) begin
            if (present[i] && pointer[4*i +: 4] == written_slot) begin
                written_held = 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst && written_valid) begin
            assert (!written_held);
        end
    end

    // outputs
    assign commit_valid      = commit_q;
    assign commit_station    = decided_station;
    assign commit_total      = total;
    assign abandon_valid     = abandon_q;
    assign done_valid        = commit_q | abandon_q;
    assign done_station      = decided_station;
    assign retrigger_valid   = retrigger_q;
    assign retrigger_station = decided_station;
    assign upd_valid         = commit_q;
    assign upd_station       = decided_station;
    assign sta_slot          = pointer;
    assign sta_valid         = present;

endmodule
