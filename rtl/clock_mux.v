// Clock root: functional clock, or the scan clock in test mode
module clock_mux #(
    parameter INVERT_SCAN = 0
) (
    input  wire clk_func,
    input  wire clk_scan,
    input  wire test_mode,
    output wire clk_out
);

    wire scan_edge;

    generate
        if (INVERT_SCAN) begin : g_invert
            sg13g2_inv_2 u_scan_inv (
                .A(clk_scan),
                .Y(scan_edge)
            );
        end else begin : g_plain
            assign scan_edge = clk_scan;
        end
    endgenerate

    sg13g2_mux2_2 u_mux (
        .A0(clk_func),
        .A1(scan_edge),
        .S (test_mode),
        .X (clk_out)
    );

endmodule
