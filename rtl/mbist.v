// Memory BIST engine on the pixel clock. On a request it stops the read port,
// waits until both functional ports are idle, raises BIST_EN and runs March C-
// on all twelve macros in parallel, first with a background of zeros and then
// of ones, writing through port A and reading through port B. Exit lowers
// BIST_EN with both enables low around it and waits for the core to see it.
module mbist (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         mbist_request,
    input  wire         core_idle,
    input  wire         read_idle,
    input  wire [191:0] rd_data,
    output reg          bist_en,
    output reg          bist_clock_enable,
    output wire         bist_men_a,
    output wire         bist_wen_a,
    output reg  [8:0]   bist_addr_a,
    output wire [15:0]  bist_din_a,
    output wire         bist_men_b,
    output wire         bist_ren_b,
    output reg  [8:0]   bist_addr_b,
    output reg          read_stop,
    output reg          done,
    output reg          fail,
    output reg          active
);

    localparam [2:0] IDLE    = 3'd0;
    localparam [2:0] STOP    = 3'd1;
    localparam [2:0] ENTER   = 3'd2;
    localparam [2:0] RUN     = 3'd3;
    localparam [2:0] DRAIN   = 3'd4;
    localparam [2:0] FINISH  = 3'd5;
    localparam [2:0] EXIT    = 3'd6;
    localparam [2:0] RELEASE = 3'd7;

    reg [2:0] state;
    reg [2:0] wait_count;

    // march position
    reg       background;
    reg [2:0] element;
    reg [8:0] address;
    reg       write_phase;

    // elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0
    wire element_reads  = element != 3'd0;
    wire element_writes = element != 3'd5;
    wire descending     = element >= 3'd3;
    wire op_write       = !element_reads || write_phase;
    wire op_read        = element_reads && !write_phase;
    wire read_value     = background ^ (element == 3'd2 || element == 3'd4);
    wire write_value    = background ^ (element == 3'd1 || element == 3'd3);
    wire address_last   = descending ? address == 9'd0 : address == 9'h1FF;
    wire next_descending = element >= 3'd2;
    wire running        = state == RUN && mbist_request;

    // port registers
    reg write_access;
    reg read_access;
    reg write_data;
    reg read_expect;

    assign bist_men_a = write_access;
    assign bist_wen_a = write_access;
    assign bist_din_a = {16{write_data}};
    assign bist_men_b = read_access;
    assign bist_ren_b = read_access;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_access <= 1'b0;
            read_access  <= 1'b0;
            write_data   <= 1'b0;
            read_expect  <= 1'b0;
            bist_addr_a  <= 9'd0;
            bist_addr_b  <= 9'd0;
        end else begin
            write_access <= running && op_write;
            read_access  <= running && op_read;
            if (running) begin
                write_data  <= write_value;
                read_expect <= read_value;
                bist_addr_a <= address;
                bist_addr_b <= address;
            end
        end
    end

    // compare
    // Read data is captured beside each macro on the edge after the read, and
    // compared here on the edge after that.
    reg [1:0]  check_valid;
    reg [1:0]  check_value;
    reg [11:0] mismatch;
    reg        error_seen;

    wire [15:0] expected_word = {16{check_value[1]}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_valid <= 2'b00;
            check_value <= 2'b00;
        end else begin
            check_valid <= {check_valid[0], read_access};
            check_value <= {check_value[0], read_expect};
        end
    end

    genvar macro;
    generate
        for (macro = 0; macro < 12; macro = macro + 1) begin : g_compare
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    mismatch[macro] <= 1'b0;
                end else begin
                    mismatch[macro] <= check_valid[1] && rd_data[16 * macro +: 16] != expected_word;
                end
            end
        end
    endgenerate

    // sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state             <= IDLE;
            wait_count        <= 3'd0;
            background        <= 1'b0;
            element           <= 3'd0;
            address           <= 9'd0;
            write_phase       <= 1'b0;
            error_seen        <= 1'b0;
            bist_en           <= 1'b0;
            bist_clock_enable <= 1'b0;
            read_stop         <= 1'b0;
            done              <= 1'b0;
            fail              <= 1'b0;
            active            <= 1'b0;
        end else begin
            if (|mismatch) begin
                error_seen <= 1'b1;
            end
            case (state)
                IDLE: begin
                    if (mbist_request) begin
                        state             <= STOP;
                        bist_clock_enable <= 1'b1;
                        read_stop         <= 1'b1;
                        active            <= 1'b1;
                    end
                end

                STOP: begin
                    if (!mbist_request) begin
                        state      <= RELEASE;
                        wait_count <= 3'd0;
                    end else if (core_idle && read_idle) begin
                        state       <= ENTER;
                        bist_en     <= 1'b1;
                        background  <= 1'b0;
                        element     <= 3'd0;
                        address     <= 9'd0;
                        write_phase <= 1'b0;
                        error_seen  <= 1'b0;
                    end
                end

                ENTER: begin
                    if (!mbist_request) begin
                        state      <= EXIT;
                        wait_count <= 3'd0;
                    end else begin
                        state <= RUN;
                    end
                end

                RUN: begin
                    if (!mbist_request) begin
                        state      <= EXIT;
                        wait_count <= 3'd0;
                    end else if (op_read && element_writes) begin
                        write_phase <= 1'b1;
                    end else begin
                        write_phase <= 1'b0;
                        if (!address_last) begin
                            address <= descending ? address - 9'd1 : address + 9'd1;
                        end else if (element != 3'd5) begin
                            element <= element + 3'd1;
                            address <= next_descending ? 9'h1FF : 9'd0;
                        end else if (!background) begin
                            background <= 1'b1;
                            element    <= 3'd0;
                            address    <= 9'd0;
                        end else begin
                            state      <= DRAIN;
                            wait_count <= 3'd0;
                        end
                    end
                end

                DRAIN: begin
                    if (!mbist_request) begin
                        state      <= EXIT;
                        wait_count <= 3'd0;
                    end else if (wait_count == 3'd5) begin
                        state <= FINISH;
                        done  <= 1'b1;
                        fail  <= error_seen;
                    end else begin
                        wait_count <= wait_count + 3'd1;
                    end
                end

                FINISH: begin
                    if (!mbist_request) begin
                        state      <= EXIT;
                        wait_count <= 3'd0;
                        done       <= 1'b0;
                        fail       <= 1'b0;
                    end
                end

                // enables are already low; BIST_EN falls after two idle cycles
                EXIT: begin
                    if (wait_count == 3'd1) begin
                        state      <= RELEASE;
                        wait_count <= 3'd0;
                        bist_en    <= 1'b0;
                    end else begin
                        wait_count <= wait_count + 3'd1;
                    end
                end

                // The core drops its idle flag once it has seen both mbist_en
                // and BIST_EN low. A request that returns before that finds
                // the core still stopped and enters again.
                RELEASE: begin
                    if (wait_count != 3'd2) begin
                        wait_count <= wait_count + 3'd1;
                    end else if (!core_idle) begin
                        state             <= IDLE;
                        bist_clock_enable <= 1'b0;
                        read_stop         <= 1'b0;
                        active            <= 1'b0;
                    end else if (mbist_request) begin
                        state <= STOP;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
