// Video format table, indexed by format number
module format_table (
    input  wire [3:0]  index,
    output reg  [11:0] htotal,
    output reg  [11:0] hstart,
    output reg  [11:0] hactive,
    output reg  [10:0] vstart,
    output reg  [10:0] vactive,
    output reg  [15:0] period,
    output reg  [1:0]  sync_type,
    output reg         interlaced,
    output reg  [11:0] tip_offset,
    output reg  [11:0] bp_offset
);

    localparam SYNC_BI   = 2'd1;
    localparam SYNC_TRI  = 2'd2;
    localparam SYNC_PINS = 2'd3;

    // Period, htotal, sync, hstart, hactive, vstart, vactive, interlace
    always @(*) begin
        case (index)
            4'd0:    {period, htotal, sync_type, hstart, hactive, vstart, vactive, interlaced} = {16'd14618, 12'd858,  SYNC_BI,   12'd122, 12'd720,  11'd18, 11'd240,  1'b1};
            4'd1:    {period, htotal, sync_type, hstart, hactive, vstart, vactive, interlaced} = {16'd14720, 12'd864,  SYNC_BI,   12'd132, 12'd720,  11'd22, 11'd288,  1'b1};
            4'd2:    {period, htotal, sync_type, hstart, hactive, vstart, vactive, interlaced} = {16'd7309,  12'd858,  SYNC_BI,   12'd122, 12'd720,  11'd36, 11'd480,  1'b0};
            4'd3:    {period, htotal, sync_type, hstart, hactive, vstart, vactive, interlaced} = {16'd7360,  12'd864,  SYNC_BI,   12'd132, 12'd720,  11'd44, 11'd576,  1'b0};
            4'd4:    {period, htotal, sync_type, hstart, hactive, vstart, vactive, interlaced} = {16'd5111,  12'd1650, SYNC_TRI,  12'd260, 12'd1280, 11'd25, 11'd720,  1'b0};
            4'd5:    {period, htotal, sync_type, hstart, hactive, vstart, vactive, interlaced} = {16'd6133,  12'd1980, SYNC_TRI,  12'd260, 12'd1280, 11'd25, 11'd720,  1'b0};
            4'd6:    {period, htotal, sync_type, hstart, hactive, vstart, vactive, interlaced} = {16'd6815,  12'd2200, SYNC_TRI,  12'd192, 12'd1920, 11'd20, 11'd540,  1'b1};
            4'd7:    {period, htotal, sync_type, hstart, hactive, vstart, vactive, interlaced} = {16'd8178,  12'd2640, SYNC_TRI,  12'd192, 12'd1920, 11'd20, 11'd540,  1'b1};
            4'd8:    {period, htotal, sync_type, hstart, hactive, vstart, vactive, interlaced} = {16'd3407,  12'd2200, SYNC_TRI,  12'd192, 12'd1920, 11'd41, 11'd1080, 1'b0};
            4'd9:    {period, htotal, sync_type, hstart, hactive, vstart, vactive, interlaced} = {16'd4089,  12'd2640, SYNC_TRI,  12'd192, 12'd1920, 11'd41, 11'd1080, 1'b0};
            4'd10:   {period, htotal, sync_type, hstart, hactive, vstart, vactive, interlaced} = {16'd7309,  12'd800,  SYNC_PINS, 12'd144, 12'd640,  11'd35, 11'd480,  1'b0};
            4'd11:   {period, htotal, sync_type, hstart, hactive, vstart, vactive, interlaced} = {16'd4756,  12'd1344, SYNC_PINS, 12'd296, 12'd1024, 11'd35, 11'd768,  1'b0};
            4'd12:   {period, htotal, sync_type, hstart, hactive, vstart, vactive, interlaced} = {16'd3595,  12'd1688, SYNC_PINS, 12'd360, 12'd1280, 11'd41, 11'd1024, 1'b0};
            default: {period, htotal, sync_type, hstart, hactive, vstart, vactive, interlaced} = 77'd0;
        endcase
    end

    // Measurement windows in samples from the timing edge, none for RGBHV
    always @(*) begin
        case (index)
            4'd0, 4'd1:                         {tip_offset, bp_offset} = {12'd256, 12'd1400};
            4'd2, 4'd3:                         {tip_offset, bp_offset} = {12'd256, 12'd720};
            4'd4, 4'd5, 4'd6, 4'd7, 4'd8, 4'd9: {tip_offset, bp_offset} = {12'd24,  12'd200};
            default:                            {tip_offset, bp_offset} = 24'd0;
        endcase
    end

endmodule
