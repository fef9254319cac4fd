// Late invalidation testbench

`timescale 1ns/1ps

// round start edge counter
package bfm_round_edge_pkg;
    bit bound = 1'b0;
    int hits = 0;
endpackage

module bfm_invalidate_tb;

    localparam int MAX_PRINTED = 40;
    localparam real SKEW = 0.05;
    localparam int REPORT_BEATS = 32;

    localparam logic [7:0] R_CAPABILITY = 8'h00;
    localparam logic [7:0] R_CONTROL    = 8'h01;
    localparam logic [7:0] R_TICK       = 8'h02;
    localparam logic [7:0] R_TIMEOUT    = 8'h03;
    localparam logic [7:0] R_STATUS     = 8'h04;
    localparam logic [7:0] R_REPORTS    = 8'h08;
    localparam logic [7:0] R_DROPPED    = 8'h09;
    localparam logic [7:0] R_ABANDONED  = 8'h0A;
    localparam logic [7:0] R_TIMEOUTS   = 8'h0B;
    localparam logic [7:0] R_ROUNDS     = 8'h0C;

    localparam logic [31:0] ENABLE      = 32'h0000_1000;
    localparam logic [31:0] MU          = 32'h0000_2000;
    localparam logic [31:0] TWO_COLUMNS = 32'h0000_4000;

    // clocks
    string case_name = "wait_start";
    real   period_ns = 0.941;
    logic  clk_core = 1'b0;
    logic  clk_reg = 1'b0;
    logic  rst_core_n = 1'b0;
    logic  rst_reg_n = 1'b0;

    initial begin
        int period_ps;
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
        period_ps = $rtoi(period_ns * 1000.0 + 0.5);
        forever begin
            #(real'(period_ps - period_ps / 2) / 1000.0) clk_core = 1'b1;
            #(real'(period_ps / 2) / 1000.0) clk_core = 1'b0;
        end
    end

    initial begin
        #1.337;
        forever begin
            clk_reg = 1'b1;
            #2.0;
            clk_reg = 1'b0;
            #2.0;
        end
    end

    // design under test
    logic [63:0]  mac_rx_tdata = '0;
    logic [7:0]   mac_rx_tkeep = '0;
    logic         mac_rx_tlast = 1'b0;
    logic         mac_rx_tuser = 1'b0;
    logic         mac_rx_tvalid = 1'b0;
    wire          mac_rx_tready;
    wire  [63:0]  mac_desc_data;
    wire          mac_desc_first;
    wire          mac_desc_last;
    wire          mac_desc_valid;
    logic         pc_req_valid = 1'b0;
    wire          pc_req_ready;
    logic [3:0]   pc_req_station = '0;
    logic [5:0]   pc_req_tone = '0;
    wire          pc_rsp_valid;
    wire  [191:0] pc_rsp_data;
    wire          pc_rsp_stale;
    wire  [3:0]   pc_rsp_slot;
    wire          pc_upd_valid;
    wire  [3:0]   pc_upd_station;
    logic         reg_req = 1'b0;
    logic         reg_write = 1'b0;
    logic [7:0]   reg_addr = '0;
    logic [31:0]  reg_wdata = '0;
    wire          reg_ack;
    wire  [31:0]  reg_rdata;
    wire  [7:0]   scan_out;

    bfm dut (
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),
        .clk_reg        (clk_reg),
        .rst_reg_n      (rst_reg_n),
        .mac_rx_tdata   (mac_rx_tdata),
        .mac_rx_tkeep   (mac_rx_tkeep),
        .mac_rx_tlast   (mac_rx_tlast),
        .mac_rx_tuser   (mac_rx_tuser),
        .mac_rx_tvalid  (mac_rx_tvalid),
        .mac_rx_tready  (mac_rx_tready),
        .mac_desc_data  (mac_desc_data),
        .mac_desc_first (mac_desc_first),
        .mac_desc_last  (mac_desc_last),
        .mac_desc_valid (mac_desc_valid),
        .mac_desc_ready (1'b1),
        .pc_req_valid   (pc_req_valid),
        .pc_req_ready   (pc_req_ready),
        .pc_req_station (pc_req_station),
        .pc_req_tone    (pc_req_tone),
        .pc_rsp_valid   (pc_rsp_valid),
        .pc_rsp_data    (pc_rsp_data),
        .pc_rsp_stale   (pc_rsp_stale),
        .pc_rsp_slot    (pc_rsp_slot),
        .pc_upd_valid   (pc_upd_valid),
        .pc_upd_station (pc_upd_station),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    // errors
    int errors = 0;
    int cyc = 0;

    function automatic void fail(string msg);
        errors++;
        if (errors <= MAX_PRINTED) $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cyc, msg);
        if (errors == MAX_PRINTED) $display("further errors are counted but not printed");
    endfunction

    always @(posedge clk_core) cyc <= cyc + 1;

    // last core clock edge
    realtime core_rise = 0.0;

    always @(posedge clk_core) core_rise = $realtime;

    // register port
    realtime launched = 0.0;

    task automatic reg_access(bit write, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
        int waited;
        @(posedge clk_reg);
        while (reg_ack !== 1'b0) @(posedge clk_reg);
        launched = $realtime;
        #SKEW;
        reg_req = 1'b1;
        reg_write = write;
        reg_addr = addr;
        reg_wdata = wdata;
        waited = 0;
        do begin
            @(posedge clk_reg);
            waited++;
        end while (reg_ack !== 1'b1 && waited < 200);
        if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for address %02h", addr));
        rdata = reg_rdata;
        #SKEW;
        reg_req = 1'b0;
    endtask

    task automatic write_reg(logic [7:0] addr, logic [31:0] data);
        logic [31:0] unused;
        reg_access(1'b1, addr, data, unused);
    endtask

    task automatic read_reg(logic [7:0] addr, output logic [31:0] data);
        reg_access(1'b0, addr, '0, data);
    endtask

    function automatic logic [7:0] cfg_addr(int station);
        return 8'(8'h10 + 4 * station);
    endfunction

    function automatic logic [7:0] status_addr(int station);
        return 8'(8'h13 + 4 * station);
    endfunction

    // counters
    typedef struct {
        int reports;
        int dropped;
        int abandoned;
    } counts_t;

    task automatic read_counts(output counts_t counts);
        logic [31:0] value;
        read_reg(R_REPORTS, value);
        counts.reports = int'(value[15:0]);
        read_reg(R_DROPPED, value);
        counts.dropped = int'(value[15:0]);
        read_reg(R_ABANDONED, value);
        counts.abandoned = int'(value[15:0]);
    endtask

    function automatic int outcomes(counts_t counts);
        return counts.reports + counts.dropped + counts.abandoned;
    endfunction

    // Poll the counters until the reports sent since the base are all decided, or
    // until the cycle limit passes.
    task automatic await_outcomes(counts_t base, int expected, int limit, output counts_t now);
        int deadline;
        deadline = cyc + limit;
        read_counts(now);
        while (outcomes(now) - outcomes(base) < expected && cyc < deadline) begin
            repeat (100) @(posedge clk_core);
            read_counts(now);
        end
        if (outcomes(now) - outcomes(base) < expected)
            fail($sformatf("%0d of %0d reports decided within %0d cycles", outcomes(now) - outcomes(base),
                           expected, limit));
    endtask

    // receive stream
    typedef struct packed {
        logic        user;
        logic        last;
        logic [7:0]  keep;
        logic [63:0] data;
    } beat_t;

    beat_t stream [$];
    int    sent = 0;

    // Append a valid SU one-column report: 246 body bytes in 31 beats behind the header.
    function automatic void add_report(int aid, int seed);
        logic [7:0]  body [0:245];
        logic [39:0] control;
        logic [31:0] state;
        logic [63:0] data;
        control = 40'd0;
        control[5:3] = 3'd3;
        control[7:6] = 2'd2;
        control[8] = 1'b1;
        control[9] = 1'b1;
        control[15] = 1'b1;
        control[29:23] = 7'd36;
        control[35:30] = 6'(seed);
        for (int b = 0; b < 5; b++) body[b] = control[8 * b +: 8];

        // fill the SNR and angle bytes from a seeded xorshift
        state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
        for (int b = 5; b < 246; b++) begin
            state = state ^ (state << 13);
            state = state ^ (state >> 17);
            state = state ^ (state << 5);
            body[b] = state[7:0];
        end

        stream.push_back({1'b1, 1'b0, 8'hFF, {36'd0, 12'd246, 5'd0, 11'(aid)}});
        for (int w = 0; w < 31; w++) begin
            data = '0;
            for (int j = 0; j < 8; j++) if (8 * w + j < 246) data[8 * j +: 8] = body[8 * w + j];
            stream.push_back({1'b0, w == 30, w == 30 ? 8'h3F : 8'hFF, data});
        end
    endfunction

    // Send beats first to first + count - 1 back to back, then drop tvalid.
    task automatic send_beats(int first, int count);
        int waited;
        @(posedge clk_core);
        for (int i = first; i < first + count; i++) begin
            #SKEW;
            mac_rx_tvalid = 1'b1;
            {mac_rx_tuser, mac_rx_tlast, mac_rx_tkeep, mac_rx_tdata} = stream[i];
            waited = 0;
            do begin
                @(negedge clk_core);
                waited++;
            end while (mac_rx_tready !== 1'b1 && waited < 20000);
            @(posedge clk_core);
            if (waited >= 20000) begin
                fail($sformatf("beat %0d not taken in 20000 cycles", i));
                break;
            end
            sent = i + 1;
        end
        #SKEW;
        mac_rx_tvalid = 1'b0;
        mac_rx_tuser = 1'b0;
        mac_rx_tlast = 1'b0;
    endtask

    // commits, sampled at mid-cycle
    int  updates [$];
    bit  upd_before = 1'b0;
    bit  live = 1'b0;

    always @(negedge clk_core) begin
        if (live && pc_upd_valid === 1'b1) begin
            if (upd_before) fail("pc_upd_valid high for more than one cycle");
            else updates.push_back(int'(pc_upd_station));
        end
        upd_before = pc_upd_valid === 1'b1;
    end

    function automatic int commits_of(int station);
        int count = 0;
        foreach (updates[k]) if (updates[k] == station) count++;
        return count;
    endfunction

    // Watch for the unpacker holding a report's start: mac_rx_tready low once the
    // watched header is in, until it rises again.
    int watch_beat = -1;
    int wait_begin = -1;
    int wait_end = -1;

    always @(negedge clk_core) begin
        if (watch_beat >= 0 && sent > watch_beat) begin
            if (wait_begin < 0 && mac_rx_tready === 1'b0) wait_begin = cyc;
            else if (wait_begin >= 0 && wait_end < 0 && mac_rx_tready === 1'b1) wait_end = cyc;
        end
    end

    // Read one tone through the precoder port, and check the response four edges
    // after the request is taken.
    task automatic probe(int station, int tone, logic [3:0] slot, logic stale, bit any_data);
        @(posedge clk_core);
        #SKEW;
        pc_req_valid = 1'b1;
        pc_req_station = 4'(station);
        pc_req_tone = 6'(tone);
        do @(negedge clk_core); while (pc_req_ready !== 1'b1);
        @(posedge clk_core);
        #SKEW pc_req_valid = 1'b0;
        repeat (3) @(posedge clk_core);
        @(negedge clk_core);
        if (pc_rsp_valid !== 1'b0) fail($sformatf("station %0d tone %0d: response three edges after the request", station, tone));
        @(negedge clk_core);
        if (pc_rsp_valid !== 1'b1)
            fail($sformatf("station %0d tone %0d: no response four edges after the request", station, tone));
        else if (pc_rsp_slot !== slot || pc_rsp_stale !== stale || (!any_data && pc_rsp_data !== '0))
            fail($sformatf("station %0d tone %0d: slot %0d stale %0d data %048h, expected slot %0d stale %0d%s",
                           station, tone, pc_rsp_slot, pc_rsp_stale, pc_rsp_data, slot, stale,
                           any_data ? "" : " data 0"));
    endtask

    // Check that a station holds no matrix, through STA_STATUS and the precoder port.
    task automatic check_empty(int station, string when);
        logic [31:0] value;
        read_reg(status_addr(station), value);
        if (value[30:24] !== 7'b010_1111)
            fail($sformatf("STA_STATUS of station %0d %s read %08h, expected slot 15, stale 1, no matrix",
                           station, when, value));
        probe(station, 0, 4'd15, 1'b1, 1'b0);
        probe(station, 63, 4'd15, 1'b1, 1'b0);
    endtask

    // Check that a station holds a fresh matrix, and return its slot.
    task automatic check_present(int station, string when, output logic [3:0] slot);
        logic [31:0] value;
        read_reg(status_addr(station), value);
        slot = value[27:24];
        if (value[29:28] !== 2'b01 || value[27:24] > 4'd11)
            fail($sformatf("STA_STATUS of station %0d %s read %08h, expected a fresh matrix", station, when, value));
        else
            probe(station, 5, slot, 1'b0, 1'b1);
    endtask

    // write a station entry with a long lifetime, so that a matrix stays fresh
    task automatic configure(int station, logic [31:0] cfg);
        write_reg(8'(8'h11 + 4 * station), 32'hFFFF_0000);
        write_reg(cfg_addr(station), cfg);
    endtask

    function automatic string describe(logic [31:0] cfg);
        return $sformatf("AID %0d, ENABLE %0d", cfg[10:0], cfg[12]);
    endfunction

    // Four reports of entry 5 fill the extractor, so the fifth (entry 0) waits for
    // its start. STA_CFG[0] is written while it waits, at the given cycle of the wait.
    task automatic wait_start_round(int round, logic [31:0] cfg, int delay, output int wait_cycles);
        counts_t base;
        counts_t now;
        logic [31:0] restore;
        logic [3:0] slot;
        int hold_begin;
        int acked;
        restore = 32'd529 | ENABLE | MU | TWO_COLUMNS;

        $display("%s: round %0d, STA_CFG[0] to %s, %0d cycles into the wait", case_name, round, describe(cfg), delay);
        read_counts(base);
        updates.delete();

        // build four reports of AID 7 and one of AID 529
        stream.delete();
        for (int k = 0; k < 4; k++) add_report(7, 16 * round + k);
        add_report(529, 16 * round + 4);
        watch_beat = 4 * REPORT_BEATS;
        wait_begin = -1;
        wait_end = -1;
        sent = 0;

        fork
            send_beats(0, 5 * REPORT_BEATS);
            begin
                while (wait_begin < 0) @(posedge clk_core);
                hold_begin = wait_begin;
                while (cyc < hold_begin + delay) @(posedge clk_core);
                write_reg(cfg_addr(0), cfg);
                acked = cyc;
                if (wait_end >= 0)
                    fail($sformatf("STA_CFG[0] acknowledged at cycle %0d, after the start was taken at cycle %0d",
                                   acked, wait_end));
                else
                    $display("%s: write acknowledged at cycle %0d, %0d cycles into the wait, mac_rx_tready still low",
                             case_name, acked, acked - hold_begin);
            end
        join
        $display("%s: stream sent at cycle %0d", case_name, cyc);

        await_outcomes(base, 5, 20000, now);
        repeat (50) @(posedge clk_core);
        read_counts(now);
        wait_cycles = wait_end - wait_begin;
        $display("%s: start held for %0d cycles (cycles %0d to %0d)", case_name, wait_cycles, wait_begin, wait_end);
        $display("%s: REPORTS +%0d, ABANDONED +%0d, DROPPED +%0d, commits of station 5: %0d, of station 0: %0d",
                 case_name, now.reports - base.reports, now.abandoned - base.abandoned,
                 now.dropped - base.dropped, commits_of(5), commits_of(0));

        // the four reports of entry 5 commit, the report of entry 0 is abandoned
        if (now.reports - base.reports != 4)
            fail($sformatf("REPORTS +%0d, expected +4 for the reports of AID 7", now.reports - base.reports));
        if (now.abandoned - base.abandoned != 1)
            fail($sformatf("ABANDONED +%0d, expected +1 for the report of AID 529", now.abandoned - base.abandoned));
        if (now.dropped != base.dropped)
            fail($sformatf("DROPPED +%0d, expected +0", now.dropped - base.dropped));
        if (commits_of(5) != 4) fail($sformatf("%0d commits of station 5, expected 4", commits_of(5)));
        if (commits_of(0) != 0) fail($sformatf("%0d commits of station 0, expected none", commits_of(0)));
        if (updates.size() != commits_of(5) + commits_of(0))
            fail($sformatf("%0d commits of other stations", updates.size() - commits_of(5) - commits_of(0)));
        check_empty(0, "after the round");
        check_present(5, "after the round", slot);

        // restore entry 0
        write_reg(cfg_addr(0), restore);
        watch_beat = -1;
    endtask

    task automatic run_wait_start();
        logic [31:0] moved;
        logic [31:0] disabled;
        int measured;
        int unused;
        int late;
        moved = 32'd964 | ENABLE | MU | TWO_COLUMNS;
        disabled = 32'd529 | MU | TWO_COLUMNS;

        configure(0, 32'd529 | ENABLE | MU | TWO_COLUMNS);
        configure(5, 32'd7 | ENABLE | MU | TWO_COLUMNS);
        $display("%s: entry 0 AID 529, entry 5 AID 7", case_name);

        // An early write measures the wait, and the late writes are placed 100 cycles
        // before its end. A register write takes about 40 core cycles to be acknowledged.
        wait_start_round(1, moved, 10, measured);
        late = measured > 200 ? measured - 100 : measured / 2;
        wait_start_round(2, disabled, late, unused);
        wait_start_round(3, moved, late, unused);
        wait_start_round(4, disabled, 10, unused);
    endtask

    // Entry 0 first commits a matrix. The next report of AID 300 has its header taken,
    // and STA_CFG[0] is written in the pause before its body.
    task automatic header_pause_round(int round, logic [31:0] cfg, int pause, int delay);
        counts_t base;
        counts_t now;
        logic [31:0] restore;
        logic [3:0] slot;
        int header_cycle;
        int moved_aid;
        restore = 32'd300 | ENABLE;
        moved_aid = int'(cfg[10:0]);

        $display("%s: round %0d, STA_CFG[0] to %s in a pause of %0d cycles, %0d cycles after the header",
                 case_name, round, describe(cfg), pause, delay);

        // give entry 0 a matrix
        updates.delete();
        stream.delete();
        add_report(300, 16 * round);
        add_report(300, 16 * round + 1);
        read_counts(base);
        send_beats(0, REPORT_BEATS);
        await_outcomes(base, 1, 10000, now);
        if (commits_of(0) != 1) fail($sformatf("first report of AID 300: %0d commits of station 0, expected 1", commits_of(0)));
        check_present(0, "before the pause", slot);

        // header, pause with the write, then the body
        updates.delete();
        read_counts(base);
        send_beats(REPORT_BEATS, 1);
        header_cycle = cyc;
        while (cyc < header_cycle + delay) @(posedge clk_core);
        write_reg(cfg_addr(0), cfg);
        $display("%s: write acknowledged %0d cycles after the header", case_name, cyc - header_cycle);
        check_empty(0, "after the write");
        if (cyc >= header_cycle + pause)
            fail($sformatf("write and checks took %0d cycles, longer than the pause", cyc - header_cycle));
        while (cyc < header_cycle + pause) @(posedge clk_core);
        send_beats(REPORT_BEATS + 1, REPORT_BEATS - 1);

        // the report must not commit
        await_outcomes(base, 1, 10000, now);
        repeat (600) @(posedge clk_core);
        read_counts(now);
        $display("%s: REPORTS +%0d, DROPPED +%0d, ABANDONED +%0d, commits of station 0: %0d", case_name,
                 now.reports - base.reports, now.dropped - base.dropped,
                 now.abandoned - base.abandoned, commits_of(0));
        if (now.reports != base.reports)
            fail($sformatf("report of AID 300 committed, REPORTS +%0d", now.reports - base.reports));
        if (outcomes(now) - outcomes(base) != 1)
            fail($sformatf("report of AID 300 counted %0d times", outcomes(now) - outcomes(base)));
        else if (now.dropped != base.dropped)
            $display("%s: report of AID 300 dropped", case_name);
        else if (now.abandoned != base.abandoned)
            $display("%s: report of AID 300 abandoned", case_name);
        if (updates.size() != 0) fail($sformatf("%0d commits after the write, first of station %0d", updates.size(), updates[0]));
        check_empty(0, "after the report");

        // reports of entry 2 and of the new AID commit to their own stations
        updates.delete();
        stream.delete();
        add_report(40, 16 * round + 2);
        if (cfg[12]) add_report(moved_aid, 16 * round + 3);
        else add_report(300, 16 * round + 3);
        read_counts(base);
        send_beats(0, 2 * REPORT_BEATS);
        await_outcomes(base, 2, 10000, now);
        repeat (50) @(posedge clk_core);
        read_counts(now);
        if (cfg[12]) begin
            $display("%s: reports of AID 40 and AID %0d, REPORTS +%0d, commits %p", case_name, moved_aid,
                     now.reports - base.reports, updates);
            if (now.reports - base.reports != 2 || updates.size() != 2 || updates[0] != 2 || updates[1] != 0)
                fail($sformatf("reports of AID 40 and AID %0d: REPORTS +%0d, commits %p, expected stations 2 and 0",
                               moved_aid, now.reports - base.reports, updates));
            check_present(0, "after a report of its new AID", slot);
        end else begin
            $display("%s: reports of AID 40 and AID 300, REPORTS +%0d, DROPPED +%0d, commits %p", case_name,
                     now.reports - base.reports, now.dropped - base.dropped, updates);
            if (now.reports - base.reports != 1 || now.dropped - base.dropped != 1 ||
                updates.size() != 1 || updates[0] != 2)
                fail($sformatf("reports of AID 40 and disabled AID 300: REPORTS +%0d, DROPPED +%0d, commits %p, expected station 2 and one drop",
                               now.reports - base.reports, now.dropped - base.dropped, updates));
            check_empty(0, "with ENABLE clear");
        end
        check_present(2, "after its report", slot);

        // restore entry 0
        write_reg(cfg_addr(0), restore);
    endtask

    task automatic run_header_pause();
        configure(0, 32'd300 | ENABLE);
        configure(2, 32'd40 | ENABLE);
        $display("%s: entry 0 AID 300, entry 2 AID 40", case_name);

        header_pause_round(1, 32'd1300 | ENABLE, 150, 5);
        header_pause_round(2, 32'd300, 250, 150);
        header_pause_round(3, 32'd1300 | ENABLE, 250, 150);
        header_pause_round(4, 32'd300, 150, 5);
    endtask

    // NDPA descriptors, sampled at mid-cycle
    int ndpa_sent = 0;

    always @(negedge clk_core) begin
        if (live && mac_desc_valid === 1'b1 && mac_desc_first === 1'b1 && mac_desc_data[1:0] === 2'd1)
            ndpa_sent++;
    end

    localparam int REG_PERIOD_PS = 4000;
    localparam int LATE_LAUNCH = 20;
    localparam int RESPONSE_TICKS = 4;

    int edge_trials = 0;

    // Enable entry 0, which starts round A at once and reloads its countdown, then clear
    // ENABLE again as the countdown runs out and round B starts.
    task automatic round_start_trial(int trial, int interval, int quarter);
        logic [31:0] value;
        logic [31:0] station_status;
        logic [31:0] status;
        int period_ps;
        int phase_ps;
        int waited;
        int planned;
        int timeouts_before;
        int rounds_before;
        int sent_before;
        int hits_before;
        int timeouts_added;
        int rounds_added;
        int rounds_sent;
        string round_b;
        string hit;
        realtime enable_launch;
        period_ps = $rtoi(period_ns * 1000.0 + 0.5);

        write_reg(8'h11, {16'hFFFF, 16'(interval)});
        read_reg(R_TIMEOUTS, value);
        timeouts_before = int'(value[15:0]);
        read_reg(R_ROUNDS, value);
        rounds_before = int'(value[15:0]);
        sent_before = ndpa_sent;
        hits_before = bfm_round_edge_pkg::hits;

        // Choose the register edge so that the enabling write's request falls in the given
        // quarter of a core period. The access starts at the next edge and its request rises
        // two register cycles later.
        waited = 0;
        do begin
            @(posedge clk_reg);
            phase_ps = ($rtoi(($realtime - core_rise) * 1000.0 + 0.5) + 3 * REG_PERIOD_PS) % period_ps;
            waited++;
        end while ((phase_ps < quarter * period_ps / 4 + 10 || phase_ps >= (quarter + 1) * period_ps / 4 - 10)
                   && waited < 64);
        if (waited >= 64) fail($sformatf("no register edge in quarter %0d of the core period", quarter));
        write_reg(cfg_addr(0), 32'd5 | ENABLE);
        enable_launch = launched;

        // The synchronizer takes the request at the first core edge after it rises, and the
        // write is performed two edges later. Round B starts interval + 2 edges after the
        // enabling write, because a tick comes at every edge.
        planned = (phase_ps + LATE_LAUNCH * REG_PERIOD_PS) / period_ps - interval - 2;

        // clear ENABLE LATE_LAUNCH register cycles after the enabling write
        while ($realtime < enable_launch + (LATE_LAUNCH - 1) * REG_PERIOD_PS / 1000.0 - 0.5) @(posedge clk_reg);
        write_reg(cfg_addr(0), 32'd5);
        if (launched - enable_launch > LATE_LAUNCH * REG_PERIOD_PS / 1000.0 + 0.5)
            fail($sformatf("late write launched %0.3f ns after the enabling write, planned %0d register cycles",
                           launched - enable_launch, LATE_LAUNCH));

        // let round B end, then read the counters
        repeat (40) @(posedge clk_core);
        read_reg(R_TIMEOUTS, value);
        timeouts_added = int'(value[15:0]) - timeouts_before;
        read_reg(R_ROUNDS, value);
        rounds_added = int'(value[15:0]) - rounds_before;
        read_reg(status_addr(0), station_status);
        read_reg(R_STATUS, status);
        rounds_sent = ndpa_sent - sent_before;
        round_b = rounds_sent == 2 ? "round B sent" : "no round B";
        hit = "";
        if (bfm_round_edge_pkg::hits != hits_before) begin
            hit = ", on the start edge";
            edge_trials++;
        end
        $display("%s: trial %2d, interval %0d, request %3d ps into the core cycle, planned edge %2d, %s, ROUNDS +%0d, TIMEOUTS +%0d%s",
                 case_name, trial, interval, phase_ps, planned, round_b, rounds_added, timeouts_added, hit);

        // round A times out, and station 0 counts no timeout in round B
        if (rounds_sent < 1 || rounds_sent > 2)
            fail($sformatf("trial %0d: %0d NDPA descriptors, expected round A and at most round B", trial, rounds_sent));
        if (rounds_added != rounds_sent)
            fail($sformatf("trial %0d: ROUNDS +%0d, but %0d NDPA descriptors sent", trial, rounds_added, rounds_sent));
        if (timeouts_added != 1)
            fail($sformatf("trial %0d: TIMEOUTS +%0d, expected +1 for round A%s", trial, timeouts_added,
                           rounds_sent == 2 ? ", station 0 timed out in the round where its ENABLE was cleared" : ""));
        if (station_status[30] !== 1'b0)
            fail($sformatf("trial %0d: STA_STATUS of station 0 read %08h, still awaiting", trial, station_status));
        if (status[0] !== 1'b0) fail($sformatf("trial %0d: STATUS read %08h, still in a round", trial, status));
    endtask

    task automatic run_round_start();
        int period_ps;
        int centre;
        int trial;
        period_ps = $rtoi(period_ns * 1000.0 + 0.5);

        // a tick at every core edge and short rounds
        write_reg(R_TICK, 32'd0);
        write_reg(R_TIMEOUT, RESPONSE_TICKS);
        write_reg(R_CONTROL, 32'd1);

        // Sweep from three edges early to three edges late, a quarter core period at a time.
        // The centre interval puts the late write on the start edge of round B.
        centre = LATE_LAUNCH * REG_PERIOD_PS / period_ps - 2;
        $display("%s: entry 0 AID 5, TICK 0, TIMEOUT %0d, intervals %0d to %0d", case_name, RESPONSE_TICKS,
                 centre + 3, centre - 3);
        trial = 0;
        for (int early = 3; early >= -3; early--) begin
            for (int quarter = 0; quarter < 4; quarter++) begin
                round_start_trial(trial, centre + early, quarter);
                trial++;
            end
        end

        // a sweep that misses the edge tests nothing
        if (!bfm_round_edge_pkg::bound) begin
            $display("%s: round start probe not bound, start edge trials not counted", case_name);
        end else begin
            $display("%s: %0d of %0d trials cleared ENABLE on the round start edge", case_name, edge_trials, trial);
            if (edge_trials == 0) fail("no trial cleared ENABLE on the round start edge");
        end
    endtask

    // run
    initial begin
        logic [31:0] value;
        void'($value$plusargs("case=%s", case_name));
        $display("%s: starting, core clock %0.3f ns", case_name, period_ns);
        fork
            begin
                #150000.0;
                $display("%s: watchdog expired at cycle %0d", case_name, cyc);
                $display("BENCH FAIL");
                $finish;
            end
        join_none

        // both resets low for ten register clock cycles
        repeat (10) @(posedge clk_reg);
        @(posedge clk_core);
        #SKEW rst_core_n = 1'b1;
        @(posedge clk_reg);
        #SKEW rst_reg_n = 1'b1;
        repeat (4) @(posedge clk_reg);
        read_reg(R_CAPABILITY, value);
        live = 1'b1;
        $display("%s: out of reset, %0d engines", case_name, value[1:0]);

        case (case_name)
            "wait_start":   run_wait_start();
            "header_pause": run_header_pause();
            "round_start":  run_round_start();
            default:        fail($sformatf("unknown case %s", case_name));
        endcase

        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

endmodule

// Round start edge probe. It counts the edges where entry 0 is invalidated as a round
// starts, for the sweep's report only, and is absent from flattened designs.
module bfm_round_edge_probe (
    input wire clk,
    input wire round_start,
    input wire invalidate
);

    initial bfm_round_edge_pkg::bound = 1'b1;

    always @(negedge clk) begin
        if (round_start === 1'b1 && invalidate === 1'b1) bfm_round_edge_pkg::hits++;
    end

endmodule

bind bfm_sequencer bfm_round_edge_probe u_round_edge_probe (
    .clk         (clk),
    .round_start (round_start),
    .invalidate  (sta_invalidate[0])
);
