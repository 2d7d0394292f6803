`include "hfc_cm_rows.vh"

module hfc_slice #(
    parameter CM_ROWS = `HFC_CM_ROWS
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         desc_valid,
    input  wire [127:0] desc_data,
    input  wire [31:0]  timestamp,
    input  wire         epoch_switch,

    output wire         promo_valid,
    output wire [231:0] promo_data,
    input  wire         promo_ready,

    input  wire         cfg_req,
    input  wire         cfg_write,
    input  wire [11:0]  cfg_addr,
    input  wire [31:0]  cfg_wdata,
    output wire         cfg_ack,
    output wire [31:0]  cfg_rdata,

    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    localparam HASHES = CM_ROWS + 2;

    // chains are stitched after placement
    assign scan_out = 8'd0;

    // reset register at the edge
    // The reset reaches every clock-gate enable in the slice, which samples it well
    // ahead of its registers, so it starts from a register here like every other input.
    reg reset_n;

    always @(posedge clk) begin
        reset_n <= rst_n;
    end

    // S0 descriptor, one key register per hash tree
    reg               valid_s0;
    reg               switch_s0;
    reg               epoch;
    reg  [15:0]       length_s0;
    reg  [7:0]        flags_s0;
    reg  [15:0]       arrival_s0;
    wire [103:0]      key_copy [0:HASHES-1];

    genvar h;
    generate
        for (h = 0; h < HASHES; h = h + 1) begin : key_register
            reg  [103:0] key;
            wire         key_clk;

            hfc_clock_gate u_gate (
                .clk         (clk),
                .enable      (desc_valid | ~reset_n),
                .test_enable (scan_en),
                .gated_clk   (key_clk)
            );

            always @(posedge key_clk) begin
                key <= desc_data[127:24];
            end

            assign key_copy[h] = key;

            if (h == HASHES - 1) begin : fields
                always @(posedge key_clk) begin
                    length_s0 <= desc_data[23:8];
                    flags_s0 <= desc_data[7:0];
                    arrival_s0 <= timestamp[15:0];
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset_n) begin
            valid_s0 <= 1'b0;
            switch_s0 <= 1'b0;
            epoch <= 1'b0;
        end else begin
            valid_s0 <= desc_valid;
            switch_s0 <= epoch_switch;
            epoch <= epoch ^ switch_s0;
        end
    end

    // descriptor pipeline S1 to S5
    reg  [4:1]   valid_pipe;
    reg  [3:1]   epoch_pipe;
    reg  [5:1]   switch_pipe;
    reg          map_epoch;
    wire [103:0] key_stage [0:5];
    wire [15:0]  length_stage [0:5];
    wire [7:0]   flags_stage [0:5];
    wire [15:0]  arrival_stage [0:4];

    assign key_stage[0] = key_copy[HASHES-1];
    assign length_stage[0] = length_s0;
    assign flags_stage[0] = flags_s0;
    assign arrival_stage[0] = arrival_s0;

    wire [4:0] valid_stage = {valid_pipe[4:1], valid_s0};

    genvar s;
    generate
        for (s = 1; s <= 5; s = s + 1) begin : stage
            reg  [103:0] key;
            reg  [15:0]  length;
            reg  [7:0]   flags;
            wire         stage_clk;

            hfc_clock_gate u_gate (
                .clk         (clk),
                .enable      (valid_stage[s-1] | ~reset_n),
                .test_enable (scan_en),
                .gated_clk   (stage_clk)
            );

            always @(posedge stage_clk) begin
                key <= key_stage[s-1];
                length <= length_stage[s-1];
                flags <= flags_stage[s-1];
            end

            assign key_stage[s] = key;
            assign length_stage[s] = length;
            assign flags_stage[s] = flags;

            if (s <= 4) begin : timed
                reg [15:0] arrival;

                always @(posedge stage_clk) begin
                    arrival <= arrival_stage[s-1];
                end

                assign arrival_stage[s] = arrival;
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!reset_n) begin
            valid_pipe <= 4'd0;
            switch_pipe <= 5'd0;
            map_epoch <= 1'b0;
        end else begin
            valid_pipe <= {valid_pipe[3:1], valid_s0};
            switch_pipe <= {switch_pipe[4:1], switch_s0};
            map_epoch <= map_epoch ^ switch_pipe[1];
        end
    end

    always @(posedge clk) begin
        epoch_pipe <= {epoch_pipe[2:1], epoch};
    end

    // configuration
    wire [27:0]           threshold;
    wire [CM_ROWS*936-1:0] cm_seeds;
    wire [467:0]          rs_seeds;
    wire [1:0]            bucket_read_start;
    wire [8:0]            bucket;
    wire [1:0]            bucket_read_done;
    wire [63:0]           bucket_read_data;
    wire                  promotion_event;
    wire                  drop_event;
    wire                  suppress_event;

    hfc_slice_config #(
        .CM_ROWS (CM_ROWS)
    ) u_config (
        .clk               (clk),
        .rst_n             (reset_n),
        .scan_en           (scan_en),
        .cfg_req           (cfg_req),
        .cfg_write         (cfg_write),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_ack           (cfg_ack),
        .cfg_rdata         (cfg_rdata),
        .epoch             (epoch),
        .descriptor_event  (valid_s0),
        .promotion_event   (promotion_event),
        .drop_event        (drop_event),
        .suppress_event    (suppress_event),
        .threshold         (threshold),
        .cm_seeds          (cm_seeds),
        .rs_seeds          (rs_seeds),
        .bucket_read_start (bucket_read_start),
        .bucket            (bucket),
        .bucket_read_done  (bucket_read_done),
        .bucket_read_data  (bucket_read_data)
    );

    // count-min rows
    wire [CM_ROWS*28-1:0] bytes_s4;
    wire [CM_ROWS*20-1:0] packets_s4;
    wire [CM_ROWS*16-1:0] old_arrival_s4;
    wire [CM_ROWS-1:0]    old_zero_s4;

    genvar r;
    generate
        for (r = 0; r < CM_ROWS; r = r + 1) begin : cm
            wire [8:0] index;

            hfc_cm_hash u_hash (
                .key   (key_copy[r]),
                .seeds (cm_seeds[936*r +: 936]),
                .index (index)
            );

            hfc_cm_row u_row (
                .clk            (clk),
                .rst_n          (reset_n),
                .scan_en        (scan_en),
                .valid_s0       (valid_s0),
                .index          (index),
                .valid_s2       (valid_pipe[2]),
                .valid_s3       (valid_pipe[3]),
                .epoch_s3       (epoch_pipe[3]),
                .length_s3      (length_stage[3]),
                .arrival_s3     (arrival_stage[3]),
                .map_epoch      (map_epoch),
                .map_clear      (switch_pipe[1]),
                .bytes_s4       (bytes_s4[28*r +: 28]),
                .packets_s4     (packets_s4[20*r +: 20]),
                .old_arrival_s4 (old_arrival_s4[16*r +: 16]),
                .old_zero_s4    (old_zero_s4[r])
            );
        end
    endgenerate

    // reversible-sketch rows
    generate
        for (r = 0; r < 2; r = r + 1) begin : rs
            wire [8:0] index;

            hfc_rs_hash u_hash (
                .key   (key_copy[CM_ROWS + r]),
                .seeds (rs_seeds[234*r +: 234]),
                .index (index)
            );

            hfc_rs_row u_row (
                .clk            (clk),
                .rst_n          (reset_n),
                .scan_en        (scan_en),
                .epoch          (epoch),
                .switch_s1      (switch_pipe[1]),
                .valid_s0       (valid_s0),
                .index          (index),
                .valid_s2       (valid_pipe[2]),
                .epoch_s2       (epoch_pipe[2]),
                .valid_s3       (valid_pipe[3]),
                .epoch_s3       (epoch_pipe[3]),
                .length_s3      (length_stage[3]),
                .cfg_read_start (bucket_read_start[r]),
                .cfg_bucket     (bucket),
                .cfg_read_done  (bucket_read_done[r]),
                .cfg_read_data  (bucket_read_data[32*r +: 32])
            );
        end
    endgenerate

    // promotion
    hfc_promotion #(
        .CM_ROWS (CM_ROWS)
    ) u_promotion (
        .clk             (clk),
        .rst_n           (reset_n),
        .scan_en         (scan_en),
        .threshold       (threshold),
        .valid_s4        (valid_pipe[4]),
        .arrival_s4      (arrival_stage[4]),
        .bytes_s4        (bytes_s4),
        .packets_s4      (packets_s4),
        .old_arrival_s4  (old_arrival_s4),
        .old_zero_s4     (old_zero_s4),
        .key_s5          (key_stage[5]),
        .length_s5       (length_stage[5]),
        .flags_s5        (flags_stage[5]),
        .switch_s5       (switch_pipe[5]),
        .promo_valid     (promo_valid),
        .promo_data      (promo_data),
        .promo_ready     (promo_ready),
        .promotion_event (promotion_event),
        .drop_event      (drop_event),
        .suppress_event  (suppress_event)
    );

endmodule
