// Write side of the line FIFO. Pixels inside the active window are steered to
// the lane of their parity, tagged and addressed from the base of their line,
// and the write pointer advances as pairs complete. Every line start sends a
// descriptor, and a stop for memory BIST halts writing at once until the first
// line start after the stop request falls.
module fifo_write (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [1:0]  pix_valid,
    input  wire [71:0] pix_data,
    input  wire [23:0] pix_index,
    input  wire [1:0]  pix_mark,
    input  wire        enable,
    input  wire [11:0] hstart,
    input  wire [11:0] hactive,
    input  wire [10:0] vstart,
    input  wire [10:0] vactive,
    input  wire        field_start,
    input  wire        field_id,
    input  wire        vsync_tentative,
    input  wire        vsync_confirmed,
    input  wire        locked,
    input  wire [19:0] pair_count,
    input  wire [19:0] mark_pair,
    input  wire        mark_arm,
    input  wire        perf_start,
    input  wire        write_stop,
    input  wire        write_mark_seen,
    input  wire        link_epoch,
    output reg  [1:0]  wr_en,
    output reg  [19:0] wr_addr,
    output reg  [95:0] wr_data,
    output reg  [1:0]  wr_mark,
    output reg         write_idle,
    output reg         desc_valid,
    output reg  [35:0] desc,
    output reg  [10:0] wr_ptr_gray,
    output reg  [7:0]  latency,
    output reg         latency_valid,
    output reg  [10:0] perf_count,
    output reg         perf_done
);

    // window for the next line
    reg [11:0] window_hstart;
    reg [12:0] window_hend;
    reg [12:0] window_hlast;
    reg [10:0] window_pairs;
    reg [10:0] window_vstart;
    reg [11:0] window_vend;
    reg        window_enable;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_hstart <= 12'd0;
            window_hend   <= 13'd0;
            window_hlast  <= 13'd0;
            window_pairs  <= 11'd0;
            window_vstart <= 11'd0;
            window_vend   <= 12'd0;
            window_enable <= 1'b0;
        end else begin
            window_hstart <= hstart;
            window_hend   <= {1'b0, hstart} + {1'b0, hactive};
            window_hlast  <= {1'b0, hstart} + {1'b0, hactive} - 13'd1;
            window_pairs  <= hactive[11:1] + {10'd0, hactive[0]};
            window_vstart <= vstart;
            window_vend   <= {1'b0, vstart} + {1'b0, vactive};
            window_enable <= enable;
        end
    end

    // line starts
    wire [11:0] index0 = pix_index[11:0];
    wire [11:0] index1 = pix_index[23:12];
    wire        start0 = pix_valid[0] && index0 == 12'd0;
    wire        start1 = pix_valid[1] && index1 == 12'd0;
    wire        line_start = start0 || start1;

    // line numbering
    // The field start comes with the accepted edge of line 1, which reaches
    // this unit a few cycles before or after pixel 0 of that line, depending
    // on the sync type. A line that started within START_WINDOW cycles before
    // the field start is taken as line 1, otherwise the next line start is.
    // Lines are numbered only while locked, because before lock the half-line
    // pulses around a broad pulse start lines too. No line starts while
    // unlocked, so the first line after a relock would count on from the line
    // before the unlock. A loss of lock since the last line start therefore
    // stops the count until the next field start.
    localparam [7:0] START_WINDOW = 8'd255;

    reg  [7:0]  line_age;
    reg  [10:0] line_number;
    reg         lock_lost;
    reg         line_field;
    reg         one_pending;
    reg         two_pending;
    reg         field_next;
    reg  [10:0] next_number;
    reg         next_first;
    reg         next_active;

    wire        started_recently = line_start || line_age != START_WINDOW;
    wire [10:0] counted_number   = (&line_number || lock_lost) ? 11'h7FF : line_number + 11'd1;

    wire [10:0] following_number = !locked ? 11'h7FF :
                                   field_start ? (started_recently ? 11'd2 : 11'd1) :
                                   one_pending ? 11'd1 :
                                   two_pending ? 11'd2 : counted_number;
    wire        following_first  = locked && (field_start ? started_recently : two_pending);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_age <= START_WINDOW;
        end else if (line_start) begin
            line_age <= 8'd0;
        end else if (line_age != START_WINDOW) begin
            line_age <= line_age + 8'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lock_lost <= 1'b0;
        end else if (!locked) begin
            lock_lost <= 1'b1;
        end else if (line_start) begin
            lock_lost <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            one_pending <= 1'b0;
            two_pending <= 1'b0;
            field_next  <= 1'b0;
            next_number <= 11'h7FF;
            next_first  <= 1'b0;
            next_active <= 1'b0;
        end else begin
            if (!locked) begin
                one_pending <= 1'b0;
                two_pending <= 1'b0;
            end else if (field_start) begin
                one_pending <= !started_recently;
                two_pending <= started_recently;
                field_next  <= field_id;
            end else if (line_start) begin
                one_pending <= 1'b0;
                two_pending <= one_pending;
            end
            next_number <= following_number;
            next_first  <= following_first;
            next_active <= following_number != 11'h7FF && following_number >= window_vstart
                           && {1'b0, following_number} < window_vend;
        end
    end

    // A field that VS started tentatively after a core reset writes no line
    // until it is confirmed. A cancelled one stays held to the next field
    // start, which may come after the separator has moved on.
    reg field_held;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            field_held <= 1'b0;
        end else if (field_start) begin
            field_held <= vsync_tentative && !vsync_confirmed;
        end else if (vsync_tentative && vsync_confirmed) begin
            field_held <= 1'b0;
        end
    end

    wire next_write = window_enable && next_active && !field_held;

    // window of the line in progress
    reg  [11:0] line_hstart;
    reg  [12:0] line_hend;
    reg  [12:0] line_hlast;
    reg  [9:0]  line_base;
    reg         line_write;
    reg  [10:0] write_pointer;

    wire [11:0] use_hstart = line_start ? window_hstart : line_hstart;
    wire [12:0] use_hend   = line_start ? window_hend : line_hend;
    wire [12:0] use_hlast  = line_start ? window_hlast : line_hlast;
    wire [9:0]  use_base   = line_start ? write_pointer[9:0] : line_base;
    wire        use_write  = line_start ? next_write : line_write;
    wire        use_field  = line_start ? field_next : line_field;
    wire        use_parity = line_start ? next_number[0] : line_number[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_number <= 11'h7FF;
            line_field  <= 1'b0;
            line_hstart <= 12'd0;
            line_hend   <= 13'd0;
            line_hlast  <= 13'd0;
            line_base   <= 10'd0;
            line_write  <= 1'b0;
        end else if (line_start) begin
            line_number <= next_number;
            line_field  <= field_next;
            line_hstart <= window_hstart;
            line_hend   <= window_hend;
            line_hlast  <= window_hlast;
            line_base   <= write_pointer[9:0];
            line_write  <= next_write;
        end
    end

    // stop for memory BIST
    reg  stopped;
    reg  stopped_delay;
    wire halt = write_stop || (stopped && !line_start);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stopped       <= 1'b1;
            stopped_delay <= 1'b1;
            write_idle    <= 1'b1;
        end else begin
            if (write_stop) begin
                stopped <= 1'b1;
            end else if (line_start) begin
                stopped <= 1'b0;
            end
            stopped_delay <= stopped;
            write_idle    <= write_stop && stopped && stopped_delay;
        end
    end

    // window, lane, address and tag per slot
    // A pixel of the old line that shares its cycle with pixel 0 of the next
    // line lies in the horizontal blanking of any valid window and is dropped.
    wire [1:0]  slot_write;
    wire [1:0]  slot_lane;
    wire [1:0]  slot_complete;
    wire [19:0] slot_address;
    wire [7:0]  slot_tag;
    wire [1:0]  slot_dropped = {1'b0, start1};

    genvar slot;
    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : g_slot
            wire [11:0] index  = pix_index[12 * slot +: 12];
            wire [10:0] offset = index[10:0] - use_hstart[10:0];
            wire        in_window = index >= use_hstart && {1'b0, index} < use_hend;
            wire        first  = index == use_hstart;
            wire        last   = {1'b0, index} == use_hlast;

            assign slot_write[slot]             = pix_valid[slot] && in_window && use_write && !halt && !slot_dropped[slot];
            assign slot_lane[slot]              = offset[0];
            assign slot_complete[slot]          = slot_write[slot] && (offset[0] || last);
            assign slot_address[10 * slot +: 10] = use_base + offset[10:1];
            assign slot_tag[4 * slot +: 4]      = {use_parity, use_field, last, first};
        end
    endgenerate

    // lane steering
    wire [1:0] lane_from_slot0 = {slot_write[0] && slot_lane[0], slot_write[0] && !slot_lane[0]};
    wire [1:0] lane_from_slot1 = {slot_write[1] && slot_lane[1], slot_write[1] && !slot_lane[1]};
    wire [1:0] lane_write = lane_from_slot0 | lane_from_slot1;

    wire [9:0]  lane0_address = lane_from_slot1[0] ? slot_address[19:10] : slot_address[9:0];
    wire [9:0]  lane1_address = lane_from_slot1[1] ? slot_address[19:10] : slot_address[9:0];
    wire [35:0] lane0_pixels  = lane_from_slot1[0] ? pix_data[71:36] : pix_data[35:0];
    wire [35:0] lane1_pixels  = lane_from_slot1[1] ? pix_data[71:36] : pix_data[35:0];
    wire [3:0]  lane0_tag     = lane_from_slot1[0] ? slot_tag[7:4] : slot_tag[3:0];
    wire [3:0]  lane1_tag     = lane_from_slot1[1] ? slot_tag[7:4] : slot_tag[3:0];
    wire        lane0_mark    = lane_from_slot1[0] ? pix_mark[1] : pix_mark[0];
    wire        lane1_mark    = lane_from_slot1[1] ? pix_mark[1] : pix_mark[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_en   <= 2'b00;
            wr_mark <= 2'b00;
            wr_addr <= 20'd0;
            wr_data <= 96'd0;
        end else begin
            wr_en   <= lane_write;
            wr_mark <= lane_write & {lane1_mark, lane0_mark};
            if (lane_write[0]) begin
                wr_addr[9:0]  <= lane0_address;
                wr_data[47:0] <= {lane0_tag, lane0_pixels[35:24], lane0_tag, lane0_pixels[23:12], lane0_tag, lane0_pixels[11:0]};
            end
            if (lane_write[1]) begin
                wr_addr[19:10] <= lane1_address;
                wr_data[95:48] <= {lane1_tag, lane1_pixels[35:24], lane1_tag, lane1_pixels[23:12], lane1_tag, lane1_pixels[11:0]};
            end
        end
    end

    // line descriptor
    wire [10:0] line_pairs = next_write ? window_pairs : 11'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_valid <= 1'b0;
            desc       <= 36'd0;
        end else begin
            desc_valid <= line_start && !write_stop;
            if (line_start && !write_stop) begin
                desc <= {1'b0, link_epoch, next_first, field_next, next_number, line_pairs, write_pointer[9:0]};
            end
        end
    end

    // write pointer
    // The published copy steps by one a cycle toward the pointer, so its Gray
    // code changes in one bit per cycle even when two pairs complete at once.
    reg [10:0] published_pointer;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer     <= 11'd0;
            published_pointer <= 11'd0;
            wr_ptr_gray       <= 11'd0;
        end else begin
            write_pointer <= write_pointer + {10'd0, slot_complete[0]} + {10'd0, slot_complete[1]};
            if (published_pointer != write_pointer) begin
                published_pointer <= published_pointer + 11'd1;
            end
            wr_ptr_gray <= published_pointer ^ {1'b0, published_pointer[10:1]};
        end
    end

    // latency probe
    // The count is 0 in the cycle after the edge that captures the marked
    // pair; write_mark_seen comes from the transport registers, so the edge
    // after it is the SRAM write edge and is counted as well.
    reg        probe_armed;
    reg        probe_started;
    reg  [7:0] probe_count;
    wire       probe_match = probe_armed && !probe_started && pair_count == mark_pair;
    wire [7:0] probe_next  = (&probe_count) ? probe_count : probe_count + 8'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            probe_armed   <= 1'b0;
            probe_started <= 1'b0;
            probe_count   <= 8'd0;
            latency       <= 8'd0;
            latency_valid <= 1'b0;
        end else if (mark_arm) begin
            probe_armed   <= 1'b1;
            probe_started <= 1'b0;
            probe_count   <= 8'd0;
            latency       <= 8'd0;
            latency_valid <= 1'b0;
        end else if (probe_match) begin
            probe_started <= 1'b1;
            probe_count   <= 8'd1;
        end else if (probe_armed && probe_started) begin
            probe_count <= probe_next;
            if (write_mark_seen) begin
                probe_armed   <= 1'b0;
                latency       <= probe_next;
                latency_valid <= 1'b1;
            end
        end
    end

    // throughput window
    reg       perf_running;
    reg [8:0] perf_cycles;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            perf_running <= 1'b0;
            perf_cycles  <= 9'd0;
            perf_count   <= 11'd0;
            perf_done    <= 1'b0;
        end else if (perf_start) begin
            perf_running <= 1'b1;
            perf_cycles  <= 9'd0;
            perf_count   <= 11'd0;
            perf_done    <= 1'b0;
        end else if (perf_running) begin
            perf_count  <= perf_count + {10'd0, wr_en[0]} + {10'd0, wr_en[1]};
            perf_cycles <= perf_cycles + 9'd1;
            if (&perf_cycles) begin
                perf_running <= 1'b0;
                perf_done    <= 1'b1;
            end
        end
    end

endmodule
