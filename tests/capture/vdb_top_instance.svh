// Pins of vdb_top and its instance, shared by the capture benches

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
