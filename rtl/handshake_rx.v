// Receiving half of a toggle handshake. While the peer is not ready the
// request detector follows the synchronized request level, so a release of
// either side makes no phantom transfer.
module handshake_rx #(
    parameter WIDTH          = 8,
    parameter REQUEST_STAGES = 3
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

    localparam SETTLE_BITS = REQUEST_STAGES > 2 ? 3 : 2;
    localparam [SETTLE_BITS-1:0] SETTLE_EDGES = REQUEST_STAGES + 1;

    wire req_sync;
    wire req_level;

    synchronizer u_req_sync (
        .clk     (clk),
        .rst_n   (rst_n),
        .async_in(req_toggle),
        .sync_out(req_sync)
    );

    // With three stages the request takes one stage more than the peer's
    // reset flag, which comes from the same reset. A request that the peer's
    // reset clears then reaches the detector no earlier than peer_ready
    // falls, even when the two synchronizers resolve an edge apart.
    generate
        if (REQUEST_STAGES > 2) begin : g_third_stage
            reg req_late;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    req_late <= 1'b0;
                end else begin
                    req_late <= req_sync;
                end
            end

            assign req_level = req_late;
        end else begin : g_two_stages
            assign req_level = req_sync;
        end
    endgenerate

    // the detector follows the request for one edge more than the request
    // stages after reset, until the last stage holds the real level
    reg [SETTLE_BITS-1:0] settle;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle     <= {SETTLE_BITS{1'b0}};
            ack_toggle <= 1'b0;
            received   <= 1'b0;
            data_out   <= {WIDTH{1'b0}};
        end else begin
            received <= 1'b0;
            if (!peer_ready || settle != SETTLE_EDGES) begin
                if (settle != SETTLE_EDGES) begin
                    settle <= settle + 1'b1;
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
