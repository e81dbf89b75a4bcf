// Tells one domain that the other has been in reset. The flag is set
// asynchronously by the other domain's reset, so a reset shorter than a
// period of this clock, or one while this clock is stopped, is still seen.
// It clears at the first edge after that reset ends and the flag has been
// synchronized; peer_in_reset stays high until then.
module reset_flag (
    input  wire clk,
    input  wire rst_n,
    input  wire peer_rst_n,
    input  wire test_mode,
    output wire peer_in_reset
);

    wire set_n;
    reg  flag;
    wire flag_sync;

    // the asynchronous set is off in test mode, where scan drives the resets
    assign set_n = peer_rst_n | test_mode;

    always @(posedge clk or negedge set_n) begin
        if (!set_n) begin
            flag <= 1'b1;
        end else if (flag_sync) begin
            flag <= 1'b0;
        end
    end

    synchronizer #(
        .RESET_VALUE(1'b1)
    ) u_flag_sync (
        .clk     (clk),
        .rst_n   (rst_n),
        .async_in(flag),
        .sync_out(flag_sync)
    );

    assign peer_in_reset = flag_sync;

endmodule
