// Two-flop synchronizer

module bfm_sync (
    input  wire clk,
    input  wire d,
    output wire q
);

    reg meta;
    reg sync;

    always @(posedge clk) begin
        meta <= d;
        sync <= meta;
    end

    assign q = sync;

endmodule
