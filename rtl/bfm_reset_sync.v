// Reset synchronizer

module bfm_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst
);

    reg meta;
    reg sync;

    // assert and release on this clock
    always @(posedge clk) begin
        meta <= ~rst_n;
        sync <= meta;
    end

    // tester drives the reset directly
    assign rst = test_mode ? ~rst_n : sync;

endmodule
