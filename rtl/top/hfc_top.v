module hfc_top (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         desc0_valid,
    input  wire [127:0] desc0_data,
    input  wire         desc1_valid,
    input  wire [127:0] desc1_data,
    input  wire         desc2_valid,
    input  wire [127:0] desc2_data,
    input  wire         desc3_valid,
    input  wire [127:0] desc3_data,
    input  wire [31:0]  timestamp,

    output wire         rec_valid,
    output wire [63:0]  rec_data,
    input  wire         rec_ready,

    input  wire         pclk,
    input  wire         presetn,
    input  wire [15:0]  apb_paddr,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,

    input  wire         scan_en,
    input  wire [39:0]  scan_in,
    output wire [39:0]  scan_out
);

    // top chains are stitched after placement
    assign scan_out[39:32] = 8'd0;

    // core reset
    wire      core_reset_n;
    reg [3:0] slice_reset_n;
    reg [3:0] port_reset_n;
    reg [3:0] link_reset_n;
    reg       table_reset_n;
    reg       queue_reset_n;
    reg       forest_reset_n;
    reg       export_reset_n;
    reg       control_reset_n;

    hfc_sync u_reset_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (core_reset_n)
    );

    // reset copies
    // Every unit takes the synchronized reset from a register of its own, which the
    // placer puts among its registers and gate enables. The registers are kept, since
    // synthesis would merge copies of one signal back into one register, from which the
    // reset reached every register and the 348 gate enables through about 550 ps of
    // buffering (run top-r7).
    genvar copy;
    generate
        for (copy = 0; copy < 4; copy = copy + 1) begin : reset_copy
            (* keep *)
            always @(posedge clk) begin
                slice_reset_n[copy] <= core_reset_n;
            end

            (* keep *)
            always @(posedge clk) begin
                port_reset_n[copy] <= core_reset_n;
            end

            (* keep *)
            always @(posedge clk) begin
                link_reset_n[copy] <= core_reset_n;
            end
        end
    endgenerate

    (* keep *)
    always @(posedge clk) begin
        table_reset_n <= core_reset_n;
    end

    (* keep *)
    always @(posedge clk) begin
        queue_reset_n <= core_reset_n;
    end

    (* keep *)
    always @(posedge clk) begin
        forest_reset_n <= core_reset_n;
    end

    (* keep *)
    always @(posedge clk) begin
        export_reset_n <= core_reset_n;
    end

    (* keep *)
    always @(posedge clk) begin
        control_reset_n <= core_reset_n;
    end

    // timestamp at the north pins, only the low half reaches the slices
    reg [15:0] arrival;

    always @(posedge clk) begin
        arrival <= timestamp[15:0];
    end

    // descriptors at the west pins, released with the slices
    wire         port_valid [0:3];
    wire [127:0] port_data [0:3];
    wire [3:0]   slice_valid;
    wire [127:0] slice_data [0:3];

    hfc_descriptor_register u_port0 (
        .clk       (clk),
        .rst_n     (port_reset_n[0]),
        .scan_en   (scan_en),
        .in_valid  (desc0_valid),
        .in_data   (desc0_data),
        .out_valid (port_valid[0]),
        .out_data  (port_data[0])
    );

    hfc_descriptor_register u_port1 (
        .clk       (clk),
        .rst_n     (port_reset_n[1]),
        .scan_en   (scan_en),
        .in_valid  (desc1_valid),
        .in_data   (desc1_data),
        .out_valid (port_valid[1]),
        .out_data  (port_data[1])
    );

    hfc_descriptor_register u_port2 (
        .clk       (clk),
        .rst_n     (port_reset_n[2]),
        .scan_en   (scan_en),
        .in_valid  (desc2_valid),
        .in_data   (desc2_data),
        .out_valid (port_valid[2]),
        .out_data  (port_data[2])
    );

    hfc_descriptor_register u_port3 (
        .clk       (clk),
        .rst_n     (port_reset_n[3]),
        .scan_en   (scan_en),
        .in_valid  (desc3_valid),
        .in_data   (desc3_data),
        .out_valid (port_valid[3]),
        .out_data  (port_data[3])
    );

    // east slices through a second register in the middle column
    hfc_descriptor_register u_relay1 (
        .clk       (clk),
        .rst_n     (slice_reset_n[1]),
        .scan_en   (scan_en),
        .in_valid  (port_valid[1]),
        .in_data   (port_data[1]),
        .out_valid (slice_valid[1]),
        .out_data  (slice_data[1])
    );

    hfc_descriptor_register u_relay3 (
        .clk       (clk),
        .rst_n     (slice_reset_n[3]),
        .scan_en   (scan_en),
        .in_valid  (port_valid[3]),
        .in_data   (port_data[3]),
        .out_valid (slice_valid[3]),
        .out_data  (slice_data[3])
    );

    assign slice_valid[0] = port_valid[0];
    assign slice_data[0] = port_data[0];
    assign slice_valid[2] = port_valid[2];
    assign slice_data[2] = port_data[2];

    // slices
    wire         epoch_switch;
    wire [3:0]   promo_valid;
    wire [927:0] promo_data;
    wire [3:0]   promo_ready;
    wire [3:0]   cfg_req;
    wire         cfg_write;
    wire [11:0]  cfg_addr;
    wire [31:0]  cfg_wdata;
    wire [3:0]   cfg_ack;
    wire [127:0] cfg_rdata;

    hfc_slice u_slice0 (
        .clk          (clk),
        .rst_n        (slice_reset_n[0]),
        .desc_valid   (slice_valid[0]),
        .desc_data    (slice_data[0]),
        .timestamp    ({16'd0, arrival}),
        .epoch_switch (epoch_switch),
        .promo_valid  (promo_valid[0]),
        .promo_data   (promo_data[232*0 +: 232]),
        .promo_ready  (promo_ready[0]),
        .cfg_req      (cfg_req[0]),
        .cfg_write    (cfg_write),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .cfg_ack      (cfg_ack[0]),
        .cfg_rdata    (cfg_rdata[32*0 +: 32]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[7:0]),
        .scan_out     (scan_out[7:0])
    );

    hfc_slice u_slice1 (
        .clk          (clk),
        .rst_n        (slice_reset_n[1]),
        .desc_valid   (slice_valid[1]),
        .desc_data    (slice_data[1]),
        .timestamp    ({16'd0, arrival}),
        .epoch_switch (epoch_switch),
        .promo_valid  (promo_valid[1]),
        .promo_data   (promo_data[232*1 +: 232]),
        .promo_ready  (promo_ready[1]),
        .cfg_req      (cfg_req[1]),
        .cfg_write    (cfg_write),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .cfg_ack      (cfg_ack[1]),
        .cfg_rdata    (cfg_rdata[32*1 +: 32]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[15:8]),
        .scan_out     (scan_out[15:8])
    );

    hfc_slice u_slice2 (
        .clk          (clk),
        .rst_n        (slice_reset_n[2]),
        .desc_valid   (slice_valid[2]),
        .desc_data    (slice_data[2]),
        .timestamp    ({16'd0, arrival}),
        .epoch_switch (epoch_switch),
        .promo_valid  (promo_valid[2]),
        .promo_data   (promo_data[232*2 +: 232]),
        .promo_ready  (promo_ready[2]),
        .cfg_req      (cfg_req[2]),
        .cfg_write    (cfg_write),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .cfg_ack      (cfg_ack[2]),
        .cfg_rdata    (cfg_rdata[32*2 +: 32]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[23:16]),
        .scan_out     (scan_out[23:16])
    );

    hfc_slice u_slice3 (
        .clk          (clk),
        .rst_n        (slice_reset_n[3]),
        .desc_valid   (slice_valid[3]),
        .desc_data    (slice_data[3]),
        .timestamp    ({16'd0, arrival}),
        .epoch_switch (epoch_switch),
        .promo_valid  (promo_valid[3]),
        .promo_data   (promo_data[232*3 +: 232]),
        .promo_ready  (promo_ready[3]),
        .cfg_req      (cfg_req[3]),
        .cfg_write    (cfg_write),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .cfg_ack      (cfg_ack[3]),
        .cfg_rdata    (cfg_rdata[32*3 +: 32]),
        .scan_en      (scan_en),
        .scan_in      (scan_in[31:24]),
        .scan_out     (scan_out[31:24])
    );

    // promotion links end beside the table
    wire [3:0]   link_valid;
    wire [927:0] link_data;
    wire [3:0]   link_pop;

    genvar n;
    generate
        for (n = 0; n < 4; n = n + 1) begin : link
            wire [231:0] record;

            // the upper bytes of features f3 and f5 are zero at the slice, and the
            // slice's timing model has no arc for such pins, so they are not taken
            assign record = {promo_data[232*n+96 +: 136], 8'd0, promo_data[232*n+64 +: 24], 8'd0, promo_data[232*n +: 56]};

            hfc_skid_buffer u_skid (
                .clk        (clk),
                .rst_n      (link_reset_n[n]),
                .scan_en    (scan_en),
                .in_valid   (promo_valid[n]),
                .in_data    (record),
                .in_ready   (promo_ready[n]),
                .head_valid (link_valid[n]),
                .head_data  (link_data[232*n +: 232]),
                .pop        (link_pop[n])
            );
        end
    endgenerate

    // promotion table
    wire [831:0] set_seeds;
    wire         writeback_valid;
    wire [9:0]   writeback_entry;
    wire [1:0]   writeback_port;
    wire [3:0]   writeback_class;
    wire         writeback_taken;
    wire         table_request;
    wire [9:0]   table_entry;
    wire [1:0]   table_word;
    wire         table_taken;
    wire         table_done;
    wire [31:0]  table_data;
    wire         queue_push;
    wire [139:0] queue_data;
    wire         queue_full;
    wire         record_push;
    wire [63:0]  record_data;
    wire         lookup_event;
    wire         pending_drop_event;
    wire         repeat_drop_event;

    hfc_table u_table (
        .clk                (clk),
        .rst_n              (table_reset_n),
        .scan_en            (scan_en),
        .link_valid         (link_valid),
        .link_data          (link_data),
        .link_pop           (link_pop),
        .set_seeds          (set_seeds),
        .epoch_switch       (epoch_switch),
        .writeback_valid    (writeback_valid),
        .writeback_entry    (writeback_entry),
        .writeback_port     (writeback_port),
        .writeback_class    (writeback_class),
        .writeback_taken    (writeback_taken),
        .read_request       (table_request),
        .read_entry         (table_entry),
        .read_word          (table_word),
        .read_taken         (table_taken),
        .read_done          (table_done),
        .read_data          (table_data),
        .queue_push         (queue_push),
        .queue_data         (queue_data),
        .queue_full         (queue_full),
        .record_push        (record_push),
        .record_data        (record_data),
        .lookup_event       (lookup_event),
        .pending_drop_event (pending_drop_event),
        .repeat_drop_event  (repeat_drop_event)
    );

    // scoring queue
    wire [4:0]   queue_count;
    wire         queue_valid;
    wire [139:0] queue_head;
    wire         queue_pop;

    hfc_score_queue u_queue (
        .clk        (clk),
        .rst_n      (queue_reset_n),
        .scan_en    (scan_en),
        .push       (queue_push),
        .push_data  (queue_data),
        .full       (queue_full),
        .count      (queue_count),
        .head_valid (queue_valid),
        .head_data  (queue_head),
        .pop        (queue_pop)
    );

    // forest
    wire        forest_hold;
    wire        forest_idle;
    wire        node_request;
    wire        node_write;
    wire [2:0]  node_tree;
    wire [7:0]  node_address;
    wire [31:0] node_wdata;
    wire        node_granted;
    wire [31:0] node_rdata;

    hfc_forest u_forest (
        .clk             (clk),
        .rst_n           (forest_reset_n),
        .scan_en         (scan_en),
        .hold            (forest_hold),
        .idle            (forest_idle),
        .queue_valid     (queue_valid),
        .queue_data      (queue_head),
        .queue_pop       (queue_pop),
        .record_sent     (rec_valid & rec_ready),
        .writeback_valid (writeback_valid),
        .writeback_entry (writeback_entry),
        .writeback_port  (writeback_port),
        .writeback_class (writeback_class),
        .writeback_taken (writeback_taken),
        .node_request    (node_request),
        .node_write      (node_write),
        .node_tree       (node_tree),
        .node_address    (node_address),
        .node_wdata      (node_wdata),
        .node_granted    (node_granted),
        .node_rdata      (node_rdata)
    );

    // export
    hfc_export_fifo u_export (
        .clk       (clk),
        .rst_n     (export_reset_n),
        .scan_en   (scan_en),
        .push      (record_push),
        .record    (record_data),
        .rec_valid (rec_valid),
        .rec_data  (rec_data),
        .rec_ready (rec_ready)
    );

    // apb crossing
    wire        request;
    wire [13:0] request_address;
    wire        request_write;
    wire [31:0] request_wdata;
    wire        acknowledge;
    wire [31:0] answer_data;
    wire        answer_error;

    hfc_apb_slave u_apb (
        .pclk            (pclk),
        .presetn         (presetn),
        .scan_en         (scan_en),
        .apb_paddr       (apb_paddr),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .core_ready      (core_reset_n),
        .request         (request),
        .request_address (request_address),
        .request_write   (request_write),
        .request_wdata   (request_wdata),
        .acknowledge     (acknowledge),
        .answer_data     (answer_data),
        .answer_error    (answer_error)
    );

    hfc_control u_control (
        .clk                (clk),
        .rst_n              (control_reset_n),
        .scan_en            (scan_en),
        .request            (request),
        .request_address    (request_address),
        .request_write      (request_write),
        .request_wdata      (request_wdata),
        .acknowledge        (acknowledge),
        .answer_data        (answer_data),
        .answer_error       (answer_error),
        .forest_hold        (forest_hold),
        .epoch_switch       (epoch_switch),
        .forest_idle        (forest_idle),
        .queue_count        (queue_count),
        .lookup_event       (lookup_event),
        .pending_drop_event (pending_drop_event),
        .repeat_drop_event  (repeat_drop_event),
        .record_event       (record_push),
        .set_seeds          (set_seeds),
        .node_request       (node_request),
        .node_write         (node_write),
        .node_tree          (node_tree),
        .node_address       (node_address),
        .node_wdata         (node_wdata),
        .node_granted       (node_granted),
        .node_rdata         (node_rdata),
        .table_request      (table_request),
        .table_entry        (table_entry),
        .table_word         (table_word),
        .table_taken        (table_taken),
        .table_done         (table_done),
        .table_data         (table_data),
        .cfg_req            (cfg_req),
        .cfg_write          (cfg_write),
        .cfg_addr           (cfg_addr),
        .cfg_wdata          (cfg_wdata),
        .cfg_ack            (cfg_ack),
        .cfg_rdata          (cfg_rdata)
    );

endmodule
