// Pixel-side status counters and their transfer to the core. The word is sent
// whenever it has changed and the link is free, and once more after a core
// reset. Event bits report underflow, tag errors and dropped descriptors seen
// since the last word the core took.
module status_send (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_ready,
    input  wire        underflow,
    input  wire        tag_error,
    input  wire        descriptor_dropped,
    input  wire        line_output,
    input  wire        bist_active,
    input  wire        bist_done,
    input  wire        bist_fail,
    output wire        status_req_toggle,
    output wire [37:0] status_held,
    input  wire        status_ack_toggle
);

    reg  [7:0]  underflow_count;
    reg  [7:0]  tag_error_count;
    reg  [15:0] line_count;
    reg  [2:0]  bist_last;
    reg         underflow_seen;
    reg         tag_error_seen;
    reg         dropped_seen;
    reg         changed;
    wire        link_busy;
    wire        taken;
    wire [2:0]  bist_now;
    wire [37:0] status_word;

    assign bist_now    = {bist_fail, bist_done, bist_active};
    assign taken       = changed && core_ready && !link_busy;
    assign status_word = {dropped_seen, tag_error_seen, underflow_seen,
                          bist_last, line_count, tag_error_count, underflow_count};

    // counters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            underflow_count <= 8'd0;
            tag_error_count <= 8'd0;
            line_count      <= 16'd0;
            bist_last       <= 3'd0;
        end else begin
            if (underflow && underflow_count != 8'hFF) begin
                underflow_count <= underflow_count + 8'd1;
            end
            if (tag_error && tag_error_count != 8'hFF) begin
                tag_error_count <= tag_error_count + 8'd1;
            end
            if (line_output) begin
                line_count <= line_count + 16'd1;
            end
            bist_last <= bist_now;
        end
    end

    // events since the last word taken
    // Events while the core is in reset are not reported, because the core
    // clears its sticky bits at reset.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            underflow_seen <= 1'b0;
            tag_error_seen <= 1'b0;
            dropped_seen   <= 1'b0;
        end else if (!core_ready) begin
            underflow_seen <= 1'b0;
            tag_error_seen <= 1'b0;
            dropped_seen   <= 1'b0;
        end else begin
            underflow_seen <= underflow || (underflow_seen && !taken);
            tag_error_seen <= tag_error || (tag_error_seen && !taken);
            dropped_seen   <= descriptor_dropped || (dropped_seen && !taken);
        end
    end

    // send request
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            changed <= 1'b1;
        end else begin
            changed <= !core_ready || underflow || tag_error || descriptor_dropped || line_output
                       || (bist_now != bist_last) || (changed && !taken);
        end
    end

    handshake_tx #(
        .WIDTH(38)
    ) u_status_tx (
        .clk       (clk),
        .rst_n     (rst_n),
        .peer_ready(core_ready),
        .send      (changed),
        .data_in   (status_word),
        .busy      (link_busy),
        .req_toggle(status_req_toggle),
        .data_held (status_held),
        .ack_toggle(status_ack_toggle)
    );

endmodule
