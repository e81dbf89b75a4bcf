`timescale 1ns/1fs

// Testbench of vdb_top for the pixel clock stop, the clamp offsets after a change of source and the latency probe
module vdb_review_tb;

    // Registers
    localparam logic [7:0] CONTROL = 8'h01;
    localparam logic [7:0] STATUS = 8'h02;
    localparam logic [7:0] STEP_OVERRIDE = 8'h06;
    localparam logic [7:0] GAIN0 = 8'h0B;
    localparam logic [7:0] OFFSET0 = 8'h10;
    localparam logic [7:0] GAIN_NOW = 8'h13;
    localparam logic [7:0] H_WINDOW = 8'h15;
    localparam logic [7:0] V_WINDOW = 8'h16;
    localparam logic [7:0] LOCK_LINES = 8'h17;
    localparam logic [7:0] OUT_DELAY = 8'h19;
    localparam logic [7:0] MARK_PAIR = 8'h1C;
    localparam logic [7:0] LATENCY = 8'h1D;
    localparam logic [7:0] PAIR_COUNT = 8'h1E;
    localparam logic [7:0] OUT_LINES = 8'h21;

    localparam logic [31:0] CONTROL_ENABLE = 32'h1;
    localparam logic [31:0] CONTROL_LOOPS = 32'h6;
    localparam logic [31:0] CONTROL_STEP = 32'h8;
    localparam logic [31:0] CONTROL_WINDOW = 32'h4000;
    localparam logic [31:0] DROPPED = 32'h2000;

    localparam int FORMAT_720P60 = 4;
    localparam int FORMAT_1080P60 = 8;
    localparam int FORMAT_XGA60 = 11;
    localparam int SYNC_TRI = 2;
    localparam int SYNC_PINS = 3;

    // Pair clocks: 720p60 at its nominal 37.125 MHz, and the port's limit of 82.5 MHz
    localparam real PIX_720P = 26.936;
    localparam real PIX_FAST = 12.121;

    // Clocks and pins
    real core_period = 8.695;
    real pix_period = PIX_FAST;
    bit pix_run = 1;

    logic clk_core = 0;
    logic clk_pix = 0;
    logic rst_core_n = 1;
    logic rst_pix_n = 1;
    logic reg_req = 0;
    logic reg_write = 0;
    logic [7:0] reg_addr = 8'd0;
    logic [31:0] reg_wdata = 32'd0;

    wire reg_ack;
    wire [31:0] reg_rdata;
    wire [71:0] pix_data;
    wire pix_hsync;
    wire pix_vsync;
    wire pix_de;
    wire pix_field;
    wire [7:0] scan_out;
    wire mbist_done;
    wire mbist_fail;
    wire [59:0] adc_sample;
    wire adc_hsync;
    wire adc_vsync;

    video_source source (
        .clk        (clk_core),
        .adc_sample (adc_sample),
        .adc_hsync  (adc_hsync),
        .adc_vsync  (adc_vsync)
    );

    // Own stimulus, for cases that the source can't draw. A case sets own_drive and updates own_sample,
    // own_hsync and own_vsync on each core edge with nonblocking assignments, as the source does.
    bit own_drive = 0;
    logic [59:0] own_sample = 60'd0;
    logic own_hsync = 1'b1;
    logic own_vsync = 1'b1;

    wire [59:0] dut_sample = own_drive ? own_sample : adc_sample;
    wire dut_hsync = own_drive ? own_hsync : adc_hsync;
    wire dut_vsync = own_drive ? own_vsync : adc_vsync;

    vdb_top dut (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .adc_sample (dut_sample),
        .adc_hsync  (dut_hsync),
        .adc_vsync  (dut_vsync),
        .reg_req    (reg_req),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .clk_pix    (clk_pix),
        .rst_pix_n  (rst_pix_n),
        .pix_data   (pix_data),
        .pix_hsync  (pix_hsync),
        .pix_vsync  (pix_vsync),
        .pix_de     (pix_de),
        .pix_field  (pix_field),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_clk   (1'b0),
        .scan_in    (8'd0),
        .scan_out   (scan_out),
        .mbist_en   (1'b0),
        .mbist_done (mbist_done),
        .mbist_fail (mbist_fail)
    );

    // Clocks. Both resets fall at 1 ns, so they act on any start state before the first edge, and
    // the pixel clock stops low.
    bit settings_ready = 0;

    initial begin
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 8.695;
        source.core_period = core_period;
        settings_ready = 1;
        forever #(core_period / 2.0) clk_core = ~clk_core;
    end

    initial begin
        #1.0;
        rst_core_n = 1'b0;
        rst_pix_n = 1'b0;
        forever begin
            #(pix_period / 2.0);
            if (pix_run || clk_pix)
                clk_pix = ~clk_pix;
        end
    end

    real core_edge_time = 0.0;
    always @(posedge clk_core)
        core_edge_time = $realtime;

    longint pix_edges = 0;
    always @(posedge clk_pix)
        pix_edges++;

    // Errors
    int errors = 0;

    function automatic void fail(input string message);
        errors++;
        if (errors <= 40)
            $display("BENCH ERROR %0t: %s", $realtime, message);
    endfunction

    function automatic void expect_value(input string what, input longint got, input longint expected);
        if (got != expected)
            fail($sformatf("%s is 0x%0h, expected 0x%0h", what, got, expected));
    endfunction

    // Waits are delays from the last core edge, which costs less than an event control per cycle
    task automatic to_core_phase(input int edges, input real phase);
        real target;
        target = core_edge_time + (real'(edges) + phase) * core_period;
        if (target <= $realtime)
            target = target + core_period;
        #(target - $realtime);
    endtask

    task automatic wait_cycles(input int cycles);
        to_core_phase(cycles > 0 ? cycles : 1, 0.3);
    endtask

    task automatic wait_source_cycle(input longint cycle);
        if (cycle > source.cycle)
            wait_cycles(int'(cycle - source.cycle));
    endtask

    task automatic wait_until_line(input int line);
        real remaining;
        while (source.line_global < line) begin
            remaining = (source.edge_next - source.lead - real'(2 * source.cycle)
                         + real'(line - source.line_global - 1) * source.line_samples) / 2.0 * core_period;
            #(remaining > 20.0 ? remaining : 20.0);
        end
    endtask

    task automatic wait_lines(input int lines);
        wait_until_line(source.line_global + lines);
    endtask

    // Source cycle at a fraction of the current line, from its timing edge
    task automatic wait_line_fraction(input real fraction);
        wait_source_cycle(longint'((source.edge_now + fraction * source.line_samples) / 2.0));
    endtask

    longint ack_cycle = 0;

    // Four-phase register access; inputs change a quarter cycle after an edge
    task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] value);
        int edges;
        to_core_phase(1, 0.25);
        reg_req = 1'b1;
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;
        edges = 0;
        do begin
            to_core_phase(1, 0.6);
            edges++;
        end while (!reg_ack && edges < 40);
        value = reg_rdata;
        ack_cycle = source.cycle;
        if (!reg_ack)
            fail($sformatf("no reg_ack for address 0x%0h", address));
        to_core_phase(1, 0.25);
        reg_req = 1'b0;
        reg_write = 1'b0;
        edges = 0;
        do begin
            to_core_phase(1, 0.6);
            edges++;
        end while (reg_ack && edges < 40);
        if (reg_ack)
            fail($sformatf("reg_ack stuck high for address 0x%0h", address));
    endtask

    task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
        reg_access(1'b0, address, 32'd0, value);
    endtask

    task automatic reg_write_word(input logic [7:0] address, input logic [31:0] data);
        logic [31:0] unused;
        reg_access(1'b1, address, data, unused);
    endtask

    function automatic int signed_offset(input logic [31:0] value);
        return value[10] ? int'(value[10:0]) - 2048 : int'(value[10:0]);
    endfunction

    // Window, step and correction of the reference
    int hstart = 260;
    int hactive = 1280;
    int vstart = 25;
    int vactive = 720;
    longint step = 64'd198 << 10;
    int reference_offset [0:2] = '{0, 0, 0};
    int alternate_offset [0:2] = '{0, 0, 0};
    int reference_gain [0:2] = '{1024, 1024, 1024};

    localparam int NO_OFFSET = 0;
    localparam int REFERENCE_OFFSET = 1;
    localparam int ALTERNATE_OFFSET = 2;

    // Coefficient tables from the model, by tap count
    int coefficient [4:6][0:63][0:5];
    int taps = 0;

    function automatic int signed_ten(input logic [11:0] value);
        return value[9] ? int'(value[9:0]) - 1024 : int'(value[9:0]);
    endfunction

    task automatic load_coefficients();
        logic [11:0] table4 [0:255];
        logic [11:0] table5 [0:319];
        logic [11:0] table6 [0:383];
        table4 = '{default: 12'h5A5};
        table5 = '{default: 12'h5A5};
        table6 = '{default: 12'h5A5};
        $readmemh("tests/cases/coefficients_taps4.hex", table4);
        $readmemh("tests/cases/coefficients_taps5.hex", table5);
        $readmemh("tests/cases/coefficients_taps6.hex", table6);
        if (table4[255] === 12'h5A5 || table5[319] === 12'h5A5 || table6[383] === 12'h5A5)
            fail("coefficient tables of tests/cases missing or short");
        for (int phase = 0; phase < 64; phase++)
            for (int k = 0; k < 6; k++) begin
                coefficient[4][phase][k] = k < 4 ? signed_ten(table4[phase * 4 + k]) : 0;
                coefficient[5][phase][k] = k < 5 ? signed_ten(table5[phase * 5 + k]) : 0;
                coefficient[6][phase][k] = signed_ten(table6[phase * 6 + k]);
            end
    endtask

    // Reference pixel: correction, then the polyphase filter at the truncated phase
    function automatic int corrected(input int channel, input longint index, input int offsets);
        int code;
        int offset;
        longint value;
        case (channel)
            0: code = int'(source.raw0[int'(index) & source.BUFFER_MASK]);
            1: code = int'(source.raw1[int'(index) & source.BUFFER_MASK]);
            default: code = int'(source.raw2[int'(index) & source.BUFFER_MASK]);
        endcase
        offset = offsets == REFERENCE_OFFSET ? reference_offset[channel]
               : (offsets == ALTERNATE_OFFSET ? alternate_offset[channel] : 0);
        value = (longint'(code - offset) * longint'(reference_gain[channel]) + 256) >>> 9;
        return value < 0 ? 0 : (value > 2047 ? 2047 : int'(value));
    endfunction

    function automatic int reference_pixel(input int tap_count, input int channel, input longint position,
                                           input int offsets);
        longint index;
        int phase;
        longint acc;
        longint value;
        index = position >>> 16;
        phase = int'((position >>> 10) & 63);
        acc = 0;
        for (int k = 0; k < tap_count; k++)
            acc += longint'(coefficient[tap_count][phase][k])
                 * longint'(corrected(channel, index - tap_count / 2 + 1 + k, offsets));
        value = (acc + 64) >>> 7;
        return value < 0 ? 0 : (value > 4095 ? 4095 : int'(value));
    endfunction

    // Output line being captured
    localparam int MAX_PIXELS = 2048;
    logic [11:0] pixel [0:2][0:MAX_PIXELS-1];
    int pairs = 0;
    int expected_pairs = 640;

    function automatic bit pixel_fits(input int tap_count, input int m, input longint start, input int offsets);
        longint position;
        position = start + longint'(hstart + m) * step;
        for (int channel = 0; channel < 3; channel++)
            if (reference_pixel(tap_count, channel, position, offsets) != int'(pixel[channel][m]))
                return 0;
        return 1;
    endfunction

    function automatic bit line_fits(input int tap_count, input longint start, input int offsets);
        for (int m = 0; m < 2 * pairs; m++)
            if (!pixel_fits(tap_count, m, start, offsets))
                return 0;
        return 1;
    endfunction

    // Steepest pixel step of the line, which few starts explain
    function automatic int anchor_pixel();
        int best;
        int anchor;
        int sum;
        best = -1;
        anchor = 0;
        for (int m = 0; m + 1 < 2 * pairs; m++) begin
            sum = 0;
            for (int channel = 0; channel < 3; channel++)
                sum += int'(pixel[channel][m + 1]) > int'(pixel[channel][m])
                     ? int'(pixel[channel][m + 1]) - int'(pixel[channel][m])
                     : int'(pixel[channel][m]) - int'(pixel[channel][m + 1]);
            if (sum > best) begin
                best = sum;
                anchor = m;
            end
        end
        return anchor;
    endfunction

    // Source line and line start (on the 1/64 grid, within 6 samples of the timing edge) that give
    // every pixel of the captured line exactly, newest line first; -1 if none does
    localparam int SEARCH_GRID = 6 * 64;
    localparam int SEARCH_LINES = 14;

    function automatic int find_source(input int offsets, output longint found_start);
        int anchor;
        int line;
        int slot;
        int first_tap;
        int last_tap;
        longint centre;
        longint start;
        found_start = 0;
        if (pairs == 0)
            return -1;
        anchor = anchor_pixel();
        first_tap = taps == 0 ? 4 : taps;
        last_tap = taps == 0 ? 6 : taps;
        for (int tap_count = first_tap; tap_count <= last_tap; tap_count++)
            for (int back = 0; back < SEARCH_LINES; back++) begin
                line = source.line_global - back;
                if (!source.line_logged(line))
                    continue;
                slot = line % source.LOG_LINES;
                if (source.log_edge[slot] + real'(hstart) * real'(step) / 65536.0 - 16.0
                    < real'(2 * source.cycle - source.BUFFER_MASK))
                    continue;
                centre = longint'($floor(source.log_edge[slot] * 64.0));
                for (int d = 0; d <= 2 * SEARCH_GRID; d++) begin
                    start = (centre + ((d % 2) == 0 ? longint'(d / 2) : -longint'(d / 2 + 1))) <<< 10;
                    if (pixel_fits(tap_count, anchor, start, offsets)
                        && pixel_fits(tap_count, anchor + 1, start, offsets)
                        && line_fits(tap_count, start, offsets)) begin
                        if (taps == 0) begin
                            taps = tap_count;
                            $display("BENCH NOTE output pixels match the %0d-tap table", taps);
                        end
                        found_start = start;
                        return line;
                    end
                end
            end
        return -1;
    endfunction

    // Output lines. Each line starts at the leading edge of pix_hsync (active low at its reset
    // value) and is matched against the source when pix_de falls.
    localparam int RECORDS = 256;
    bit monitor_on = 0;
    bit match_on = 0;
    bit hsync_previous = 0;
    bit de_previous = 0;
    int line_count = 0;
    real line_begin = 0.0;
    bit line_open = 0;
    int record_source [0:RECORDS-1];
    longint record_start [0:RECORDS-1];
    real record_begin [0:RECORDS-1];
    int record_pairs [0:RECORDS-1];
    bit record_cut [0:RECORDS-1];
    int record_other [0:RECORDS-1];

    // Second match of each line, with other offsets: none for a matched line, the alternate ones
    // for a line that fits no source line
    bit other_on = 0;

    // Restart of the pixel clock: edges counted from the restart, and the line in progress then
    real restart_time = 1.0e30;
    longint restart_edge = 0;
    bit restart_watch = 0;
    bit cut_reported = 0;
    int cut_clocks = 0;

    function automatic void close_line();
        int slot;
        longint start;
        slot = line_count % RECORDS;
        record_begin[slot] = line_begin;
        record_pairs[slot] = pairs;
        record_cut[slot] = restart_watch && line_begin < restart_time;
        record_source[slot] = -1;
        record_start[slot] = 0;
        record_other[slot] = -1;
        if (record_cut[slot])
            $display("BENCH NOTE %0t: line in progress at the stop ended after %0d pairs, %0d of them after the restart",
                     $realtime, pairs, cut_clocks);
        else if (match_on) begin
            if (pairs != expected_pairs)
                record_source[slot] = -2;
            else
                record_source[slot] = find_source(REFERENCE_OFFSET, start);
            record_start[slot] = start;
            if (other_on && record_source[slot] >= 0)
                record_other[slot] = find_source(NO_OFFSET, start);
            else if (other_on && record_source[slot] == -1)
                record_other[slot] = find_source(ALTERNATE_OFFSET, start);
        end
        line_count++;
        line_open = 0;
    endfunction

    always @(negedge clk_pix) begin
        bit hsync_now;
        if (monitor_on) begin
            hsync_now = !pix_hsync;
            if (hsync_now && !hsync_previous) begin
                if (line_open && pairs > 0)
                    close_line();
                line_open = 1;
                line_begin = $realtime;
                pairs = 0;
            end
            if (pix_de) begin
                if (pairs < MAX_PIXELS / 2) begin
                    pixel[0][2 * pairs] = pix_data[11:0];
                    pixel[1][2 * pairs] = pix_data[23:12];
                    pixel[2][2 * pairs] = pix_data[35:24];
                    pixel[0][2 * pairs + 1] = pix_data[47:36];
                    pixel[1][2 * pairs + 1] = pix_data[59:48];
                    pixel[2][2 * pairs + 1] = pix_data[71:60];
                end
                pairs++;
            end

            // The line in progress at a noticed stop may keep pix_de for three clocks after the
            // first rising edge of the restart, and no longer
            if (restart_watch && pix_edges > restart_edge && line_begin < restart_time && pix_de) begin
                cut_clocks++;
                if (pix_edges - restart_edge >= 4 && !cut_reported) begin
                    cut_reported = 1;
                    fail($sformatf("pix_de still high after rising edge %0d of the restart, the line in progress must end within three clocks of the first",
                                   pix_edges - restart_edge));
                end
            end
            if (!pix_de && de_previous && line_open)
                close_line();
            hsync_previous = hsync_now;
            de_previous = pix_de;
        end
    end

    // Outputs known once the monitor starts. A netlist run starts from unknown values, and a
    // comparison with an unknown value would not fail.
    bit unknown_reported = 0;

    always @(negedge clk_core)
        if (monitor_on && !unknown_reported && $isunknown({reg_ack, reg_rdata, mbist_done, mbist_fail})) begin
            unknown_reported = 1;
            fail($sformatf("unknown value on the register port or the BIST pins, reg_ack %b reg_rdata %h", reg_ack, reg_rdata));
        end

    always @(negedge clk_pix)
        if (monitor_on && !unknown_reported && $isunknown({pix_data, pix_hsync, pix_vsync, pix_de, pix_field})) begin
            unknown_reported = 1;
            fail($sformatf("unknown value on the pixel outputs, pix_de %b pix_hsync %b pix_data %h", pix_de, pix_hsync, pix_data));
        end

    // Line starts at the pins, blank lines included
    int line_starts = 0;
    real last_start = 0.0;
    bit start_hsync = 1;

    always @(negedge clk_pix)
        if (monitor_on) begin
            if (!pix_hsync && !start_hsync) begin
                line_starts++;
                last_start = $realtime;
            end
            start_hsync = !pix_hsync;
        end

    // Waits for lines to be recorded
    task automatic wait_records(input int count, input int limit_lines);
        int target;
        int deadline;
        target = line_count + count;
        deadline = source.line_global + limit_lines;
        while (line_count < target && source.line_global < deadline)
            #(20.0 * pix_period);
    endtask

    function automatic int complete_since(input int first);
        int count;
        count = 0;
        for (int k = first; k < line_count; k++)
            if (!record_cut[k % RECORDS])
                count++;
        return count;
    endfunction

    function automatic string describe(input int slot);
        if (record_source[slot] == -2)
            return $sformatf("a line of %0d pairs, not %0d", record_pairs[slot], expected_pairs);
        if (record_source[slot] < 0)
            return "a line that no recent source line explains";
        return $sformatf("source line %0d (edge at %.0f ns, start %.4f samples from it)", record_source[slot],
                         source.log_time[record_source[slot] % source.LOG_LINES],
                         real'(record_start[slot]) / 65536.0 - source.log_edge[record_source[slot] % source.LOG_LINES]);
    endfunction

    // Source setup: format, field length and the line of the first field start
    task automatic start_source(input int format, input int field_lines, input int first_field_line);
        source.field_lines = field_lines;
        source.request_line_in_field = field_lines - first_field_line;
        source.format_request = format;
        wait_cycles(2);
    endtask

    task automatic content_window(input int first_pixel, input int pixels, input int first_line, input int lines);
        source.content_hstart = first_pixel;
        source.content_hactive = pixels;
        source.content_vstart = first_line;
        source.content_vactive = lines;
    endtask

    task automatic reset_both();
        rst_core_n = 1'b0;
        rst_pix_n = 1'b0;
        wait_cycles(6);
        #(core_period / 4.0);
        rst_pix_n = 1'b1;
        rst_core_n = 1'b1;
        wait_cycles(4);
        hsync_previous = 1'b1;
        de_previous = 1'b0;
        monitor_on = 1;
    endtask

    task automatic wait_lock(input int format, input int sync, input int limit_lines);
        logic [31:0] value;
        int deadline;
        deadline = source.line_global + limit_lines;
        value = 0;
        while (source.line_global < deadline) begin
            reg_read(STATUS, value);
            if (value[1] && value[5:2] == 4'(format) && value[8:7] == 2'(sync))
                break;
            wait_cycles(300);
        end
        if (!(value[1] && value[5:2] == 4'(format) && value[8:7] == 2'(sync)))
            fail($sformatf("no lock on format %0d with sync type %0d within %0d lines, STATUS 0x%0h", format, sync,
                           limit_lines, value));
    endtask

    // Two consecutive output lines matched to consecutive source lines
    task automatic wait_matched_pair(input string when, input int limit_lines, output int slot);
        int deadline;
        int previous;
        deadline = source.line_global + limit_lines;
        slot = -1;
        previous = line_count;
        while (source.line_global < deadline) begin
            wait_records(1, deadline - source.line_global);
            if (line_count > previous + 1) begin
                slot = (line_count - 1) % RECORDS;
                if (record_source[slot] >= 0 && record_source[(line_count - 2) % RECORDS] == record_source[slot] - 1)
                    return;
            end
        end
        slot = -1;
        fail($sformatf("%s: no two consecutive output lines matched consecutive source lines within %0d lines, last one is %s",
                       when, limit_lines, line_count > 0 ? describe((line_count - 1) % RECORDS) : "none"));
    endtask

    // Pixel clock stop of about five and a half lines, from now until the restart at 0.45 of a line.
    // The sticky dropped bit, which the core sets for the descriptors it drops during the stop, is
    // cleared after the last line start before the restart, so that after the restart it shows only
    // what the pixel side drops.
    task automatic clock_stop(input string name, input bit queued_line);
        logic [31:0] value;
        int stop_line;
        int first_new;
        int first_slot;
        int new_lines;
        int good_lines;
        int slot;
        real stopped;
        longint written;
        stop_line = source.line_global;
        stopped = $realtime;
        pix_run = 0;
        $display("BENCH NOTE %0t: %s: pixel clock stopped in source line %0d, %0s", $realtime, name, stop_line,
                 pix_de ? $sformatf("%0d pairs into an output line", pairs) : "between output lines");
        wait_cycles(200);
        reg_read(STATUS, value);
        expect_value($sformatf("%s: STATUS pixel clock present during the stop", name), value[10], 0);
        wait_until_line(stop_line + 5);
        wait_line_fraction(0.3);
        reg_write_word(STATUS, DROPPED);
        reg_read(STATUS, value);
        expect_value($sformatf("%s: STATUS descriptor dropped after W1C in the stop", name), value[13], 0);
        wait_line_fraction(0.45);

        written = 0;
        for (int line = stop_line + 1; line <= source.line_global; line++)
            if (source.log_line[line % source.LOG_LINES] >= vstart && source.log_line[line % source.LOG_LINES] < vstart + vactive)
                written += hactive / 2;
        restart_time = $realtime;
        restart_edge = pix_edges;
        cut_reported = 0;
        cut_clocks = 0;
        restart_watch = 1;
        pix_run = 1;
        $display("BENCH NOTE %0t: %s: pixel clock restarted after %.0f ns, at least %0d pairs written during the stop",
                 $realtime, name, $realtime - stopped, written);
        if (written <= 2048)
            fail($sformatf("%s: only %0d pairs written during the stop, the case needs more than 2,048", name, written));
        first_new = source.line_global + 1;
        first_slot = line_count;

        // Every line out after the restart was captured after it, starting with the first line
        // that the core announces then, in order
        while (source.line_global < first_new + 4 && complete_since(first_slot) < 2)
            #(20.0 * pix_period);
        new_lines = 0;
        good_lines = 0;
        for (int k = first_slot; k < line_count && new_lines < 2; k++) begin
            slot = k % RECORDS;
            if (record_cut[slot])
                continue;
            if (record_source[slot] < 0 || source.log_time[record_source[slot] % source.LOG_LINES] < restart_time)
                fail($sformatf("%s: output line %0d after the restart (started %.0f ns after it) carries %s, not a line captured after the restart",
                               name, new_lines, record_begin[slot] - restart_time, describe(slot)));
            else if (record_source[slot] != first_new + good_lines)
                fail($sformatf("%s: output line %0d after the restart carries %s, expected source line %0d", name, new_lines,
                               describe(slot), first_new + good_lines));
            else
                good_lines++;
            new_lines++;
        end
        if (new_lines < 2)
            fail($sformatf("%s: %0d complete output lines in the two lines after the restart", name, new_lines));
        else if (good_lines == 2)
            $display("BENCH NOTE %s: output lines after the restart carry source lines %0d and %0d, the first announced after it",
                     name, record_source[(line_count - 2) % RECORDS], record_source[(line_count - 1) % RECORDS]);
        restart_watch = 0;

        reg_read(STATUS, value);
        expect_value($sformatf("%s: STATUS pixel clock present after the restart", name), value[10], 1);
        expect_value($sformatf("%s: STATUS descriptor dropped after the restart, %0s", name,
                               queued_line ? "a queued line was dropped" : "no line was queued"), value[13], queued_line);
    endtask

    // R-1: 720p60 with the table window and OUT_DELAY at reset, pixel clock stopped for more than
    // 2,048 written pairs while a line is read, and again while a line waits in the queue
    task automatic run_clock_stop();
        int slot;
        int line;
        pix_period = PIX_720P;
        hstart = source.table_hstart[FORMAT_720P60];
        hactive = source.table_hactive[FORMAT_720P60];
        vstart = source.table_vstart[FORMAT_720P60];
        vactive = source.table_vactive[FORMAT_720P60];
        expected_pairs = hactive / 2;
        step = 64'd198 << 10;
        content_window(hstart, hactive, vstart, vactive);
        start_source(FORMAT_720P60, 60, 8);
        reset_both();
        reg_write_word(LOCK_LINES, 32'd3);
        reg_write_word(STEP_OVERRIDE, 32'(step));
        reg_write_word(CONTROL, CONTROL_ENABLE | CONTROL_STEP);
        wait_lock(FORMAT_720P60, SYNC_TRI, 14);
        match_on = 1;
        wait_matched_pair("before the stops", vstart + 14, slot);
        if (slot < 0)
            return;

        // Stop in the middle of a line's pixels, with no line queued and the next descriptor due
        // well after the core has timed the clock out
        while (!(pix_de && pairs >= 300))
            #(pix_period);
        if ((source.edge_next - real'(2 * source.cycle)) / 2.0 < 300.0)
            fail($sformatf("next timing edge only %.0f cycles after the stop in a line",
                           (source.edge_next - real'(2 * source.cycle)) / 2.0));
        clock_stop("stop in a line", 1'b0);

        // Stop after a descriptor has arrived and before its line starts, once the line before
        // has left the pins
        wait_lines(1);
        line = source.line_global;
        wait_source_cycle(longint'(source.edge_now / 2.0) + 500);
        slot = (line_count - 1) % RECORDS;
        if (pix_de || line_open || record_source[slot] != line - 1)
            fail($sformatf("source line %0d not waiting alone in the queue at the stop, last output line %s, pix_de %0b",
                           line, describe(slot), pix_de));
        clock_stop("stop before a line start", 1'b1);
    endtask

    // R-8: two noticed stops two pixel clocks apart while three lines wait in the queue. Both stops
    // fall between 0.3 and 0.65 of a line, away from every timing edge and line start, so no
    // descriptor is in flight, the core drops none during them and no line is in progress. Only
    // the queued lines can then set STATUS[13].
    localparam int CLOSE_DELAY = 3300;
    localparam int CLOSE_STOP_CYCLES = 250;
    localparam int CLOSE_STOP_LINE = 20;

    task automatic wait_until_time(input real target);
        if (target > $realtime)
            #(target - $realtime);
    endtask

    // Restart after the second stop. No line starts before the next timing edge, the lines out are
    // then the first two announced after the restart, written after it, and of the lines announced
    // from the first queued one only those two start. Every dropped queued line counts, but
    // STATUS[13] is one sticky bit, so it can only show that at least one did, and the number dropped
    // is taken from the lines above. No time is given for the bit to be set, so it is read once two
    // lines are out. Traffic after the stops drops nothing.
    task automatic restart_checks(input string name, input int stop_line, input logic [31:0] lines_before,
                                  input int starts_before, input int announced, input int first_announced,
                                  input string dropped);
        logic [31:0] value;
        int slot;
        int first_slot;
        int out_lines;
        real restart;
        restart = $realtime;
        pix_run = 1;
        first_slot = line_count;
        $display("BENCH NOTE %0t: %s: pixel clock restarted", $realtime, name);

        // No line until the next timing edge
        wait_line_fraction(0.85);
        reg_read(OUT_LINES, value);
        expect_value($sformatf("%s: OUT_LINES after the restart, before the next timing edge", name), value[15:0],
                     lines_before[15:0]);
        if (line_starts != starts_before)
            fail($sformatf("%s: %0d lines started between the first stop and the next timing edge", name,
                           line_starts - starts_before));

        // Lines out up to the second line announced after the restart
        while (source.line_global < stop_line + 8
               && !(line_count > first_slot && record_source[(line_count - 1) % RECORDS] >= stop_line + 2))
            #(20.0 * pix_period);
        if (line_count == first_slot || record_source[(line_count - 1) % RECORDS] < stop_line + 2)
            fail($sformatf("%s: source line %0d not out within 8 lines of the restart", name, stop_line + 2));
        for (int k = first_slot; k < line_count; k++) begin
            slot = k % RECORDS;
            if (record_source[slot] < 0 || source.log_time[record_source[slot] % source.LOG_LINES] < restart)
                fail($sformatf("%s: output line %0d after the stops carries %s, not a line written after them", name,
                               k - first_slot, describe(slot)));
            else if (record_source[slot] != stop_line + 1 + k - first_slot)
                fail($sformatf("%s: output line %0d after the stops carries %s, expected source line %0d", name,
                               k - first_slot, describe(slot), stop_line + 1 + k - first_slot));
        end

        // Lines out against lines announced
        #(100.0 * pix_period);
        reg_read(OUT_LINES, value);
        out_lines = int'(16'(value[15:0] - lines_before[15:0]));
        $display("BENCH NOTE %0t: %s: %0d lines announced from source line %0d, %0d line starts at the pins, OUT_LINES up by %0d",
                 $realtime, name, announced, first_announced, line_starts - starts_before, out_lines);
        expect_value($sformatf("%s: line starts at the pins from the first stop to the second line after the restart", name),
                     line_starts - starts_before, 2);
        expect_value($sformatf("%s: OUT_LINES increase from the first stop to the second line after the restart", name),
                     out_lines, 2);

        // Drop shown once, then cleared
        reg_read(STATUS, value);
        expect_value($sformatf("%s: STATUS pixel clock present after the restart", name), value[10], 1);
        expect_value($sformatf("%s: STATUS descriptor dropped after the stops, with %s", name, dropped), value[13], 1);
        reg_write_word(STATUS, DROPPED);
        wait_lines(2);
        reg_read(STATUS, value);
        expect_value($sformatf("%s: STATUS descriptor dropped two lines after W1C in traffic after the stops", name),
                     value[13], 0);
    endtask

    // The heartbeat changes every second pixel clock. The first stop begins after an even or an odd
    // count of rising edges, and the two clocks between the stops keep that parity, so each parity
    // puts the first change after the second restart on a different edge.
    task automatic close_stops(input int parity);
        logic [31:0] value;
        logic [31:0] lines_before;
        string name;
        int slot;
        int stop_line;
        int last_out;
        int queued;
        int starts_before;
        longint edges_before;
        real due;
        real stop_time;
        name = parity == 0 ? "stops after an even edge count" : "stops after an odd edge count";
        reg_write_word(STATUS, DROPPED);

        // Traffic at 3,300 clocks (2.7 lines) of delay drops nothing
        while (source.line_in_field != CLOSE_STOP_LINE)
            wait_lines(1);
        stop_line = source.line_global;
        wait_line_fraction(0.15);
        reg_read(STATUS, value);
        expect_value($sformatf("%s: STATUS descriptor dropped in traffic before the stops", name), value[13], 0);
        expect_value($sformatf("%s: STATUS pixel clock present before the stops", name), value[10], 1);
        reg_read(OUT_LINES, lines_before);
        starts_before = line_starts;
        if (pix_de || $realtime - last_start < 200.0 * pix_period)
            fail($sformatf("%s: a line started %.0f pixel clocks before OUT_LINES was read, 200 are needed for a settled count",
                           name, ($realtime - last_start) / pix_period));

        // Lines queued at the stop: announced before it, and due OUT_DELAY pixel clocks after their
        // timing edge, which is later than the stop
        wait_line_fraction(0.3);
        @(negedge clk_pix);
        if (pix_edges % 2 != parity)
            @(negedge clk_pix);
        queued = 0;
        for (int line = stop_line; line > stop_line - 6; line--) begin
            due = source.log_time[line % source.LOG_LINES] + real'(CLOSE_DELAY) * pix_period;
            if (due > $realtime - 50.0 * pix_period && due < $realtime + 50.0 * pix_period)
                fail($sformatf("%s: source line %0d is due within 50 pixel clocks of the stop", name, line));
            if (due > $realtime)
                queued++;
        end
        slot = (line_count - 1) % RECORDS;
        last_out = record_source[slot];
        if (queued < 2 || last_out != stop_line - queued || pix_de || line_open || line_starts != starts_before
            || source.line_global != stop_line) begin
            fail($sformatf("%s: source lines %0d to %0d not waiting alone in the queue at the stop, last output line %s, pix_de %0b",
                           name, stop_line - queued + 1, stop_line, describe(slot), pix_de));
            return;
        end

        // First stop
        stop_time = $realtime;
        pix_run = 0;
        $display("BENCH NOTE %0t: %s: pixel clock stopped after rising edge %0d, in source line %0d with source lines %0d to %0d queued, OUT_LINES %0d",
                 $realtime, name, pix_edges, stop_line, stop_line - queued + 1, stop_line, lines_before[15:0]);
        wait_cycles(100);
        reg_read(STATUS, value);
        expect_value($sformatf("%s: STATUS pixel clock present in the first stop", name), value[10], 0);
        expect_value($sformatf("%s: STATUS descriptor dropped in the first stop, before the clock returns", name), value[13], 0);
        reg_read(OUT_LINES, value);
        expect_value($sformatf("%s: OUT_LINES in the first stop", name), value[15:0], lines_before[15:0]);
        wait_until_time(stop_time + real'(CLOSE_STOP_CYCLES) * core_period);

        // Two rising edges, then the clock stops low again
        edges_before = pix_edges;
        pix_run = 1;
        @(posedge clk_pix);
        @(posedge clk_pix);
        pix_run = 0;
        stop_time = $realtime;

        // Second stop. Whether the queue goes in the two clocks between the stops or after the
        // second restart is left open, so STATUS[13] is only shown here.
        wait_cycles(100);
        reg_read(STATUS, value);
        expect_value($sformatf("%s: STATUS pixel clock present in the second stop", name), value[10], 0);
        $display("BENCH NOTE %0t: %s: STATUS 0x%0h in the second stop", $realtime, name, value);
        reg_read(OUT_LINES, value);
        expect_value($sformatf("%s: OUT_LINES in the second stop", name), value[15:0], lines_before[15:0]);
        wait_until_time(stop_time + real'(CLOSE_STOP_CYCLES) * core_period);
        if (pix_edges - edges_before != 2)
            fail($sformatf("%s: %0d rising edges of clk_pix between the stops, the case needs 2", name, pix_edges - edges_before));
        if (source.line_global != stop_line || (source.edge_next - real'(2 * source.cycle)) / 2.0 < 500.0)
            fail($sformatf("%s: a timing edge during the stops or within 500 cycles of the second restart", name));
        restart_checks(name, stop_line, lines_before, starts_before, queued + 2, stop_line - queued + 1,
                       $sformatf("%0d queued lines dropped", queued));
    endtask

    // 1080p60 at the port's limit of 82.5 MHz with a window of 512 pixels, so that the buffer holds
    // four lines, and the pair of stops in two fields, where the raised delay is in force. Traffic
    // up to the first matched pair, which sets slot, or -1 without one.
    task automatic stop_pair_traffic(input int delay, output int slot);
        pix_period = PIX_FAST;
        hstart = 300;
        hactive = 512;
        vstart = 4;
        vactive = 32;
        expected_pairs = hactive / 2;
        step = 64'd99 << 10;
        content_window(250, 700, vstart, vactive);
        start_source(FORMAT_1080P60, 40, 8);
        reset_both();
        reg_write_word(LOCK_LINES, 32'd3);
        reg_write_word(STEP_OVERRIDE, 32'(step));
        reg_write_word(H_WINDOW, 32'((hactive << 16) | hstart));
        reg_write_word(V_WINDOW, 32'((vactive << 16) | vstart));
        reg_write_word(OUT_DELAY, 32'(delay));
        reg_write_word(CONTROL, CONTROL_ENABLE | CONTROL_STEP | CONTROL_WINDOW);
        wait_lock(FORMAT_1080P60, SYNC_TRI, 14);
        match_on = 1;
        wait_matched_pair("before the stops", 40 + vstart + 8, slot);
    endtask

    task automatic run_clock_stop_close();
        int slot;
        stop_pair_traffic(CLOSE_DELAY, slot);
        if (slot < 0)
            return;
        close_stops(0);
        close_stops(1);
    endtask

    // R-8 with one clock: two stops with a single rising edge of clk_pix between them, three lines
    // queued and the next line's descriptor in flight. With one edge the two-flop synchronizers
    // still show the old epoch when the core turns it back, so a descriptor that left before the
    // first stop can arrive just as the epoch returns. The first stop therefore begins about 20
    // pixel clocks before that descriptor is due to arrive, measured from the lines before it, so
    // the descriptor leaves either before the stop or in its first 30 core cycles, when the core
    // cannot yet have noticed it. At 4,000 clocks of delay (3.27 lines) no line start or pix_de
    // lies within 600 pixel clocks of the stops.
    localparam int ONE_DELAY = 4000;
    localparam int ONE_STOP_CYCLES = 250;
    localparam int ONE_STOP_LINE = 20;
    localparam int ONE_STOP_LEAD = 20;

    // STATUS[10] read just after the single edge, by parity of the edge count at the first stop
    bit one_present [0:1];

    task automatic one_edge_stops(input int parity);
        logic [31:0] value;
        logic [31:0] lines_before;
        string name;
        int slot;
        int stop_line;
        int queued;
        int starts_before;
        int measured;
        longint edges_before;
        real lag;
        real lag_min;
        real lag_max;
        real edge_expected;
        real arrival;
        real due;
        real stop_time;
        name = parity == 0 ? "one edge after an even edge count" : "one edge after an odd edge count";
        reg_write_word(STATUS, DROPPED);

        // Traffic up to the line before the stops drops nothing
        while (source.line_in_field != ONE_STOP_LINE - 1)
            wait_lines(1);
        stop_line = source.line_global + 1;
        wait_line_fraction(0.6);
        reg_read(STATUS, value);
        expect_value($sformatf("%s: STATUS descriptor dropped in traffic before the stops", name), value[13], 0);
        expect_value($sformatf("%s: STATUS pixel clock present before the stops", name), value[10], 1);
        reg_read(OUT_LINES, lines_before);
        starts_before = line_starts;
        if (pix_de || $realtime - last_start < 200.0 * pix_period)
            fail($sformatf("%s: a line started %.0f pixel clocks before OUT_LINES was read, 200 are needed for a settled count",
                           name, ($realtime - last_start) / pix_period));

        // Arrival of each recent descriptor, OUT_DELAY clocks before its line start, against the
        // timing edge of its source line
        lag_min = 1.0e30;
        lag_max = -1.0e30;
        measured = 0;
        for (int k = line_count - 1; k >= 0 && k >= line_count - 3; k--) begin
            slot = k % RECORDS;
            if (record_cut[slot] || record_source[slot] < 0)
                continue;
            lag = record_begin[slot] - 0.5 * pix_period - real'(ONE_DELAY) * pix_period
                  - source.log_time[record_source[slot] % source.LOG_LINES];
            lag_min = lag < lag_min ? lag : lag_min;
            lag_max = lag > lag_max ? lag : lag_max;
            measured++;
        end
        if (measured < 3 || lag_max - lag_min > 3.0 * pix_period) begin
            fail($sformatf("%s: descriptor arrival not measured on three lines within 3 pixel clocks (%0d lines, %.1f to %.1f ns from the timing edge)",
                           name, measured, lag_min, lag_max));
            return;
        end
        edge_expected = source.log_time[(stop_line - 1) % source.LOG_LINES] + source.line_samples / 2.0 * core_period;
        arrival = edge_expected + lag_min;

        // Three lines queued, and the first stop on the parity asked for, 20 to 22 clocks before the
        // arrival of source line stop_line's descriptor
        wait_until_time(arrival - (real'(ONE_STOP_LEAD) + 2.5) * pix_period);
        @(negedge clk_pix);
        if (pix_edges % 2 != parity)
            @(negedge clk_pix);
        queued = 0;
        for (int line = stop_line - 1; line > stop_line - 7; line--) begin
            due = source.log_time[line % source.LOG_LINES] + real'(ONE_DELAY) * pix_period;
            if (due > $realtime - 50.0 * pix_period && due < $realtime + 50.0 * pix_period)
                fail($sformatf("%s: source line %0d is due within 50 pixel clocks of the stop", name, line));
            if (due > $realtime)
                queued++;
        end
        slot = (line_count - 1) % RECORDS;
        if (queued != 3 || record_source[slot] != stop_line - 1 - queued || pix_de || line_open
            || line_starts != starts_before || arrival - $realtime < real'(ONE_STOP_LEAD - 1) * pix_period) begin
            fail($sformatf("%s: source lines %0d to %0d not waiting alone in the queue with the next descriptor %.1f clocks from arrival, last output line %s, pix_de %0b",
                           name, stop_line - queued, stop_line - 1, (arrival - $realtime) / pix_period, describe(slot), pix_de));
            return;
        end

        // First stop
        stop_time = $realtime;
        pix_run = 0;
        $display("BENCH NOTE %0t: %s: pixel clock stopped after rising edge %0d, %.1f clocks before source line %0d's descriptor arrives (%.1f to %.1f ns after its timing edge), source lines %0d to %0d queued, OUT_LINES %0d",
                 $realtime, name, pix_edges, (arrival - $realtime) / pix_period, stop_line, lag_min, lag_max,
                 stop_line - queued, stop_line - 1, lines_before[15:0]);
        wait_cycles(100);
        reg_read(STATUS, value);
        expect_value($sformatf("%s: STATUS pixel clock present in the first stop", name), value[10], 0);
        expect_value($sformatf("%s: STATUS descriptor dropped in the first stop, before the clock returns", name), value[13], 0);
        reg_read(OUT_LINES, value);
        expect_value($sformatf("%s: OUT_LINES in the first stop", name), value[15:0], lines_before[15:0]);
        wait_until_time(stop_time + real'(ONE_STOP_CYCLES) * core_period);

        // One rising edge, then the clock stops low again
        edges_before = pix_edges;
        pix_run = 1;
        @(posedge clk_pix);
        pix_run = 0;
        stop_time = $realtime;

        // The heartbeat changes on every second edge, so the core sees this edge at one parity only.
        // The read is done well inside the 63 core cycles in which a change keeps STATUS[10] set.
        wait_cycles(8);
        reg_read(STATUS, value);
        one_present[parity] = value[10];
        $display("BENCH NOTE %0t: %s: STATUS 0x%0h after the single edge, the core %0s", $realtime, name, value,
                 value[10] ? "takes the clock as present again and notices a second stop" : "sees one stop");

        // Second stop. Whether the queue goes before or after the second restart is left open.
        wait_until_time(stop_time + 100.0 * core_period);
        reg_read(STATUS, value);
        expect_value($sformatf("%s: STATUS pixel clock present in the second stop", name), value[10], 0);
        $display("BENCH NOTE %0t: %s: STATUS 0x%0h in the second stop", $realtime, name, value);
        reg_read(OUT_LINES, value);
        expect_value($sformatf("%s: OUT_LINES in the second stop", name), value[15:0], lines_before[15:0]);
        wait_until_time(stop_time + real'(ONE_STOP_CYCLES) * core_period);
        if (pix_edges - edges_before != 1)
            fail($sformatf("%s: %0d rising edges of clk_pix between the stops, the case needs 1", name, pix_edges - edges_before));
        if (source.line_global != stop_line || (source.edge_next - real'(2 * source.cycle)) / 2.0 < 500.0)
            fail($sformatf("%s: source line %0d not current at the restart, or its end within 500 cycles", name, stop_line));

        // The line whose descriptor was in flight is not one of the two lines out after the restart,
        // and it is dropped and counted with the queued ones
        restart_checks(name, stop_line, lines_before, starts_before, queued + 3, stop_line - queued,
                       $sformatf("%0d queued lines and one in flight dropped", queued));
    endtask

    // The geometry of clock_stop_close with a longer delay, and the pair of stops in two fields
    task automatic run_clock_stop_one();
        int slot;
        stop_pair_traffic(ONE_DELAY, slot);
        if (slot < 0)
            return;
        one_edge_stops(0);
        one_edge_stops(1);
        if (one_present[0] == one_present[1])
            fail($sformatf("STATUS[10] after the single edge is %0b at both parities, the heartbeat changes on one of two edges",
                           one_present[0]));
    endtask

    // R-2: 720p60 YPbPr with the clamp loop at its reset values until the chroma offsets settle away
    // from 0, then XGA60 on the pins within a line of the last sliced edge
    task automatic run_rgbhv_offset();
        logic [31:0] value;
        logic [31:0] offset_now [0:2];
        logic [31:0] offset_before [0:2];
        logic [31:0] gain_now;
        int held;
        int deadline;
        int slot;
        int first;
        int matched;
        bit pins_seen;
        pix_period = PIX_720P;
        hstart = 300;
        hactive = 512;
        vstart = 4;
        vactive = 24;
        expected_pairs = hactive / 2;
        step = 64'd198 << 10;
        content_window(250, 700, vstart, vactive);
        source.chroma_blank = 520;
        start_source(FORMAT_720P60, 30, 8);
        reset_both();
        reg_write_word(LOCK_LINES, 32'd3);
        reg_write_word(STEP_OVERRIDE, 32'(step));
        reg_write_word(H_WINDOW, 32'((hactive << 16) | hstart));
        reg_write_word(V_WINDOW, 32'((vactive << 16) | vstart));
        reg_write_word(CONTROL, CONTROL_ENABLE | CONTROL_LOOPS | CONTROL_STEP | CONTROL_WINDOW);
        wait_lock(FORMAT_720P60, SYNC_TRI, 14);

        // Offsets settled once they hold over three lines, read after the back-porch window
        held = 0;
        deadline = source.line_global + 40;
        for (int channel = 0; channel < 3; channel++)
            offset_before[channel] = 32'hFFFF_FFFF;
        while (source.line_global < deadline && held < 3) begin
            wait_lines(1);
            wait_line_fraction(0.5);
            for (int channel = 0; channel < 3; channel++)
                reg_read(OFFSET0 + 8'(channel), offset_now[channel]);
            if (offset_now == offset_before && offset_now[1][10:0] != 11'd0 && offset_now[2][10:0] != 11'd0)
                held++;
            else
                held = 0;
            offset_before = offset_now;
        end
        $display("BENCH NOTE %0t: 720p60 offsets %0d %0d %0d", $realtime, signed_offset(offset_now[0]),
                 signed_offset(offset_now[1]), signed_offset(offset_now[2]));
        if (held < 3) begin
            fail("720p60 chroma offsets did not settle away from 0 within 40 lines");
            return;
        end
        reg_read(GAIN_NOW, gain_now);
        for (int channel = 0; channel < 3; channel++) begin
            reference_offset[channel] = signed_offset(offset_now[channel]);
            reference_gain[channel] = int'(gain_now[11:0]);
        end

        // The reference sees the offsets: the 720p60 lines fit with them and not without
        match_on = 1;
        other_on = 1;
        wait_matched_pair("720p60 with the clamp loop", 6, slot);
        if (slot < 0)
            return;
        if (record_other[slot] >= 0)
            fail("the 720p60 line also fits with offsets of 0, so the pixel check cannot see them");
        match_on = 0;
        other_on = 0;

        // XGA60 on the pins: HS comes within a line of the last sliced edge, so the signal stays
        // present while the sync type goes from tri-level to the pins
        start_source(FORMAT_XGA60, 30, 12);
        $display("BENCH NOTE %0t: source changed to XGA60 on the HS and VS pins", $realtime);
        pins_seen = 0;
        deadline = source.line_global + 12;
        while (source.line_global < deadline) begin
            reg_read(STATUS, value);
            if (!value[0])
                fail($sformatf("STATUS signal present low after the change of source, STATUS 0x%0h", value));
            if (value[8:7] == 2'(SYNC_PINS) && value[1] && value[5:2] == 4'(FORMAT_XGA60)) begin
                pins_seen = 1;
                break;
            end
            wait_cycles(400);
        end
        if (!pins_seen) begin
            fail($sformatf("no lock on XGA60 on the pins within 12 lines, STATUS 0x%0h", value));
            return;
        end
        $display("BENCH NOTE %0t: locked on XGA60 with sync type 3", $realtime);

        // Offsets of an RGBHV source are 0, as from reset
        for (int channel = 0; channel < 3; channel++) begin
            reg_read(OFFSET0 + 8'(channel), value);
            alternate_offset[channel] = signed_offset(value);
            expect_value($sformatf("OFFSET%0d on the RGBHV source after YPbPr", channel), value, 0);
        end
        reg_read(GAIN_NOW, gain_now);
        for (int channel = 0; channel < 3; channel++) begin
            reference_offset[channel] = 0;
            reference_gain[channel] = int'(gain_now[11:0]);
        end

        // Pixels with no offset, as the same source gives from reset. A line that does not fit is
        // tried with the offsets that OFFSET0..2 read.
        match_on = 1;
        other_on = 1;
        matched = 0;
        first = line_count;
        deadline = source.line_global + 20;
        while (matched < 2 && source.line_global < deadline) begin
            wait_records(1, deadline - source.line_global);
            for (; first < line_count && matched < 2 && deadline > 0; first++) begin
                slot = first % RECORDS;
                if (record_source[slot] >= 0
                    && source.log_format[record_source[slot] % source.LOG_LINES] == FORMAT_XGA60)
                    matched++;
                else begin
                    fail($sformatf("XGA60 output line is %s with offsets of 0%s", describe(slot), record_other[slot] >= 0
                                   ? $sformatf(", and fits source line %0d with the offsets %0d %0d %0d of OFFSET0..2",
                                               record_other[slot], alternate_offset[0], alternate_offset[1], alternate_offset[2])
                                   : ""));
                    deadline = 0;
                end
            end
        end
        if (matched >= 2)
            $display("BENCH NOTE %0d XGA60 output lines match the source with offsets of 0", matched);
        else if (deadline > 0)
            fail($sformatf("only %0d XGA60 output lines within 20 lines of the lock", matched));
        match_on = 0;
        other_on = 0;
    endtask

    // Gains written with the loops off, each with bit 2 set, which no gain of the locked bench has
    task automatic run_manual_gain();
        int slot;
        int gain [0:2];
        gain = '{1028, 1100, 980};
        pix_period = PIX_720P;
        hstart = 300;
        hactive = 512;
        vstart = 4;
        vactive = 24;
        expected_pairs = hactive / 2;
        step = 64'd198 << 10;
        content_window(250, 700, vstart, vactive);
        start_source(FORMAT_720P60, 30, 8);
        reset_both();
        reg_write_word(LOCK_LINES, 32'd3);
        reg_write_word(STEP_OVERRIDE, 32'(step));
        reg_write_word(H_WINDOW, 32'((hactive << 16) | hstart));
        reg_write_word(V_WINDOW, 32'((vactive << 16) | vstart));
        for (int channel = 0; channel < 3; channel++) begin
            reg_write_word(GAIN0 + 8'(channel), 32'(gain[channel]));
            reference_gain[channel] = gain[channel];
        end
        reg_write_word(CONTROL, CONTROL_ENABLE | CONTROL_STEP | CONTROL_WINDOW);
        wait_lock(FORMAT_720P60, SYNC_TRI, 14);
        match_on = 1;
        wait_matched_pair("720p60 at gains 1028, 1100 and 980", vstart + 14, slot);
        match_on = 0;
        if (slot < 0)
            return;

        // The pixels of the line just matched, which stay until the next line's pix_de, must not
        // fit with bit 2 of any gain clear, or the check could not see that bit
        for (int channel = 0; channel < 3; channel++) begin
            reference_gain[channel] = gain[channel] & ~4;
            if (line_fits(taps, record_start[slot], REFERENCE_OFFSET))
                fail($sformatf("the matched line also fits with gain %0d on channel %0d", reference_gain[channel], channel));
            reference_gain[channel] = gain[channel];
        end
    endtask

    // Setup of the status reset case after each reset of the core, which clears every register
    task automatic status_reset_setup();
        reg_write_word(LOCK_LINES, 32'd3);
        reg_write_word(STEP_OVERRIDE, 32'(step));
        reg_write_word(H_WINDOW, 32'((hactive << 16) | hstart));
        reg_write_word(V_WINDOW, 32'((vactive << 16) | vstart));
        reg_write_word(CONTROL, CONTROL_ENABLE | CONTROL_STEP | CONTROL_WINDOW);
    endtask

    // A noticed stop while one line waits in the queue, so that the pixel side reports the dropped
    // line, and a core reset once STATUS[13] shows it and before any line is due again. The reset
    // clears the sticky bits, and nothing after it drops a line or reports an error, so from the
    // first access after the release STATUS[11] to STATUS[13] must read 0.
    localparam int RESET_STOP_CYCLES = 300;
    localparam int FIELD_LINES = 30;
    localparam int RESET_READS = 40;

    task automatic status_reset(input int extra_lines);
        logic [31:0] value;
        string name;
        int slot;
        int line;
        int reads;
        real restart;
        name = $sformatf("core reset after a drop, %0d lines later", extra_lines);
        reg_write_word(STATUS, DROPPED);
        wait_lines(1 + extra_lines);
        reg_read(STATUS, value);
        expect_value($sformatf("%s: STATUS descriptor dropped in traffic after W1C", name), value[13], 0);
        line = source.line_global;
        wait_source_cycle(longint'(source.edge_now / 2.0) + 500);
        slot = (line_count - 1) % RECORDS;
        if (pix_de || line_open || record_source[slot] != line - 1) begin
            fail($sformatf("%s: source line %0d not waiting alone in the queue at the stop, last output line %s, pix_de %0b",
                           name, line, describe(slot), pix_de));
            return;
        end

        // Noticed stop with the line queued, away from the timing edges
        pix_run = 0;
        $display("BENCH NOTE %0t: %s: pixel clock stopped with source line %0d queued", $realtime, name, line);
        wait_cycles(RESET_STOP_CYCLES);
        restart = $realtime;
        pix_run = 1;

        // The drop must be reported before the core reset, and well before the next line is due
        reads = 0;
        value = 0;
        while (!value[13] && reads < RESET_READS) begin
            reg_read(STATUS, value);
            reads++;
        end
        if (!value[13]) begin
            fail($sformatf("%s: STATUS[13] still clear %0d reads after the restart, the case needs the drop reported",
                           name, reads));
            return;
        end
        if (source.line_global != line || (source.edge_next - real'(2 * source.cycle)) / 2.0 < 400.0) begin
            fail($sformatf("%s: a timing edge passed or is near, %.0f ns after the restart", name, $realtime - restart));
            return;
        end

        // Core reset of four cycles, with a read of STATUS requested from the release on
        match_on = 0;
        to_core_phase(1, 0.25);
        rst_core_n = 1'b0;
        wait_cycles(4);
        #(core_period / 4.0);
        rst_core_n = 1'b1;
        $display("BENCH NOTE %0t: %s: core reset released %.0f ns after the restart", $realtime, name, $realtime - restart);
        for (int k = 0; k < RESET_READS; k++) begin
            reg_read(STATUS, value);
            if (value[13:11] != 3'd0) begin
                fail($sformatf("%s: STATUS 0x%0h in read %0d after the release of the core reset, bits 11 to 13 must be clear",
                               name, value, k));
                break;
            end
        end

        // Lock again for the next stop
        status_reset_setup();
        wait_lock(FORMAT_720P60, SYNC_TRI, 14);
        match_on = 1;
        wait_matched_pair($sformatf("%s: after the reset", name), FIELD_LINES + vstart + 8, slot);
    endtask

    // 720p60 with a window of 512 pixels and OUT_DELAY at its reset value. The status transfer that
    // reports the drop can be of either parity, so the stop comes after one and after two more lines
    // of traffic.
    task automatic run_status_reset();
        int slot;
        pix_period = PIX_720P;
        hstart = 300;
        hactive = 512;
        vstart = 4;
        vactive = 24;
        expected_pairs = hactive / 2;
        step = 64'd198 << 10;
        content_window(250, 700, vstart, vactive);
        start_source(FORMAT_720P60, FIELD_LINES, 8);
        watchdog_ns = 5.0e6;
        reset_both();
        status_reset_setup();
        wait_lock(FORMAT_720P60, SYNC_TRI, 14);
        match_on = 1;
        wait_matched_pair("before the stops", vstart + 14, slot);
        if (slot < 0)
            return;
        status_reset(0);
        status_reset(1);
    endtask

    // 576i from reset with LOCK_LINES at 2. Until a measured line agrees with the filtered period,
    // the step of each line is the last measured line over htotal, so from the first line start in
    // lock STEP must match LINE_PERIOD over 864 pixels. The first line of lock runs on the step
    // formed on the last line before it, while the detector was still searching.
    localparam logic [7:0] STEP_REGISTER = 8'h05;
    localparam logic [7:0] LINE_PERIOD = 8'h03;
    localparam int FORMAT_576I = 1;
    localparam int SYNC_BI = 1;
    localparam int LOCK_STEP_LINES = 4;

    task automatic run_lock_step();
        logic [31:0] value;
        logic [31:0] period;
        logic [31:0] step_read;
        longint expected;
        longint tolerance;
        int htotal;
        int reads;
        int line;
        pix_period = 37.037;
        htotal = source.table_htotal[FORMAT_576I];
        start_source(FORMAT_576I, 20, 8);
        reset_both();
        reg_write_word(LOCK_LINES, 32'd2);
        wait_lock(FORMAT_576I, SYNC_BI, 12);

        // First line start in lock, where STEP leaves 1.0
        reads = 0;
        step_read = 32'h0001_0000;
        while (step_read == 32'h0001_0000 && reads < 200) begin
            reg_read(STEP_REGISTER, step_read);
            reads++;
        end
        for (int k = 0; k < LOCK_STEP_LINES; k++) begin
            reg_read(LINE_PERIOD, period);
            reg_read(STATUS, value);
            expected = (longint'(period[21:0]) << 10) / longint'(htotal);
            tolerance = expected / 1000;
            $display("BENCH NOTE %0t: line %0d of lock: STEP 0x%0h, LINE_PERIOD %.3f samples, expected step 0x%0h",
                     $realtime, k, step_read[21:0], real'(period[21:0]) / 64.0, expected);
            expect_value($sformatf("STATUS lock and format on line %0d of lock", k), value[5:0],
                         longint'((FORMAT_576I << 2) | 3));
            if (step_read[21:0] > expected + tolerance || step_read[21:0] + tolerance < expected)
                fail($sformatf("STEP 0x%0h on line %0d of lock is not LINE_PERIOD over %0d pixels, 0x%0h within 0.1%%",
                               step_read[21:0], k, htotal, expected));
            line = source.line_global;
            wait_until_line(line + 1);
            wait_line_fraction(0.5);
            reg_read(STEP_REGISTER, step_read);
        end
    endtask

    // R-3: 1080p60 with an odd whole number of samples a line, so that line starts keep their
    // fraction and alternate in parity, and a step of 1.0
    localparam longint LINE_SAMPLES = 3407;

    longint start_reference = 0;
    int line_reference = 0;
    longint pair_delta = 0;

    function automatic longint line_start_of(input int line);
        return start_reference + longint'(line - line_reference) * (LINE_SAMPLES <<< 16);
    endfunction

    function automatic longint pixel_sample(input int line, input int pixel_number);
        return (line_start_of(line) + (longint'(pixel_number) <<< 16)) >>> 16;
    endfunction

    // Probe of one pair, given by the source cycle that drives it; the count is read once the
    // pair's pixels are written
    task automatic probe_pair(input longint cycle, input longint delta, output logic [31:0] value);
        logic [31:0] check;
        value = 0;
        if (source.cycle > cycle - 80) begin
            fail($sformatf("probe of source cycle %0d set too late, at cycle %0d", cycle, source.cycle));
            return;
        end
        wait_source_cycle(cycle - 80);
        reg_write_word(MARK_PAIR, 32'((cycle - delta) & 64'hFFFFF));
        reg_read(LATENCY, check);
        expect_value("LATENCY after arming", check, 0);
        wait_source_cycle(cycle + 60);
        reg_read(LATENCY, value);
    endtask

    function automatic bit active_line(input int line);
        int field_line;
        field_line = (source.line_in_field + line - source.line_global) % source.field_lines;
        return field_line >= vstart + 1 && field_line < vstart + vactive - 1;
    endfunction

    task automatic run_latency(input int window_start);
        logic [31:0] value;
        int slot;
        int line;
        longint last_pair;
        longint delta;
        longint first;
        int offset;
        bit found;
        bit valid_at [-6:6];
        bit seen_at [-6:6];
        pix_period = PIX_FAST;
        hstart = window_start;
        hactive = 1024;
        vstart = 4;
        vactive = 30;
        expected_pairs = hactive / 2;
        step = 64'h10000;
        content_window(130, 700, vstart, vactive);
        source.line_length = real'(LINE_SAMPLES);
        start_source(FORMAT_1080P60, 40, 8);
        reset_both();
        reg_write_word(LOCK_LINES, 32'd3);
        reg_write_word(STEP_OVERRIDE, 32'(step));
        reg_write_word(H_WINDOW, 32'((hactive << 16) | hstart));
        reg_write_word(V_WINDOW, 32'((vactive << 16) | vstart));
        reg_write_word(CONTROL, CONTROL_ENABLE | CONTROL_STEP | CONTROL_WINDOW);
        wait_lock(FORMAT_1080P60, SYNC_TRI, 14);

        // Line starts from the pixels of two consecutive lines, a whole line period apart
        match_on = 1;
        wait_matched_pair("1080p60 at a step of 1.0", vstart + 14, slot);
        if (slot < 0)
            return;
        match_on = 0;
        line_reference = record_source[slot];
        start_reference = record_start[slot];
        if (record_start[slot] - record_start[(line_count - 2) % RECORDS] != (LINE_SAMPLES <<< 16)) begin
            fail($sformatf("line starts %.4f samples apart, the source's lines are %0d",
                           real'(record_start[slot] - record_start[(line_count - 2) % RECORDS]) / 65536.0, LINE_SAMPLES));
            return;
        end
        $display("BENCH NOTE source line %0d starts at sample %.4f, %.4f from its timing edge", line_reference,
                 real'(start_reference) / 65536.0,
                 real'(start_reference) / 65536.0 - source.log_edge[line_reference % source.LOG_LINES]);

        // Pair numbering of the block against the source's, to a cycle or two from PAIR_COUNT, then
        // exactly from the last pair of a line that holds a written pixel: the probe is valid there
        // and not one pair later, whichever slot the pixel takes
        reg_read(PAIR_COUNT, value);
        delta = ack_cycle - 2 - longint'(value[19:0]);
        for (int d = -6; d <= 6; d++) begin
            valid_at[d] = 0;
            seen_at[d] = 0;
        end
        line = source.line_global + 1;
        found = 0;
        offset = 0;
        while (!found && offset >= -6 && offset <= 6) begin
            while (!active_line(line) || (pixel_sample(line, hstart + hactive - 1) >>> 1) - 80 < source.cycle)
                line++;
            last_pair = pixel_sample(line, hstart + hactive - 1) >>> 1;
            probe_pair(last_pair, delta + offset, value);
            $display("BENCH NOTE line %0d: last pair cycle %0d, MARK_PAIR 0x%0h, LATENCY 0x%0h", line, last_pair,
                     (last_pair - delta - offset) & 64'hFFFFF, value);
            seen_at[offset] = 1;
            valid_at[offset] = value[31];
            if (value[31])
                expect_value("LATENCY of the last pair of a line", value, 32'h8000_000C);
            if (value[31] && offset > -6 && seen_at[offset - 1] && !valid_at[offset - 1])
                found = 1;
            else if (!value[31] && offset < 6 && seen_at[offset + 1] && valid_at[offset + 1]) begin
                offset++;
                found = 1;
            end else
                offset = value[31] ? offset - 1 : offset + 1;
            line++;
        end
        if (!found) begin
            fail("no pair numbering within six cycles of PAIR_COUNT makes the last pair of a line valid and the next one not");
            return;
        end
        delta = delta + offset;
        pair_delta = delta;
        $display("BENCH NOTE pair numbering found: source cycle minus PAIR_COUNT is %0d", pair_delta);

        // Pixel hstart in s0 of its pair first, where both slots hold written pixels, then in s1,
        // where slot 0 holds pixel hstart - 1 outside the window
        for (int parity = 0; parity < 2; parity++) begin
            while (!active_line(line) || (pixel_sample(line, hstart) & 1) != parity
                   || (pixel_sample(line, hstart) >>> 1) - 80 < source.cycle)
                line++;
            first = pixel_sample(line, hstart);
            probe_pair(first >>> 1, pair_delta, value);
            $display("BENCH NOTE line %0d: pixel %0d at sample %0d (s%0d), MARK_PAIR 0x%0h, LATENCY 0x%0h", line, hstart,
                     first, parity, ((first >>> 1) - pair_delta) & 64'hFFFFF, value);
            expect_value($sformatf("LATENCY with pixel %0d in s%0d of the marked pair (slot 0 %s)", hstart, parity,
                                   parity == 0 ? "written" : $sformatf("pixel %0d, not written", hstart - 1)),
                         value, 32'h8000_000C);
            line++;
        end
    endtask

    // Watchdog
    real watchdog_ns = 3.0e6;
    initial begin
        while ($realtime < watchdog_ns)
            #20000.0;
        fail($sformatf("watchdog: run not finished after %.0f ns", watchdog_ns));
        finish_run();
    end

    task automatic finish_run();
        $display("BENCH SUMMARY %0d output lines, %0d errors", line_count, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    // Pixel clock stopped just before a queued line is due. XGA60 on the pins at its nominal pair
    // clock of 32.5 MHz (672 clocks a line) with OUT_DELAY 1,200, so that the line due next and the
    // one after it wait in the queue. Every stop is noticed, and the new link epoch needs two rising
    // edges of the restart to cross. A line due on those two edges can't be held back by then and
    // is noted. From the third edge on, no line starts and pix_de stays low until the first line
    // announced after the restart is due.
    localparam real PIX_XGA = 30.769;
    localparam int DUE_DELAY = 1200;
    localparam int DUE_FIELD_LINES = 20;
    localparam int DUE_EARLY_EDGES = 2;

    bit due_on = 0;
    bit due_hsync_previous = 0;
    bit due_watch = 0;
    bit due_done = 0;
    longint due_restart_edge = 0;
    real due_restart_time = 0.0;
    real due_lag [0:2] = '{0.0, 0.0, 0.0};
    int due_lags = 0;
    int due_early = 0;
    bit due_late = 0;
    string due_name = "";

    // Lag of a line start from its source line's timing edge, less the delay
    function automatic real due_lag_of(input real start_time, output int line);
        line = source.line_near_time(start_time - real'(DUE_DELAY) * pix_period,
                                     0.3 * source.line_samples * core_period / 2.0);
        if (line < 0)
            return 1.0e30;
        return start_time - real'(DUE_DELAY) * pix_period - source.log_time[line % source.LOG_LINES];
    endfunction

    function automatic real due_lag_low();
        return due_lag[0] < due_lag[1] ? (due_lag[0] < due_lag[2] ? due_lag[0] : due_lag[2])
                                       : (due_lag[1] < due_lag[2] ? due_lag[1] : due_lag[2]);
    endfunction

    function automatic real due_lag_high();
        return due_lag[0] > due_lag[1] ? (due_lag[0] > due_lag[2] ? due_lag[0] : due_lag[2])
                                       : (due_lag[1] > due_lag[2] ? due_lag[1] : due_lag[2]);
    endfunction

    // First line announced after the restart: the first timing edge after it
    function automatic int due_first_new();
        for (int line = source.line_global - 4; line <= source.line_global; line++)
            if (source.line_logged(line) && source.log_time[line % source.LOG_LINES] > due_restart_time)
                return line;
        return -1;
    endfunction

    // Pins on every falling edge of clk_pix, which sees what the rising edge before it drove
    always @(negedge clk_pix) begin
        bit active;
        longint edge_index;
        int line;
        int first_new;
        real start_time;
        real lag;
        real due;
        if (due_on) begin
            active = !pix_hsync;
            edge_index = pix_edges - due_restart_edge;
            start_time = $realtime - 0.5 * pix_period;
            if (due_watch && pix_de) begin
                fail($sformatf("%s: pix_de on rising edge %0d after the restart, before the first line announced after it",
                               due_name, edge_index));
                due_watch = 0;
                due_done = 1;
            end
            if (active && !due_hsync_previous) begin
                if (due_watch && edge_index <= DUE_EARLY_EDGES) begin
                    due_early++;
                    $display("BENCH NOTE %0t: %s: line start on rising edge %0d after the restart, while the new epoch crosses",
                             $realtime, due_name, edge_index);
                end else if (due_watch) begin
                    first_new = due_first_new();
                    due = first_new < 0 ? 1.0e30
                        : source.log_time[first_new % source.LOG_LINES] + real'(DUE_DELAY) * pix_period + due_lag_low();
                    if (first_new < 0)
                        fail($sformatf("%s: line start on rising edge %0d after the restart, before any line is announced after it",
                                       due_name, edge_index));
                    else if (start_time < due - 1.5 * pix_period)
                        fail($sformatf("%s: line start on rising edge %0d after the restart, %.1f clocks before source line %0d, the first announced after it, is due",
                                       due_name, edge_index, (due - start_time) / pix_period, first_new));
                    else if (start_time > due + 3.5 * pix_period)
                        fail($sformatf("%s: first line start after the restart on rising edge %0d, %.1f clocks after source line %0d is due",
                                       due_name, edge_index, (start_time - due) / pix_period, first_new));
                    else begin
                        due_late = 1;
                        $display("BENCH NOTE %0t: %s: first line start after the restart on rising edge %0d, source line %0d at its due time",
                                 $realtime, due_name, edge_index, first_new);
                    end
                    due_watch = 0;
                    due_done = 1;
                end else begin
                    lag = due_lag_of(start_time, line);
                    if (line >= 0) begin
                        due_lag[due_lags % 3] = lag;
                        due_lags++;
                    end
                end
            end
            due_hsync_previous = active;
        end
    end

    // One stop whose last rising edge lies edges_before edges ahead of the due edge of the next
    // queued line, restarted restart_cycles core cycles later
    task automatic due_stop(input int edges_before, input int restart_cycles);
        int line;
        int lags_before;
        int early_before;
        longint edges_left;
        real due;
        real stop_time;
        due_name = $sformatf("stop %0d edges before the due edge, restart after %0d core cycles", edges_before,
                             restart_cycles);

        // Three line starts with the delay, within two clocks of each other
        lags_before = due_lags;
        line = source.line_global + 12;
        while (due_lags < lags_before + 3 || due_lag_high() - due_lag_low() > 2.0 * pix_period) begin
            if (source.line_global > line) begin
                fail($sformatf("%s: line starts not settled at the delay, lags %.1f to %.1f ns", due_name, due_lag_low(),
                               due_lag_high()));
                return;
            end
            #(20.0 * pix_period);
        end

        // Next line due at least 40 clocks ahead
        due = 0.0;
        for (line = source.line_global - 3; line <= source.line_global; line++) begin
            due = source.log_time[line % source.LOG_LINES] + real'(DUE_DELAY) * pix_period + 0.5 * (due_lag_low() + due_lag_high());
            if (due > $realtime + 40.0 * pix_period)
                break;
        end
        if (due <= $realtime + 40.0 * pix_period) begin
            fail($sformatf("%s: no queued line due ahead", due_name));
            return;
        end
        wait_until_time(due - (real'(edges_before) + 6.0) * pix_period);
        do begin
            @(negedge clk_pix);
            edges_left = longint'((due - ($realtime - 0.5 * pix_period)) / pix_period + 0.5);
        end while (edges_left > edges_before);
        if (pix_de || !pix_hsync || $realtime - last_start < 100.0 * pix_period) begin
            fail($sformatf("%s: a line in progress at the stop", due_name));
            return;
        end

        stop_time = $realtime;
        pix_run = 0;
        $display("BENCH NOTE %0t: %s: pixel clock stopped after rising edge %0d, %.1f clocks before source line %0d is due",
                 $realtime, due_name, pix_edges, (due - stop_time + 0.5 * pix_period) / pix_period, line);
        wait_cycles(restart_cycles);
        early_before = due_early;
        due_late = 0;
        due_restart_edge = pix_edges;
        due_restart_time = $realtime;
        due_done = 0;
        due_watch = 1;
        pix_run = 1;
        while (!due_done && $realtime < due_restart_time + 4.0 * source.line_samples * core_period / 2.0)
            #(20.0 * pix_period);
        if (!due_done) begin
            fail($sformatf("%s: no line start within four lines of the restart", due_name));
            due_watch = 0;
        end
        if (due_early == early_before && due_late)
            $display("BENCH NOTE %s: no line start before the first line announced after the restart", due_name);
    endtask

    task automatic run_clock_stop_due();
        int positions [0:7] = '{1, 2, 3, 4, 2, 3, 4, 5};
        int restarts [0:7] = '{70, 70, 70, 70, 300, 300, 300, 300};
        pix_period = PIX_XGA;
        hstart = source.table_hstart[FORMAT_XGA60];
        hactive = source.table_hactive[FORMAT_XGA60];
        vstart = 4;
        vactive = 12;
        content_window(hstart, hactive, vstart, vactive);
        start_source(FORMAT_XGA60, DUE_FIELD_LINES, 8);
        reset_both();
        reg_write_word(LOCK_LINES, 32'd3);
        reg_write_word(H_WINDOW, 32'((hactive << 16) | hstart));
        reg_write_word(V_WINDOW, 32'((vactive << 16) | vstart));
        reg_write_word(OUT_DELAY, 32'(DUE_DELAY));
        reg_write_word(CONTROL, CONTROL_ENABLE | CONTROL_LOOPS | CONTROL_WINDOW);
        wait_lock(FORMAT_XGA60, SYNC_PINS, 14);
        due_hsync_previous = !pix_hsync;
        due_on = 1;
        for (int k = 0; k < 8; k++)
            due_stop(positions[k], restarts[k]);
        $display("BENCH NOTE %0d of 8 stops with a line start while the new epoch crossed", due_early);
        due_on = 0;
    endtask

    // Loss of lock in mid-field. XGA60 on the pins in fields of 8 lines with the window on lines 2
    // to 6, driven from the bench's own stimulus: the source's samples, with HS and VS changed. In
    // line 2 of a field HS gets four extra pulses, or goes missing for some periods and returns at
    // its old phase, and VS stays off from then until the format has locked again. From the unlock
    // to the first field start after the relock no line may be written, so every output line of
    // those source lines is blank; the field after it is written again.
    localparam int RELOCK_FIELD_LINES = 8;
    localparam int RELOCK_VSTART = 2;
    localparam int RELOCK_VACTIVE = 5;
    localparam logic [31:0] CONTROL_SYNC_PINS = 32'h2000;

    bit relock_copy = 0;
    int relock_extra_line = -1;
    int relock_missing_line = -1;
    int relock_missing_count = 0;
    bit relock_vsync_hold = 0;
    bit relock_vsync_off = 0;
    int relock_vsync_line = -1;

    // Own stimulus, one core cycle behind the source. VS is active high for the rest of line 0 from
    // its start, so that it is the shorter level, and it is switched off or on only in lines 6 and 7
    // of a field.
    always @(posedge clk_core) begin
        real position;
        bit extra;
        bit missing;
        bit vsync;
        if (relock_copy) begin
            position = real'(2 * source.cycle) - source.edge_now;
            extra = source.line_global == relock_extra_line
                    && ((position >= 0.20 * source.line_samples && position < 0.20 * source.line_samples + source.sync_width)
                        || (position >= 0.35 * source.line_samples && position < 0.35 * source.line_samples + source.sync_width)
                        || (position >= 0.50 * source.line_samples && position < 0.50 * source.line_samples + source.sync_width)
                        || (position >= 0.65 * source.line_samples && position < 0.65 * source.line_samples + source.sync_width));
            missing = relock_missing_line >= 0 && source.line_global >= relock_missing_line
                      && source.line_global < relock_missing_line + relock_missing_count;
            if (source.line_in_field >= 6)
                relock_vsync_off <= relock_vsync_hold;
            vsync = !relock_vsync_off && adc_vsync && source.line_in_field == 0;
            if (vsync && !own_vsync)
                relock_vsync_line <= source.line_global;
            own_sample <= adc_sample;
            own_hsync <= extra ? 1'b0 : (missing ? 1'b1 : adc_hsync);
            own_vsync <= vsync;
        end
    end

    // Output lines: start, pairs and the source line whose timing edge lies OUT_DELAY before
    bit relock_on = 0;
    bit relock_hsync_previous = 0;
    bit relock_line_open = 0;
    int relock_pairs = 0;
    int relock_source = -1;
    int relock_last_source = -1;
    int relock_last_pairs = 0;
    int relock_lines_out = 0;
    int relock_unlock_line = -1;
    int relock_field_line = -1;
    string relock_name = "";

    function automatic void relock_close();
        int in_field;
        relock_last_source = relock_source;
        relock_last_pairs = relock_pairs;
        relock_lines_out++;
        relock_line_open = 0;
        if (relock_source < 0 || relock_unlock_line < 0 || relock_pairs == 0)
            return;
        in_field = source.log_line[relock_source % source.LOG_LINES];
        if (relock_source > relock_unlock_line && (relock_field_line < 0 || relock_source < relock_field_line))
            fail($sformatf("%s: source line %0d (line %0d of its field), after the unlock in line %0d and before the first field start after the relock, written with %0d pairs",
                           relock_name, relock_source, in_field, relock_unlock_line, relock_pairs));
    endfunction

    always @(negedge clk_pix) begin
        bit active;
        if (relock_on) begin
            active = !pix_hsync;
            if (active && !relock_hsync_previous) begin
                if (relock_line_open)
                    relock_close();
                relock_line_open = 1;
                relock_pairs = 0;
                relock_source = source.line_near_time($realtime - 256.0 * pix_period,
                                                      0.3 * source.line_samples * core_period / 2.0);
            end
            if (pix_de)
                relock_pairs++;
            relock_hsync_previous = active;
        end
    end

    // Written lines of one field, given by its line 0: each window line out with its pairs
    task automatic relock_written(input string when, input int field_line);
        int seen;
        int wanted;
        wanted = field_line + RELOCK_VSTART;
        seen = 0;
        while (wanted < field_line + RELOCK_VSTART + RELOCK_VACTIVE
               && source.line_global < field_line + 2 * RELOCK_FIELD_LINES) begin
            #(20.0 * pix_period);
            if (relock_lines_out > seen) begin
                seen = relock_lines_out;
                if (relock_last_source == wanted) begin
                    if (relock_last_pairs != hactive / 2)
                        fail($sformatf("%s: source line %0d (window line %0d) out with %0d pairs, expected %0d", relock_name,
                                       wanted, wanted - field_line, relock_last_pairs, hactive / 2));
                    wanted++;
                end
            end
        end
        if (wanted < field_line + RELOCK_VSTART + RELOCK_VACTIVE)
            fail($sformatf("%s: %s, window line %0d of the field from source line %0d not out", relock_name, when,
                           wanted - field_line, field_line));
    endtask

    // One loss of lock in line 2 of the next field: four extra HS pulses (missing_periods 0), or HS
    // missing for missing_periods periods
    task automatic relock_case(input int missing_periods, input int lock_lines);
        logic [31:0] value;
        int line;
        int deadline;
        int relock_line;
        relock_name = missing_periods == 0 ? $sformatf("four extra HS pulses, LOCK_LINES %0d", lock_lines)
                                           : $sformatf("HS missing for %0d periods, LOCK_LINES %0d", missing_periods, lock_lines);
        reg_write_word(LOCK_LINES, 32'(lock_lines));

        // Locked, with the field before written
        while (source.line_in_field != 0)
            wait_lines(1);
        line = source.line_global + RELOCK_VSTART;
        reg_read(STATUS, value);
        expect_value($sformatf("%s: STATUS locked before the loss", relock_name), value[1], 1);

        // Loss in line 2, VS off from the next field until the relock
        relock_unlock_line = line;
        relock_field_line = -1;
        if (missing_periods == 0)
            relock_extra_line = line;
        else begin
            relock_missing_count = missing_periods;
            relock_missing_line = line;
        end
        relock_vsync_hold = 1;
        $display("BENCH NOTE %0t: %s: HS disturbed from source line %0d (line %0d of its field)", $realtime, relock_name, line,
                 RELOCK_VSTART);
        wait_until_line(line);
        deadline = line + 4 * RELOCK_FIELD_LINES;
        value = 32'h2;
        while (value[1] && source.line_global < deadline) begin
            wait_cycles(100);
            reg_read(STATUS, value);
        end
        if (value[1]) begin
            fail($sformatf("%s: lock not lost", relock_name));
            relock_vsync_hold = 0;
            return;
        end
        $display("BENCH NOTE %0t: %s: unlocked in source line %0d", $realtime, relock_name, source.line_global);
        while (!value[1] && source.line_global < deadline) begin
            wait_cycles(100);
            reg_read(STATUS, value);
        end
        relock_vsync_hold = 0;
        relock_line = source.line_global;
        if (!value[1]) begin
            fail($sformatf("%s: no relock within %0d lines", relock_name, 4 * RELOCK_FIELD_LINES));
            return;
        end
        $display("BENCH NOTE %0t: %s: locked again in source line %0d (line %0d of its field)", $realtime, relock_name,
                 relock_line, source.line_in_field);

        // First field start after the relock, then its window lines written
        while (relock_vsync_line < relock_line && source.line_global < relock_line + 2 * RELOCK_FIELD_LINES)
            wait_lines(1);
        if (relock_vsync_line < relock_line) begin
            fail($sformatf("%s: no VS after the relock", relock_name));
            return;
        end
        relock_field_line = relock_vsync_line;
        $display("BENCH NOTE %0t: %s: first field start after the relock in source line %0d", $realtime, relock_name,
                 relock_field_line);
        relock_written("after the relock", relock_field_line);
        relock_extra_line = -1;
        relock_missing_line = -1;
        relock_unlock_line = -1;
    endtask

    task automatic run_relock_field();
        pix_period = PIX_XGA;
        hstart = source.table_hstart[FORMAT_XGA60];
        hactive = 512;
        vstart = RELOCK_VSTART;
        vactive = RELOCK_VACTIVE;
        content_window(hstart, hactive, 0, RELOCK_FIELD_LINES);
        start_source(FORMAT_XGA60, RELOCK_FIELD_LINES, 4);
        own_hsync = 1'b1;
        own_vsync = 1'b0;
        relock_copy = 1;
        wait_cycles(2);
        own_drive = 1;
        reset_both();
        reg_write_word(LOCK_LINES, 32'd3);
        reg_write_word(H_WINDOW, 32'((hactive << 16) | hstart));
        reg_write_word(V_WINDOW, 32'((vactive << 16) | vstart));
        reg_write_word(CONTROL, CONTROL_ENABLE | CONTROL_LOOPS | CONTROL_WINDOW | CONTROL_SYNC_PINS);
        wait_lock(FORMAT_XGA60, SYNC_PINS, 3 * RELOCK_FIELD_LINES);
        relock_hsync_previous = !pix_hsync;
        relock_on = 1;
        watchdog_ns = 6.0e6;
        wait_lines(1);
        while (source.line_in_field != 0)
            wait_lines(1);
        relock_name = "first field in lock";
        relock_written("before the losses", source.line_global);
        relock_case(0, 1);
        relock_case(0, 4);
        relock_case(2, 5);
        relock_case(5, 2);
        relock_case(3, 3);
        relock_on = 0;
    endtask

    initial begin
        string name;
        $timeformat(-9, 1, " ns", 10);
        wait (settings_ready && source.ready);
        if (!$value$plusargs("case=%s", name))
            name = "";
        $display("BENCH run %s, clk_core %.3f ns", name, core_period);
        for (int r = 0; r < RECORDS; r++) begin
            record_source[r] = -1;
            record_start[r] = 0;
            record_begin[r] = 0.0;
            record_pairs[r] = 0;
            record_cut[r] = 0;
        end
        load_coefficients();
        case (name)
            "clock_stop": run_clock_stop();
            "clock_stop_close": run_clock_stop_close();
            "clock_stop_one": run_clock_stop_one();
            "rgbhv_offset": run_rgbhv_offset();
            "latency_slot1": run_latency(192);
            "latency_hstart0": run_latency(0);
            "manual_gain": run_manual_gain();
            "status_reset": run_status_reset();
            "lock_step": run_lock_step();
            "clock_stop_due": run_clock_stop_due();
            "relock_field": run_relock_field();
            default: fail($sformatf("unknown case '%s'", name));
        endcase
        finish_run();
    end

endmodule
