`timescale 1ns/1ps
`include "hfc_cm_rows.vh"

module hfc_slice_tb;

    localparam logic [11:0] THRESHOLD_WORD = 12'h000;
    localparam logic [11:0] STATUS_WORD = 12'h001;
    localparam logic [11:0] DESCRIPTORS_WORD = 12'h002;
    localparam logic [11:0] PROMOTIONS_WORD = 12'h003;
    localparam logic [11:0] PROMO_DROPS_WORD = 12'h004;
    localparam logic [11:0] SUPPRESSED_WORD = 12'h005;
    localparam logic [11:0] SEED_WORD = 12'h141;
    localparam logic [31:0] THRESHOLD_RESET = 32'h0FFFFFFF;
    localparam int CM_ROWS = `HFC_CM_ROWS;
    localparam logic [27:0] THRESHOLD = 28'd1000;

    localparam int WRITE_LATENCY = 3;
    localparam int READ_LATENCY = 4;
    localparam int PROMOTION_LATENCY = 7;
    localparam int LONG_RESET = 16;
    localparam int LIMIT_CYCLES = 5000;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         desc_valid = 1'b0;
    logic [127:0] desc_data = '0;
    logic [31:0]  timestamp = '0;
    logic         epoch_switch = 1'b0;
    logic         promo_ready = 1'b1;
    logic         cfg_req = 1'b0;
    logic         cfg_write = 1'b0;
    logic [11:0]  cfg_addr = '0;
    logic [31:0]  cfg_wdata = '0;
    logic         scan_en = 1'b0;
    logic [7:0]   scan_in = '0;
    wire          promo_valid;
    wire  [231:0] promo_data;
    wire          cfg_ack;
    wire  [31:0]  cfg_rdata;
    wire  [7:0]   scan_out;

    hfc_slice dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .desc_valid   (desc_valid),
        .desc_data    (desc_data),
        .timestamp    (timestamp),
        .epoch_switch (epoch_switch),
        .promo_valid  (promo_valid),
        .promo_data   (promo_data),
        .promo_ready  (promo_ready),
        .cfg_req      (cfg_req),
        .cfg_write    (cfg_write),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .cfg_ack      (cfg_ack),
        .cfg_rdata    (cfg_rdata),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // clock and time
    real period_ns = 0.84;
    int  seed = 1;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk = ~clk;
    end

    int cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    always @(negedge clk) timestamp <= timestamp + 1;

    // failures
    int failures = 0;

    function automatic void fail(string text);
        failures++;
        $display("BENCH FAIL %s (cycle %0d)", text, cycle);
    endfunction

    function automatic void check32(string what, logic [31:0] seen, logic [31:0] expected);
        if (seen !== expected) fail($sformatf("%s: expected 0x%08h, seen 0x%08h", what, expected, seen));
    endfunction

    // promotion record, key then f7 down to f0
    function automatic logic [231:0] record(logic [103:0] key, logic [15:0] length, logic [7:0] flags,
                                            logic [27:0] bytes, logic [19:0] packets, logic [15:0] gap);
        logic [15:0] bytes_feature = (bytes[27:22] != 6'd0) ? 16'hFFFF : bytes[21:6];
        logic [15:0] packets_feature = (packets[19:16] != 4'd0) ? 16'hFFFF : packets[15:0];
        return {key, key[39:24], key[23:8], 8'd0, key[7:0], gap, 8'd0, flags, length, packets_feature, bytes_feature};
    endfunction

    // The output register is clocked in every reset cycle and loads the record that
    // the reset pipeline forms, which for an idle descriptor bus of zeros held through
    // a long reset is a zero descriptor against an empty sketch (one packet).
    localparam logic [231:0] RESET_RECORD = 232'h10000;

    // reset as the slice sees it
    // rst_n passes one register at the slice edge, so the slice logic is in reset at
    // an edge when rst_n was low at the edge before.
    logic edge_rst_n = 1'b1;
    logic edge_in_reset = 1'b0;
    logic reset_seen = 1'b0;

    always @(posedge clk) begin
        edge_in_reset <= ~edge_rst_n;
        edge_rst_n <= rst_n;
    end

    // promotion scoreboard
    logic [231:0] expected_records [$];
    int           promotions_taken = 0;
    logic         promo_stalled = 1'b0;

    always @(posedge clk) begin
        promo_stalled <= promo_valid & ~promo_ready;
        if (reset_seen && promo_valid === 1'b1 && promo_ready) begin
            promotions_taken++;
            if (expected_records.size() == 0) begin
                fail($sformatf("unexpected promotion 0x%058h", promo_data));
            end else begin
                if (promo_data !== expected_records[0]) begin
                    fail($sformatf("promotion: expected 0x%058h, seen 0x%058h", expected_records[0], promo_data));
                end
                void'(expected_records.pop_front());
            end
        end
    end

    // outputs in every cycle
    // In reset the control outputs and cfg_rdata are zero. Out of reset promo_data
    // changes only together with promo_valid high, a stalled record stays, and
    // cfg_rdata changes only with cfg_ack.
    logic [231:0] last_promo_data;
    logic [31:0]  last_cfg_rdata;

    always @(negedge clk) begin
        if (edge_in_reset) begin
            reset_seen = 1'b1;
            if (promo_valid !== 1'b0) fail("promo_valid high in reset");
            if (cfg_ack !== 1'b0) fail("cfg_ack high in reset");
            if (cfg_rdata !== 32'd0) fail($sformatf("cfg_rdata 0x%08h in reset", cfg_rdata));
        end else if (reset_seen) begin
            if (promo_valid !== 1'b1 && promo_data !== last_promo_data) begin
                fail($sformatf("promo_data changed while promo_valid is low: 0x%058h after 0x%058h", promo_data, last_promo_data));
            end
            if (promo_stalled && (promo_valid !== 1'b1 || promo_data !== last_promo_data)) begin
                fail("stalled promotion not held");
            end
            if (cfg_ack !== 1'b1 && cfg_rdata !== last_cfg_rdata) begin
                fail($sformatf("cfg_rdata changed without cfg_ack: 0x%08h after 0x%08h", cfg_rdata, last_cfg_rdata));
            end
        end
        last_promo_data = promo_data;
        last_cfg_rdata = cfg_rdata;
    end

    // stimulus
    task automatic idle(int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    task automatic send(logic [103:0] key, logic [15:0] length, logic [7:0] flags);
        @(negedge clk);
        desc_valid = 1'b1;
        desc_data = {key, length, flags};
        @(negedge clk);
        desc_valid = 1'b0;
        desc_data = '0;
    endtask

    task automatic promote(logic [103:0] key, logic [15:0] length, logic [7:0] flags);
        expected_records.push_back(record(key, length, flags, {12'd0, length}, 20'd1, 16'd0));
        send(key, length, flags);
    endtask

    task automatic cfg_access(logic write, logic [11:0] address, logic [31:0] data, output logic [31:0] answer);
        int latency = 1;

        @(negedge clk);
        cfg_req = 1'b1;
        cfg_write = write;
        cfg_addr = address;
        cfg_wdata = data;
        @(negedge clk);
        cfg_req = 1'b0;
        cfg_write = 1'b0;
        cfg_addr = '0;
        cfg_wdata = '0;
        while (cfg_ack !== 1'b1 && latency <= 16) begin
            @(negedge clk);
            latency++;
        end
        if (latency != (write ? WRITE_LATENCY : READ_LATENCY)) fail($sformatf("cfg word 0x%03h answered after %0d cycles", address, latency));
        answer = cfg_rdata;
    endtask

    task automatic cfg_read(string name, logic [11:0] address, logic [31:0] expected);
        logic [31:0] answer;

        cfg_access(1'b0, address, '0, answer);
        check32(name, answer, expected);
    endtask

    task automatic cfg_write_word(logic [11:0] address, logic [31:0] data);
        logic [31:0] answer;

        cfg_access(1'b1, address, data, answer);
    endtask

    task automatic check_counters(string when, int descriptors, int promotions, int suppressed);
        cfg_read({when, " DESCRIPTORS"}, DESCRIPTORS_WORD, descriptors);
        cfg_read({when, " PROMOTIONS"}, PROMOTIONS_WORD, promotions);
        cfg_read({when, " PROMO_DROPS"}, PROMO_DROPS_WORD, 0);
        cfg_read({when, " SUPPRESSED"}, SUPPRESSED_WORD, suppressed);
    endtask

    task automatic reset_slice(int cycles);
        @(negedge clk);
        rst_n = 1'b0;
        idle(cycles);
        rst_n = 1'b1;
        expected_records.delete();
    endtask

    task automatic check_reset_record(string when);
        if (promo_valid !== 1'b0) fail({when, ": promo_valid high"});
        if (promo_data !== RESET_RECORD) fail($sformatf("%s: promo_data 0x%058h", when, promo_data));
    endtask

    function automatic logic [103:0] random_key();
        return {$urandom(), $urandom(), $urandom(), $urandom()};
    endfunction

    // reset seeds and count-min index
    function automatic logic [63:0] draw(int count);
        logic [63:0] value = 64'h9E3779B97F4A7C15;

        for (int n = 0; n < count; n++) value = value * 64'd6364136223846793005 + 64'd1442695040888963407;
        return value;
    endfunction

    function automatic logic [103:0] cm_seed(int row, int index_bit);
        int          k = 9 * row + index_bit;
        logic [63:0] first = draw(2 * k);

        return {first[63:24], draw(2 * k + 1)};
    endfunction

    function automatic logic [8:0] cm_index(int row, logic [103:0] key);
        logic [8:0] index;

        for (int b = 0; b < 9; b++) index[b] = ^(key & cm_seed(row, b));
        return index;
    endfunction

    function automatic logic [31:0] seed_reset_word(int row = 1);
        logic [103:0] seed = cm_seed(row, 0);

        return seed[63:32];
    endfunction

    // tests
    logic [103:0] key_a;
    logic [103:0] key_b;
    logic [103:0] key_c;
    logic [103:0] key_d;
    logic [15:0]  length_a;
    logic [7:0]   flags_a;

    task automatic power_up();
        idle(LONG_RESET);
        rst_n = 1'b1;
        @(negedge clk);
        check_reset_record("after power-up reset");
        check32("cfg_rdata after power-up reset", cfg_rdata, 32'd0);

        cfg_read("THRESHOLD at reset", THRESHOLD_WORD, THRESHOLD_RESET);
        idle(4);
        cfg_read("STATUS at reset", STATUS_WORD, 32'd0);
        cfg_read("CM_SEED[1][0] word 1 at reset", SEED_WORD, seed_reset_word());

        // rows at or above CM_ROWS read 0
        for (int r = 0; r < 4; r++) begin
            cfg_read($sformatf("CM_SEED[%0d][0] word 1 at reset", r), 12'h101 + 12'h40 * r, r < CM_ROWS ? seed_reset_word(r) : 32'd0);
        end
        idle(4);
        check_reset_record("idle after power-up reset");
    endtask

    task automatic promotions();
        int latency = 0;

        cfg_write_word(THRESHOLD_WORD, {4'd0, THRESHOLD});
        cfg_read("THRESHOLD written", THRESHOLD_WORD, {4'd0, THRESHOLD});

        // first descriptor of a flow, with its latency
        expected_records.push_back(record(key_a, length_a, flags_a, {12'd0, length_a}, 20'd1, 16'd0));
        @(negedge clk);
        desc_valid = 1'b1;
        desc_data = {key_a, length_a, flags_a};
        do begin
            @(negedge clk);
            desc_valid = 1'b0;
            desc_data = '0;
            latency++;
        end while (promo_valid !== 1'b1 && latency < 20);
        if (latency != PROMOTION_LATENCY) fail($sformatf("promotion after %0d cycles", latency));
        idle(10);

        // repeat is suppressed
        send(key_a, length_a, flags_a);
        idle(12);

        // two records behind a low promo_ready
        promo_ready = 1'b0;
        promote(key_b, 16'd1000 + 16'($urandom_range(0, 8000)), 8'($urandom()));
        promote(key_c, 16'd64000 + 16'($urandom_range(0, 1000)), 8'($urandom()));
        idle(12);
        if (promo_valid !== 1'b1 || promo_data !== expected_records[0]) fail("first stalled record not at the output");
        promo_ready = 1'b1;
        idle(4);
        if (expected_records.size() != 0) fail("stalled records not delivered");
        idle(4);

        // a switch empties the filter and the count-min words
        @(negedge clk);
        epoch_switch = 1'b1;
        @(negedge clk);
        epoch_switch = 1'b0;
        idle(3);
        promote(key_a, length_a, flags_a);
        idle(12);
        cfg_read("STATUS after a switch", STATUS_WORD, 32'd1);
        check_counters("after the switch", 5, 4, 1);
    endtask

    task automatic reset_in_traffic();

        // a record waits at the output, and the last read before the reset hits a written word
        promo_ready = 1'b0;
        promote(key_d, 16'd2000, 8'h11);
        send(key_a, length_a, flags_a);
        idle(8);
        if (promo_valid !== 1'b1 || promo_data !== expected_records[0]) fail("record before the reset not at the output");

        // the seed is written after the last descriptor so that it hashes as before
        cfg_write_word(SEED_WORD, 32'h5A5A_1234);
        cfg_read("CM_SEED[1][0] word 1 written", SEED_WORD, 32'h5A5A_1234);

        // descriptors, a switch and a request in reset are ignored
        @(negedge clk);
        rst_n = 1'b0;
        idle(2);
        send(key_b, 16'd3000, 8'h22);
        epoch_switch = 1'b1;
        cfg_req = 1'b1;
        cfg_write = 1'b1;
        cfg_addr = THRESHOLD_WORD;
        cfg_wdata = 32'd5;
        @(negedge clk);
        epoch_switch = 1'b0;
        cfg_req = 1'b0;
        cfg_write = 1'b0;
        cfg_addr = '0;
        cfg_wdata = '0;
        idle(LONG_RESET - 5);
        rst_n = 1'b1;
        expected_records.delete();
        promo_ready = 1'b1;

        // a descriptor and a request in the first cycle after the reset
        @(negedge clk);
        check_reset_record("after a reset in traffic");
        check32("cfg_rdata after a reset in traffic", cfg_rdata, 32'd0);
        desc_valid = 1'b1;
        desc_data = {key_c, 16'd100, 8'h33};
        cfg_req = 1'b1;
        cfg_addr = THRESHOLD_WORD;
        @(negedge clk);
        desc_valid = 1'b0;
        desc_data = '0;
        cfg_req = 1'b0;
        cfg_addr = '0;
        idle(READ_LATENCY - 1);
        if (cfg_ack !== 1'b1) fail("no answer to the first request after the reset");
        check32("THRESHOLD after a reset in traffic", cfg_rdata, THRESHOLD_RESET);
        idle(10);

        cfg_read("STATUS after a reset in traffic", STATUS_WORD, 32'd0);
        cfg_read("CM_SEED[1][0] word 1 after a reset in traffic", SEED_WORD, seed_reset_word());
        check_counters("after a reset in traffic", 1, 0, 0);

        // the sketch reads empty and the filter is cleared
        cfg_write_word(THRESHOLD_WORD, {4'd0, THRESHOLD});
        promote(key_a, length_a, flags_a);
        idle(12);
        check_counters("after the first promotion", 2, 1, 0);
    endtask

    task automatic short_reset();
        promo_ready = 1'b0;
        promote(key_b, 16'd5000, 8'h44);
        idle(3);
        send(key_a, length_a, flags_a);

        // the slice needs rst_n low for two cycles
        reset_slice(2);
        promo_ready = 1'b1;
        idle(1);
        if (promo_valid !== 1'b0) fail("promo_valid high after a short reset");
        check32("cfg_rdata after a short reset", cfg_rdata, 32'd0);
        cfg_read("THRESHOLD after a short reset", THRESHOLD_WORD, THRESHOLD_RESET);
        check_counters("after a short reset", 0, 0, 0);

        cfg_write_word(THRESHOLD_WORD, {4'd0, THRESHOLD});
        promote(key_a, length_a, flags_a);
        idle(12);
        check_counters("after a short reset and a promotion", 1, 1, 0);
    endtask

    // A reset whose first edge follows a write by one cycle catches every row's read
    // word register from the bank port, which then shows the old word of that write.
    // With the second descriptor in the same banks, its record is formed in reset
    // against the first flow's old word and left at promo_data (two packets).
    task automatic reset_after_write();
        logic [103:0] key_x = random_key();
        logic [103:0] key_z;
        logic [15:0]  length_x = 16'($urandom_range(64, 4000));
        logic [15:0]  length_z = 16'($urandom_range(64, 4000));
        logic [7:0]   flags_z = 8'($urandom());
        logic [15:0]  arrival_x;
        logic [15:0]  arrival_z;
        logic [231:0] expected;
        int           taken;

        // another word in the same bank of every row
        do begin
            key_z = random_key();
            taken = 0;
            for (int r = 0; r < CM_ROWS; r++) begin
                if (cm_index(r, key_z) == cm_index(r, key_x) || cm_index(r, key_z)[8] != cm_index(r, key_x)[8]) taken = 1;
            end
        end while (taken);

        reset_slice(LONG_RESET);
        @(negedge clk);
        check_reset_record("after a long reset");

        // first descriptor of the flow
        @(negedge clk);
        desc_valid = 1'b1;
        desc_data = {key_x, length_x, 8'h00};
        arrival_x = timestamp[15:0];
        @(negedge clk);
        desc_valid = 1'b0;
        desc_data = '0;
        idle(12);

        // the flow again, another key two cycles later, and rst_n low for four cycles
        // from the cycle of the second write
        @(negedge clk);
        desc_valid = 1'b1;
        desc_data = {key_x, length_x, 8'h00};
        @(negedge clk);
        desc_valid = 1'b0;
        desc_data = '0;
        @(negedge clk);
        desc_valid = 1'b1;
        desc_data = {key_z, length_z, flags_z};
        arrival_z = timestamp[15:0];
        @(negedge clk);
        desc_valid = 1'b0;
        desc_data = '0;
        idle(2);
        rst_n = 1'b0;
        idle(4);
        rst_n = 1'b1;
        @(negedge clk);

        expected = record(key_z, length_z, flags_z, {12'd0, length_x} + {12'd0, length_z}, 20'd2, arrival_z - arrival_x);
        if (promo_valid !== 1'b0) fail("promo_valid high after a reset behind a write");
        if (promo_data !== expected) begin
            fail($sformatf("promo_data after a reset behind a write: expected 0x%058h, seen 0x%058h", expected, promo_data));
        end
        idle(8);
        check_counters("after a reset behind a write", 0, 0, 0);
    endtask

    // watchdog and sequence
    task automatic finish();
        if (expected_records.size() != 0) fail($sformatf("%0d promotions missing", expected_records.size()));
        $display("FIGURE cycles %0d", cycle);
        if (failures == 0) $display("BENCH PASS");
        else $display("BENCH FAIL %0d failures", failures);
        $finish;
    endtask

    initial begin
        while (cycle < LIMIT_CYCLES) @(posedge clk);
        fail("watchdog");
        finish();
    end

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        key_a = random_key();
        key_b = random_key();
        key_c = random_key();
        key_d = random_key();
        length_a = 16'd1000 + 16'($urandom_range(0, 2000));
        flags_a = 8'($urandom());

        power_up();
        promotions();
        reset_in_traffic();
        short_reset();
        reset_after_write();
        if (promotions_taken != 6) fail($sformatf("%0d promotions taken, 6 expected", promotions_taken));
        finish();
    end

endmodule
