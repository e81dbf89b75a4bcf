`timescale 1ns/1ps

// Scan shift through every chain of a netlist
module scan_tb;

    // In each tester cycle the inputs change at 0 ns, and scan_clk rises at
    // 10 ns and falls at 30 ns. Group A shifts on the rise and group B on the
    // fall, so scan_out is strobed once between the edges and once after.
    localparam real PERIOD = 40.0;
    localparam real RISE = 10.0;
    localparam real FALL = 30.0;
    localparam real MIDDLE_STROBE = 20.0;
    localparam real LATE_STROBE = 35.0;
    localparam int EXTRA_BITS = 64;
    localparam int REPORT_LIMIT = 5;

    logic clk_core = 0;
    logic clk_pix = 0;
    logic rst_core_n = 1;
    logic rst_pix_n = 1;
    logic [59:0] adc_sample = '0;
    logic adc_hsync = 0;
    logic adc_vsync = 0;
    logic reg_req = 0;
    logic reg_write = 0;
    logic [7:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic test_mode = 0;
    logic scan_en = 0;
    logic scan_clk = 0;
    logic [7:0] scan_in = '0;
    logic mbist_en = 0;

    wire reg_ack;
    wire [31:0] reg_rdata;
    wire [71:0] pix_data;
    wire pix_hsync;
    wire pix_vsync;
    wire pix_de;
    wire pix_field;
    wire [7:0] scan_out;
    wire mbist_done;
    wire mbist_fail;

    vdb_top dut (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .adc_sample (adc_sample),
        .adc_hsync  (adc_hsync),
        .adc_vsync  (adc_vsync),
        .reg_req    (reg_req),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .clk_pix    (clk_pix),
        .rst_pix_n  (rst_pix_n),
        .pix_data   (pix_data),
        .pix_hsync  (pix_hsync),
        .pix_vsync  (pix_vsync),
        .pix_de     (pix_de),
        .pix_field  (pix_field),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_clk   (scan_clk),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .mbist_en   (mbist_en),
        .mbist_done (mbist_done),
        .mbist_fail (mbist_fail)
    );

    // Chains, macros and their pins, written from the netlist and chain order
    `include "scan_netlist.svh"

    localparam string ENABLE_PIN [6] = '{"B_BIST_EN", "A_BIST_EN", "B_BIST_MEN", "A_BIST_MEN", "B_MEN", "A_MEN"};
    localparam string CLOCK_PIN [2] = '{"B_BIST_CLK", "A_BIST_CLK"};

    // Patterns and results
    bit pattern [CHAINS][$];
    logic observed [CHAINS][$];
    int late_errors [CHAINS];
    int middle_errors [CHAINS];
    int first_error [CHAINS];
    int cycles;
    int watch_errors;
    bit watch_enables;
    bit watch_clocks;

    function automatic int checked_bits(int chain);
        return CHAIN_LENGTH[chain] + EXTRA_BITS;
    endfunction

    function automatic void strobe(int cycle, bit late);
        for (int chain = 0; chain < CHAINS; chain++) begin
            int shifts;
            int index;

            shifts = late || !CHAIN_FALLING[chain] ? cycle + 1 : cycle;
            index = shifts - CHAIN_LENGTH[chain];
            if (late) begin
                observed[chain].push_back(scan_out[chain]);
            end
            if (index >= 0 && index < checked_bits(chain) && scan_out[chain] !== pattern[chain][index]) begin
                if (late_errors[chain] + middle_errors[chain] == 0) begin
                    first_error[chain] = shifts;
                end
                if (late) begin
                    late_errors[chain]++;
                end else begin
                    middle_errors[chain]++;
                end
            end
        end
    endfunction

    // The shift count after which the pattern comes out whole, or -1
    function automatic int emerging_length(int chain);
        for (int length = 1; length <= cycles; length++) begin
            int compared = 0;
            bit same = 1;

            for (int cycle = 0; cycle < cycles && same; cycle++) begin
                int index = cycle + 1 - length;

                if (index >= 0 && index < checked_bits(chain)) begin
                    compared++;
                    same = observed[chain][cycle] === pattern[chain][index];
                end
            end
            if (same && compared >= EXTRA_BITS) begin
                return length;
            end
        end
        return -1;
    endfunction

    // Macro enables and BIST clocks in shift
    function automatic void report_pin(string pin, int macro, logic value);
        watch_errors++;
        if (watch_errors <= REPORT_LIMIT) begin
            $display("scan %0.3f ns: %s at %s is %b", $realtime, pin, MACRO_NAME[macro], value);
        end
    endfunction

    function automatic void check_enables();
        for (int macro = 0; macro < MACROS; macro++) begin
            for (int pin = 0; pin < 6; pin++) begin
                if (macro_enables[6 * macro + pin] !== 1'b0) begin
                    report_pin(ENABLE_PIN[pin], macro, macro_enables[6 * macro + pin]);
                end
            end
        end
    endfunction

    function automatic void check_clocks();
        for (int macro = 0; macro < MACROS; macro++) begin
            for (int pin = 0; pin < 2; pin++) begin
                if (macro_bist_clocks[2 * macro + pin] !== 1'b0) begin
                    report_pin(CLOCK_PIN[pin], macro, macro_bist_clocks[2 * macro + pin]);
                end
            end
        end
    endfunction

    always @(macro_enables) begin
        if (watch_enables) begin
            check_enables();
        end
    end

    // The BIST clock gate's latch holds X until the pixel root first goes
    // low, so its output is watched from the first rising scan_clk edge on.
    always @(macro_bist_clocks) begin
        if (watch_clocks) begin
            check_clocks();
        end
    end

    // Shift
    initial begin
        int failed_chains;
        bit failed;

        void'($urandom(SEED));
        cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            cycles = cycles > CHAIN_LENGTH[chain] + checked_bits(chain) ? cycles : CHAIN_LENGTH[chain] + checked_bits(chain);
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int index = 0; index < cycles; index++) begin
                pattern[chain].push_back($urandom_range(1, 0));
            end
        end

        test_mode = 1;
        scan_en = 1;
        #(PERIOD);
        watch_enables = 1;
        check_enables();

        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = pattern[chain][cycle];
            end
            #(RISE);
            scan_clk = 1;
            #(MIDDLE_STROBE - RISE);
            strobe(cycle, 0);
            watch_clocks = 1;
            check_enables();
            check_clocks();
            #(FALL - MIDDLE_STROBE);
            scan_clk = 0;
            #(LATE_STROBE - FALL);
            strobe(cycle, 1);
            check_enables();
            check_clocks();
            #(PERIOD - LATE_STROBE);
        end
        watch_enables = 0;
        watch_clocks = 0;

        // Report
        failed_chains = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            string name;

            name = $sformatf("scan chain %0d group %s length %0d:", chain, CHAIN_FALLING[chain] ? "B" : "A",
                             CHAIN_LENGTH[chain]);
            if (late_errors[chain] + middle_errors[chain] == 0) begin
                $display("%s PASS, %0d bits out bit-exact after %0d shifts", name, checked_bits(chain), CHAIN_LENGTH[chain]);
            end else if (late_errors[chain] == 0) begin
                failed_chains++;
                $display("%s FAIL, shifts on the wrong scan_clk edge (%0d bits wrong between the edges)", name,
                         middle_errors[chain]);
            end else begin
                int length;

                failed_chains++;
                length = emerging_length(chain);
                $display("%s FAIL, %0d of %0d bits wrong, the first after shift %0d; %s", name, late_errors[chain],
                         checked_bits(chain), first_error[chain],
                         length < 0 ? "the pattern never comes out whole"
                                    : $sformatf("the pattern comes out after %0d shifts", length));
            end
        end

        if (watch_errors == 0) begin
            $display("scan macro pins: PASS, MEN, BIST_MEN, BIST_EN and BIST_CLK of both ports low at %0d macros for %0d shifts",
                     MACROS, cycles);
        end else begin
            $display("scan macro pins: FAIL, %0d samples with an enable or BIST clock of a macro not low in shift", watch_errors);
        end

        failed = failed_chains != 0 || watch_errors != 0;
        $display("scan %s", failed ? "FAIL" : "PASS");
        if (failed) begin
            $error("scan shift check failed");
        end
        $finish;
    end

endmodule
