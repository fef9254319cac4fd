// Change monitor

module bfm_change_monitor (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         cmp_valid,
    input  wire [191:0] cmp_new,
    input  wire [191:0] cmp_old,
    input  wire         cmp_old_valid,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [9:0]   cmp_tag,
    // verilator lint_on UNUSEDSIGNAL
    output wire         total_valid,
    output wire [23:0]  total,
    output wire         total_prior_valid
);

    // One's complement of a negative difference, with its sign kept apart so the
    // adder tree adds the missing one.
    function [12:0] difference;
        input [11:0] new_value;
        input [11:0] old_value;
        reg   [12:0] exact;
        begin
            exact      = {new_value[11], new_value} - {old_value[11], old_value};
            difference = {exact[12], exact[11:0] ^ {12{exact[12]}}};
        end
    endfunction

    function [13:0] group_sum;
        input [47:0] magnitude;
        input [3:0]  negative;
        begin
            group_sum = {2'b00, magnitude[11:0]} + {2'b00, magnitude[23:12]} +
                        {2'b00, magnitude[35:24]} + {2'b00, magnitude[47:36]} +
                        {13'd0, negative[0]} + {13'd0, negative[1]} +
                        {13'd0, negative[2]} + {13'd0, negative[3]};
        end
    endfunction

    // pipeline state
    reg         first_valid;
    reg         first_odd;
    reg         first_opens;
    reg         first_closes;
    reg [191:0] magnitude;
    reg [15:0]  negative;
    reg         second_valid;
    reg         second_odd;
    reg         second_opens;
    reg         second_closes;
    reg [55:0]  groups;
    reg         pair_valid;
    reg         pair_opens;
    reg         pair_closes;
    reg [15:0]  even_distance;
    reg [15:0]  odd_distance;
    reg [23:0]  running_total;
    reg         done;
    reg         prior_valid;

    // gate the clock while idle
    wire gated_clk;

    bfm_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (cmp_valid | first_valid | second_valid | pair_valid | done | rst),
        .test_enable (scan_en),
        .gclk        (gated_clk)
    );

    // valid bits
    always @(posedge gated_clk) begin
        if (rst) begin
            first_valid  <= 1'b0;
            second_valid <= 1'b0;
            pair_valid   <= 1'b0;
            done         <= 1'b0;
        end else begin
            first_valid  <= cmp_valid;
            second_valid <= first_valid;
            pair_valid   <= second_valid & second_odd;
            done         <= pair_valid & pair_closes;
        end
    end

    // take component differences
    always @(posedge gated_clk) begin
        first_odd    <= cmp_tag[0];
        first_opens  <= cmp_tag[5:0] == 6'd1;
        first_closes <= cmp_tag[5:0] == 6'd63;
    end

    genvar component;
    generate
        for (component = 0; component < 16; component = component + 1) begin : g_component
            always @(posedge gated_clk) begin
                {negative[component], magnitude[12*component +: 12]} <=
                    difference(cmp_new[12*component +: 12], cmp_old[12*component +: 12]);
            end
        end
    endgenerate

    always @(posedge gated_clk) begin
        if (cmp_valid && cmp_tag[5:0] == 6'd0) begin
            prior_valid <= cmp_old_valid;
        end
    end

    // add components in groups of four
    always @(posedge gated_clk) begin
        second_odd    <= first_odd;
        second_opens  <= first_opens;
        second_closes <= first_closes;
    end

    genvar group;
    generate
        for (group = 0; group < 4; group = group + 1) begin : g_group
            always @(posedge gated_clk) begin
                groups[14*group +: 14] <= group_sum(magnitude[48*group +: 48], negative[4*group +: 4]);
            end
        end
    endgenerate

    // A tone distance is at most 16 x 4095, so sixteen bits hold it.
    wire [15:0] distance = {2'b00, groups[13:0]} + {2'b00, groups[27:14]} +
                           {2'b00, groups[41:28]} + {2'b00, groups[55:42]};

    always @(posedge gated_clk) begin
        pair_opens   <= second_opens;
        pair_closes  <= second_closes;
        odd_distance <= distance;
        if (second_valid && !second_odd) begin
            even_distance <= distance;
        end
    end

    // add the pair to the report total
    wire [23:0] base = pair_opens ? 24'd0 : running_total;
    wire [24:0] sum  = {1'b0, base} + {9'd0, even_distance} + {9'd0, odd_distance};

    always @(posedge gated_clk) begin
        if (pair_valid) begin
            running_total <= sum[24] ? 24'hFFFFFF : sum[23:0];
        end
    end

    assign total_valid       = done;
    assign total             = running_total;
    assign total_prior_valid = prior_valid;

endmodule
