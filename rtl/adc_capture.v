// Input registers of the ADC bus and the pair counter
module adc_capture (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [59:0] adc_sample,
    input  wire        adc_hsync,
    input  wire        adc_vsync,
    output reg  [59:0] sample_q,
    output reg         hsync_q,
    output reg         vsync_q,
    output reg  [19:0] pair_count
);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_q   <= 60'd0;
            hsync_q    <= 1'b0;
            vsync_q    <= 1'b0;
            pair_count <= 20'd0;
        end else begin
            sample_q   <= adc_sample;
            hsync_q    <= adc_hsync;
            vsync_q    <= adc_vsync;
            pair_count <= pair_count + 20'd1;
        end
    end

endmodule
