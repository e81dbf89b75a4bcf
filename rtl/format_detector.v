// Format detector. Accepted line edges give the line period, which is
// matched against every entry of the format table in a short scan after each
// edge. A state machine locks after LOCK_LINES matching lines in a row and
// unlocks after four misses, a gap of twice the period or twelve matching
// lines in a row that each hold one rejected edge at half the period. A broad
// pulse
// restarts the count, because the half-line pulses around it look like a
// progressive format. Broad pulses also give the field order, the lines per
// field and the start of each field.
module format_detector (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        edge_valid,
    input  wire [26:0] edge_time,
    input  wire [1:0]  edge_kind,
    input  wire        broad_valid,
    input  wire [26:0] broad_time,
    input  wire [19:0] pair_count,
    input  wire        force_format,
    input  wire [3:0]  force_index,
    input  wire [7:0]  lock_lines,
    input  wire        window_override,
    input  wire [27:0] h_window,
    input  wire [26:0] v_window,
    output reg         signal_present,
    output wire        locked,
    output reg  [3:0]  format_index,
    output wire [1:0]  sync_type,
    output reg         interlaced,
    output reg         field,
    output reg  [21:0] line_period,
    output reg  [10:0] field_lines,
    output reg         line_edge_valid,
    output reg  [26:0] line_edge_time,
    output reg         field_start,
    output reg         field_id,
    output wire [11:0] htotal,
    output wire [11:0] hstart,
    output wire [11:0] hactive,
    output wire [10:0] vstart,
    output wire [10:0] vactive,
    output wire [15:0] period,
    output wire [11:0] tip_offset,
    output wire [11:0] bp_offset
);

    localparam KIND_BI   = 2'd1;
    localparam KIND_TRI  = 2'd2;
    localparam KIND_PINS = 2'd3;

    localparam STATE_SEARCH     = 2'd0;
    localparam STATE_LOCKED     = 2'd1;
    localparam STATE_FORCE_WAIT = 2'd2;
    localparam STATE_FORCED     = 2'd3;

    localparam HALF_RUN_LIMIT = 4'd12;

    reg [1:0] state;

    assign locked = (state == STATE_LOCKED) || (state == STATE_FORCED);

    reg [26:0] last_time;
    reg [26:0] reject_until;
    reg [21:0] reject_distance;
    reg        have_last;
    reg [1:0]  line_kind;
    reg [26:0] interval;
    reg        interval_ready;
    reg        rejected_seen;
    reg        half_line;

    // Edge acceptance, equalizing and serration edges rejected once locked
    wire [26:0] since_last   = edge_time - last_time;
    wire [26:0] past_reject  = edge_time - reject_until;
    wire        accept       = edge_valid && !(locked && past_reject >= 27'h4000000);
    wire        rejected     = edge_valid && !accept;

    // First rejected edge of a line, half a period after the accepted one within a sixteenth
    wire [15:0] since_samples = since_last[21:6];
    wire [15:0] half_low      = {1'b0, period[15:1]} - {4'd0, period[15:4]};
    wire [15:0] half_high     = {1'b0, period[15:1]} + {4'd0, period[15:4]};
    wire        half_edge     = rejected && !rejected_seen && since_last[26:22] == 5'd0
                                && since_samples >= half_low && since_samples < half_high;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_edge_valid <= 1'b0;
            line_edge_time  <= 27'd0;
            last_time       <= 27'd0;
            reject_until    <= 27'd0;
            reject_distance <= 22'd0;
            have_last       <= 1'b0;
            line_kind       <= 2'd0;
            interval        <= 27'd0;
            interval_ready  <= 1'b0;
            rejected_seen   <= 1'b0;
            half_line       <= 1'b0;
        end else begin
            line_edge_valid <= accept;
            interval_ready  <= accept && have_last;
            reject_distance <= {1'b0, period, 5'd0} + {2'b00, period, 4'd0};
            if (accept) begin
                line_edge_time <= edge_time;
                last_time      <= edge_time;
                have_last      <= 1'b1;
                line_kind      <= edge_kind;
                interval       <= since_last;
                rejected_seen  <= 1'b0;
                half_line      <= 1'b0;
            end else if (rejected) begin
                rejected_seen  <= 1'b1;
                half_line      <= half_edge;
            end
            reject_until    <= last_time + {5'd0, reject_distance};
        end
    end

    reg [19:0] line_elapsed;
    reg [19:0] edge_elapsed;
    reg [19:0] last_edge_pair;

    // Gaps in pairs since the last accepted edge and since any edge
    wire line_timeout = line_elapsed > {4'd0, period};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_elapsed   <= 20'd0;
            edge_elapsed   <= 20'd0;
            last_edge_pair <= 20'd0;
            signal_present <= 1'b0;
        end else begin
            if (accept) begin
                line_elapsed <= 20'd0;
            end else begin
                line_elapsed <= pair_count - last_time[26:7];
            end

            if (edge_valid) begin
                last_edge_pair <= edge_time[26:7];
                edge_elapsed   <= 20'd0;
                signal_present <= 1'b1;
            end else begin
                edge_elapsed <= pair_count - last_edge_pair;
                if (edge_elapsed >= 20'h10000) begin
                    signal_present <= 1'b0;
                end
            end
        end
    end

    assign sync_type = signal_present ? line_kind : 2'd0;

    reg        scanning;
    reg [3:0]  scan_index;
    reg [21:0] measured;
    reg        measured_ok;

    // Table scan, one entry a cycle after each measured line
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scanning    <= 1'b0;
            scan_index  <= 4'd0;
            measured    <= 22'd0;
            measured_ok <= 1'b0;
            line_period <= 22'd0;
        end else if (interval_ready) begin
            scanning    <= 1'b1;
            scan_index  <= 4'd0;
            measured    <= interval[21:0];
            measured_ok <= interval[26:22] == 5'd0;
            line_period <= (interval[26:22] == 5'd0) ? interval[21:0] : 22'h3FFFFF;
        end else if (scanning) begin
            scan_index <= scan_index + 4'd1;
            if (scan_index == 4'd12) begin
                scanning <= 1'b0;
            end
        end
    end

    wire [15:0] scan_period;
    wire [1:0]  scan_type;

    format_table u_scan_table (
        .index      (scan_index),
        .htotal     (),
        .hstart     (),
        .hactive    (),
        .vstart     (),
        .vactive    (),
        .period     (scan_period),
        .sync_type  (scan_type),
        .interlaced (),
        .tip_offset (),
        .bp_offset  ()
    );

    reg        distance_valid;
    reg        distance_last;
    reg [3:0]  distance_index;
    reg [15:0] distance_period;
    reg        distance_type_ok;
    reg [21:0] distance;
    reg        scaled_valid;
    reg        scaled_last;
    reg [3:0]  scaled_index;
    reg [15:0] scaled_period;
    reg        scaled_type_ok;
    reg [26:0] scaled;

    // Match within 0.25 percent, 25 * |measured - 64 * period| <= 4 * period
    wire [21:0] nominal    = {scan_period, 6'd0};
    wire [21:0] above      = measured - nominal;
    wire [21:0] below      = nominal - measured;
    wire [26:0] distance_x = {5'd0, distance};
    wire [26:0] times25    = (distance_x << 4) + (distance_x << 3) + distance_x;
    wire        entry_hit  = scaled_valid && scaled_type_ok && scaled <= {9'd0, scaled_period, 2'd0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            distance_valid   <= 1'b0;
            distance_last    <= 1'b0;
            distance_index   <= 4'd0;
            distance_period  <= 16'd0;
            distance_type_ok <= 1'b0;
            distance         <= 22'd0;
            scaled_valid     <= 1'b0;
            scaled_last      <= 1'b0;
            scaled_index     <= 4'd0;
            scaled_period    <= 16'd0;
            scaled_type_ok   <= 1'b0;
            scaled           <= 27'd0;
        end else begin
            distance_valid   <= scanning;
            distance_last    <= scanning && scan_index == 4'd12;
            distance_index   <= scan_index;
            distance_period  <= scan_period;
            distance_type_ok <= measured_ok && scan_type != 2'd0 && scan_type == line_kind;
            distance         <= (measured >= nominal) ? above : below;
            scaled_valid     <= distance_valid;
            scaled_last      <= distance_last;
            scaled_index     <= distance_index;
            scaled_period    <= distance_period;
            scaled_type_ok   <= distance_type_ok;
            scaled           <= times25;
        end
    end

    reg       found;
    reg [3:0] found_index;
    reg       result_valid;
    reg       result_found;
    reg [3:0] result_index;

    // First matching entry
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            found        <= 1'b0;
            found_index  <= 4'd0;
            result_valid <= 1'b0;
            result_found <= 1'b0;
            result_index <= 4'd0;
        end else begin
            result_valid <= scaled_valid && scaled_last;
            if (interval_ready) begin
                found <= 1'b0;
            end else if (entry_hit && !found) begin
                found       <= 1'b1;
                found_index <= scaled_index;
            end
            if (scaled_valid && scaled_last) begin
                result_found <= found || entry_hit;
                result_index <= found ? found_index : scaled_index;
            end
        end
    end

    reg [3:0] candidate;
    reg [7:0] match_count;
    reg [1:0] miss_count;
    reg [3:0] half_run;

    wire [1:0] table_sync_type;

    // Lock state machine. Once locked, the first edge inside the guard in a
    // line counts as a line that does not match, or a format of a shorter
    // period could hide behind the guard (1080p60 broad pulses leave accepted
    // edges 1.5 lines apart, the period of 720p60). Later edges in the same
    // line do not count, because the pseudo-sync pulses of a copy-protected
    // source put several into a line that matches. A forced format counts as
    // locked only on edges of its own sync type, so that the line loop starts
    // after the separator has told tri-level from bi-level sync.
    wire       forced_kind = line_edge_valid && line_kind == table_sync_type;
    wire       guard_miss  = rejected && !rejected_seen;
    wire [7:0] lock_target = (lock_lines == 8'd0) ? 8'd1 : lock_lines;
    wire       same_entry  = result_found && result_index == candidate && match_count != 8'd0;
    wire [7:0] count_step  = (match_count == 8'hFF) ? match_count : match_count + 8'd1;
    wire [7:0] count_next  = !result_found ? 8'd0 : same_entry ? count_step : 8'd1;
    wire       format_hit  = result_found && result_index == format_index;
    wire       half_end    = result_valid && format_hit && half_run == HALF_RUN_LIMIT;

    // Matching lines in a row whose only rejected edge lies at half the period.
    // A source at twice the line rate (1080i60 to 1080p60, 480i to 480p) puts
    // such an edge into every line, and legal sources only into a vertical
    // interval, at most the nine equalizing and serration lines of a 525-line
    // field (five a field in the testbench source), so lock ends at the twelfth.
    // Pseudo-sync lines hold several rejected edges and end a run.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_run <= 4'd0;
        end else if (state != STATE_LOCKED) begin
            half_run <= 4'd0;
        end else if (accept) begin
            half_run <= half_line ? half_run + 4'd1 : 4'd0;
        end else if (result_valid && !format_hit) begin
            half_run <= 4'd0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= STATE_SEARCH;
            format_index <= 4'd0;
            candidate    <= 4'd0;
            match_count  <= 8'd0;
            miss_count   <= 2'd0;
        end else begin
            case (state)
                STATE_SEARCH: begin
                    if (force_format) begin
                        state        <= STATE_FORCE_WAIT;
                        format_index <= force_index;
                    end else if (broad_valid) begin
                        match_count <= 8'd0;
                    end else if (result_valid) begin
                        match_count <= count_next;
                        candidate   <= result_index;
                        if (result_found && count_next >= lock_target) begin
                            state        <= STATE_LOCKED;
                            format_index <= result_index;
                            miss_count   <= 2'd0;
                        end
                    end
                end

                STATE_LOCKED: begin
                    if (force_format) begin
                        state        <= STATE_FORCE_WAIT;
                        format_index <= force_index;
                    end else if (line_timeout || half_end) begin
                        state       <= STATE_SEARCH;
                        match_count <= 8'd0;
                    end else if (result_valid || guard_miss) begin
                        if (result_valid && format_hit) begin
                            miss_count <= 2'd0;
                        end else if (miss_count == 2'd3) begin
                            state       <= STATE_SEARCH;
                            match_count <= 8'd0;
                        end else begin
                            miss_count <= miss_count + 2'd1;
                        end
                    end
                end

                STATE_FORCE_WAIT: begin
                    format_index <= force_index;
                    if (!force_format) begin
                        state       <= STATE_SEARCH;
                        match_count <= 8'd0;
                    end else if (forced_kind) begin
                        state <= STATE_FORCED;
                    end
                end

                default: begin
                    format_index <= force_index;
                    if (!force_format) begin
                        state       <= STATE_SEARCH;
                        match_count <= 8'd0;
                    end else if (line_timeout || (line_edge_valid && !forced_kind)) begin
                        state <= STATE_FORCE_WAIT;
                    end
                end
            endcase
        end
    end

    reg [21:0] quarter;
    reg [21:0] three_quarter;
    reg        run_active;
    reg        broad_in_line;
    reg        start_pending;
    reg        line_open;
    reg        quiet_line;
    reg        field_known;
    reg [10:0] line_count;

    // Field order from the position of the first broad pulse in its line. A
    // run of broad pulses ends after two accepted intervals without one,
    // because half-line edges split the lines while searching. A run counts
    // as active from reset or a loss of signal, because a run seen from its
    // middle has no first pulse to start a field. Interlace is measured while
    // locked only, because a broad pulse timed against the line of another
    // format lands anywhere: a field 1, or a field 0 after a field 1, is
    // interlaced. A broad pulse or VS change is taken in the cycle in which
    // the separator reports it, so that one reported in the cycle before an
    // edge counts in the line that the edge ends and the field starts with
    // that edge. One reported with an edge comes after it: it counts in the
    // line that the edge starts, and it starts a field if the edge ends the
    // run.
    wire [26:0] broad_offset = broad_time - last_time;
    wire        middle       = broad_offset[26:22] == 5'd0 && broad_offset[21:0] >= quarter && broad_offset[21:0] < three_quarter;
    wire        run_ends     = accept && quiet_line && !broad_in_line;
    wire        run_over     = signal_present && (!run_active || run_ends);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quarter       <= 22'd0;
            three_quarter <= 22'd0;
            run_active    <= 1'b1;
            broad_in_line <= 1'b0;
            start_pending <= 1'b0;
            line_open     <= 1'b0;
            quiet_line    <= 1'b0;
            field_known   <= 1'b0;
            line_count    <= 11'd0;
            field_start   <= 1'b0;
            field_id      <= 1'b0;
            field         <= 1'b0;
            interlaced    <= 1'b0;
            field_lines   <= 11'd0;
        end else begin
            quarter       <= line_period >> 2;
            three_quarter <= line_period - quarter;
            field_start   <= 1'b0;

            if (!locked) begin
                interlaced  <= 1'b0;
                field_known <= 1'b0;
            end

            if (accept) begin
                broad_in_line <= 1'b0;
                line_open     <= 1'b1;
                quiet_line    <= line_open && !broad_in_line;
                if (run_ends) begin
                    run_active <= 1'b0;
                end
                if (start_pending) begin
                    start_pending <= 1'b0;
                    field_start   <= 1'b1;
                    field         <= field_id;
                    field_lines   <= line_count;
                    line_count    <= 11'd1;
                    if (locked) begin
                        interlaced  <= field_id || (field_known && field);
                        field_known <= 1'b1;
                    end
                end else if (line_count != 11'h7FF) begin
                    line_count <= line_count + 11'd1;
                end
            end

            if (!signal_present) begin
                run_active <= 1'b1;
                line_open  <= 1'b0;
                quiet_line <= 1'b0;
            end

            if (broad_valid) begin
                run_active    <= 1'b1;
                broad_in_line <= 1'b1;
                if (run_over) begin
                    field_id      <= middle;
                    start_pending <= 1'b1;
                end
            end
        end
    end

    wire [11:0] table_hstart;
    wire [11:0] table_hactive;
    wire [10:0] table_vstart;
    wire [10:0] table_vactive;
    wire [11:0] table_tip_offset;
    wire [11:0] table_bp_offset;

    // Selected format. While searching, it is the format that the last line
    // matched, or else the first entry of the sync type. Tri-level formats
    // share their windows, but the bi-level back porch depends on the format
    // (that of 480i lies in the picture of 480p), so an unmatched bi-level
    // line is not measured. Neither is a line of a forced format of another
    // sync type, nor a tri-level line after a broad pulse, whose back porch
    // may lie in a broad pulse too (1080p).
    wire       matched        = match_count != 8'd0;
    wire [3:0] kind_index     = (sync_type == KIND_BI) ? 4'd0 : (sync_type == KIND_TRI) ? 4'd4 : (sync_type == KIND_PINS) ? 4'd10 : 4'd15;
    wire [3:0] search_index   = matched ? candidate : kind_index;
    wire [3:0] selected_index = (state == STATE_SEARCH) ? search_index : format_index;
    wire       unknown_porch  = state == STATE_SEARCH && !matched && sync_type == KIND_BI;
    wire       vertical_tri   = run_active && sync_type == KIND_TRI;
    wire       no_window      = unknown_porch || vertical_tri || table_sync_type != sync_type;

    format_table u_selected_table (
        .index      (selected_index),
        .htotal     (htotal),
        .hstart     (table_hstart),
        .hactive    (table_hactive),
        .vstart     (table_vstart),
        .vactive    (table_vactive),
        .period     (period),
        .sync_type  (table_sync_type),
        .interlaced (),
        .tip_offset (table_tip_offset),
        .bp_offset  (table_bp_offset)
    );

    assign tip_offset = no_window ? 12'd0 : table_tip_offset;
    assign bp_offset  = no_window ? 12'd0 : table_bp_offset;
    assign hstart  = window_override ? h_window[11:0]  : table_hstart;
    assign hactive = window_override ? h_window[27:16] : table_hactive;
    assign vstart  = window_override ? v_window[10:0]  : table_vstart;
    assign vactive = window_override ? v_window[26:16] : table_vactive;

endmodule
