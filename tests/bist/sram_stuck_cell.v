// Line FIFO macro with one cell that can be stuck, as seen through port B
module RM_IHPSG13_2P_512x16_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [8:0]  A_ADDR,
    input  wire [15:0] A_DIN,
    input  wire        A_DLY,
    output wire [15:0] A_DOUT,
    input  wire [15:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [8:0]  A_BIST_ADDR,
    input  wire [15:0] A_BIST_DIN,
    input  wire [15:0] A_BIST_BM,
    input  wire        B_CLK,
    input  wire        B_MEN,
    input  wire        B_WEN,
    input  wire        B_REN,
    input  wire [8:0]  B_ADDR,
    input  wire [15:0] B_DIN,
    input  wire        B_DLY,
    output wire [15:0] B_DOUT,
    input  wire [15:0] B_BM,
    input  wire        B_BIST_CLK,
    input  wire        B_BIST_EN,
    input  wire        B_BIST_MEN,
    input  wire        B_BIST_WEN,
    input  wire        B_BIST_REN,
    input  wire [8:0]  B_BIST_ADDR,
    input  wire [15:0] B_BIST_DIN,
    input  wire [15:0] B_BIST_BM
);

    // no cell is stuck unless the bench sets these
    parameter integer STUCK_ADDRESS = -1;
    parameter integer STUCK_BIT = 0;
    parameter [0:0] STUCK_VALUE = 1'b0;

    wire [15:0] core_b_dout;

    SRAM_2P_behavioral_bm_bist #(
        .P_DATA_WIDTH(16),
        .P_ADDR_WIDTH(9)
    ) u_core (
        .A_CLK      (A_CLK),
        .A_MEN      (A_MEN),
        .A_WEN      (A_WEN),
        .A_REN      (A_REN),
        .A_ADDR     (A_ADDR),
        .A_DLY      (A_DLY),
        .A_DIN      (A_DIN),
        .A_DOUT     (A_DOUT),
        .A_BM       (A_BM),
        .A_BIST_CLK (A_BIST_CLK),
        .A_BIST_EN  (A_BIST_EN),
        .A_BIST_MEN (A_BIST_MEN),
        .A_BIST_WEN (A_BIST_WEN),
        .A_BIST_REN (A_BIST_REN),
        .A_BIST_ADDR(A_BIST_ADDR),
        .A_BIST_DIN (A_BIST_DIN),
        .A_BIST_BM  (A_BIST_BM),
        .B_CLK      (B_CLK),
        .B_MEN      (B_MEN),
        .B_WEN      (B_WEN),
        .B_REN      (B_REN),
        .B_ADDR     (B_ADDR),
        .B_DLY      (B_DLY),
        .B_DIN      (B_DIN),
        .B_DOUT     (core_b_dout),
        .B_BM       (B_BM),
        .B_BIST_CLK (B_BIST_CLK),
        .B_BIST_EN  (B_BIST_EN),
        .B_BIST_MEN (B_BIST_MEN),
        .B_BIST_WEN (B_BIST_WEN),
        .B_BIST_REN (B_BIST_REN),
        .B_BIST_ADDR(B_BIST_ADDR),
        .B_BIST_DIN (B_BIST_DIN),
        .B_BIST_BM  (B_BIST_BM)
    );

    // address of the last read on port B, as the core takes it
    wire       read_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
    wire       read_access = B_BIST_EN ? B_BIST_MEN && B_BIST_REN && !B_BIST_WEN : B_MEN && B_REN && !B_WEN;
    wire [8:0] access_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
    reg  [8:0] read_address;

    always @(posedge read_clock) begin
        if (read_access) begin
            read_address <= access_address;
        end
    end

    wire [15:0] stuck_mask = 16'd1 << STUCK_BIT;
    wire        stuck_read = read_address == STUCK_ADDRESS;

    assign B_DOUT = stuck_read ? (core_b_dout & ~stuck_mask) | ({16{STUCK_VALUE}} & stuck_mask) : core_b_dout;

endmodule
