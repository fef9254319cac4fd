// Clock gate model for the project's own simulations

module ICGx2_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg open;

    // latch the enable while the clock is low
    always @(*) begin
        if (!CLK) begin
            open = ENA | SE;
        end
    end

    assign GCLK = CLK & open;

endmodule
