module bfm_sine_table (
    input  wire [9:0]  angle,
    output wire [11:0] sine,
    output wire [11:0] cosine
);
endmodule
