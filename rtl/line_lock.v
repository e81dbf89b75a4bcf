// Line loop of the resampler. On every accepted line edge it filters the line
// period, predicts the next line start one line ahead (corrected by half the
// phase error of the previous prediction) and then divides the period by
// htotal serially to give the step of the next line. The start and its step
// leave together once the division is done. The work is spread over a short
// sequence of single-add steps.
module line_lock (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        line_edge_valid,
    input  wire [26:0] line_edge_time,
    input  wire        locked,
    input  wire [11:0] htotal,
    input  wire [3:0]  period_shift,
    input  wire        step_override_en,
    input  wire [21:0] step_override,
    output reg  [21:0] step,
    output reg         start_valid,
    output reg  [36:0] start_time
);

    localparam [2:0] IDLE       = 3'd0;
    localparam [2:0] MEASURE    = 3'd1;
    localparam [2:0] COMPARE    = 3'd2;
    localparam [2:0] CORRECT    = 3'd3;
    localparam [2:0] UPDATE     = 3'd4;
    localparam [2:0] PREDICT    = 3'd5;
    localparam [2:0] DIVIDE     = 3'd6;
    localparam [2:0] FINISH     = 3'd7;

    localparam [21:0] STEP_ONE = 22'h010000;

    reg [2:0] state;

    reg [26:0] edge_time;
    reg [26:0] edge_previous;
    reg        edge_previous_valid;
    reg [35:0] error;
    reg [31:0] measured;
    reg [32:0] delta;
    reg [31:0] period;
    reg        tracking;
    reg [36:0] base;
    reg        prediction_valid;

    reg [11:0] remainder;
    reg [31:0] quotient;
    reg [4:0]  bit_count;
    reg [21:0] step_loop;

    // Half the phase error. In lock the loop tracks (filters the period and
    // corrects the phase) once a measured line agrees with the period to within
    // two samples, and goes on while the error stays within 1024 samples. Until
    // then it takes the measured line as before lock, so that a stray edge or
    // an edge that moves during acquisition never seeds the filter.
    wire [35:0] phase_error = {edge_time, 9'd0} - start_time[36:1];
    wire        error_small = (error[35:25] == {11{error[35]}});
    wire        period_agrees = (delta[32:17] == {16{delta[32]}});
    wire        track = locked && prediction_valid && error_small && (tracking || period_agrees);
    wire [36:0] correction = track ? {error[35], error} : 37'd0;

    // Line starts are rounded to the 1/64 sample grid of the edge times, so
    // that the phase of every pixel follows from the start and the step alone.
    // The half grid step for the rounding rides in the empty low bits of the
    // edge time.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [36:0] start_sum = base + {5'd0, period};
    /* verilator lint_on UNUSEDSIGNAL */

    // The filtered period lies between the old period and the measurement,
    // so the sum needs no carry out of 32 bits.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [32:0] delta_shifted = $signed(delta) >>> period_shift;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [31:0] period_filtered = period + delta_shifted[31:0];

    wire [26:0] difference = edge_time - edge_previous;

    // The dividend shifts out of the top of the quotient register while the
    // quotient bits shift in at the bottom.
    wire [12:0] shifted = {remainder, quotient[31]};
    wire        quotient_bit = (shifted >= {1'b0, htotal});
    wire [11:0] reduced = shifted[11:0] - htotal;

    // Per-line sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state               <= IDLE;
            edge_time           <= 27'd0;
            edge_previous       <= 27'd0;
            edge_previous_valid <= 1'b0;
            error               <= 36'd0;
            measured            <= 32'd0;
            delta               <= 33'd0;
            period              <= 32'd0;
            tracking            <= 1'b0;
            base                <= 37'd0;
            prediction_valid    <= 1'b0;
            start_valid         <= 1'b0;
            start_time          <= 37'd0;
            remainder           <= 12'd0;
            quotient            <= 32'd0;
            bit_count           <= 5'd0;
            step_loop           <= STEP_ONE;
        end else begin
            start_valid <= 1'b0;
            case (state)
                // An edge that arrives during the sequence is dropped. Accepted
                // edges are thousands of cycles apart.
                IDLE: begin
                    if (line_edge_valid) begin
                        edge_time <= line_edge_time;
                        state     <= MEASURE;
                    end
                end

                MEASURE: begin
                    measured            <= (|difference[26:22]) ? 32'hFFFF_FFFF : {difference[21:0], 10'd0};
                    error               <= phase_error;
                    edge_previous       <= edge_time;
                    edge_previous_valid <= 1'b1;
                    state               <= edge_previous_valid ? COMPARE : IDLE;
                end

                COMPARE: begin
                    delta <= {1'b0, measured} - {1'b0, period};
                    state <= CORRECT;
                end

                CORRECT: begin
                    tracking <= track;
                    base     <= {edge_time, 10'h200} + correction;
                    state    <= UPDATE;
                end

                UPDATE: begin
                    period <= tracking ? period_filtered : measured;
                    state  <= PREDICT;
                end

                PREDICT: begin
                    start_time       <= {start_sum[36:10], 10'd0};
                    prediction_valid <= 1'b1;
                    remainder        <= 12'd0;
                    quotient         <= period;
                    bit_count        <= 5'd31;
                    state            <= DIVIDE;
                end

                DIVIDE: begin
                    remainder <= quotient_bit ? reduced : shifted[11:0];
                    quotient  <= {quotient[30:0], quotient_bit};
                    bit_count <= bit_count - 5'd1;
                    if (bit_count == 5'd0) begin
                        state <= FINISH;
                    end
                end

                FINISH: begin
                    if (|quotient[31:22]) begin
                        step_loop <= 22'h3FFFFF;
                    end else if (quotient[21:16] == 6'd0) begin
                        step_loop <= STEP_ONE;
                    end else begin
                        step_loop <= quotient[21:0];
                    end
                    start_valid <= 1'b1;
                    state       <= IDLE;
                end
            endcase
        end
    end

    // Step for the next line start
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= STEP_ONE;
        end else if (!step_override_en) begin
            step <= step_loop;
        end else if (step_override[21:16] == 6'd0) begin
            step <= STEP_ONE;
        end else begin
            step <= step_override;
        end
    end

endmodule
