`timescale 1ns/1ps

// Capture cycle of every pattern on the synthesized netlist, from a set state
module capture_reference_tb;

    localparam real LOAD_TIME = 1.0;
    localparam real INPUT_TIME = 5.0;
    localparam real FALL = 20.0;
    localparam real STROBE = 35.0;
    localparam real RISE = 40.0;
    localparam real READ_TIME = 41.0;
    localparam real RELEASE_TIME = 45.0;
    localparam real SLOT = 80.0;

    // SWAP_EDGES is the deliberate fault: scan_clk starts low, so group A
    // captures at 20 ns and group B at 40 ns.
`ifdef SWAP_EDGES
    localparam bit CLOCK_START = 0;
`else
    localparam bit CLOCK_START = 1;
`endif

    `include "vdb_top_instance.svh"
    `include "capture_reference.svh"

    bit [FLOPS - 1:0] loads [PATTERNS];
    bit [INPUT_BITS - 1:0] inputs [PATTERNS];
    logic [OUTPUT_BITS - 1:0] strobed;
    int results;

    initial begin
        $readmemb(LOAD_FILE, loads);
        $readmemb(INPUT_FILE, inputs);
        results = $fopen(RESULT_FILE, "w");
        if (results == 0) begin
            $fatal(1, "reference: cannot write %s", RESULT_FILE);
        end

        // Clock gate latches settle with scan_en high before the first slot
        test_mode = 1;
        scan_en = 1;
        #10;
        scan_clk = CLOCK_START;
        #(SLOT - 10);

        // scan_clk stays at its start level between slots, so setting the
        // state makes no clock edge
        for (int pattern = 0; pattern < PATTERNS; pattern++) begin
            #(LOAD_TIME);
            load_state(loads[pattern]);
            #(INPUT_TIME - LOAD_TIME);
            scan_en = 0;
            apply_inputs(inputs[pattern]);
            #(FALL - INPUT_TIME);
            scan_clk = !CLOCK_START;
            #(STROBE - FALL);
            strobed = functional_outputs;
            #(RISE - STROBE);
            scan_clk = CLOCK_START;
            #(READ_TIME - RISE);
            $fdisplay(results, "%0d %b %b", pattern, reference_state, strobed);
            #(RELEASE_TIME - READ_TIME);
            scan_en = 1;
            rst_core_n = 1;
            rst_pix_n = 1;
            #(SLOT - RELEASE_TIME);
        end

        $fclose(results);
        $display("reference %0d patterns, %0d flops read after the capture", PATTERNS, FLOPS);
        $display("reference PASS");
        $finish;
    end

endmodule
