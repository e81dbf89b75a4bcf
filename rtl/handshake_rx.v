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

    // the detector follows the request for three edges after reset, until
    // the synchronizer holds the real level
    reg [1:0] settle;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle     <= 2'd0;
            ack_toggle <= 1'b0;
            received   <= 1'b0;
            data_out   <= {WIDTH{1'b0}};
        end else begin
            received <= 1'b0;
            if (!peer_ready || settle != 2'd3) begin
                if (settle != 2'd3) begin
                    settle <= settle + 2'd1;
                end
                ack_toggle <= req_sync;
            end else if (req_sync != ack_toggle) begin
                ack_toggle <= req_sync;
                received   <= 1'b1;
                data_out   <= data_held;
            end
        end
    end

endmodule
