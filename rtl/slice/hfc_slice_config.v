`include "hfc_cm_rows.vh"

module hfc_slice_config #(
    parameter CM_ROWS = `HFC_CM_ROWS
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   scan_en,

    input  wire                   cfg_req,
    input  wire                   cfg_write,
    input  wire [11:0]            cfg_addr,
    input  wire [31:0]            cfg_wdata,
    output reg                    cfg_ack,
    output reg  [31:0]            cfg_rdata,

    input  wire                   epoch,
    input  wire                   descriptor_event,
    input  wire                   promotion_event,
    input  wire                   drop_event,
    input  wire                   suppress_event,

    output reg  [27:0]            threshold,
    output wire [CM_ROWS*936-1:0] cm_seeds,
    output wire [467:0]           rs_seeds,

    output wire [1:0]             bucket_read_start,
    output wire [8:0]             bucket,
    input  wire [1:0]             bucket_read_done,
    input  wire [63:0]            bucket_read_data
);

    // request registers at the edge
    reg        request;
    reg        write;
    reg [11:0] address;
    reg [31:0] write_data;
    wire       request_clk;

    hfc_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (cfg_req | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        write <= cfg_write;
        address <= cfg_addr;
        write_data <= cfg_wdata;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            request <= 1'b0;
        end else begin
            request <= cfg_req;
        end
    end

    // decode
    wire write_strobe = request & write;
    wire bucket_space = (address[11:10] == 2'b01);
    wire bucket_read = request & ~write & bucket_space;
    wire read_strobe = request & ~write & ~bucket_space;

    assign bucket_read_start = {bucket_read & address[9], bucket_read & ~address[9]};
    assign bucket = address[8:0];

    // threshold
    wire threshold_clk;

    hfc_clock_gate u_threshold_gate (
        .clk         (clk),
        .enable      ((write_strobe & (address == 12'h000)) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (threshold_clk)
    );

    always @(posedge threshold_clk) begin
        if (!rst_n) begin
            threshold <= 28'hFFFFFFF;
        end else begin
            threshold <= write_data[27:0];
        end
    end

    // seeds
    wire [31:0] seed_read_data;

    hfc_slice_seeds #(
        .CM_ROWS (CM_ROWS)
    ) u_seeds (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .write_strobe (write_strobe),
        .read_strobe  (read_strobe),
        .address      (address),
        .write_data   (write_data),
        .read_data    (seed_read_data),
        .cm_seeds     (cm_seeds),
        .rs_seeds     (rs_seeds)
    );

    // status counters
    wire [3:0]  count_event = {suppress_event, drop_event, promotion_event, descriptor_event};
    wire [31:0] counter [0:3];

    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : status_counter
            reg  [31:0] value;
            wire        count_clk;

            hfc_clock_gate u_gate (
                .clk         (clk),
                .enable      (count_event[c] | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (count_clk)
            );

            always @(posedge count_clk) begin
                if (!rst_n) begin
                    value <= 32'd0;
                end else begin
                    value <= value + 32'd1;
                end
            end

            assign counter[c] = value;
        end
    endgenerate

    // answer flags, a read one stage behind a write
    reg write_answer;
    reg read_select;
    reg read_answer;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_answer <= 1'b0;
            read_select <= 1'b0;
            read_answer <= 1'b0;
        end else begin
            write_answer <= write_strobe;
            read_select <= read_strobe;
            read_answer <= read_select;
        end
    end

    // register select
    reg [5:0] register_select;
    wire      select_clk;

    hfc_clock_gate u_select_gate (
        .clk         (clk),
        .enable      (read_strobe | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (select_clk)
    );

    always @(posedge select_clk) begin
        register_select[0] <= (address == 12'h000);
        register_select[1] <= (address == 12'h001);
        register_select[2] <= (address == 12'h002);
        register_select[3] <= (address == 12'h003);
        register_select[4] <= (address == 12'h004);
        register_select[5] <= (address == 12'h005);
    end

    // read word stage
    wire [31:0] register_data = ({32{register_select[0]}} & {4'd0, threshold})
                              | ({32{register_select[1]}} & {31'd0, epoch})
                              | ({32{register_select[2]}} & counter[0])
                              | ({32{register_select[3]}} & counter[1])
                              | ({32{register_select[4]}} & counter[2])
                              | ({32{register_select[5]}} & counter[3])
                              | seed_read_data;

    reg [31:0] read_word;
    wire       word_clk;

    hfc_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (read_select | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        read_word <= register_data;
    end

    // answer at the edge
    wire bucket_answer = |bucket_read_done;
    wire answer_now = write_answer | read_answer | bucket_answer;
    wire answer_clk;

    hfc_clock_gate u_answer_gate (
        .clk         (clk),
        .enable      (answer_now | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (answer_clk)
    );

    always @(posedge answer_clk) begin
        if (!rst_n) begin
            cfg_rdata <= 32'd0;
        end else if (bucket_answer) begin
            cfg_rdata <= bucket_read_done[1] ? bucket_read_data[63:32] : bucket_read_data[31:0];
        end else begin
            cfg_rdata <= {32{read_answer}} & read_word;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_ack <= 1'b0;
        end else begin
            cfg_ack <= answer_now;
        end
    end

endmodule
