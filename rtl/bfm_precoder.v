// Precoder port

module bfm_precoder (
    input  wire         clk,
    input  wire         rst,
    input  wire         req_valid,
    output wire         req_ready,
    input  wire [3:0]   req_station,
    input  wire [5:0]   req_tone,
    input  wire         pc_block,
    output wire [3:0]   lookup_station,
    input  wire [3:0]   lookup_slot,
    input  wire         lookup_valid,
    input  wire         lookup_stale,
    output wire         rd_valid,
    output wire [2:0]   rd_bank,
    output wire [3:0]   rd_slot,
    output wire [5:0]   rd_tone,
    input  wire [191:0] rd_data,
    output wire         rsp_valid,
    output wire [191:0] rsp_data,
    output wire         rsp_stale,
    output wire [3:0]   rsp_slot
);

    // edge 0, port register
    reg       port_valid;
    reg [3:0] port_station;
    reg [5:0] port_tone;

    // edge 1, lookup register
    reg       found_valid;
    reg       found_read;
    reg [2:0] found_bank;
    reg [3:0] found_slot;
    reg       found_stale;
    reg [5:0] found_tone;

    // edges 2 and 3, waiting on the store
    reg       read_valid;
    reg [3:0] read_slot;
    reg       read_stale;
    reg       mux_valid;
    reg [3:0] mux_slot;
    reg       mux_stale;

    // edge 4, output register
    reg         out_valid;
    reg [191:0] out_data;
    reg         out_stale;
    reg [3:0]   out_slot;

    assign req_ready = ~pc_block;

    always @(posedge clk) begin
        if (rst) begin
            port_valid  <= 1'b0;
            found_valid <= 1'b0;
            found_read  <= 1'b0;
            found_bank  <= 3'd0;
            read_valid  <= 1'b0;
            mux_valid   <= 1'b0;
            out_valid   <= 1'b0;
        end else begin
            port_valid  <= req_valid & ~pc_block;
            found_valid <= port_valid;
            found_read  <= port_valid & lookup_valid;
            found_bank  <= {3{port_valid & lookup_valid}} &
                           {lookup_slot[3:2] == 2'd2, lookup_slot[3:2] == 2'd1, lookup_slot[3:2] == 2'd0};
            read_valid  <= found_valid;
            mux_valid   <= read_valid;
            out_valid   <= mux_valid;
        end
    end

    // The store's mux register returns zero after an edge with no read, which
    // gives the zero word for a station without a matrix.
    always @(posedge clk) begin
        port_station <= req_station;
        port_tone    <= req_tone;
        found_slot   <= lookup_slot;
        found_stale  <= lookup_stale;
        found_tone   <= port_tone;
        read_slot    <= found_slot;
        read_stale   <= found_stale;
        mux_slot     <= read_slot;
        mux_stale    <= read_stale;
        out_data     <= rd_data;
        out_stale    <= mux_stale;
        out_slot     <= mux_slot;
    end

    assign lookup_station = port_station;
    assign rd_valid       = found_read;
    assign rd_bank        = found_bank;
    assign rd_slot        = found_slot;
    assign rd_tone        = found_tone;
    assign rsp_valid      = out_valid;
    assign rsp_data       = out_data;
    assign rsp_stale      = out_stale;
    assign rsp_slot       = out_slot;

endmodule
