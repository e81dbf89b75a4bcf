`timescale 1ns/1ps

// No output unknown during and after reset, on the RTL or a netlist
module reset_tb;

    localparam real CORE_PERIOD = 8.695;
    localparam real PIX_PERIOD = 12.121;
    localparam int RESET_CYCLES = 6;
    localparam int RUN_CYCLES = 50;
    localparam int OUTPUTS = 10;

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

    always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
    always #(PIX_PERIOD / 2.0) clk_pix = ~clk_pix;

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

    // ADC traffic, known values only
    always @(negedge clk_core) begin
        adc_sample <= {$urandom, $urandom};
        adc_hsync <= $urandom_range(1, 0);
        adc_vsync <= $urandom_range(1, 0);
    end

    // Outputs
    localparam string OUTPUT_NAME [OUTPUTS] = '{"reg_ack", "reg_rdata", "pix_hsync", "pix_vsync", "pix_de",
                                                "pix_field", "pix_data", "mbist_done", "mbist_fail", "scan_out"};

    function automatic logic [OUTPUTS - 1:0] unknown_outputs();
        return {$isunknown(scan_out), $isunknown(mbist_fail), $isunknown(mbist_done), $isunknown(pix_data),
                $isunknown(pix_field), $isunknown(pix_de), $isunknown(pix_vsync), $isunknown(pix_hsync),
                $isunknown(reg_rdata), $isunknown(reg_ack)};
    endfunction

    // 0 before the check starts, 1 in reset, 2 after the release
    int phase;
    logic [OUTPUTS - 1:0] unknown [1:2];
    real first_time [OUTPUTS][1:2];

    function automatic void sample();
        logic [OUTPUTS - 1:0] now;

        if (phase == 0) begin
            return;
        end
        now = unknown_outputs();
        for (int index = 0; index < OUTPUTS; index++) begin
            if (now[index] && !unknown[phase][index]) begin
                first_time[index][phase] = $realtime;
            end
        end
        unknown[phase] |= now;
    endfunction

    always @(negedge clk_core) begin
        sample();
    end

    always @(negedge clk_pix) begin
        sample();
    end

    initial begin
        int failed;

        unknown[1] = '0;
        unknown[2] = '0;
        #2;
        rst_core_n = 0;
        rst_pix_n = 0;
        repeat (2) @(posedge clk_pix);
        phase = 1;
        repeat (RESET_CYCLES - 2) @(posedge clk_pix);
        #1.7 rst_core_n = 1;
        #3.1 rst_pix_n = 1;
        phase = 2;
        repeat (RUN_CYCLES) @(posedge clk_pix);
        #(PIX_PERIOD / 2.0);
        phase = 0;

        failed = 0;
        for (int index = 0; index < OUTPUTS; index++) begin
            if (!unknown[1][index] && !unknown[2][index]) begin
                $display("reset %s: PASS", OUTPUT_NAME[index]);
            end else begin
                failed++;
                $display("reset %s: FAIL, X or Z%s%s%s", OUTPUT_NAME[index],
                         unknown[1][index] ? $sformatf(" in reset from %0.3f ns", first_time[index][1]) : "",
                         unknown[1][index] && unknown[2][index] ? "," : "",
                         unknown[2][index] ? $sformatf(" after the release from %0.3f ns", first_time[index][2]) : "");
            end
        end
        $display("reset %s", failed != 0 ? "FAIL" : "PASS");
        if (failed != 0) begin
            $error("%0d outputs unknown during or after reset", failed);
        end
        $finish;
    end

endmodule
