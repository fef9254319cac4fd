// Dalhousie-BFM testbench

`timescale 1ns/1ps

module bfm_tb;

    localparam int STATIONS = 11;
    localparam int SLOTS = 12;
    localparam int GEN_BASE = 6144;
    localparam int MAX_PRINTED = 40;

    // inputs change this long after the clock edge, so that the design samples them at the next edge
    localparam real SKEW = 0.05;

    localparam logic [7:0] R_CAPABILITY  = 8'h00;
    localparam logic [7:0] R_CONTROL     = 8'h01;
    localparam logic [7:0] R_TICK        = 8'h02;
    localparam logic [7:0] R_TIMEOUT     = 8'h03;
    localparam logic [7:0] R_STATUS      = 8'h04;
    localparam logic [7:0] R_LAST_REPORT = 8'h05;
    localparam logic [7:0] R_REPORTS     = 8'h08;
    localparam logic [7:0] R_DROPPED     = 8'h09;
    localparam logic [7:0] R_ABANDONED   = 8'h0A;
    localparam logic [7:0] R_TIMEOUTS    = 8'h0B;
    localparam logic [7:0] R_ROUNDS      = 8'h0C;

    localparam logic [31:0] CFG_MASK = 32'h0000_77FF;
    localparam logic [31:0] STA_STATUS_EMPTY = 32'h2F00_0000;
    localparam logic [15:0] TICK_RESET = 16'd1061;
    localparam logic [15:0] TIMEOUT_RESET = 16'd100;

    function automatic logic [7:0] r_cfg(int i);
        return 8'(8'h10 + 4 * i);
    endfunction

    function automatic logic [7:0] r_timing(int i);
        return 8'(8'h11 + 4 * i);
    endfunction

    function automatic logic [7:0] r_threshold(int i);
        return 8'(8'h12 + 4 * i);
    endfunction

    function automatic logic [7:0] r_sta_status(int i);
        return 8'(8'h13 + 4 * i);
    endfunction

    // clocks and resets
    string test_name = "workload";
    real   period_ns = 0.941;
    logic  clk_core = 1'b0;
    logic  clk_reg = 1'b0;
    logic  rst_core_n = 1'b0;
    logic  rst_reg_n = 1'b0;

    initial begin
        int period_ps;
        int high_ps;
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
        period_ps = $rtoi(period_ns * 1000.0 + 0.5);
        high_ps = period_ps / 2;
        forever begin
            #(real'(period_ps - high_ps) / 1000.0) clk_core = 1'b1;
            #(real'(high_ps) / 1000.0) clk_core = 1'b0;
        end
    end

    // clk_reg runs at 4.0 ns with an offset that no multiple of the core period matches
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
    logic         mac_desc_ready = 1'b0;
    logic         pc_valid_q = 1'b0;
    logic         pc_glitch = 1'b0;
    wire          pc_req_valid = pc_valid_q ^ pc_glitch;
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
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [7:0]   scan_in = '0;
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
        .mac_desc_ready (mac_desc_ready),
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
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // loop bounds kept in variables, so that the simulator does not unroll the loops
    int tone_count = 64;
    int entry_count = STATIONS;
    int slot_count = SLOTS;
    int zero = 0;

    // error reporting
    int errors = 0;
    int cyc = 0;

    function automatic void fail(string msg);
        errors++;
        if (errors <= MAX_PRINTED) $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cyc, msg);
        if (errors == MAX_PRINTED) $display("further errors are counted but not printed");
    endfunction

    // test vectors
    logic [87:0]  beats [0:8191];
    logic [95:0]  cfg_mem [0:10];
    logic [39:0]  rep_mem [0:511];
    logic [191:0] final_mem [0:714];
    int beat_count = 0;
    int rep_count = 0;
    int rep_first [0:511];
    int rep_beats [0:511];
    bit rep_last_commit [0:511];
    int n_commit = 0;
    int n_abandon = 0;
    int n_drop = 0;
    int last_commit_report = 0;
    int gen_next = GEN_BASE;

    // register shadow
    logic [31:0] sh_cfg [0:10];
    logic [31:0] sh_timing [0:10];
    logic [31:0] sh_thr [0:10];
    logic        sh_sound = 1'b0;
    logic [15:0] sh_tick = TICK_RESET;
    logic [15:0] sh_timeout = TIMEOUT_RESET;

    // expected station state, two versions per station (current and previous)
    logic [191:0] vmat [0:15][0:1][0:63];
    bit           vknown [0:15][0:1][0:63];
    bit           vpresent [0:15][0:1];
    int           vslot [0:15][0:1];
    int           vcommit [0:15][0:1];
    bit           vstale_dc [0:15][0:1];
    int           ver [0:15];
    int           upd_edge [0:15];
    int           amb_from [0:15];
    int           inval_from [0:15];
    bit           inval_since = 1'b0;

    // expected commits, in order
    int xc_station [0:255];
    int xc_slot [0:255];
    int xc_total [0:255];
    bit xc_final [0:255];
    int xc_head = 0;
    int xc_tail = 0;

    // commits seen since the last core reset
    int c_station [0:255];
    int c_total [0:255];
    int c_upd_edge [0:255];
    int epoch_commits = 0;
    int core_epoch = 0;

    // monitor statistics
    int engines = 0;
    int rsp_checked = 0;
    int rsp_present = 0;
    int rsp_stale_seen [0:15];
    int rsp_fresh_seen [0:15];
    int slot_reads [0:15];
    int rx_taken = 0;
    int rx_edge [0:8191];
    int rx_first_edge = -1;
    bit rx_mark = 1'b0;
    int ready_low_total = 0;
    int ready_high_run = 0;
    int ready_window_fails = 0;
    bit expect_ready_high = 1'b0;

    // descriptor monitor
    int          d_pos = 0;
    int          d_type = 0;
    int          d_count = 0;
    int          d_next_type = 1;
    int          d_last_entry = -1;
    logic [10:0] d_mask = '0;
    int          d_token = 0;
    int          prev_token = -1;
    int          rounds_seen = 0;
    int          rounds_done = 0;
    int          desc_words = 0;
    int          round_start [0:255];
    int          round_end [0:255];
    logic [10:0] round_mask [0:255];
    int          round_token [0:255];
    int          d_appear = 0;

    // initial values for every bench variable, because gate-level runs fill them at random
    initial begin
        for (int s = 0; s < 16; s++) begin
            for (int v = 0; v < 2; v++) begin
                vpresent[s][v] = 1'b0;
                vslot[s][v] = 15;
                vcommit[s][v] = 0;
                vstale_dc[s][v] = 1'b0;
                for (int t = 0; t < tone_count; t++) begin
                    vmat[s][v][t] = '0;
                    vknown[s][v][t] = 1'b1;
                end
            end
            ver[s] = 0;
            upd_edge[s] = 0;
            amb_from[s] = 0;
            inval_from[s] = -1;
            rsp_stale_seen[s] = 0;
            rsp_fresh_seen[s] = 0;
            slot_reads[s] = 0;
        end
        for (int i = 0; i < STATIONS; i++) begin
            sh_cfg[i] = '0;
            sh_timing[i] = '0;
            sh_thr[i] = 32'h00FF_FFFF;
            cfg_mem[i] = '0;
        end
        for (int k = 0; k < 715; k++) final_mem[k] = '0;
        for (int k = 0; k < 512; k++) begin
            rep_mem[k] = '0;
            rep_first[k] = 0;
            rep_beats[k] = 0;
            rep_last_commit[k] = 1'b0;
        end
        for (int k = 0; k < 8192; k++) begin
            beats[k] = '0;
            rx_edge[k] = 0;
        end
        for (int k = 0; k < 16; k++) begin
            rq_kind[k] = 0;
            rq_addr[k] = '0;
            rq_data[k] = '0;
            rq_mask[k] = '0;
            rq_what[k] = "";
            rq_result[k] = '0;
        end
        for (int k = 0; k < 256; k++) begin
            xc_station[k] = 0;
            xc_slot[k] = -1;
            xc_total[k] = -1;
            xc_final[k] = 1'b0;
            c_station[k] = 0;
            c_total[k] = -1;
            c_upd_edge[k] = 0;
            round_start[k] = 0;
            round_end[k] = 0;
            round_mask[k] = '0;
            round_token[k] = 0;
        end
    end

    // expected state helpers
    function automatic void set_version(int s, bit present, int slot, int commit_edge,
                                        bit from_final, int new_edge, int amb_edge);
        int v;
        v = 1 - ver[s];
        vpresent[s][v] = present;
        vslot[s][v] = present ? slot : 15;
        vcommit[s][v] = commit_edge;
        vstale_dc[s][v] = 1'b0;
        for (int t = 0; t < tone_count; t++) begin
            if (!present) begin
                vmat[s][v][t] = '0;
                vknown[s][v][t] = 1'b1;
            end else if (from_final) begin
                vmat[s][v][t] = final_mem[65 * s + 1 + t];
                vknown[s][v][t] = 1'b1;
            end else begin
                vknown[s][v][t] = 1'b0;
            end
        end
        ver[s] = v;
        upd_edge[s] = new_edge;
        amb_from[s] = amb_edge;
    endfunction

    function automatic int stale_expect(int s, int v, int n);
        int d;
        int per;
        int lo;
        int hi;
        int life;
        if (!vpresent[s][v]) return 1;
        if (vstale_dc[s][v]) return 2;
        life = int'(sh_timing[s][31:16]);
        per = int'(sh_tick) + 1;
        d = n + 1 - vcommit[s][v];
        lo = (d > 3) ? (d - 3) / per : 0;
        hi = (d + 3) / per + 1;
        if (lo > 65535) lo = 65535;
        if (hi > 65535) hi = 65535;
        if (hi < life) return 0;
        if (lo >= life) return 1;
        return 2;
    endfunction

    function automatic bit version_matches(int s, int v, int t, int n,
                                           logic [191:0] data, logic [3:0] slot, logic stale);
        int se;
        if (!vpresent[s][v]) return data == '0 && slot == 4'd15 && stale == 1'b1;
        if (vslot[s][v] >= 0 && int'(slot) != vslot[s][v]) return 1'b0;
        if (int'(slot) >= SLOTS) return 1'b0;
        se = stale_expect(s, v, n);
        if (se != 2 && stale != se[0]) return 1'b0;
        if (vknown[s][v][t] && data != vmat[s][v][t]) return 1'b0;
        return 1'b1;
    endfunction

    function automatic void learn(int s, int v, int t, logic [191:0] data, logic [3:0] slot);
        if (!vpresent[s][v]) return;
        if (!vknown[s][v][t]) begin
            vmat[s][v][t] = data;
            vknown[s][v][t] = 1'b1;
        end
        if (vslot[s][v] < 0) vslot[s][v] = int'(slot);
    endfunction

    function automatic string describe(int s, int v, int t);
        if (!vpresent[s][v]) return "no matrix (data 0, slot 15, stale 1)";
        return $sformatf("slot %0d, stale %0d, data %s", vslot[s][v], stale_expect(s, v, cyc),
                         vknown[s][v][t] ? $sformatf("%048h", vmat[s][v][t]) : "not yet known");
    endfunction

    function automatic void check_response(int s, int t, int n);
        int cur;
        int prev;
        cur = ver[s];
        prev = 1 - cur;
        rsp_checked++;
        if (s >= STATIONS) begin
            if (pc_rsp_data != '0 || pc_rsp_slot != 4'd15 || pc_rsp_stale != 1'b1)
                fail($sformatf("precoder: station %0d tone %0d gave slot %0d stale %0d data %048h, expected no matrix",
                               s, t, pc_rsp_slot, pc_rsp_stale, pc_rsp_data));
            return;
        end
        // accept no matrix while the write that drops it is in flight
        if (inval_from[s] >= 0 && n >= inval_from[s] && pc_rsp_data == '0 && pc_rsp_slot == 4'd15 && pc_rsp_stale) return;
        if (n >= upd_edge[s]) begin
            if (version_matches(s, cur, t, n, pc_rsp_data, pc_rsp_slot, pc_rsp_stale)) learn(s, cur, t, pc_rsp_data, pc_rsp_slot);
            else fail($sformatf("precoder: station %0d tone %0d accepted at edge %0d gave slot %0d stale %0d data %048h, expected %s",
                                s, t, n, pc_rsp_slot, pc_rsp_stale, pc_rsp_data, describe(s, cur, t)));
        end else if (n >= amb_from[s]) begin
            if (version_matches(s, cur, t, n, pc_rsp_data, pc_rsp_slot, pc_rsp_stale)) learn(s, cur, t, pc_rsp_data, pc_rsp_slot);
            else if (!version_matches(s, prev, t, n, pc_rsp_data, pc_rsp_slot, pc_rsp_stale))
                fail($sformatf("precoder: station %0d tone %0d accepted at edge %0d gave slot %0d stale %0d, neither the old nor the new state",
                               s, t, n, pc_rsp_slot, pc_rsp_stale));
        end else begin
            if (version_matches(s, prev, t, n, pc_rsp_data, pc_rsp_slot, pc_rsp_stale)) learn(s, prev, t, pc_rsp_data, pc_rsp_slot);
            else fail($sformatf("precoder: station %0d tone %0d accepted at edge %0d (before the update at %0d) gave slot %0d stale %0d data %048h, expected the old %s",
                                s, t, n, upd_edge[s], pc_rsp_slot, pc_rsp_stale, pc_rsp_data, describe(s, prev, t)));
        end
        if (pc_rsp_slot != 4'd15) begin
            rsp_present++;
            slot_reads[pc_rsp_slot]++;
            if (pc_rsp_stale) rsp_stale_seen[s]++;
            else rsp_fresh_seen[s]++;
        end
    endfunction

    function automatic int lowest_free();
        bit used;
        for (int k = 0; k < slot_count; k++) begin
            used = 1'b0;
            for (int s = 0; s < entry_count; s++) begin
                if (vpresent[s][ver[s]] && vslot[s][ver[s]] == k) used = 1'b1;
                if (vpresent[s][ver[s]] && vslot[s][ver[s]] < 0) return -1;
            end
            if (!used) return k;
        end
        return -1;
    endfunction

    function automatic void expect_commit(int s, int slot, int total, bit from_final);
        xc_station[xc_tail % 256] = s;
        xc_slot[xc_tail % 256] = slot;
        xc_total[xc_tail % 256] = total;
        xc_final[xc_tail % 256] = from_final;
        xc_tail++;
    endfunction

    function automatic void handle_commit(int s_seen, int e);
        int s;
        int slot;
        int rule;
        int total;
        bit from_final;
        int k;
        s = s_seen;
        slot = -1;
        total = -1;
        from_final = 1'b0;
        rule = inval_since ? -1 : lowest_free();
        if (s_seen >= STATIONS) fail($sformatf("pc_upd_station %0d is not a station entry", s_seen));
        if (xc_head == xc_tail) begin
            fail($sformatf("unexpected commit of station %0d", s_seen));
        end else begin
            k = xc_head % 256;
            xc_head++;
            if (xc_station[k] != s_seen) begin
                fail($sformatf("commit of station %0d, expected station %0d", s_seen, xc_station[k]));
            end else begin
                slot = xc_slot[k] >= 0 ? xc_slot[k] : rule;
                total = xc_total[k];
                from_final = xc_final[k];
                if (xc_slot[k] >= 0 && rule >= 0 && xc_slot[k] != rule)
                    fail($sformatf("commit of station %0d: case slot %0d differs from the lowest free slot %0d",
                                   s_seen, xc_slot[k], rule));
            end
        end
        if (s < STATIONS) set_version(s, 1'b1, slot, e - 2, from_final, e - 1, e - 1);
        c_station[epoch_commits % 256] = s;
        c_total[epoch_commits % 256] = total;
        c_upd_edge[epoch_commits % 256] = e - 1;
        epoch_commits++;
        inval_since = 1'b0;
    endfunction

    function automatic void shadow_reset();
        for (int i = 0; i < entry_count; i++) begin
            sh_cfg[i] = '0;
            sh_timing[i] = '0;
            sh_thr[i] = 32'h00FF_FFFF;
        end
        sh_sound = 1'b0;
        sh_tick = TICK_RESET;
        sh_timeout = TIMEOUT_RESET;
    endfunction

    function automatic void shadow_write(logic [7:0] addr, logic [31:0] data);
        int i;
        if (addr == R_CONTROL) sh_sound = data[0];
        if (addr == R_TICK) sh_tick = data[15:0];
        if (addr == R_TIMEOUT) sh_timeout = data[15:0];
        if (addr >= 8'h10 && addr <= 8'h3B) begin
            i = int'(addr - 8'h10) / 4;
            case (addr[1:0])
                2'd0: sh_cfg[i] = data & CFG_MASK;
                2'd1: sh_timing[i] = data;
                2'd2: sh_thr[i] = data & 32'h00FF_FFFF;
                default: ;
            endcase
        end
    endfunction

    // value expected from a RW or constant register, with a flag for known
    function automatic bit shadow_value(logic [7:0] addr, output logic [31:0] value);
        int i;
        value = '0;
        if (addr == R_CAPABILITY) begin
            value = 32'h0000_0CB0 | 32'(engines);
            return 1'b1;
        end
        if (addr == R_CONTROL) begin
            value = {31'd0, sh_sound};
            return 1'b1;
        end
        if (addr == R_TICK) begin
            value = {16'd0, sh_tick};
            return 1'b1;
        end
        if (addr == R_TIMEOUT) begin
            value = {16'd0, sh_timeout};
            return 1'b1;
        end
        if (addr >= 8'h10 && addr <= 8'h3B && addr[1:0] != 2'd3) begin
            i = int'(addr - 8'h10) / 4;
            value = addr[1:0] == 2'd0 ? sh_cfg[i] : addr[1:0] == 2'd1 ? sh_timing[i] : sh_thr[i];
            return 1'b1;
        end
        if ((addr >= 8'h06 && addr <= 8'h07) || addr == 8'h0D || addr == 8'h0E || addr == 8'h0F || addr >= 8'h3C)
            return 1'b1;
        return 1'b0;
    endfunction

    // actions when the core's synchronized reset takes effect
    function automatic void core_reset_acted(int e);
        for (int s = 0; s < entry_count; s++) set_version(s, 1'b0, 15, 0, 1'b0, e - 1, e - 1);
        xc_head = xc_tail;
        epoch_commits = 0;
        inval_since = 1'b0;
        shadow_reset();
        d_pos = 0;
        d_next_type = 1;
        prev_token = -1;
        rounds_seen = 0;
        rounds_done = 0;
        ready_low_total = 0;
        core_epoch++;
    endfunction

    // core clock monitor
    logic       core_s1 = 1'b0;
    logic       core_s2 = 1'b0;
    bit         core_live = 1'b0;
    bit         core_prev_reset = 1'b1;
    int         core_low_edges = 0;
    bit         ring_valid [0:7];
    logic [3:0] ring_station [0:7];
    logic [5:0] ring_tone [0:7];
    int         ring_edge [0:7];
    logic [14:0] ready_hist = '0;
    int         ready_hist_n = 0;
    bit         prev_upd = 1'b0;
    bit         d_prev_valid = 1'b0;
    bit         d_prev_ready = 1'b0;
    logic [65:0] d_prev_word = '0;

    initial begin
        for (int k = 0; k < 8; k++) begin
            ring_valid[k] = 1'b0;
            ring_station[k] = '0;
            ring_tone[k] = '0;
            ring_edge[k] = 0;
        end
    end

    function automatic void desc_word(logic [63:0] w, logic first, logic last, int e);
        int exp_count;
        int entry;
        logic [31:0] cfg;
        if (d_pos == 0) begin
            if (!first) fail($sformatf("descriptor word %016h taken without mac_desc_first at its start", w));
            d_type = int'(w[3:0]);
            d_count = int'(w[11:8]);
            if ((w & ~64'h0000_0007_FF3F_0F0F) != '0)
                fail($sformatf("descriptor header %016h has reserved bits set", w));
            if (d_type != d_next_type)
                fail($sformatf("descriptor type %0d, expected %0d", d_type, d_next_type));
            if (d_type == 1) begin
                d_mask = w[34:24];
                d_token = int'(w[21:16]);
                if (d_mask == '0) fail("sounding round with an empty station mask");
                if (prev_token >= 0 && d_token != (prev_token + 1) % 64)
                    fail($sformatf("dialog token %0d after %0d", d_token, prev_token));
                prev_token = d_token;
                round_start[rounds_seen % 256] = d_appear;
                round_mask[rounds_seen % 256] = d_mask;
                round_token[rounds_seen % 256] = d_token;
                rounds_seen++;
            end else if (w[34:24] != d_mask || int'(w[21:16]) != d_token) begin
                fail($sformatf("descriptor type %0d has mask %03h token %0d, the round's NDPA had %03h %0d",
                               d_type, w[34:24], w[21:16], d_mask, d_token));
            end
            exp_count = d_type == 2 ? 1 : 1 + $countones(d_mask);
            if (d_count != exp_count)
                fail($sformatf("descriptor type %0d word count %0d, expected %0d", d_type, d_count, exp_count));
            d_last_entry = -1;
        end else begin
            if (first) fail($sformatf("mac_desc_first inside a descriptor, word %016h", w));
            entry = int'(w[27:24]);
            for (int k = d_last_entry + 1; k < entry_count; k++) begin
                if (d_mask[k]) begin
                    if (entry != k) fail($sformatf("station word for entry %0d, expected entry %0d", entry, k));
                    break;
                end
            end
            if (entry < STATIONS) begin
                cfg = sh_cfg[entry];
                if (w != {36'd0, 4'(entry), 6'd0, 2'd2, 1'b1, 1'b1, cfg[14], cfg[13], 1'b0, cfg[10:0]})
                    fail($sformatf("station word %016h for entry %0d, configuration %08h", w, entry, cfg));
            end
            d_last_entry = entry;
        end
        d_pos++;
        if (last) begin
            if (d_pos != d_count) fail($sformatf("descriptor ended after %0d words, header said %0d", d_pos, d_count));
            d_pos = 0;
            d_next_type = d_type % 3 + 1;
            if (d_type == 3) begin
                round_end[rounds_done % 256] = e;
                rounds_done++;
            end
        end else if (d_pos >= d_count) begin
            fail($sformatf("descriptor word %0d without mac_desc_last, header said %0d words", d_pos, d_count));
        end
    endfunction

    always @(posedge clk_core) begin
        int e;
        int idx;
        bit in_reset;
        e = cyc;

        // in test mode the reset follows the pin without the synchronizer
        in_reset = test_mode ? !rst_core_n : !core_s2;

        if (core_live && in_reset && !core_prev_reset) core_reset_acted(e);

        // responses owed four edges after acceptance
        idx = (e - 5) & 7;
        if (ring_valid[idx] && ring_edge[idx] == e - 5) begin
            if (in_reset) ;
            else if (pc_rsp_valid !== 1'b1)
                fail($sformatf("precoder: no response for station %0d tone %0d accepted at edge %0d",
                               ring_station[idx], ring_tone[idx], e - 5));
            else check_response(int'(ring_station[idx]), int'(ring_tone[idx]), e - 5);
        end else if (core_live && !in_reset && pc_rsp_valid === 1'b1) begin
            fail("precoder: pc_rsp_valid without a request four edges before");
        end
        ring_valid[idx] = 1'b0;

        if (core_live && in_reset) begin
            if (mac_rx_tready !== 1'b0 || mac_desc_valid !== 1'b0 || pc_req_ready !== 1'b0 ||
                pc_rsp_valid !== 1'b0 || pc_upd_valid !== 1'b0)
                fail($sformatf("handshake output high in core reset: tready %b desc_valid %b req_ready %b rsp_valid %b upd_valid %b",
                               mac_rx_tready, mac_desc_valid, pc_req_ready, pc_rsp_valid, pc_upd_valid));
            ready_hist = '0;
            ready_hist_n = 0;
            ready_high_run = 0;
            d_prev_valid = 1'b0;
            prev_upd = 1'b0;
        end

        if (core_live && !in_reset) begin
            // unknown values
            if ($isunknown({mac_rx_tready, mac_desc_valid, pc_req_ready, pc_rsp_valid, pc_upd_valid, scan_out}))
                fail("unknown value on a core output");
            if (mac_desc_valid && $isunknown({mac_desc_data, mac_desc_first, mac_desc_last}))
                fail("unknown descriptor word");
            if (pc_rsp_valid && $isunknown({pc_rsp_data, pc_rsp_stale, pc_rsp_slot}))
                fail("unknown precoder response");
            if (pc_upd_valid && $isunknown(pc_upd_station)) fail("unknown pc_upd_station");

            // first cycle after the reset is released
            if (core_prev_reset && (mac_rx_tready !== 1'b1 || pc_req_ready !== 1'b1))
                fail($sformatf("first cycle after core reset: mac_rx_tready %b pc_req_ready %b, both must be high",
                               mac_rx_tready, pc_req_ready));

            // commits
            if (pc_upd_valid) begin
                if (prev_upd) fail("pc_upd_valid high for more than one cycle");
                else handle_commit(int'(pc_upd_station), e);
            end
            prev_upd = pc_upd_valid;

            // precoder stall budget
            ready_hist = {ready_hist[13:0], !pc_req_ready};
            if (ready_hist_n < 15) ready_hist_n++;
            if (!pc_req_ready) ready_low_total++;
            if (ready_hist_n == 15 && engines > 0 && $countones(ready_hist) > 2 * engines) begin
                ready_window_fails++;
                fail($sformatf("pc_req_ready low in %0d of the last 15 cycles, at most %0d allowed",
                               $countones(ready_hist), 2 * engines));
            end
            if (expect_ready_high && !pc_req_ready) fail("pc_req_ready low while the update path is idle");
            ready_high_run = pc_req_ready ? ready_high_run + 1 : 0;

            // receive beats
            if (mac_rx_tvalid && mac_rx_tready) begin
                rx_edge[rx_taken % 8192] = e;
                rx_taken++;
                if (rx_mark && rx_first_edge < 0) rx_first_edge = e;
            end

            // descriptors
            if (d_prev_valid && !d_prev_ready &&
                (mac_desc_valid !== 1'b1 || {mac_desc_first, mac_desc_last, mac_desc_data} !== d_prev_word))
                fail($sformatf("descriptor word changed or withdrawn before mac_desc_ready: was %b%b %016h, now valid %b %b%b %016h",
                               d_prev_word[65], d_prev_word[64], d_prev_word[63:0],
                               mac_desc_valid, mac_desc_first, mac_desc_last, mac_desc_data));
            if (mac_desc_valid && !(d_prev_valid && !d_prev_ready)) begin
                d_appear = e - 1;
                if (d_pos == 0 && !mac_desc_first)
                    fail($sformatf("descriptor word %016h offered without mac_desc_first at a descriptor start", mac_desc_data));
            end
            if (mac_desc_valid && mac_desc_ready) begin
                desc_words++;
                desc_word(mac_desc_data, mac_desc_first, mac_desc_last, e);
            end
            d_prev_valid = mac_desc_valid;
            d_prev_ready = mac_desc_ready;
            d_prev_word = {mac_desc_first, mac_desc_last, mac_desc_data};

            // requests accepted at this edge
            if (pc_req_valid && pc_req_ready) begin
                ring_valid[e & 7] = 1'b1;
                ring_station[e & 7] = pc_req_station;
                ring_tone[e & 7] = pc_req_tone;
                ring_edge[e & 7] = e;
            end
        end

        // synchronizer model and edge count
        core_prev_reset = in_reset;
        core_s2 = core_s1;
        core_s1 = rst_core_n;
        if (rst_core_n) core_low_edges = 0;
        else core_low_edges++;
        if (core_low_edges >= 4) core_live = 1'b1;
        cyc <= cyc + 1;
    end

    // register clock monitor
    logic        reg_s1 = 1'b0;
    logic        reg_s2 = 1'b0;
    bit          reg_live = 1'b0;
    bit          reg_prev_reset = 1'b1;
    int          reg_low_edges = 0;
    int          rcyc = 0;
    bit          prev_req = 1'b0;
    bit          prev_ack = 1'b0;
    bit          prev_write = 1'b0;
    logic [31:0] prev_rdata = '0;
    int          ack_hold = 0;

    always @(posedge clk_reg) begin
        bit in_reset;
        in_reset = test_mode ? !rst_reg_n : !reg_s2;
        if (reg_live && in_reset && reg_ack !== 1'b0) fail("reg_ack high during register domain reset");
        if (reg_live && !in_reset) begin
            if ($isunknown(reg_ack)) fail("unknown reg_ack");
            if (reg_ack && !reg_write && $isunknown(reg_rdata)) fail("unknown reg_rdata while acknowledged");
            if (!reg_prev_reset) begin
                if (reg_ack && !prev_ack && !prev_req) fail("reg_ack rose without reg_req");
                if (!reg_ack && prev_ack && prev_req) fail("reg_ack fell while reg_req was held");
                if (reg_ack && prev_ack && !prev_write && reg_rdata !== prev_rdata)
                    fail($sformatf("reg_rdata changed from %08h to %08h while acknowledged", prev_rdata, reg_rdata));
            end
            ack_hold = (reg_ack && !reg_req) ? ack_hold + 1 : 0;
            if (ack_hold == 16) fail("reg_ack still high 16 cycles after reg_req fell");
        end
        prev_req = reg_req;
        prev_ack = reg_ack;
        prev_write = reg_write;
        prev_rdata = reg_rdata;
        reg_prev_reset = in_reset;
        reg_s2 = reg_s1;
        reg_s1 = rst_reg_n;
        if (rst_reg_n) reg_low_edges = 0;
        else reg_low_edges++;
        if (reg_low_edges >= 4) reg_live = 1'b1;
        rcyc <= rcyc + 1;
    end

    // precoder request driver
    int         pc_rate = 0;
    int         pc_lo = 0;
    int         pc_hi = 15;
    bit         pc_toggle = 1'b0;
    int         pc_toggles = 0;
    int         pc_toggles_low = 0;
    logic [9:0] pcq [0:1023];
    int         pcq_head = 0;
    int         pcq_tail = 0;
    bit         pc_from_queue = 1'b0;

    initial begin
        logic ready_before;
        for (int k = 0; k < 1024; k++) pcq[k] = '0;
        forever begin
            @(posedge clk_core);
            if (pc_req_valid && pc_req_ready && pc_from_queue) pcq_head++;
            #SKEW;
            if (pcq_head != pcq_tail) begin
                pc_valid_q = 1'b1;
                {pc_req_station, pc_req_tone} = pcq[pcq_head % 1024];
                pc_from_queue = 1'b1;
            end else begin
                pc_from_queue = 1'b0;
                pc_valid_q = $urandom_range(99, 0) < pc_rate;
                pc_req_station = 4'($urandom_range(pc_hi, pc_lo));
                pc_req_tone = 6'($urandom_range(63, 0));
            end

            // flip pc_req_valid inside the cycle, and pc_req_ready must not follow it
            if (pc_toggle) begin
                #0.05;
                ready_before = pc_req_ready;
                pc_glitch = 1'b1;
                #0.1;
                if (pc_req_ready !== ready_before)
                    fail($sformatf("pc_req_ready changed from %b to %b when pc_req_valid changed", ready_before, pc_req_ready));
                pc_glitch = 1'b0;
                #0.05;
                if (pc_req_ready !== ready_before)
                    fail("pc_req_ready changed when pc_req_valid returned");
                pc_toggles++;
                if (!ready_before) pc_toggles_low++;
            end
        end
    end

    task automatic pc_readback(int s, int tones = 64);
        for (int t = 0; t < tones; t++) begin
            pcq[pcq_tail % 1024] = {4'(s), 6'(t)};
            pcq_tail++;
        end
    endtask

    task automatic pc_drain();
        while (pcq_head != pcq_tail) @(posedge clk_core);
        repeat (8) @(posedge clk_core);
    endtask

    // descriptor ready driver
    int desc_mode = 0;
    int desc_budget = 0;

    initial begin
        forever begin
            @(posedge clk_core);
            if (mac_desc_valid && mac_desc_ready && desc_budget > 0) desc_budget--;
            #SKEW;
            case (desc_mode)
                0: mac_desc_ready = 1'b1;
                1: mac_desc_ready = 1'($urandom_range(1, 0));
                2: mac_desc_ready = 1'b0;
                default: mac_desc_ready = desc_budget > 0;
            endcase
        end
    end

    // receive stream
    task automatic send_beats(int first, int count);
        logic [87:0] b;
        int stalled;
        for (int i = first; i < first + count; i++) begin
            b = beats[i];
            if (b[87:80] != 8'd0) begin
                #SKEW;
                mac_rx_tvalid = 1'b0;
                repeat (int'(b[87:80])) @(posedge clk_core);
            end
            #SKEW;
            mac_rx_tvalid = 1'b1;
            mac_rx_tdata = b[63:0];
            mac_rx_tkeep = b[71:64];
            mac_rx_tlast = b[72];
            mac_rx_tuser = b[73];
            stalled = 0;
            do begin
                @(posedge clk_core);
                stalled++;
            end while (mac_rx_tready !== 1'b1 && stalled < 20000);
            if (stalled >= 20000) begin
                fail($sformatf("receive beat %0d not taken in 20000 cycles, stream abandoned", i - first));
                break;
            end
        end
        #SKEW;
        mac_rx_tvalid = 1'b0;
        mac_rx_tuser = 1'b0;
        mac_rx_tlast = 1'b0;
    endtask

    function automatic logic [31:0] mix(logic [31:0] x);
        x ^= x << 13;
        x ^= x >> 17;
        x ^= x << 5;
        return x;
    endfunction

    // report faults for the generator
    localparam int GOOD = 0;
    localparam int SHORT = 1;
    localparam int BAD_KEEP = 2;
    localparam int LONG = 3;
    localparam int HEADER_LAST = 4;
    localparam int BAD_LENGTH = 5;

    // build a report in beats[]; cut drops body beats from its end
    function automatic int make_report(logic [10:0] aid, bit mu, bit two, int seed, int cut, int kind, output int count);
        int len;
        int nbody;
        int first;
        int sent;
        logic [39:0] ctrl;
        logic [7:0] body [0:719];
        logic [31:0] r;
        logic [63:0] data;
        logic [7:0] keep;
        len = mu ? (two ? 711 : 422) : (two ? 407 : 246);
        ctrl = 40'(two) | (40'd3 << 3) | (40'd2 << 6) | (40'd1 << 8) | (40'd1 << 9) | (40'(mu) << 10) |
               (40'd1 << 15) | (40'd36 << 23) | (40'(seed & 63) << 30);
        r = 32'(seed) * 32'd2654435761 + 32'd12345;
        for (int k = 0; k < 720; k++) begin
            r = mix(r);
            body[k] = k < 5 ? ctrl[8 * k +: 8] : k < len ? r[7:0] : 8'd0;
        end
        nbody = (len + 7) / 8;
        sent = kind == HEADER_LAST ? 0 : kind == LONG ? nbody + 1 : nbody - cut;
        if (gen_next + sent + 1 > 8192) gen_next = GEN_BASE;
        first = gen_next;
        beats[first] = {8'd0, 6'd0, 1'b1, kind == HEADER_LAST, 8'hFF, 36'd0, 12'(kind == BAD_LENGTH ? len - 1 : len), 5'd0, aid};
        for (int j = 0; j < sent; j++) begin
            for (int b = 0; b < 8; b++) data[8 * b +: 8] = j < nbody ? body[8 * j + b] : 8'd0;
            keep = (j == nbody - 1 && len % 8 != 0) ? 8'((1 << (len % 8)) - 1) : 8'hFF;
            if (kind == BAD_KEEP && j == 5) keep = 8'h0F;
            beats[first + 1 + j] = {8'd0, 6'd0, 1'b0, j == sent - 1, keep, data};
        end
        count = sent + 1;
        gen_next = first + count;
        return first;
    endfunction

    // one process sends every stream request, in order
    int rx_made = 0;
    int rx_done = 0;
    int rxq_first [0:15];
    int rxq_count [0:15];
    int rxq_aid [0:15];
    bit rxq_mu [0:15];
    bit rxq_two [0:15];
    int rxq_seed [0:15];
    int rxq_cut [0:15];
    int rxq_withhold [0:15];
    int rxq_kind [0:15];
    bit rxq_generated [0:15];

    initial begin
        int k;
        int first;
        int count;
        for (int j = 0; j < 16; j++) begin
            rxq_first[j] = 0;
            rxq_count[j] = 0;
            rxq_aid[j] = 0;
            rxq_mu[j] = 1'b0;
            rxq_two[j] = 1'b0;
            rxq_seed[j] = 0;
            rxq_cut[j] = 0;
            rxq_withhold[j] = 0;
            rxq_kind[j] = GOOD;
            rxq_generated[j] = 1'b0;
        end
        forever begin
            while (rx_done == rx_made) @(posedge clk_core);
            k = rx_done % 16;
            first = rxq_first[k];
            count = rxq_count[k];
            if (rxq_generated[k]) begin
                first = make_report(11'(rxq_aid[k]), rxq_mu[k], rxq_two[k], rxq_seed[k], rxq_cut[k], rxq_kind[k], count);
                count -= rxq_withhold[k];
            end
            send_beats(first, count);
            rx_done++;
        end
    end

    task automatic stream_faulty(int aid, bit mu, bit two, int seed, int kind, bit finish);
        stream_report(aid, mu, two, seed, kind == SHORT ? 2 : 0, 0, 1'b0);
        rxq_kind[(rx_made - 1) % 16] = kind;
        if (finish) stream_wait();
    endtask

    task automatic stream_wait();
        while (rx_done < rx_made) @(posedge clk_core);
    endtask

    task automatic stream(int first, int count, bit finish);
        rxq_generated[rx_made % 16] = 1'b0;
        rxq_first[rx_made % 16] = first;
        rxq_count[rx_made % 16] = count;
        rx_made++;
        if (finish) stream_wait();
    endtask

    // a generated report; cut shortens its body, withhold keeps its last beats back
    task automatic stream_report(int aid, bit mu, bit two, int seed, int cut, int withhold, bit finish);
        rxq_generated[rx_made % 16] = 1'b1;
        rxq_aid[rx_made % 16] = aid;
        rxq_mu[rx_made % 16] = mu;
        rxq_two[rx_made % 16] = two;
        rxq_seed[rx_made % 16] = seed;
        rxq_cut[rx_made % 16] = cut;
        rxq_withhold[rx_made % 16] = withhold;
        rxq_kind[rx_made % 16] = GOOD;
        rx_made++;
        if (finish) stream_wait();
    endtask

    // register port
    bit reg_busy = 1'b0;
    int reg_lat_max = 0;
    int reg_start_rcyc = 0;
    int reg_start_epoch = 0;

    task automatic reg_start(bit write, logic [7:0] addr, logic [31:0] data);
        while (reg_busy) @(posedge clk_reg);
        reg_busy = 1'b1;
        @(posedge clk_reg);
        while (reg_ack !== 1'b0) @(posedge clk_reg);
        reg_start_rcyc = rcyc;
        reg_start_epoch = core_epoch;
        #SKEW;
        reg_req = 1'b1;
        reg_write = write;
        reg_addr = addr;
        reg_wdata = data;
    endtask

    task automatic reg_wait_ack(int limit, output bit acked);
        int waited;
        waited = 0;
        acked = 1'b0;
        while (waited < limit) begin
            @(posedge clk_reg);
            waited++;
            if (reg_ack === 1'b1) begin
                acked = 1'b1;
                break;
            end
        end
    endtask

    task automatic reg_finish(output logic [31:0] data);
        data = reg_rdata;
        #SKEW;
        reg_req = 1'b0;
        reg_busy = 1'b0;
    endtask

    task automatic reg_access(bit write, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata, output bit ok);
        bit acked;
        reg_start(write, addr, wdata);
        reg_wait_ack(200, acked);
        if (!acked) fail($sformatf("no reg_ack for %s of address %02h", write ? "write" : "read", addr));
        else if (rcyc - reg_start_rcyc > reg_lat_max && core_epoch == reg_start_epoch) reg_lat_max = rcyc - reg_start_rcyc;
        reg_finish(rdata);
        ok = acked && core_epoch == reg_start_epoch;
    endtask

    // one process serves every register request, in the order they were made
    localparam int RQ_READ = 0;
    localparam int RQ_WRITE = 1;
    localparam int RQ_EXPECT = 2;
    localparam int RQ_STATUS = 3;

    int          rq_made = 0;
    int          rq_served = 0;
    int          rq_kind [0:15];
    logic [7:0]  rq_addr [0:15];
    logic [31:0] rq_data [0:15];
    logic [31:0] rq_mask [0:15];
    string       rq_what [0:15];
    logic [31:0] rq_result [0:15];

    initial begin
        logic [31:0] rdata;
        bit ok;
        bit inval;
        bit write;
        int station;
        int started;
        int k;
        int c0;
        logic [31:0] expected;
        logic [31:0] mask;
        forever begin
            while (rq_served == rq_made) @(posedge clk_reg);
            k = rq_served % 16;
            write = rq_kind[k] == RQ_WRITE;
            inval = 1'b0;
            station = 0;
            if (write && rq_addr[k] >= 8'h10 && rq_addr[k] <= 8'h3B && rq_addr[k][1:0] == 2'd0) begin
                station = int'(rq_addr[k] - 8'h10) / 4;
                inval = sh_cfg[station][12] && (!rq_data[k][12] || rq_data[k][10:0] != sh_cfg[station][10:0]);
            end
            started = cyc;
            c0 = epoch_commits;
            if (inval) inval_from[station] = started;
            reg_access(write, rq_addr[k], rq_data[k], rdata, ok);
            inval_from[station] = -1;
            if (rq_kind[k] == RQ_EXPECT && (rdata & rq_mask[k]) !== (rq_data[k] & rq_mask[k]))
                fail($sformatf("%s (address %02h) read %08h, expected %08h under mask %08h",
                               rq_what[k], rq_addr[k], rdata, rq_data[k], rq_mask[k]));
            if (rq_kind[k] == RQ_STATUS && c0 == epoch_commits) begin
                station = int'(rq_addr[k] - 8'h13) / 4;
                expected = sta_status_expected(station, mask);
                if ((rdata & mask) !== (expected & mask))
                    fail($sformatf("%s: STA_STATUS of station %0d read %08h, expected %08h under mask %08h",
                                   rq_what[k], station, rdata, expected, mask));
            end
            if (ok && write) begin
                shadow_write(rq_addr[k], rq_data[k]);
                if (inval && vpresent[station][ver[station]]) begin
                    set_version(station, 1'b0, 15, 0, 1'b0, cyc, started);
                    inval_since = 1'b1;
                end
            end
            rq_result[k] = rdata;
            rq_served++;
        end
    end

    task automatic reg_op(int kind, logic [7:0] addr, logic [31:0] data, logic [31:0] mask, string what,
                          output logic [31:0] result);
        int id;
        id = rq_made;
        rq_kind[id % 16] = kind;
        rq_addr[id % 16] = addr;
        rq_data[id % 16] = data;
        rq_mask[id % 16] = mask;
        rq_what[id % 16] = what;
        rq_made++;
        while (rq_served <= id) @(posedge clk_reg);
        result = rq_result[id % 16];
    endtask

    task automatic write_reg(logic [7:0] addr, logic [31:0] data);
        logic [31:0] unused;
        reg_op(RQ_WRITE, addr, data, '0, "", unused);
    endtask

    task automatic read_reg(logic [7:0] addr, output logic [31:0] data);
        reg_op(RQ_READ, addr, '0, '0, "", data);
    endtask

    task automatic expect_reg(logic [7:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
        logic [31:0] unused;
        reg_op(RQ_EXPECT, addr, expected, mask, what, unused);
    endtask

    task automatic check_sta_status(int s, string what);
        logic [31:0] unused;
        reg_op(RQ_STATUS, r_sta_status(s), '0, '0, what, unused);
    endtask

    // core and register resets
    task automatic power_up();
        rst_core_n = 1'b0;
        rst_reg_n = 1'b0;
        repeat (10) @(posedge clk_reg);
        @(posedge clk_core);
        #SKEW rst_core_n = 1'b1;
        @(posedge clk_reg);
        #SKEW rst_reg_n = 1'b1;
        repeat (4) @(posedge clk_reg);
    endtask

    task automatic core_reset(int cycles);
        @(posedge clk_core);
        #SKEW rst_core_n = 1'b0;
        repeat (cycles) @(posedge clk_core);
        #SKEW rst_core_n = 1'b1;
        repeat (4) @(posedge clk_core);
    endtask

    task automatic start_run();
        logic [31:0] cap;
        power_up();
        read_reg(R_CAPABILITY, cap);
        engines = int'(cap[1:0]);
        if (engines < 1 || engines > 3) begin
            fail($sformatf("CAPABILITY %08h gives %0d engines", cap, engines));
            engines = 3;
        end
        $display("%s: out of reset, %0d engines", test_name, engines);
    endtask

    task automatic finish_run();
        $display("%s: %0d responses checked (%0d with a matrix), %0d beats taken, %0d descriptor words, %0d rounds",
                 test_name, rsp_checked, rsp_present, rx_taken, desc_words, rounds_seen);
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL: %0d errors", errors);
        $finish;
    endtask

    task automatic wait_cycles(int n);
        repeat (n) @(posedge clk_core);
    endtask

    // wait for a commit count with a limit in core cycles
    task automatic wait_commits(int n, int limit, string what);
        int start;
        start = cyc;
        while (epoch_commits < n && cyc - start < limit) @(posedge clk_core);
        if (epoch_commits < n) fail($sformatf("%s: %0d commits after %0d cycles, expected %0d", what, epoch_commits, limit, n));
    endtask

    task automatic wait_update_idle(int limit);
        int start;
        start = cyc;
        while (ready_high_run < 200 && cyc - start < limit) @(posedge clk_core);
        if (ready_high_run < 200) fail("update path did not go idle");
    endtask

    // case files
    task automatic load_case(string name);
        string base;
        int fd;
        int commits_of [0:15];
        base = {"tests/cases/", name};
        foreach (commits_of[s]) commits_of[s] = 0;
        for (int f = 0; f < 4; f++) begin
            string path;
            path = {base, f == 0 ? ".rx.mem" : f == 1 ? ".cfg.mem" : f == 2 ? ".reports.mem" : ".final.mem"};
            fd = $fopen(path, "r");
            if (fd == 0) begin
                fail($sformatf("case file %s is missing", path));
                finish_run();
            end
            $fclose(fd);
        end
        $readmemh({base, ".rx.mem"}, beats);
        $readmemh({base, ".cfg.mem"}, cfg_mem);
        $readmemh({base, ".reports.mem"}, rep_mem);
        $readmemh({base, ".final.mem"}, final_mem);
        beat_count = int'(beats[0]);
        rep_count = int'(rep_mem[0]);
        if (beat_count < 1 || beat_count >= GEN_BASE) fail($sformatf("case %s: %0d beats", name, beat_count));
        if (rep_count < 1 || rep_count > 511) fail($sformatf("case %s: %0d reports", name, rep_count));

        // report boundaries from the header beats
        begin
            int r;
            r = 0;
            for (int i = 1; i <= beat_count; i++) begin
                if (beats[i][73]) begin
                    r++;
                    if (r <= 511) rep_first[r] = i;
                end
            end
            if (r != rep_count) fail($sformatf("case %s: %0d header beats, %0d reports listed", name, r, rep_count));
            for (int k = 1; k <= rep_count; k++)
                rep_beats[k] = (k < rep_count ? rep_first[k + 1] : beat_count + 1) - rep_first[k];
        end

        // expected outcomes
        n_commit = 0;
        n_abandon = 0;
        n_drop = 0;
        last_commit_report = 0;
        for (int k = rep_count; k >= 1; k--) begin
            rep_last_commit[k] = 1'b0;
            if (rep_mem[k][33:32] == 2'd0) begin
                rep_last_commit[k] = commits_of[rep_mem[k][27:24]] == 0;
                commits_of[rep_mem[k][27:24]]++;
            end
        end
        for (int k = 1; k <= rep_count; k++) begin
            case (rep_mem[k][33:32])
                2'd0: begin
                    n_commit++;
                    last_commit_report = k;
                    expect_commit(int'(rep_mem[k][27:24]), int'(rep_mem[k][31:28]), int'(rep_mem[k][23:0]), rep_last_commit[k]);
                end
                2'd1: n_abandon++;
                default: n_drop++;
            endcase
        end
        $display("%s: case %s loaded, %0d beats, %0d reports (%0d commit, %0d abandoned, %0d dropped)",
                 test_name, name, beat_count, rep_count, n_commit, n_abandon, n_drop);
    endtask

    task automatic configure_case();
        for (int i = 0; i < entry_count; i++) begin
            write_reg(r_timing(i), cfg_mem[i][63:32]);
            write_reg(r_threshold(i), cfg_mem[i][95:64]);
            write_reg(r_cfg(i), cfg_mem[i][31:0]);
        end
        $display("%s: %0d station entries configured", test_name, STATIONS);
    endtask

    // LAST_REPORT against the commits seen between request and acknowledge
    function automatic void check_last_report(int c0, int c1, logic [31:0] v);
        bit ok;
        ok = 1'b0;
        if (v[31:28] != 4'd0) fail($sformatf("LAST_REPORT %08h has bits 31:28 set", v));
        for (int k = c0; k <= c1; k++) begin
            if (k == 0) begin
                if (v == '0) ok = 1'b1;
            end else if (int'(v[27:24]) == c_station[(k - 1) % 256]) begin
                if (c_total[(k - 1) % 256] < 0) begin
                    if (c0 == c1) c_total[(k - 1) % 256] = int'(v[23:0]);
                    ok = 1'b1;
                end else if (int'(v[23:0]) == c_total[(k - 1) % 256]) begin
                    ok = 1'b1;
                end
            end
        end
        if (!ok)
            fail($sformatf("LAST_REPORT %08h after commit %0d, expected station %0d total %0d",
                           v, c1, c1 > 0 ? c_station[(c1 - 1) % 256] : 0, c1 > 0 ? c_total[(c1 - 1) % 256] : 0));
    endfunction

    // change total between a station's current and previous matrix
    function automatic int matrix_total(int s, output bit known);
        int cur;
        int prev;
        int sum;
        logic [191:0] a;
        logic [191:0] b;
        int x;
        int y;
        cur = ver[s];
        prev = 1 - cur;
        sum = 0;
        known = 1'b1;
        for (int t = 0; t < tone_count; t++) begin
            if (!vknown[s][cur][t] || (vpresent[s][prev] && !vknown[s][prev][t])) known = 1'b0;
            a = vmat[s][cur][t];
            b = vpresent[s][prev] ? vmat[s][prev][t] : '0;
            for (int k = 0; k < 16; k++) begin
                x = int'($signed(a[12 * k +: 12]));
                y = int'($signed(b[12 * k +: 12]));
                sum += x > y ? x - y : y - x;
            end
        end
        return sum;
    endfunction

    function automatic logic [31:0] sta_status_expected(int s, output logic [31:0] mask);
        int cur;
        int se;
        int total;
        cur = ver[s];
        mask = 32'hFFFF_FFFF;
        if (!vpresent[s][cur]) begin
            mask = 32'hFF00_0000;
            return STA_STATUS_EMPTY;
        end
        se = stale_expect(s, cur, cyc);
        if (se == 2) mask[29] = 1'b0;
        total = -1;
        for (int k = 0; k < epoch_commits; k++) if (c_station[k % 256] == s) total = c_total[k % 256];
        if (total < 0) mask[23:0] = '0;
        if (vslot[s][cur] < 0) mask[27:24] = '0;
        if (sh_sound) mask[30] = 1'b0;
        return {1'b0, 1'b0, se == 1, 1'b1, 4'(vslot[s][cur]), 24'(total < 0 ? 0 : total)};
    endfunction

    // follow each commit with register reads and, optionally, a full read of the matrix
    bit follow_on = 1'b0;
    bit follow_readback = 1'b0;
    int follow_k = 0;

    task automatic follow_commits();
        int k;
        int s;
        int c0;
        int total;
        bit known;
        logic [31:0] v;
        follow_k = 0;
        while (follow_on) begin
            if (follow_k >= epoch_commits) begin
                @(posedge clk_core);
                continue;
            end
            k = follow_k;
            s = c_station[k % 256];
            c0 = epoch_commits;
            read_reg(R_LAST_REPORT, v);
            check_last_report(c0, epoch_commits, v);
            check_sta_status(s, "after commit");
            if (follow_readback && s < STATIONS) begin
                c0 = epoch_commits;
                pc_readback(s);
                pc_drain();
                if (c0 == epoch_commits && c0 == k + 1) begin
                    total = matrix_total(s, known);
                    if (known && c_total[k % 256] >= 0 && total != c_total[k % 256])
                        fail($sformatf("commit %0d of station %0d: matrices read back differ by %0d, change total is %0d",
                                       k, s, total, c_total[k % 256]));
                end
            end
            follow_k = k + 1;
        end
    endtask

    // register traffic during the workload
    bit traffic_on = 1'b0;
    bit traffic_busy = 1'b0;

    task automatic reg_traffic();
        int k;
        int c0;
        logic [31:0] v;
        traffic_busy = 1'b1;
        k = 0;
        while (traffic_on) begin
            c0 = epoch_commits;
            case (k % 5)
                0: begin
                    read_reg(R_STATUS, v);
                    if ((v & 32'hFFFF_C0FC) != '0) fail($sformatf("STATUS %08h has reserved bits set", v));
                end
                1: begin
                    read_reg(R_REPORTS, v);
                    if (int'(v) < c0 || int'(v) > epoch_commits)
                        fail($sformatf("REPORTS %0d while %0d to %0d commits were seen", v, c0, epoch_commits));
                end
                2: begin
                    read_reg(R_DROPPED, v);
                    if (int'(v) > n_drop) fail($sformatf("DROPPED %0d, at most %0d expected", v, n_drop));
                end
                3: begin
                    read_reg(R_ABANDONED, v);
                    if (int'(v) > n_abandon) fail($sformatf("ABANDONED %0d, at most %0d expected", v, n_abandon));
                end
                default: begin
                    read_reg(R_LAST_REPORT, v);
                    check_last_report(c0, epoch_commits, v);
                end
            endcase
            k++;
        end
        traffic_busy = 1'b0;
    endtask

    // wait until every report of the case is counted and the store is idle
    task automatic wait_case_done(int limit);
        int start;
        logic [31:0] reports;
        logic [31:0] dropped;
        logic [31:0] abandoned;
        start = cyc;
        wait_commits(n_commit, limit, "case");
        forever begin
            read_reg(R_REPORTS, reports);
            read_reg(R_DROPPED, dropped);
            read_reg(R_ABANDONED, abandoned);
            if (int'(reports) == n_commit && int'(dropped) == n_drop && int'(abandoned) == n_abandon) break;
            if (cyc - start > limit) begin
                fail($sformatf("counters REPORTS %0d DROPPED %0d ABANDONED %0d, case expects %0d %0d %0d",
                               reports, dropped, abandoned, n_commit, n_drop, n_abandon));
                break;
            end
            wait_cycles(50);
        end
        wait_update_idle(limit);
        while (follow_on && follow_k < epoch_commits && cyc - start < limit) @(posedge clk_core);
        follow_on = 1'b0;
        $display("%s: all reports resolved at cycle %0d", test_name, cyc);
    endtask

    // final state against the case file
    task automatic final_check();
        logic [191:0] f;
        logic [31:0] v;
        int cur;
        bit checked_low;
        $display("%s: checking the final state", test_name);
        checked_low = ready_low_total == 128 * (n_commit + n_abandon);
        if (!checked_low)
            fail($sformatf("pc_req_ready was low in %0d cycles, expected two store cycles for each of %0d tones",
                           ready_low_total, 64 * (n_commit + n_abandon)));
        if (xc_head != xc_tail) fail($sformatf("%0d expected commits did not happen", xc_tail - xc_head));
        for (int s = 0; s < entry_count; s++) begin
            f = final_mem[65 * s];
            cur = ver[s];
            if (vpresent[s][cur] != f[28])
                fail($sformatf("station %0d: matrix present %0d after the commits seen, case says %0d", s, vpresent[s][cur], f[28]));
            else if (f[28] && vslot[s][cur] != int'(f[27:24]))
                fail($sformatf("station %0d: slot %0d after the commits seen, case says %0d", s, vslot[s][cur], f[27:24]));
            read_reg(r_sta_status(s), v);
            if (v !== {2'b00, !f[28], f[28], f[28] ? f[27:24] : 4'hF, f[23:0]})
                fail($sformatf("STA_STATUS of station %0d read %08h, case gives total %0d slot %0d present %0d",
                               s, v, f[23:0], f[27:24], f[28]));
        end
        expect_reg(R_REPORTS, 32'(n_commit), '1, "REPORTS");
        expect_reg(R_DROPPED, 32'(n_drop), '1, "DROPPED");
        expect_reg(R_ABANDONED, 32'(n_abandon), '1, "ABANDONED");
        expect_reg(R_TIMEOUTS, '0, '1, "TIMEOUTS");
        expect_reg(R_ROUNDS, '0, '1, "ROUNDS");
        if (last_commit_report > 0)
            expect_reg(R_LAST_REPORT, {4'd0, rep_mem[last_commit_report][27:0]}, '1, "LAST_REPORT");

        // every tone of every station through the precoder
        expect_ready_high = 1'b1;
        for (int s = 0; s < 16 + zero; s++) pc_readback(s, s < STATIONS ? 64 : 4);
        pc_drain();
        expect_ready_high = 1'b0;
        for (int s = 0; s < entry_count; s++) begin
            cur = ver[s];
            for (int t = 0; t < tone_count; t++) begin
                if (!vknown[s][cur][t] || vmat[s][cur][t] != (final_mem[65 * s][28] ? final_mem[65 * s + 1 + t] : '0)) begin
                    fail($sformatf("station %0d tone %0d: matrix read back differs from the case file", s, t));
                    break;
                end
            end
        end
    endtask

    // test: sustained workload
    task automatic test_workload();
        int burst;
        start_run();
        $display("FIGURE engines %0d", engines);
        load_case("workload");
        configure_case();
        desc_mode = 0;
        pc_lo = 0;
        pc_hi = 15;
        pc_rate = 100;
        traffic_on = 1'b1;
        fork
            reg_traffic();
        join_none
        rx_first_edge = -1;
        rx_mark = 1'b1;
        stream(1, beat_count, 1);
        $display("%s: stream sent at cycle %0d", test_name, cyc);
        wait_case_done(20000);
        traffic_on = 1'b0;
        wait (!traffic_busy);
        pc_rate = 0;
        if (epoch_commits >= 4) begin
            burst = c_upd_edge[3] - rx_first_edge;
            $display("FIGURE burst_cycles %0d", burst);
            if (burst * engines > 4800)
                fail($sformatf("four reports took %0d cycles, the limit at %0d engines is %0d", burst, engines, 4800 / engines));
        end else begin
            fail("fewer than four commits in the workload");
        end
        if (ready_window_fails == 0) $display("%s: pc_req_ready stall budget held in every window", test_name);
        final_check();
    endtask

    // test: one of the directed cases
    task automatic test_case(string name, int rate, bit readback);
        start_run();
        load_case(name);
        configure_case();
        desc_mode = 1;
        pc_lo = 0;
        pc_hi = readback ? STATIONS - 1 : 15;
        pc_rate = rate;
        follow_on = 1'b1;
        follow_readback = readback;
        fork
            follow_commits();
        join_none
        stream(1, beat_count, 1);
        $display("%s: stream sent at cycle %0d", test_name, cyc);
        wait_case_done(40000);
        pc_rate = 0;
        final_check();
    endtask

    // test: precoder port
    task automatic test_precoder();
        int r;
        int s;
        logic [31:0] v;
        start_run();
        load_case("fill_truncate");
        configure_case();
        desc_mode = 0;
        pc_lo = 0;
        pc_hi = 15;
        pc_rate = 100;
        stream(1, beat_count, 1);
        wait_case_done(40000);
        pc_rate = 0;
        final_check();
        for (int b = 0; b < 3; b++) begin
            if (slot_reads[4 * b] + slot_reads[4 * b + 1] + slot_reads[4 * b + 2] + slot_reads[4 * b + 3] == 0)
                fail($sformatf("no precoder read was served from bank %0d", b));
        end

        // pick the first committed report of the case to send again
        r = 0;
        for (int k = rep_count; k >= 1; k--) if (rep_mem[k][33:32] == 2'd0) r = k;
        s = int'(rep_mem[r][27:24]);
        $display("%s: replaying report %0d of station %0d", test_name, r, s);

        // pc_req_ready must not follow pc_req_valid, while the update path runs
        pc_toggle = 1'b1;
        pc_rate = 50;
        pc_lo = 0;
        pc_hi = 15;
        expect_commit(s, -1, -1, rep_last_commit[r]);
        stream(rep_first[r], rep_beats[r], 1);
        wait_commits(n_commit + 1, 3000, "replay");
        wait_update_idle(3000);
        pc_toggle = 1'b0;
        if (pc_toggles_low == 0) fail("pc_req_valid was never flipped while pc_req_ready was low");
        $display("%s: pc_req_valid flipped in %0d cycles, %0d with pc_req_ready low", test_name, pc_toggles, pc_toggles_low);

        // stale flag against a short lifetime
        write_reg(R_TICK, 32'd7);
        vstale_dc[s][ver[s]] = 1'b1;
        write_reg(r_timing(s), {16'd12, sh_timing[s][15:0]});
        rsp_stale_seen[s] = 0;
        rsp_fresh_seen[s] = 0;
        pc_lo = s;
        pc_hi = s;
        pc_rate = 30;
        expect_commit(s, -1, -1, rep_last_commit[r]);
        stream(rep_first[r], rep_beats[r], 1);
        wait_commits(n_commit + 2, 3000, "stale replay");
        read_reg(r_sta_status(s), v);
        if (v[29] || !v[28]) fail($sformatf("STA_STATUS %08h right after a commit, expected present and not stale", v));
        wait_cycles(200);
        check_sta_status(s, "after the lifetime");
        read_reg(r_sta_status(s), v);
        if (!v[29]) fail($sformatf("STA_STATUS %08h, expected stale after 12 ticks of 8 cycles", v));
        if (rsp_stale_seen[s] == 0 || rsp_fresh_seen[s] == 0)
            fail($sformatf("station %0d gave %0d fresh and %0d stale responses, both expected", s, rsp_fresh_seen[s], rsp_stale_seen[s]));
        $display("%s: station %0d gave %0d fresh and %0d stale responses", test_name, s, rsp_fresh_seen[s], rsp_stale_seen[s]);

        // a new commit clears the stale flag
        rsp_fresh_seen[s] = 0;
        expect_commit(s, -1, -1, rep_last_commit[r]);
        stream(rep_first[r], rep_beats[r], 1);
        wait_commits(n_commit + 3, 3000, "second replay");
        wait_cycles(40);
        if (rsp_fresh_seen[s] == 0) fail("no fresh response after a new commit");
        pc_rate = 0;

        // stations 11 to 15 and stations without a matrix, back to back
        for (int k = 11; k < 16 + zero; k++) pc_readback(k, 16);
        for (int k = 0; k < entry_count; k++) pc_readback(k, 8);
        pc_drain();
        wait_update_idle(3000);
    endtask

    // test: sounding sequencer
    task automatic wait_rounds_done(int n, int limit, string what);
        int start;
        start = cyc;
        while (rounds_done < n && cyc - start < limit) @(posedge clk_core);
        if (rounds_done < n) fail($sformatf("%s: %0d rounds completed after %0d cycles, expected %0d", what, rounds_done, limit, n));
    endtask

    task automatic expect_no_round(int cycles, string what);
        int seen;
        seen = rounds_seen;
        wait_cycles(cycles);
        if (rounds_seen != seen) fail($sformatf("%s: a sounding round started", what));
    endtask

    function automatic logic [31:0] extra_cfg(int i);
        return 32'h0000_1000 | 32'(11'h200 + 11'(17 * i)) | (32'(i % 2) << 13) | (32'(i % 3 == 0) << 14);
    endfunction

    // hold back the trigger's last word past the timeout, then release it
    task automatic held_trigger();
        logic [31:0] timeouts;
        int words;
        int start;
        int done_before;
        read_reg(R_TIMEOUTS, timeouts);
        write_reg(R_TIMEOUT, 32'd8);
        write_reg(r_timing(5), 32'hFFFF_FFFF);
        desc_mode = 2;
        write_reg(R_CONTROL, 32'd1);
        write_reg(r_cfg(5), extra_cfg(5));

        // let every word through but the last one of the trigger
        start = cyc;
        while (!(mac_desc_valid && mac_desc_first) && cyc - start < 2000) @(posedge clk_core);
        if (!mac_desc_valid) begin
            fail("no round after station 5 was enabled");
            desc_mode = 1;
            return;
        end
        words = 2 * $countones(mac_desc_data[34:24]) + 3;
        done_before = rounds_done;
        desc_budget = words - 1;
        desc_mode = 3;
        start = cyc;
        while (desc_budget != 0 && cyc - start < 2000) @(posedge clk_core);
        wait_cycles(3);
        if (!(mac_desc_valid && mac_desc_last && d_type == 3) || rounds_done != done_before)
            fail($sformatf("the word held back is not the trigger's last (valid %b last %b type %0d)", mac_desc_valid, mac_desc_last, d_type));
        $display("%s: trigger's last word held at cycle %0d", test_name, cyc);

        // no station awaits and no timer runs while the word waits
        expect_reg(r_sta_status(5), 32'h0, 32'h4000_0000, "STA_STATUS awaiting with the trigger held");
        expect_reg(R_STATUS, 32'h1, 32'h1, "STATUS in a round with the trigger held");
        wait_cycles(8 * 32 + 150);
        expect_reg(r_sta_status(5), 32'h0, 32'h4000_0000, "STA_STATUS awaiting with the trigger held past the timeout");
        expect_reg(R_STATUS, 32'h1, 32'h1, "STATUS with the trigger held past the timeout");
        expect_reg(R_TIMEOUTS, timeouts, '1, "TIMEOUTS with the trigger held");

        // the timer starts when the word is taken
        desc_budget = 1;
        wait_rounds_done(done_before + 1, 100, "held trigger");
        expect_reg(r_sta_status(5), 32'h4000_0000, 32'h4000_0000, "STA_STATUS awaiting once the trigger is taken");
        wait_cycles(8 * 32 + 100);
        expect_reg(R_STATUS, 32'h0, 32'h1, "STATUS after the timeout of the held round");
        expect_reg(R_TIMEOUTS, timeouts + 1, '1, "TIMEOUTS after the held round");
        write_reg(R_CONTROL, 32'd0);
        desc_mode = 1;
    endtask

    task automatic test_sequencer();
        logic [31:0] v;
        logic [31:0] t_ab;
        int base;
        int delta;
        int rounds_before;
        int waited_from;
        start_run();
        desc_mode = 1;
        pc_rate = 30;
        pc_lo = 0;
        pc_hi = 15;

        // every entry, 12-tick interval, 4-tick timeout, 32-cycle ticks
        write_reg(R_TICK, 32'd31);
        write_reg(R_TIMEOUT, 32'd4);
        for (int i = 0; i < entry_count; i++) write_reg(r_timing(i), 32'hFFFF_000C);
        write_reg(r_cfg(0), 32'h0000_1011);
        write_reg(r_cfg(3), 32'h0000_7123);
        write_reg(r_cfg(7), 32'h0000_37FF);
        for (int i = 0; i < entry_count; i++)
            if (i != 0 && i != 3 && i != 7) write_reg(r_cfg(i), extra_cfg(i));
        expect_no_round(100, "SOUND_EN clear");
        write_reg(R_CONTROL, 32'd1);
        $display("%s: sounding enabled at cycle %0d", test_name, cyc);
        wait_rounds_done(1, 2000, "first round");
        base = round_end[0];
        while (cyc < base + 20) @(posedge clk_core);
        expect_reg(r_sta_status(3), 32'h4000_0000, 32'h4000_0000, "STA_STATUS awaiting after the trigger");
        expect_reg(R_STATUS, 32'h0000_0001, 32'h0000_0001, "STATUS in a round");
        wait_rounds_done(3, 3000, "interval rounds");
        base = round_end[2];
        expect_reg(R_STATUS, 32'h0000_0001, 32'h0000_0001, "STATUS before the timeout");
        write_reg(R_CONTROL, 32'd0);
        for (int k = 0; k < 3; k++)
            if (round_mask[k] != 11'h7FF) fail($sformatf("round %0d has mask %03h, expected 7FF", k, round_mask[k]));
        delta = round_start[2] - round_start[1];
        if (delta != 12 * 32) fail($sformatf("rounds 2 and 3 started %0d cycles apart, expected 12 ticks of 32 cycles", delta));
        delta = round_start[1] - round_start[0];
        if (delta < 11 * 32 || delta > 12 * 32 + 32) fail($sformatf("rounds 1 and 2 started %0d cycles apart", delta));
        $display("%s: three rounds, tokens %0d %0d %0d", test_name, round_token[0], round_token[1], round_token[2]);

        // the response timer runs out after 4 ticks
        while (cyc < base + 4 * 32 + 40) @(posedge clk_core);
        expect_reg(R_STATUS, {18'd0, 6'(round_token[2]), 8'd0}, 32'hFFFF_FFFD, "STATUS after the timeout");
        expect_reg(R_TIMEOUTS, 32'd33, '1, "TIMEOUTS after three rounds");
        expect_reg(R_ROUNDS, 32'd3, '1, "ROUNDS");
        check_sta_status(3, "after the timeout");
        expect_no_round(500, "SOUND_EN cleared");

        // a commit ends the station's wait and the round
        write_reg(R_TIMEOUT, 32'd200);
        write_reg(r_timing(0), 32'hFFFF_FFFF);
        write_reg(r_cfg(3), 32'h0000_6123);
        write_reg(r_cfg(7), 32'h0000_27FF);
        for (int i = 0; i < entry_count; i++)
            if (i != 0 && i != 3 && i != 7) write_reg(r_cfg(i), extra_cfg(i) & ~32'h1000);
        write_reg(R_CONTROL, 32'd1);
        wait_rounds_done(4, 2000, "round for station 0");
        if (round_mask[3] != 11'h001) fail($sformatf("round 4 has mask %03h, expected 001", round_mask[3]));
        expect_reg(r_sta_status(0), 32'h4000_0000, 32'h4000_0000, "STA_STATUS awaiting before the report");
        expect_commit(0, -1, -1, 1'b0);
        stream_report(11'h011, 1'b0, 1'b0, 10, 0, 0, 1);
        wait_commits(1, 3000, "report A");
        wait_cycles(20);
        expect_reg(R_STATUS, 32'h0, 32'h0000_0001, "STATUS after the awaited report");
        check_sta_status(0, "after the awaited report");
        expect_reg(R_TIMEOUTS, 32'd33, '1, "TIMEOUTS after the awaited report");

        // the first matrix of a station never retriggers, whatever its threshold
        write_reg(r_threshold(7), 32'h0);
        write_reg(r_timing(7), 32'hFFFF_FFFF);
        rounds_before = rounds_seen;
        write_reg(r_cfg(7), 32'h0000_37FF);
        wait_rounds_done(5, 2000, "round for station 7");
        if (round_mask[4] != 11'h080) fail($sformatf("round 5 has mask %03h, expected 080", round_mask[4]));
        expect_commit(7, -1, -1, 1'b0);
        stream_report(11'h7FF, 1'b1, 1'b0, 20, 0, 0, 1);
        wait_commits(2, 3000, "first report of station 7");
        expect_no_round(300, "first commit of station 7 under threshold 0");

        // change threshold: a total above it makes the station due at once
        expect_commit(0, -1, -1, 1'b0);
        stream_report(11'h011, 1'b0, 1'b0, 11, 0, 0, 1);
        wait_commits(3, 3000, "report B");
        expect_no_round(300, "total under threshold 0xFFFFFF");
        read_reg(R_LAST_REPORT, v);
        t_ab = {8'd0, v[23:0]};
        if (v[27:24] != 4'd0 || t_ab == 0) fail($sformatf("LAST_REPORT %08h after report B of station 0", v));
        write_reg(r_threshold(0), t_ab);
        expect_commit(0, -1, -1, 1'b0);
        stream_report(11'h011, 1'b0, 1'b0, 10, 0, 0, 1);
        wait_commits(4, 3000, "report A again");
        expect_reg(R_LAST_REPORT, t_ab, 32'h0FFF_FFFF, "LAST_REPORT of A after B, which must equal B after A");
        expect_no_round(300, "total equal to the threshold");
        write_reg(r_threshold(0), t_ab - 1);
        rounds_before = rounds_seen;
        expect_commit(0, -1, -1, 1'b0);
        stream_report(11'h011, 1'b0, 1'b0, 11, 0, 0, 1);
        wait_commits(5, 3000, "report B again");
        waited_from = cyc;
        while (rounds_seen == rounds_before && cyc - waited_from < 200) @(posedge clk_core);
        if (rounds_seen == rounds_before) fail("a total above the threshold did not start a round");
        else if (round_start[rounds_before % 256] - c_upd_edge[4] > 40)
            fail($sformatf("round started %0d cycles after the commit", round_start[rounds_before % 256] - c_upd_edge[4]));
        else if (round_mask[rounds_before % 256] != 11'h001)
            fail($sformatf("retriggered round has mask %03h, expected 001", round_mask[rounds_before % 256]));
        $display("%s: threshold %0d retriggered station 0", test_name, t_ab - 1);

        // an abandoned report also ends the wait
        wait_rounds_done(rounds_before + 1, 2000, "retriggered round");
        stream_report(11'h011, 1'b0, 1'b0, 12, 3, 0, 1);
        wait_update_idle(3000);
        expect_reg(R_ABANDONED, 32'd1, '1, "ABANDONED after a short report");
        expect_reg(R_STATUS, 32'h0, 32'h0000_0001, "STATUS after the abandoned report");
        expect_reg(r_sta_status(0), 32'h0, 32'h4000_0000, "STA_STATUS awaiting after the abandoned report");
        write_reg(R_CONTROL, 32'd0);

        // a new AID drops the matrix and abandons the report in flight
        stream_report(11'h011, 1'b0, 1'b1, 13, 0, 0, 0);
        begin
            int taken;
            taken = rx_taken;
            while (rx_taken < taken + 10) @(posedge clk_core);
        end
        write_reg(r_cfg(0), 32'h0000_1022);
        check_sta_status(0, "after the AID change");
        wait_update_idle(3000);
        expect_reg(R_ABANDONED, 32'd2, '1, "ABANDONED after the AID change");
        expect_reg(R_REPORTS, 32'd5, '1, "REPORTS after the AID change");

        // clearing ENABLE drops the matrix and abandons the report in flight
        expect_commit(3, -1, -1, 1'b0);
        write_reg(r_cfg(3), 32'h0000_7123);
        stream_report(11'h123, 1'b1, 1'b1, 30, 0, 0, 1);
        wait_commits(6, 3000, "report of station 3");
        stream_report(11'h123, 1'b1, 1'b1, 31, 0, 0, 0);
        begin
            int taken;
            taken = rx_taken;
            while (rx_taken < taken + 20) @(posedge clk_core);
        end
        write_reg(r_cfg(3), 32'h0000_6123);
        check_sta_status(3, "after clearing ENABLE");
        pc_readback(3, 8);
        pc_drain();
        wait_update_idle(4000);
        expect_reg(R_ABANDONED, 32'd3, '1, "ABANDONED after clearing ENABLE");
        expect_reg(R_REPORTS, 32'd6, '1, "REPORTS at the end");
        expect_reg(R_DROPPED, 32'd0, '1, "DROPPED at the end");
        expect_reg(R_ROUNDS, 32'(rounds_seen), '1, "ROUNDS at the end");
        read_reg(R_STATUS, v);
        if (int'(v[13:8]) != prev_token) fail($sformatf("STATUS token %0d, last round used %0d", v[13:8], prev_token));
        held_trigger();
        pc_rate = 0;
    endtask

    // test: register map
    task automatic check_all_registers(string what);
        logic [31:0] expected;
        logic [31:0] v;
        for (int a = 0; a < 8'h40 + zero; a++) begin
            if (shadow_value(8'(a), expected)) begin
                read_reg(8'(a), v);
                if (v !== expected) fail($sformatf("%s: address %02h read %08h, expected %08h", what, a, v, expected));
            end
        end
    endtask

    task automatic check_reset_values();
        check_all_registers("after reset");
        expect_reg(R_STATUS, '0, 32'hFFFF_C0FF, "STATUS after reset");
        expect_reg(R_LAST_REPORT, '0, '1, "LAST_REPORT after reset");
        for (logic [7:0] a = R_REPORTS; a <= R_ROUNDS + zero; a++) expect_reg(a, '0, '1, "counter after reset");
        for (int i = 0; i < entry_count; i++) expect_reg(r_sta_status(i), STA_STATUS_EMPTY, '1, "STA_STATUS after reset");
    endtask

    task automatic test_registers();
        logic [31:0] v;
        logic [31:0] data;
        logic [7:0] unmapped [0:19];
        start_run();
        if (shadow_value(R_CAPABILITY, data)) expect_reg(R_CAPABILITY, data, '1, "CAPABILITY");
        check_reset_values();
        $display("%s: reset values checked", test_name);

        // writable bits
        write_reg(R_CONTROL, '1);
        expect_reg(R_CONTROL, 32'd1, '1, "CONTROL with all ones written");
        write_reg(R_CONTROL, '0);
        write_reg(R_TICK, '1);
        write_reg(R_TIMEOUT, '1);
        for (int i = 0; i < entry_count; i++) begin
            write_reg(r_cfg(i), '1);
            write_reg(r_timing(i), '1);
            write_reg(r_threshold(i), '1);
        end
        check_all_registers("all ones written");
        for (int i = 0; i < entry_count; i++) begin
            write_reg(r_cfg(i), '0);
            write_reg(r_timing(i), '0);
            write_reg(r_threshold(i), '0);
        end
        write_reg(R_TICK, '0);
        write_reg(R_TIMEOUT, '0);
        check_all_registers("zeros written");

        // distinct values in every entry
        for (int i = 0; i < entry_count; i++) begin
            write_reg(r_cfg(i), $urandom() & 32'hFFFF_EFFF);
            write_reg(r_timing(i), $urandom());
            write_reg(r_threshold(i), $urandom());
        end
        write_reg(R_TICK, 32'hA5A5_0000 | 32'($urandom_range(65535, 0)));
        write_reg(R_TIMEOUT, 32'h5A5A_0000 | 32'($urandom_range(65535, 0)));
        check_all_registers("distinct values written");
        $display("%s: writable bits checked", test_name);

        // read-only and unmapped addresses ignore writes
        write_reg(R_CAPABILITY, '1);
        write_reg(R_STATUS, '1);
        write_reg(R_LAST_REPORT, '1);
        for (logic [7:0] a = R_REPORTS; a <= R_ROUNDS + zero; a++) write_reg(a, '1);
        for (int i = 0; i < entry_count; i++) write_reg(r_sta_status(i), '0);
        unmapped = '{8'h06, 8'h07, 8'h0D, 8'h0E, 8'h0F, 8'h3C, 8'h3F, 8'h40, 8'h41, 8'h50,
                     8'h53, 8'h7F, 8'h80, 8'h90, 8'hA3, 8'hC0, 8'hC4, 8'hD0, 8'hFE, 8'hFF};
        foreach (unmapped[k]) write_reg(unmapped[k], '1);
        foreach (unmapped[k]) expect_reg(unmapped[k], '0, '1, "unmapped address");
        check_all_registers("after writes to read-only and unmapped addresses");
        expect_reg(R_STATUS, '0, 32'hFFFF_C0FF, "STATUS after writes");
        expect_reg(R_LAST_REPORT, '0, '1, "LAST_REPORT after writes");
        for (logic [7:0] a = R_REPORTS; a <= R_ROUNDS + zero; a++) expect_reg(a, '0, '1, "counter after writes");
        for (int i = 0; i < entry_count; i++) expect_reg(r_sta_status(i), STA_STATUS_EMPTY, '1, "STA_STATUS after writes");
        $display("%s: read-only and unmapped addresses checked", test_name);

        // back-to-back write and read pairs
        for (int k = 0; k < 12 + zero; k++) begin
            data = $urandom();
            write_reg(r_timing(k % STATIONS), data);
            expect_reg(r_timing(k % STATIONS), data, '1, "STA_TIMING right after its write");
            write_reg(R_TIMEOUT, data ^ 32'h0000_FFFF);
            expect_reg(R_TIMEOUT, {16'd0, data[15:0] ^ 16'hFFFF}, '1, "TIMEOUT right after its write");
        end

        // a core reset restores every reset value
        core_reset(8);
        check_reset_values();
        if (rounds_seen != 0) fail("a sounding round started during the register test");
        $display("%s: reset values after a core reset checked", test_name);
    endtask

    // test: core reset alone
    task automatic config_station(int s, int aid, bit mu, bit two);
        write_reg(r_timing(s), 32'hFFFF_FFFF);
        write_reg(r_threshold(s), 32'h00FF_FFFF);
        write_reg(r_cfg(s), 32'(aid) | 32'h1000 | (32'(mu) << 13) | (32'(two) << 14));
    endtask

    task automatic test_reset_core();
        int first;
        int count;
        int taken;
        int release_edge;
        int outcomes [0:3];
        logic [31:0] v;
        bit acked;
        bit acked_early;
        start_run();
        foreach (outcomes[k]) outcomes[k] = 0;
        desc_mode = 0;
        pc_rate = 100;
        pc_lo = 0;
        pc_hi = 15;

        // reset in the middle of a report, with precoder requests in flight
        config_station(0, 11'h155, 1'b1, 1'b1);
        expect_commit(0, -1, -1, 1'b0);
        stream_report(11'h155, 1'b1, 1'b1, 1, 0, 0, 1);
        wait_commits(1, 3000, "first report");
        taken = rx_taken;
        stream_report(11'h155, 1'b1, 1'b1, 2, 0, 1, 0);
        while (rx_taken < taken + 45) @(posedge clk_core);
        #SKEW rst_core_n = 1'b0;
        repeat (8) @(posedge clk_core);
        release_edge = cyc;
        #SKEW rst_core_n = 1'b1;
        taken = rx_taken;
        repeat (3) @(posedge clk_core);
        @(negedge clk_core);
        if (rx_taken != taken + 1 || rx_edge[taken % 8192] != release_edge + 3)
            fail("the beat offered in the first cycle after the core reset was not taken");
        stream_wait();
        $display("%s: core reset in mid-report, remaining beats discarded", test_name);
        expect_reg(r_cfg(0), '0, '1, "STA_CFG after a core reset");
        expect_reg(R_STATUS, '0, 32'hFFFF_C0FF, "STATUS after the discarded beats");
        expect_reg(R_REPORTS, '0, '1, "REPORTS after a core reset");
        expect_reg(R_DROPPED, '0, '1, "DROPPED after the discarded beats");
        expect_reg(R_ABANDONED, '0, '1, "ABANDONED after the discarded beats");
        config_station(0, 11'h155, 1'b1, 1'b1);
        expect_commit(0, -1, -1, 1'b0);
        stream_report(11'h155, 1'b1, 1'b1, 3, 0, 0, 1);
        wait_commits(1, 3000, "first report after the core reset");
        wait_update_idle(3000);
        expect_reg(R_REPORTS, 32'd1, '1, "REPORTS after the first report");
        expect_reg(R_DROPPED, '0, '1, "DROPPED after the first report");

        // reset in the middle of a descriptor
        desc_mode = 3;
        desc_budget = 1;
        write_reg(R_CONTROL, 32'd1);
        begin
            int start;
            start = cyc;
            while (!(d_pos == 1 && mac_desc_valid) && cyc - start < 2000) @(posedge clk_core);
            if (d_pos != 1) fail("no descriptor started before the core reset");
        end
        wait_cycles(5);
        core_reset(8);
        desc_mode = 0;
        config_station(0, 11'h155, 1'b1, 1'b1);
        write_reg(R_CONTROL, 32'd1);
        wait_rounds_done(1, 2000, "round after the core reset");
        write_reg(R_CONTROL, 32'd0);
        $display("%s: core reset in mid-descriptor checked", test_name);

        // a write acknowledged before the reset is not repeated
        reg_start(1'b1, r_cfg(2), 32'h0000_10AB);
        reg_wait_ack(200, acked);
        if (!acked) fail("no reg_ack for the STA_CFG write");
        core_reset(8);
        repeat (4) @(posedge clk_reg);
        reg_finish(v);
        expect_reg(r_cfg(2), '0, '1, "STA_CFG written before a core reset");

        // a read acknowledged before the reset keeps its data
        write_reg(R_TICK, 32'h0000_0321);
        reg_start(1'b0, R_TICK, '0);
        reg_wait_ack(200, acked);
        if (!acked) fail("no reg_ack for the TICK read");
        core_reset(8);
        repeat (4) @(posedge clk_reg);
        if (reg_rdata !== 32'h0000_0321) fail($sformatf("read data %08h after a core reset, expected 00000321", reg_rdata));
        reg_finish(v);

        // an access made during the reset is performed after it
        @(posedge clk_core);
        #SKEW rst_core_n = 1'b0;
        wait_cycles(4);
        reg_start(1'b1, R_TICK, 32'h0000_00AB);
        repeat (60) begin
            @(posedge clk_core);
            if (reg_ack) fail("reg_ack while the core is in reset");
        end
        #SKEW rst_core_n = 1'b1;
        reg_wait_ack(200, acked);
        if (!acked) fail("no reg_ack for a write made during a core reset");
        reg_finish(v);
        expect_reg(R_TICK, 32'h0000_00AB, '1, "TICK written during a core reset");
        sh_tick = 16'h00AB;

        // a reset at every phase of a register access
        for (int d = 0; d < 20 + zero; d++) begin
            bit write;
            write = d % 2;
            write_reg(R_TICK, 32'h0000_0155);
            reg_start(write, R_TICK, 32'h0000_00AA);
            wait_cycles(2 * d);
            acked_early = reg_ack === 1'b1;
            core_reset(8);
            reg_wait_ack(200, acked);
            if (!acked && !acked_early) fail($sformatf("no reg_ack after a core reset at offset %0d", d));
            reg_finish(v);
            if (!write) begin
                if (v != 32'h0000_0155 && v != 32'(TICK_RESET))
                    fail($sformatf("read across a core reset returned %08h", v));
                if (acked_early && v != 32'h0000_0155) fail($sformatf("read acknowledged before a core reset returned %08h", v));
                outcomes[v == 32'h0000_0155 ? 0 : 1]++;
            end else begin
                read_reg(R_TICK, v);
                if (v != 32'h0000_00AA && v != 32'(TICK_RESET))
                    fail($sformatf("TICK %08h after a write across a core reset", v));
                if (acked_early && v != 32'(TICK_RESET)) fail("a write acknowledged before a core reset was performed again");
                outcomes[v == 32'h0000_00AA ? 2 : 3]++;
                sh_tick = v[15:0];
            end
        end
        $display("%s: reads across a reset returned old data %0d times and reset data %0d times", test_name, outcomes[0], outcomes[1]);
        $display("%s: writes across a reset survived %0d times and were cleared %0d times", test_name, outcomes[2], outcomes[3]);

        // in test mode the core reset follows the pin
        write_reg(R_TICK, 32'h0000_0222);
        @(posedge clk_core);
        #SKEW test_mode = 1'b1;
        core_reset(5);
        #SKEW test_mode = 1'b0;
        expect_reg(R_TICK, 32'(TICK_RESET), '1, "TICK after a core reset in test mode");
        $display("%s: core reset in test mode checked", test_name);
        pc_rate = 0;
    endtask

    // test: register domain reset alone
    task automatic test_reset_reg();
        logic [31:0] v;
        logic [31:0] kept [0:3];
        bit acked;
        int latency;
        start_run();
        pc_rate = 50;
        pc_lo = 0;
        pc_hi = 15;
        config_station(0, 11'h0A5, 1'b0, 1'b1);
        config_station(1, 11'h0B6, 1'b1, 1'b0);
        write_reg(R_TICK, 32'h0000_0123);
        expect_commit(0, -1, -1, 1'b0);
        stream_report(11'h0A5, 1'b0, 1'b1, 5, 0, 0, 1);
        wait_commits(1, 3000, "report before the register resets");
        wait_update_idle(3000);
        pc_readback(0);
        pc_drain();
        read_reg(r_sta_status(0), kept[0]);
        read_reg(R_REPORTS, kept[1]);
        read_reg(R_LAST_REPORT, kept[2]);

        for (int d = 0; d < 12 + zero; d++) begin
            reg_start(d % 3 != 0, r_threshold(1), 32'h0000_0100 + 32'(d));
            repeat (d) @(posedge clk_reg);
            #SKEW rst_reg_n = 1'b0;
            repeat (3) @(posedge clk_reg);
            #SKEW reg_req = 1'b0;
            repeat (3) @(posedge clk_reg);
            #SKEW rst_reg_n = 1'b1;
            @(posedge clk_reg);
            reg_busy = 1'b0;

            // the first cycle after release takes a new request
            reg_start(1'b0, R_TICK, '0);
            reg_wait_ack(200, acked);
            latency = rcyc - reg_start_rcyc;
            reg_finish(v);
            if (!acked) fail("no reg_ack for a request in the first cycle after a register reset");
            else if (v != 32'h0000_0123) fail($sformatf("TICK read %08h after a register reset", v));
            else if (latency > reg_lat_max)
                fail($sformatf("first request after a register reset took %0d cycles, others at most %0d", latency, reg_lat_max));
            read_reg(r_threshold(1), v);
            if (v != sh_thr[1] && !(d % 3 != 0 && v == 32'h0000_0100 + 32'(d)))
                fail($sformatf("STA_THRESHOLD %08h after a write cut by a register reset", v));
            sh_thr[1] = v;
        end
        $display("%s: register resets at %0d phases checked", test_name, 12);

        // in test mode the register reset follows the pin, also while reg_ack is high
        @(posedge clk_reg);
        #SKEW test_mode = 1'b1;
        for (int d = 0; d < 6 + zero; d++) begin
            reg_start(1'b0, r_threshold(1), '0);
            if (d >= 3) begin
                reg_wait_ack(200, acked);
                if (!acked) fail("no reg_ack in test mode");
            end
            repeat (2 * (d % 3)) @(posedge clk_reg);
            #SKEW rst_reg_n = 1'b0;
            @(posedge clk_reg);
            if (reg_ack !== 1'b0) fail($sformatf("test mode: reg_ack %b in the first cycle with rst_reg_n low", reg_ack));
            repeat (3) @(posedge clk_reg);
            #SKEW reg_req = 1'b0;
            repeat (2) @(posedge clk_reg);
            #SKEW rst_reg_n = 1'b1;
            reg_busy = 1'b0;
            expect_reg(r_threshold(1), sh_thr[1], '1, "STA_THRESHOLD after a register reset in test mode");
        end
        @(posedge clk_reg);
        #SKEW test_mode = 1'b0;
        $display("%s: register resets in test mode checked", test_name);

        // the core keeps its state
        check_all_registers("after register resets");
        expect_reg(r_sta_status(0), kept[0], '1, "STA_STATUS after register resets");
        expect_reg(R_REPORTS, kept[1], '1, "REPORTS after register resets");
        expect_reg(R_LAST_REPORT, kept[2], '1, "LAST_REPORT after register resets");
        pc_readback(0);
        pc_drain();
        pc_rate = 0;
    endtask

    // test: matrix ages against the lifetimes
    task automatic set_lifetimes(int life [0:10]);
        pc_rate = 0;
        wait_cycles(8);
        for (int s = 0; s < entry_count; s++) write_reg(r_timing(s), {16'(life[s]), 16'd0});
        pc_rate = 25;
        for (int s = 0; s < entry_count; s++) begin
            rsp_fresh_seen[s] = 0;
            rsp_stale_seen[s] = 0;
        end
    endtask

    task automatic expect_both_seen(string what);
        for (int s = 0; s < entry_count; s++)
            if (rsp_fresh_seen[s] == 0 || rsp_stale_seen[s] == 0)
                fail($sformatf("%s: station %0d gave %0d fresh and %0d stale responses, both expected",
                               what, s, rsp_fresh_seen[s], rsp_stale_seen[s]));
    endtask

    task automatic commit_all(int seed);
        for (int s = 0; s < entry_count; s++) begin
            expect_commit(s, -1, -1, 1'b0);
            stream_report(11'h300 + s, 1'b0, 1'b0, seed + s, 0, 0, 1'b0);
        end
        stream_wait();
    endtask

    task automatic test_lifetime();
        int life [0:10];
        int last;
        int tick_written;
        start_run();
        desc_mode = 0;
        pc_rate = 0;
        pc_lo = 0;
        pc_hi = STATIONS - 1;

        // One tick per cycle. Every lifetime is longer than the eleven commits take, so the
        // random reads see each station fresh before it turns stale.
        life = '{32'h4000, 32'h8000, 32'hC000, 32'h2000, 32'h3000, 32'h5000,
                 32'h7000, 32'h9000, 32'h6000, 32'hA000, 32'hB000};
        write_reg(R_TICK, 32'd0);
        tick_written = cyc;
        for (int s = 0; s < entry_count; s++) write_reg(r_cfg(s), 32'h0000_1300 + 32'(s));
        set_lifetimes(life);

        // let the reset tick period run out before the first commit
        while (cyc < tick_written + int'(TICK_RESET) + 40) @(posedge clk_core);
        commit_all(40);
        wait_commits(STATIONS, 20000, "first matrices");
        last = c_upd_edge[STATIONS - 1];
        $display("%s: %0d matrices committed by cycle %0d", test_name, STATIONS, last);

        // every station turns stale at its lifetime
        while (cyc < last + 32'hC000 + 200) @(posedge clk_core);
        expect_both_seen("first lifetimes");
        $display("%s: stale flags turned at the first lifetimes", test_name);

        // the full lifetime makes them fresh again until the ages saturate
        for (int s = 0; s < entry_count; s++) life[s] = 32'hFFFF;
        set_lifetimes(life);
        while (cyc < last + 32'hFFFF + 400) @(posedge clk_core);
        expect_both_seen("lifetime 65535");
        pc_rate = 0;
        for (int s = 0; s < entry_count; s++) check_sta_status(s, "after 65535 ticks");
        $display("%s: ages saturated at 65535 ticks", test_name);

        // slow the ticks, then fresh matrices against single lifetime bits
        for (int s = 0; s < entry_count; s++) vstale_dc[s][ver[s]] = 1'b1;
        write_reg(R_TICK, 32'hFFFF);
        commit_all(60);
        wait_commits(2 * STATIONS, 20000, "second matrices");
        for (int k = 0; k < 16 + zero; k++) begin
            for (int s = 0; s < entry_count; s++) write_reg(r_timing(s), k == 0 ? 32'h0 : 32'h1 << (16 + k));
            for (int s = 0; s < entry_count; s++) pc_readback(s, 2);
            pc_drain();
            if (k == 0 || k == 15) for (int s = 0; s < entry_count; s++) check_sta_status(s, "single lifetime bit");
        end
        $display("%s: single lifetime bits checked", test_name);
    endtask

    // test: random reports, rounds and reads together
    task automatic test_random();
        int aid [0:10];
        bit mu [0:10];
        bit two [0:10];
        int s;
        int kind;
        logic [31:0] v;
        start_run();
        desc_mode = 1;
        pc_rate = 40;
        pc_lo = 0;
        pc_hi = 15;
        write_reg(R_TICK, 32'd63);
        write_reg(R_TIMEOUT, 32'd8);
        for (int k = 0; k < entry_count; k += 2) begin
            aid[k] = 11'h100 + 37 * k;
            mu[k] = 1'($urandom_range(1, 0));
            two[k] = 1'($urandom_range(1, 0));
            write_reg(r_timing(k), 32'hFFFF_0000 | 32'($urandom_range(12, 4)));
            write_reg(r_threshold(k), k % 4 == 0 ? 32'h0 : 32'h00FF_FFFF);
            write_reg(r_cfg(k), 32'(aid[k]) | 32'h1000 | (32'(mu[k]) << 13) | (32'(two[k]) << 14));
        end
        write_reg(R_CONTROL, 32'd1);
        n_commit = 0;
        n_abandon = 0;
        n_drop = 0;
        follow_on = 1'b1;
        follow_readback = 1'b1;
        fork
            follow_commits();
        join_none

        // reports of six stations, some faulty, some back to back
        for (int r = 0; r < 16 + zero; r++) begin
            s = 2 * $urandom_range(5, 0);
            kind = $urandom_range(9, 0);
            if (kind > BAD_LENGTH + 1) kind = GOOD;
            if (kind == BAD_LENGTH + 1) begin
                stream_report(11'h7F0, mu[s], two[s], 200 + r, 0, 0, 1'b0);
                n_drop++;
            end else begin
                stream_faulty(aid[s], mu[s], two[s], 200 + r, kind, 1'b0);
                if (kind == GOOD) begin
                    expect_commit(s, -1, -1, 1'b0);
                    n_commit++;
                end else if (kind <= LONG) n_abandon++;
                else n_drop++;
            end
            if ($urandom_range(2, 0) != 0) begin
                stream_wait();
                wait_cycles($urandom_range(40, 0));
            end
        end
        stream_wait();
        $display("%s: %0d reports sent, %0d to commit, %0d to abandon, %0d to drop", test_name, 16, n_commit, n_abandon, n_drop);
        wait_case_done(20000);
        if (ready_low_total != 128 * (n_commit + n_abandon))
            fail($sformatf("pc_req_ready was low in %0d cycles, expected two store cycles for each of %0d tones",
                           ready_low_total, 64 * (n_commit + n_abandon)));
        if (xc_head != xc_tail) fail($sformatf("%0d expected commits did not happen", xc_tail - xc_head));

        // quiet end: no round, every station read back
        write_reg(R_CONTROL, 32'd0);
        wait_cycles(8 * 64 + 200);
        expect_reg(R_STATUS, {18'd0, 6'(prev_token), 8'd0}, 32'hFFFF_FFFF, "STATUS at the end");
        expect_reg(R_ROUNDS, 32'(rounds_seen), '1, "ROUNDS at the end");
        pc_rate = 0;
        for (int k = 0; k < 16 + zero; k++) pc_readback(k, 64);
        pc_drain();
        for (int k = 0; k < entry_count; k++) check_sta_status(k, "at the end");
        $display("%s: %0d rounds ran beside the reports", test_name, rounds_seen);
    endtask

    // test selection
    real watchdog_ns = 400000.0;

    initial begin
        void'($value$plusargs("test=%s", test_name));
        $display("%s: starting, core clock %0.3f ns", test_name, period_ns);
        fork
            begin
                #(watchdog_ns);
                $display("%s: watchdog expired at cycle %0d", test_name, cyc);
                $display("BENCH FAIL");
                $finish;
            end
        join_none
        case (test_name)
            "workload": test_workload();
            "mixed": test_case("mixed", 40, 1'b0);
            "same_station": test_case("same_station", 40, 1'b1);
            "fill_truncate": test_case("fill_truncate", 60, 1'b1);
            "malformed": test_case("malformed", 40, 1'b0);
            "precoder": test_precoder();
            "sequencer": test_sequencer();
            "registers": test_registers();
            "reset_core": test_reset_core();
            "reset_reg": test_reset_reg();
            "lifetime": test_lifetime();
            "random": test_random();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
