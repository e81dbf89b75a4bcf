// Read side of the line FIFO. Line descriptors from the core enter a queue of
// four with their arrival time, and each line is read OUT_DELAY clocks after its
// own arrival, once the previous line has left the pins, one pixel pair a clock
// from the bank that holds it. Read data is captured beside each macro, selected
// by bank and registered again for the run to the output pins. Each pair is
// checked against its expected tags and against the synchronized write pointer
// on the way.
module fifo_read (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         core_in_reset,
    input  wire         core_ready,

    // descriptor link and write pointer from the core
    input  wire         desc_req_toggle,
    input  wire [35:0]  desc_held,
    output wire         desc_ack_toggle,
    input  wire [10:0]  wr_ptr_gray,
    input  wire         link_epoch,

    // delay of the lines in progress and of the next frame's first line
    input  wire [11:0]  out_delay,
    input  wire [11:0]  frame_delay,

    // line RAM read ports
    output reg  [1:0]   rd_en,
    output wire [19:0]  rd_addr,
    input  wire [191:0] rd_data,

    // BIST
    input  wire         read_stop,
    output reg          read_idle,

    // to the output timing
    output wire         line_start,
    output reg          line_field,
    output reg          line_first,
    input  wire         hsync_busy,
    output wire         read_valid,
    output wire [71:0]  read_data,

    // status events
    output reg          underflow,
    output reg          tag_error,
    output reg          descriptor_dropped
);

    // A line is taken from the queue when its elapsed time reaches OUT_DELAY - 3,
    // held for a clock, and then registered as the line start, one clock before
    // the first read, so the output line start falls at exactly OUT_DELAY.
    localparam [11:0] START_LEAD = 12'd3;
    localparam [11:0] MIN_DELAY  = 12'd4;

    wire flush;
    wire epoch_stale;

    assign flush = !core_ready || read_stop || epoch_stale;

    // descriptor receive
    // Only the parity bit of the line number is checked on this side. The
    // detector stops on the unregistered core reset flag. Its request keeps
    // two stages, because the epoch check below is timed against them. A
    // word that the core reset clears can then be taken if its synchronizer
    // resolves an edge before the flag's, and the flush on core_ready drops
    // it two clocks later at most, before any line can start from it.
    wire        desc_received;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [35:0] desc_word;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        desc_current;

    handshake_rx #(
        .WIDTH         (36),
        .REQUEST_STAGES(2)
    ) u_desc_rx (
        .clk       (clk),
        .rst_n     (rst_n),
        .peer_ready(!core_in_reset),
        .req_toggle(desc_req_toggle),
        .data_held (desc_held),
        .ack_toggle(desc_ack_toggle),
        .received  (desc_received),
        .data_out  (desc_word)
    );

    wire [9:0]  desc_base   = desc_word[9:0];
    wire [10:0] desc_pairs  = desc_word[20:10];
    wire        desc_parity = desc_word[21];
    wire        desc_field  = desc_word[32];
    wire        desc_first  = desc_word[33];
    wire        desc_epoch  = desc_word[34];

    // A descriptor sent before the core last lost the pixel side carries the
    // old link epoch. It can only arrive after the pixel clock has stopped
    // and started again, long after its line start, so it is dropped.
    // Two noticed stops a clock or two apart turn the epoch back, and the
    // other value can then show for a single clock just before such a
    // descriptor arrives, so the epoch must match in two clocks in a row.
    reg link_epoch_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_epoch_last <= 1'b0;
        end else begin
            link_epoch_last <= link_epoch;
        end
    end

    assign desc_current = desc_epoch == link_epoch && desc_epoch == link_epoch_last;

    // The core goes on writing through a noticed clock stop, so the queue and
    // the line in progress are stale once the new epoch has crossed. They stay
    // flushed until the first descriptor of the new epoch arrives.
    assign epoch_stale = desc_epoch != link_epoch;

    // write pointer synchronizers
    wire [10:0] pointer_gray;
    wire [10:0] pointer_binary;
    reg  [10:0] write_pointer;
    reg         pointer_valid;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 11; bit_index = bit_index + 1) begin : g_pointer
            synchronizer u_pointer_sync (
                .clk     (clk),
                .rst_n   (rst_n),
                .async_in(wr_ptr_gray[bit_index]),
                .sync_out(pointer_gray[bit_index])
            );

            assign pointer_binary[bit_index] = ^pointer_gray[10:bit_index];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 11'd0;
            pointer_valid <= 1'b0;
        end else begin
            write_pointer <= pointer_binary;
            if (!core_ready) begin
                pointer_valid <= 1'b0;
            end else if (desc_received) begin
                pointer_valid <= 1'b1;
            end
        end
    end

    // line base with the pointer's wrap bit
    // The descriptor leaves the core before its line is written, so its base
    // lies within a few pairs of the write pointer and the nearer wrap is right.
    wire [9:0]  base_offset;
    wire [10:0] desc_base_full;

    assign base_offset    = desc_base - write_pointer[9:0];
    assign desc_base_full = write_pointer + {base_offset[9], base_offset};

    // arrival time
    reg [12:0] now;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            now <= 13'd0;
        end else begin
            now <= now + 13'd1;
        end
    end

    // descriptor queue
    reg  [3:0]  entry_valid;
    wire [10:0] entry_base    [0:3];
    wire [10:0] entry_pairs   [0:3];
    wire [12:0] entry_arrival [0:3];
    wire [3:0]  entry_field;
    wire [3:0]  entry_first;
    wire [3:0]  entry_parity;
    reg  [1:0]  queue_head;
    reg  [1:0]  queue_tail;
    reg         head_due;
    wire        head_ready;
    wire        accept;
    wire        start;
    wire        line_busy;
    reg         start_pending;
    reg  [1:0]  start_slot;
    reg         line_begin;
    reg  [10:0] pairs_left;
    reg  [3:0]  stage_valid;

    assign accept = desc_received && desc_current && !read_stop && !entry_valid[queue_tail];

    // A line starts once its delay has passed and the previous line has left
    // the pins, its sync pulse ended and its last pair out of the read
    // pipeline, so that overdue lines still come out whole. The start is
    // taken a clock ahead of the line start, so the busy terms look one clock
    // ahead too: a pair in the last stage and the last clock of a sync pulse
    // are gone by then.
    assign line_busy = start_pending || pairs_left != 11'd0 || stage_valid[2:0] != 3'd0 || hsync_busy;
    assign start     = entry_valid[queue_head] && head_ready && !line_busy && !flush;

    integer slot;

    // Queue entries, each clocked only when a descriptor is stored in it, and
    // during reset, so that a simulation starting in reset clocks the reset
    // values in
    genvar entry_index;
    generate
        for (entry_index = 0; entry_index < 4; entry_index = entry_index + 1) begin : g_entry
            wire        entry_clk;
            reg  [10:0] base;
            reg  [10:0] pairs;
            reg  [12:0] arrival;
            reg         field;
            reg         first;
            reg         parity;

            clock_gate u_entry_gate (
                .clk        (clk),
                .enable     ((accept && queue_tail == entry_index) || !rst_n),
                .test_enable(scan_en),
                .gated_clk  (entry_clk)
            );

            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    base    <= 11'd0;
                    pairs   <= 11'd0;
                    arrival <= 13'd0;
                    field   <= 1'b0;
                    first   <= 1'b0;
                    parity  <= 1'b0;
                end else begin
                    base    <= desc_base_full;
                    pairs   <= desc_pairs;
                    arrival <= now;
                    field   <= desc_field;
                    first   <= desc_first;
                    parity  <= desc_parity;
                end
            end

            assign entry_base[entry_index]    = base;
            assign entry_pairs[entry_index]   = pairs;
            assign entry_arrival[entry_index] = arrival;
            assign entry_field[entry_index]   = field;
            assign entry_first[entry_index]   = first;
            assign entry_parity[entry_index]  = parity;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 4'd0;
            queue_head  <= 2'd0;
            queue_tail  <= 2'd0;
        end else if (flush) begin
            entry_valid <= 4'd0;
            queue_head  <= 2'd0;
            queue_tail  <= 2'd0;
        end else begin
            for (slot = 0; slot < 4; slot = slot + 1) begin
                if (accept && queue_tail == slot[1:0]) begin
                    entry_valid[slot] <= 1'b1;
                end else if (start && queue_head == slot[1:0]) begin
                    entry_valid[slot] <= 1'b0;
                end
            end
            if (accept) begin
                queue_tail <= queue_tail + 2'd1;
            end
            if (start) begin
                queue_head <= queue_head + 2'd1;
            end
        end
    end

    // head of queue timing
    // Only the head is timed, by the delay in force when it starts. The first
    // line of a frame takes the output timing set at its own start, so it is
    // already timed by that set's delay. The threshold is registered from the
    // head of the previous clock, or from a descriptor stored into an empty
    // queue, so it is used only when that clock had the same head. After a
    // line is taken the next head waits for the clock of its line start too,
    // in which a frame start makes the new delay visible.
    wire        head_first   = (accept && queue_tail == queue_head) ? desc_first : entry_first[queue_head];
    wire [11:0] head_delay   = head_first ? frame_delay : out_delay;
    wire [12:0] head_elapsed = now - entry_arrival[queue_head];
    reg  [11:0] head_threshold;
    reg         head_timed;

    assign head_ready = head_due || (head_timed && head_elapsed >= {1'b0, head_threshold});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_threshold <= MIN_DELAY - START_LEAD;
            head_timed     <= 1'b0;
            head_due       <= 1'b0;
        end else begin
            if (head_delay < MIN_DELAY) begin
                head_threshold <= MIN_DELAY - START_LEAD;
            end else begin
                head_threshold <= head_delay - START_LEAD;
            end
            head_timed <= !start && !start_pending && !flush;
            head_due   <= entry_valid[queue_head] && !start && !flush && head_ready;
        end
    end

    // dropped descriptors
    // A descriptor counts when it finds the queue full or carries an old
    // epoch, and the queued lines count when a new epoch flushes them, with a
    // line taken from the queue that has not reached the output timing yet.
    wire arrival_dropped;
    wire queue_dropped;

    assign arrival_dropped = desc_received && !read_stop && (entry_valid[queue_tail] || !desc_current);
    assign queue_dropped   = epoch_stale && core_ready && !read_stop
                             && (entry_valid != 4'd0 || start_pending || line_begin);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            descriptor_dropped <= 1'b0;
        end else begin
            descriptor_dropped <= arrival_dropped || queue_dropped;
        end
    end

    // line taken from the queue
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_pending <= 1'b0;
            start_slot    <= 2'd0;
        end else begin
            start_pending <= start;
            start_slot    <= queue_head;
        end
    end

    // line start and read position
    // After a noticed clock stop the new epoch needs two clocks of the restart
    // to cross, and until then a line that was due at the stop can still be
    // taken. The clock between taking a line and its start, and the flush on
    // the line start itself, let the crossed epoch drop such a line before
    // the output timing sees it.
    reg [10:0] read_position;
    reg        first_pair;
    reg        current_field;
    reg        current_parity;

    assign line_start = line_begin && !flush;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_begin     <= 1'b0;
            line_field     <= 1'b0;
            line_first     <= 1'b0;
            read_position  <= 11'd0;
            pairs_left     <= 11'd0;
            first_pair     <= 1'b0;
            current_field  <= 1'b0;
            current_parity <= 1'b0;
        end else if (flush) begin
            line_begin <= 1'b0;
            pairs_left <= 11'd0;
        end else if (start_pending) begin
            line_begin     <= 1'b1;
            line_field     <= entry_field[start_slot];
            line_first     <= entry_first[start_slot];
            read_position  <= entry_base[start_slot];
            pairs_left     <= entry_pairs[start_slot];
            first_pair     <= 1'b1;
            current_field  <= entry_field[start_slot];
            current_parity <= entry_parity[start_slot];
        end else begin
            line_begin <= 1'b0;
            if (pairs_left != 11'd0) begin
                read_position <= read_position + 11'd1;
                pairs_left    <= pairs_left - 11'd1;
                first_pair    <= 1'b0;
            end
        end
    end

    // read issue
    wire        issue;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [10:0] read_lead;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [8:0]  bank0_addr;
    reg  [8:0]  bank1_addr;
    reg         issue_next;
    reg  [9:0]  position_next;

    assign issue     = pairs_left != 11'd0 && !flush;
    assign read_lead = read_position - write_pointer;
    assign rd_addr   = {1'b1, bank1_addr, 1'b0, bank0_addr};

    // The address is registered once before the run to the twelve macros.
    // Read data then goes from the capture registers through the bank select
    // straight to the output registers at the pins.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_next    <= 1'b0;
            position_next <= 10'd0;
            rd_en         <= 2'b00;
            bank0_addr    <= 9'd0;
            bank1_addr    <= 9'd0;
        end else begin
            issue_next    <= issue;
            position_next <= read_position[9:0];
            rd_en[0]      <= issue_next && !position_next[9] && !flush;
            rd_en[1]      <= issue_next && position_next[9] && !flush;
            if (issue_next && !position_next[9]) begin
                bank0_addr <= position_next[8:0];
            end
            if (issue_next && position_next[9]) begin
                bank1_addr <= position_next[8:0];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_idle <= 1'b0;
        end else begin
            read_idle <= read_stop && rd_en == 2'b00;
        end
    end

    // pair attributes along the read pipeline
    // Stage 0 is the address register, stage 1 the read enable, stage 2 the
    // macro access, stage 3 the capture register beside the macro.
    reg [3:0] stage_bank;
    reg [3:0] stage_first;
    reg [3:0] stage_last;
    reg [3:0] stage_field;
    reg [3:0] stage_parity;
    reg       pair_underflow;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid    <= 4'd0;
            stage_bank     <= 4'd0;
            stage_first    <= 4'd0;
            stage_last     <= 4'd0;
            stage_field    <= 4'd0;
            stage_parity   <= 4'd0;
            pair_underflow <= 1'b0;
        end else begin
            stage_valid    <= {stage_valid[2:0], issue} & {4{!flush}};
            stage_bank     <= {stage_bank[2:0], read_position[9]};
            stage_first    <= {stage_first[2:0], first_pair};
            stage_last     <= {stage_last[2:0], pairs_left == 11'd1};
            stage_field    <= {stage_field[2:0], current_field};
            stage_parity   <= {stage_parity[2:0], current_parity};
            pair_underflow <= issue && pointer_valid && !read_lead[10];
        end
    end

    // underflow, counted once a line
    reg underflow_in_line;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            underflow_in_line <= 1'b0;
            underflow         <= 1'b0;
        end else begin
            underflow <= stage_valid[0] && pair_underflow && (stage_first[0] || !underflow_in_line);
            if (stage_valid[0]) begin
                underflow_in_line <= pair_underflow || (underflow_in_line && !stage_first[0]);
            end
        end
    end

    // bank select
    wire [71:0] bank_pixels [0:1];
    wire [23:0] bank_tags   [0:1];
    wire [23:0] read_tags;
    wire        check_first;
    wire        check_last;
    wire        check_field;
    wire        check_parity;

    genvar bank_index;
    genvar word_index;
    generate
        for (bank_index = 0; bank_index < 2; bank_index = bank_index + 1) begin : g_bank
            for (word_index = 0; word_index < 6; word_index = word_index + 1) begin : g_word
                assign bank_pixels[bank_index][12*word_index +: 12] = rd_data[16*(6*bank_index+word_index) +: 12];
                assign bank_tags[bank_index][4*word_index +: 4]     = rd_data[16*(6*bank_index+word_index)+12 +: 4];
            end
        end
    endgenerate

    assign read_valid   = stage_valid[3] && !flush;
    assign read_data    = bank_pixels[stage_bank[3]];
    assign read_tags    = bank_tags[stage_bank[3]];
    assign check_first  = stage_first[3];
    assign check_last   = stage_last[3];
    assign check_field  = stage_field[3];
    assign check_parity = stage_parity[3];

    // tag check
    // Start of line, field and parity are checked on the three even-pixel
    // words, which every pair writes. End of line may sit on either pixel of
    // the last pair, so it is taken from both.
    reg tag_mismatch;
    reg tag_error_in_line;
    integer channel;

    always @(*) begin
        tag_mismatch = 1'b0;
        for (channel = 0; channel < 3; channel = channel + 1) begin
            if (read_tags[4*channel] != check_first
                || read_tags[4*channel+2] != check_field
                || read_tags[4*channel+3] != check_parity
                || (read_tags[4*channel+1] || read_tags[4*(channel+3)+1]) != check_last) begin
                tag_mismatch = 1'b1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_error_in_line <= 1'b0;
            tag_error         <= 1'b0;
        end else begin
            tag_error <= read_valid && tag_mismatch && (check_first || !tag_error_in_line);
            if (read_valid) begin
                tag_error_in_line <= tag_mismatch || (tag_error_in_line && !check_first);
            end
        end
    end

endmodule
