// Reset synchronizer: asynchronous assert, two-flop release.
// In test mode the pin drives the domain's resets directly, so scan controls them.
module reset_sync (
    input  wire clk,
    input  wire rst_pin_n,
    input  wire test_mode,
    output wire rst_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_pin_n) begin
        if (!rst_pin_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    sg13g2_mux2_2 u_bypass (
        .A0(stage2),
        .A1(rst_pin_n),
        .S (test_mode),
        .X (rst_n)
    );

endmodule
