// Polyphase interpolator of one channel for both pixel lanes. Corrected
// sample pairs shift through a window of four pairs around the centre pair.
// Each lane picks its taps by its sample offset and multiplies them by its
// own full coefficients in one stage, then adds the products, rounds and
// clips the sum to a 12-bit pixel in the next.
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

                reg signed [21:0] product;

                // Tap select and product
                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        product <= 22'sd0;
                    end else begin
                        product <= $signed({1'b0, sample}) * $signed(coefficient);
                    end
                end

                assign products[(lane*TAPS+tap)*22 +: 22] = product;
            end
        end
    endgenerate

    // Sum of taps, round and clip
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_sum
            /* verilator lint_off UNUSEDSIGNAL */
            reg signed [23:0] total;
            /* verilator lint_on UNUSEDSIGNAL */
            reg [11:0] value;
            reg [11:0] value_delay;
            reg [11:0] value_out;
            integer k;

            always @* begin
                total = 24'sd64;
                for (k = 0; k < TAPS; k = k + 1) begin
                    total = total + {{2{products[(lane*TAPS+k)*22+21]}}, products[(lane*TAPS+k)*22 +: 22]};
                end
            end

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

            // The pixel is held two more cycles, where the bus is narrowest,
            // to keep four cycles from the window to the pixel. The
            // resampler's metadata delay and the 12-cycle count rest on them.
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    value_delay <= 12'd0;
                    value_out   <= 12'd0;
                end else begin
                    value_delay <= value;
                    value_out   <= value_delay;
                end
            end

            assign pixel[lane*12 +: 12] = value_out;
        end
    endgenerate

endmodule
