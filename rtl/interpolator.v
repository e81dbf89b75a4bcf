// Polyphase interpolator of one channel for both pixel lanes. Corrected
// sample pairs shift through a window of four pairs around the centre pair.
// Each lane picks its taps by its sample offset, multiplies them by its own
// coefficients in two halves, adds the products and rounds and clips the sum
// to a 12-bit pixel.
module interpolator #(
    parameter TAPS = 4
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire [21:0]        sample_pair,
    input  wire [1:0]         offset,
    input  wire [TAPS*20-1:0] coefficients,
    output wire [23:0]        pixel
);

    localparam HALF = TAPS / 2;
    localparam FIRST = 3 - TAPS / 2;

    // Sample window
    reg [87:0] window;
    reg [TAPS*20-1:0] coefficient_copy;
    reg [1:0] offset_copy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window           <= 88'd0;
            coefficient_copy <= {TAPS*20{1'b0}};
            offset_copy      <= 2'b00;
        end else begin
            window           <= {window[65:0], sample_pair};
            coefficient_copy <= coefficients;
            offset_copy      <= offset;
        end
    end

    // Samples 2n-2 to 2n+5 in order, pair n being the centre pair. Fewer
    // than six taps leave the outer samples unread.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [87:0] samples = {window[21:0], window[43:22], window[65:44], window[87:66]};
    /* verilator lint_on UNUSEDSIGNAL */

    wire [TAPS*44-1:0] products;

    genvar lane;
    genvar tap;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
            for (tap = 0; tap < TAPS; tap = tap + 1) begin : g_tap
                wire [9:0] coefficient = coefficient_copy[(lane*TAPS+tap)*10 +: 10];
                wire [10:0] sample = offset_copy[lane] ? samples[(FIRST+tap+1)*11 +: 11] : samples[(FIRST+tap)*11 +: 11];

                reg  [15:0] low_product;
                reg  signed [16:0] high_product;
                reg  signed [21:0] product;

                // Tap select and partial products
                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        low_product  <= 16'd0;
                        high_product <= 17'sd0;
                    end else begin
                        low_product  <= sample * coefficient[4:0];
                        high_product <= $signed({1'b0, sample}) * $signed(coefficient[9:5]);
                    end
                end

                // Product
                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        product <= 22'sd0;
                    end else begin
                        product <= (high_product <<< 5) + $signed({6'd0, low_product});
                    end
                end

                assign products[(lane*TAPS+tap)*22 +: 22] = product;
            end
        end
    endgenerate

    // Adder tree, rounding constant in the lower half
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_sum
            reg signed [23:0] lower_sum;
            reg signed [23:0] upper_sum;
            reg signed [23:0] lower;
            reg signed [23:0] upper;
            reg [11:0] value;
            /* verilator lint_off UNUSEDSIGNAL */
            wire signed [23:0] total = lower + upper;
            /* verilator lint_on UNUSEDSIGNAL */
            integer k;

            always @* begin
                lower_sum = 24'sd64;
                for (k = 0; k < HALF; k = k + 1) begin
                    lower_sum = lower_sum + {{2{products[(lane*TAPS+k)*22+21]}}, products[(lane*TAPS+k)*22 +: 22]};
                end
                upper_sum = 24'sd0;
                for (k = HALF; k < TAPS; k = k + 1) begin
                    upper_sum = upper_sum + {{2{products[(lane*TAPS+k)*22+21]}}, products[(lane*TAPS+k)*22 +: 22]};
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    lower <= 24'sd0;
                    upper <= 24'sd0;
                end else begin
                    lower <= lower_sum;
                    upper <= upper_sum;
                end
            end

            // Final add, round and clip
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 12'd0;
                end else if (total[23]) begin
                    value <= 12'd0;
                end else if (|total[22:19]) begin
                    value <= 12'd4095;
                end else begin
                    value <= total[18:7];
                end
            end

            assign pixel[lane*12 +: 12] = value;
        end
    endgenerate

endmodule
