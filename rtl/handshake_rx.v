// Receiving half of a toggle handshake. While the peer is not ready the
// request detector follows the synchronized request level, so a release of
// either side makes no phantom transfer.
module handshake_rx #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             peer_ready,
    input  wire             req_toggle,
    input  wire [WIDTH-1:0] data_held,
    output reg              ack_toggle,
    output reg              received,
    output reg  [WIDTH-1:0] data_out
);

    wire req_sync;

    synchronizer u_req_sync (
        .clk     (clk),
        .rst_n   (rst_n),
        .async_in(req_toggle),
        .sync_out(req_sync)
    );

    // The request takes one stage more than the peer's reset flag, which
    // comes from the same reset. A request that the peer's reset clears then
    // reaches the detector no earlier than peer_ready falls, even when the
    // two synchronizers resolve an edge apart.
    reg req_level;

    // the detector follows the request for four edges after reset, until
    // the last stage holds the real level
    reg [2:0] settle;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_level  <= 1'b0;
            settle     <= 3'd0;
            ack_toggle <= 1'b0;
            received   <= 1'b0;
            data_out   <= {WIDTH{1'b0}};
        end else begin
            req_level <= req_sync;
            received  <= 1'b0;
            if (!peer_ready || !settle[2]) begin
                if (!settle[2]) begin
                    settle <= settle + 3'd1;
                end
                ack_toggle <= req_level;
            end else if (req_level != ack_toggle) begin
                ack_toggle <= req_level;
                received   <= 1'b1;
                data_out   <= data_held;
            end
        end
    end

endmodule
