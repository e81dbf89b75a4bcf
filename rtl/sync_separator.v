// Sync separator on the corrected channel 0, or on the HS and VS pins of an
// RGBHV source. A bi-level edge is the falling crossing of the slice level,
// and a tri-level edge the rising crossing of blank after a dip below the
// slice level, which after a broad pulse must carry on into the positive
// half. A six-step serial divider gives the sub-sample phase. Straight after
// each normal sync pulse we look for a rise above blank + depth / 2, and four
// pulses in a row that disagree with the current sync type change it.
module sync_separator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [21:0] corrected_ch0,
    input  wire        hsync_q,
    input  wire        vsync_q,
    input  wire [19:0] pair_count,
    input  wire [10:0] slice_level,
    input  wire [10:0] blank_level,
    input  wire [10:0] depth,
    input  wire        levels_valid,
    input  wire [10:0] slice_init,
    input  wire [1:0]  sync_source,
    input  wire [15:0] vsync_min,
    input  wire        locked,
    input  wire [15:0] period,
    output reg         edge_valid,
    output reg  [26:0] edge_time,
    output reg  [1:0]  edge_kind,
    output reg         broad_valid,
    output reg  [26:0] broad_time,
    output reg         vsync_tentative,
    output reg         vsync_confirmed
);

    localparam KIND_BI     = 2'd1;
    localparam KIND_TRI    = 2'd2;
    localparam KIND_PINS   = 2'd3;
    localparam SOURCE_AUTO = 2'd0;
    localparam SOURCE_PINS = 2'd2;

    reg [10:0] sample0;
    reg [10:0] sample1;
    reg [10:0] sample_last;
    reg [19:0] sample_pair;
    reg [19:0] previous_pair;
    reg [2:0]  hsync_delay;
    reg [2:0]  vsync_delay;

    // Edge 3 registers, pins delayed to match
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample0       <= 11'd0;
            sample1       <= 11'd0;
            sample_last   <= 11'd0;
            sample_pair   <= 20'd0;
            previous_pair <= 20'd0;
            hsync_delay   <= 3'd0;
            vsync_delay   <= 3'd0;
        end else begin
            sample0       <= corrected_ch0[10:0];
            sample1       <= corrected_ch0[21:11];
            sample_last   <= sample1;
            sample_pair   <= pair_count - 20'd2;
            previous_pair <= sample_pair;
            hsync_delay   <= {hsync_delay[1:0], hsync_q};
            vsync_delay   <= {vsync_delay[1:0], vsync_q};
        end
    end

    reg [2:0] fill_count;

    // Pipeline fill after reset. Until real samples reach the edge 3
    // registers and the crossing history, a crossing would compare against
    // reset values and make a phantom edge, so every edge waits for it.
    wire primed = fill_count == 3'd5;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_count <= 3'd0;
        end else if (!primed) begin
            fill_count <= fill_count + 3'd1;
        end
    end

    reg [10:0] level_arm;
    reg [10:0] level_blank;
    reg [10:0] level_high;
    reg [10:0] dip_min;
    reg [15:0] broad_threshold;

    // Slice levels, from SLICE_INIT until the levels are valid
    wire [11:0] high_sum = {1'b0, blank_level} + ({1'b0, depth} >> 1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level_arm       <= 11'd0;
            level_blank     <= 11'd0;
            level_high      <= 11'd2047;
            broad_threshold <= 16'hFFFF;
        end else begin
            level_arm       <= levels_valid ? slice_level : slice_init;
            level_blank     <= levels_valid ? blank_level : slice_init;
            level_high      <= high_sum[11] ? 11'd2047 : high_sum[10:0];
            broad_threshold <= locked ? (period >> 2) : vsync_min;
        end
    end

    // Crossings. Both samples of a crossing are compared with the same
    // level, so that a step of the slice level (a new measurement or a write
    // of SLICE_INIT) makes no edge on a flat signal.
    wire below_last = sample_last < level_arm;
    wire above_last = sample_last > level_blank;
    wire below0     = sample0 < level_arm;
    wire below1     = sample1 < level_arm;
    wire above0     = sample0 > level_blank;
    wire above1     = sample1 > level_blank;

    reg tri_armed;

    wire fall_early = primed && !below_last && below0;
    wire fall_late  = primed && !below0 && below1;
    wire falling    = fall_early || fall_late;
    wire rise_early = !above_last && above0;
    wire rise_late  = !above0 && above1;
    wire tri_edge   = primed && ((rise_early && tri_armed) || (rise_late && (tri_armed || below0)));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tri_armed <= 1'b0;
        end else if (tri_edge) begin
            tri_armed <= below1;
        end else if (primed && (below0 || below1)) begin
            tri_armed <= 1'b1;
        end
    end

    reg [14:0] pulse_length;
    reg [20:0] pulse_start;
    reg        broad_seen;

    // Pulse length and broad pulses
    wire pulse_end = primed && below_last && !below1;
    wire broad_now = below1 && !broad_seen && ({pulse_length, 1'b0} >= broad_threshold);

    wire [10:0] pair_min = (sample1 < sample0) ? sample1 : sample0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pulse_length <= 15'd0;
            pulse_start  <= 21'd0;
            broad_seen   <= 1'b0;
            dip_min      <= 11'd2047;
        end else begin
            if (falling) begin
                pulse_length <= 15'd1;
                pulse_start  <= {sample_pair, fall_late};
                broad_seen   <= 1'b0;
                dip_min      <= pair_min;
            end else begin
                if (below1 && pulse_length != 15'h7FFF) begin
                    pulse_length <= pulse_length + 15'd1;
                end
                if (broad_now) begin
                    broad_seen <= 1'b1;
                end
                if ((below0 || below1) && pair_min < dip_min) begin
                    dip_min <= pair_min;
                end
            end
        end
    end

    reg       checking;
    reg [6:0] check_count;
    reg [10:0] peak;
    reg [10:0] tail_min;
    reg [10:0] high_initial;
    reg       tri_mode;
    reg [1:0] disagree_count;

    // Sync type vote after each normal pulse. The positive tri-level half
    // must pass blank + depth / 2 within nine pairs of the rise out of the
    // dip, because a copy-protection pulse after a bi-level sync starts only
    // once the signal has settled at blank. Until the levels are valid the
    // dip is sliced at SLICE_INIT, which may lie near the tip, so the rise
    // gets twelve pairs. Blank is then the lowest sample in the last 32 of 96
    // pairs after the dip and the depth is taken from the dip, so a wrong
    // type never sets its own levels. The positive tri-level pulse and the
    // picture, which may start inside those 96 pairs, both lie above blank.
    wire [10:0] pair_max      = (sample1 > sample0) ? sample1 : sample0;
    wire [10:0] peak_now      = (pair_max > peak) ? pair_max : peak;
    wire [10:0] tail_now      = (pair_min < tail_min) ? pair_min : tail_min;
    wire [11:0] dip_depth     = (dip_min < tail_now) ? ({1'b0, tail_now} - {1'b0, dip_min}) : 12'd0;
    wire [11:0] high_estimate = {1'b0, tail_now} + (dip_depth >> 1);
    wire        check_done    = checking && check_count == 7'd95;
    wire        vote_valid    = check_done && !falling;
    wire [10:0] high_now      = levels_valid ? level_high : high_initial;
    wire        vote_tri      = peak > high_now;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            checking       <= 1'b0;
            check_count    <= 7'd0;
            peak           <= 11'd0;
            tail_min       <= 11'd2047;
            high_initial   <= 11'd2047;
            tri_mode       <= 1'b0;
            disagree_count <= 2'd0;
        end else begin
            if (pulse_end && !broad_seen) begin
                checking    <= 1'b1;
                check_count <= 7'd0;
                peak        <= pair_max;
                tail_min    <= 11'd2047;
            end else if (check_done || falling) begin
                checking <= 1'b0;
            end else if (checking) begin
                check_count <= check_count + 7'd1;
                if (check_count < (levels_valid ? 7'd8 : 7'd11)) begin
                    peak <= peak_now;
                end
                if (check_count >= 7'd64) begin
                    tail_min <= tail_now;
                end
                if (check_count == 7'd94) begin
                    high_initial <= high_estimate[11] ? 11'd2047 : high_estimate[10:0];
                end
            end

            if (vote_valid) begin
                if (vote_tri == tri_mode) begin
                    disagree_count <= 2'd0;
                end else if (disagree_count == 2'd3) begin
                    disagree_count <= 2'd0;
                    tri_mode       <= vote_tri;
                end else begin
                    disagree_count <= disagree_count + 2'd1;
                end
            end
        end
    end

    reg        hsync_last;
    reg        hsync_active_high;
    reg        hsync_measured;
    reg        hsync_settling;
    reg [11:0] polarity_count;
    reg [12:0] hsync_high_count;
    reg [12:0] hsync_idle_count;
    reg        vsync_last;
    reg [15:0] vsync_run;
    reg [15:0] vsync_other;
    reg [1:0]  vsync_changes;

    // HS polarity over 4096 cycles, and HS activity. HS edges wait for the
    // first window, and a window that changes the HS polarity in lock holds
    // them off until lock is lost, so that the line loop never measures a line
    // across a change of the edge used. A VS pulse of a few lines outlasts the
    // window, so VS is judged by its runs instead. A change starts a field when
    // the last run of the level that it enters is shorter than the run that it
    // ends. Runs saturate at 65,535 cycles, so two saturated runs start none.
    // The reset cuts the run before the first change, so that change starts a
    // tentative field, which the second change confirms only if the run
    // between them is strictly shorter than the cut run. The second change
    // starts no field, and the rule above holds from the third on.
    wire hsync_pin      = hsync_delay[2];
    wire vsync_pin      = vsync_delay[2];
    wire window_end     = polarity_count == 12'd4095;
    wire hsync_high_now = hsync_high_count < 13'd2048;
    wire hsync_flip     = window_end && hsync_measured && hsync_high_now != hsync_active_high;
    wire hsync_change   = primed && hsync_pin != hsync_last;
    wire hsync_rise     = hsync_change && hsync_pin == hsync_active_high && hsync_measured && !hsync_settling;
    wire vsync_change   = primed && vsync_pin != vsync_last;
    wire vsync_first    = vsync_change && vsync_changes == 2'd0;
    wire vsync_complete = vsync_changes == 2'd2;
    wire vsync_rise     = vsync_first || (vsync_change && vsync_complete && vsync_other < vsync_run);
    wire vsync_confirm  = vsync_change && vsync_changes == 2'd1 && vsync_run < vsync_other;
    wire pins_active    = hsync_idle_count != 13'h1FFF;
    wire use_pins       = (sync_source == SOURCE_PINS) || (sync_source == SOURCE_AUTO && pins_active);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hsync_last        <= 1'b0;
            hsync_active_high <= 1'b0;
            hsync_measured    <= 1'b0;
            hsync_settling    <= 1'b0;
            polarity_count    <= 12'd0;
            hsync_high_count  <= 13'd0;
            hsync_idle_count  <= 13'h1FFF;
            vsync_last        <= 1'b0;
            vsync_run         <= 16'd0;
            vsync_other       <= 16'd0;
            vsync_changes     <= 2'd0;
            vsync_tentative   <= 1'b0;
            vsync_confirmed   <= 1'b0;
        end else begin
            hsync_last        <= hsync_pin;
            vsync_last        <= vsync_pin;
            polarity_count    <= polarity_count + 12'd1;

            if (window_end) begin
                hsync_active_high <= hsync_high_now;
                hsync_measured    <= 1'b1;
                hsync_high_count  <= {12'd0, hsync_pin};
            end else begin
                hsync_high_count  <= hsync_high_count + {12'd0, hsync_pin};
            end

            if (hsync_flip && locked) begin
                hsync_settling <= 1'b1;
            end else if (!locked) begin
                hsync_settling <= 1'b0;
            end

            if (hsync_change) begin
                hsync_idle_count <= 13'd0;
            end else if (pins_active) begin
                hsync_idle_count <= hsync_idle_count + 13'd1;
            end

            if (vsync_change) begin
                vsync_run   <= 16'd0;
                vsync_other <= vsync_run;
                if (!vsync_complete) begin
                    vsync_changes <= vsync_changes + 2'd1;
                end
            end else if (vsync_run != 16'hFFFF) begin
                vsync_run <= vsync_run + 16'd1;
            end

            // Tentative field, until the next field start of either kind
            if (use_pins && vsync_first) begin
                vsync_tentative <= 1'b1;
            end else if (use_pins ? vsync_rise : broad_now) begin
                vsync_tentative <= 1'b0;
            end
            if (vsync_confirm) begin
                vsync_confirmed <= 1'b1;
            end
        end
    end

    reg [4:0] holdoff;

    // Edge start, with a hold-off of 32 pairs against chatter
    wire        channel_edge = tri_mode ? tri_edge : falling;
    wire        start_divide = channel_edge && !use_pins && holdoff == 5'd0;
    wire        start_pins   = hsync_rise && use_pins && holdoff == 5'd0;
    wire        early        = tri_mode ? rise_early : fall_early;
    wire [10:0] sample_a     = early ? sample_last : sample0;
    wire [10:0] sample_b     = early ? sample0 : sample1;
    wire [10:0] numerator    = tri_mode ? level_blank - sample_a : sample_a - level_arm;
    wire [10:0] denominator  = tri_mode ? sample_b - sample_a : sample_a - sample_b;
    wire [20:0] index_a      = early ? {previous_pair, 1'b1} : {sample_pair, 1'b0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            holdoff <= 5'd0;
        end else if (start_divide || start_pins) begin
            holdoff <= 5'd31;
        end else if (holdoff != 5'd0) begin
            holdoff <= holdoff - 5'd1;
        end
    end

    reg        busy;
    reg [2:0]  step;
    reg [10:0] remainder;
    reg [10:0] divisor;
    reg [4:0]  quotient;
    reg [20:0] divide_index;
    reg [1:0]  divide_kind;
    reg        positive;

    // Phase divider, one quotient bit a cycle
    wire [11:0] shifted = {remainder, 1'b0};
    wire        fits    = shifted >= {1'b0, divisor};
    wire [10:0] reduced = shifted[10:0] - divisor;

    // A tri-level edge out of a broad pulse is dropped unless the signal
    // passes blank + depth / 2 by the last divider step, because a broad
    // pulse that ends at blank also rises across it, with noise or overshoot.
    wire pair_high = pair_max > high_now;
    wire confirmed = divide_kind != KIND_TRI || positive || pair_high;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy         <= 1'b0;
            step         <= 3'd0;
            remainder    <= 11'd0;
            divisor      <= 11'd1;
            quotient     <= 5'd0;
            divide_index <= 21'd0;
            divide_kind  <= 2'd0;
            positive     <= 1'b0;
        end else if (start_divide) begin
            busy         <= 1'b1;
            step         <= 3'd0;
            remainder    <= numerator;
            divisor      <= denominator;
            divide_index <= index_a;
            divide_kind  <= tri_mode ? KIND_TRI : KIND_BI;
            positive     <= pair_high || !broad_seen;
        end else if (busy) begin
            positive  <= positive || pair_high;
            remainder <= fits ? reduced : shifted[10:0];
            quotient  <= {quotient[3:0], fits};
            step      <= step + 3'd1;
            if (step == 3'd5) begin
                busy <= 1'b0;
            end
        end
    end

    // Outputs
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            edge_valid  <= 1'b0;
            edge_time   <= 27'd0;
            edge_kind   <= 2'd0;
            broad_valid <= 1'b0;
            broad_time  <= 27'd0;
        end else begin
            edge_valid <= 1'b0;
            if (busy && step == 3'd5 && confirmed) begin
                edge_valid <= 1'b1;
                edge_time  <= {divide_index, quotient, fits};
                edge_kind  <= divide_kind;
            end else if (start_pins) begin
                edge_valid <= 1'b1;
                edge_time  <= {sample_pair, 7'd0};
                edge_kind  <= KIND_PINS;
            end

            broad_valid <= use_pins ? vsync_rise : broad_now;
            if (use_pins && vsync_rise) begin
                broad_time <= {sample_pair, 7'd0};
            end else if (!use_pins && broad_now) begin
                broad_time <= {pulse_start, 6'd0};
            end
        end
    end

endmodule
