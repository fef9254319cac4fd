// Slot reuse testbench

`timescale 1ns/1ps

module bfm_reuse_tb;

    localparam int STATIONS = 11;
    localparam int MAX_PRINTED = 40;
    localparam real SKEW = 0.05;

    localparam logic [7:0] R_CAPABILITY  = 8'h00;
    localparam logic [7:0] R_LAST_REPORT = 8'h05;
    localparam logic [7:0] R_REPORTS     = 8'h08;
    localparam logic [7:0] R_DROPPED     = 8'h09;
    localparam logic [7:0] R_ABANDONED   = 8'h0A;

    // clocks
    string case_name = "slot_reuse";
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

    // case files
    logic [87:0]  beats [0:4095];
    logic [95:0]  cfg_mem [0:10];
    logic [39:0]  report_mem [0:63];
    logic [191:0] final_mem [0:714];
    logic [191:0] commit_mem [0:4095];
    int           beat_count = 0;
    int           report_count = 0;
    int           commit_count = 0;
    int           abandon_count = 0;
    int           drop_count = 0;
    int           commit_report [0:63];

    task automatic load_case();
        string base;
        int fd;
        base = {"tests/cases/", case_name};
        foreach (commit_report[k]) commit_report[k] = 0;
        foreach (final_mem[k]) final_mem[k] = '0;
        foreach (commit_mem[k]) commit_mem[k] = '0;
        foreach (report_mem[k]) report_mem[k] = '0;
        foreach (beats[k]) beats[k] = '0;
        fd = $fopen({base, ".rx.mem"}, "r");
        if (fd == 0) begin
            fail($sformatf("case %s has no receive stream", case_name));
            return;
        end
        $fclose(fd);
        $readmemh({base, ".rx.mem"}, beats);
        $readmemh({base, ".cfg.mem"}, cfg_mem);
        $readmemh({base, ".reports.mem"}, report_mem);
        $readmemh({base, ".final.mem"}, final_mem);
        $readmemh({base, ".commits.mem"}, commit_mem);
        beat_count = int'(beats[0]);
        report_count = int'(report_mem[0]);
        if (beat_count > 4095 || report_count > 63) begin
            fail($sformatf("case %s is longer than the bench holds", case_name));
            return;
        end
        for (int k = 1; k <= report_count; k++) begin
            case (report_mem[k][33:32])
                2'd0: begin
                    commit_report[commit_count] = k;
                    commit_count++;
                end
                2'd1: abandon_count++;
                default: drop_count++;
            endcase
        end
        $display("%s: %0d beats, %0d reports (%0d commit, %0d abandoned, %0d dropped)",
                 case_name, beat_count, report_count, commit_count, abandon_count, drop_count);
    endtask

    // register port
    task automatic reg_access(bit write, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
        int waited;
        @(posedge clk_reg);
        while (reg_ack !== 1'b0) @(posedge clk_reg);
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

    // receive stream, with the idle cycles of the case
    task automatic send_stream();
        logic [87:0] beat;
        int waited;
        @(posedge clk_core);
        for (int i = 1; i <= beat_count; i++) begin
            beat = beats[i];
            if (beat[87:80] != 8'd0) begin
                #SKEW mac_rx_tvalid = 1'b0;
                repeat (int'(beat[87:80])) @(posedge clk_core);
            end
            #SKEW;
            mac_rx_tvalid = 1'b1;
            {mac_rx_tuser, mac_rx_tlast, mac_rx_tkeep, mac_rx_tdata} = beat[73:0];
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
        end
        #SKEW;
        mac_rx_tvalid = 1'b0;
        mac_rx_tuser = 1'b0;
        mac_rx_tlast = 1'b0;
    endtask

    // Commits, sampled at mid-cycle. A report that the case streams right behind the one
    // that commits has its first tone waiting, so its first store cycle is reserved at the
    // edge after the decision and pc_req_ready falls in the cycle after pc_upd_valid.
    int commits_seen = 0;
    bit upd_before = 1'b0;
    int upd_cycle = -10;
    int behind = 0;
    int ready_low = 0;
    bit live = 1'b0;

    always @(negedge clk_core) begin
        if (live && pc_upd_valid === 1'b1) begin
            if (upd_before) fail("pc_upd_valid high for more than one cycle");
            if (commits_seen >= commit_count) begin
                fail($sformatf("commit of station %0d, the case has only %0d", pc_upd_station, commit_count));
            end else if (int'(pc_upd_station) != int'(report_mem[commit_report[commits_seen]][27:24])) begin
                fail($sformatf("commit %0d is of station %0d, expected %0d", commits_seen, pc_upd_station,
                               report_mem[commit_report[commits_seen]][27:24]));
            end
            if (pc_req_ready !== 1'b1) fail($sformatf("pc_req_ready low in the cycle of commit %0d", commits_seen));
            commits_seen++;
            upd_cycle = cyc;
        end
        if (live && cyc == upd_cycle + 1 && commits_seen < commit_count) begin
            if (pc_req_ready === 1'b0) behind++;
            else fail($sformatf("store idle in the cycle after commit %0d, the next report's first tone was not waiting",
                                commits_seen - 1));
        end
        if (live && pc_req_ready === 1'b0) ready_low++;
        upd_before = pc_upd_valid === 1'b1;
    end

    // precoder requests, each with the word and slot it must return (slot 15 for none)
    typedef struct packed {
        logic [191:0] word;
        logic [3:0]   slot;
        logic [3:0]   station;
        logic [5:0]   tone;
    } request_t;

    request_t request_queue [$];
    request_t pending [$];
    int       pending_due [$];
    bit       taken = 1'b0;
    int       responses = 0;

    function automatic void check_response(request_t r);
        bit none;
        none = r.slot == 4'd15;
        responses++;
        if (pc_rsp_valid !== 1'b1)
            fail($sformatf("no response for station %0d tone %0d four edges after its request", r.station, r.tone));
        else if (pc_rsp_data !== r.word || pc_rsp_slot !== r.slot || pc_rsp_stale !== none)
            fail($sformatf("station %0d tone %0d: slot %0d stale %0d data %048h, expected slot %0d stale %0d data %048h",
                           r.station, r.tone, pc_rsp_slot, pc_rsp_stale, pc_rsp_data, r.slot, none, r.word));
    endfunction

    // A request seen with pc_req_ready at mid-cycle is taken at the next edge, and its
    // response is driven from four edges later.
    always @(negedge clk_core) begin
        if (pending_due.size() > 0 && pending_due[0] == cyc) begin
            check_response(pending.pop_front());
            void'(pending_due.pop_front());
        end else if (live && pc_rsp_valid !== 1'b0) begin
            fail("pc_rsp_valid without a request four edges before");
        end
        taken = pc_req_valid && pc_req_ready === 1'b1;
        if (taken) begin
            pending.push_back(request_queue[0]);
            pending_due.push_back(cyc + 5);
        end
    end

    initial begin
        forever begin
            @(posedge clk_core);
            if (taken) void'(request_queue.pop_front());
            #SKEW;
            pc_req_valid = request_queue.size() > 0;
            if (pc_req_valid) {pc_req_station, pc_req_tone} = {request_queue[0].station, request_queue[0].tone};
        end
    end

    task automatic drain_requests();
        while (request_queue.size() > 0 || pending.size() > 0) @(posedge clk_core);
    endtask

    // After each commit, LAST_REPORT gives its change total, which shows that every old
    // matrix came from the station's slot, and the whole new matrix is read back before
    // the next commit of the case.
    int totals_checked = 0;

    task automatic follow_commits();
        logic [31:0] value;
        logic [39:0] expected;
        request_t r;
        while (totals_checked < commit_count) begin
            while (commits_seen <= totals_checked) @(posedge clk_core);
            expected = report_mem[commit_report[totals_checked]];
            read_reg(R_LAST_REPORT, value);
            if (commits_seen == totals_checked + 1 && value !== {4'd0, expected[27:0]})
                fail($sformatf("LAST_REPORT %08h after commit %0d, expected station %0d total %0d",
                               value, totals_checked, expected[27:24], expected[23:0]));
            for (int t = 0; t < 64; t++) begin
                r.word = commit_mem[64 * totals_checked + t];
                r.slot = expected[31:28];
                r.station = expected[27:24];
                r.tone = 6'(t);
                request_queue.push_back(r);
            end
            drain_requests();
            if (commits_seen != totals_checked + 1)
                fail($sformatf("matrix of commit %0d read back after the next commit", totals_checked));
            totals_checked++;
        end
    endtask

    // final state against the case
    task automatic final_check();
        logic [31:0] value;
        logic [191:0] status;
        read_reg(R_REPORTS, value);
        if (value !== 32'(commit_count)) fail($sformatf("REPORTS %0d, expected %0d", value, commit_count));
        read_reg(R_ABANDONED, value);
        if (value !== 32'(abandon_count)) fail($sformatf("ABANDONED %0d, expected %0d", value, abandon_count));
        read_reg(R_DROPPED, value);
        if (value !== 32'(drop_count)) fail($sformatf("DROPPED %0d, expected %0d", value, drop_count));
        for (int s = 0; s < STATIONS; s++) begin
            status = final_mem[65 * s];
            read_reg(8'(8'h13 + 4 * s), value);
            if (value !== {2'b00, !status[28], status[28], status[28] ? status[27:24] : 4'hF, status[23:0]})
                fail($sformatf("STA_STATUS of station %0d read %08h, expected slot %0d total %0d present %0d",
                               s, value, status[27:24], status[23:0], status[28]));
        end
        if (ready_low != 128 * (commit_count + abandon_count))
            fail($sformatf("pc_req_ready low in %0d cycles, expected two for each of %0d tones",
                           ready_low, 64 * (commit_count + abandon_count)));

        // read every tone of every station
        for (int s = 0; s < STATIONS; s++) begin
            status = final_mem[65 * s];
            for (int t = 0; t < 64; t++)
                request_queue.push_back({final_mem[65 * s + 1 + t], status[28] ? status[27:24] : 4'd15, 4'(s), 6'(t)});
        end
        drain_requests();
    endtask

    // run
    initial begin
        logic [31:0] value;
        void'($value$plusargs("case=%s", case_name));
        $display("%s: starting, core clock %0.3f ns", case_name, period_ns);
        fork
            begin
                #100000.0;
                $display("%s: watchdog expired at cycle %0d", case_name, cyc);
                $display("BENCH FAIL");
                $finish;
            end
        join_none
        load_case();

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

        for (int i = 0; i < STATIONS; i++) begin
            write_reg(8'(8'h11 + 4 * i), cfg_mem[i][63:32]);
            write_reg(8'(8'h12 + 4 * i), cfg_mem[i][95:64]);
            write_reg(8'(8'h10 + 4 * i), cfg_mem[i][31:0]);
        end
        $display("%s: %0d station entries configured", case_name, STATIONS);

        fork
            follow_commits();
        join_none
        send_stream();
        $display("%s: stream sent at cycle %0d", case_name, cyc);
        while (totals_checked < commit_count && cyc < 40000) @(posedge clk_core);
        if (totals_checked < commit_count) fail($sformatf("%0d of %0d commits by cycle %0d", commits_seen, commit_count, cyc));
        repeat (200) @(posedge clk_core);
        $display("%s: %0d commits, last at cycle %0d, %0d of them with the next report's first tone right behind",
                 case_name, commits_seen, upd_cycle, behind);

        final_check();
        $display("%s: %0d change totals, %0d matrices and %0d precoder responses checked",
                 case_name, totals_checked, totals_checked + STATIONS, responses);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

endmodule
