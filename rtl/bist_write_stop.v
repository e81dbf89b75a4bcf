// Stop request of the FIFO write side: mbist_en, or BIST_EN still high
module bist_write_stop (
    input  wire clk,
    input  wire rst_n,
    input  wire mbist_en,
    input  wire bist_en,
    output reg  write_stop
);

    wire request_sync;
    wire bist_en_sync;

    synchronizer #(
        .RESET_VALUE(1'b1)
    ) u_request_sync (
        .clk     (clk),
        .rst_n   (rst_n),
        .async_in(mbist_en),
        .sync_out(request_sync)
    );

    synchronizer #(
        .RESET_VALUE(1'b1)
    ) u_bist_en_sync (
        .clk     (clk),
        .rst_n   (rst_n),
        .async_in(bist_en),
        .sync_out(bist_en_sync)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_stop <= 1'b1;
        end else begin
            write_stop <= request_sync || bist_en_sync;
        end
    end

endmodule
