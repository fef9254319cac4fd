// Register port front end

module bfm_regport (
    input  wire        clk,
    input  wire        rst,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,
    output wire        cross_req,
    output wire        cross_write,
    output wire [7:0]  cross_addr,
    output wire [31:0] cross_wdata,
    input  wire        cross_ack,
    input  wire [31:0] cross_rdata
);

    localparam IDLE = 2'd0;
    localparam WAIT = 2'd1;
    localparam DONE = 2'd2;

    // synchronize the core acknowledge
    wire ack_sync;

    bfm_sync u_ack_sync (
        .clk (clk),
        .d   (cross_ack),
        .q   (ack_sync)
    );

    reg [1:0]  state;
    reg        request;
    reg        acknowledge;
    reg        hold_write;
    reg [7:0]  hold_addr;
    reg [31:0] hold_wdata;
    reg [31:0] read_data;

    // The request rises one cycle after the capture, so the held access is stable
    // for a full cycle before the core can sample it.
    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            request <= 1'b0;
            acknowledge <= 1'b0;
            hold_write <= 1'b0;
            hold_addr <= 8'd0;
            hold_wdata <= 32'd0;
            read_data <= 32'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (reg_req && !ack_sync) begin
                        hold_write <= reg_write;
                        hold_addr <= reg_addr;
                        hold_wdata <= reg_wdata;
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (ack_sync) begin
                        read_data <= cross_rdata;
                        request <= 1'b0;
                        acknowledge <= 1'b1;
                        state <= DONE;
                    end else begin
                        request <= 1'b1;
                    end
                end
                default: begin
                    if (!reg_req && !ack_sync) begin
                        acknowledge <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    assign cross_req   = request;
    assign cross_write = hold_write;
    assign cross_addr  = hold_addr;
    assign cross_wdata = hold_wdata;
    assign reg_ack     = acknowledge;
    assign reg_rdata   = read_data;

endmodule
