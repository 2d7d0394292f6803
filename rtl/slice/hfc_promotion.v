`include "hfc_cm_rows.vh"

module hfc_promotion #(
    parameter CM_ROWS = `HFC_CM_ROWS
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,

    input  wire [27:0]           threshold,

    input  wire                  valid_s4,
    input  wire [15:0]           arrival_s4,
    input  wire [CM_ROWS*28-1:0] bytes_s4,
    input  wire [CM_ROWS*20-1:0] packets_s4,
    input  wire [CM_ROWS*16-1:0] old_arrival_s4,
    input  wire [CM_ROWS-1:0]    old_zero_s4,

    input  wire [103:0]          key_s5,
    input  wire [15:0]           length_s5,
    input  wire [7:0]            flags_s5,
    input  wire                  switch_s5,

    output wire                  promo_valid,
    output wire [231:0]          promo_data,
    input  wire                  promo_ready,

    output reg                   promotion_event,
    output reg                   drop_event,
    output reg                   suppress_event
);

    // pairwise order, the lower row wins a tie
    wire [CM_ROWS*CM_ROWS-1:0] bytes_order;
    wire [CM_ROWS*CM_ROWS-1:0] packets_order;
    wire [CM_ROWS-1:0]         bytes_winner;
    wire [CM_ROWS-1:0]         packets_winner;
    wire [CM_ROWS-1:0]         at_threshold;

    genvar i;
    genvar j;
    generate
        for (i = 0; i < CM_ROWS; i = i + 1) begin : row
            for (j = 0; j < CM_ROWS; j = j + 1) begin : other
                if (j < i) begin : lower
                    assign bytes_order[CM_ROWS*i + j] = (bytes_s4[28*i +: 28] < bytes_s4[28*j +: 28]);
                    assign packets_order[CM_ROWS*i + j] = (packets_s4[20*i +: 20] < packets_s4[20*j +: 20]);
                end else if (j > i) begin : upper
                    assign bytes_order[CM_ROWS*i + j] = (bytes_s4[28*i +: 28] <= bytes_s4[28*j +: 28]);
                    assign packets_order[CM_ROWS*i + j] = (packets_s4[20*i +: 20] <= packets_s4[20*j +: 20]);
                end else begin : same
                    assign bytes_order[CM_ROWS*i + j] = 1'b1;
                    assign packets_order[CM_ROWS*i + j] = 1'b1;
                end
            end

            assign bytes_winner[i] = &bytes_order[CM_ROWS*i +: CM_ROWS];
            assign packets_winner[i] = &packets_order[CM_ROWS*i +: CM_ROWS];
            assign at_threshold[i] = (bytes_s4[28*i +: 28] >= threshold);
        end
    endgenerate

    // minimum estimates and the arrival gap of the minimum row
    reg [27:0] min_bytes;
    reg [19:0] min_packets;
    reg [15:0] gap;
    integer    r;

    always @(*) begin
        min_bytes = 28'd0;
        min_packets = 20'd0;
        gap = 16'd0;
        for (r = 0; r < CM_ROWS; r = r + 1) begin
            min_bytes = min_bytes | ({28{bytes_winner[r]}} & bytes_s4[28*r +: 28]);
            min_packets = min_packets | ({20{packets_winner[r]}} & packets_s4[20*r +: 20]);
            gap = gap | ({16{bytes_winner[r] & ~old_zero_s4[r]}} & (arrival_s4 - old_arrival_s4[16*r +: 16]));
        end
    end

    // S5 register
    reg        candidate_s5;
    reg [15:0] bytes_feature_s5;
    reg [15:0] packets_feature_s5;
    reg [15:0] gap_s5;
    wire       estimate_clk;

    hfc_clock_gate u_estimate_gate (
        .clk         (clk),
        .enable      (valid_s4 | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (estimate_clk)
    );

    always @(posedge estimate_clk) begin
        bytes_feature_s5 <= (min_bytes[27:22] != 6'd0) ? 16'hFFFF : min_bytes[21:6];
        packets_feature_s5 <= (min_packets[19:16] != 4'd0) ? 16'hFFFF : min_packets[15:0];
        gap_s5 <= gap;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            candidate_s5 <= 1'b0;
        end else begin
            candidate_s5 <= valid_s4 & (&at_threshold);
        end
    end

    // S6 decision
    wire repeat_hit;
    wire room;
    wire send = candidate_s5 & ~repeat_hit & room;

    hfc_repeat_filter u_filter (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .key     (key_s5),
        .hit     (repeat_hit),
        .insert  (send),
        .clear   (switch_s5)
    );

    // record, key then f7 down to f0
    wire [231:0] record = {
        key_s5,
        key_s5[39:24],
        key_s5[23:8],
        8'd0,
        key_s5[7:0],
        gap_s5,
        8'd0,
        flags_s5,
        length_s5,
        packets_feature_s5,
        bytes_feature_s5
    };

    hfc_promotion_queue u_queue (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .push        (send),
        .record      (record),
        .room        (room),
        .promo_valid (promo_valid),
        .promo_data  (promo_data),
        .promo_ready (promo_ready)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            promotion_event <= 1'b0;
            drop_event <= 1'b0;
            suppress_event <= 1'b0;
        end else begin
            promotion_event <= send;
            drop_event <= candidate_s5 & ~repeat_hit & ~room;
            suppress_event <= candidate_s5 & repeat_hit;
        end
    end

endmodule
