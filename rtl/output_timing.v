// Output syncs and pixel pins. The output timing registers arrive from the
// core as a shadow set and become active at the next output frame start, the
// start of a line whose descriptor is the first of a field. Horizontal sync
// runs from each line start, vertical sync counts line starts, and the pixel
// data and enable follow the read pipeline straight to the pins.
module output_timing (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_in_reset,
    input  wire        core_ready,

    // shadow link from the core
    input  wire        shadow_req_toggle,
    input  wire [25:0] shadow_held,
    output wire        shadow_ack_toggle,

    // from the read side
    input  wire        line_start,
    input  wire        line_field,
    input  wire        line_first,
    input  wire        read_valid,
    input  wire [71:0] read_data,

    output wire [11:0] out_delay,
    output wire [11:0] frame_delay,
    output wire        hsync_busy,

    // pins
    output reg         pix_hsync,
    output reg         pix_vsync,
    output reg         pix_de,
    output reg         pix_field,
    output reg  [71:0] pix_data
);

    // shadow receive
    // The detector stops on the unregistered reset flag, a clock before
    // core_ready falls, so a request cleared by a core reset is never taken.
    wire        shadow_received;
    wire [25:0] shadow_word;
    reg         shadow_new;

    handshake_rx #(
        .WIDTH(26)
    ) u_shadow_rx (
        .clk       (clk),
        .rst_n     (rst_n),
        .peer_ready(!core_in_reset),
        .req_toggle(shadow_req_toggle),
        .data_held (shadow_held),
        .ack_toggle(shadow_ack_toggle),
        .received  (shadow_received),
        .data_out  (shadow_word)
    );

    // active copies
    reg  [11:0] delay_active;
    reg  [7:0]  hsync_width_active;
    reg         hsync_high_active;
    reg  [3:0]  vsync_lines_active;
    reg         vsync_high_active;
    wire        frame_start;
    wire        take_shadow;
    wire [7:0]  hsync_width;
    wire        hsync_high;
    wire [3:0]  vsync_lines;
    wire        vsync_high;

    assign frame_start = line_start && line_first;
    assign take_shadow = frame_start && (shadow_new || shadow_received);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shadow_new         <= 1'b0;
            delay_active       <= 12'h100;
            hsync_width_active <= 8'h16;
            hsync_high_active  <= 1'b0;
            vsync_lines_active <= 4'h5;
            vsync_high_active  <= 1'b0;
        end else begin
            shadow_new <= !take_shadow && (shadow_new || shadow_received);
            if (take_shadow) begin
                delay_active       <= shadow_word[11:0];
                hsync_width_active <= shadow_word[19:12];
                hsync_high_active  <= shadow_word[20];
                vsync_lines_active <= shadow_word[24:21];
                vsync_high_active  <= shadow_word[25];
            end
        end
    end

    // The frame's first line already uses the new set. The read side starts
    // timing the next line in that same clock, so it gets the new delay too.
    assign hsync_width = take_shadow ? shadow_word[19:12] : hsync_width_active;
    assign hsync_high  = take_shadow ? shadow_word[20]    : hsync_high_active;
    assign vsync_lines = take_shadow ? shadow_word[24:21] : vsync_lines_active;
    assign vsync_high  = take_shadow ? shadow_word[25]    : vsync_high_active;
    assign out_delay   = take_shadow ? shadow_word[11:0]  : delay_active;
    assign frame_delay = (shadow_new || shadow_received) ? shadow_word[11:0] : delay_active;

    // horizontal sync
    reg [7:0] hsync_left;
    reg [7:0] hsync_left_next;
    reg       hsync_on_next;

    always @(*) begin
        hsync_left_next = hsync_left;
        hsync_on_next   = 1'b0;
        if (!core_ready) begin
            hsync_left_next = 8'd0;
        end else if (line_start) begin
            hsync_on_next = hsync_width != 8'd0;
            if (hsync_width != 8'd0) begin
                hsync_left_next = hsync_width - 8'd1;
            end
        end else if (hsync_left != 8'd0) begin
            hsync_on_next   = 1'b1;
            hsync_left_next = hsync_left - 8'd1;
        end
    end

    // vertical sync
    reg [3:0] vsync_left;
    reg       vsync_on;
    reg [3:0] vsync_left_next;
    reg       vsync_on_next;

    always @(*) begin
        vsync_left_next = vsync_left;
        vsync_on_next   = vsync_on;
        if (!core_ready) begin
            vsync_left_next = 4'd0;
            vsync_on_next   = 1'b0;
        end else if (line_start && line_first) begin
            vsync_on_next = vsync_lines != 4'd0;
            if (vsync_lines != 4'd0) begin
                vsync_left_next = vsync_lines - 4'd1;
            end
        end else if (line_start) begin
            vsync_on_next = vsync_left != 4'd0;
            if (vsync_left != 4'd0) begin
                vsync_left_next = vsync_left - 4'd1;
            end
        end
    end

    // busy while the pulse lasts past the next clock
    assign hsync_busy = line_start ? hsync_width[7:1] != 7'd0 : hsync_left[7:1] != 7'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hsync_left <= 8'd0;
            vsync_left <= 4'd0;
            vsync_on   <= 1'b0;
        end else begin
            hsync_left <= hsync_left_next;
            vsync_left <= vsync_left_next;
            vsync_on   <= vsync_on_next;
        end
    end

    // output pins
    // The pins reset low and take their inactive level at the first clock
    // after reset, which for the default active-low syncs is high.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pix_hsync <= 1'b0;
            pix_vsync <= 1'b0;
            pix_de    <= 1'b0;
            pix_field <= 1'b0;
            pix_data  <= 72'd0;
        end else begin
            pix_hsync <= hsync_on_next ~^ hsync_high;
            pix_vsync <= vsync_on_next ~^ vsync_high;
            pix_de    <= read_valid;
            pix_data  <= read_valid ? read_data : 72'd0;
            if (!core_ready) begin
                pix_field <= 1'b0;
            end else if (line_start) begin
                pix_field <= line_field;
            end
        end
    end

endmodule
