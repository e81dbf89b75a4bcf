// One line FIFO macro with its transport register and read capture register
module line_ram #(
    parameter BANK = 0
) (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        clk_pix,
    input  wire        rst_pix_n,
    input  wire        test_mode,
    input  wire        bist_clk,
    input  wire        wr_en,
    input  wire [9:0]  wr_addr,
    input  wire [15:0] wr_data,
    input  wire        wr_mark,
    output reg         write_mark,
    input  wire        rd_en,
    input  wire [9:0]  rd_addr,
    output reg  [15:0] rd_data,
    input  wire        bist_en,
    input  wire        bist_men_a,
    input  wire        bist_wen_a,
    input  wire [8:0]  bist_addr_a,
    input  wire [15:0] bist_din_a,
    input  wire        bist_men_b,
    input  wire        bist_ren_b,
    input  wire [8:0]  bist_addr_b
);

    localparam [0:0] BANK_BIT = (BANK == 1) ? 1'b1 : 1'b0;

    // transport register
    wire       write_here = wr_en && wr_addr[9] == BANK_BIT;
    reg        write_valid;
    reg [8:0]  write_address;
    reg [15:0] write_data;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            write_valid   <= 1'b0;
            write_mark    <= 1'b0;
            write_address <= 9'd0;
            write_data    <= 16'd0;
        end else begin
            write_valid <= write_here;
            write_mark  <= write_here && wr_mark;
            if (write_here) begin
                write_address <= wr_addr[8:0];
                write_data    <= wr_data;
            end
        end
    end

    // enables held low in test mode
    wire read_here       = rd_en && rd_addr[9] == BANK_BIT;
    wire macro_a_men     = write_valid & ~test_mode;
    wire macro_b_men     = read_here & ~test_mode;
    wire macro_a_bist_en = bist_en & ~test_mode;
    wire macro_b_bist_en = bist_en & ~test_mode;
    wire macro_a_bist_men = bist_men_a & ~test_mode;
    wire macro_b_bist_men = bist_men_b & ~test_mode;

    wire [15:0] unused_port_a_dout;
    wire [15:0] macro_b_dout;

    RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
        .A_CLK      (clk_core),
        .A_MEN      (macro_a_men),
        .A_WEN      (1'b1),
        .A_REN      (1'b0),
        .A_ADDR     (write_address),
        .A_DIN      (write_data),
        .A_DLY      (1'b1),
        .A_DOUT     (unused_port_a_dout),
        .A_BM       (16'hFFFF),
        .A_BIST_CLK (bist_clk),
        .A_BIST_EN  (macro_a_bist_en),
        .A_BIST_MEN (macro_a_bist_men),
        .A_BIST_WEN (bist_wen_a),
        .A_BIST_REN (1'b0),
        .A_BIST_ADDR(bist_addr_a),
        .A_BIST_DIN (bist_din_a),
        .A_BIST_BM  (16'hFFFF),
        .B_CLK      (clk_pix),
        .B_MEN      (macro_b_men),
        .B_WEN      (1'b0),
        .B_REN      (1'b1),
        .B_ADDR     (rd_addr[8:0]),
        .B_DIN      (16'd0),
        .B_DLY      (1'b1),
        .B_DOUT     (macro_b_dout),
        .B_BM       (16'hFFFF),
        .B_BIST_CLK (bist_clk),
        .B_BIST_EN  (macro_b_bist_en),
        .B_BIST_MEN (macro_b_bist_men),
        .B_BIST_WEN (1'b0),
        .B_BIST_REN (bist_ren_b),
        .B_BIST_ADDR(bist_addr_b),
        .B_BIST_DIN (16'd0),
        .B_BIST_BM  (16'hFFFF)
    );

    // read capture
    // B_DOUT arrives about 6.5 ns after the read edge at the slow corner, so
    // it is registered here, beside the macro, and used a cycle later.
    reg read_taken;

    always @(posedge clk_pix or negedge rst_pix_n) begin
        if (!rst_pix_n) begin
            read_taken <= 1'b0;
            rd_data    <= 16'd0;
        end else begin
            read_taken <= macro_b_men || (macro_b_bist_en && macro_b_bist_men && bist_ren_b);
            if (read_taken) begin
                rd_data <= macro_b_dout;
            end
        end
    end

    // macro rules on BIST_EN and test mode
    // The macro switches its clock with BIST_EN, so neither port may access
    // it at the edges just before and after a change.
    /* verilator lint_off SYNCASYNCNET */
    assert property (@(posedge clk_core) disable iff (!rst_core_n)
        $changed(macro_a_bist_en) |-> !$past(macro_a_men) && !macro_a_men);

    assert property (@(posedge clk_pix) disable iff (!rst_pix_n)
        $changed(macro_a_bist_en) |-> !$past(macro_a_bist_men) && !macro_a_bist_men);

    assert property (@(posedge clk_pix) disable iff (!rst_pix_n)
        $changed(macro_b_bist_en) |-> !$past(macro_b_men) && !macro_b_men && !$past(macro_b_bist_men) && !macro_b_bist_men);

    assert property (@(posedge clk_core)
        test_mode |-> !macro_a_men && !macro_a_bist_men && !macro_a_bist_en);

    assert property (@(posedge clk_pix)
        test_mode |-> !macro_b_men && !macro_b_bist_men && !macro_b_bist_en);

    /* verilator lint_on SYNCASYNCNET */

endmodule
