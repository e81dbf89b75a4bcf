// Line-locked resampler of the three corrected channels. The line loop gives
// the step and the line starts, the phase accumulator turns them into up to
// two pixel positions a cycle, and one interpolator per channel filters both
// pixel lanes. The accumulator runs two cycles behind the input register,
// which puts its pixels, their coefficients and the sample window in step at
// the tap multiply. Pixel metadata is delayed alongside the interpolators.
module resampler #(
    parameter TAPS = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [65:0] corrected,
    input  wire [19:0] pair_count,
    input  wire        line_edge_valid,
    input  wire [26:0] line_edge_time,
    input  wire        locked,
    input  wire [11:0] htotal,
    input  wire        step_override_en,
    input  wire [21:0] step_override,
    input  wire [3:0]  period_shift,
    input  wire [19:0] mark_pair,
    input  wire        mark_arm,
    output wire [21:0] step_now,
    output wire [1:0]  pix_valid,
    output wire [71:0] pix_data,
    output wire [23:0] pix_index,
    output wire [1:0]  pix_mark
);

    localparam DELAY = 6;

    // Line loop
    wire [21:0] step;
    wire        start_valid;
    wire [36:0] start_time;

    line_lock u_line_lock (
        .clk             (clk),
        .rst_n           (rst_n),
        .line_edge_valid (line_edge_valid),
        .line_edge_time  (line_edge_time),
        .locked          (locked),
        .htotal          (htotal),
        .period_shift    (period_shift),
        .step_override_en(step_override_en),
        .step_override   (step_override),
        .step            (step),
        .start_valid     (start_valid),
        .start_time      (start_time)
    );

    // Pixel positions
    wire [1:0]  position_valid;
    wire [1:0]  position_offset;
    wire [11:0] position_phase;
    wire [23:0] position_index;
    wire        position_mark;

    phase_accumulator u_phase_accumulator (
        .clk        (clk),
        .rst_n      (rst_n),
        .pair_count (pair_count),
        .enable     (locked || step_override_en),
        .step       (step),
        .start_valid(start_valid),
        .start_time (start_time),
        .mark_pair  (mark_pair),
        .mark_arm   (mark_arm),
        .step_now   (step_now),
        .valid      (position_valid),
        .offset     (position_offset),
        .phase      (position_phase),
        .index      (position_index),
        .mark       (position_mark)
    );

    // Coefficients, one cycle behind the positions
    wire [TAPS*20-1:0] coefficients;

    coefficient_table #(
        .TAPS(TAPS)
    ) u_coefficient_table (
        .clk         (clk),
        .rst_n       (rst_n),
        .phase       (position_phase),
        .coefficients(coefficients)
    );

    // Offsets in step with the coefficients
    reg [1:0] tap_offset;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_offset <= 2'b00;
        end else begin
            tap_offset <= position_offset;
        end
    end

    // Metadata delay to the interpolator outputs
    reg [DELAY*27-1:0] metadata;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            metadata <= {DELAY*27{1'b0}};
        end else begin
            metadata <= {metadata[(DELAY-1)*27-1:0], position_mark, position_index, position_valid};
        end
    end

    assign pix_valid = metadata[(DELAY-1)*27 +: 2];
    assign pix_index = metadata[(DELAY-1)*27+2 +: 24];

    // The accumulator takes both pixels of a cycle from the same pair, so the
    // pair marker holds for whichever slot is valid. A marked pair whose slot 0
    // pixel lies before the window is then still caught by its slot 1 pixel.
    assign pix_mark = pix_valid & {2{metadata[(DELAY-1)*27+26]}};

    // Interpolators
    wire [23:0] pixel0;
    wire [23:0] pixel1;
    wire [23:0] pixel2;

    interpolator #(
        .TAPS(TAPS)
    ) u_interpolator0 (
        .clk         (clk),
        .rst_n       (rst_n),
        .sample_pair (corrected[21:0]),
        .offset      (tap_offset),
        .coefficients(coefficients),
        .pixel       (pixel0)
    );

    interpolator #(
        .TAPS(TAPS)
    ) u_interpolator1 (
        .clk         (clk),
        .rst_n       (rst_n),
        .sample_pair (corrected[43:22]),
        .offset      (tap_offset),
        .coefficients(coefficients),
        .pixel       (pixel1)
    );

    interpolator #(
        .TAPS(TAPS)
    ) u_interpolator2 (
        .clk         (clk),
        .rst_n       (rst_n),
        .sample_pair (corrected[65:44]),
        .offset      (tap_offset),
        .coefficients(coefficients),
        .pixel       (pixel2)
    );

    assign pix_data = {pixel2[23:12], pixel1[23:12], pixel0[23:12], pixel2[11:0], pixel1[11:0], pixel0[11:0]};

endmodule
