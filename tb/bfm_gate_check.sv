// SRAM clock gate checkers

`timescale 1ns/1ps

// A macro enabled at a core clock edge must see its own clock pin rise at that edge.
module bfm_gate_check (
    input wire clk,
    input wire enable,
    input wire macro_clock
);

    realtime edge_time = -1.0;
    realtime rise_time = -2.0;
    logic    armed = 1'b0;

    // note the edge and the enable that the macro samples there
    always @(posedge clk) begin
        edge_time <= $realtime;
        armed     <= enable === 1'b1;
    end

    always @(posedge macro_clock) rise_time = $realtime;

    // Compare at mid-cycle, because the gated edge and the core edge fall in one time
    // step in either order.
    always @(negedge clk) begin
        if (armed && rise_time != edge_time)
            $error("enabled at the core clock edge of %0.3f ns, but the macro clock pin did not rise", edge_time);
    end

endmodule

module bfm_store_gate_check (
    input wire       clk,
    input wire [8:0] enable,
    input wire [8:0] macro_clock
);

    for (genvar bank = 0; bank < 3; bank++) begin : g_bank
        for (genvar slice = 0; slice < 3; slice++) begin : g_slice
            bfm_gate_check u_check (
                .clk         (clk),
                .enable      (enable[3 * bank + slice]),
                .macro_clock (macro_clock[3 * bank + slice])
            );
        end
    end

endmodule

module bfm_buffer_gate_check (
    input wire clk,
    input wire write_enable,
    input wire write_clock,
    input wire read_enable,
    input wire read_clock
);

    bfm_gate_check u_write (
        .clk         (clk),
        .enable      (write_enable),
        .macro_clock (write_clock)
    );

    bfm_gate_check u_read (
        .clk         (clk),
        .enable      (read_enable),
        .macro_clock (read_clock)
    );

endmodule

// Bind by module name, so that a flat netlist, which has neither module, takes no checker.
bind bfm_store bfm_store_gate_check u_gate_check (
    .clk         (clk),
    .enable      ({g_bank[2].g_slice[2].u_macro.u_macro.ce_in, g_bank[2].g_slice[1].u_macro.u_macro.ce_in,
                   g_bank[2].g_slice[0].u_macro.u_macro.ce_in, g_bank[1].g_slice[2].u_macro.u_macro.ce_in,
                   g_bank[1].g_slice[1].u_macro.u_macro.ce_in, g_bank[1].g_slice[0].u_macro.u_macro.ce_in,
                   g_bank[0].g_slice[2].u_macro.u_macro.ce_in, g_bank[0].g_slice[1].u_macro.u_macro.ce_in,
                   g_bank[0].g_slice[0].u_macro.u_macro.ce_in}),
    .macro_clock ({g_bank[2].g_slice[2].u_macro.u_macro.clk, g_bank[2].g_slice[1].u_macro.u_macro.clk,
                   g_bank[2].g_slice[0].u_macro.u_macro.clk, g_bank[1].g_slice[2].u_macro.u_macro.clk,
                   g_bank[1].g_slice[1].u_macro.u_macro.clk, g_bank[1].g_slice[0].u_macro.u_macro.clk,
                   g_bank[0].g_slice[2].u_macro.u_macro.clk, g_bank[0].g_slice[1].u_macro.u_macro.clk,
                   g_bank[0].g_slice[0].u_macro.u_macro.clk})
);

bind bfm_report_buffer bfm_buffer_gate_check u_gate_check (
    .clk          (clk),
    .write_enable (u_macro.wen_in),
    .write_clock  (u_macro.wclk),
    .read_enable  (u_macro.ren_in),
    .read_clock   (u_macro.rclk)
);
