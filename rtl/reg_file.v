// Register file behind the four-phase register port. The port pins are
// registered on both sides, and an access runs in a fixed three-edge pipeline
// (pin register, access, acknowledge). The output timing registers are sent to
// the pixel side through a handshake after every write, and the pixel side's
// status word comes back through another one.
module reg_file (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // register port pins
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,

    // control outputs
    output reg         enable,
    output reg         clamp_on,
    output reg         agc_on,
    output reg         step_override_en,
    output reg         force_format,
    output reg  [3:0]  force_index,
    output reg  [1:0]  sync_source,
    output reg         window_override,
    output reg  [21:0] step_override,
    output wire [3:0]  clamp_shift,
    output wire [3:0]  agc_shift,
    output wire [3:0]  period_shift,
    output wire [32:0] clamp_level,
    output wire [35:0] gain_manual,
    output reg  [10:0] agc_depth,
    output reg  [10:0] slice_init,
    output wire [27:0] h_window,
    output wire [26:0] v_window,
    output reg  [7:0]  lock_lines,
    output reg  [15:0] vsync_min,
    output reg  [19:0] mark_pair,
    output reg         mark_arm,
    output reg         perf_start,

    // status inputs
    input  wire        signal_present,
    input  wire        locked,
    input  wire [3:0]  format_index,
    input  wire        interlaced,
    input  wire [1:0]  sync_type,
    input  wire        field,
    input  wire        cp_line,
    input  wire [21:0] line_period,
    input  wire [10:0] field_lines,
    input  wire [21:0] step_now,
    input  wire [32:0] offset,
    input  wire [11:0] gain_now,
    input  wire [10:0] tip_level,
    input  wire [10:0] blank_level,
    input  wire [7:0]  latency,
    input  wire        latency_valid,
    input  wire [19:0] pair_count,
    input  wire [10:0] perf_count,
    input  wire        perf_done,
    input  wire        descriptor_dropped,

    // pixel side state
    input  wire        pixel_clock_present,
    input  wire        pixel_in_reset,
    input  wire        pixel_ready,

    // shadow link to the pixel side
    output wire        shadow_req_toggle,
    output wire [25:0] shadow_held,
    input  wire        shadow_ack_toggle,

    // status link from the pixel side
    input  wire        status_req_toggle,
    input  wire [37:0] status_held,
    output wire        status_ack_toggle
);

    localparam [7:0] ADDR_ID            = 8'h00;
    localparam [7:0] ADDR_CONTROL       = 8'h01;
    localparam [7:0] ADDR_STATUS        = 8'h02;
    localparam [7:0] ADDR_LINE_PERIOD   = 8'h03;
    localparam [7:0] ADDR_FIELD_LINES   = 8'h04;
    localparam [7:0] ADDR_STEP          = 8'h05;
    localparam [7:0] ADDR_STEP_OVERRIDE = 8'h06;
    localparam [7:0] ADDR_LOOP          = 8'h07;
    localparam [7:0] ADDR_CLAMP_LEVEL0  = 8'h08;
    localparam [7:0] ADDR_CLAMP_LEVEL1  = 8'h09;
    localparam [7:0] ADDR_CLAMP_LEVEL2  = 8'h0A;
    localparam [7:0] ADDR_GAIN0         = 8'h0B;
    localparam [7:0] ADDR_GAIN1         = 8'h0C;
    localparam [7:0] ADDR_GAIN2         = 8'h0D;
    localparam [7:0] ADDR_AGC_DEPTH     = 8'h0E;
    localparam [7:0] ADDR_SLICE_INIT    = 8'h0F;
    localparam [7:0] ADDR_OFFSET0       = 8'h10;
    localparam [7:0] ADDR_OFFSET1       = 8'h11;
    localparam [7:0] ADDR_OFFSET2       = 8'h12;
    localparam [7:0] ADDR_GAIN_NOW      = 8'h13;
    localparam [7:0] ADDR_LEVELS        = 8'h14;
    localparam [7:0] ADDR_H_WINDOW      = 8'h15;
    localparam [7:0] ADDR_V_WINDOW      = 8'h16;
    localparam [7:0] ADDR_LOCK_LINES    = 8'h17;
    localparam [7:0] ADDR_VSYNC_MIN     = 8'h18;
    localparam [7:0] ADDR_OUT_DELAY     = 8'h19;
    localparam [7:0] ADDR_OUT_HSYNC     = 8'h1A;
    localparam [7:0] ADDR_OUT_VSYNC     = 8'h1B;
    localparam [7:0] ADDR_MARK_PAIR     = 8'h1C;
    localparam [7:0] ADDR_LATENCY       = 8'h1D;
    localparam [7:0] ADDR_PAIR_COUNT    = 8'h1E;
    localparam [7:0] ADDR_PERF_START    = 8'h1F;
    localparam [7:0] ADDR_PERF_COUNT    = 8'h20;
    localparam [7:0] ADDR_OUT_LINES     = 8'h21;
    localparam [7:0] ADDR_ERROR_COUNTS  = 8'h22;

    localparam [31:0] BLOCK_ID = 32'h5644_4201;

    // port pin registers
    reg        req_pin;
    reg        write_pin;
    reg [7:0]  addr_pin;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [31:0] wdata_pin;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_pin   <= 1'b0;
            write_pin <= 1'b0;
            addr_pin  <= 8'd0;
            wdata_pin <= 32'd0;
        end else begin
            req_pin   <= reg_req;
            write_pin <= reg_write;
            addr_pin  <= reg_addr;
            wdata_pin <= reg_wdata;
        end
    end

    // access pipeline
    // The host holds address and data until it sees the acknowledge, so the
    // pin registers stay valid through the access edge.
    reg  request_seen;
    reg  request_done;
    wire access;
    wire write_strobe;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen <= 1'b0;
            request_done <= 1'b0;
        end else begin
            request_seen <= req_pin;
            request_done <= request_seen;
        end
    end

    assign access       = request_seen && !request_done;
    assign write_strobe = access && write_pin;

    // write decode
    wire write_control;
    wire write_status;
    wire write_step_override;
    wire write_loop;
    wire write_clamp_level0;
    wire write_clamp_level1;
    wire write_clamp_level2;
    wire write_gain0;
    wire write_gain1;
    wire write_gain2;
    wire write_agc_depth;
    wire write_slice_init;
    wire write_h_window;
    wire write_v_window;
    wire write_lock_lines;
    wire write_vsync_min;
    wire write_out_delay;
    wire write_out_hsync;
    wire write_out_vsync;
    wire write_mark_pair;
    wire write_perf_start;

    assign write_control       = write_strobe && addr_pin == ADDR_CONTROL;
    assign write_status        = write_strobe && addr_pin == ADDR_STATUS;
    assign write_step_override = write_strobe && addr_pin == ADDR_STEP_OVERRIDE;
    assign write_loop          = write_strobe && addr_pin == ADDR_LOOP;
    assign write_clamp_level0  = write_strobe && addr_pin == ADDR_CLAMP_LEVEL0;
    assign write_clamp_level1  = write_strobe && addr_pin == ADDR_CLAMP_LEVEL1;
    assign write_clamp_level2  = write_strobe && addr_pin == ADDR_CLAMP_LEVEL2;
    assign write_gain0         = write_strobe && addr_pin == ADDR_GAIN0;
    assign write_gain1         = write_strobe && addr_pin == ADDR_GAIN1;
    assign write_gain2         = write_strobe && addr_pin == ADDR_GAIN2;
    assign write_agc_depth     = write_strobe && addr_pin == ADDR_AGC_DEPTH;
    assign write_slice_init    = write_strobe && addr_pin == ADDR_SLICE_INIT;
    assign write_h_window      = write_strobe && addr_pin == ADDR_H_WINDOW;
    assign write_v_window      = write_strobe && addr_pin == ADDR_V_WINDOW;
    assign write_lock_lines    = write_strobe && addr_pin == ADDR_LOCK_LINES;
    assign write_vsync_min     = write_strobe && addr_pin == ADDR_VSYNC_MIN;
    assign write_out_delay     = write_strobe && addr_pin == ADDR_OUT_DELAY;
    assign write_out_hsync     = write_strobe && addr_pin == ADDR_OUT_HSYNC;
    assign write_out_vsync     = write_strobe && addr_pin == ADDR_OUT_VSYNC;
    assign write_mark_pair     = write_strobe && addr_pin == ADDR_MARK_PAIR;
    assign write_perf_start    = write_strobe && addr_pin == ADDR_PERF_START;

    // Read-write registers, clocked only on a register write. The gate also
    // opens during reset, so a simulation that starts in reset, with no edge
    // on rst_n, still clocks the reset values in.
    wire config_clk;

    clock_gate u_config_gate (
        .clk        (clk),
        .enable     (write_strobe || !rst_n),
        .test_enable(scan_en),
        .gated_clk  (config_clk)
    );

    reg [15:0] loop_setting;
    reg [10:0] clamp_level0;
    reg [10:0] clamp_level1;
    reg [10:0] clamp_level2;
    reg [11:0] gain0;
    reg [11:0] gain1;
    reg [11:0] gain2;
    reg [11:0] hstart;
    reg [11:0] hactive;
    reg [10:0] vstart;
    reg [10:0] vactive;
    reg [11:0] out_delay;
    reg [8:0]  out_hsync;
    reg [4:0]  out_vsync;

    always @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            enable           <= 1'b1;
            clamp_on         <= 1'b1;
            agc_on           <= 1'b1;
            step_override_en <= 1'b0;
            force_format     <= 1'b0;
            force_index      <= 4'd0;
            sync_source      <= 2'd0;
            window_override  <= 1'b0;
            step_override    <= 22'h01_0000;
            loop_setting     <= 16'h1432;
            clamp_level0     <= 11'h230;
            clamp_level1     <= 11'h400;
            clamp_level2     <= 11'h400;
            gain0            <= 12'h400;
            gain1            <= 12'h400;
            gain2            <= 12'h400;
            agc_depth        <= 11'h200;
            slice_init       <= 11'h100;
            hstart           <= 12'd0;
            hactive          <= 12'd0;
            vstart           <= 11'd0;
            vactive          <= 11'd0;
            lock_lines       <= 8'h10;
            vsync_min        <= 16'h0800;
            out_delay        <= 12'h100;
            out_hsync        <= 9'h016;
            out_vsync        <= 5'h05;
            mark_pair        <= 20'd0;
        end else begin
            if (write_control) begin
                enable           <= wdata_pin[0];
                clamp_on         <= wdata_pin[1];
                agc_on           <= wdata_pin[2];
                step_override_en <= wdata_pin[3];
                force_format     <= wdata_pin[4];
                force_index      <= wdata_pin[11:8];
                sync_source      <= wdata_pin[13:12];
                window_override  <= wdata_pin[14];
            end
            if (write_step_override) begin
                step_override <= wdata_pin[21:0];
            end
            if (write_loop) begin
                loop_setting <= wdata_pin[15:0];
            end
            if (write_clamp_level0) begin
                clamp_level0 <= wdata_pin[10:0];
            end
            if (write_clamp_level1) begin
                clamp_level1 <= wdata_pin[10:0];
            end
            if (write_clamp_level2) begin
                clamp_level2 <= wdata_pin[10:0];
            end
            if (write_gain0) begin
                gain0 <= wdata_pin[11:0];
            end
            if (write_gain1) begin
                gain1 <= wdata_pin[11:0];
            end
            if (write_gain2) begin
                gain2 <= wdata_pin[11:0];
            end
            if (write_agc_depth) begin
                agc_depth <= wdata_pin[10:0];
            end
            if (write_slice_init) begin
                slice_init <= wdata_pin[10:0];
            end
            if (write_h_window) begin
                hstart  <= wdata_pin[11:0];
                hactive <= wdata_pin[27:16];
            end
            if (write_v_window) begin
                vstart  <= wdata_pin[10:0];
                vactive <= wdata_pin[26:16];
            end
            if (write_lock_lines) begin
                lock_lines <= wdata_pin[7:0];
            end
            if (write_vsync_min) begin
                vsync_min <= wdata_pin[15:0];
            end
            if (write_out_delay) begin
                out_delay <= wdata_pin[11:0];
            end
            if (write_out_hsync) begin
                out_hsync <= wdata_pin[8:0];
            end
            if (write_out_vsync) begin
                out_vsync <= wdata_pin[4:0];
            end
            if (write_mark_pair) begin
                mark_pair <= wdata_pin[19:0];
            end
        end
    end

    assign clamp_shift  = loop_setting[3:0];
    assign agc_shift    = loop_setting[7:4];
    assign period_shift = loop_setting[11:8];
    assign clamp_level  = {clamp_level2, clamp_level1, clamp_level0};
    assign gain_manual  = {gain2, gain1, gain0};
    assign h_window     = {hactive, 4'd0, hstart};
    assign v_window     = {vactive, 5'd0, vstart};

    // write pulses
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mark_arm   <= 1'b0;
            perf_start <= 1'b0;
        end else begin
            mark_arm   <= write_mark_pair;
            perf_start <= write_perf_start;
        end
    end

    // status receive
    // Words are taken whenever the pixel side is out of reset. A stopped clock
    // holds the request and the word, and the first words after a restart
    // carry the drops of that stop, while pixel_ready rises only once the
    // heartbeat has crossed again.
    wire        status_received;
    wire [37:0] pixel_status;

    handshake_rx #(
        .WIDTH(38)
    ) u_status_rx (
        .clk       (clk),
        .rst_n     (rst_n),
        .peer_ready(!pixel_in_reset),
        .req_toggle(status_req_toggle),
        .data_held (status_held),
        .ack_toggle(status_ack_toggle),
        .received  (status_received),
        .data_out  (pixel_status)
    );

    wire [7:0]  underflow_count = pixel_status[7:0];
    wire [7:0]  tag_error_count = pixel_status[15:8];
    wire [15:0] out_lines       = pixel_status[31:16];
    wire [2:0]  bist_state      = pixel_status[34:32];

    // sticky status bits, an event in the clearing cycle wins
    reg  underflow_sticky;
    reg  tag_error_sticky;
    reg  dropped_sticky;
    wire status_clear;

    assign status_clear = write_status;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            underflow_sticky <= 1'b0;
            tag_error_sticky <= 1'b0;
            dropped_sticky   <= 1'b0;
        end else begin
            underflow_sticky <= (status_received && pixel_status[35])
                                || (underflow_sticky && !(status_clear && wdata_pin[11]));
            tag_error_sticky <= (status_received && pixel_status[36])
                                || (tag_error_sticky && !(status_clear && wdata_pin[12]));
            dropped_sticky   <= descriptor_dropped
                                || (status_received && pixel_status[37])
                                || (dropped_sticky && !(status_clear && wdata_pin[13]));
        end
    end

    // shadow transfer
    // A write in the cycle the link takes the set leaves the request pending,
    // so the new values follow in the next transfer.
    reg  shadow_pending;
    wire shadow_busy;
    wire shadow_taken;
    wire shadow_write;

    assign shadow_write = write_out_delay || write_out_hsync || write_out_vsync;
    assign shadow_taken = shadow_pending && pixel_ready && !shadow_busy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow_pending <= 1'b1;
        end else begin
            shadow_pending <= shadow_write || !pixel_ready || (shadow_pending && !shadow_taken);
        end
    end

    handshake_tx #(
        .WIDTH(26)
    ) u_shadow_tx (
        .clk       (clk),
        .rst_n     (rst_n),
        .peer_ready(pixel_ready),
        .send      (shadow_pending),
        .data_in   ({out_vsync, out_hsync, out_delay}),
        .busy      (shadow_busy),
        .req_toggle(shadow_req_toggle),
        .data_held (shadow_held),
        .ack_toggle(shadow_ack_toggle)
    );

    // read select
    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        case (addr_pin)
            ADDR_ID:            read_value = BLOCK_ID;
            ADDR_CONTROL:       read_value = {17'd0, window_override, sync_source, force_index, 3'd0,
                                              force_format, step_override_en, agc_on, clamp_on, enable};
            ADDR_STATUS:        read_value = {13'd0, bist_state, pixel_in_reset, cp_line,
                                              dropped_sticky, tag_error_sticky, underflow_sticky,
                                              pixel_clock_present, field, sync_type, interlaced,
                                              format_index, locked, signal_present};
            ADDR_LINE_PERIOD:   read_value = {10'd0, line_period};
            ADDR_FIELD_LINES:   read_value = {21'd0, field_lines};
            ADDR_STEP:          read_value = {10'd0, step_now};
            ADDR_STEP_OVERRIDE: read_value = {10'd0, step_override};
            ADDR_LOOP:          read_value = {16'd0, loop_setting};
            ADDR_CLAMP_LEVEL0:  read_value = {21'd0, clamp_level0};
            ADDR_CLAMP_LEVEL1:  read_value = {21'd0, clamp_level1};
            ADDR_CLAMP_LEVEL2:  read_value = {21'd0, clamp_level2};
            ADDR_GAIN0:         read_value = {20'd0, gain0};
            ADDR_GAIN1:         read_value = {20'd0, gain1};
            ADDR_GAIN2:         read_value = {20'd0, gain2};
            ADDR_AGC_DEPTH:     read_value = {21'd0, agc_depth};
            ADDR_SLICE_INIT:    read_value = {21'd0, slice_init};
            ADDR_OFFSET0:       read_value = {21'd0, offset[10:0]};
            ADDR_OFFSET1:       read_value = {21'd0, offset[21:11]};
            ADDR_OFFSET2:       read_value = {21'd0, offset[32:22]};
            ADDR_GAIN_NOW:      read_value = {20'd0, gain_now};
            ADDR_LEVELS:        read_value = {5'd0, blank_level, 5'd0, tip_level};
            ADDR_H_WINDOW:      read_value = {4'd0, hactive, 4'd0, hstart};
            ADDR_V_WINDOW:      read_value = {5'd0, vactive, 5'd0, vstart};
            ADDR_LOCK_LINES:    read_value = {24'd0, lock_lines};
            ADDR_VSYNC_MIN:     read_value = {16'd0, vsync_min};
            ADDR_OUT_DELAY:     read_value = {20'd0, out_delay};
            ADDR_OUT_HSYNC:     read_value = {23'd0, out_hsync};
            ADDR_OUT_VSYNC:     read_value = {27'd0, out_vsync};
            ADDR_MARK_PAIR:     read_value = {12'd0, mark_pair};
            ADDR_LATENCY:       read_value = {latency_valid, 23'd0, latency};
            ADDR_PAIR_COUNT:    read_value = {12'd0, pair_count};
            ADDR_PERF_COUNT:    read_value = {perf_done, 20'd0, perf_count};
            ADDR_OUT_LINES:     read_value = {16'd0, out_lines};
            ADDR_ERROR_COUNTS:  read_value = {16'd0, tag_error_count, underflow_count};
            default:            read_value = 32'd0;
        endcase
    end

    // read capture and acknowledge at the pins
    reg [31:0] read_captured;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_captured <= 32'd0;
            reg_ack       <= 1'b0;
            reg_rdata     <= 32'd0;
        end else begin
            if (access) begin
                read_captured <= write_pin ? 32'd0 : read_value;
            end
            reg_ack   <= request_done;
            reg_rdata <= request_done ? read_captured : 32'd0;
        end
    end

endmodule
