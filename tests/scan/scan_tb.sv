`timescale 1ns/1ps

// Scan shift through every chain of a netlist, in the tester cycle of the test procedure
module scan_tb;

    // Each 40 ns cycle: scan_clk rises at 0 ns, inputs change at 5 ns,
    // scan_clk falls at 20 ns and scan_out is strobed at 35 ns. A second
    // strobe at 15 ns, between the edges, sees group A shifted and group B not.
    localparam real PERIOD = 40.0;
    localparam real INPUT_TIME = 5.0;
    localparam real MIDDLE_STROBE = 15.0;
    localparam real FALL = 20.0;
    localparam real LATE_STROBE = 35.0;
    localparam int EXTRA_BITS = 64;
    localparam int STATE_INTERVAL = 128;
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

    // Chains from the scan description, and every flop's output in shift order
    `include "scan_netlist.svh"

    localparam string ENABLE_PIN [6] = '{"B_BIST_EN", "A_BIST_EN", "B_BIST_MEN", "A_BIST_MEN", "B_MEN", "A_MEN"};
    localparam string CLOCK_PIN [2] = '{"B_BIST_CLK", "A_BIST_CLK"};

    // Bits shifted into each chain, oldest first, and what came out
    bit shifted [CHAINS][$];
    bit pattern [CHAINS][$];
    logic observed [CHAINS][$];
    int observed_shifts [CHAINS][$];
    int late_errors [CHAINS];
    int middle_errors [CHAINS];
    int first_error [CHAINS];
    int order_errors [CHAINS];
    int compared [CHAINS];
    int cycles;
    int watch_errors;
    bit watch_enables;
    bit watch_clocks;

    function automatic int checked_bits(int chain);
        return CHAIN_LENGTH[chain] + EXTRA_BITS;
    endfunction

    // Each chain takes scan_in on its own edge, as the description says
    function automatic void shift(bit falling);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (CHAIN_FALLING[chain] == falling) begin
                shifted[chain].push_back(scan_in[chain]);
            end
        end
    endfunction

    function automatic void strobe(bit late);
        for (int chain = 0; chain < CHAINS; chain++) begin
            int shifts;
            int index;

            shifts = shifted[chain].size();
            index = shifts - CHAIN_LENGTH[chain];
            if (late) begin
                observed[chain].push_back(scan_out[chain]);
                observed_shifts[chain].push_back(shifts);
            end
            if (index >= 0 && index < checked_bits(chain)) begin
                compared[chain] += late;
                if (scan_out[chain] !== shifted[chain][index]) begin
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
        end
    endfunction

    // Every flop against the bit that the description puts there
    function automatic void check_order();
        for (int chain = 0; chain < CHAINS; chain++) begin
            int shifts;

            shifts = shifted[chain].size();
            for (int position = 0; position < CHAIN_LENGTH[chain] && position < shifts; position++) begin
                if (chain_state[CHAIN_START[chain] + position] !== shifted[chain][shifts - 1 - position]) begin
                    order_errors[chain]++;
                    if (order_errors[chain] <= REPORT_LIMIT) begin
                        $display("scan %0.3f ns: chain %0d position %0d (%s) is %b, expected %b", $realtime, chain,
                                 position, FLOP_NAME[CHAIN_START[chain] + position],
                                 chain_state[CHAIN_START[chain] + position], shifted[chain][shifts - 1 - position]);
                    end
                end
            end
        end
    endfunction

    // The shift count after which the shifted bits come out whole, or -1
    function automatic int emerging_length(int chain);
        for (int length = 1; length <= cycles; length++) begin
            int matched = 0;
            bit same = 1;

            for (int sample = 0; sample < observed[chain].size() && same; sample++) begin
                int index = observed_shifts[chain][sample] - length;

                if (index >= 0 && index < checked_bits(chain)) begin
                    matched++;
                    same = observed[chain][sample] === shifted[chain][index];
                end
            end
            if (same && matched >= EXTRA_BITS) begin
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
        cycles++;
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
            scan_clk = 1;
            shift(0);
            #(INPUT_TIME);
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = pattern[chain][cycle];
            end
            #(MIDDLE_STROBE - INPUT_TIME);
            watch_clocks = 1;
            strobe(0);
            check_enables();
            check_clocks();
            #(FALL - MIDDLE_STROBE);
            scan_clk = 0;
            shift(1);
            #(LATE_STROBE - FALL);
            strobe(1);
            check_enables();
            check_clocks();
            if (cycle % STATE_INTERVAL == STATE_INTERVAL - 1 || cycle == cycles - 1) begin
                check_order();
            end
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
            if (late_errors[chain] + middle_errors[chain] + order_errors[chain] == 0 && compared[chain] == checked_bits(chain)) begin
                $display("%s PASS, %0d bits out bit-exact after %0d shifts, every flop in the described order", name,
                         compared[chain], CHAIN_LENGTH[chain]);
            end else if (late_errors[chain] + middle_errors[chain] == 0 && order_errors[chain] == 0) begin
                failed_chains++;
                $display("%s FAIL, %0d bits compared, %0d expected", name, compared[chain], checked_bits(chain));
            end else if (late_errors[chain] + middle_errors[chain] == 0) begin
                failed_chains++;
                $display("%s FAIL, bits out right but %0d flop samples differ from the described order", name,
                         order_errors[chain]);
            end else begin
                int length;

                failed_chains++;
                length = emerging_length(chain);
                $display("%s FAIL, %0d and %0d of %0d bits wrong at the strobes after and between the edges, the first after shift %0d; %s",
                         name, late_errors[chain], middle_errors[chain], checked_bits(chain), first_error[chain],
                         length < 0 ? "the pattern never comes out whole"
                                    : $sformatf("the pattern comes out after %0d shifts", length));
            end
        end

        if (watch_errors == 0) begin
            $display("scan macro pins: PASS, MEN, BIST_MEN, BIST_EN and BIST_CLK of both ports low at %0d macros for %0d cycles",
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
