// Offset and gain correction of one channel, two samples a cycle. The first
// stage subtracts the offset from each sample and registers the gain beside
// the differences. The second multiplies each difference by the gain, rounds
// off nine fraction bits and clips to 11 bits.
module channel_correct (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [19:0] sample_pair,
    input  wire [10:0] offset,
    input  wire [11:0] gain,
    output reg  [21:0] corrected_pair
);

    wire signed [11:0] offset_wide = $signed({offset[10], offset});

    // The gain is taken in the same cycle as the offset, so a sample pair
    // keeps the gain in force when it arrived even if the gain changes next.
    reg [11:0] gain_copy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_copy <= 12'd0;
        end else begin
            gain_copy <= gain;
        end
    end

    wire signed [12:0] gain_wide = $signed({1'b0, gain_copy});

    genvar i;
    generate
        for (i = 0; i < 2; i = i + 1) begin : lane

            reg signed [11:0] difference;

            // Offset subtract
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    difference <= 12'sd0;
                end else begin
                    difference <= $signed({2'b00, sample_pair[10*i +: 10]}) - offset_wide;
                end
            end

            // Gain multiply, round and clip
            wire signed [24:0] product = difference * gain_wide + 25'sd256;
            wire signed [24:0] scaled  = product >>> 9;
            wire        [10:0] clipped = scaled[24] ? 11'd0 : (|scaled[23:11]) ? 11'd2047 : scaled[10:0];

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
