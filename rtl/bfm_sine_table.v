// Sine and cosine lookup

module bfm_sine_table (
    input  wire        clk,
    input  wire        rst,
    input  wire [9:0]  angle,
    output reg  [11:0] sine_base,
    output reg         sine_negate,
    output reg  [11:0] cosine_base,
    output reg         cosine_negate
);

    // quarter wave T[256] down to T[0], T[k] = round(2048 sin(k pi/512))
    localparam [257*12-1:0] QUARTER = {
        12'd2048, 12'd2048, 12'd2048, 12'd2048, 12'd2047, 12'd2047, 12'd2047, 12'd2046,
        12'd2046, 12'd2045, 12'd2044, 12'd2043, 12'd2042, 12'd2041, 12'd2040, 12'd2039,
        12'd2038, 12'd2037, 12'd2036, 12'd2034, 12'd2033, 12'd2031, 12'd2029, 12'd2028,
        12'd2026, 12'd2024, 12'd2022, 12'd2020, 12'd2018, 12'd2016, 12'd2013, 12'd2011,
        12'd2009, 12'd2006, 12'd2004, 12'd2001, 12'd1998, 12'd1995, 12'd1993, 12'd1990,
        12'd1987, 12'd1984, 12'd1980, 12'd1977, 12'd1974, 12'd1970, 12'd1967, 12'd1963,
        12'd1960, 12'd1956, 12'd1952, 12'd1949, 12'd1945, 12'd1941, 12'd1937, 12'd1932,
        12'd1928, 12'd1924, 12'd1920, 12'd1915, 12'd1911, 12'd1906, 12'd1902, 12'd1897,
        12'd1892, 12'd1887, 12'd1882, 12'd1877, 12'd1872, 12'd1867, 12'd1862, 12'd1857,
        12'd1851, 12'd1846, 12'd1840, 12'd1835, 12'd1829, 12'd1824, 12'd1818, 12'd1812,
        12'd1806, 12'd1800, 12'd1794, 12'd1788, 12'd1782, 12'd1776, 12'd1769, 12'd1763,
        12'd1757, 12'd1750, 12'd1744, 12'd1737, 12'd1730, 12'd1724, 12'd1717, 12'd1710,
        12'd1703, 12'd1696, 12'd1689, 12'd1682, 12'd1674, 12'd1667, 12'd1660, 12'd1652,
        12'd1645, 12'd1637, 12'd1630, 12'd1622, 12'd1615, 12'd1607, 12'd1599, 12'd1591,
        12'd1583, 12'd1575, 12'd1567, 12'd1559, 12'd1551, 12'd1543, 12'd1534, 12'd1526,
        12'd1517, 12'd1509, 12'd1500, 12'd1492, 12'd1483, 12'd1475, 12'd1466, 12'd1457,
        12'd1448, 12'd1439, 12'd1430, 12'd1421, 12'd1412, 12'd1403, 12'd1394, 12'd1385,
        12'd1375, 12'd1366, 12'd1357, 12'd1347, 12'd1338, 12'd1328, 12'd1319, 12'd1309,
        12'd1299, 12'd1289, 12'd1280, 12'd1270, 12'd1260, 12'd1250, 12'd1240, 12'd1230,
        12'd1220, 12'd1210, 12'd1200, 12'd1190, 12'd1179, 12'd1169, 12'd1159, 12'd1148,
        12'd1138, 12'd1127, 12'd1117, 12'd1106, 12'd1096, 12'd1085, 12'd1074, 12'd1064,
        12'd1053, 12'd1042, 12'd1031, 12'd1020, 12'd1009, 12'd999, 12'd988, 12'd976,
        12'd965, 12'd954, 12'd943, 12'd932, 12'd921, 12'd910, 12'd898, 12'd887,
        12'd876, 12'd864, 12'd853, 12'd841, 12'd830, 12'd818, 12'd807, 12'd795,
        12'd784, 12'd772, 12'd760, 12'd749, 12'd737, 12'd725, 12'd714, 12'd702,
        12'd690, 12'd678, 12'd666, 12'd654, 12'd642, 12'd630, 12'd619, 12'd607,
        12'd595, 12'd582, 12'd570, 12'd558, 12'd546, 12'd534, 12'd522, 12'd510,
        12'd498, 12'd485, 12'd473, 12'd461, 12'd449, 12'd436, 12'd424, 12'd412,
        12'd400, 12'd387, 12'd375, 12'd363, 12'd350, 12'd338, 12'd325, 12'd313,
        12'd301, 12'd288, 12'd276, 12'd263, 12'd251, 12'd238, 12'd226, 12'd213,
        12'd201, 12'd188, 12'd176, 12'd163, 12'd151, 12'd138, 12'd126, 12'd113,
        12'd100, 12'd88, 12'd75, 12'd63, 12'd50, 12'd38, 12'd25, 12'd13,
        12'd0
    };

    wire [1:0]  quadrant = angle[9:8];
    wire [8:0]  near_index = {1'b0, angle[7:0]};
    wire [8:0]  far_index = 9'd256 - near_index;

    // fold into the quadrant, then look up
    wire [8:0]  sine_index = quadrant[0] ? far_index : near_index;
    wire [8:0]  cosine_index = quadrant[0] ? near_index : far_index;
    wire [11:0] sine_magnitude = QUARTER[12*sine_index +: 12];
    wire [11:0] cosine_magnitude = QUARTER[12*cosine_index +: 12];
    wire        sine_negative = quadrant[1];
    wire        cosine_negative = quadrant[1] ^ quadrant[0];

    // Keep the sign apart, so the multiplier negates and no adder is needed here.
    // A magnitude of 2048 becomes +2047 or the base -2048 itself.
    always @(posedge clk) begin
        if (rst) begin
            sine_base <= 12'd0;
            sine_negate <= 1'b0;
            cosine_base <= 12'd0;
            cosine_negate <= 1'b0;
        end else begin
            sine_base <= sine_magnitude[11] ? (sine_negative ? 12'h800 : 12'h7ff) : sine_magnitude;
            sine_negate <= sine_negative & ~sine_magnitude[11];
            cosine_base <= cosine_magnitude[11] ? (cosine_negative ? 12'h800 : 12'h7ff) : cosine_magnitude;
            cosine_negate <= cosine_negative & ~cosine_magnitude[11];
        end
    end

endmodule
