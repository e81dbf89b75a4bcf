// Sending half of a toggle handshake with held data. A word is taken when
// send is high and the link is free; it is held until the receiver returns
// the toggle. While the peer is not ready the link is free and nothing waits.
module handshake_tx #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             peer_ready,
    input  wire             send,
    input  wire [WIDTH-1:0] data_in,
    output wire             busy,
    output reg              req_toggle,
    output reg  [WIDTH-1:0] data_held,
    input  wire             ack_toggle
);

    wire ack_sync;

    synchronizer u_ack_sync (
        .clk     (clk),
        .rst_n   (rst_n),
        .async_in(ack_toggle),
        .sync_out(ack_sync)
    );

    assign busy = peer_ready && (req_toggle != ack_sync);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_toggle <= 1'b0;
            data_held  <= {WIDTH{1'b0}};
        end else if (send && peer_ready && !busy) begin
            req_toggle <= !req_toggle;
            data_held  <= data_in;
        end
    end

endmodule
