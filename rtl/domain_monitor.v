// Tells each domain whether the other one is running. The pixel side starts a
// heartbeat, a toggle at a quarter of clk_pix, a few clocks after its reset
// ends, and the core takes the pixel clock as present while the heartbeat keeps
// changing. Each domain's reset sets a flag in the other domain asynchronously,
// so a reset of one cycle, or one while the other clock is stopped, is seen.
// The link epoch changes each time the core stops taking the pixel side as
// ready, so the pixel side can tell a descriptor sent before that. After a
// core reset the core takes the pixel side as ready only once the pixel side
// has seen that reset and left it.
module domain_monitor (
    input  wire clk_core,
    input  wire rst_core_n,
    input  wire clk_pix,
    input  wire rst_pix_n,
    input  wire test_mode,
    output reg  pixel_clock_present,
    output wire pixel_in_reset,
    output reg  pixel_ready,
    output reg  link_epoch,
    output wire link_epoch_pixel,
    output wire core_in_reset,
    output reg  core_ready
);

    localparam SILENT_LIMIT = 6'd63;

    // pixel side start-up and heartbeat
    // The heartbeat starts only after the pixel side's request detectors have
    // settled, so the core never sends on a link that could swallow a request.
    reg [2:0] pixel_settle;
    reg       heartbeat_phase;
    reg       heartbeat;

    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            pixel_settle    <= 3'd0;
            heartbeat_phase <= 1'b0;
            heartbeat       <= 1'b0;
        end else if (!pixel_settle[2]) begin
            pixel_settle <= pixel_settle + 3'd1;
        end else begin
            heartbeat_phase <= !heartbeat_phase;
            if (heartbeat_phase) begin
                heartbeat <= !heartbeat;
            end
        end
    end

    // core reset seen by the pixel side
    reset_flag u_core_flag (
        .clk          (clk_pix),
        .rst_n        (rst_pix_n),
        .peer_rst_n   (rst_core_n),
        .test_mode    (test_mode),
        .peer_in_reset(core_in_reset)
    );

    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            core_ready <= 1'b0;
        end else begin
            core_ready <= !core_in_reset;
        end
    end

    // pixel reset seen by the core
    reset_flag u_pixel_flag (
        .clk          (clk_core),
        .rst_n        (rst_core_n),
        .peer_rst_n   (rst_pix_n),
        .test_mode    (test_mode),
        .peer_in_reset(pixel_in_reset)
    );

    // heartbeat timeout
    wire      heartbeat_sync;
    reg       heartbeat_last;
    reg [5:0] silent_cycles;

    synchronizer u_heartbeat_sync (
        .clk     (clk_core),
        .rst_n   (rst_core_n),
        .async_in(heartbeat),
        .sync_out(heartbeat_sync)
    );

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            heartbeat_last      <= 1'b0;
            silent_cycles       <= 6'd0;
            pixel_clock_present <= 1'b0;
        end else begin
            heartbeat_last <= heartbeat_sync;
            if (pixel_in_reset) begin
                silent_cycles       <= SILENT_LIMIT;
                pixel_clock_present <= 1'b0;
            end else if (heartbeat_sync != heartbeat_last) begin
                silent_cycles       <= 6'd0;
                pixel_clock_present <= 1'b1;
            end else if (silent_cycles == SILENT_LIMIT) begin
                pixel_clock_present <= 1'b0;
            end else begin
                silent_cycles <= silent_cycles + 6'd1;
            end
        end
    end

    // pixel side's core_ready back in the core
    // Until the pixel side has seen the core reset and left it, its request
    // detectors follow the requests and drop every word, so the core sends
    // nothing before it has sampled core_ready low and then high again. The
    // synchronizer resets to 1, so that only a real sample counts as the low.
    wire core_ready_returned;
    reg  core_reset_seen;

    synchronizer #(
        .RESET_VALUE(1'b1)
    ) u_core_ready_sync (
        .clk     (clk_core),
        .rst_n   (rst_core_n),
        .async_in(core_ready),
        .sync_out(core_ready_returned)
    );

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            core_reset_seen <= 1'b0;
        end else if (!core_ready_returned) begin
            core_reset_seen <= 1'b1;
        end
    end

    // ready state and link epoch
    wire pixel_ready_next = pixel_clock_present && !pixel_in_reset && core_reset_seen && core_ready_returned;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            pixel_ready <= 1'b0;
            link_epoch  <= 1'b0;
        end else begin
            pixel_ready <= pixel_ready_next;
            if (pixel_ready && !pixel_ready_next) begin
                link_epoch <= !link_epoch;
            end
        end
    end

    synchronizer u_epoch_sync (
        .clk     (clk_pix),
        .rst_n   (rst_pix_n),
        .async_in(link_epoch),
        .sync_out(link_epoch_pixel)
    );

endmodule
