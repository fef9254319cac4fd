// Four-state reset check

`timescale 1ns/1ps

module bfm_xcheck_tb;

    reg          clk_core = 1'b0;
    reg          clk_reg = 1'b0;
    reg          rst_core_n = 1'b0;
    reg          rst_reg_n = 1'b0;
    reg  [63:0]  mac_rx_tdata = 64'd0;
    reg  [7:0]   mac_rx_tkeep = 8'd0;
    reg          mac_rx_tlast = 1'b0;
    reg          mac_rx_tuser = 1'b0;
    reg          mac_rx_tvalid = 1'b0;
    wire         mac_rx_tready;
    wire [63:0]  mac_desc_data;
    wire         mac_desc_first;
    wire         mac_desc_last;
    wire         mac_desc_valid;
    reg          mac_desc_ready = 1'b1;
    reg          pc_req_valid = 1'b0;
    wire         pc_req_ready;
    reg  [3:0]   pc_req_station = 4'd0;
    reg  [5:0]   pc_req_tone = 6'd0;
    wire         pc_rsp_valid;
    wire [191:0] pc_rsp_data;
    wire         pc_rsp_stale;
    wire [3:0]   pc_rsp_slot;
    wire         pc_upd_valid;
    wire [3:0]   pc_upd_station;
    reg          reg_req = 1'b0;
    reg          reg_write = 1'b0;
    reg  [7:0]   reg_addr = 8'd0;
    reg  [31:0]  reg_wdata = 32'd0;
    wire         reg_ack;
    wire [31:0]  reg_rdata;
    wire [7:0]   scan_out;

    integer      failures = 0;
    integer      cycle;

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
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    // clocks
    always #0.4705 clk_core = ~clk_core;
    always #2.0 clk_reg = ~clk_reg;

    // core control outputs
    task check_core_outputs;
        begin
            if (^{mac_rx_tready, mac_desc_valid, mac_desc_first, mac_desc_last, pc_req_ready, pc_rsp_valid, pc_upd_valid} === 1'bx) begin
                $display("XCHECK FAIL core control output unknown at %0t: tready=%b desc_valid=%b first=%b last=%b pc_ready=%b rsp_valid=%b upd_valid=%b",
                         $time, mac_rx_tready, mac_desc_valid, mac_desc_first, mac_desc_last, pc_req_ready, pc_rsp_valid, pc_upd_valid);
                failures = failures + 1;
            end
        end
    endtask

    // register control outputs
    task check_reg_outputs;
        begin
            if (reg_ack === 1'bx || reg_ack === 1'bz) begin
                $display("XCHECK FAIL reg_ack unknown at %0t", $time);
                failures = failures + 1;
            end
        end
    endtask

    initial begin
        $display("XCHECK reset both domains from an unknown start");
        #40;
        @(negedge clk_reg);
        rst_reg_n = 1'b1;
        @(negedge clk_core);
        rst_core_n = 1'b1;

        // control outputs settle within the synchronizer delay
        repeat (4) @(negedge clk_core);
        for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
            @(negedge clk_core);
            check_core_outputs;
            check_reg_outputs;
        end
        $display("XCHECK idle after reset: %0d failures", failures);

        // core reset alone
        $display("XCHECK core reset alone");
        rst_core_n = 1'b0;
        repeat (6) @(negedge clk_core);
        rst_core_n = 1'b1;
        repeat (4) @(negedge clk_core);
        for (cycle = 0; cycle < 100; cycle = cycle + 1) begin
            @(negedge clk_core);
            check_core_outputs;
        end

        // register reset alone, then one read
        $display("XCHECK register reset alone and a read");
        rst_reg_n = 1'b0;
        repeat (6) @(negedge clk_reg);
        rst_reg_n = 1'b1;
        repeat (2) @(negedge clk_reg);
        reg_addr = 8'h00;
        reg_req = 1'b1;
        for (cycle = 0; cycle < 40 && reg_ack !== 1'b1; cycle = cycle + 1) begin
            @(negedge clk_reg);
            check_reg_outputs;
        end
        if (reg_ack !== 1'b1 || ^reg_rdata === 1'bx) begin
            $display("XCHECK FAIL register read did not complete cleanly: ack=%b rdata=%h", reg_ack, reg_rdata);
            failures = failures + 1;
        end
        reg_req = 1'b0;
        repeat (20) @(negedge clk_reg);
        check_reg_outputs;

        if (failures == 0) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL %0d unknown control outputs", failures);
        end
        $finish;
    end

endmodule
