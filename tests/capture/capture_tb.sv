`timescale 1ns/1ps

// Scan patterns with their capture cycle on a netlist, in the tester cycle of the test procedure
module capture_tb;

    localparam real PERIOD = 40.0;
    localparam real INPUT_TIME = 5.0;
    localparam real FALL = 20.0;
    localparam real STROBE = 35.0;
    localparam int RESET_CYCLES = 2;
    localparam int REPORT_LIMIT = 10;

    `include "vdb_top_instance.svh"
    `include "capture_netlist.svh"

    bit [LOAD_CYCLES - 1:0] streams [PATTERNS * CHAINS];
    logic [LOAD_CYCLES:0] unloads [PATTERNS * CHAINS];
    bit [INPUT_BITS - 1:0] inputs [PATTERNS];
    logic [OUTPUT_BITS - 1:0] outputs [PATTERNS];

    longint compared;
    longint masked;
    longint mismatches;
    longint output_compared;
    longint output_masked;
    longint output_mismatches;
    longint expected_slots;

    // One tester cycle: rising edge, inputs at 5 ns, falling edge, strobe
    task automatic tester_cycle(input bit [CHAINS - 1:0] scan_bits, input bit enable, input bit capture,
                                input int pattern, output logic [CHAINS - 1:0] scan_seen,
                                output logic [OUTPUT_BITS - 1:0] outputs_seen);
        scan_clk = 1;
        #(INPUT_TIME);
        scan_in = scan_bits;
        scan_en = enable;
        if (capture) begin
            apply_inputs(inputs[pattern]);
        end else begin
            apply_inputs('0);
            rst_core_n = 1;
            rst_pix_n = 1;
        end
        #(FALL - INPUT_TIME);
        scan_clk = 0;
        #(STROBE - FALL);
        scan_seen = scan_out;
        outputs_seen = functional_outputs;
        #(PERIOD - STROBE);
    endtask

    // Unload strobe slot of a pattern: 0 in its capture cycle, 1 + j in load cycle j of the next
    function automatic void check_unload(int pattern, int slot, logic [CHAINS - 1:0] seen);
        for (int chain = 0; chain < CHAINS; chain++) begin
            logic expected;
            int position;

            expected = unloads[pattern * CHAINS + chain][slot];
            if (expected === 1'bz) begin
                continue;
            end
            expected_slots++;
            if (expected === 1'bx) begin
                masked++;
                continue;
            end
            compared++;
            if (seen[chain] !== expected) begin
                mismatches++;
                position = CHAIN_FALLING[chain] ? CHAIN_LENGTH[chain] - 1 - slot : CHAIN_LENGTH[chain] - slot;
                if (mismatches + output_mismatches <= REPORT_LIMIT) begin
                    $display("capture %0.3f ns: pattern %0d chain %0d position %0d (%s) is %b, expected %b", $realtime,
                             pattern, chain, position, FLOP_NAME[CHAIN_START[chain] + position], seen[chain], expected);
                end
            end
        end
    endfunction

    function automatic void check_outputs(int pattern, logic [OUTPUT_BITS - 1:0] seen);
        for (int bit_index = 0; bit_index < OUTPUT_BITS; bit_index++) begin
            logic expected;

            expected = outputs[pattern][bit_index];
            if (expected === 1'bx) begin
                output_masked++;
                continue;
            end
            output_compared++;
            if (seen[bit_index] !== expected) begin
                output_mismatches++;
                if (mismatches + output_mismatches <= REPORT_LIMIT) begin
                    $display("capture %0.3f ns: pattern %0d output %s is %b, expected %b", $realtime, pattern,
                             OUTPUT_NAME[bit_index], seen[bit_index], expected);
                end
            end
        end
    endfunction

    initial begin
        logic [CHAINS - 1:0] scan_seen;
        logic [OUTPUT_BITS - 1:0] outputs_seen;
        bit [CHAINS - 1:0] scan_bits;
        longint total_slots;
        bit failed;

        $readmemb(STREAM_FILE, streams);
        $readmemb(UNLOAD_FILE, unloads);
        $readmemb(INPUT_FILE, inputs);
        $readmemb(OUTPUT_FILE, outputs);
        total_slots = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            total_slots += longint'(PATTERNS) * CHAIN_LENGTH[chain];
        end

        // Reset pulse in test mode, with every clock low when test_mode rises
        test_mode = 1;
        scan_en = 1;
        #(PERIOD);
        scan_clk = 1;
        #(INPUT_TIME);
        rst_core_n = 0;
        rst_pix_n = 0;
        #(FALL - INPUT_TIME);
        scan_clk = 0;
        #(PERIOD - FALL);
        for (int cycle = 1; cycle < RESET_CYCLES; cycle++) begin
            scan_clk = 1;
            #(FALL);
            scan_clk = 0;
            #(PERIOD - FALL);
        end

        // Load with the unload of the previous pattern, then capture; the
        // last round only unloads
        for (int pattern = 0; pattern <= PATTERNS; pattern++) begin
            for (int cycle = 0; cycle < LOAD_CYCLES; cycle++) begin
                for (int chain = 0; chain < CHAINS; chain++) begin
                    scan_bits[chain] = pattern < PATTERNS ? streams[pattern * CHAINS + chain][cycle] : 1'b0;
                end
                tester_cycle(scan_bits, 1, 0, 0, scan_seen, outputs_seen);
                if (pattern > 0) begin
                    check_unload(pattern - 1, cycle + 1, scan_seen);
                end
            end
            if (pattern < PATTERNS) begin
                tester_cycle('0, 0, 1, pattern, scan_seen, outputs_seen);
                check_unload(pattern, 0, scan_seen);
                check_outputs(pattern, outputs_seen);
            end
        end

        $display("capture chains: %0d patterns, %0d unloaded bits compared, %0d masked, %0d wrong", PATTERNS, compared,
                 masked, mismatches);
        $display("capture outputs: %0d strobed bits compared, %0d masked, %0d wrong", output_compared, output_masked,
                 output_mismatches);
        failed = mismatches != 0 || output_mismatches != 0;
        if (expected_slots != total_slots || output_compared + output_masked != longint'(PATTERNS) * OUTPUT_BITS) begin
            $display("capture count: FAIL, %0d of %0d chain bits and %0d of %0d output bits expected", expected_slots,
                     total_slots, output_compared + output_masked, longint'(PATTERNS) * OUTPUT_BITS);
            failed = 1;
        end
        $display("capture %s", failed ? "FAIL" : "PASS");
        if (failed) begin
            $error("capture check failed");
        end
        $finish;
    end

endmodule
