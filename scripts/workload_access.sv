// Workload access counters

module bfm_sram_counter (
    input wire clk,
    input wire ce,
    input wire we
);

    longint reads = 0;
    longint writes = 0;
    longint idle = 0;

    always @(posedge clk) begin
        if (ce && we) writes++;
        else if (ce) reads++;
        else idle++;
    end

    final $display("ACCESS sram %m %0d %0d %0d", reads, writes, idle);

endmodule

module bfm_buffer_counter (
    input wire clk,
    input wire we,
    input wire re
);

    longint writes = 0;
    longint reads = 0;
    longint both = 0;
    longint idle = 0;

    always @(posedge clk) begin
        if (we) writes++;
        if (re) reads++;
        if (we && re) both++;
        if (!we && !re) idle++;
    end

    final $display("ACCESS buffer %m %0d %0d %0d %0d", writes, reads, both, idle);

endmodule

module bfm_gate_counter (
    input wire clk,
    input wire enable,
    input wire test_enable
);

    longint open = 0;
    longint closed = 0;

    // The cell latches its enable while the clock is low, so the value just before the
    // rising edge decides whether that edge passes.
    always @(posedge clk) begin
        if (enable || test_enable) open++;
        else closed++;
    end

    final $display("ACCESS gate %m %0d %0d", open, closed);

endmodule

module bfm_cycle_counter (
    input wire clk_core,
    input wire clk_reg,
    input wire rst_core_n
);

    longint core = 0;
    longint regs = 0;
    longint in_reset = 0;
    string  dump;

    always @(posedge clk_core) begin
        core++;
        if (!rst_core_n) in_reset++;
    end

    always @(posedge clk_reg) regs++;

    // dump the design when the run names a file
    initial begin
        if ($value$plusargs("vcd=%s", dump)) begin
            $dumpfile(dump);
            $dumpvars;
        end
    end

    final $display("ACCESS cycles %0d %0d %0d", core, regs, in_reset);

endmodule

bind bfm_sram_256x64 bfm_sram_counter u_access (.clk(clk), .ce(ce), .we(we));
bind bfm_report_buffer bfm_buffer_counter u_access (.clk(clk), .we(we), .re(re));
bind bfm_clock_gate bfm_gate_counter u_access (.clk(clk), .enable(enable), .test_enable(test_enable));
bind bfm bfm_cycle_counter u_access (.clk_core(clk_core), .clk_reg(clk_reg), .rst_core_n(rst_core_n));
