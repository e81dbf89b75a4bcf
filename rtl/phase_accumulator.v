// Phase accumulator for the resampler. It holds the position of the next
// pixel relative to the current sample pair and gives up to two pixels a
// cycle, each as a sample offset within the pair and a 6-bit phase. Both
// possible next positions are formed in parallel so the recurrence closes in
// one cycle. At a scheduled line start it restarts pixel numbering at 0 and
// takes the step of the new line.
module phase_accumulator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [19:0] pair_count,
    input  wire        enable,
    input  wire [21:0] step,
    input  wire        start_valid,
    input  wire [36:0] start_time,
    input  wire [19:0] mark_pair,
    input  wire        mark_arm,
    output reg  [21:0] step_now,
    output reg  [1:0]  valid,
    output reg  [1:0]  offset,
    output reg  [11:0] phase,
    output reg  [23:0] index,
    output reg         mark
);

    localparam [22:0] TWO = 23'h020000;

    // Pair of the next cycle
    reg [19:0] pair_lead;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_lead <= 20'd0;
        end else begin
            pair_lead <= pair_count;
        end
    end

    // Scheduled line start
    reg        start_pending;
    reg [19:0] start_pair;
    reg [16:0] start_position;
    reg        restart;
    reg [16:0] restart_position;

    wire [19:0] start_distance = start_pair - pair_lead;

    // A start that is already behind the accumulator restarts it at once,
    // so a late prediction cannot leave the line running for 2^20 pairs.
    // A start still pending when the loop schedules the next one is taken at
    // once too, with its own step, so that an edge displaced by more than the
    // loop's latency still gives exactly one line start.
    wire start_due = start_pending && (start_valid || start_distance == 20'd0 || start_distance[19]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_pending    <= 1'b0;
            start_pair       <= 20'd0;
            start_position   <= 17'd0;
            restart          <= 1'b0;
            restart_position <= 17'd0;
        end else begin
            restart <= start_due;
            if (start_due) begin
                restart_position <= start_position;
            end
            if (start_valid) begin
                start_pending  <= 1'b1;
                start_pair     <= start_time[36:17];
                start_position <= start_time[16:0];
            end else if (start_due) begin
                start_pending <= 1'b0;
            end
        end
    end

    // Step increments, pending and in use
    reg [21:0] step_pending;
    reg [22:0] pending_single;
    reg [21:0] pending_double;
    reg [22:0] single;
    reg [21:0] double;
    reg [11:0] count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_pending   <= 22'h010000;
            pending_single <= 23'h7F0000;
            pending_double <= 22'h000000;
            step_now       <= 22'h010000;
            single         <= 23'h7F0000;
            double         <= 22'h000000;
        end else begin
            step_pending   <= step;
            pending_single <= {1'b0, step} - TWO;
            pending_double <= {step[20:0], 1'b0} - TWO[21:0];
            if (restart) begin
                step_now <= step_pending;
                single   <= pending_single;
                double   <= pending_double;
            end
        end
    end

    // Recurrence
    reg [21:0] position;

    wire [21:0] base = restart ? {5'd0, restart_position} : position;
    wire [22:0] add_single = restart ? pending_single : single;
    wire [21:0] add_double = restart ? pending_double : double;
    wire [22:0] sum_single = {1'b0, base} + add_single;
    wire [21:0] sum_double = base + add_double;
    wire        take_first = (base[21:17] == 5'd0);
    wire        take_second = take_first && sum_single[22];
    wire [4:0]  base_pairs = base[21:17] - 5'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= 22'd0;
        end else if (!take_first) begin
            position <= {base_pairs, base[16:0]};
        end else if (take_second) begin
            position <= sum_double;
        end else begin
            position <= sum_single[21:0];
        end
    end

    // Pixel numbering, saturating at 4095
    wire [11:0] count_base = restart ? 12'd0 : count;
    wire [12:0] count_second = {1'b0, count_base} + 13'd1;
    wire [12:0] count_next = {1'b0, count_base} + {11'd0, take_second, take_first && !take_second};
    wire [11:0] index_second = count_second[12] ? 12'd4095 : count_second[11:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 12'd4095;
        end else if (count_next[12]) begin
            count <= 12'd4095;
        end else begin
            count <= count_next[11:0];
        end
    end

    // Latency probe marker
    reg armed;
    reg mark_hit;

    wire mark_taken = armed && mark_hit && take_first && enable;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed    <= 1'b0;
            mark_hit <= 1'b0;
        end else begin
            mark_hit <= (mark_pair == pair_lead) && !mark_arm;
            if (mark_arm) begin
                armed <= 1'b1;
            end else if (mark_taken) begin
                armed <= 1'b0;
            end
        end
    end

    // Pixel outputs
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid  <= 2'b00;
            offset <= 2'b00;
            phase  <= 12'd0;
            index  <= 24'd0;
            mark   <= 1'b0;
        end else begin
            valid  <= {take_second && enable, take_first && enable};
            offset <= {sum_single[16], base[16]};
            phase  <= {sum_single[15:10], base[15:10]};
            index  <= {index_second, count_base};
            mark   <= mark_taken;
        end
    end

endmodule
