// Level measurement and the clamp and gain loops. Once a line, 32 samples of
// each channel are summed in the back-porch window and 32 samples of channel
// 0 in the sync tip window, both placed from the accepted line edge. At the
// end of the back-porch window the averages update the offsets and the common
// gain in a short pipeline. The channel-0 tip and blank are also kept in input
// codes and corrected again with the offset and gain in use, so the slice
// levels follow every change of the correction with the samples.
module level_measure (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [65:0] corrected,
    input  wire [19:0] raw_ch0,
    input  wire [19:0] pair_count,
    input  wire        line_edge_valid,
    input  wire [26:0] line_edge_time,
    input  wire [1:0]  sync_type,
    input  wire [11:0] tip_offset,
    input  wire [11:0] bp_offset,
    input  wire        clamp_on,
    input  wire        agc_on,
    input  wire [32:0] clamp_level,
    input  wire [35:0] gain_manual,
    input  wire [10:0] agc_depth,
    input  wire [3:0]  clamp_shift,
    input  wire [3:0]  agc_shift,
    input  wire [10:0] slice_init,
    output reg  [32:0] offset,
    output wire [35:0] gain,
    output reg  [10:0] tip_level,
    output reg  [10:0] blank_level,
    output wire [10:0] depth,
    output wire [10:0] slice_level,
    output wire        levels_valid,
    output reg         cp_line
);

    localparam KIND_BI  = 2'd1;
    localparam KIND_TRI = 2'd2;

    wire sync_on_video = (sync_type == KIND_BI) || (sync_type == KIND_TRI);

    reg [1:0] sync_type_last;
    reg [2:0] settle_count;
    reg       levels_ready;

    // The loops wait for eight measured lines of one sync type, and the
    // levels for two. A single line may be the first broad pulse of a
    // tri-level field, whose back porch reads the sync tip, and a slice level
    // taken from it would find no more edges.
    wire settled = settle_count == 3'd7;

    reg [20:0] tip_start;
    reg [20:0] bp_start;

    // Window starts, moved on by the two pairs between pair_count and edge 3
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tip_start <= 21'd0;
            bp_start  <= 21'd0;
        end else if (line_edge_valid) begin
            tip_start <= line_edge_time[26:6] + {9'd0, tip_offset} + 21'd4;
            bp_start  <= line_edge_time[26:6] + {9'd0, bp_offset} + 21'd4;
        end
    end

    wire [20:0] tip_relative = {pair_count, 1'b0} - tip_start;
    wire [20:0] bp_relative  = {pair_count, 1'b0} - bp_start;

    reg [65:0] samples;
    reg        tip_in0;
    reg        tip_in1;
    reg        tip_end;
    reg        bp_in0;
    reg        bp_in1;
    reg        bp_end;
    reg        below0;
    reg        below1;

    // Slice level in force, as the slicer takes it
    wire [10:0] slice_force = levels_valid ? slice_level : slice_init;

    // Edge 3 registers with their window flags
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            samples <= 66'd0;
            tip_in0 <= 1'b0;
            tip_in1 <= 1'b0;
            tip_end <= 1'b0;
            bp_in0  <= 1'b0;
            bp_in1  <= 1'b0;
            bp_end  <= 1'b0;
            below0  <= 1'b0;
            below1  <= 1'b0;
        end else begin
            samples <= corrected;
            tip_in0 <= tip_relative < 21'd32;
            tip_in1 <= tip_relative < 21'd31 || tip_relative == 21'h1FFFFF;
            tip_end <= tip_relative == 21'd30 || tip_relative == 21'd31;
            bp_in0  <= bp_relative < 21'd32;
            bp_in1  <= bp_relative < 21'd31 || bp_relative == 21'h1FFFFF;
            bp_end  <= bp_relative == 21'd30 || bp_relative == 21'd31;
            below0  <= corrected[10:0] < slice_force;
            below1  <= corrected[21:11] < slice_force;
        end
    end

    wire [10:0] ch0_s0 = samples[10:0];
    wire [10:0] ch0_s1 = samples[21:11];
    wire [10:0] ch1_s0 = samples[32:22];
    wire [10:0] ch1_s1 = samples[43:33];
    wire [10:0] ch2_s0 = samples[54:44];
    wire [10:0] ch2_s1 = samples[65:55];

    reg [15:0] tip_sum;
    reg [15:0] bp_sum0;
    reg [15:0] bp_sum1;
    reg [15:0] bp_sum2;
    reg [14:0] tip_raw_sum;
    reg [14:0] bp_raw_sum;
    reg        measuring;
    reg        tip_done;
    reg        cp_window;
    reg        cp_seen;
    reg [11:0] cp_threshold;
    reg        porch_dip;
    reg        update0;

    // Window sums, sync in the back porch and the copy-protection check. A
    // back-porch sample below the slice level means the window lies in a
    // broad pulse (tri-level 1080p), and the line updates nothing. The
    // copy-protection check waits for a measured blank level. The input codes
    // of channel 0 run three pairs ahead of the edge 3 registers, so their
    // windows lie six samples later, still inside the tip and the porch.
    wire [15:0] tip_add0 = tip_in0 ? {5'd0, ch0_s0} : 16'd0;
    wire [15:0] tip_add1 = tip_in1 ? {5'd0, ch0_s1} : 16'd0;
    wire [15:0] bp_add00 = bp_in0 ? {5'd0, ch0_s0} : 16'd0;
    wire [15:0] bp_add01 = bp_in1 ? {5'd0, ch0_s1} : 16'd0;
    wire [15:0] bp_add10 = bp_in0 ? {5'd0, ch1_s0} : 16'd0;
    wire [15:0] bp_add11 = bp_in1 ? {5'd0, ch1_s1} : 16'd0;
    wire [15:0] bp_add20 = bp_in0 ? {5'd0, ch2_s0} : 16'd0;
    wire [15:0] bp_add21 = bp_in1 ? {5'd0, ch2_s1} : 16'd0;
    wire [14:0] tip_raw0 = tip_in0 ? {5'd0, raw_ch0[9:0]} : 15'd0;
    wire [14:0] tip_raw1 = tip_in1 ? {5'd0, raw_ch0[19:10]} : 15'd0;
    wire [14:0] bp_raw0  = bp_in0 ? {5'd0, raw_ch0[9:0]} : 15'd0;
    wire [14:0] bp_raw1  = bp_in1 ? {5'd0, raw_ch0[19:10]} : 15'd0;
    wire        cp_pulse = cp_window && ({1'b0, ch0_s0} > cp_threshold || {1'b0, ch0_s1} > cp_threshold);
    wire        dip_now  = (bp_in0 && below0) || (bp_in1 && below1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tip_sum      <= 16'd0;
            bp_sum0      <= 16'd0;
            bp_sum1      <= 16'd0;
            bp_sum2      <= 16'd0;
            tip_raw_sum  <= 15'd0;
            bp_raw_sum   <= 15'd0;
            measuring    <= 1'b0;
            tip_done     <= 1'b0;
            cp_window    <= 1'b0;
            cp_seen      <= 1'b0;
            cp_threshold <= 12'hFFF;
            cp_line      <= 1'b0;
            porch_dip    <= 1'b0;
            update0      <= 1'b0;
        end else begin
            cp_threshold <= {1'b0, blank_level} + {1'b0, agc_depth};
            update0      <= 1'b0;
            if (line_edge_valid) begin
                tip_sum     <= 16'd0;
                bp_sum0     <= 16'd0;
                bp_sum1     <= 16'd0;
                bp_sum2     <= 16'd0;
                tip_raw_sum <= 15'd0;
                bp_raw_sum  <= 15'd0;
                measuring   <= sync_on_video && bp_offset != 12'd0;
                tip_done    <= 1'b0;
                cp_window   <= 1'b0;
                cp_seen     <= 1'b0;
                porch_dip   <= 1'b0;
            end else if (measuring) begin
                tip_sum     <= tip_sum + tip_add0 + tip_add1;
                bp_sum0     <= bp_sum0 + bp_add00 + bp_add01;
                bp_sum1     <= bp_sum1 + bp_add10 + bp_add11;
                bp_sum2     <= bp_sum2 + bp_add20 + bp_add21;
                tip_raw_sum <= tip_raw_sum + tip_raw0 + tip_raw1;
                bp_raw_sum  <= bp_raw_sum + bp_raw0 + bp_raw1;
                if (cp_pulse) begin
                    cp_seen <= 1'b1;
                end
                if (dip_now) begin
                    porch_dip <= 1'b1;
                end
                if (tip_end) begin
                    tip_done  <= 1'b1;
                    cp_window <= sync_type == KIND_BI && levels_ready;
                end
                if (bp_end) begin
                    measuring <= 1'b0;
                    cp_window <= 1'b0;
                    cp_line   <= cp_seen || cp_pulse;
                    update0   <= tip_done && !porch_dip && !dip_now;
                end
            end
        end
    end

    reg [10:0] tip_average;
    reg [10:0] bp_average0;
    reg [10:0] bp_average1;
    reg [10:0] bp_average2;
    reg        update1;

    // Averages, rounded
    wire [16:0] tip_rounded = {1'b0, tip_sum} + 17'd16;
    wire [16:0] bp_rounded0 = {1'b0, bp_sum0} + 17'd16;
    wire [16:0] bp_rounded1 = {1'b0, bp_sum1} + 17'd16;
    wire [16:0] bp_rounded2 = {1'b0, bp_sum2} + 17'd16;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tip_average <= 11'd0;
            bp_average0 <= 11'd0;
            bp_average1 <= 11'd0;
            bp_average2 <= 11'd0;
            update1     <= 1'b0;
        end else begin
            update1 <= update0;
            if (update0) begin
                tip_average <= tip_rounded[15:5];
                bp_average0 <= bp_rounded0[15:5];
                bp_average1 <= bp_rounded1[15:5];
                bp_average2 <= bp_rounded2[15:5];
            end
        end
    end

    reg signed [11:0] clamp_error0;
    reg signed [11:0] clamp_error1;
    reg signed [11:0] clamp_error2;
    reg signed [11:0] gain_error;
    reg        [10:0] tip_raw;
    reg        [10:0] blank_raw;
    reg               update2;

    // Loop errors and the levels in input codes, with one fraction bit. A
    // line whose depth is below a quarter of the target (broad pulses,
    // noise) updates nothing.
    wire signed [11:0] depth_bi    = $signed({1'b0, bp_average0}) - $signed({1'b0, tip_average});
    wire signed [11:0] depth_new   = (sync_type == KIND_TRI) ? -depth_bi : depth_bi;
    wire               plausible   = depth_new >= $signed({3'b000, agc_depth[10:2]});
    wire        [15:0] tip_halves  = {1'b0, tip_raw_sum} + 16'd8;
    wire        [15:0] bp_halves   = {1'b0, bp_raw_sum} + 16'd8;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clamp_error0 <= 12'sd0;
            clamp_error1 <= 12'sd0;
            clamp_error2 <= 12'sd0;
            gain_error   <= 12'sd0;
            tip_raw      <= 11'd0;
            blank_raw    <= 11'd0;
            update2      <= 1'b0;
        end else begin
            update2 <= update1 && plausible;
            if (update1 && plausible) begin
                clamp_error0 <= $signed({1'b0, bp_average0}) - $signed({1'b0, clamp_level[10:0]});
                clamp_error1 <= $signed({1'b0, bp_average1}) - $signed({1'b0, clamp_level[21:11]});
                clamp_error2 <= $signed({1'b0, bp_average2}) - $signed({1'b0, clamp_level[32:22]});
                gain_error   <= $signed({1'b0, agc_depth}) - depth_new;
                tip_raw      <= tip_halves[14:4];
                blank_raw    <= bp_halves[14:4];
            end
        end
    end

    reg [2:0] valid_delay;

    // Levels valid from the second measured line of one sync type. The
    // slicer sees the flag three edges late, so that a return of the offset
    // and gain at a loss passes it with the levels corrected like the
    // samples, and it takes SLICE_INIT only on the settled signal.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            levels_ready <= 1'b0;
            settle_count <= 3'd0;
            valid_delay  <= 3'd0;
        end else begin
            valid_delay <= {valid_delay[1:0], levels_ready};
            if (!sync_on_video || sync_type != sync_type_last) begin
                levels_ready <= 1'b0;
                settle_count <= 3'd0;
            end else if (update1 && plausible) begin
                levels_ready <= settle_count != 3'd0;
                if (!settled) begin
                    settle_count <= settle_count + 3'd1;
                end
            end
        end
    end

    assign levels_valid = valid_delay[2];

    reg signed [12:0] offset_sum0;
    reg signed [12:0] offset_sum1;
    reg signed [12:0] offset_sum2;
    reg signed [13:0] gain_sum;
    reg               update3;

    // Loop steps
    wire signed [11:0] clamp_step0 = clamp_error0 >>> clamp_shift;
    wire signed [11:0] clamp_step1 = clamp_error1 >>> clamp_shift;
    wire signed [11:0] clamp_step2 = clamp_error2 >>> clamp_shift;
    wire signed [11:0] gain_step   = gain_error >>> agc_shift;
    wire signed [12:0] offset_now0 = {{2{offset[10]}}, offset[10:0]};
    wire signed [12:0] offset_now1 = {{2{offset[21]}}, offset[21:11]};
    wire signed [12:0] offset_now2 = {{2{offset[32]}}, offset[32:22]};

    reg [11:0] gain_loop;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset_sum0 <= 13'sd0;
            offset_sum1 <= 13'sd0;
            offset_sum2 <= 13'sd0;
            gain_sum    <= 14'sd0;
            update3     <= 1'b0;
        end else begin
            update3 <= update2;
            if (update2) begin
                offset_sum0 <= offset_now0 + {clamp_step0[11], clamp_step0};
                offset_sum1 <= offset_now1 + {clamp_step1[11], clamp_step1};
                offset_sum2 <= offset_now2 + {clamp_step2[11], clamp_step2};
                gain_sum    <= $signed({2'b00, gain_loop}) + {{2{gain_step[11]}}, gain_step};
            end
        end
    end

    reg loop_gain_on;

    // Offsets and gain, limited. Both loops move at the same edge, and the
    // choice between the loop gain and GAIN0..2 is registered beside the
    // offsets, so that no sample is corrected with one new and one old value.
    wire [10:0] offset_new0 = (offset_sum0 > 13'sd1023) ? 11'h3FF : (offset_sum0 < -13'sd1024) ? 11'h400 : offset_sum0[10:0];
    wire [10:0] offset_new1 = (offset_sum1 > 13'sd1023) ? 11'h3FF : (offset_sum1 < -13'sd1024) ? 11'h400 : offset_sum1[10:0];
    wire [10:0] offset_new2 = (offset_sum2 > 13'sd1023) ? 11'h3FF : (offset_sum2 < -13'sd1024) ? 11'h400 : offset_sum2[10:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_type_last <= 2'd0;
            offset         <= 33'd0;
            gain_loop      <= 12'h400;
            loop_gain_on   <= 1'b0;
        end else begin
            sync_type_last <= sync_type;
            loop_gain_on   <= agc_on && sync_on_video;
            if (!clamp_on || !sync_on_video) begin
                offset <= 33'd0;
            end else if (update3 && settled) begin
                offset <= {offset_new2, offset_new1, offset_new0};
            end
            if (sync_type == 2'd0) begin
                gain_loop <= 12'h400;
            end else if (update3 && settled && agc_on && !cp_line) begin
                if (gain_sum > 14'sd4095) begin
                    gain_loop <= 12'hFFF;
                end else if (gain_sum < 14'sd256) begin
                    gain_loop <= 12'h100;
                end else begin
                    gain_loop <= gain_sum[11:0];
                end
            end
        end
    end

    assign gain = loop_gain_on ? {3{gain_loop}} : gain_manual;

    reg signed [12:0] tip_difference;
    reg signed [12:0] blank_difference;
    reg        [11:0] gain_copy;

    // Channel-0 levels under the offset and gain in use. The two stages match
    // those of channel_correct, so a new correction reaches the slicer's
    // levels at the same edge as its first corrected pair.
    wire signed [12:0] offset_halves = {offset[10], offset[10:0], 1'b0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tip_difference   <= 13'sd0;
            blank_difference <= 13'sd0;
            gain_copy        <= 12'd0;
        end else begin
            tip_difference   <= $signed({2'b00, tip_raw}) - offset_halves;
            blank_difference <= $signed({2'b00, blank_raw}) - offset_halves;
            gain_copy        <= gain[11:0];
        end
    end

    wire signed [12:0] gain_wide     = $signed({1'b0, gain_copy});
    wire signed [25:0] tip_product   = tip_difference * gain_wide + 26'sd512;
    wire signed [25:0] blank_product = blank_difference * gain_wide + 26'sd512;
    wire signed [25:0] tip_scaled    = tip_product >>> 10;
    wire signed [25:0] blank_scaled  = blank_product >>> 10;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tip_level   <= 11'd0;
            blank_level <= 11'd0;
        end else begin
            tip_level   <= tip_scaled[25] ? 11'd0 : (|tip_scaled[24:11]) ? 11'd2047 : tip_scaled[10:0];
            blank_level <= blank_scaled[25] ? 11'd0 : (|blank_scaled[24:11]) ? 11'd2047 : blank_scaled[10:0];
        end
    end

    // Depth and slice level
    wire        tip_above   = tip_level > blank_level;
    wire [10:0] depth_up    = tip_level - blank_level;
    wire [10:0] depth_down  = blank_level - tip_level;
    wire [10:0] depth_half  = {1'b0, depth[10:1]};

    assign depth       = tip_above ? depth_up : depth_down;
    assign slice_level = (depth_half > blank_level) ? 11'd0 : blank_level - depth_half;

endmodule
