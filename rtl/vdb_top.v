// Video digitizer back end: sync separation, clamp and gain, line-locked
// resampling into a twelve-SRAM line FIFO read on the pixel clock. The core
// domain runs on clk_core, the read side, output timing and memory BIST on
// clk_pix. Scan chains are stitched after placement, so scan_out is tied low
// here and scan_in is left open.
module vdb_top #(
    parameter TAPS = 4
) (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire [59:0] adc_sample,
    input  wire        adc_hsync,
    input  wire        adc_vsync,

    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,

    input  wire        clk_pix,
    input  wire        rst_pix_n,
    output wire [71:0] pix_data,
    output wire        pix_hsync,
    output wire        pix_vsync,
    output wire        pix_de,
    output wire        pix_field,

    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        scan_clk,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,
    input  wire        mbist_en,
    output wire        mbist_done,
    output wire        mbist_fail
);

    // Clock roots
    wire core_clk;
    wire core_clk_group_b;
    wire pix_clk;

    clock_mux #(
        .INVERT_SCAN(0)
    ) u_core_root_a (
        .clk_func (clk_core),
        .clk_scan (scan_clk),
        .test_mode(test_mode),
        .clk_out  (core_clk)
    );

    // group B root: its flops are moved onto it at scan insertion
    clock_mux #(
        .INVERT_SCAN(1)
    ) u_core_root_b (
        .clk_func (clk_core),
        .clk_scan (scan_clk),
        .test_mode(test_mode),
        .clk_out  (core_clk_group_b)
    );

    clock_mux #(
        .INVERT_SCAN(1)
    ) u_pix_root (
        .clk_func (clk_pix),
        .clk_scan (scan_clk),
        .test_mode(test_mode),
        .clk_out  (pix_clk)
    );

    // Resets
    wire core_rst_n;
    wire pix_rst_n;

    reset_sync u_core_reset (
        .clk      (core_clk),
        .rst_pin_n(rst_core_n),
        .test_mode(test_mode),
        .rst_n    (core_rst_n)
    );

    reset_sync u_pix_reset (
        .clk      (pix_clk),
        .rst_pin_n(rst_pix_n),
        .test_mode(test_mode),
        .rst_n    (pix_rst_n)
    );

    // Domain states
    wire pixel_clock_present;
    wire pixel_in_reset;
    wire pixel_ready;
    wire link_epoch;
    wire link_epoch_pixel;
    wire core_in_reset;
    wire core_ready;

    domain_monitor u_domain_monitor (
        .clk_core           (core_clk),
        .rst_core_n         (core_rst_n),
        .clk_pix            (pix_clk),
        .rst_pix_n          (pix_rst_n),
        .test_mode          (test_mode),
        .pixel_clock_present(pixel_clock_present),
        .pixel_in_reset     (pixel_in_reset),
        .pixel_ready        (pixel_ready),
        .link_epoch         (link_epoch),
        .link_epoch_pixel   (link_epoch_pixel),
        .core_in_reset      (core_in_reset),
        .core_ready         (core_ready)
    );

    // Register file
    wire        enable;
    wire        clamp_on;
    wire        agc_on;
    wire        step_override_en;
    wire        force_format;
    wire [3:0]  force_index;
    wire [1:0]  sync_source;
    wire        window_override;
    wire [21:0] step_override;
    wire [3:0]  clamp_shift;
    wire [3:0]  agc_shift;
    wire [3:0]  period_shift;
    wire [32:0] clamp_level;
    wire [35:0] gain_manual;
    wire [10:0] agc_depth;
    wire [10:0] slice_init;
    wire [27:0] h_window;
    wire [26:0] v_window;
    wire [7:0]  lock_lines;
    wire [15:0] vsync_min;
    wire [19:0] mark_pair;
    wire        mark_arm;
    wire        perf_start;

    wire        signal_present;
    wire        locked;
    wire [3:0]  format_index;
    wire        interlaced;
    wire [1:0]  sync_type;
    wire        field;
    wire        cp_line;
    wire [21:0] line_period;
    wire [10:0] field_lines;
    wire [21:0] step_now;
    wire [32:0] offset;
    wire [35:0] gain;
    wire [10:0] tip_level;
    wire [10:0] blank_level;
    wire [7:0]  latency;
    wire        latency_valid;
    wire [19:0] pair_count;
    wire [10:0] perf_count;
    wire        perf_done;
    wire        descriptor_dropped;

    wire        shadow_req_toggle;
    wire [25:0] shadow_held;
    wire        shadow_ack_toggle;
    wire        status_req_toggle;
    wire [37:0] status_held;
    wire        status_ack_toggle;

    reg_file u_reg_file (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .reg_req            (reg_req),
        .reg_write          (reg_write),
        .reg_addr           (reg_addr),
        .reg_wdata          (reg_wdata),
        .reg_ack            (reg_ack),
        .reg_rdata          (reg_rdata),
        .enable             (enable),
        .clamp_on           (clamp_on),
        .agc_on             (agc_on),
        .step_override_en   (step_override_en),
        .force_format       (force_format),
        .force_index        (force_index),
        .sync_source        (sync_source),
        .window_override    (window_override),
        .step_override      (step_override),
        .clamp_shift        (clamp_shift),
        .agc_shift          (agc_shift),
        .period_shift       (period_shift),
        .clamp_level        (clamp_level),
        .gain_manual        (gain_manual),
        .agc_depth          (agc_depth),
        .slice_init         (slice_init),
        .h_window           (h_window),
        .v_window           (v_window),
        .lock_lines         (lock_lines),
        .vsync_min          (vsync_min),
        .mark_pair          (mark_pair),
        .mark_arm           (mark_arm),
        .perf_start         (perf_start),
        .signal_present     (signal_present),
        .locked             (locked),
        .format_index       (format_index),
        .interlaced         (interlaced),
        .sync_type          (sync_type),
        .field              (field),
        .cp_line            (cp_line),
        .line_period        (line_period),
        .field_lines        (field_lines),
        .step_now           (step_now),
        .offset             (offset),
        .gain_now           (gain[11:0]),
        .tip_level          (tip_level),
        .blank_level        (blank_level),
        .latency            (latency),
        .latency_valid      (latency_valid),
        .pair_count         (pair_count),
        .perf_count         (perf_count),
        .perf_done          (perf_done),
        .descriptor_dropped (descriptor_dropped),
        .pixel_clock_present(pixel_clock_present),
        .pixel_in_reset     (pixel_in_reset),
        .pixel_ready        (pixel_ready),
        .shadow_req_toggle  (shadow_req_toggle),
        .shadow_held        (shadow_held),
        .shadow_ack_toggle  (shadow_ack_toggle),
        .status_req_toggle  (status_req_toggle),
        .status_held        (status_held),
        .status_ack_toggle  (status_ack_toggle)
    );

    // Input registers
    wire [59:0] sample_q;
    wire        hsync_q;
    wire        vsync_q;

    adc_capture u_adc_capture (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .adc_sample(adc_sample),
        .adc_hsync (adc_hsync),
        .adc_vsync (adc_vsync),
        .sample_q  (sample_q),
        .hsync_q   (hsync_q),
        .vsync_q   (vsync_q),
        .pair_count(pair_count)
    );

    // Offset and gain per channel
    wire [65:0] corrected;

    genvar channel;
    generate
        for (channel = 0; channel < 3; channel = channel + 1) begin : g_correct
            channel_correct u_channel_correct (
                .clk           (core_clk),
                .rst_n         (core_rst_n),
                .sample_pair   (sample_q[20*channel +: 20]),
                .offset        (offset[11*channel +: 11]),
                .gain          (gain[12*channel +: 12]),
                .corrected_pair(corrected[22*channel +: 22])
            );
        end
    endgenerate

    // Sync, format and levels
    wire [10:0] depth;
    wire [10:0] slice_level;
    wire        levels_valid;
    wire        edge_valid;
    wire [26:0] edge_time;
    wire [1:0]  edge_kind;
    wire        broad_valid;
    wire [26:0] broad_time;
    wire        vsync_tentative;
    wire        vsync_confirmed;
    wire        line_edge_valid;
    wire [26:0] line_edge_time;
    wire        field_start;
    wire        field_id;
    wire [11:0] htotal;
    wire [11:0] hstart;
    wire [11:0] hactive;
    wire [10:0] vstart;
    wire [10:0] vactive;
    wire [15:0] period;
    wire [11:0] tip_offset;
    wire [11:0] bp_offset;

    sync_separator u_sync_separator (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .corrected_ch0(corrected[21:0]),
        .hsync_q      (hsync_q),
        .vsync_q      (vsync_q),
        .pair_count   (pair_count),
        .slice_level  (slice_level),
        .blank_level  (blank_level),
        .depth        (depth),
        .levels_valid (levels_valid),
        .slice_init   (slice_init),
        .sync_source  (sync_source),
        .vsync_min    (vsync_min),
        .locked       (locked),
        .period       (period),
        .edge_valid   (edge_valid),
        .edge_time    (edge_time),
        .edge_kind    (edge_kind),
        .broad_valid  (broad_valid),
        .broad_time   (broad_time),
        .vsync_tentative(vsync_tentative),
        .vsync_confirmed(vsync_confirmed)
    );

    format_detector u_format_detector (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .edge_valid     (edge_valid),
        .edge_time      (edge_time),
        .edge_kind      (edge_kind),
        .broad_valid    (broad_valid),
        .broad_time     (broad_time),
        .pair_count     (pair_count),
        .force_format   (force_format),
        .force_index    (force_index),
        .lock_lines     (lock_lines),
        .window_override(window_override),
        .h_window       (h_window),
        .v_window       (v_window),
        .signal_present (signal_present),
        .locked         (locked),
        .format_index   (format_index),
        .sync_type      (sync_type),
        .interlaced     (interlaced),
        .field          (field),
        .line_period    (line_period),
        .field_lines    (field_lines),
        .line_edge_valid(line_edge_valid),
        .line_edge_time (line_edge_time),
        .field_start    (field_start),
        .field_id       (field_id),
        .htotal         (htotal),
        .hstart         (hstart),
        .hactive        (hactive),
        .vstart         (vstart),
        .vactive        (vactive),
        .period         (period),
        .tip_offset     (tip_offset),
        .bp_offset      (bp_offset)
    );

    level_measure u_level_measure (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .corrected      (corrected),
        .raw_ch0        (sample_q[19:0]),
        .pair_count     (pair_count),
        .line_edge_valid(line_edge_valid),
        .line_edge_time (line_edge_time),
        .sync_type      (sync_type),
        .tip_offset     (tip_offset),
        .bp_offset      (bp_offset),
        .clamp_on       (clamp_on),
        .agc_on         (agc_on),
        .clamp_level    (clamp_level),
        .gain_manual    (gain_manual),
        .agc_depth      (agc_depth),
        .clamp_shift    (clamp_shift),
        .agc_shift      (agc_shift),
        .slice_init     (slice_init),
        .offset         (offset),
        .gain           (gain),
        .tip_level      (tip_level),
        .blank_level    (blank_level),
        .depth          (depth),
        .slice_level    (slice_level),
        .levels_valid   (levels_valid),
        .cp_line        (cp_line)
    );

    // Resampler
    wire [1:0]  pix_valid;
    wire [71:0] resampled;
    wire [23:0] pix_index;
    wire [1:0]  pix_mark;

    resampler #(
        .TAPS(TAPS)
    ) u_resampler (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .corrected       (corrected),
        .pair_count      (pair_count),
        .line_edge_valid (line_edge_valid),
        .line_edge_time  (line_edge_time),
        .locked          (locked),
        .htotal          (htotal),
        .step_override_en(step_override_en),
        .step_override   (step_override),
        .period_shift    (period_shift),
        .mark_pair       (mark_pair),
        .mark_arm        (mark_arm),
        .step_now        (step_now),
        .pix_valid       (pix_valid),
        .pix_data        (resampled),
        .pix_index       (pix_index),
        .pix_mark        (pix_mark)
    );

    // FIFO write side
    wire        write_stop;
    wire        write_mark_seen;
    wire [1:0]  wr_en;
    wire [19:0] wr_addr;
    wire [95:0] wr_data;
    wire [1:0]  wr_mark;
    wire        write_idle;
    wire        desc_valid;
    wire [35:0] desc;
    wire [10:0] wr_ptr_gray;
    wire        bist_en;

    bist_write_stop u_bist_write_stop (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .mbist_en  (mbist_en),
        .bist_en   (bist_en),
        .write_stop(write_stop)
    );

    fifo_write u_fifo_write (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .pix_valid      (pix_valid),
        .pix_data       (resampled),
        .pix_index      (pix_index),
        .pix_mark       (pix_mark),
        .enable         (enable),
        .hstart         (hstart),
        .hactive        (hactive),
        .vstart         (vstart),
        .vactive        (vactive),
        .field_start    (field_start),
        .field_id       (field_id),
        .vsync_tentative(vsync_tentative),
        .vsync_confirmed(vsync_confirmed),
        .locked         (locked),
        .pair_count     (pair_count),
        .mark_pair      (mark_pair),
        .mark_arm       (mark_arm),
        .perf_start     (perf_start),
        .write_stop     (write_stop),
        .write_mark_seen(write_mark_seen),
        .link_epoch     (link_epoch),
        .wr_en          (wr_en),
        .wr_addr        (wr_addr),
        .wr_data        (wr_data),
        .wr_mark        (wr_mark),
        .write_idle     (write_idle),
        .desc_valid     (desc_valid),
        .desc           (desc),
        .wr_ptr_gray    (wr_ptr_gray),
        .latency        (latency),
        .latency_valid  (latency_valid),
        .perf_count     (perf_count),
        .perf_done      (perf_done)
    );

    // Descriptor link to the pixel side
    wire        desc_busy;
    wire        desc_req_toggle;
    wire [35:0] desc_held;
    wire        desc_ack_toggle;
    reg         desc_dropped;

    handshake_tx #(
        .WIDTH(36)
    ) u_desc_tx (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .peer_ready(pixel_ready),
        .send      (desc_valid),
        .data_in   (desc),
        .busy      (desc_busy),
        .req_toggle(desc_req_toggle),
        .data_held (desc_held),
        .ack_toggle(desc_ack_toggle)
    );

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            desc_dropped <= 1'b0;
        end else begin
            desc_dropped <= desc_valid && (desc_busy || !pixel_ready);
        end
    end

    assign descriptor_dropped = desc_dropped;

    // Memory BIST and its clock
    wire        mbist_request;
    wire        core_idle;
    wire        bist_clock_enable;
    wire        bist_clk;
    wire        bist_men_a;
    wire        bist_wen_a;
    wire [8:0]  bist_addr_a;
    wire [15:0] bist_din_a;
    wire        bist_men_b;
    wire        bist_ren_b;
    wire [8:0]  bist_addr_b;
    wire        read_stop;
    wire        read_idle;
    wire        bist_done;
    wire        bist_fail;
    wire        bist_active;
    wire [191:0] rd_data;

    synchronizer u_mbist_sync (
        .clk     (pix_clk),
        .rst_n   (pix_rst_n),
        .async_in(mbist_en),
        .sync_out(mbist_request)
    );

    synchronizer u_core_idle_sync (
        .clk     (pix_clk),
        .rst_n   (pix_rst_n),
        .async_in(write_idle),
        .sync_out(core_idle)
    );

    mbist u_mbist (
        .clk              (pix_clk),
        .rst_n            (pix_rst_n),
        .mbist_request    (mbist_request),
        .core_idle        (core_idle),
        .read_idle        (read_idle),
        .rd_data          (rd_data),
        .bist_en          (bist_en),
        .bist_clock_enable(bist_clock_enable),
        .bist_men_a       (bist_men_a),
        .bist_wen_a       (bist_wen_a),
        .bist_addr_a      (bist_addr_a),
        .bist_din_a       (bist_din_a),
        .bist_men_b       (bist_men_b),
        .bist_ren_b       (bist_ren_b),
        .bist_addr_b      (bist_addr_b),
        .read_stop        (read_stop),
        .done             (bist_done),
        .fail             (bist_fail),
        .active           (bist_active)
    );

    // the gate has no test enable and test mode holds it shut, so random
    // shift data never clocks the BIST ports
    clock_gate u_bist_gate (
        .clk        (pix_clk),
        .enable     (bist_clock_enable & ~test_mode),
        .test_enable(1'b0),
        .gated_clk  (bist_clk)
    );

    assign mbist_done = bist_done;
    assign mbist_fail = bist_fail;

    // Line FIFO macros, index = bank * 6 + lane * 3 + channel
    wire [1:0]  rd_en;
    wire [19:0] rd_addr;
    wire [11:0] write_mark;

    genvar ram;
    generate
        for (ram = 0; ram < 12; ram = ram + 1) begin : g_ram
            localparam BANK = ram / 6;
            localparam LANE = (ram / 3) % 2;
            localparam CHANNEL = ram % 3;

            line_ram #(
                .BANK(BANK)
            ) u_line_ram (
                .clk_core   (core_clk),
                .rst_core_n (core_rst_n),
                .clk_pix    (pix_clk),
                .rst_pix_n  (pix_rst_n),
                .test_mode  (test_mode),
                .bist_clk   (bist_clk),
                .wr_en      (wr_en[LANE]),
                .wr_addr    (wr_addr[10*LANE +: 10]),
                .wr_data    (wr_data[48*LANE + 16*CHANNEL +: 16]),
                .wr_mark    (wr_mark[LANE]),
                .write_mark (write_mark[ram]),
                .rd_en      (rd_en[BANK]),
                .rd_addr    (rd_addr[10*BANK +: 10]),
                .rd_data    (rd_data[16*ram +: 16]),
                .bist_en    (bist_en),
                .bist_men_a (bist_men_a),
                .bist_wen_a (bist_wen_a),
                .bist_addr_a(bist_addr_a),
                .bist_din_a (bist_din_a),
                .bist_men_b (bist_men_b),
                .bist_ren_b (bist_ren_b),
                .bist_addr_b(bist_addr_b)
            );
        end
    endgenerate

    assign write_mark_seen = write_mark[0] | write_mark[3] | write_mark[6] | write_mark[9];

    // Read side and output
    wire        line_start;
    wire        line_field;
    wire        line_first;
    wire        read_valid;
    wire [71:0] read_data;
    wire        underflow;
    wire        tag_error;
    wire        read_dropped;
    wire [11:0] out_delay;
    wire [11:0] frame_delay;
    wire        hsync_busy;

    fifo_read u_fifo_read (
        .clk               (pix_clk),
        .rst_n             (pix_rst_n),
        .scan_en           (scan_en),
        .core_in_reset     (core_in_reset),
        .core_ready        (core_ready),
        .desc_req_toggle   (desc_req_toggle),
        .desc_held         (desc_held),
        .desc_ack_toggle   (desc_ack_toggle),
        .wr_ptr_gray       (wr_ptr_gray),
        .link_epoch        (link_epoch_pixel),
        .out_delay         (out_delay),
        .frame_delay       (frame_delay),
        .rd_en             (rd_en),
        .rd_addr           (rd_addr),
        .rd_data           (rd_data),
        .read_stop         (read_stop),
        .read_idle         (read_idle),
        .line_start        (line_start),
        .line_field        (line_field),
        .line_first        (line_first),
        .hsync_busy        (hsync_busy),
        .read_valid        (read_valid),
        .read_data         (read_data),
        .underflow         (underflow),
        .tag_error         (tag_error),
        .descriptor_dropped(read_dropped)
    );

    output_timing u_output_timing (
        .clk              (pix_clk),
        .rst_n            (pix_rst_n),
        .core_in_reset    (core_in_reset),
        .core_ready       (core_ready),
        .shadow_req_toggle(shadow_req_toggle),
        .shadow_held      (shadow_held),
        .shadow_ack_toggle(shadow_ack_toggle),
        .line_start       (line_start),
        .line_field       (line_field),
        .line_first       (line_first),
        .read_valid       (read_valid),
        .read_data        (read_data),
        .out_delay        (out_delay),
        .frame_delay      (frame_delay),
        .hsync_busy       (hsync_busy),
        .pix_hsync        (pix_hsync),
        .pix_vsync        (pix_vsync),
        .pix_de           (pix_de),
        .pix_field        (pix_field),
        .pix_data         (pix_data)
    );

    status_send u_status_send (
        .clk               (pix_clk),
        .rst_n             (pix_rst_n),
        .core_ready        (core_ready),
        .underflow         (underflow),
        .tag_error         (tag_error),
        .descriptor_dropped(read_dropped),
        .line_output       (line_start),
        .bist_active       (bist_active),
        .bist_done         (bist_done),
        .bist_fail         (bist_fail),
        .status_req_toggle (status_req_toggle),
        .status_held       (status_held),
        .status_ack_toggle (status_ack_toggle)
    );

    assign scan_out = 8'b0;

endmodule
