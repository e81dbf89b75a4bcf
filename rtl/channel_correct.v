// Offset and gain correction of one channel, two samples a cycle. The first
// stage subtracts the offset and multiplies by the low and the high six gain
// bits. The second stage adds the two partial products, rounds off nine
// fraction bits and clips to 11 bits.
module channel_correct (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [19:0] sample_pair,
    input  wire [10:0] offset,
    input  wire [11:0] gain,
    output reg  [21:0] corrected_pair
);

    wire signed [11:0] offset_wide = $signed({offset[10], offset});
    wire signed [6:0]  gain_low    = $signed({1'b0, gain[5:0]});
    wire signed [6:0]  gain_high   = $signed({1'b0, gain[11:6]});

    genvar i;
    generate
        for (i = 0; i < 2; i = i + 1) begin : lane

            reg signed [18:0] product_low;
            reg signed [18:0] product_high;

            // Offset subtract and partial products
            wire signed [11:0] difference = $signed({2'b00, sample_pair[10*i +: 10]}) - offset_wide;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    product_low  <= 19'sd0;
                    product_high <= 19'sd0;
                end else begin
                    product_low  <= difference * gain_low;
                    product_high <= difference * gain_high;
                end
            end

            // Sum, round and clip
            wire signed [24:0] low_wide = {{6{product_low[18]}}, product_low};
            wire signed [24:0] product  = $signed({product_high, 6'd0}) + low_wide + 25'sd256;
            wire signed [24:0] scaled   = product >>> 9;
            wire        [10:0] clipped  = scaled[24] ? 11'd0 : (|scaled[23:11]) ? 11'd2047 : scaled[10:0];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    corrected_pair[11*i +: 11] <= 11'd0;
                end else begin
                    corrected_pair[11*i +: 11] <= clipped;
                end
            end

        end
    endgenerate

endmodule
