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
        int first_slot;
        int field_start;
        int expected;
        real after;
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
        vsync_mark();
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
        first_slot = first;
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

        // VS first changes at the first XGA60 pulse, long after the reset, so that pulse starts the
        // field, confirmed at its end. The first line written is the first of the window that
        // starts after the end of the pulse.
        vsync_first_field("first XGA60 pulse after the reset", 1, 1'b1, after);
        field_start = -1;
        for (int g = source.line_global - source.LOG_LINES + 1; g <= source.line_global && field_start < 0; g++)
            if (source.line_logged(g) && source.log_format[g % source.LOG_LINES] == FORMAT_XGA60
                && source.log_line[g % source.LOG_LINES] == 0)
                field_start = g;
        expected = field_start + vstart;
        while (source.line_logged(expected) && source.log_time[expected % source.LOG_LINES] < vsync_second_time)
            expected++;
        if (field_start < 0 || line_count == first_slot)
            fail("no XGA60 field start or written line to compare");
        else if (record_source[first_slot % RECORDS] != expected)
            fail($sformatf("first XGA60 line written carries %s, expected source line %0d (line %0d of the first XGA60 field)",
                           describe(first_slot % RECORDS), expected, expected - field_start));
        else
            $display("BENCH NOTE %0t: first XGA60 line written is line %0d of the first XGA60 field", $realtime,
                     expected - field_start);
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
    task automatic status_reset_traffic(input real watchdog, output int slot);
        pix_period = PIX_720P;
        hstart = 300;
        hactive = 512;
        vstart = 4;
        vactive = 24;
        expected_pairs = hactive / 2;
        step = 64'd198 << 10;
        content_window(250, 700, vstart, vactive);
        start_source(FORMAT_720P60, FIELD_LINES, 8);
        watchdog_ns = watchdog;
        reset_both();
        status_reset_setup();
        wait_lock(FORMAT_720P60, SYNC_TRI, 14);
        match_on = 1;
        wait_matched_pair("before the stops", vstart + 14, slot);
    endtask

    task automatic run_status_reset();
        int slot;
        status_reset_traffic(5.0e6, slot);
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

    // Clamp and gain loops with channel-0 levels other than the source's. Channel 0 of the source
    // (blank 280, sync 256 deep) is redrawn with another blank and depth, or held flat at its blank.
    localparam logic [7:0] LOOPS_CLAMP_LEVEL0 = 8'h08;
    localparam logic [7:0] LOOPS_SLICE_INIT = 8'h0F;
    localparam logic [7:0] LOOPS_LEVELS = 8'h14;
    localparam int LOOPS_FORMAT_480P = 2;
    localparam int LOOPS_SOURCE_BLANK = 280;
    localparam int LOOPS_SOURCE_DEPTH = 256;
    localparam real LOOPS_PIX_480P = 74.074;

    bit loops_redraw = 0;
    bit loops_flat = 0;
    int loops_blank = LOOPS_SOURCE_BLANK;
    int loops_depth = LOOPS_SOURCE_DEPTH;

    function automatic logic [9:0] loops_code(input logic [9:0] code);
        int value;
        if (loops_flat)
            value = loops_blank;
        else
            value = loops_blank + int'($floor(real'((int'(code) - LOOPS_SOURCE_BLANK) * loops_depth)
                                              / real'(LOOPS_SOURCE_DEPTH) + 0.5));
        return value < 0 ? 10'd0 : (value > 1023 ? 10'd1023 : 10'(value));
    endfunction

    // The redrawn pins lag the source by one cycle
    always @(posedge clk_core)
        if (loops_redraw) begin
            own_sample <= {adc_sample[59:20], loops_code(adc_sample[19:10]), loops_code(adc_sample[9:0])};
            own_hsync <= adc_hsync;
            own_vsync <= adc_vsync;
        end

    // Pair clock at the format's nominal rate, which OUT_DELAY at its reset value suits
    function automatic real loops_pix_period(input int format);
        return format == LOOPS_FORMAT_480P ? LOOPS_PIX_480P : PIX_720P;
    endfunction

    task automatic loops_source(input int blank, input int depth);
        loops_blank = blank;
        loops_depth = depth;
        loops_flat = 0;
        loops_redraw = 1;
        own_drive = 1;
    endtask

    function automatic string loops_levels_text(input logic [31:0] value);
        return $sformatf("tip %0d, blank %0d", value[10:0], value[26:16]);
    endfunction

    // Lock held over a number of source lines, read three times a line; the count of reads that
    // find it lost or on another format
    task automatic loops_hold(input int format, input int sync, input int lines, output int lost);
        logic [31:0] value;
        int deadline;
        lost = 0;
        deadline = source.line_global + lines;
        while (source.line_global < deadline) begin
            reg_read(STATUS, value);
            if (!(value[1] && value[5:2] == 4'(format) && value[8:7] == 2'(sync))) begin
                if (lost == 0)
                    fail($sformatf("lock lost at source line %0d, STATUS 0x%0h", source.line_global, value));
                lost++;
            end
            wait_cycles(int'(source.line_samples / 6.0));
        end
    endtask

    // Loops at their end: blank at CLAMP_LEVEL0 and depth at AGC_DEPTH, each within a tolerance
    task automatic loops_settled(input string what, input int clamp_level, input int agc_depth, input int tolerance);
        logic [31:0] levels;
        logic [31:0] offset;
        logic [31:0] gain;
        int blank;
        int depth;
        reg_read(LOOPS_LEVELS, levels);
        reg_read(OFFSET0, offset);
        reg_read(GAIN_NOW, gain);
        blank = int'(levels[26:16]);
        depth = blank > int'(levels[10:0]) ? blank - int'(levels[10:0]) : int'(levels[10:0]) - blank;
        $display("BENCH NOTE %0t: %s: LEVELS %s, OFFSET0 %0d, GAIN_NOW %0d", $realtime, what,
                 loops_levels_text(levels), signed_offset(offset), gain[11:0]);
        if (blank > clamp_level + tolerance || blank + tolerance < clamp_level)
            fail($sformatf("%s: blank %0d, not within %0d of CLAMP_LEVEL0 %0d", what, blank, tolerance, clamp_level));
        if (depth > agc_depth + tolerance || depth + tolerance < agc_depth)
            fail($sformatf("%s: sync depth %0d, not within %0d of AGC_DEPTH %0d", what, depth, tolerance, agc_depth));
    endtask

    // 480p with blank at ADC 150 and sync 100 deep, so that the first clamp step (offset -65)
    // raises blank by 130, more than half the corrected depth of 200. The loops must bring blank to
    // 560 and the depth to 512 and keep the lock over every step. The gain loop closes slowly on so
    // shallow a sync (about 40 lines a time constant), hence the 240 lines, and its step truncates
    // to 0 below an error of 8 codes, hence the tolerance of 8.
    task automatic run_loops_first_step();
        int lost;
        watchdog_ns = 1.0e7;
        pix_period = LOOPS_PIX_480P;
        loops_source(150, 100);
        start_source(LOOPS_FORMAT_480P, 60, 8);
        reset_both();
        reg_write_word(LOCK_LINES, 32'd4);
        reg_write_word(CONTROL, 32'h1007);
        wait_lock(LOOPS_FORMAT_480P, SYNC_BI, 20);
        loops_hold(LOOPS_FORMAT_480P, SYNC_BI, 240, lost);
        if (lost > 0)
            fail($sformatf("unlocked on %0d reads over 240 lines", lost));
        loops_settled("480p, blank 150 and depth 100 after 240 lines", 560, 512, 8);
    endtask

    // CLAMP_LEVEL0 written in traffic with a step of 640 corrected codes, more than half the depth
    // of 512, on the source's own levels (blank 560, depth 512 from reset)
    task automatic loops_clamp_write(input int format, input int sync);
        int lost;
        watchdog_ns = 6.0e6;
        pix_period = loops_pix_period(format);
        start_source(format, 60, 8);
        reset_both();
        reg_write_word(LOCK_LINES, 32'd4);
        reg_write_word(CONTROL, 32'h1007);
        wait_lock(format, sync, 20);
        wait_lines(12);
        loops_settled("before the CLAMP_LEVEL0 write", 560, 512, 2);
        reg_write_word(LOOPS_CLAMP_LEVEL0, 32'd1200);
        loops_hold(format, sync, 60, lost);
        if (lost > 0)
            fail($sformatf("unlocked on %0d reads over 60 lines after CLAMP_LEVEL0 went from 560 to 1200", lost));
        loops_settled("60 lines after CLAMP_LEVEL0 1200", 1200, 512, 4);
    endtask

    task automatic run_loops_clamp_bi();
        loops_clamp_write(LOOPS_FORMAT_480P, SYNC_BI);
    endtask

    task automatic run_loops_clamp_tri();
        loops_clamp_write(FORMAT_720P60, SYNC_TRI);
    endtask

    // Signal loss with the loops away from 0 and 1.0: channel 0 goes flat at its blank code, and
    // STATUS[0] must clear 65,536 pairs after the last edge and stay clear. The offset and gain
    // return to 0 and GAIN0 there, which must make no edge.
    task automatic loops_loss(input string what, input int format, input int sync, input int blank, input int depth,
                              input int slice_init, input int slice_late);
        logic [31:0] value;
        logic [31:0] offset;
        logic [31:0] gain;
        longint stop;
        longint cleared;
        longint present;
        int lost;
        watchdog_ns = 6.0e6;
        pix_period = loops_pix_period(format);
        loops_source(blank, depth);
        start_source(format, 60, 8);
        reset_both();
        reg_write_word(LOOPS_SLICE_INIT, 32'(slice_init));
        wait_lock(format, sync, 40);
        wait_lines(40);
        reg_read(OFFSET0, offset);
        reg_read(GAIN_NOW, gain);
        reg_read(LOOPS_LEVELS, value);
        $display("BENCH NOTE %0t: %s: OFFSET0 %0d, GAIN_NOW %0d, LEVELS %s before the loss", $realtime, what,
                 signed_offset(offset), gain[11:0], loops_levels_text(value));
        if (signed_offset(offset) == 0 || gain[11:0] == 12'h400)
            fail($sformatf("%s: the loops did not move before the loss", what));
        if (slice_late >= 0)
            reg_write_word(LOOPS_SLICE_INIT, 32'(slice_late));

        // Flat from the next line on: the last edge is the timing edge of the line before
        wait_lines(1);
        wait_line_fraction(0.5);
        stop = source.cycle + 1;
        loops_flat = 1;
        cleared = -1;
        present = -1;
        while (source.cycle < stop + 140000) begin
            reg_read(STATUS, value);
            if (!value[0] && cleared < 0)
                cleared = source.cycle;
            if (value[0] && cleared >= 0 && present < 0)
                present = source.cycle;
            wait_cycles(500);
        end
        $display("BENCH NOTE %0t: %s: STATUS[0] clear %0d cycles after channel 0 went flat%s", $realtime, what,
                 cleared - stop, present >= 0 ? $sformatf(", set again %0d cycles after", present - stop) : "");
        if (cleared < 0)
            fail($sformatf("%s: STATUS[0] still set 140,000 cycles after channel 0 went flat", what));
        else if (cleared > stop + 65536 + 1000)
            fail($sformatf("%s: STATUS[0] cleared %0d cycles after channel 0 went flat, %0d after 65,536 pairs",
                           what, cleared - stop, cleared - stop - 65536));
        if (present >= 0)
            fail($sformatf("%s: STATUS[0] set again %0d cycles after channel 0 went flat, so the return made an edge",
                           what, present - stop));
    endtask

    task automatic run_loops_loss_tri();
        loops_loss("720p60", FORMAT_720P60, SYNC_TRI, 330, 180, 480, -1);
    endtask

    task automatic run_loops_loss_bi();
        loops_loss("480p", LOOPS_FORMAT_480P, SYNC_BI, 330, 180, 480, -1);
    endtask

    // Blank at ADC 150 and sync 100 deep, so that the loops raise blank from 300 to about 560, and
    // SLICE_INIT written in lock between the two
    task automatic run_loops_loss_init();
        loops_loss("480p with SLICE_INIT 400 in lock", LOOPS_FORMAT_480P, SYNC_BI, 150, 100, 256, 400);
    endtask

    // 480p with the source's levels, measured, then channel 0 flat until the signal is lost, then
    // blank at ADC 150 and sync 100 deep. Blank then lies at 300, below the old slice level of 304,
    // and the new source must be measured from SLICE_INIT.
    task automatic loops_new_source(input bit loops);
        logic [31:0] value;
        longint deadline;
        int line;
        bit moved;
        watchdog_ns = 6.0e6;
        pix_period = LOOPS_PIX_480P;
        loops_source(LOOPS_SOURCE_BLANK, LOOPS_SOURCE_DEPTH);
        start_source(LOOPS_FORMAT_480P, 60, 8);
        reset_both();
        reg_write_word(LOCK_LINES, 32'd4);
        reg_write_word(CONTROL, loops ? 32'h0000_1007 : 32'h0000_1001);
        wait_lock(LOOPS_FORMAT_480P, SYNC_BI, 20);
        wait_lines(4);
        reg_read(LOOPS_LEVELS, value);
        expect_value("LEVELS of the first source", value, 32'h0230_0030);

        loops_flat = 1;
        deadline = source.cycle + 80000;
        value = 32'h1;
        while (value[0] && source.cycle < deadline) begin
            reg_read(STATUS, value);
            wait_cycles(500);
        end
        if (value[0]) begin
            fail("STATUS[0] still set 80,000 cycles after channel 0 went flat");
            return;
        end
        $display("BENCH NOTE %0t: signal lost, now blank at ADC 150 and sync 100 deep", $realtime);
        loops_source(150, 100);
        wait_lock(LOOPS_FORMAT_480P, SYNC_BI, 30);

        // LEVELS from the first two measured lines on, and the loops moving from the eighth
        line = source.line_global;
        wait_lines(3);
        reg_read(LOOPS_LEVELS, value);
        expect_value("LEVELS three lines after the lock on the new source", value, 32'h012C_0064);
        moved = 0;
        while (!moved && source.line_global < line + 30) begin
            wait_lines(1);
            reg_read(OFFSET0, value);
            moved = value[10:0] != 11'd0;
            reg_read(GAIN_NOW, value);
            moved = moved || value[11:0] != 12'h400;
        end
        if (loops && !moved)
            fail("OFFSET0 0 and GAIN_NOW 1024 for 30 lines after the lock on the new source");
        if (!loops && moved)
            fail("OFFSET0 or GAIN_NOW moved with the loops off");
        if (!loops) begin
            reg_read(LOOPS_LEVELS, value);
            expect_value("LEVELS 30 lines after the lock with the loops off", value, 32'h012C_0064);
        end
    endtask

    task automatic run_loops_new_source();
        loops_new_source(1);
    endtask

    task automatic run_loops_new_manual();
        loops_new_source(0);
    endtask

    // Displaced HS edge on the pins. The bench's own stimulus draws XGA60 on the HS and VS pins
    // (active low, HS every 2,378 pairs) in fields of 8 lines with the window on lines 2 to 5, and
    // moves the HS edge of line 3 of one field early or late, after which the lines go on at the
    // period from that edge. Every line is flat, with its line in the field coded on channel 0 and
    // its field on channel 1, so the middle pixel of an output line names the source line it carries.
    localparam int DISPLACED_PERIOD = 2378;
    localparam int DISPLACED_HS_WIDTH = 240;
    localparam int DISPLACED_VS_DELAY = 238;
    localparam int DISPLACED_VS_LINES = 2;
    localparam int DISPLACED_FIELD_LINES = 8;
    localparam int DISPLACED_LINE = 3;
    localparam int DISPLACED_VSTART = 2;
    localparam int DISPLACED_VACTIVE = 4;
    localparam int DISPLACED_HSTART = 296;
    localparam int DISPLACED_HACTIVE = 1024;
    localparam int DISPLACED_MIDDLE = 256;
    localparam int DISPLACED_RECORDS = 512;
    localparam int DISPLACED_BLACK = 40;
    localparam real PIX_XGA = 30.769;
    localparam logic [7:0] ERROR_COUNTS_REGISTER = 8'h22;
    localparam logic [31:0] CONTROL_PINS = 32'h2000;

    bit displaced_run = 0;
    longint displaced_cycle = 0;
    longint displaced_edge = 0;
    longint displaced_next = 0;
    int displaced_in_field = DISPLACED_VS_LINES;
    int displaced_field = 0;
    int displaced_target = -1;
    int displaced_pairs = 0;

    // Flat code of a line number or field number, 100 to 800, and back from an output pixel (4 times
    // the code at unit gain and no offset); -1 for a pixel that is no such code
    function automatic int displaced_code(input int number);
        return 100 + 100 * (((number % 8) + 8) % 8);
    endfunction

    function automatic int displaced_number(input logic [11:0] value);
        if (value % 400 != 0 || value < 400)
            return -1;
        return int'(value / 400) - 1;
    endfunction

    function automatic longint displaced_global();
        return longint'(displaced_field) * DISPLACED_FIELD_LINES + displaced_in_field;
    endfunction

    always @(posedge clk_core)
        if (displaced_run) begin
            int code0;
            int code1;
            bit vs;
            if (displaced_cycle == displaced_next) begin
                displaced_edge = displaced_cycle;
                displaced_in_field++;
                if (displaced_in_field == DISPLACED_FIELD_LINES) begin
                    displaced_in_field = 0;
                    displaced_field++;
                end
                displaced_next = displaced_cycle + DISPLACED_PERIOD;
                if (displaced_field == displaced_target && displaced_in_field == DISPLACED_LINE - 1) begin
                    displaced_next += displaced_pairs;
                    $display("BENCH NOTE %0t: HS edge of line %0d of field %0d %0d pairs %0s, %0d pairs after the edge before it",
                             $realtime + real'(displaced_next - displaced_cycle) * core_period, DISPLACED_LINE, displaced_field,
                             displaced_pairs < 0 ? -displaced_pairs : displaced_pairs, displaced_pairs < 0 ? "early" : "late",
                             displaced_next - displaced_cycle);
                end
            end
            code0 = displaced_code(displaced_in_field);
            code1 = displaced_code(displaced_field);
            vs = (displaced_in_field == 0 && displaced_cycle - displaced_edge >= DISPLACED_VS_DELAY)
                 || (displaced_in_field > 0 && displaced_in_field < DISPLACED_VS_LINES)
                 || (displaced_in_field == DISPLACED_VS_LINES && displaced_cycle - displaced_edge < DISPLACED_VS_DELAY);
            own_hsync <= displaced_cycle - displaced_edge >= DISPLACED_HS_WIDTH;
            own_vsync <= !vs;
            own_sample <= {10'(DISPLACED_BLACK), 10'(DISPLACED_BLACK), 10'(code1), 10'(code1), 10'(code0), 10'(code0)};
            displaced_cycle++;
        end

    // Output lines at the pins: each starts at the leading edge of pix_hsync, with pix_vsync as it
    // is then, and is named by its middle pixel pair
    bit displaced_watch = 0;
    bit displaced_hsync_low = 0;
    int displaced_lines = 0;
    bit displaced_vsync [0:DISPLACED_RECORDS-1];
    int displaced_out_pairs [0:DISPLACED_RECORDS-1];
    int displaced_out_line [0:DISPLACED_RECORDS-1];
    int displaced_out_field [0:DISPLACED_RECORDS-1];

    always @(negedge clk_pix)
        if (displaced_watch) begin
            int slot;
            if (!pix_hsync && !displaced_hsync_low) begin
                slot = displaced_lines % DISPLACED_RECORDS;
                displaced_vsync[slot] = !pix_vsync;
                displaced_out_pairs[slot] = 0;
                displaced_out_line[slot] = -1;
                displaced_out_field[slot] = -1;
                displaced_lines++;
            end
            if (pix_de && displaced_lines > 0) begin
                slot = (displaced_lines - 1) % DISPLACED_RECORDS;
                if (displaced_out_pairs[slot] == DISPLACED_MIDDLE) begin
                    displaced_out_line[slot] = displaced_number(pix_data[11:0]);
                    displaced_out_field[slot] = displaced_number(pix_data[23:12]);
                end
                displaced_out_pairs[slot]++;
            end
            displaced_hsync_low = !pix_hsync;
        end

    // Waits for a point of the own stimulus: a line of a field and a fraction of the line after its edge
    task automatic displaced_wait(input int field, input int line, input real fraction);
        longint target;
        longint remaining;
        target = longint'(field) * DISPLACED_FIELD_LINES + line;
        while (displaced_global() < target)
            wait_cycles(40);
        remaining = displaced_edge + longint'(fraction * real'(DISPLACED_PERIOD)) - displaced_cycle;
        if (remaining > 0)
            wait_cycles(int'(remaining));
    endtask

    // Output frame of one field, from its pix_vsync start: a line start for every HS edge (8), lines 2
    // to 5 of that field with their pixels, then four blank lines
    task automatic displaced_frame(input string name, input int field);
        int first;
        int next;
        int slot;
        int starts;
        first = -1;
        for (int k = displaced_lines - 1; k > 0 && k >= displaced_lines - DISPLACED_RECORDS + 1 && first < 0; k--) begin
            slot = k % DISPLACED_RECORDS;
            if (displaced_vsync[slot] && !displaced_vsync[(k - 1) % DISPLACED_RECORDS]
                && displaced_out_field[slot] == ((field % 8) + 8) % 8 && displaced_out_line[slot] == DISPLACED_VSTART)
                first = k;
        end
        if (first < 0) begin
            fail($sformatf("%s: no output frame starts with line %0d of field %0d", name, DISPLACED_VSTART, field));
            return;
        end
        next = -1;
        for (int k = first + 1; k < displaced_lines && next < 0; k++)
            if (displaced_vsync[k % DISPLACED_RECORDS] && !displaced_vsync[(k - 1) % DISPLACED_RECORDS])
                next = k;
        if (next < 0) begin
            fail($sformatf("%s: output frame of field %0d not followed by the next frame start", name, field));
            return;
        end
        starts = next - first;
        if (starts != DISPLACED_FIELD_LINES)
            fail($sformatf("%s: output frame of field %0d has %0d line starts at pix_hsync, the source gave %0d HS edges",
                           name, field, starts, DISPLACED_FIELD_LINES));
        for (int position = 0; position < starts && position < DISPLACED_FIELD_LINES; position++) begin
            slot = (first + position) % DISPLACED_RECORDS;
            if (position < DISPLACED_VACTIVE) begin
                if (displaced_out_pairs[slot] != DISPLACED_HACTIVE / 2 || displaced_out_line[slot] != DISPLACED_VSTART + position
                    || displaced_out_field[slot] != ((field % 8) + 8) % 8)
                    fail($sformatf("%s: output line %0d of the frame of field %0d has %0d pairs and carries line %0d of field %0d (modulo 8), expected %0d pairs of line %0d of field %0d",
                                   name, position, field, displaced_out_pairs[slot], displaced_out_line[slot],
                                   displaced_out_field[slot], DISPLACED_HACTIVE / 2, DISPLACED_VSTART + position,
                                   ((field % 8) + 8) % 8));
            end else if (displaced_out_pairs[slot] != 0)
                fail($sformatf("%s: output line %0d of the frame of field %0d has %0d pairs, expected a blank line",
                               name, position, field, displaced_out_pairs[slot]));
        end
        if (starts == DISPLACED_FIELD_LINES)
            $display("BENCH NOTE %s: output frame of field %0d has %0d line starts and lines %0d to %0d in order", name, field,
                     starts, DISPLACED_VSTART, DISPLACED_VSTART + DISPLACED_VACTIVE - 1);
    endtask

    // One displaced edge in the field after next. OUT_LINES and the line starts at the pins are taken
    // from line 6 of the field before to line 6 of the field after, 16 HS edges, at 0.8 of the line,
    // clear of every output line start and end.
    task automatic displaced_edge_case(input int pairs);
        logic [31:0] lines_before;
        logic [31:0] lines_after;
        logic [31:0] value;
        logic [31:0] counts_before;
        string name;
        int field;
        int starts_before;
        name = $sformatf("HS edge %0d pairs %0s", pairs < 0 ? -pairs : pairs, pairs < 0 ? "early" : "late");
        field = displaced_field + 2;
        displaced_pairs = pairs;
        displaced_target = field;
        displaced_wait(field - 1, 6, 0.8);
        reg_read(OUT_LINES, lines_before);
        reg_read(ERROR_COUNTS_REGISTER, counts_before);
        starts_before = displaced_lines;
        displaced_wait(field + 1, 6, 0.8);
        reg_read(OUT_LINES, lines_after);
        expect_value($sformatf("%s: line starts at pix_hsync over 16 HS edges", name), displaced_lines - starts_before,
                     2 * DISPLACED_FIELD_LINES);
        expect_value($sformatf("%s: OUT_LINES increase over 16 HS edges", name), 16'(lines_after[15:0] - lines_before[15:0]),
                     2 * DISPLACED_FIELD_LINES);
        reg_read(STATUS, value);
        expect_value($sformatf("%s: STATUS lock, format and sync type after the edge", name),
                     {value[8:7], value[5:1]}, {2'(SYNC_PINS), 4'(FORMAT_XGA60), 1'b1});
        reg_read(ERROR_COUNTS_REGISTER, value);
        $display("BENCH NOTE %0t: %s: ERROR_COUNTS 0x%0h before the field, 0x%0h after it", $realtime, name,
                 counts_before, value);
        displaced_wait(field + 2, 4, 0.0);
        displaced_frame(name, field - 1);
        displaced_frame(name, field);
        displaced_frame(name, field + 1);
    endtask

    task automatic run_displaced_edge(input int shifts [0:3]);
        logic [31:0] window;
        pix_period = PIX_XGA;
        watchdog_ns = 8.0e6;
        own_drive = 1;
        displaced_run = 1;
        reset_both();
        reg_write_word(LOCK_LINES, 32'd3);
        reg_write_word(H_WINDOW, 32'((DISPLACED_HACTIVE << 16) | DISPLACED_HSTART));
        window = 32'((DISPLACED_VACTIVE << 16) | DISPLACED_VSTART);
        reg_write_word(V_WINDOW, window);
        reg_write_word(CONTROL, CONTROL_ENABLE | CONTROL_PINS | CONTROL_WINDOW);
        wait_lock(FORMAT_XGA60, SYNC_PINS, 40);
        displaced_watch = 1;
        displaced_wait(displaced_field + 2, 4, 0.0);
        displaced_frame("before the displaced edges", displaced_field - 1);
        for (int k = 0; k < 4; k++)
            displaced_edge_case(shifts[k]);
    endtask

    // Pseudo-sync pulses of an AGC copy-protected source on lines 5 to 8 of every field: four to
    // six a line, each 520 samples at the sync tip, at 0.18, 0.28, 0.38 ... of the line period
    // after the line's timing edge. The DUT takes the source's samples a cycle late, with channel 0
    // at the tip code (source blank 280 less its sync depth 256) during each pulse.
    localparam int PSEUDO_TIP = 24;
    localparam int PSEUDO_LENGTH = 520;
    localparam int PSEUDO_FIRST_LINE = 5;
    localparam int PSEUDO_LAST_LINE = 8;
    localparam int PSEUDO_FIELD_LINES = 12;
    localparam int PSEUDO_FIELDS = 4;
    localparam int PSEUDO_FORMATS [0:3] = '{0, 1, 2, 3};

    bit pseudo_on = 0;
    bit pseudo_previous = 0;
    int pseudo_pulses = 0;

    function automatic string format_label(input int format);
        case (format)
            0: return "480i";
            1: return "576i";
            2: return "480p";
            3: return "576p";
            4: return "720p60";
            8: return "1080p60";
            default: return $sformatf("format %0d", format);
        endcase
    endfunction

    function automatic int pseudo_count(input int line);
        return 4 + line % 3;
    endfunction

    function automatic bit pseudo_level(input longint index);
        int line;
        int slot;
        real tau;
        real first;
        line = source.line_global;
        while (source.line_logged(line) && source.log_edge[line % source.LOG_LINES] > real'(index))
            line--;
        if (!source.line_logged(line))
            return 0;
        slot = line % source.LOG_LINES;
        if (source.log_line[slot] < PSEUDO_FIRST_LINE || source.log_line[slot] > PSEUDO_LAST_LINE)
            return 0;
        tau = real'(index) - source.log_edge[slot];
        for (int k = 0; k < pseudo_count(line); k++) begin
            first = (0.18 + 0.1 * real'(k)) * source.line_samples;
            if (tau >= first && tau < first + real'(PSEUDO_LENGTH))
                return 1;
        end
        return 0;
    endfunction

    // Own stimulus: the source's pins of the last edge, with the pulses laid over channel 0
    task automatic pseudo_drive();
        logic [59:0] sample;
        longint index;
        bit level0;
        bit level1;
        forever begin
            @(posedge clk_core);
            sample = adc_sample;
            index = 2 * (source.cycle - 1);
            level0 = pseudo_on && pseudo_level(index);
            level1 = pseudo_on && pseudo_level(index + 1);
            if (level0)
                sample[9:0] = 10'(PSEUDO_TIP);
            if (level1)
                sample[19:10] = 10'(PSEUDO_TIP);
            if ((level0 && !pseudo_previous) || (level1 && !level0))
                pseudo_pulses++;
            pseudo_previous = level1;
            own_sample <= sample;
            own_hsync <= adc_hsync;
            own_vsync <= adc_vsync;
        end
    endtask

    // STATUS read about every 300 cycles over a number of source lines. A line counts as unlocked
    // when a read that starts in it shows lock off or another format.
    int unlocked_first_line = -1;
    logic [31:0] unlocked_first_status = 0;

    task automatic count_unlocked_lines(input int format, input int lines, output int unlocked);
        logic [31:0] value;
        int first;
        int line;
        int last_bad;
        first = source.line_global;
        unlocked = 0;
        last_bad = -1;
        unlocked_first_line = -1;
        while (source.line_global < first + lines) begin
            line = source.line_global;
            reg_read(STATUS, value);
            if (!(value[1] && value[5:2] == 4'(format))) begin
                if (line != last_bad)
                    unlocked++;
                last_bad = line;
                if (unlocked_first_line < 0) begin
                    unlocked_first_line = line;
                    unlocked_first_status = value;
                end
            end
            wait_cycles(300);
        end
    endtask

    // Each SD format locked from reset on clean fields of 12 lines, then four whole fields with the
    // pulses, through which the lock must hold
    task automatic pseudo_sync_format(input int format);
        int unlocked;
        int watched;
        pseudo_on = 0;
        start_source(format, PSEUDO_FIELD_LINES, 8);
        reset_both();
        reg_write_word(LOCK_LINES, 32'd3);
        wait_lock(format, SYNC_BI, 3 * PSEUDO_FIELD_LINES);
        while (source.line_in_field != 0)
            wait_lines(1);
        watched = PSEUDO_FIELDS * PSEUDO_FIELD_LINES;
        pseudo_pulses = 0;
        pseudo_on = 1;
        count_unlocked_lines(format, watched, unlocked);
        pseudo_on = 0;
        $display("BENCH NOTE %0t: %s: %0d pseudo-sync pulses in %0d fields, %0d of %0d lines unlocked", $realtime,
                 format_label(format), pseudo_pulses, PSEUDO_FIELDS, unlocked, watched);
        // At least four pulses on each of four lines a field
        if (pseudo_pulses < PSEUDO_FIELDS * 4 * 4)
            fail($sformatf("%s: only %0d pseudo-sync pulses driven in %0d fields", format_label(format), pseudo_pulses,
                           PSEUDO_FIELDS));
        if (unlocked > 0)
            fail($sformatf("%s: lock lost in %0d of %0d lines with four to six pseudo-sync pulses on lines 5 to 8 of each field, first in line %0d of its field, STATUS 0x%0h",
                           format_label(format), unlocked, watched,
                           source.log_line[unlocked_first_line % source.LOG_LINES], unlocked_first_status));
    endtask

    task automatic run_pseudo_sync();
        watchdog_ns = 20.0e6;
        pix_period = PIX_FAST;
        own_drive = 1;
        fork
            pseudo_drive();
        join_none
        foreach (PSEUDO_FORMATS[k])
            pseudo_sync_format(PSEUDO_FORMATS[k]);
    endtask

    // 720p60 locked, then 1080p60, one and a half times the line rate, from 0.37 of a line, with
    // fields of 10 lines whose vertical interval starts on the second new line. Every other 1080p60
    // edge falls inside the 720p60 guard. A line outside the vertical interval then holds two
    // 1080p60 lines and counts twice, for its rejected edge and its period, while the broad pulses
    // leave lines of one and a half 1080p60 lines that match 720p60 and clear the count. So after
    // the line of the change and the 6 lines of the interval, the fourth count ends the second
    // such line, 11 lines in, and the lock must be off within 12 lines.
    localparam int RATE_FIELD_LINES = 10;
    localparam int RATE_FIRST_FIELD = 1;
    localparam int RATE_UNLOCK_LINES = 12;

    task automatic run_line_rate_change();
        logic [31:0] value;
        int unlocked;
        int first_new;
        int unlock_line;
        pix_period = PIX_720P;
        start_source(FORMAT_720P60, 12, 8);
        reset_both();
        reg_write_word(LOCK_LINES, 32'd3);
        wait_lock(FORMAT_720P60, SYNC_TRI, 30);
        count_unlocked_lines(FORMAT_720P60, 24, unlocked);
        if (unlocked > 0)
            fail($sformatf("720p60: lock lost in %0d of 24 lines before the change, STATUS 0x%0h", unlocked,
                           unlocked_first_status));

        // Change, and the lines until lock is off
        wait_line_fraction(0.37);
        start_source(FORMAT_1080P60, RATE_FIELD_LINES, RATE_FIRST_FIELD);
        while (source.log_format[source.line_global % source.LOG_LINES] != FORMAT_1080P60)
            wait_cycles(10);
        first_new = source.line_global;
        unlock_line = -1;
        while (source.line_global < first_new + RATE_UNLOCK_LINES + 10) begin
            reg_read(STATUS, value);
            if (!(value[1] && value[5:2] == 4'(FORMAT_720P60))) begin
                unlock_line = source.line_global - first_new;
                break;
            end
            wait_cycles(200);
        end
        $display("BENCH NOTE %0t: 1080p60 from source line %0d, 720p60 lock %0s", $realtime, first_new,
                 unlock_line < 0 ? "kept" : $sformatf("off in new line %0d, STATUS 0x%0h", unlock_line, value));
        if (unlock_line < 0)
            fail($sformatf("still locked on 720p60 %0d lines into 1080p60 at one and a half times its line rate, STATUS 0x%0h",
                           RATE_UNLOCK_LINES + 10, value));
        else if (unlock_line >= RATE_UNLOCK_LINES)
            fail($sformatf("720p60 lock off only in line %0d of 1080p60 at one and a half times its line rate, expected within %0d lines",
                           unlock_line, RATE_UNLOCK_LINES));
        wait_lock(FORMAT_1080P60, SYNC_TRI, 3 * RATE_FIELD_LINES);
    endtask

    // 1080p60 with fields of 30 lines, a window on lines 4 to 23 and the loop's own step, and the
    // signal lost for three lines from line 10 of a field, so that lock is lost and regained within
    // the field. The accumulator stops without lock, so no line starts in the gap. Lines written
    // after the relock and before the next field start would carry numbers counted on from the
    // loss, so none may come out until that field start, and lines of the next field must.
    localparam int RELOCK_FIELD_LINES = 30;
    localparam int RELOCK_LOSS_LINE = 10;

    task automatic run_relock_numbering();
        logic [31:0] value;
        int first_slot;
        int relock_line;
        pix_period = PIX_FAST;
        hstart = 300;
        hactive = 512;
        vstart = 4;
        vactive = 20;
        content_window(250, 700, vstart, vactive);
        start_source(FORMAT_1080P60, RELOCK_FIELD_LINES, 8);
        reset_both();
        reg_write_word(LOCK_LINES, 32'd3);
        reg_write_word(H_WINDOW, 32'((hactive << 16) | hstart));
        reg_write_word(V_WINDOW, 32'((vactive << 16) | vstart));
        reg_write_word(CONTROL, CONTROL_ENABLE | CONTROL_WINDOW);
        wait_lock(FORMAT_1080P60, SYNC_TRI, 2 * RELOCK_FIELD_LINES);
        while (source.line_in_field != 0)
            wait_lines(1);
        while (source.line_in_field != RELOCK_LOSS_LINE)
            wait_lines(1);
        if (line_count < 3)
            fail($sformatf("only %0d lines out in the field before the loss of signal", line_count));

        // Three lines without signal
        source.no_signal = 1;
        wait_lines(3);
        reg_read(STATUS, value);
        if (value[1]) begin
            fail($sformatf("still locked after three lines without signal, STATUS 0x%0h", value));
            return;
        end
        source.no_signal = 0;
        wait_lock(FORMAT_1080P60, SYNC_TRI, 10);
        relock_line = source.line_in_field;
        if (relock_line >= RELOCK_FIELD_LINES - 4 || relock_line < RELOCK_LOSS_LINE) begin
            fail($sformatf("relock in line %0d of the field, the case needs it within the field", relock_line));
            return;
        end

        // Nothing out from the relock to the next field start, then lines of the new field
        first_slot = line_count;
        while (source.line_in_field != 0)
            wait_lines(1);
        $display("BENCH NOTE %0t: relocked in line %0d of the field, %0d lines out before the next field start", $realtime,
                 relock_line, line_count - first_slot);
        if (line_count != first_slot)
            fail($sformatf("%0d lines out after the relock in line %0d and before the next field start, the first with %0d pairs",
                           line_count - first_slot, relock_line, record_pairs[first_slot % RECORDS]));
        first_slot = line_count;
        while (source.line_in_field < vstart + 4)
            wait_lines(1);
        if (line_count - first_slot < 2)
            fail($sformatf("%0d lines out in lines 0 to %0d of the field after the relock", line_count - first_slot, vstart + 3));
    endtask

    // HS and VS pins. Each source line is a whole number of pairs, so the loop's step is exactly
    // T / htotal, every line start keeps one offset from its timing edge, and a line that departs
    // from the source fails the pixel match. VS begins 10 pairs before an HS edge.
    localparam int FORMAT_SXGA60 = 12;
    localparam real PINS_XGA_SAMPLES = 4756.0;
    localparam real PINS_SXGA_SAMPLES = 3594.0;
    localparam int PINS_VSYNC_LEAD = 21;
    localparam logic [31:0] PINS_CONTROL = 32'h0000_6001;
    localparam logic [7:0] PINS_OUT_HSYNC = 8'h1A;
    localparam logic [7:0] PINS_OUT_VSYNC = 8'h1B;

    // Output lines from each pix_vsync start to the first pix_de after it
    int pins_out_lines = 0;
    int pins_vsync_line = -1;
    int pins_de_lines = -1;
    real pins_vsync_time = 0.0;
    bit pins_hsync_before = 0;
    bit pins_vsync_before = 0;
    bit pins_de_before = 0;

    always @(negedge clk_pix)
        if (monitor_on) begin
            if (!pix_hsync && !pins_hsync_before)
                pins_out_lines++;
            if (!pix_vsync && !pins_vsync_before) begin
                pins_vsync_line = pins_out_lines;
                pins_vsync_time = $realtime;
                pins_de_lines = -1;
            end
            if (pix_de && !pins_de_before && pins_vsync_line >= 0 && pins_de_lines < 0)
                pins_de_lines = pins_out_lines - pins_vsync_line;
            pins_hsync_before = !pix_hsync;
            pins_vsync_before = !pix_vsync;
            pins_de_before = pix_de;
        end

    // Source on the pins, window of 512 pixels and the loop's step
    task automatic pins_source(input int format, input real samples, input bit hsync_high, input bit vsync_high,
                               input int field_lines, input int first_field_line, input int first_active,
                               input int active_lines);
        pix_period = PIX_720P;
        hstart = 300;
        hactive = 512;
        vstart = first_active;
        vactive = active_lines;
        expected_pairs = hactive / 2;
        step = (longint'(samples) <<< 16) / longint'(source.table_htotal[format]);
        content_window(250, 700, 0, field_lines);
        source.line_length = samples;
        source.hsync_active_high = hsync_high;
        source.vsync_active_high = vsync_high;
        source.vsync_start = 1.0 - real'(PINS_VSYNC_LEAD) / samples;
        start_source(format, field_lines, first_field_line);
    endtask

    // Registers after each reset of the core: the pins, the window and the loop's own step
    task automatic pins_setup(input int lock_lines);
        reg_write_word(LOCK_LINES, 32'(lock_lines));
        reg_write_word(H_WINDOW, 32'((hactive << 16) | hstart));
        reg_write_word(V_WINDOW, 32'((vactive << 16) | vstart));
        reg_write_word(CONTROL, PINS_CONTROL);
    endtask

    // Core reset whose release lets the core leave reset at the edge that starts a given source
    // cycle, with the pixel reset released beside it when asked
    task automatic pins_release(input longint cycle, input bit pixel_too, output real release_time);
        wait_source_cycle(cycle - 8);
        to_core_phase(1, 0.25);
        rst_core_n = 1'b0;
        if (pixel_too)
            rst_pix_n = 1'b0;
        wait_source_cycle(cycle - 2);
        to_core_phase(0, 0.25);
        rst_core_n = 1'b1;
        if (pixel_too)
            rst_pix_n = 1'b1;
        release_time = $realtime;
        vsync_mark();
        $display("BENCH NOTE %0t: core reset released in source cycle %0d, line %0d of the field", $realtime,
                 source.cycle, source.line_in_field);
    endtask

    // Cycle at which VS ends in the field whose line 0 has its timing edge at sample edge0
    function automatic longint pins_vsync_end(input real edge0);
        return longint'((edge0 + 6.0 * source.line_samples - real'(PINS_VSYNC_LEAD) + 1.0) / 2.0);
    endfunction

    // The first field whose VS begins after a time: its lines vstart to vstart + vactive - 1 are the
    // first lines written from first_slot on, in order, each at the offset from its timing edge of the
    // first, with pix_vsync vstart - 2 lines ahead of the first and STEP at T / htotal
    task automatic pins_first_field(input string name, input real after, input int first_slot, input int limit_lines);
        logic [31:0] value;
        int deadline;
        int field_start;
        int expected;
        int slot;
        int line;
        real vsync_time;
        real offset;
        real first_offset;
        deadline = source.line_global + limit_lines;
        while (line_count < first_slot + vactive && source.line_global < deadline)
            #(20.0 * pix_period);
        field_start = -1;
        for (int g = source.line_global; g >= 0 && g > source.line_global - source.LOG_LINES; g--)
            if (source.line_logged(g) && source.log_line[g % source.LOG_LINES] == 0) begin
                vsync_time = source.log_time[g % source.LOG_LINES]
                           + (source.line_samples - real'(PINS_VSYNC_LEAD)) / 2.0 * core_period;
                if (vsync_time > after)
                    field_start = g;
            end
        if (field_start < 0) begin
            fail($sformatf("%s: no field began after %.0f ns%s", name, after, line_count > first_slot
                           ? $sformatf(", and written line 0 carries %s%s", describe(first_slot % RECORDS),
                                       record_source[first_slot % RECORDS] >= 0
                                       ? $sformatf(", line %0d of its field",
                                                   source.log_line[record_source[first_slot % RECORDS] % source.LOG_LINES])
                                       : "")
                           : ""));
            return;
        end
        $display("BENCH NOTE %0t: %s: first field with VS after %.0f ns starts at source line %0d", $realtime, name,
                 after, field_start);
        if (line_count < first_slot + vactive) begin
            fail($sformatf("%s: %0d lines written within %0d source lines, expected %0d", name, line_count - first_slot,
                           limit_lines, vactive));
            return;
        end

        first_offset = 0.0;
        for (int k = 0; k < vactive; k++) begin
            slot = (first_slot + k) % RECORDS;
            expected = field_start + vstart + k;
            line = record_source[slot];
            if (line != expected) begin
                fail($sformatf("%s: written line %0d carries %s%s, expected source line %0d (line %0d of the field from line %0d)",
                               name, k, describe(slot),
                               line >= 0 ? $sformatf(", line %0d of its field", source.log_line[line % source.LOG_LINES]) : "",
                               expected, vstart + k, field_start));
                continue;
            end
            offset = real'(record_start[slot]) / 65536.0 - source.log_edge[line % source.LOG_LINES];
            if (k == 0)
                first_offset = offset;
            else if (offset > first_offset + 1.0 / 128.0 || offset < first_offset - 1.0 / 128.0)
                fail($sformatf("%s: source line %0d starts %.4f samples from its timing edge, the first line of the field %.4f",
                               name, line, offset, first_offset));
        end
        if (pins_vsync_time < after || pins_de_lines != vstart - 2)
            fail($sformatf("%s: pix_vsync %s, expected it %0d lines ahead of the first written line", name,
                           pins_vsync_time < after ? "did not start after the reset"
                                                   : $sformatf("started %0d lines ahead of the first written line", pins_de_lines),
                           vstart - 2));
        reg_read(STEP_REGISTER, value);
        expect_value($sformatf("%s: STEP after the field", name), value[21:0], step);
    endtask

    // VS active high, 106 cycles from its end when the core leaves reset, then low for about seven
    // lines up to the next pulse. The idle run after the first change outlasts the cut run, so the
    // field of the first change is cancelled, and the rise that follows starts no field. The first
    // field written must be that of the second pulse after the release.
    task automatic run_vsync_cut_high();
        longint end_cycle;
        real release_time;
        real after;
        int first_slot;
        pins_source(FORMAT_XGA60, PINS_XGA_SAMPLES, 1'b0, 1'b1, 12, 7, 6, 4);
        wait_cycles(12);
        if (source.line_in_field != 5) begin
            fail($sformatf("source in line %0d of its field, the case starts in line 5", source.line_in_field));
            return;
        end
        end_cycle = pins_vsync_end(source.edge_now - 5.0 * source.line_samples);
        pins_release(end_cycle - 106, 1'b1, release_time);
        wait_cycles(4);
        hsync_previous = 1'b1;
        de_previous = 1'b0;
        monitor_on = 1;
        first_slot = line_count;
        pins_setup(2);
        wait_lock(FORMAT_XGA60, SYNC_PINS, 12);
        match_on = 1;
        vsync_first_field("VS high for 106 cycles after reset", 24, 1'b0, after);
        pins_first_field("VS high for 106 cycles after reset", after, first_slot, 30);
    endtask

    // VS active low, and a core reset in mid-traffic that the core leaves 5,287 cycles before the end
    // of a VS pulse. The idle run after the end of the pulse outlasts the cut run, so the field of
    // that change is cancelled, and the fall that starts the next pulse starts no field. The first
    // field written must be that of the second pulse after the release.
    task automatic run_vsync_reset_pulse();
        longint end_cycle;
        real release_time;
        real after;
        int slot;
        int first_slot;
        pins_source(FORMAT_SXGA60, PINS_SXGA_SAMPLES, 1'b0, 1'b0, 13, 4, 6, 4);
        reset_both();
        pins_setup(2);
        wait_lock(FORMAT_SXGA60, SYNC_PINS, 14);
        match_on = 1;
        wait_matched_pair("before the reset", 30, slot);
        if (slot < 0)
            return;

        while (source.line_in_field != 0)
            wait_lines(1);
        end_cycle = pins_vsync_end(source.edge_now);
        pins_release(end_cycle - 5287, 1'b0, release_time);
        #(20.0 * pix_period);
        first_slot = line_count;
        pins_setup(2);

        // The shadow set is written again with its reset values
        reg_write_word(OUT_DELAY, 32'h100);
        reg_write_word(PINS_OUT_HSYNC, 32'h16);
        reg_write_word(PINS_OUT_VSYNC, 32'h05);
        wait_lock(FORMAT_SXGA60, SYNC_PINS, 14);
        vsync_first_field("core reset 5,287 cycles before the end of a VS pulse", 28, 1'b0, after);
        pins_first_field("core reset 5,287 cycles before the end of a VS pulse", after, first_slot, 32);
    endtask

    // HS active high from reset with LOCK_LINES at 1: every line written follows the source, and STEP
    // stays at T / htotal from the first line start after lock
    task automatic run_hsync_high_lock();
        logic [31:0] value;
        int slot;
        int line;
        int previous;
        real offset;
        real first_offset;
        pins_source(FORMAT_SXGA60, PINS_SXGA_SAMPLES, 1'b1, 1'b0, 12, 6, 3, 5);
        reset_both();
        pins_setup(1);
        wait_lock(FORMAT_SXGA60, SYNC_PINS, 8);
        match_on = 1;
        $display("BENCH NOTE %0t: locked in source line %0d", $realtime, source.line_global);

        // STEP through the first lines of lock
        for (int k = 0; k < 6; k++) begin
            wait_lines(1);
            wait_line_fraction(0.5);
            reg_read(STEP_REGISTER, value);
            if (value[21:0] != 22'h01_0000 || k > 1)
                expect_value($sformatf("STEP %0d lines after lock", k + 1), value[21:0], step);
        end

        // The first two fields written
        while (line_count < 2 * vactive && source.line_global < 40)
            #(20.0 * pix_period);
        if (line_count < 2 * vactive)
            fail($sformatf("%0d lines written within 40 source lines, expected %0d", line_count, 2 * vactive));
        previous = -1;
        first_offset = 0.0;
        for (int k = 0; k < line_count && k < 2 * vactive; k++) begin
            slot = k % RECORDS;
            line = record_source[slot];
            if (line < 0) begin
                fail($sformatf("written line %0d after lock is %s", k, describe(slot)));
                continue;
            end
            if (source.log_line[line % source.LOG_LINES] < vstart
                || source.log_line[line % source.LOG_LINES] >= vstart + vactive)
                fail($sformatf("written line %0d carries source line %0d, line %0d of its field, outside the window", k,
                               line, source.log_line[line % source.LOG_LINES]));
            if (previous >= 0 && line != previous + 1 && source.log_line[line % source.LOG_LINES] != vstart)
                fail($sformatf("written line %0d carries source line %0d after source line %0d", k, line, previous));
            offset = real'(record_start[slot]) / 65536.0 - source.log_edge[line % source.LOG_LINES];
            if (previous < 0)
                first_offset = offset;
            else if (offset > first_offset + 1.0 / 128.0 || offset < first_offset - 1.0 / 128.0)
                fail($sformatf("source line %0d starts %.4f samples from its timing edge, the first written line %.4f",
                               line, offset, first_offset));
            previous = line;
        end
        reg_read(STEP_REGISTER, value);
        expect_value("STEP after two fields", value[21:0], step);
    endtask

    // HS active low until lock, then active high from the middle of a line, one to two lines before
    // a polarity window ends. The lines up to that window use a stale polarity and are not checked.
    // The window must drop lock, and after the new lock the first field follows the source.
    task automatic run_hsync_flip_lock();
        logic [31:0] value;
        longint delta;
        longint window_cycle;
        real after;
        int slot;
        int first_slot;
        int deadline;
        bit lost;
        pins_source(FORMAT_SXGA60, PINS_SXGA_SAMPLES, 1'b0, 1'b0, 12, 6, 3, 5);
        reset_both();
        pins_setup(1);
        wait_lock(FORMAT_SXGA60, SYNC_PINS, 12);
        match_on = 1;
        wait_matched_pair("before the change of polarity", 30, slot);
        if (slot < 0)
            return;

        // Source cycle of the next window end, from PAIR_COUNT
        reg_read(PAIR_COUNT, value);
        delta = ack_cycle - 2 - longint'(value[19:0]);
        window_cycle = delta + ((longint'(value[19:0]) + 4096) / 4096) * 4096 + 4095;
        while (window_cycle - source.cycle < longint'(2.0 * source.line_samples / 2.0))
            window_cycle += 4096;
        do begin
            wait_line_fraction(0.5);
            if (window_cycle - source.cycle > longint'(source.line_samples))
                wait_lines(1);
        end while (window_cycle - source.cycle > longint'(source.line_samples));
        wait_line_fraction(0.5);
        source.hsync_active_high = 1'b1;
        $display("BENCH NOTE %0t: HS active high from source cycle %0d, the window ends near cycle %0d", $realtime,
                 source.cycle, window_cycle);

        // Lock lost within four lines of the window's end
        wait_source_cycle(window_cycle);
        lost = 0;
        deadline = source.line_global + 4;
        while (!lost && source.line_global < deadline) begin
            reg_read(STATUS, value);
            lost = !value[1];
            wait_cycles(200);
        end
        if (!lost)
            fail($sformatf("lock held for four lines after the window that measured HS active high, STATUS 0x%0h", value));
        wait_lock(FORMAT_SXGA60, SYNC_PINS, 12);
        after = $realtime;
        first_slot = line_count;
        pins_first_field("after the change of HS polarity", after, first_slot, 30);
    endtask

    // Pixel clock stopped just before a queued line is due. XGA60 on the pins at its nominal pair
    // clock of 32.5 MHz (672 clocks a line) with OUT_DELAY 1,200, so that the line due next and the
    // one after it wait in the queue. Every stop is noticed, and the new link epoch needs two rising
    // edges of the restart to cross. A line due on those two edges can't be held back by then and
    // is noted. From the third edge on, no line starts and pix_de stays low until the first line
    // announced after the restart is due.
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
    // line 2 of a field HS goes missing for some periods and returns at its old phase, and VS stays
    // off from then until the format has locked again. Extra HS pulses inside a line no longer
    // unlock a matching line, so the losses are all of missing periods. From the unlock
    // to the first field start after the relock no line may be written, so every output line of
    // those source lines is blank; the field after it is written again.
    localparam int RELOCK_XGA_FIELD_LINES = 8;
    localparam int RELOCK_VSTART = 2;
    localparam int RELOCK_VACTIVE = 5;
    localparam logic [31:0] CONTROL_SYNC_PINS = 32'h2000;

    bit relock_copy = 0;
    int relock_missing_line = -1;
    int relock_missing_count = 0;
    bit relock_vsync_hold = 0;
    bit relock_vsync_off = 0;
    int relock_vsync_line = -1;

    // Own stimulus, one core cycle behind the source. VS is active high for the rest of line 0 from
    // its start, so that it is the shorter level, and it is switched off or on only in lines 6 and 7
    // of a field.
    always @(posedge clk_core) begin
        bit missing;
        bit vsync;
        if (relock_copy) begin
            missing = relock_missing_line >= 0 && source.line_global >= relock_missing_line
                      && source.line_global < relock_missing_line + relock_missing_count;
            if (source.line_in_field >= 6)
                relock_vsync_off <= relock_vsync_hold;
            vsync = !relock_vsync_off && adc_vsync && source.line_in_field == 0;
            if (vsync && !own_vsync)
                relock_vsync_line <= source.line_global;
            own_sample <= adc_sample;
            own_hsync <= missing ? 1'b1 : adc_hsync;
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
               && source.line_global < field_line + 2 * RELOCK_XGA_FIELD_LINES) begin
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

    // One loss of lock in line 2 of the next field, HS missing for missing_periods periods
    task automatic relock_case(input int missing_periods, input int lock_lines);
        logic [31:0] value;
        int line;
        int deadline;
        int relock_line;
        relock_name = $sformatf("HS missing for %0d periods, LOCK_LINES %0d", missing_periods, lock_lines);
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
        relock_missing_count = missing_periods;
        relock_missing_line = line;
        relock_vsync_hold = 1;
        $display("BENCH NOTE %0t: %s: HS disturbed from source line %0d (line %0d of its field)", $realtime, relock_name, line,
                 RELOCK_VSTART);
        wait_until_line(line);
        deadline = line + 4 * RELOCK_XGA_FIELD_LINES;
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
            fail($sformatf("%s: no relock within %0d lines", relock_name, 4 * RELOCK_XGA_FIELD_LINES));
            return;
        end
        $display("BENCH NOTE %0t: %s: locked again in source line %0d (line %0d of its field)", $realtime, relock_name,
                 relock_line, source.line_in_field);

        // First field start after the relock, then its window lines written
        while (relock_vsync_line < relock_line && source.line_global < relock_line + 2 * RELOCK_XGA_FIELD_LINES)
            wait_lines(1);
        if (relock_vsync_line < relock_line) begin
            fail($sformatf("%s: no VS after the relock", relock_name));
            return;
        end
        relock_field_line = relock_vsync_line;
        $display("BENCH NOTE %0t: %s: first field start after the relock in source line %0d", $realtime, relock_name,
                 relock_field_line);
        relock_written("after the relock", relock_field_line);
        relock_missing_line = -1;
        relock_unlock_line = -1;
    endtask

    task automatic run_relock_field();
        pix_period = PIX_XGA;
        hstart = source.table_hstart[FORMAT_XGA60];
        hactive = 512;
        vstart = RELOCK_VSTART;
        vactive = RELOCK_VACTIVE;
        content_window(hstart, hactive, 0, RELOCK_XGA_FIELD_LINES);
        start_source(FORMAT_XGA60, RELOCK_XGA_FIELD_LINES, 4);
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
        wait_lock(FORMAT_XGA60, SYNC_PINS, 3 * RELOCK_XGA_FIELD_LINES);
        relock_hsync_previous = !pix_hsync;
        relock_on = 1;
        watchdog_ns = 6.0e6;
        wait_lines(1);
        while (source.line_in_field != 0)
            wait_lines(1);
        relock_name = "first field in lock";
        relock_written("before the losses", source.line_global);
        relock_case(4, 1);
        relock_case(2, 4);
        relock_case(2, 5);
        relock_case(5, 2);
        relock_case(3, 3);
        relock_on = 0;
    endtask

    // Channel 0 of the source redrawn a cycle late, for sync shapes that the source can't draw:
    // copy-protection pulses on chosen lines after a bi-level sync, tri-level broad pulses that
    // end at blank before the next sync, and noise. The other channels and the pins pass through.
    localparam int FORMAT_480P = 2;
    localparam int FORMAT_576P = 3;
    localparam int FORMAT_1080I60 = 6;
    localparam int FORMAT_1080I50 = 7;
    localparam logic [31:0] CONTROL_CHANNEL0 = 32'h1000;
    localparam int PULSE_FIRST_LINE = 5;
    localparam int PULSE_LAST_LINE = 8;
    localparam real PULSE_DELAY = 30.0;
    localparam real PULSE_LENGTH = 60.0;
    localparam int PULSE_ABOVE_DEPTH = 24;
    localparam real BROAD_END = -216.0;
    localparam real OVERSHOOT_LENGTH = 12.0;

    localparam int PORCH_LAST_LINE = 8;
    localparam int PORCH_STEP = 3;
    localparam real PORCH_FROM = 150.0;
    localparam real PORCH_TO = 262.0;

    bit draw_on = 0;
    bit draw_pulse = 0;
    bit draw_porch = 0;
    bit draw_broad_end = 0;
    int broad_end_lines = 0;
    int draw_overshoot = 0;
    int draw_noise = 0;
    longint draw_cycle = 0;
    int unsigned noise_state = 32'h2545_F491;

    // Latest logged source line whose samples have begun by a sample index
    function automatic int drawn_line(input longint index);
        int line;
        for (int back = 0; back < 3; back++) begin
            line = source.line_global - back;
            if (source.line_logged(line) && source.log_edge[line % source.LOG_LINES] - source.lead <= real'(index))
                return line;
        end
        return -1;
    endfunction

    function automatic int drawn_code(input longint index, input int code);
        int line;
        int slot;
        int kind;
        real tau;
        real half;
        real level;
        line = drawn_line(index);
        if (line < 0)
            return code;
        slot = line % source.LOG_LINES;
        kind = source.log_kind[slot];
        tau = real'(index) - source.log_edge[slot];
        half = source.rise_samples_of(source.format_index) / 2.0;

        // Pulse to blank + depth + 24 from 30 to 90 samples after the sync tip ends
        if (draw_pulse && source.log_line[slot] >= PULSE_FIRST_LINE && source.log_line[slot] <= PULSE_LAST_LINE
            && tau >= source.sync_width - half + PULSE_DELAY && tau < source.sync_width - half + PULSE_DELAY + PULSE_LENGTH)
            return source.Y_BLANK + source.SYNC_DEPTH + PULSE_ABOVE_DEPTH;

        // Blank raised on lines 1 to 8 of a field, over the tri-level back-porch window only
        if (draw_porch && source.log_line[slot] >= 1 && source.log_line[slot] <= PORCH_LAST_LINE
            && tau >= PORCH_FROM && tau < PORCH_TO)
            return code + PORCH_STEP * source.log_line[slot];

        // A field 1 broad pulse runs into the sync of the next line. Before lines 1 to
        // broad_end_lines of the field it rises back to blank 216 samples ahead of that line's
        // edge instead, with an overshoot.
        if (!draw_broad_end)
            return code;
        if (tau >= 0.0 && (kind & source.LINE_BROAD_SECOND) != 0 && source.log_line[slot] < broad_end_lines)
            tau = tau - source.line_samples;
        else if (tau >= 0.0 || (kind & source.LINE_AFTER_BROAD) == 0 || source.log_line[slot] > broad_end_lines)
            return code;
        if (tau < BROAD_END - half)
            return code;
        if (tau >= -source.sync_width - half)
            return source.quantize(source.wave_ch0(source.format_index, kind & ~source.LINE_AFTER_BROAD, tau));
        level = source.ramp(tau, BROAD_END - half, BROAD_END + half, real'(source.Y_BLANK - source.SYNC_DEPTH),
                            real'(source.Y_BLANK));
        if (tau > BROAD_END + half && tau < BROAD_END + half + OVERSHOOT_LENGTH)
            level = level + real'(draw_overshoot);
        return source.quantize(level);
    endfunction

    function automatic int noisy_code(input int code);
        int noisy;
        if (draw_noise == 0)
            return code;
        noise_state ^= noise_state << 13;
        noise_state ^= noise_state >> 17;
        noise_state ^= noise_state << 5;
        noisy = code + int'(noise_state % 32'(2 * draw_noise + 1)) - draw_noise;
        return noisy < 0 ? 0 : (noisy > 1023 ? 1023 : noisy);
    endfunction

    // At core edge n the source's output still holds pair n - 1
    always @(posedge clk_core) begin
        int code0;
        int code1;
        if (draw_on) begin
            code0 = noisy_code(drawn_code(2 * (draw_cycle - 1), int'(adc_sample[9:0])));
            code1 = noisy_code(drawn_code(2 * (draw_cycle - 1) + 1, int'(adc_sample[19:10])));
            own_sample <= {adc_sample[59:20], 10'(code1), 10'(code0)};
            own_hsync <= adc_hsync;
            own_vsync <= adc_vsync;
        end
        draw_cycle++;
    end

    // Lock, format and bi-level sync type on every read over a number of lines, three reads a
    // line, and the copy-protection flag at mid-line set exactly on the lines that carry a pulse.
    // The cases start it a field after lock, once the levels that the flag needs are valid.
    task automatic watch_pulse_lines(input int format, input int lines, input int first_pulse, input int last_pulse);
        logic [31:0] value;
        int unlocked;
        int flagged;
        int line;
        int in_field;
        bit expected_flag;
        unlocked = 0;
        flagged = 0;
        for (int k = 0; k < lines; k++) begin
            line = source.line_global;
            in_field = source.line_in_field;
            expected_flag = in_field >= first_pulse && in_field <= last_pulse;
            for (int point = 0; point < 3; point++) begin
                wait_line_fraction(0.2 + 0.3 * real'(point));
                reg_read(STATUS, value);
                if (!(value[1] && value[5:2] == 4'(format) && value[8:7] == 2'(SYNC_BI))) begin
                    unlocked++;
                    if (unlocked <= 6)
                        fail($sformatf("source line %0d (line %0d of its field) at %.1f of the line: STATUS 0x%0h, not locked on format %0d with bi-level sync",
                                       line, in_field, 0.2 + 0.3 * real'(point), value, format));
                end
                if (point == 1) begin
                    if (value[14])
                        flagged++;
                    if (value[14] != expected_flag)
                        fail($sformatf("source line %0d (line %0d of its field): STATUS[14] is %0b, the line %s copy-protection pulse",
                                       line, in_field, value[14], expected_flag ? "carries a" : "carries no"));
                end
            end
            wait_until_line(line + 1);
        end
        $display("BENCH NOTE %0t: %0d of %0d STATUS reads not locked as bi-level, STATUS[14] set on %0d of %0d lines",
                 $realtime, unlocked, 3 * lines, flagged, lines);
        if (unlocked > 6)
            fail($sformatf("%0d of %0d STATUS reads in all not locked as bi-level", unlocked, 3 * lines));
    endtask

    // 576p50 with a pulse after the sync on lines 5 to 8 of each field of 20, from the bench's own
    // drive. Four such lines in a row used to vote the sync type to tri-level.
    task automatic run_cp_four_lines();
        watchdog_ns = 6.0e6;
        start_source(FORMAT_576P, 20, 8);
        draw_pulse = 1;
        draw_on = 1;
        wait_cycles(2);
        own_drive = 1;
        reset_both();
        reg_write_word(LOCK_LINES, 32'd2);
        reg_write_word(CONTROL, CONTROL_ENABLE | CONTROL_LOOPS | CONTROL_CHANNEL0);
        wait_lock(FORMAT_576P, SYNC_BI, 30);
        wait_until_line(source.line_global + 20);
        watch_pulse_lines(FORMAT_576P, 60, PULSE_FIRST_LINE, PULSE_LAST_LINE);
    endtask

    // 480p59.94 with the source's own copy-protection pulse on every line after the broad pulses.
    // Those lines also have a tip 8 codes deeper, so the gain would move if the loop took them.
    task automatic run_cp_every_line();
        logic [31:0] gain_now;
        watchdog_ns = 6.0e6;
        source.cp_every = 1;
        start_source(FORMAT_480P, 20, 8);
        reset_both();
        reg_write_word(LOCK_LINES, 32'd2);
        reg_write_word(CONTROL, CONTROL_ENABLE | CONTROL_LOOPS | CONTROL_CHANNEL0);
        wait_lock(FORMAT_480P, SYNC_BI, 30);
        if (errors > 0)
            return;
        wait_until_line(source.line_global + 20);
        watch_pulse_lines(FORMAT_480P, 60, source.VSYNC_LINES, 1000);
        reg_read(GAIN_NOW, gain_now);
        expect_value("GAIN_NOW after 60 lines that all carry a pulse", gain_now[11:0], 12'h400);
    endtask

    // Every read of LINE_PERIOD at mid-line within 4 samples of the source's line, and lock on
    // the format with tri-level sync on every read. The case starts it a field after lock,
    // because edges move by a few samples when the levels become valid.
    task automatic watch_line_period(input int format, input int lines);
        logic [31:0] period;
        logic [31:0] value;
        real measured;
        int wrong;
        int line;
        wrong = 0;
        for (int k = 0; k < lines; k++) begin
            line = source.line_global;
            wait_line_fraction(0.5);
            reg_read(LINE_PERIOD, period);
            reg_read(STATUS, value);
            measured = real'(period[21:0]) / 64.0;
            if (measured > source.line_samples + 4.0 || measured < source.line_samples - 4.0
                || !(value[1] && value[5:2] == 4'(format) && value[8:7] == 2'(SYNC_TRI))) begin
                wrong++;
                if (wrong <= 8)
                    fail($sformatf("source line %0d (line %0d of field %0d): LINE_PERIOD %.2f samples, the line is %.2f, STATUS 0x%0h",
                                   line, source.line_in_field, source.field_id, measured, source.line_samples, value));
            end
            wait_until_line(line + 1);
        end
        $display("BENCH NOTE %0t: %0d of %0d lines with a wrong LINE_PERIOD or without lock", $realtime, wrong, lines);
    endtask

    // 1080i with field 1 broad pulses that end at blank 216 samples before the next line edge on
    // a number of lines from line 1, while the others still run into their sync, with the loops
    // off unless a target depth is given. A rise across blank there was taken as a line edge.
    // A target depth other than the source's, with the gain loop alone on, raises the gain and so
    // blank at every update, after the levels that the slicer uses were measured.
    localparam logic [7:0] AGC_DEPTH = 8'h0E;
    localparam logic [31:0] CONTROL_GAIN_LOOP = 32'h4;

    task automatic run_broad_end(input int format, input int field_lines, input int lines, input int overshoot,
                                 input int noise, input int target_depth);
        watchdog_ns = 6.0e6;
        start_source(format, field_lines, 4);
        draw_broad_end = 1;
        broad_end_lines = lines;
        draw_overshoot = overshoot;
        draw_noise = noise;
        draw_on = 1;
        wait_cycles(2);
        own_drive = 1;
        reset_both();
        reg_write_word(LOCK_LINES, 32'd3);
        if (target_depth > 0)
            reg_write_word(AGC_DEPTH, 32'(target_depth));
        reg_write_word(CONTROL, CONTROL_ENABLE | (target_depth > 0 ? CONTROL_GAIN_LOOP : 32'd0) | CONTROL_CHANNEL0);
        wait_lock(format, SYNC_TRI, 40);
        if (errors > 0)
            return;
        wait_until_line(source.line_global + field_lines);
        watch_line_period(format, 4 * field_lines);
    endtask

    // 1080i50 from reset with SLICE_INIT at 96, so that until the levels are valid the dips are
    // sliced near the tip and the rise to blank + depth / 2 takes 16 samples. The sync type vote
    // must still find the positive half, or the source stays bi-level and never locks.
    localparam logic [7:0] SLICE_INIT = 8'h0F;

    task automatic run_tri_slice_init();
        watchdog_ns = 4.0e6;
        start_source(FORMAT_1080I50, 10, 4);
        reset_both();
        reg_write_word(SLICE_INIT, 32'd96);
        reg_write_word(LOCK_LINES, 32'd3);
        reg_write_word(CONTROL, CONTROL_ENABLE | CONTROL_CHANNEL0);
        wait_lock(FORMAT_1080I50, SYNC_TRI, 40);
        if (errors > 0)
            return;
        wait_until_line(source.line_global + 10);
        watch_line_period(FORMAT_1080I50, 20);
    endtask

    // Windows of the tri-level lines after a run of broad pulses, with the loops off. Channel 0's
    // back porch is raised by 3 codes times the line number on lines 1 to 8 of a field, so the
    // blank of LEVELS at mid-line names the last line measured. Lines 1 to 4 start during the run
    // and lines 5 and 6 in the two lines after it, so up to line 6 LEVELS must keep the blank of
    // line 0. Lines 7 and 8 are measured again, and line 9 brings the blank back.
    localparam int PORCH_FIELD_LINES = 20;
    localparam int PORCH_FIRST_WINDOW = 7;

    task automatic porch_field(input string name, input int format, input int field);
        logic [31:0] levels;
        logic [31:0] value;
        int first;
        int base;
        int blank;
        int expected;
        while (!(source.line_in_field == 0 && source.field_id == field))
            wait_lines(1);
        first = source.line_global;
        wait_line_fraction(0.6);
        reg_read(LOOPS_LEVELS, levels);
        base = int'(levels[26:16]);
        $display("BENCH NOTE %0t: %s field %0d: LEVELS %s at mid-line of line 0", $realtime, name, field,
                 loops_levels_text(levels));
        for (int line = 1; line <= PORCH_LAST_LINE + 1; line++) begin
            wait_until_line(first + line);
            wait_line_fraction(0.6);
            reg_read(LOOPS_LEVELS, levels);
            blank = int'(levels[26:16]);
            expected = base;
            if (line >= PORCH_FIRST_WINDOW && line <= PORCH_LAST_LINE)
                expected = base + 2 * PORCH_STEP * line;
            $display("BENCH NOTE %0t: %s field %0d: LEVELS %s at mid-line of line %0d", $realtime, name, field,
                     loops_levels_text(levels), line);
            if (blank > expected + 1 || blank + 1 < expected)
                fail($sformatf("%s field %0d: LEVELS blank %0d at mid-line of line %0d, expected %0d, since line %0d %s",
                               name, field, blank, line, expected, line,
                               line < PORCH_FIRST_WINDOW ? "gets no window after the broad pulses"
                                                         : "is measured with its own back porch"));
        end
        reg_read(STATUS, value);
        if (!(value[1] && value[5:2] == 4'(format) && value[8:7] == 2'(SYNC_TRI)))
            fail($sformatf("%s field %0d: STATUS 0x%0h at line %0d, not locked as tri-level", name, field, value,
                           PORCH_LAST_LINE + 1));
    endtask

    task automatic porch_format(input string name, input int format, input int fields);
        int errors_before;
        start_source(format, PORCH_FIELD_LINES, 4);
        reset_both();
        reg_write_word(LOCK_LINES, 32'd3);
        reg_write_word(CONTROL, CONTROL_ENABLE | CONTROL_CHANNEL0);
        errors_before = errors;
        wait_lock(format, SYNC_TRI, 3 * PORCH_FIELD_LINES);
        if (errors > errors_before)
            return;
        wait_lines(PORCH_FIELD_LINES);
        for (int field = 0; field < fields; field++)
            porch_field(name, format, field);
    endtask

    task automatic run_window_after_broad();
        watchdog_ns = 6.0e6;
        pix_period = PIX_720P;
        draw_porch = 1;
        draw_on = 1;
        wait_cycles(2);
        own_drive = 1;
        porch_format("720p60", FORMAT_720P60, 1);
        porch_format("1080i60", FORMAT_1080I60, 2);
    endtask

    // Core reset after a reported drop, in three rounds. The request level of the status handshake
    // at the reset is not seen at the ports, and only at a level of 1 would a receiver that skips
    // following the request after its reset take the held word, which reports the drop, a second
    // time. Every round adds the same number of transfers besides its extra lines, so rounds with
    // 0, 0 and 1 extra lines meet both levels, whatever that number is.
    task automatic run_status_reset_rounds();
        int slot;
        status_reset_traffic(6.0e6, slot);
        if (slot < 0)
            return;
        status_reset(0);
        status_reset(0);
        status_reset(1);
    endtask

    // Period filter of the line loop in lock. With LOOP.period at 2 the filtered period moves a
    // quarter of the way to each measured line, so once a line period that changes by 0.1% in
    // lock has held for 24 lines, STEP must again be LINE_PERIOD over htotal, now within 0.02%.
    localparam logic [7:0] LOOP_REGISTER = 8'h07;
    localparam int FILTER_SETTLE_LINES = 24;
    localparam int FILTER_CHECK_LINES = 4;

    task automatic step_against_period(input string when, input int htotal);
        logic [31:0] value;
        logic [31:0] period;
        logic [31:0] step_read;
        longint expected;
        longint tolerance;
        for (int k = 0; k < FILTER_CHECK_LINES; k++) begin
            wait_until_line(source.line_global + 1);
            wait_line_fraction(0.5);
            reg_read(STEP_REGISTER, step_read);
            reg_read(LINE_PERIOD, period);
            reg_read(STATUS, value);
            expected = (longint'(period[21:0]) << 10) / longint'(htotal);
            tolerance = expected / 5000;
            $display("BENCH NOTE %0t: %s, line %0d: STEP 0x%0h, LINE_PERIOD %.3f samples, expected step 0x%0h",
                     $realtime, when, k, step_read[21:0], real'(period[21:0]) / 64.0, expected);
            expect_value($sformatf("%s: STATUS lock and format on line %0d", when, k), value[5:0],
                         longint'((FORMAT_720P60 << 2) | 3));
            if (step_read[21:0] > expected + tolerance || step_read[21:0] + tolerance < expected)
                fail($sformatf("%s: STEP 0x%0h on line %0d is not LINE_PERIOD over %0d pixels, 0x%0h within 0.02%%",
                               when, step_read[21:0], k, htotal, expected));
        end
    endtask

    task automatic run_step_filter();
        int htotal;
        pix_period = PIX_720P;
        htotal = source.table_htotal[FORMAT_720P60];
        start_source(FORMAT_720P60, 30, 8);
        reset_both();
        reg_write_word(LOCK_LINES, 32'd3);
        reg_write_word(LOOP_REGISTER, 32'h0000_1232);
        wait_lock(FORMAT_720P60, SYNC_TRI, 14);
        wait_lines(FILTER_SETTLE_LINES);
        step_against_period("720p60 at its own line period", htotal);

        // Lines 0.1% longer from the next timing edge on
        wait_line_fraction(0.5);
        source.period_scale = 1.001;
        source.load_format(FORMAT_720P60);
        wait_lines(FILTER_SETTLE_LINES);
        step_against_period("720p60 with lines 0.1% longer", htotal);
    endtask

    // VS field start after a core reset. The first VS change after the release starts a field that
    // stays unwritten until the second change confirms it, which it does when the run between the
    // two is strictly shorter than the run from the release to the first. Lines that start before
    // the second change are never written. A cancelled field writes nothing, the second change
    // starts no field, and from the third change on a change starts one when the last run of the
    // level that it enters is shorter than the run that it ends. The bench counts the changes and
    // times the runs at the block's VS input from each release on. A confirmed field is written only
    // when the format has locked before the first change, which the cases arrange.
    int vsync_changes_seen = 0;
    real vsync_release_time = 0.0;
    real vsync_first_time = 0.0;
    real vsync_second_time = 0.0;
    bit vsync_before = 0;

    always @(posedge clk_core) begin
        if (dut_vsync != vsync_before) begin
            vsync_changes_seen++;
            if (vsync_changes_seen == 1)
                vsync_first_time = $realtime;
            if (vsync_changes_seen == 2)
                vsync_second_time = $realtime;
        end
        vsync_before = dut_vsync;
    end

    task automatic vsync_mark();
        vsync_changes_seen = 0;
        vsync_release_time = $realtime;
        vsync_before = dut_vsync;
    endtask

    // Waits for the second change since the last release and judges the field of the first. The
    // first field written must begin after the time returned: the release when that field is
    // confirmed, and the second change when it is cancelled.
    task automatic vsync_first_field(input string name, input int limit_lines, input bit expected,
                                     output real after);
        int deadline;
        bit confirmed;
        longint cut_run;
        longint next_run;
        deadline = source.line_global + limit_lines;
        while (vsync_changes_seen < 2 && source.line_global < deadline)
            wait_cycles(100);
        confirmed = 0;
        after = vsync_second_time + 4.0 * core_period;
        if (vsync_changes_seen < 2) begin
            fail($sformatf("%s: %0d VS changes within %0d lines of the release, expected two", name,
                           vsync_changes_seen, limit_lines));
            after = $realtime;
            return;
        end

        // Runs in core cycles, saturated as the block counts them
        cut_run = longint'((vsync_first_time - vsync_release_time) / core_period + 0.5);
        next_run = longint'((vsync_second_time - vsync_first_time) / core_period + 0.5);
        if (cut_run > 65535)
            cut_run = 65535;
        if (next_run > 65535)
            next_run = 65535;
        if (next_run > cut_run - 32 && next_run < cut_run + 32) begin
            fail($sformatf("%s: runs of %0d and %0d cycles after the release, too close to tell the outcome", name,
                           cut_run, next_run));
            return;
        end
        confirmed = next_run < cut_run;
        if (confirmed)
            after = vsync_release_time;
        $display("BENCH NOTE %0t: %s: VS runs of %0d cycles from the release and %0d to the second change, field of the first change %s",
                 $realtime, name, cut_run, next_run, confirmed ? "confirmed" : "cancelled");
        if (confirmed != expected)
            fail($sformatf("%s: the case expects the field of the first change %s", name,
                           expected ? "confirmed" : "cancelled"));
    endtask

    // Own VS of a set length and polarity, begun by the source's VS, with the source's samples and HS,
    // all a cycle late. The source draws VS active high for this.
    bit pulse_copy = 0;
    int pulse_lines = 6;
    bit pulse_high = 0;
    longint pulse_cycles = 64'd1 << 40;
    bit pulse_source_before = 0;

    always @(posedge clk_core)
        if (pulse_copy) begin
            if (adc_vsync && !pulse_source_before)
                pulse_cycles = 0;
            else
                pulse_cycles++;
            pulse_source_before = adc_vsync;
            own_sample <= adc_sample;
            own_hsync <= adc_hsync;
            own_vsync <= (pulse_cycles < longint'(real'(pulse_lines) * source.line_samples / 2.0)) ~^ pulse_high;
        end

    // Source cycle in which the own VS begins in the field whose line 0 has its timing edge at edge0
    function automatic longint pulse_begin(input real edge0);
        return longint'((edge0 + source.line_samples - real'(PINS_VSYNC_LEAD) + 1.0) / 2.0) + 1;
    endfunction

    task automatic pulse_source(input int format, input real samples, input bit high, input int lines,
                                input int field_lines, input int first_active, input int active_lines);
        watchdog_ns = 1.0e7;
        pins_source(format, samples, 1'b0, 1'b1, field_lines, 4, first_active, active_lines);
        pulse_lines = lines;
        pulse_high = high;
        own_hsync = 1'b1;
        own_vsync = !high;
        pulse_copy = 1;
        wait_cycles(2);
        own_drive = 1;
    endtask

    // Registers again after a release, the output timing set included
    task automatic pulse_setup(input int lock_lines);
        pins_setup(lock_lines);
        reg_write_word(OUT_DELAY, 32'h100);
        reg_write_word(PINS_OUT_HSYNC, 32'h16);
        reg_write_word(PINS_OUT_VSYNC, 32'h05);
    endtask

    // One core reset that the core leaves at a source cycle. No source line that begins before the
    // second VS change after it may be written. The first field written must be that of the first
    // change when the case expects it confirmed, and else the next to begin after the second change.
    task automatic pulse_reset(input string name, input longint cycle, input int format, input int lock_lines,
                               input int limit_lines, input bit confirmed);
        real release_time;
        real after;
        int first_slot;
        int start_slot;
        int slot;
        int line;
        pins_release(cycle, 1'b0, release_time);
        #(20.0 * pix_period);
        first_slot = line_count;
        start_slot = first_slot;
        pulse_setup(lock_lines);
        wait_lock(format, SYNC_PINS, 14);
        vsync_first_field(name, limit_lines, confirmed, after);
        $display("BENCH NOTE %0t: %s: second VS change %.0f ns after the release", $realtime, name,
                 vsync_second_time - release_time);

        // Lines already on their way at the change are out within a line and a half
        #(0.75 * source.line_samples * core_period);
        while (first_slot < line_count) begin
            slot = first_slot % RECORDS;
            line = record_source[slot];
            if (line >= 0 && source.log_time[line % source.LOG_LINES] > vsync_second_time)
                break;
            fail($sformatf("%s: written line %0d carries %s%s, which begins before the second VS change after the release",
                           name, first_slot - start_slot, describe(slot),
                           line >= 0 ? $sformatf(", line %0d of its field", source.log_line[line % source.LOG_LINES]) : ""));
            first_slot++;
        end
        pins_first_field(name, after, first_slot, limit_lines);
    endtask

    // XGA60 with VS active low for 6 lines in fields of 14, locked and writing lines 2 to 4. The core
    // is reset for 5 cycles from 20 to 1,500 pairs after VS falls, and the format locks again before
    // the pulse ends, so a field started by the end of the pulse would be written.
    task automatic run_vsync_inside_pulse();
        int offsets [0:4] = '{20, 400, 800, 1289, 1500};
        longint begin_cycle;
        int slot;
        pulse_source(FORMAT_XGA60, PINS_XGA_SAMPLES, 1'b0, 6, 14, 2, 3);
        reset_both();
        pulse_setup(2);
        wait_lock(FORMAT_XGA60, SYNC_PINS, 14);
        match_on = 1;
        wait_matched_pair("before the resets", 50, slot);
        if (slot < 0)
            return;
        foreach (offsets[k]) begin
            wait_lines(1);
            while (source.line_in_field != 0)
                wait_lines(1);
            begin_cycle = pulse_begin(source.edge_now);
            pulse_reset($sformatf("core reset %0d pairs after VS falls", offsets[k]), begin_cycle + offsets[k] + 7,
                        FORMAT_XGA60, 2, 36, 1'b0);
        end
    endtask

    // SXGA60 with VS active high for 3 lines in fields of 12, LOCK_LINES 1, writing lines 4 to 6. The
    // core leaves reset 2,500 to 5,000 pairs before a VS pulse begins, less than the pulse, so the
    // field of the rise is cancelled and the fall starts no field. Then it leaves reset 12,000 to
    // 14,000 pairs ahead, more than the pulse, and far enough for the format to lock and for the
    // detector to take a field start (it takes none until four line edges after the first HS
    // window), so the field of the rise is confirmed at the fall and written.
    task automatic run_vsync_before_pulse();
        int offsets [0:7] = '{2500, 3250, 4000, 4500, 5000, 12000, 13000, 14000};
        longint begin_cycle;
        int slot;
        pulse_source(FORMAT_SXGA60, PINS_SXGA_SAMPLES, 1'b1, 3, 12, 4, 3);
        reset_both();
        pulse_setup(1);
        wait_lock(FORMAT_SXGA60, SYNC_PINS, 14);
        match_on = 1;
        wait_matched_pair("before the resets", 50, slot);
        if (slot < 0)
            return;
        foreach (offsets[k]) begin
            wait_lines(1);
            while (source.line_in_field != 4)
                wait_lines(1);
            begin_cycle = pulse_begin(source.edge_now + 8.0 * source.line_samples);
            pulse_reset($sformatf("core reset released %0d pairs before VS rises", offsets[k]), begin_cycle - offsets[k],
                        FORMAT_SXGA60, 1, 36, real'(offsets[k]) > 1.5 * source.line_samples);
        end
    endtask

    // The four lines written from first_slot must be source lines line0 + 2 to line0 + 5, each with
    // its 150 pairs, and the first of them must start the output frame (pix_vsync after mark, with
    // pix_de in the line that it starts)
    task automatic pair_ahead_field(input string name, input int first_slot, input int line0, input real mark);
        int slot;
        int line;
        wait_records(first_slot + vactive - line_count, 12);
        if (line_count < first_slot + vactive) begin
            fail($sformatf("%s: %0d lines written within 12 source lines, expected %0d", name, line_count - first_slot,
                           vactive));
            return;
        end
        for (int k = 0; k < vactive; k++) begin
            slot = (first_slot + k) % RECORDS;
            line = record_source[slot];
            if (line != line0 + vstart + k)
                fail($sformatf("%s: written line %0d carries %s%s, expected source line %0d (line %0d of the field from source line %0d)",
                               name, vstart + k, describe(slot),
                               line >= 0 ? $sformatf(", line %0d of its field", source.log_line[line % source.LOG_LINES]) : "",
                               line0 + vstart + k, vstart + k, line0));
        end
        if (pins_vsync_time < mark || pins_de_lines != vstart - 2)
            fail($sformatf("%s: pix_vsync %s, expected it to start the line of the first written line", name,
                           pins_vsync_time < mark ? "did not start for the field"
                                                  : $sformatf("started %0d lines ahead of the first written line", pins_de_lines)));
    endtask

    // XGA60 on the pins with HS and VS active low, HS every 2,378 pairs, fields of 8 lines, VS 3
    // lines long, LOCK_LINES 2 and the window on pixels 200 to 499 of lines 2 to 5. The VS active edge
    // comes one pair before an HS edge, then on the pair of the edge, then two pairs before it, three
    // fields each. Line 0 is the line in which VS begins: the line that the HS edge ends when VS comes
    // ahead of it, and the line that the edge starts when VS comes on its pair.
    task automatic run_vsync_pair_ahead();
        int leads [0:2] = '{2, 0, 4};
        int first_slot;
        int line0;
        real mark;
        string name;
        pulse_source(FORMAT_XGA60, PINS_XGA_SAMPLES, 1'b0, 3, 8, 2, 4);
        hstart = 200;
        hactive = 300;
        expected_pairs = hactive / 2;
        source.vsync_start = 1.0 - real'(leads[0]) / PINS_XGA_SAMPLES;
        reset_both();
        pulse_setup(2);
        wait_lock(FORMAT_XGA60, SYNC_PINS, 14);
        match_on = 1;

        // The first VS runs after the reset are cut, so the fields up to the first whole field after
        // lock follow the rule of a release; the checks start after it
        wait_lines(1);
        while (source.line_in_field != 0)
            wait_lines(1);
        foreach (leads[n]) begin
            source.vsync_start = 1.0 - real'(leads[n]) / PINS_XGA_SAMPLES;
            for (int f = 0; f < 3; f++) begin
                wait_lines(1);
                while (source.line_in_field != 0)
                    wait_lines(1);
                first_slot = line_count;
                mark = $realtime;
                line0 = source.line_global + (leads[n] == 0 ? 1 : 0);
                name = leads[n] == 0 ? $sformatf("VS on the pair of the HS edge, field %0d", f)
                                     : $sformatf("VS %0d pair%s ahead of the HS edge, field %0d", leads[n] / 2,
                                                 leads[n] == 2 ? "" : "s", f);
                pair_ahead_field(name, first_slot, line0, mark);
            end
        end
    endtask

    // Output set after a core reset. VGA60 on the pins with fields of 12 lines, written from line
    // 2, which is also the line flagged first of field. The first pix_de line of a field therefore
    // starts the output frame, and its line start lies 4 clocks before pix_de rises.
    localparam int FORMAT_VGA60 = 10;
    localparam real SHADOW_VGA_SAMPLES = 7308.0;
    localparam int SHADOW_FIELD_LINES = 12;
    localparam int SHADOW_FRAMES = 3;
    localparam int SHADOW_LIMIT_LINES = 80;
    localparam int SHADOW_CALIBRATE_LINES = 3;

    // Lines repeat at the line period, so a tolerance of one and a half clocks also tells the reset
    // delay from a delay of 4 at 4 MHz, where the two lie 2.2 clocks apart modulo a line
    localparam real SHADOW_LAG_CLOCKS = 1.5;
    localparam real SHADOW_BASE_CLOCKS = 20.0;
    localparam real SHADOW_BASE_NS = 500.0;
    localparam int RESET_DELAY = 256;
    localparam logic [8:0] RESET_HSYNC = 9'h016;
    localparam logic [4:0] RESET_VSYNC = 5'h05;
    localparam logic [7:0] SHADOW_OUT_DELAY = 8'h19;

    string shadow_name = "";
    int shadow_transfers = 0;

    // Set expected at the pins
    int shadow_delay = RESET_DELAY;
    int shadow_width = 22;
    bit shadow_hsync_high = 0;
    int shadow_lines = 5;
    bit shadow_vsync_high = 0;

    // Lag of pix_de from the timing edge of its source line, less OUT_DELAY clocks
    real shadow_base = 0.0;
    real shadow_base_sum = 0.0;
    int shadow_base_count = 0;
    bit shadow_calibrate = 0;

    // Pin samples of the last five clocks, the newest first, and the state of the check, which
    // runs four clocks behind the pins so that a written line's start is known from its pix_de
    bit shadow_hsync [0:4];
    bit shadow_vsync [0:4];
    bit shadow_de [0:4];
    bit shadow_armed = 0;
    bit shadow_on = 0;
    bit shadow_hsync_before = 0;
    bit shadow_vsync_before = 0;
    int shadow_hsync_run = 0;
    int shadow_vsync_starts = 0;
    int shadow_frame_count = 0;
    int shadow_window_lines = 0;
    int shadow_line_starts = 0;

    function automatic real magnitude(input real value);
        return value < 0.0 ? -value : value;
    endfunction

    // Lag of pix_de from the timing edge of a recent source line: the one nearest a lag, or the
    // shortest one of at least that lag. Every line counts, because the first field after a core
    // reset may be numbered from another line than VS begins in.
    function automatic real shadow_lag(input real de_time, input real expected, input bit at_least);
        real best;
        real lag;
        best = -1.0;
        for (int g = source.line_global; g > source.line_global - source.LOG_LINES; g--) begin
            if (!source.line_logged(g))
                continue;
            lag = de_time - source.log_time[g % source.LOG_LINES];
            if (lag < 0.0 || (at_least && lag < expected))
                continue;
            if (best < 0.0 || (at_least && lag < best) || (!at_least && magnitude(lag - expected) < magnitude(best - expected)))
                best = lag;
        end
        return best;
    endfunction

    function automatic void shadow_line_start(input bit window_line, input bit hsync_active, input bit vsync_active);
        shadow_line_starts++;
        if (vsync_active)
            shadow_vsync_starts++;
        if (shadow_width > 0 && !hsync_active)
            fail($sformatf("%s: pix_hsync not active at the start of output line %0d (%s) after the frame start",
                           shadow_name, shadow_line_starts, window_line ? "written" : "blank"));
        else if (window_line && shadow_hsync_before)
            fail($sformatf("%s: pix_hsync active before the start of output line %0d after the frame start",
                           shadow_name, shadow_line_starts));
        shadow_hsync_run = 0;
    endfunction

    always @(negedge clk_pix) begin
        bit hsync_active;
        bit vsync_active;
        bit window_start;
        bit line_start;
        real lag;
        for (int k = 4; k > 0; k--) begin
            shadow_hsync[k] = shadow_hsync[k - 1];
            shadow_vsync[k] = shadow_vsync[k - 1];
            shadow_de[k] = shadow_de[k - 1];
        end
        shadow_hsync[0] = pix_hsync;
        shadow_vsync[0] = pix_vsync;
        shadow_de[0] = pix_de;
        window_start = shadow_de[0] && !shadow_de[1];

        // Lag of the lines on a known set
        if (shadow_calibrate && window_start) begin
            lag = shadow_lag($realtime, real'(shadow_delay) * pix_period, 1'b1);
            if (lag >= 0.0) begin
                shadow_base_sum += lag - real'(shadow_delay) * pix_period;
                shadow_base_count++;
            end
        end

        // The first written line after the core reset starts the first output frame
        if (shadow_armed && window_start) begin
            shadow_armed = 0;
            shadow_on = 1;
            shadow_line_starts = 0;
            shadow_vsync_starts = 0;
            shadow_frame_count = 0;
            shadow_window_lines = 0;
            $display("BENCH NOTE %0t: %s: first output frame start after the reset", $realtime, shadow_name);
            if (shadow_vsync[4] != shadow_vsync_high)
                fail($sformatf("%s: pix_vsync not active at the first output frame start after the reset", shadow_name));
            shadow_hsync_before = 0;
            shadow_vsync_before = 0;
        end

        if (shadow_on) begin
            hsync_active = shadow_hsync[4] == shadow_hsync_high;
            vsync_active = shadow_vsync[4] == shadow_vsync_high;
            line_start = window_start || (hsync_active && !shadow_hsync_before);

            // Each pulse as wide as the set
            if (shadow_hsync_before && !hsync_active && shadow_hsync_run != shadow_width)
                fail($sformatf("%s: pix_hsync active for %0d clocks after the frame start, expected %0d", shadow_name,
                               shadow_hsync_run, shadow_width));

            // Vertical pulse edges only at line starts, each pulse over exactly its lines
            if (vsync_active != shadow_vsync_before && !line_start)
                fail($sformatf("%s: pix_vsync changed away from a line start", shadow_name));
            if (!vsync_active && shadow_vsync_before && shadow_vsync_starts != shadow_lines)
                fail($sformatf("%s: pix_vsync active for %0d line starts, expected %0d", shadow_name, shadow_vsync_starts,
                               shadow_lines));
            if (vsync_active && !shadow_vsync_before) begin
                shadow_vsync_starts = 0;
                shadow_frame_count++;
                if (!window_start)
                    fail($sformatf("%s: pix_vsync became active on a blank line", shadow_name));
            end
            shadow_vsync_before = vsync_active;

            if (line_start)
                shadow_line_start(window_start, hsync_active, vsync_active);
            if (hsync_active)
                shadow_hsync_run++;
            shadow_hsync_before = hsync_active;

            // Read delay of each written line
            if (window_start) begin
                shadow_window_lines++;
                lag = shadow_lag($realtime, real'(shadow_delay) * pix_period + shadow_base, 1'b0);
                if (lag < 0.0)
                    fail($sformatf("%s: written line %0d after the frame start has no source line", shadow_name,
                                   shadow_window_lines));
                else if (magnitude(lag - shadow_base - real'(shadow_delay) * pix_period) > SHADOW_LAG_CLOCKS * pix_period)
                    fail($sformatf("%s: written line %0d after the frame start comes %.1f clocks after its timing edge, less the lag before the reset, expected OUT_DELAY %0d",
                                   shadow_name, shadow_window_lines, (lag - shadow_base) / pix_period, shadow_delay));
            end
        end
    end

    // Writes spaced so that each one is a transfer of its own
    task automatic shadow_write(input logic [7:0] address, input logic [31:0] data);
        reg_write_word(address, data);
        shadow_transfers++;
        wait_cycles(int'(30.0 * pix_period / core_period) + 20);
    endtask

    task automatic shadow_bring_up(input real period);
        pins_source(FORMAT_VGA60, SHADOW_VGA_SAMPLES, 1'b0, 1'b0, SHADOW_FIELD_LINES, 8, 2, 6);
        pix_period = period;
        hstart = 145;
        hactive = 66;
        expected_pairs = hactive / 2;
        watchdog_ns = 6.0e7;
        reset_both();
        shadow_transfers = 1;
        pins_setup(2);
        wait_lock(FORMAT_VGA60, SYNC_PINS, 16);
    endtask

    task automatic shadow_program(input int delay, input logic [8:0] hsync, input logic [4:0] vsync);
        shadow_write(SHADOW_OUT_DELAY, 32'(delay));
        shadow_write(PINS_OUT_HSYNC, 32'(hsync));
        shadow_write(PINS_OUT_VSYNC, 32'(vsync));
        shadow_delay = delay;
    endtask

    // Lag of the written lines on the set in force, from the second frame start on
    task automatic shadow_measure();
        wait_lines(2 * SHADOW_FIELD_LINES);
        shadow_base_sum = 0.0;
        shadow_base_count = 0;
        shadow_calibrate = 1;
        wait_lines(SHADOW_FIELD_LINES);
        shadow_calibrate = 0;
        if (shadow_base_count < SHADOW_CALIBRATE_LINES) begin
            fail($sformatf("%s: %0d written lines before the reset, the case needs %0d", shadow_name, shadow_base_count,
                           SHADOW_CALIBRATE_LINES));
            return;
        end
        shadow_base = shadow_base_sum / real'(shadow_base_count);
        $display("BENCH NOTE %0t: %s: pix_de %.1f ns after the timing edge beyond OUT_DELAY %0d, over %0d lines",
                 $realtime, shadow_name, shadow_base, shadow_delay, shadow_base_count);

        // About 8 clocks and 150 ns at every pixel clock, so a longer lag means another delay in force
        if (shadow_base > SHADOW_BASE_CLOCKS * pix_period + SHADOW_BASE_NS)
            fail($sformatf("%s: pix_de %.0f ns after the timing edge beyond OUT_DELAY %0d before the reset, so that delay is not in force",
                           shadow_name, shadow_base, shadow_delay));
    endtask

    // Core reset of a few cycles in a line, with OUT_HSYNC written in the first cycle after the
    // release when asked and the other registers written again. The set is checked at the pins
    // from the first output frame start after the reset up to the third.
    task automatic shadow_reset(input int cycles, input bit write_hsync, input logic [8:0] hsync);
        logic [31:0] value;
        real reset_time;
        wait_line_fraction(0.6);
        to_core_phase(1, 0.25);
        reset_time = $realtime;
        rst_core_n = 1'b0;
        wait_cycles(cycles);
        #(core_period / 4.0);
        rst_core_n = 1'b1;
        $display("BENCH NOTE %0t: %s: core reset of %0d cycles after %0d shadow transfers", $realtime, shadow_name,
                 cycles, shadow_transfers);
        if (write_hsync)
            reg_write_word(PINS_OUT_HSYNC, 32'(hsync));
        pins_setup(2);
        reg_read(SHADOW_OUT_DELAY, value);
        expect_value($sformatf("%s: OUT_DELAY after the reset", shadow_name), value, RESET_DELAY);
        reg_read(PINS_OUT_HSYNC, value);
        expect_value($sformatf("%s: OUT_HSYNC after the reset", shadow_name), value, write_hsync ? hsync : RESET_HSYNC);
        reg_read(PINS_OUT_VSYNC, value);
        expect_value($sformatf("%s: OUT_VSYNC after the reset", shadow_name), value, RESET_VSYNC);

        // A line in progress at the reset ends within five clocks
        if ($realtime < reset_time + 8.0 * pix_period)
            #(reset_time + 8.0 * pix_period - $realtime);
        shadow_delay = RESET_DELAY;
        shadow_width = write_hsync ? int'(hsync[7:0]) : int'(RESET_HSYNC[7:0]);
        shadow_hsync_high = write_hsync ? hsync[8] : RESET_HSYNC[8];
        shadow_lines = int'(RESET_VSYNC[3:0]);
        shadow_vsync_high = RESET_VSYNC[4];
        shadow_on = 0;
        shadow_frame_count = 0;
        shadow_window_lines = 0;
        shadow_armed = 1;
        wait_lock(FORMAT_VGA60, SYNC_PINS, 16);
        for (int k = 0; k < SHADOW_LIMIT_LINES && shadow_frame_count < SHADOW_FRAMES; k++)
            wait_lines(1);
        if (shadow_armed || shadow_frame_count < SHADOW_FRAMES)
            fail($sformatf("%s: %0d output frame starts with pix_vsync active %s within %0d lines after the reset, expected %0d",
                           shadow_name, shadow_frame_count, shadow_vsync_high ? "high" : "low", SHADOW_LIMIT_LINES,
                           SHADOW_FRAMES));
        if (shadow_window_lines < (SHADOW_FRAMES - 1) * vactive)
            fail($sformatf("%s: %0d written lines checked after the reset, expected at least %0d", shadow_name,
                           shadow_window_lines, (SHADOW_FRAMES - 1) * vactive));
        shadow_on = 0;
        shadow_armed = 0;
        shadow_transfers = 1;
    endtask

    // 6.46 MHz with the set written at bring-up and OUT_HSYNC written again, five transfers since
    // the last core reset, then a reset of three and one of eight cycles
    task automatic run_shadow_reset_odd();
        shadow_bring_up(154.799);
        for (int cycles = 3; cycles <= 8; cycles += 5) begin
            shadow_name = $sformatf("6.46 MHz, five transfers, reset of %0d cycles", cycles);
            shadow_program(65, 9'h010, 5'h11);
            shadow_write(PINS_OUT_HSYNC, 32'h10);
            shadow_measure();
            shadow_reset(cycles, 1'b0, 9'h0);
        end
    endtask

    // 16 MHz with four transfers, so the request level does not change at the reset
    task automatic run_shadow_reset_even();
        shadow_bring_up(62.5);
        shadow_name = "16 MHz, four transfers, reset of 4 cycles";
        shadow_program(120, 9'h00F, 5'h11);
        shadow_measure();
        shadow_reset(4, 1'b0, 9'h0);
    endtask

    // OUT_HSYNC written in the first cycle after the release, at pixel clocks from 4 to 82.5 MHz,
    // after an odd and after an even number of transfers at each. The reset values are written
    // before each reset, so that each round starts from them, and OUT_HSYNC once more for the odd
    // count.
    localparam real SHADOW_PERIODS [0:5] = '{250.0, 154.799, 62.5, 38.462, 25.0, 12.121};

    task automatic run_shadow_reset_write();
        logic [8:0] hsync;
        int cycles;
        shadow_bring_up(SHADOW_PERIODS[0]);
        for (int k = 0; k < 12; k++) begin
            pix_period = SHADOW_PERIODS[k / 2];
            cycles = 3 + k % 6;
            shadow_name = $sformatf("%.2f MHz, %s transfer count, OUT_HSYNC written after a reset of %0d cycles",
                                    1.0e3 / pix_period, k % 2 == 0 ? "odd" : "even", cycles);
            hsync = k % 2 == 0 ? 9'h10C + 9'(k / 2) : 9'h01A + 9'(k / 2);
            shadow_program(RESET_DELAY, RESET_HSYNC, RESET_VSYNC);
            if (k % 2 == 0)
                shadow_write(PINS_OUT_HSYNC, 32'(RESET_HSYNC));
            shadow_measure();
            shadow_reset(cycles, 1'b1, hsync);
        end
    endtask

    // An interlaced format locked, then the progressive one of twice its line rate with the same
    // levels, from 0.37 of a line. Every other new edge falls at half the old period, inside the
    // guard, so each old line matches with one rejected edge, as a line of an interlaced vertical
    // interval does. The new fields are long, so no broad pulse comes before the unlock, which
    // the twelfth such line in a row gives about 25 new lines in. Lock must be off within 30 new
    // lines and come back on the new format before its first field starts.
    localparam int DOUBLE_OLD_FIELD_LINES = 12;
    localparam int DOUBLE_NEW_FIELD_LINES = 80;
    localparam int DOUBLE_FIRST_FIELD = 50;
    localparam int DOUBLE_UNLOCK_LINES = 30;
    localparam int DOUBLE_RELOCK_LINES = 12;

    task automatic rate_double(input string old_name, input int old_format, input string new_name, input int new_format,
                               input int sync);
        logic [31:0] value;
        logic [31:0] period;
        int unlocked;
        int first_new;
        int unlock_line;
        watchdog_ns = 8.0e6;
        start_source(old_format, DOUBLE_OLD_FIELD_LINES, 8);
        reset_both();
        reg_write_word(LOCK_LINES, 32'd3);
        reg_write_word(CONTROL, CONTROL_CHANNEL0);
        wait_lock(old_format, sync, 3 * DOUBLE_OLD_FIELD_LINES);
        if (errors > 0)
            return;

        // Two fields in lock, with both vertical intervals
        count_unlocked_lines(old_format, 2 * DOUBLE_OLD_FIELD_LINES, unlocked);
        if (unlocked > 0)
            fail($sformatf("%s: lock lost in %0d of %0d lines before the change, first in line %0d of its field, STATUS 0x%0h",
                           old_name, unlocked, 2 * DOUBLE_OLD_FIELD_LINES,
                           source.log_line[unlocked_first_line % source.LOG_LINES], unlocked_first_status));

        // Change, and the lines until lock is off
        wait_line_fraction(0.37);
        start_source(new_format, DOUBLE_NEW_FIELD_LINES, DOUBLE_FIRST_FIELD);
        while (source.log_format[source.line_global % source.LOG_LINES] != new_format)
            wait_cycles(10);
        first_new = source.line_global;
        unlock_line = -1;
        while (source.line_global < first_new + DOUBLE_UNLOCK_LINES) begin
            reg_read(STATUS, value);
            if (!(value[1] && value[5:2] == 4'(old_format))) begin
                unlock_line = source.line_global - first_new;
                break;
            end
            wait_cycles(200);
        end
        if (unlock_line < 0) begin
            reg_read(LINE_PERIOD, period);
            fail($sformatf("still locked on %s %0d lines into %s at twice its line rate, STATUS 0x%0h, LINE_PERIOD %.2f samples",
                           old_name, DOUBLE_UNLOCK_LINES, new_name, value, real'(period[21:0]) / 64.0));
            return;
        end
        $display("BENCH NOTE %0t: %s from source line %0d, %s lock off in new line %0d, STATUS 0x%0h", $realtime, new_name,
                 first_new, old_name, unlock_line, value);
        wait_lock(new_format, sync, DOUBLE_RELOCK_LINES);
        reg_read(STATUS, value);
        $display("BENCH NOTE %0t: %s locked in new line %0d, STATUS 0x%0h", $realtime, new_name,
                 source.line_global - first_new, value);
    endtask

    task automatic run_rate_double_tri();
        rate_double("1080i60", FORMAT_1080I60, "1080p60", FORMAT_1080P60, SYNC_TRI);
    endtask

    task automatic run_rate_double_bi();
        rate_double("480i", 0, "480p", FORMAT_480P, SYNC_BI);
    endtask

    // 480i locked, then pulses to the sync tip at half a line on lines 5 to 8 of every field 1, so
    // that with the source's own broad pulses lines 0 to 8 each hold one edge at half the period,
    // as the nine equalizing and serration lines of a 525-line field do. Each pulse is 540
    // samples, half a sync pulse. Lock must hold over four fields, two of them field 1.
    localparam int EQUALIZING_FIRST_LINE = 5;
    localparam int EQUALIZING_LAST_LINE = 8;
    localparam int EQUALIZING_LENGTH = 540;
    localparam int EQUALIZING_FIELDS = 4;

    bit equalizing_on = 0;
    bit equalizing_previous = 0;
    int equalizing_pulses = 0;

    function automatic bit equalizing_level(input longint index);
        int line;
        int slot;
        real tau;
        line = source.line_global;
        while (source.line_logged(line) && source.log_edge[line % source.LOG_LINES] > real'(index))
            line--;
        if (!source.line_logged(line))
            return 0;
        slot = line % source.LOG_LINES;
        if (source.log_field[slot] != 1 || source.log_line[slot] < EQUALIZING_FIRST_LINE
            || source.log_line[slot] > EQUALIZING_LAST_LINE)
            return 0;
        tau = real'(index) - source.log_edge[slot] - source.line_samples / 2.0;
        return tau >= 0.0 && tau < real'(EQUALIZING_LENGTH);
    endfunction

    // Own stimulus: the source's pins of the last edge, with the pulses laid over channel 0
    task automatic equalizing_drive();
        logic [59:0] sample;
        longint index;
        bit level0;
        bit level1;
        forever begin
            @(posedge clk_core);
            sample = adc_sample;
            index = 2 * (source.cycle - 1);
            level0 = equalizing_on && equalizing_level(index);
            level1 = equalizing_on && equalizing_level(index + 1);
            if (level0)
                sample[9:0] = 10'(PSEUDO_TIP);
            if (level1)
                sample[19:10] = 10'(PSEUDO_TIP);
            if ((level0 && !equalizing_previous) || (level1 && !level0))
                equalizing_pulses++;
            equalizing_previous = level1;
            own_sample <= sample;
            own_hsync <= adc_hsync;
            own_vsync <= adc_vsync;
        end
    endtask

    task automatic run_equalizing_nine();
        int unlocked;
        int watched;
        watchdog_ns = 8.0e6;
        own_drive = 1;
        fork
            equalizing_drive();
        join_none
        start_source(0, DOUBLE_OLD_FIELD_LINES, 8);
        reset_both();
        reg_write_word(LOCK_LINES, 32'd3);
        reg_write_word(CONTROL, CONTROL_CHANNEL0);
        wait_lock(0, SYNC_BI, 3 * DOUBLE_OLD_FIELD_LINES);
        if (errors > 0)
            return;
        while (source.line_in_field != 0)
            wait_lines(1);
        watched = EQUALIZING_FIELDS * DOUBLE_OLD_FIELD_LINES;
        equalizing_pulses = 0;
        equalizing_on = 1;
        count_unlocked_lines(0, watched, unlocked);
        equalizing_on = 0;
        $display("BENCH NOTE %0t: 480i: %0d half-line pulses in %0d fields, %0d of %0d lines unlocked", $realtime,
                 equalizing_pulses, EQUALIZING_FIELDS, unlocked, watched);
        if (equalizing_pulses < EQUALIZING_FIELDS / 2 * (EQUALIZING_LAST_LINE - EQUALIZING_FIRST_LINE + 1))
            fail($sformatf("480i: only %0d half-line pulses driven in %0d fields", equalizing_pulses, EQUALIZING_FIELDS));
        if (unlocked > 0)
            fail($sformatf("480i: lock lost in %0d of %0d lines with nine lines of half-line edges in each field 1, first in line %0d of its field, STATUS 0x%0h",
                           unlocked, watched, source.log_line[unlocked_first_line % source.LOG_LINES], unlocked_first_status));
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
            "loops_first_step": run_loops_first_step();
            "loops_clamp_bi": run_loops_clamp_bi();
            "loops_clamp_tri": run_loops_clamp_tri();
            "loops_loss_tri": run_loops_loss_tri();
            "loops_loss_bi": run_loops_loss_bi();
            "loops_loss_init": run_loops_loss_init();
            "loops_new_source": run_loops_new_source();
            "loops_new_manual": run_loops_new_manual();
            "line_start_early": run_displaced_edge('{-100, -590, -44, -43});
            "line_start_late": run_displaced_edge('{600, 80, 300, 78});
            "pseudo_sync": run_pseudo_sync();
            "line_rate_change": run_line_rate_change();
            "relock_numbering": run_relock_numbering();
            "vsync_cut_high": run_vsync_cut_high();
            "vsync_reset_pulse": run_vsync_reset_pulse();
            "hsync_high_lock": run_hsync_high_lock();
            "hsync_flip_lock": run_hsync_flip_lock();
            "clock_stop_due": run_clock_stop_due();
            "relock_field": run_relock_field();
            "cp_four_lines": run_cp_four_lines();
            "cp_every_line": run_cp_every_line();
            "broad_end_overshoot": run_broad_end(FORMAT_1080I50, 10, 2, 2, 0, 0);
            "broad_end_noise": run_broad_end(FORMAT_1080I60, 12, 3, 0, 2, 0);
            "broad_end_loops": run_broad_end(FORMAT_1080I50, 10, 5, 0, 0, 576);
            "tri_slice_init": run_tri_slice_init();
            "status_reset_rounds": run_status_reset_rounds();
            "step_filter": run_step_filter();
            "vsync_inside_pulse": run_vsync_inside_pulse();
            "vsync_before_pulse": run_vsync_before_pulse();
            "shadow_reset_odd": run_shadow_reset_odd();
            "shadow_reset_even": run_shadow_reset_even();
            "shadow_reset_write": run_shadow_reset_write();
            "rate_double_tri": run_rate_double_tri();
            "rate_double_bi": run_rate_double_bi();
            "equalizing_nine": run_equalizing_nine();
            "window_after_broad": run_window_after_broad();
            "vsync_pair_ahead": run_vsync_pair_ahead();
            default: fail($sformatf("unknown case '%s'", name));
        endcase
        finish_run();
    end

endmodule
