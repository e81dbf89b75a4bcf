`timescale 1ns/1ps

// Memory BIST on a netlist in the sequence of the test procedure, watched at the macro pins
module bist_tb;

    localparam real CORE_PERIOD = 8.695;
    localparam real PIX_PERIOD = 12.121;
    localparam real PIN_TIME = 2.0;
    localparam real STROBE_TIME = 11.0;
    localparam int WORDS = 512;
    localparam int BACKGROUNDS = 2;
    // March C- reads and writes five times per word and background
    localparam int MARCH_ACCESSES = 5 * WORDS * BACKGROUNDS;
    localparam int REPORT_LIMIT = 5;

`ifdef EXPECT_FAIL
    localparam bit EXPECTED_FAIL = 1;
`else
    localparam bit EXPECTED_FAIL = 0;
`endif
`ifndef CORE_PHASE
`define CORE_PHASE 0.0
`endif
    localparam real CORE_PHASE = `CORE_PHASE;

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

    // Macros and their pins from the netlist, and the steps of the procedure
    `include "bist_netlist.svh"
    `include "bist_procedure.svh"

    // clk_core starts CORE_PHASE after clk_pix, since the entry waits for
    // the core through a synchronizer and the count depends on the phase
    initial begin
        #(CORE_PHASE);
        forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
    end

    always #(PIX_PERIOD / 2.0) clk_pix = ~clk_pix;

    localparam string PORT_RULE [4] = '{"A_MEN", "A_BIST_MEN", "B_MEN", "B_BIST_MEN"};

    int pixel_cycles;
    int rule_errors;
    bit watching;
    int writes [MACROS];
    int reads [MACROS];
    logic [MACROS - 1:0] write_armed;
    logic [MACROS - 1:0] read_armed;

    always @(posedge clk_pix) begin
        pixel_cycles++;
    end

    // Accesses at each macro's BIST port, armed from mid-cycle values
    always @(negedge clk_pix) begin
        for (int macro = 0; macro < MACROS; macro++) begin
            write_armed[macro] = macro_enables[6 * macro + 1] === 1'b1 && macro_enables[6 * macro + 3] === 1'b1
                && macro_bist_accesses[2 * macro + 1] === 1'b1;
            read_armed[macro] = macro_enables[6 * macro] === 1'b1 && macro_enables[6 * macro + 2] === 1'b1
                && macro_bist_accesses[2 * macro] === 1'b1;
        end
    end

    for (genvar macro = 0; macro < MACROS; macro++) begin : g_count
        always @(posedge macro_bist_clocks[2 * macro + 1]) begin
            if (write_armed[macro]) begin
                writes[macro]++;
            end
        end

        always @(posedge macro_bist_clocks[2 * macro]) begin
            if (read_armed[macro]) begin
                reads[macro]++;
            end
        end
    end

    // Entry and exit rule
    // A port's enable must be low at the clock edges on both sides of a
    // BIST_EN change. Port A's functional side runs on clk_core and the rest
    // on clk_pix. Each history holds the last three mid-cycle samples.
    logic [2:0] select_history [MACROS][4];
    logic [2:0] enable_history [MACROS][4];
    int samples [4];

    function automatic void sample_port(int port, int select_pin, int enable_pin);
        samples[port]++;
        for (int macro = 0; macro < MACROS; macro++) begin
            select_history[macro][port] = {select_history[macro][port][1:0], macro_enables[6 * macro + select_pin]};
            enable_history[macro][port] = {enable_history[macro][port][1:0], macro_enables[6 * macro + enable_pin]};
            if (samples[port] >= 3) begin
                logic [2:0] select;

                select = select_history[macro][port];
                if ((select[2] !== select[1] || select[1] !== select[0]) && enable_history[macro][port][1] !== 1'b0) begin
                    rule_errors++;
                    if (rule_errors <= REPORT_LIMIT) begin
                        $display("bist %0.3f ns: %s at %s is %b beside a change of BIST_EN", $realtime, PORT_RULE[port],
                                 MACRO_NAME[macro], enable_history[macro][port][1]);
                    end
                end
            end
        end
    endfunction

    // bits of macro_enables from 0: B_BIST_EN, A_BIST_EN, B_BIST_MEN, A_BIST_MEN, B_MEN, A_MEN
    always @(negedge clk_core) begin
        if (watching) begin
            sample_port(0, 1, 5);
        end
    end

    always @(negedge clk_pix) begin
        if (watching) begin
            sample_port(1, 1, 3);
            sample_port(2, 0, 4);
            sample_port(3, 0, 2);
        end
    end

    function automatic bit all_bist_enables_low();
        for (int macro = 0; macro < MACROS; macro++) begin
            if (macro_enables[6 * macro +: 2] !== 2'b00) begin
                return 0;
            end
        end
        return 1;
    endfunction

    // Sequence of the test procedure
    // Each cycle starts at a rising clk_pix edge. A step sets its pins in
    // its first cycle, and the outputs are strobed in every cycle.
    int start;
    int done_edge;
    int strobe_errors [STEPS];

    function automatic bit expected(int code, logic value);
        case (code)
            0: return value === 1'b0;
            1: return value === 1'b1;
            2: return 1;
            default: return value === EXPECTED_FAIL;
        endcase
    endfunction

    function automatic string expectation(int code);
        case (code)
            0: return "0";
            1: return "1";
            2: return "X";
            default: return $sformatf("%b", EXPECTED_FAIL);
        endcase
    endfunction

    initial begin
        int sequence_errors;
        int count_errors;
        bit failed;

        start = -1;
        done_edge = -1;
        for (int step = 0; step < STEPS; step++) begin
            for (int cycle = 0; cycle < STEP_CYCLES[step]; cycle++) begin
                @(posedge clk_pix);
                if (cycle == 0) begin
                    #(PIN_TIME);
                    if (STEP_MBIST_EN[step] && !mbist_en) begin
                        start = pixel_cycles;
                        watching = 1;
                    end
                    mbist_en = STEP_MBIST_EN[step];
                    rst_core_n = STEP_RESET_N[step];
                    rst_pix_n = STEP_RESET_N[step];
                    #(STROBE_TIME - PIN_TIME);
                end else begin
                    #(STROBE_TIME);
                end

                if (start >= 0 && done_edge < 0 && mbist_done === 1'b1) begin
                    done_edge = pixel_cycles - start;
                end
                if (!expected(STEP_DONE[step], mbist_done) || !expected(STEP_FAIL[step], mbist_fail)) begin
                    strobe_errors[step]++;
                    if (strobe_errors[step] <= REPORT_LIMIT) begin
                        $display("bist step %s cycle %0d: mbist_done %b and mbist_fail %b, expected %s and %s",
                                 STEP_NAME[step], cycle, mbist_done, mbist_fail, expectation(STEP_DONE[step]),
                                 expectation(STEP_FAIL[step]));
                    end
                end
            end
        end
        watching = 0;

        sequence_errors = 0;
        for (int step = 0; step < STEPS; step++) begin
            sequence_errors += strobe_errors[step];
        end
        if (sequence_errors == 0) begin
            $display("bist sequence: PASS, %0d steps, every strobe of mbist_done and mbist_fail as the procedure expects%s",
                     STEPS, EXPECTED_FAIL ? " with a faulty macro" : "");
        end else begin
            $display("bist sequence: FAIL, %0d strobes differ from the procedure", sequence_errors);
        end
        if (done_edge >= 0) begin
            $display("bist count: mbist_done rose on clk_pix edge %0d after mbist_en", done_edge);
        end else begin
            $display("bist count: FAIL, mbist_done never rose");
        end

        count_errors = 0;
        for (int macro = 0; macro < MACROS; macro++) begin
            if (writes[macro] != MARCH_ACCESSES || reads[macro] != MARCH_ACCESSES) begin
                count_errors++;
                $display("bist march at %s: FAIL, %0d writes and %0d reads, expected %0d each", MACRO_NAME[macro],
                         writes[macro], reads[macro], MARCH_ACCESSES);
            end
        end
        if (count_errors == 0) begin
            $display("bist march: PASS, %0d writes and %0d reads at the BIST ports of each of %0d macros",
                     MARCH_ACCESSES, MARCH_ACCESSES, MACROS);
        end
        if (rule_errors == 0) begin
            $display("bist entry and exit: PASS, MEN and BIST_MEN low beside every BIST_EN change at %0d macros", MACROS);
        end else begin
            $display("bist entry and exit: FAIL, %0d samples with an enable high beside a BIST_EN change", rule_errors);
        end
        if (all_bist_enables_low()) begin
            $display("bist exit: PASS, BIST_EN low at every macro");
        end else begin
            $display("bist exit: FAIL, BIST_EN not low at every macro");
        end

        failed = sequence_errors != 0 || done_edge < 0 || count_errors != 0 || rule_errors != 0 || !all_bist_enables_low();
        $display("bist %s", failed ? "FAIL" : "PASS");
        if (failed) begin
            $error("memory BIST check failed");
        end
        $finish;
    end

endmodule
