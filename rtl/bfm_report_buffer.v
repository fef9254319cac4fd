// Report buffer macro

module bfm_report_buffer (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        write_open,
    input  wire        we,
    input  wire [6:0]  waddr,
    input  wire [63:0] wdata,
    input  wire        read_open,
    input  wire        re,
    input  wire [6:0]  raddr,
    output wire [63:0] rdata
);

    // The write and read enables are decoded from several registers, so each clock
    // runs on a registered superset of its enable: while the unpacker is in a report
    // body and while the extractor holds a report.
    wire write_clock;
    wire read_clock;

    bfm_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_open | rst),
        .test_enable (scan_en),
        .gclk        (write_clock)
    );

    bfm_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_open | rst),
        .test_enable (scan_en),
        .gclk        (read_clock)
    );

    // check that each enable covers its accesses
    always @(posedge clk) begin
        if (!rst) begin
            assert (!we || write_open);
            assert (!re || read_open);
        end
    end

    fakeregfile_128x64 u_macro (
        .wclk      (write_clock),
        .wen_in    (we),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}}),
        .rclk      (read_clock),
        .ren_in    (re),
        .raddr_in  (raddr),
        .rdata_out (rdata)
    );

endmodule
