// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

    localparam CHAINS = 8;
    localparam MAX_CYCLES = 4096;
    localparam TAIL = 64;

    reg clock = 1'b0;
    reg [CHAINS-1:0] scan_in = 0;
    wire [CHAINS-1:0] scan_out;

    // Shift mode, functional inputs held low
    bfm dut (
        .clk_core       (clock),
        .rst_core_n     (1'b1),
        .clk_reg        (clock),
        .rst_reg_n      (1'b1),
        .mac_rx_tdata   (64'd0),
        .mac_rx_tkeep   (8'd0),
        .mac_rx_tlast   (1'b0),
        .mac_rx_tuser   (1'b0),
        .mac_rx_tvalid  (1'b0),
        .mac_rx_tready  (),
        .mac_desc_data  (),
        .mac_desc_first (),
        .mac_desc_last  (),
        .mac_desc_valid (),
        .mac_desc_ready (1'b0),
        .pc_req_valid   (1'b0),
        .pc_req_ready   (),
        .pc_req_station (4'd0),
        .pc_req_tone    (6'd0),
        .pc_rsp_valid   (),
        .pc_rsp_data    (),
        .pc_rsp_stale   (),
        .pc_rsp_slot    (),
        .pc_upd_valid   (),
        .pc_upd_station (),
        .reg_req        (1'b0),
        .reg_write      (1'b0),
        .reg_addr       (8'd0),
        .reg_wdata      (32'd0),
        .reg_ack        (),
        .reg_rdata      (),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    always #5 clock = ~clock;

    integer length [0:CHAINS-1];
    reg sent [0:CHAINS-1][0:MAX_CYCLES];
    reg seen [0:CHAINS-1][0:MAX_CYCLES];
    reg [31:0] lfsr [0:CHAINS-1];
    integer cycles;
    integer value;
    integer chain;
    integer cycle;
    integer delay;
    integer found;
    integer errors;
    integer failures;
    reg expected;
    reg matched;

    // Read each chain's recorded length
    initial begin
        cycles = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
                $display("SCAN FAIL no +length%0d given", chain);
                $finish;
            end
            length[chain] = value;
            if (length[chain] + 2 * TAIL > cycles)
                cycles = length[chain] + 2 * TAIL;
            lfsr[chain] = 32'hace1 + 32'h9e37 * chain;
        end
        if (cycles > MAX_CYCLES) begin
            $display("SCAN FAIL a chain is longer than the bench allows (%0d cycles)", MAX_CYCLES);
            $finish;
        end
        $display("scan: shifting %0d cycles through %0d chains", cycles, CHAINS);
    end

    // Present a pseudo-random bit on every chain before each rising edge, sample after it
    initial begin
        #1;
        for (cycle = 1; cycle <= cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
                scan_in[chain] = lfsr[chain][0];
                sent[chain][cycle] = lfsr[chain][0];
            end
            @(negedge clock);
            for (chain = 0; chain < CHAINS; chain = chain + 1)
                seen[chain][cycle] = scan_out[chain];
            if (cycle % 500 == 0)
                $display("scan: cycle %0d", cycle);
        end

        // Each flop inverts, so a chain of odd length returns the pattern inverted
        failures = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            errors = 0;
            for (cycle = length[chain]; cycle <= cycles; cycle = cycle + 1) begin
                expected = sent[chain][cycle - length[chain] + 1] ^ length[chain][0];
                if (seen[chain][cycle] !== expected)
                    errors = errors + 1;
            end

            // Find the delay at which the tail matches, to name a wrong length
            found = 0;
            for (delay = 1; delay <= cycles - TAIL && found == 0; delay = delay + 1) begin
                matched = 1'b1;
                for (cycle = cycles - TAIL + 1; cycle <= cycles; cycle = cycle + 1)
                    if (seen[chain][cycle] !== (sent[chain][cycle - delay + 1] ^ delay[0]))
                        matched = 1'b0;
                if (matched)
                    found = delay;
            end

            $display("scan: chain %0d length %0d (%0s), %0d bits checked, %0d wrong, pattern found after %0d flops",
                chain, length[chain], length[chain][0] ? "inverted" : "not inverted",
                cycles - length[chain] + 1, errors, found);
            if (errors != 0 || found != length[chain])
                failures = failures + 1;
        end

        if (failures == 0)
            $display("SCAN PASS %0d chains", CHAINS);
        else
            $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
        $finish;
    end

endmodule
