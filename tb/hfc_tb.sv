`timescale 1ns/1ps
`include "hfc_cm_rows.vh"

module hfc_tb;

    localparam logic [15:0] ID_ADDR = 16'h0000;
    localparam logic [15:0] CTRL_ADDR = 16'h0004;
    localparam logic [15:0] STATUS_ADDR = 16'h0008;
    localparam logic [15:0] LOOKUPS_ADDR = 16'h000C;
    localparam logic [15:0] PENDING_DROPS_ADDR = 16'h0010;
    localparam logic [15:0] REPEAT_DROPS_ADDR = 16'h0014;
    localparam logic [15:0] RECORDS_ADDR = 16'h0018;
    localparam logic [31:0] ID_VALUE = 32'h48464301;
    localparam logic [31:0] THRESHOLD_RESET = 32'h0FFFFFFF;

    localparam int THRESHOLD_WORD = 12'h000;
    localparam int SLICE_STATUS_WORD = 12'h001;
    localparam int DESCRIPTORS_WORD = 12'h002;
    localparam int PROMOTIONS_WORD = 12'h003;
    localparam int PROMO_DROPS_WORD = 12'h004;
    localparam int SUPPRESSED_WORD = 12'h005;

    localparam int SWITCH_COMMAND = 8'h10;
    localparam int REWRITE_COMMAND = 8'h11;
    localparam int END_CYCLE = 24'hFFFFFF;

    localparam int CM_ROWS = `HFC_CM_ROWS;

    // the clk and pclk phases repeat every 21 pclk cycles (210 ns = 250 x 0.84 ns)
    localparam int ALIGN_PCLK = 21;

    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b0;
    logic presetn = 1'b0;
    logic [3:0] desc_valid = '0;
    logic [127:0] desc_data [4];
    logic [31:0] timestamp = '0;
    logic rec_ready = 1'b1;
    wire rec_valid;
    wire [63:0] rec_data;
    logic [15:0] apb_paddr = '0;
    logic apb_psel = 1'b0;
    logic apb_penable = 1'b0;
    logic apb_pwrite = 1'b0;
    logic [31:0] apb_pwdata = '0;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;
    logic scan_en = 1'b0;

    hfc_top dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .desc0_valid (desc_valid[0]),
        .desc0_data  (desc_data[0]),
        .desc1_valid (desc_valid[1]),
        .desc1_data  (desc_data[1]),
        .desc2_valid (desc_valid[2]),
        .desc2_data  (desc_data[2]),
        .desc3_valid (desc_valid[3]),
        .desc3_data  (desc_data[3]),
        .timestamp   (timestamp),
        .rec_valid   (rec_valid),
        .rec_data    (rec_data),
        .rec_ready   (rec_ready),
        .pclk        (pclk),
        .presetn     (presetn),
        .apb_paddr   (apb_paddr),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_en     (scan_en)
    );

    // clocks
    real period_ns = 0.84;
    int seed = 1;
    string test_name = "workload";

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // pclk starts 3.3 ns late, which is no whole number of clk periods
    initial begin
        #3.3;
        forever #5.0 pclk = ~pclk;
    end

    int cycle = 0;
    int pclk_cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;
    always @(posedge pclk) pclk_cycle <= pclk_cycle + 1;

    logic timestamp_free = 1'b1;
    always @(negedge clk) begin
        if (timestamp_free) timestamp <= timestamp + 1;
    end

    // failures
    int failures = 0;

    function automatic void fail(string text);
        failures++;
        $display("BENCH FAIL %s: %s (cycle %0d)", test_name, text, cycle);
    endfunction

    function automatic void check32(string what, logic [31:0] seen, logic [31:0] expected);
        if (seen !== expected) fail($sformatf("%s: expected 0x%08h, seen 0x%08h", what, expected, seen));
    endfunction

    // record monitor
    logic [63:0] seen_records [$];
    int seen_cycles [$];
    int rec_low_from = -1;

    always @(posedge clk) begin
        if (rec_valid && rec_ready) begin
            seen_records.push_back(rec_data);
            seen_cycles.push_back(cycle);
        end
        if (rec_low_from >= 0 && cycle >= rec_low_from && rec_valid !== 1'b0) begin
            fail("rec_valid high while the core is in reset");
        end
    end

    // APB master
    int apb_longest = 0;

    // access-phase bound in pclk cycles, by target
    function automatic int apb_limit(logic [15:0] address);
        if (address >= 16'h8000) return 7;
        if (address >= 16'h4000) return 6;
        return 5;
    endfunction

    task automatic apb(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                       output logic [31:0] rdata, output logic error);
        int waited;

        @(negedge pclk);
        apb_paddr = address;
        apb_pwrite = write;
        apb_pwdata = wdata;
        apb_psel = 1'b1;
        apb_penable = 1'b0;

        @(negedge pclk);
        apb_penable = 1'b1;

        waited = 0;
        do begin
            @(posedge pclk);
            waited++;
        end while (apb_pready !== 1'b1 && waited <= 32);
        if (waited > apb_longest) apb_longest = waited;
        if (waited > apb_limit(address)) begin
            fail($sformatf("APB access to 0x%04h took %0d pclk cycles", address, waited));
        end
        rdata = apb_prdata;
        error = apb_pslverr;

        @(negedge pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic apb_read(input logic [15:0] address, output logic [31:0] rdata);
        logic error;
        apb(1'b0, address, '0, rdata, error);
        if (error !== 1'b0) fail($sformatf("read of 0x%04h ended with pslverr", address));
    endtask

    task automatic apb_write(input logic [15:0] address, input logic [31:0] wdata);
        logic [31:0] rdata;
        logic error;
        apb(1'b1, address, wdata, rdata, error);
        if (error !== 1'b0) fail($sformatf("write of 0x%04h ended with pslverr", address));
    endtask

    task automatic expect_error(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                                input string what);
        logic [31:0] rdata;
        logic error;
        apb(write, address, wdata, rdata, error);
        if (error !== 1'b1) fail($sformatf("%s at 0x%04h: no pslverr", what, address));
        if (!write && rdata !== 32'd0) fail($sformatf("%s at 0x%04h: error read returned 0x%08h", what, address, rdata));
    endtask

    function automatic logic [15:0] slice_address(int port, int word);
        return 16'h8000 + 16'(port * 16'h2000) + 16'(word * 4);
    endfunction

    function automatic logic [15:0] bucket_address(int port, int row, int bucket);
        return slice_address(port, 12'h400 + 12'h200 * row + bucket);
    endfunction

    task automatic slice_read(input int port, input int word, output logic [31:0] rdata);
        apb_read(slice_address(port, word), rdata);
    endtask

    task automatic slice_write(input int port, input int word, input logic [31:0] wdata);
        apb_write(slice_address(port, word), wdata);
    endtask

    // forest
    logic [31:0] nodes [8][256];
    logic [47:0] forest_lines [0:511];
    logic forest_hold = 1'b1;

    task automatic load_forest(input string file, input int reverse = 0);
        logic [15:0] address;
        logic [31:0] word;
        logic [31:0] back;
        int t;
        int n;
        int count;
        int line;

        for (int i = 0; i < 512; i++) forest_lines[i] = '0;
        $readmemh(file, forest_lines);
        count = 0;
        while (count < 512 && forest_lines[count] != 0) count++;
        apb_write(CTRL_ADDR, 32'h1);
        forest_hold = 1'b1;

        // a reversed load puts tree 7 first, so a write that also lands in another tree shows
        for (int i = 0; i < count; i++) begin
            line = reverse ? count - 1 - i : i;
            address = forest_lines[line][47:32];
            word = forest_lines[line][31:0];
            t = (int'(address) - 16'h2000) / 16'h400;
            n = ((int'(address) - 16'h2000) % 16'h400) / 4;
            nodes[t][n] = word;
            apb_write(address, word);
        end

        // one read back from each tree
        for (t = 0; t < 8; t++) begin
            apb_read(16'h2000 + 16'(t * 16'h400), back);
            check32($sformatf("tree %0d node 0", t), back, nodes[t][0]);
        end
    endtask

    task automatic release_forest();
        apb_write(CTRL_ADDR, 32'h0);
        forest_hold = 1'b0;
    endtask

    function automatic logic [3:0] walk(int t, logic [15:0] features [8]);
        int node = 0;
        logic [31:0] word;
        for (int level = 0; level < 7; level++) begin
            word = nodes[t][node];
            if (word[31]) return word[3:0];
            if (features[word[30:28]] < word[27:12]) node = word[11:4];
            else node = (word[11:4] + 1) % 256;
        end
        return nodes[t][node][3:0];
    endfunction

    function automatic logic [3:0] classify(logic [15:0] features [8]);
        int votes [16];
        int best = 0;
        for (int c = 0; c < 16; c++) votes[c] = 0;
        for (int t = 0; t < 8; t++) votes[walk(t, features)]++;
        for (int c = 1; c < 16; c++) if (votes[c] > votes[best]) best = c;
        return 4'(best);
    endfunction

    function automatic logic [15:0] key_fold(logic [103:0] key);
        logic [15:0] fold = {8'd0, key[103:96]};
        for (int i = 0; i < 6; i++) fold ^= key[16 * i +: 16];
        return fold;
    endfunction

    // count-min index under the reset seeds
    logic [31:0] seed_words [0:309];

    function automatic logic [103:0] wide_seed(int k);
        return {seed_words[5 * k + 3][7:0], seed_words[5 * k + 2], seed_words[5 * k + 1], seed_words[5 * k]};
    endfunction

    function automatic logic [8:0] cm_index(logic [103:0] key, int row);
        logic [8:0] index;
        for (int b = 0; b < 9; b++) index[b] = ^(key & wide_seed(9 * row + b));
        return index;
    endfunction

    // count-min seeds in each slice, nine seeds a row
    logic [935:0] cm_seeds [4][CM_ROWS];

    task automatic reset_cm_seeds();
        for (int p = 0; p < 4; p++) for (int r = 0; r < CM_ROWS; r++) for (int b = 0; b < 9; b++) cm_seeds[p][r][104 * b +: 104] = wide_seed(9 * r + b);
    endtask

    function automatic logic [8:0] slice_cm_index(int port, logic [103:0] key, int row);
        logic [103:0] seed;
        logic [8:0] index;
        for (int b = 0; b < 9; b++) begin
            seed = cm_seeds[port][row][104 * b +: 104];
            index[b] = 1'($countones(key & seed));
        end
        return index;
    endfunction

    function automatic logic [9 * CM_ROWS - 1:0] slice_cm_words(int port, logic [103:0] key);
        logic [9 * CM_ROWS - 1:0] words;
        for (int r = 0; r < CM_ROWS; r++) words[9 * r +: 9] = slice_cm_index(port, key, r);
        return words;
    endfunction

    // every word of the key also belongs to an earlier key, so its minimum is not its own
    function automatic bit words_lifted(logic [9 * CM_ROWS - 1:0] words, logic [9 * CM_ROWS - 1:0] earlier [$]);
        bit shared;
        for (int r = 0; r < CM_ROWS; r++) begin
            shared = 0;
            foreach (earlier[i]) if (earlier[i][9 * r +: 9] == words[9 * r +: 9]) shared = 1;
            if (!shared) return 0;
        end
        return 1;
    endfunction

    // expected files
    logic [31:0] counters [0:31];
    logic [63:0] expected_list [0:4095];
    int expected [logic [63:0]];
    int expected_total;

    // the generator puts its row count in word 31 of every counters file
    task automatic load_counters(input string file);
        for (int i = 0; i < 32; i++) counters[i] = '0;
        $readmemh(file, counters);
        if (counters[31] != CM_ROWS) fail($sformatf("%s was generated for %0d count-min rows, the design has %0d", file, counters[31], CM_ROWS));
    endtask

    task automatic load_records(input string file);
        for (int i = 0; i < 4096; i++) expected_list[i] = '0;
        $readmemh(file, expected_list);
        expected.delete();
        expected_total = 0;
        for (int i = 0; i < 4096 && expected_list[i] != 0; i++) begin
            if (expected.exists(expected_list[i])) expected[expected_list[i]]++;
            else expected[expected_list[i]] = 1;
            expected_total++;
        end
    endtask

    task automatic set_thresholds();
        for (int p = 0; p < 4; p++) slice_write(p, THRESHOLD_WORD, counters[16 + p]);
    endtask

    // records seen from index first on against the expected set, as a multiset
    function automatic void compare_records(int first, string what);
        int left [logic [63:0]];
        int missing = 0;
        left = expected;
        for (int i = first; i < seen_records.size(); i++) begin
            if (left.exists(seen_records[i]) && left[seen_records[i]] > 0) begin
                left[seen_records[i]]--;
            end else begin
                fail($sformatf("%s: unexpected record 0x%016h", what, seen_records[i]));
            end
        end
        foreach (left[r]) begin
            if (left[r] > 0) begin
                missing++;
                if (missing <= 8) fail($sformatf("%s: missing record 0x%016h", what, r));
            end
        end
        if (missing > 8) fail($sformatf("%s: %0d records missing in all", what, missing));
    endfunction

    task automatic wait_records(input int count, input int limit);
        int start = cycle;
        while (seen_records.size() < count && cycle - start < limit) @(posedge clk);
        repeat (200) @(posedge clk);
    endtask

    task automatic check_counters(input string what, input int records_base, input int descriptors_base);
        logic [31:0] value;
        logic [31:0] lookups;
        logic [31:0] pending;
        logic [31:0] repeats;
        for (int p = 0; p < 4; p++) begin
            slice_read(p, DESCRIPTORS_WORD, value);
            check32($sformatf("%s DESCRIPTORS %0d", what, p), value, counters[p] + descriptors_base);
            slice_read(p, PROMOTIONS_WORD, value);
            check32($sformatf("%s PROMOTIONS %0d", what, p), value, counters[4 + p]);
            slice_read(p, SUPPRESSED_WORD, value);
            check32($sformatf("%s SUPPRESSED %0d", what, p), value, counters[8 + p]);
            slice_read(p, PROMO_DROPS_WORD, value);
            check32($sformatf("%s PROMO_DROPS %0d", what, p), value, counters[12 + p]);
        end
        apb_read(LOOKUPS_ADDR, lookups);
        check32($sformatf("%s LOOKUPS", what), lookups, counters[20]);
        apb_read(PENDING_DROPS_ADDR, pending);
        apb_read(REPEAT_DROPS_ADDR, repeats);
        check32($sformatf("%s PENDING_DROPS + REPEAT_DROPS", what), pending + repeats, counters[21]);
        apb_read(RECORDS_ADDR, value);
        check32($sformatf("%s RECORDS", what), value, counters[22] + records_base);
    endtask

    // resets
    task automatic reset_both();
        rst_n = 1'b0;
        presetn = 1'b0;
        desc_valid = '0;
        repeat (60) @(posedge clk);
        repeat (10) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        repeat (10) @(posedge clk);
        forest_hold = 1'b1;
    endtask

    task automatic setup(input string forest_file);
        reset_both();
        load_forest(forest_file);
        release_forest();
    endtask

    // wait until every promotion has been looked up and scored
    task automatic drain();
        logic [31:0] lookups;
        logic [31:0] status;
        logic [31:0] value;
        logic [31:0] sent;
        int tries = 0;
        do begin
            repeat (40) @(posedge clk);
            sent = 0;
            for (int p = 0; p < 4; p++) begin
                slice_read(p, PROMOTIONS_WORD, value);
                sent += value;
            end
            apb_read(LOOKUPS_ADDR, lookups);
            apb_read(STATUS_ADDR, status);
            tries++;
        end while ((lookups != sent || status[12:8] != 0 || !status[1]) && tries < 60);
        if (tries >= 60) fail("the table and forest did not drain");
        repeat (40) @(posedge clk);
    endtask

    task automatic switch_epoch();
        apb_write(CTRL_ADDR, {30'd0, 1'b1, forest_hold});
        repeat (32) @(posedge clk);
    endtask

    // stimulus player
    logic [159:0] stimulus [0:16383];
    int tick = 0;
    int rewrite_released = -1;

    task automatic load_stimulus(input string file);
        for (int i = 0; i < 16384; i++) stimulus[i] = {24'hFFFFFF, 136'd0};
        $readmemh(file, stimulus);
    endtask

    task automatic rewrite_forest(input string file);
        logic [31:0] status;
        int tries = 0;
        apb_write(CTRL_ADDR, 32'h1);
        forest_hold = 1'b1;
        do begin
            apb_read(STATUS_ADDR, status);
            tries++;
        end while (!status[1] && tries < 40);
        if (!status[1]) fail("the forest did not go idle under hold");
        load_forest(file, 1);

        // the core clears the hold inside the write, before pready returns
        rewrite_released = cycle;
        release_forest();
    endtask

    task automatic play(input int stop_tick = -1);
        int index = 0;
        int code;
        timestamp_free = 1'b0;
        tick = 0;
        while (stimulus[index][159:136] != END_CYCLE && (stop_tick < 0 || tick < stop_tick)) begin
            @(negedge clk);
            desc_valid = '0;
            while (stimulus[index][159:136] == 24'(tick)) begin
                code = int'(stimulus[index][135:128]);
                if (code == SWITCH_COMMAND) begin
                    drain();
                    switch_epoch();
                    @(negedge clk);
                end else if (code == REWRITE_COMMAND) begin
                    rewrite_forest("tests/cases/forest_rewrite.hex");
                    @(negedge clk);
                end else begin
                    desc_valid[code] = 1'b1;
                    desc_data[code] = stimulus[index][127:0];
                end
                index++;
            end
            timestamp = 32'(tick);
            tick++;
        end
        @(negedge clk);
        desc_valid = '0;
        timestamp_free = 1'b1;
    endtask

    // random descriptors, used where the content does not matter
    logic traffic_stop = 1'b0;

    task automatic random_traffic(input int cycles);
        traffic_stop = 1'b0;
        for (int c = 0; c < cycles && !traffic_stop; c++) begin
            @(negedge clk);
            if (traffic_stop) break;
            for (int p = 0; p < 4; p++) begin
                desc_valid[p] = (c % 2 == 0) ? 1'($urandom_range(0, 3) != 0) : 1'b0;
                desc_data[p] = {$urandom(), $urandom(), $urandom(), $urandom()};
            end
        end

        // a stopped run clears its strobes at once, so the probes that follow the release own the next edge
        if (!traffic_stop) @(negedge clk);
        desc_valid = '0;
    endtask

    // one descriptor on every port in each listed cycle after the core reset is released
    task automatic probe_ports(input int first, input int count, output int sent);
        sent = 0;
        for (int c = 1; c < first + 2 * count; c++) begin
            for (int p = 0; p < 4; p++) begin
                desc_valid[p] = (c >= first && (c - first) % 2 == 0);
                desc_data[p] = {32'h0A000001 + 32'(p), 32'h0A0000FE, 16'd1000, 16'd80, 8'd6, 16'd64, 8'd0};
            end
            if (c >= first && (c - first) % 2 == 0) sent++;
            @(negedge clk);
        end
        desc_valid = '0;
    endtask

    // descriptors of every probe counted alike on all four ports
    task automatic check_probes(input int sent, input int ignored, output int counted);
        logic [31:0] value [4];
        for (int p = 0; p < 4; p++) slice_read(p, DESCRIPTORS_WORD, value[p]);
        counted = int'(value[0]);
        $display("FIGURE probes_ignored %0d", sent - counted);
        for (int p = 1; p < 4; p++) begin
            check32($sformatf("descriptors after reset, port %0d against port 0", p), value[p], value[0]);
        end
        if (counted != sent - ignored) begin
            fail($sformatf("%0d of %0d descriptors after reset counted, expected %0d", counted, sent, sent - ignored));
        end
    endtask

    task automatic release_core_reset();
        @(negedge clk);
        rst_n = 1'b1;
        rec_low_from = -1;
    endtask

    task automatic assert_core_reset();
        @(negedge clk);
        rst_n = 1'b0;
        rec_low_from = cycle + 4;
    endtask

    // the record check used by the workload-style runs
    task automatic run_model_case(input string name, input string forest_file);
        int first;
        load_counters({"tests/cases/", name, "_counters.hex"});
        load_records({"tests/cases/", name, "_records.hex"});
        load_stimulus({"tests/cases/", name, "_stimulus.hex"});
        setup(forest_file);
        set_thresholds();
        first = seen_records.size();
        play();
        wait_records(first + expected_total, 20000);
        drain();
        compare_records(first, name);
        check_counters(name, 0, 0);
    endtask

    // runs
    task automatic test_workload();
        int first;
        int last;
        real interval;
        logic [31:0] value;
        int sent = 0;
        int counted = 0;

        fork
            run_model_case("workload", "tests/cases/forest.hex");
            begin
                logic [31:0] status;
                int busy = 0;
                while (tick < 300) @(posedge clk);

                // with two or more flows queued the forest cannot be idle
                while (tick < 620) begin
                    apb_read(STATUS_ADDR, status);
                    if (status[12:8] >= 2) begin
                        busy++;
                        if (status[1]) fail($sformatf("STATUS 0x%08h shows an idle forest with flows queued", status));
                    end
                end
                if (busy < 3) fail($sformatf("only %0d STATUS reads in the burst found flows queued", busy));
            end
        join

        for (int p = 0; p < 4; p++) begin
            slice_read(p, DESCRIPTORS_WORD, value);
            counted += int'(value);
            sent += int'(counters[p]);
        end
        $display("FIGURE lost_descriptors %0d", sent - counted);
        if (sent != counted) fail("descriptors lost");

        first = int'(counters[24]);
        last = int'(counters[25]);
        if (seen_records.size() <= last) begin
            fail("too few records to measure the scoring interval");
        end else begin
            interval = real'(seen_cycles[last] - seen_cycles[first]) / real'(last - first);
            $display("FIGURE score_interval_cycles %0.2f", interval);
            if (interval > 8.0) fail($sformatf("scoring interval %0.2f cycles", interval));
        end
        $display("FIGURE cycles %0d", cycle);
    endtask

    task automatic test_bank();
        logic [47:0] lines [0:511];
        logic [31:0] value;
        run_model_case("bank", "tests/cases/forest.hex");
        for (int i = 0; i < 512; i++) lines[i] = '0;
        $readmemh("tests/cases/bank_buckets.hex", lines);
        for (int i = 0; i < 512 && lines[i] != 0; i++) begin
            apb_read(lines[i][47:32], value);
            check32($sformatf("frozen bucket at 0x%04h", lines[i][47:32]), value, lines[i][31:0]);
        end

        // bank 1, frozen by the second switch
        for (int p = 0; p < 4; p++) for (int r = 0; r < 2; r++) for (int b = 0; b < 9; b++) rs_seeds[p][r][b] = seed_words[5 * (36 + 9 * r + b) + 4][25:0];
        check_frozen_groups("epoch 1 bank");

        // every seed word written, each seen in the buckets of bank 0
        for (int p = 0; p < 4; p++) begin
            for (int r = 0; r < 2; r++) begin
                for (int b = 0; b < 9; b++) begin
                    rs_seeds[p][r][b] = seed_pattern(p, 12'h200 + 12'h10 * r + b, 26);
                    slice_write(p, 12'h200 + 12'h10 * r + b, rs_seeds[p][r][b]);
                end
            end
        end
        check_frozen_groups("written seeds");

        // first write of an epoch, and words left from an earlier epoch, in each bank
        check_first_write();
        check_first_write();
        check_stale_words();
        check_stale_words();

        check_written_cm_seeds();
    endtask

    // The bank's last write of two epochs ago hit the same bucket, and its retired
    // word must not be forwarded once the switch has cleared the bank's map.
    task automatic check_first_write();
        logic [103:0] last_key [4];
        logic [103:0] key [4];
        logic [31:0] value;
        int row;

        for (int p = 0; p < 4; p++) begin
            last_key[p] = random_key();
            send(p, last_key[p], 300 + p, 0);
        end
        switch_epoch();
        switch_epoch();

        // the new key takes the last key's bucket, in row 0 on ports 0 and 2 and in row 1 on ports 1 and 3
        for (int p = 0; p < 4; p++) begin
            row = p % 2;
            do key[p] = random_key();
            while (rs_index(p, key[p], row) != rs_index(p, last_key[p], row) || key[p] == last_key[p]);
            send(p, key[p], 500 + p, 0);
        end
        switch_epoch();

        for (int p = 0; p < 4; p++) begin
            for (int r = 0; r < 2; r++) begin
                apb_read(bucket_address(p, r, rs_index(p, key[p], r)), value);
                check32($sformatf("first write of the epoch: slice %0d row %0d bucket %0d", p, r, rs_index(p, key[p], r)), value, 500 + p);
            end
        end
    endtask

    // Words written two epochs ago, and not in the epoch just frozen, read as zero while
    // the active bank writes the same words. One key a valid-map group of row 0.
    task automatic check_stale_words();
        logic [103:0] keys [4][8];
        logic [103:0] group_keys [4];
        logic [31:0] value;

        for (int p = 0; p < 4; p++) begin
            for (int g = 0; g < 8; g++) begin
                do keys[p][g] = random_key();
                while (rs_index(p, keys[p][g], 0) / 64 != g);
            end
        end
        // written, then an epoch of the same bank without them, then the other bank writes them
        for (int pass = 0; pass < 2; pass++) begin
            for (int g = 0; g < 8; g++) begin
                for (int p = 0; p < 4; p++) group_keys[p] = keys[p][g];
                send_all(group_keys, 200 + g);
            end
            if (pass == 0) begin
                switch_epoch();
                switch_epoch();
                switch_epoch();
            end
        end
        repeat (20) @(posedge clk);

        for (int i = 0; i < 64; i++) begin
            int p = i / 16;
            int g = i / 2 % 8;
            int r = i % 2;
            apb_read(bucket_address(p, r, rs_index(p, keys[p][g], r)), value);
            check32($sformatf("stale word: slice %0d row %0d bucket %0d", p, r, rs_index(p, keys[p][g], r)), value, 0);
        end
    endtask

    // count-min seeds written as the complement of their reset values, so that
    // every seed bit is used at both values over the runs
    task automatic check_written_cm_seeds();
        logic [103:0] keys [4];
        logic [63:0] record;
        int first;
        int count;

        for (int p = 0; p < 4; p++) for (int r = 0; r < CM_ROWS; r++) for (int b = 0; b < 9; b++) cm_seeds[p][r][104 * b +: 104] = ~wide_seed(9 * r + b);

        // one loop over every word, which the simulator does not unroll
        for (int i = 0; i < 4 * CM_ROWS * 36; i++) begin
            int p = i / (CM_ROWS * 36);
            int r = i / 36 % CM_ROWS;
            slice_write(p, 12'h100 + 12'h40 * r + 4 * (i / 4 % 9) + i % 4, 32'(cm_seeds[p][r] >> (104 * (i / 4 % 9) + 32 * (i % 4))));
        end

        // every partner, then the key, which reaches the threshold only on its shared words
        make_shared_keys();
        for (int p = 0; p < 4; p++) slice_write(p, THRESHOLD_WORD, 1000);
        first = seen_records.size();
        for (int n = 0; n < (CM_ROWS + 1) * SHARED_KEYS; n++) begin
            int i = n / (CM_ROWS + 1);
            int r = n % (CM_ROWS + 1);
            for (int p = 0; p < 4; p++) keys[p] = r == CM_ROWS ? shared_key[p][i] : shared_partner[p][i][r];
            send_all(keys, r == CM_ROWS ? 400 : 600);

            // four flows every 32 cycles, the forest's rate
            if (r == CM_ROWS) repeat (30 - 2 * CM_ROWS) @(negedge clk);
        end
        wait_records(first + 4 * SHARED_KEYS, 4000);
        for (int n = 0; n < 4 * SHARED_KEYS; n++) begin
            int p = n / SHARED_KEYS;
            int i = n % SHARED_KEYS;
            count = records_of(first, p, shared_key[p][i], record);
            if (count != 1) fail($sformatf("written seeds: port %0d key %0d: %0d records", p, i, count));
            else check32($sformatf("written seeds: port %0d key %0d f0 and f1", p, i), record[47:16], {16'(1000 / 64), 16'd2});
        end
        check32("records under the written count-min seeds", 32'(seen_records.size() - first), 4 * SHARED_KEYS);
    endtask

    // reversible-sketch bucket of a key under the given seeds
    logic [25:0] rs_seeds [4][2][9];

    function automatic logic [8:0] rs_index(int port, logic [103:0] key, int row);
        logic [25:0] words [4];
        logic [8:0] index;
        words = '{key[103:78], key[77:52], key[51:26], key[25:0]};
        for (int b = 0; b < 9; b++) index[b] = ^(words[b >= 6 ? 0 : 3 - b / 2] & rs_seeds[port][row][b]);
        return index;
    endfunction

    // keys over every valid-map group of both rows in every slice, then the bank frozen by a switch
    task automatic check_frozen_groups(input string what);
        logic [103:0] keys [4][48];
        int length [4][48];
        int count [4];
        logic [7:0] covered [4][2];
        logic [103:0] key;
        logic [31:0] value;
        logic [31:0] sum;

        for (int p = 0; p < 4; p++) begin
            count[p] = 0;
            covered[p][0] = '0;
            covered[p][1] = '0;
            while ((covered[p][0] != 8'hFF || covered[p][1] != 8'hFF) && count[p] < 48) begin
                key = random_key();
                if (!covered[p][0][rs_index(p, key, 0) / 64] || !covered[p][1][rs_index(p, key, 1) / 64]) begin
                    covered[p][0][rs_index(p, key, 0) / 64] = 1'b1;
                    covered[p][1][rs_index(p, key, 1) / 64] = 1'b1;
                    keys[p][count[p]] = key;
                    length[p][count[p]] = 100 + 3 * count[p];
                    count[p]++;
                end
            end
        end
        for (int i = 0; i < 48; i++) begin
            for (int p = 0; p < 4; p++) if (i < count[p]) send(p, keys[p][i], length[p][i], 0);
        end
        switch_epoch();

        for (int p = 0; p < 4; p++) begin
            for (int i = 0; i < count[p]; i++) begin
                for (int r = 0; r < 2; r++) begin
                    sum = 0;
                    for (int k = 0; k < count[p]; k++) if (rs_index(p, keys[p][k], r) == rs_index(p, keys[p][i], r)) sum += length[p][k];
                    apb_read(bucket_address(p, r, rs_index(p, keys[p][i], r)), value);
                    check32($sformatf("%s: slice %0d row %0d bucket %0d", what, p, r, rs_index(p, keys[p][i], r)), value, sum);
                end
            end
        end
    endtask

    task automatic test_readout();
        logic [31:0] frozen [0:1023];
        logic [31:0] value;
        logic [103:0] candidate [0:255];
        logic [103:0] entry_key;
        logic [31:0] heavy;
        int index;
        int rows [2];
        int recovered;
        int misses;
        logic [103:0] lines [0:511];

        run_model_case("readout", "tests/cases/forest.hex");

        // whole frozen bank of slice 0
        $readmemh("tests/cases/readout_frozen.hex", frozen);
        for (int row = 0; row < 2; row++) begin
            for (int bucket = 0; bucket < 512; bucket++) begin
                apb_read(bucket_address(0, row, bucket), value);
                check32($sformatf("slice 0 row %0d bucket %0d", row, bucket), value, frozen[512 * row + bucket]);
                frozen[512 * row + bucket] = value;
            end
        end

        // candidates: the table's keys and keys already known
        for (int i = 0; i < 512; i++) lines[i] = '0;
        $readmemh("tests/cases/readout_candidates.hex", lines);
        heavy = lines[0][31:0];
        recovered = 0;
        misses = 0;
        for (int i = 1; i + 1 < 512 && lines[i] != 0; i += 2) begin
            index = int'(lines[i + 1][27:18]);
            rows[0] = int'(lines[i + 1][8:0]);
            rows[1] = int'(lines[i + 1][17:9]);
            if (!lines[i + 1][30]) begin
                for (int w = 0; w < 4; w++) begin
                    apb_read(16'h4000 + 16'(16 * index + 4 * w), value);
                    if (w < 3) entry_key[32 * w +: 32] = value;
                    else begin
                        entry_key[103:96] = value[7:0];
                        if (!value[8]) fail($sformatf("table entry %0d not valid", index));
                    end
                end
                if (entry_key !== lines[i]) fail($sformatf("table entry %0d holds %h, expected %h", index, entry_key, lines[i]));
            end
            if (frozen[rows[0]] >= heavy && frozen[512 + rows[1]] >= heavy) begin
                recovered++;
                if (!lines[i + 1][31]) fail($sformatf("key %h recovered, the model rules it out", lines[i]));
            end else begin
                misses++;
                if (lines[i + 1][31]) fail($sformatf("key %h not recovered", lines[i]));
            end
        end
        $display("FIGURE recovered_keys %0d", recovered);
        $display("FIGURE candidate_misses %0d", misses);
    endtask

    task automatic test_set_conflict();
        int first;
        load_counters("tests/cases/set_conflict_counters.hex");
        load_records("tests/cases/set_conflict_records.hex");
        load_stimulus("tests/cases/set_conflict_stimulus.hex");
        setup("tests/cases/forest.hex");
        set_thresholds();
        first = seen_records.size();
        @(negedge clk);
        rec_ready = 1'b0;
        play();
        repeat (400) @(posedge clk);
        if (rec_valid !== 1'b1) fail("no record waiting while rec_ready is low");
        if (seen_records.size() != first) fail("a record left while rec_ready was low");

        // 16 flows hold the export places, the fifth key of the full set waits in its skid buffer
        begin
            logic [31:0] value;
            apb_read(LOOKUPS_ADDR, value);
            check32("LOOKUPS while the fifth key of the set waits", value, counters[20] - 1);
            apb_read(STATUS_ADDR, value);
            check32("STATUS queue and idle while rec_ready is low", {value[12:8], value[1]}, {5'(counters[22] - 16 - 1), 1'b1});
        end
        @(negedge clk);
        rec_ready = 1'b1;
        wait_records(first + expected_total, 5000);
        drain();
        compare_records(first, "set_conflict");
        check_counters("set_conflict", 0, 0);
    endtask

    task automatic test_tree_rewrite();
        logic [127:0] pairs [0:1023];
        int used [1024];
        int count = 0;
        int old_count = 0;
        int new_count = 0;
        int found;
        logic [63:0] record;
        int first;

        load_counters("tests/cases/rewrite_counters.hex");
        load_stimulus("tests/cases/rewrite_stimulus.hex");
        for (int i = 0; i < 1024; i++) pairs[i] = '0;
        $readmemh("tests/cases/rewrite_pairs.hex", pairs);
        while (count < 1024 && pairs[count] != 0) count++;
        setup("tests/cases/forest.hex");
        set_thresholds();
        first = seen_records.size();
        play();
        wait_records(first + count, 20000);
        drain();
        if (rewrite_released < 0) fail("the stimulus held no rewrite");

        for (int i = 0; i < 1024; i++) used[i] = 0;
        for (int i = first; i < seen_records.size(); i++) begin
            record = seen_records[i];
            found = 0;
            for (int k = 0; k < count && !found; k++) begin
                if (used[k] == 0) begin
                    if (seen_cycles[i] < rewrite_released && pairs[k][127:64] == record) found = k + 1;
                    if (seen_cycles[i] >= rewrite_released && pairs[k][63:0] == record) found = k + 1;
                end
            end
            if (found == 0) begin
                fail($sformatf("record 0x%016h %s the rewrite matches no flow under those trees",
                               record, seen_cycles[i] < rewrite_released ? "before" : "after"));
            end else begin
                used[found - 1] = 1;
                if (seen_cycles[i] < rewrite_released) old_count++;
                else new_count++;
            end
        end
        if (old_count + new_count != count) fail($sformatf("%0d of %0d flows recorded", old_count + new_count, count));
        if (old_count == 0 || new_count == 0) fail("the rewrite did not fall between records");
        $display("FIGURE records_before_rewrite %0d", old_count);
        $display("FIGURE records_after_rewrite %0d", new_count);
        check_counters("tree_rewrite", 0, 0);
    endtask

    task automatic test_backpressure();
        int first;
        int drops = 0;
        int outcomes = 0;
        logic [31:0] value;
        logic [31:0] lookups;
        logic [31:0] pending;
        logic [31:0] repeats;
        logic [31:0] records;
        logic [31:0] sent = 0;

        load_counters("tests/cases/backpressure_counters.hex");
        load_records("tests/cases/backpressure_records.hex");
        load_stimulus("tests/cases/backpressure_stimulus.hex");
        setup("tests/cases/forest.hex");
        set_thresholds();
        first = seen_records.size();

        fork
            play();
            begin
                // long stalls fill the export FIFO, short ones test the handshake
                while (timestamp_free) @(negedge clk);
                while (!timestamp_free) begin
                    @(negedge clk);
                    rec_ready = ($urandom_range(0, 99) < 30);
                    if ($urandom_range(0, 199) == 0) begin
                        rec_ready = 1'b0;
                        repeat ($urandom_range(100, 400)) @(negedge clk);
                    end
                end
                rec_ready = 1'b1;
            end
        join

        drain();
        for (int i = first; i < seen_records.size(); i++) begin
            if (!expected.exists(seen_records[i])) fail($sformatf("record 0x%016h fits no candidate", seen_records[i]));
        end
        for (int p = 0; p < 4; p++) begin
            slice_read(p, DESCRIPTORS_WORD, value);
            check32($sformatf("DESCRIPTORS %0d", p), value, counters[p]);
            slice_read(p, PROMOTIONS_WORD, value);
            sent += value;
            outcomes += int'(value);
            slice_read(p, SUPPRESSED_WORD, value);
            outcomes += int'(value);
            slice_read(p, PROMO_DROPS_WORD, value);
            outcomes += int'(value);
            drops += int'(value);
        end
        check32("candidates", 32'(outcomes), counters[24]);
        $display("FIGURE promotion_drops %0d", drops);
        if (drops == 0) fail("no promotion was dropped, so back-pressure did not reach the slices");
        apb_read(LOOKUPS_ADDR, lookups);
        apb_read(PENDING_DROPS_ADDR, pending);
        apb_read(REPEAT_DROPS_ADDR, repeats);
        apb_read(RECORDS_ADDR, records);
        check32("LOOKUPS", lookups, sent);
        check32("RECORDS", records, 32'(seen_records.size() - first));
        check32("RECORDS against lookups less drops", records, lookups - pending - repeats);
    endtask

    task automatic test_latency();
        int first;
        int sent_at [8];
        int latency [8];
        int shortest [4];
        int order;
        logic [63:0] record;
        load_counters("tests/cases/latency_counters.hex");
        load_records("tests/cases/latency_records.hex");
        load_stimulus("tests/cases/latency_stimulus.hex");
        setup("tests/cases/forest.hex");
        set_thresholds();
        first = seen_records.size();
        fork
            play();
            begin
                for (int n = 0; n < 8; n++) begin
                    @(posedge clk iff desc_valid != 0);
                    sent_at[n] = cycle;
                end
            end
        join
        wait_records(first + 8, 2000);
        compare_records(first, "latency");

        // lone promotions go port by port, once in an even and once in an odd cycle
        for (int i = first; i < seen_records.size() && i < first + 8; i++) begin
            record = seen_records[i];
            order = 2 * int'(record[59:58]) + (i - first) % 2;
            latency[order] = seen_cycles[i] - sent_at[order];
        end
        for (int p = 0; p < 4; p++) begin
            shortest[p] = latency[2 * p] < latency[2 * p + 1] ? latency[2 * p] : latency[2 * p + 1];
            $display("FIGURE record_latency_port%0d %0d", p, shortest[p]);
            if (latency[2 * p] - latency[2 * p + 1] > 1 || latency[2 * p + 1] - latency[2 * p] > 1) begin
                fail($sformatf("port %0d: latencies %0d and %0d differ by more than the lookup grid",
                               p, latency[2 * p], latency[2 * p + 1]));
            end
        end
        // promo_valid at the slice pins in cycle 8 or 9, then 32 or 33 cycles to rec_valid
        for (int n = 0; n < 8; n++) begin
            int lowest = 40 + (n / 2) % 2;
            if (latency[n] < lowest || latency[n] > lowest + 1) begin
                fail($sformatf("port %0d: record %0d cycles after the descriptor, stated %0d or %0d",
                               n / 2, latency[n], lowest, lowest + 1));
            end
        end
        if (shortest[1] != shortest[0] + 1) fail("port 1 is not exactly one cycle behind port 0");
        if (shortest[3] != shortest[2] + 1) fail("port 3 is not exactly one cycle behind port 2");
        if (shortest[2] != shortest[0]) fail("ports 0 and 2 differ in latency");
        drain();
        check_counters("latency", 0, 0);
        // six checks follow, each in a process of its own (see the dispatch at the end)
    endtask

    // one descriptor at the pins, in the cycle after the negative edge
    task automatic send(input int port, input logic [103:0] key, input int length, input int flags);
        @(negedge clk);
        desc_valid = '0;
        desc_valid[port] = 1'b1;
        desc_data[port] = {key, 16'(length), 8'(flags)};
        @(negedge clk);
        desc_valid = '0;
    endtask

    function automatic int records_of(int first, int port, logic [103:0] key, output logic [63:0] record);
        int count = 0;
        for (int i = first; i < seen_records.size(); i++) begin
            if (seen_records[i][59:58] == 2'(port) && seen_records[i][15:0] == key_fold(key)) begin
                record = seen_records[i];
                count++;
            end
        end
        return count;
    endfunction

    // A flow whose words in every row but the last another flow lifted is promoted on the
    // last row's own count. The generated difference keeps every other row's word.
    task automatic check_shared_word();
        logic [103:0] heavy;
        logic [103:0] light;
        logic [103:0] delta [0:0];
        logic [63:0] record;
        int first;
        int count;

        $readmemh("tests/cases/shared_delta.hex", delta);
        heavy = {$urandom(), $urandom(), $urandom(), 8'($urandom())};
        light = heavy ^ delta[0];
        for (int r = 0; r < CM_ROWS; r++) begin
            if ((cm_index(light, r) == cm_index(heavy, r)) != (r < CM_ROWS - 1)) fail($sformatf("shared_delta.hex does not fit row %0d", r));
        end
        slice_write(1, THRESHOLD_WORD, 3000);
        first = seen_records.size();

        send(1, light, 1400, 0);
        send(1, light, 1400, 0);
        for (int n = 0; n < 16; n++) begin
            send(1, heavy, 200, 0);
            repeat (2) @(negedge clk);
        end
        repeat (200) @(posedge clk);

        count = records_of(first, 1, heavy, record);
        if (count != 1) fail($sformatf("flow on a lifted word: %0d records, expected 1", count));
        else check32("flow on a lifted word, f0 and f1", record[47:16], {16'(3000 / 64), 16'd15});
        count = records_of(first, 1, light, record);
        if (count != 0) fail("the lifting flow was promoted below the threshold");
        slice_write(1, THRESHOLD_WORD, counters[17]);
    endtask

    // forest of depth four on the flags, one class pattern in each sixteenth of the flags
    task automatic load_tie_forest();
        logic [3:0] patterns [16][8];
        logic [3:0] ties [8][8];
        int depth;
        int span;
        ties = '{'{5, 5, 5, 5, 2, 2, 2, 2}, '{2, 2, 2, 2, 5, 5, 5, 5}, '{7, 7, 3, 3, 9, 9, 1, 1},
                 '{4, 6, 4, 6, 4, 6, 4, 6}, '{6, 4, 6, 4, 6, 4, 6, 4}, '{9, 1, 1, 9, 9, 1, 1, 9},
                 '{8, 8, 8, 3, 3, 3, 0, 0}, '{15, 14, 13, 12, 11, 10, 9, 8}};

        // eight classes named once each, the lowest in tree n, so it wins every pairing on its way
        for (int n = 0; n < 8; n++) begin
            for (int t = 0; t < 8; t++) begin
                patterns[n][t] = (t == n) ? 4'd1 : 4'(8 + (t + 8 - n) % 8);
                patterns[8 + n][t] = ties[n][t];
            end
        end

        apb_write(CTRL_ADDR, 32'h1);
        forest_hold = 1'b1;
        repeat (40) @(posedge clk);
        for (int t = 0; t < 8; t++) begin
            for (int n = 0; n < 15; n++) begin
                depth = $clog2(n + 2) - 1;
                span = 256 >> depth;
                nodes[t][n] = {1'b0, 3'd3, 16'((n + 1 - (1 << depth)) * span + span / 2), 8'(2 * n + 1), 4'd0};
            end
            for (int n = 15; n < 31; n++) nodes[t][n] = {1'b1, 3'd0, 16'd0, 8'd0, patterns[n - 15][t]};
            for (int n = 0; n < 31; n++) apb_write(16'h2000 + 16'(t * 16'h400 + 4 * n), nodes[t][n]);
        end
        release_forest();
    endtask

    // each tree checks seven features against their exact values, so one lost bit sends it to a leaf of its own
    task automatic load_probe_forest(input logic [15:0] values [8], input int low_trees);
        int f;
        apb_write(CTRL_ADDR, 32'h1);
        forest_hold = 1'b1;
        repeat (40) @(posedge clk);
        for (int t = 0; t < 8; t++) begin
            for (int k = 0; k < 7; k++) begin
                f = (t + k) % 8;
                nodes[t][2 * k] = {1'b0, 3'(f), values[f], 8'(2 * k + 1), 4'd0};
                nodes[t][2 * k + 1] = {1'b1, 3'd0, 16'd0, 8'd0, 4'(8 + k)};
            end
            nodes[t][14] = {1'b1, 3'd0, 16'd0, 8'd0, 4'(((t < 4) == (low_trees == 0)) ? 2 : 3)};
            for (int n = 0; n < 15; n++) apb_write(16'h2000 + 16'(t * 16'h400 + 4 * n), nodes[t][n]);
        end
        release_forest();
    endtask

    function automatic logic [15:0] fresh_features(logic [103:0] key, int f0, int f1, int length, int flags, int gap, int k);
        logic [15:0] features [8];
        features = '{16'(f0), 16'(f1), 16'(length), 16'(flags), 16'(gap), {8'd0, key[7:0]}, key[23:8], key[39:24]};
        return features[k];
    endfunction

    // ties go to the lower class, and every tree sees every bit of the features
    task automatic check_votes();
        logic [103:0] key;
        logic [63:0] record;
        logic [15:0] features [8];
        int first;
        int count;

        load_tie_forest();
        for (int n = 0; n < 16; n++) begin
            key = {$urandom(), $urandom(), $urandom(), 8'($urandom())};
            first = seen_records.size();
            send(0, key, 1500, 16 * n + 7);
            repeat (80) @(posedge clk);
            for (int k = 0; k < 8; k++) features[k] = fresh_features(key, 1500 / 64, 1, 1500, 16 * n + 7, 0, k);
            count = records_of(first, 0, key, record);
            if (count != 1) fail($sformatf("tie pattern %0d: %0d records", n, count));
            else check32($sformatf("tie pattern %0d class", n), record[63:60], classify(features));
        end

        // 64 descriptors of 65535 bytes saturate f0 exactly at the threshold
        slice_write(0, THRESHOLD_WORD, 65535 * 64);
        for (int low = 0; low < 2; low++) begin
            key = {$urandom(), $urandom(), 16'hFFFF, 16'hFFFF, 8'hFF};
            for (int k = 0; k < 8; k++) features[k] = fresh_features(key, 65535, 64, 65535, 8'hFF, 2, k);
            load_probe_forest(features, low);
            first = seen_records.size();
            for (int n = 0; n < 64; n++) send(0, key, 65535, 8'hFF);
            repeat (80) @(posedge clk);
            count = records_of(first, 0, key, record);
            if (count != 1) fail($sformatf("feature probe %0d: %0d records", low, count));
            else begin
                check32($sformatf("feature probe %0d record", low), {record[63:60], record[47:16]}, {4'd2, 16'hFFFF, 16'd64});
                check32($sformatf("feature probe %0d against the bench's walk", low), record[63:60], classify(features));
            end
        end
        slice_write(0, THRESHOLD_WORD, counters[16]);
    endtask

    // a descriptor of exactly THRESHOLD bytes is a candidate, one of a byte less is not
    task automatic check_threshold_edge();
        localparam int EDGE = 1003;
        logic [103:0] below [4];
        logic [103:0] at [4];
        logic [15:0] features [8];
        logic [63:0] record;
        int first;
        int count;

        // a fresh epoch, and the flow at the threshold goes first, so that no earlier flow shares its words
        switch_epoch();
        for (int p = 0; p < 4; p++) begin
            slice_write(p, THRESHOLD_WORD, EDGE);
            at[p] = random_key();
            below[p] = random_key();
        end
        first = seen_records.size();
        send_all(at, EDGE);
        repeat (30) @(negedge clk);
        send_all(below, EDGE - 1);
        repeat (120) @(posedge clk);

        for (int p = 0; p < 4; p++) begin
            count = records_of(first, p, below[p], record);
            if (count != 0) fail($sformatf("port %0d: a flow one byte below THRESHOLD was promoted", p));
            count = records_of(first, p, at[p], record);
            if (count != 1) fail($sformatf("port %0d: a flow at THRESHOLD gave %0d records", p, count));
            else begin
                for (int k = 0; k < 8; k++) features[k] = fresh_features(at[p], EDGE / 64, 1, EDGE, 0, 0, k);
                check32($sformatf("port %0d flow at THRESHOLD, class, f0 and f1", p), {record[63:60], record[47:16]},
                        {classify(features), 16'(EDGE / 64), 16'd1});
            end
            slice_write(p, THRESHOLD_WORD, counters[16 + p]);
        end
    endtask

    // With the forest held, lookups stop once the scoring queue is full, so port 0's skid
    // buffer, output register and promotion FIFO fill and the last candidates are dropped.
    task automatic check_promotion_fifo();
        localparam int FLOWS = 32;
        logic [103:0] keys [FLOWS];
        logic [9 * CM_ROWS - 1:0] words [$];
        logic [31:0] promotions [2];
        logic [31:0] drops [2];
        logic [31:0] pending [2];
        logic [31:0] repeats [2];
        logic [15:0] features [8];
        logic [63:0] record;
        int first;
        int last;
        int found;

        apb_write(CTRL_ADDR, 32'h1);
        forest_hold = 1'b1;
        slice_write(0, THRESHOLD_WORD, 1000);
        slice_read(0, PROMOTIONS_WORD, promotions[0]);
        slice_read(0, PROMO_DROPS_WORD, drops[0]);
        apb_read(PENDING_DROPS_ADDR, pending[0]);
        apb_read(REPEAT_DROPS_ADDR, repeats[0]);
        first = seen_records.size();

        // distinct key folds, and every flow with a word of its own
        for (int n = 0; n < FLOWS; n++) begin
            do begin
                keys[n] = random_key();
                found = words_lifted(slice_cm_words(0, keys[n]), words);
                for (int m = 0; m < n; m++) if (key_fold(keys[m]) == key_fold(keys[n])) found = 1;
            end while (found);
            words.push_back(slice_cm_words(0, keys[n]));
            send(0, keys[n], 1500, 0);
        end
        repeat (40) @(posedge clk);
        if (seen_records.size() != first) fail("a record left while the forest was held");
        slice_read(0, PROMOTIONS_WORD, promotions[1]);
        slice_read(0, PROMO_DROPS_WORD, drops[1]);
        if (drops[1] == drops[0]) fail("no candidate was dropped, so the promotion FIFO never filled");
        check32("port 0 promotions and drops of the FIFO fill", promotions[1] + drops[1] - promotions[0] - drops[0], FLOWS);

        // records in the order of the descriptors, each flow once
        release_forest();
        wait_records(first + int'(promotions[1] - promotions[0]), 2000);
        last = -1;
        for (int i = first; i < seen_records.size(); i++) begin
            found = -1;
            for (int n = 0; n < FLOWS && found < 0; n++) begin
                if (seen_records[i][59:58] == 2'd0 && seen_records[i][15:0] == key_fold(keys[n])) found = n;
            end
            if (found <= last) begin
                fail($sformatf("FIFO fill: record 0x%016h out of order or from no flow sent", seen_records[i]));
            end else begin
                last = found;
                record = seen_records[i];
                for (int k = 0; k < 8; k++) features[k] = fresh_features(keys[found], 1500 / 64, 1, 1500, 0, 0, k);
                check32($sformatf("FIFO fill: flow %0d class, f0 and f1", found), {record[63:60], record[47:16]},
                        {classify(features), 16'(1500 / 64), 16'd1});
            end
        end
        check32("FIFO fill: records against promotions", 32'(seen_records.size() - first), promotions[1] - promotions[0]);
        apb_read(PENDING_DROPS_ADDR, pending[1]);
        apb_read(REPEAT_DROPS_ADDR, repeats[1]);
        check32("FIFO fill: table drops", pending[1] + repeats[1] - pending[0] - repeats[0], 0);
        slice_write(0, THRESHOLD_WORD, counters[16]);
    endtask

    // Link outcomes at exact cycles. A lone flow's record leaves 31 cycles after the
    // arbitration cycle that takes it, and a descriptor on port 0 reaches the head of
    // its skid buffer 9 cycles after the top's pins, so the arbitration phase is
    // measured once and every case is placed from it.
    int arbitration_parity = -1;
    logic link_set_used [256];
    logic [15:0] link_folds [$];
    logic [9 * CM_ROWS - 1:0] link_words [4][$];

    localparam int LINK_LENGTH = 1500;

    // a descriptor sampled at the given edge, as the record monitor counts edges
    task automatic send_at(input int port, input logic [103:0] key, input int edge_index);
        @(negedge clk);
        if (cycle > edge_index) fail($sformatf("descriptor on port %0d planned for edge %0d is late", port, edge_index));
        while (cycle < edge_index) @(negedge clk);
        desc_valid[port] = 1'b1;
        desc_data[port] = {key, 16'(LINK_LENGTH), 8'd0};
        @(negedge clk);
        desc_valid[port] = 1'b0;
    endtask

    function automatic int next_arbitration(int edge_index);
        return (edge_index % 2 == arbitration_parity) ? edge_index : edge_index + 1;
    endfunction

    // a key in a set, with a key fold of its own and a count-min word that no other key of the case uses
    function automatic logic [103:0] link_key(int port);
        logic [103:0] key;
        logic [9 * CM_ROWS - 1:0] words;
        int taken;
        do begin
            key = random_key();
            words = slice_cm_words(port, key);
            taken = link_set_used[set_index(key)];
            foreach (link_folds[i]) if (link_folds[i] == key_fold(key)) taken = 1;
            if (words_lifted(words, link_words[port])) taken = 1;
        end while (taken);
        link_set_used[set_index(key)] = 1'b1;
        link_folds.push_back(key_fold(key));
        link_words[port].push_back(words);
        return key;
    endfunction

    task automatic new_link_case();
        for (int s = 0; s < 256; s++) link_set_used[s] = 1'b0;
        link_folds.delete();
        for (int p = 0; p < 4; p++) link_words[p].delete();
        switch_epoch();
    endtask

    // index of the one record of the flow, checked against the flow's features, or -1
    function automatic int link_record(string what, int first, int port, logic [103:0] key);
        logic [15:0] features [8];
        logic [63:0] record;
        int found = -1;
        int count = 0;
        for (int i = first; i < seen_records.size(); i++) begin
            if (seen_records[i][59:58] == 2'(port) && seen_records[i][15:0] == key_fold(key)) begin
                found = i;
                count++;
            end
        end
        if (count != 1) begin
            fail($sformatf("%s: %0d records of the flow from port %0d", what, count, port));
            return -1;
        end
        record = seen_records[found];
        for (int k = 0; k < 8; k++) features[k] = fresh_features(key, LINK_LENGTH / 64, 1, LINK_LENGTH, 0, 0, k);
        check32($sformatf("%s: class, set, f0 and f1", what), {record[63:60], record[57:50], record[47:16]},
                {classify(features), set_index(key), 16'(LINK_LENGTH / 64), 16'd1});
        return found;
    endfunction

    typedef struct {
        logic [31:0] lookups;
        logic [31:0] pending;
        logic [31:0] repeats;
        logic [31:0] records;
        logic [31:0] promotions;
        logic [31:0] drops;
    } link_counts_t;

    task automatic read_link_counts(output link_counts_t counts);
        apb_read(LOOKUPS_ADDR, counts.lookups);
        apb_read(PENDING_DROPS_ADDR, counts.pending);
        apb_read(REPEAT_DROPS_ADDR, counts.repeats);
        apb_read(RECORDS_ADDR, counts.records);
        slice_read(0, PROMOTIONS_WORD, counts.promotions);
        slice_read(0, PROMO_DROPS_WORD, counts.drops);
    endtask

    task automatic check_link_counts(input string what, input link_counts_t base, input int lookups, input int pending,
                                     input int records, input int promotions);
        link_counts_t now;
        read_link_counts(now);
        check32($sformatf("%s: LOOKUPS", what), now.lookups - base.lookups, lookups);
        check32($sformatf("%s: PENDING_DROPS", what), now.pending - base.pending, pending);
        check32($sformatf("%s: REPEAT_DROPS", what), now.repeats - base.repeats, 0);
        check32($sformatf("%s: RECORDS", what), now.records - base.records, records);
        check32($sformatf("%s: port 0 PROMOTIONS", what), now.promotions - base.promotions, promotions);
        check32($sformatf("%s: port 0 PROMO_DROPS", what), now.drops - base.drops, 0);
    endtask

    task automatic calibrate_arbitration();
        logic [103:0] key;
        int first;
        int sent;
        int found;
        new_link_case();
        key = link_key(0);
        first = seen_records.size();
        @(negedge clk);
        sent = cycle + 4;
        send_at(0, key, sent);
        wait_records(first + 1, 400);
        found = link_record("arbitration phase", first, 0, key);
        if (found < 0) return;
        if (seen_cycles[found] - sent != 40 && seen_cycles[found] - sent != 41) begin
            fail($sformatf("lone record %0d cycles after its descriptor, so the arbitration phase is unknown", seen_cycles[found] - sent));
            return;
        end
        arbitration_parity = (seen_cycles[found] - 31) % 2;
    endtask

    // With the forest held, sixteen flows from ports 1 to 3 fill the scoring queue.
    task automatic fill_scoring_queue(output logic [103:0] fills [16]);
        logic [31:0] status;
        for (int n = 0; n < 16; n++) fills[n] = link_key(1 + n % 3);
        apb_write(CTRL_ADDR, 32'h1);
        forest_hold = 1'b1;
        for (int n = 0; n < 16; n += 3) begin
            @(negedge clk);
            for (int p = 1; p < 4; p++) begin
                if (n + p - 1 < 16) begin
                    desc_valid[p] = 1'b1;
                    desc_data[p] = {fills[n + p - 1], 16'(LINK_LENGTH), 8'd0};
                end
            end
            @(negedge clk);
            desc_valid = '0;
        end
        repeat (80) @(posedge clk);
        apb_read(STATUS_ADDR, status);
        check32("scoring queue filled under hold", status[12:8], 16);
    endtask

    // fills first in any order, then the flows of port 0 in the order given
    task automatic check_link_order(input string what, input int first, input logic [103:0] fills [16],
                                    input logic [103:0] flows [], input int filled);
        int last = -1;
        int found;
        int latest_fill = -1;
        for (int n = 0; n < filled; n++) begin
            found = link_record($sformatf("%s fill %0d", what, n), first, 1 + n % 3, fills[n]);
            if (found > latest_fill) latest_fill = found;
        end
        foreach (flows[n]) begin
            found = link_record($sformatf("%s flow %0d", what, n), first, 0, flows[n]);
            if (found >= 0 && (found < last || found < latest_fill)) fail($sformatf("%s: flow %0d of port 0 out of order", what, n));
            if (found > last) last = found;
        end
        check32($sformatf("%s: records", what), 32'(seen_records.size() - first), filled + flows.size());
    endtask

    // X waits on a full scoring queue, and Y arrives in the cycle of its stage E (offset 0)
    // or of its stage W (offset 1), so Y goes into the spare behind X.
    task automatic check_retry_meets_push(input int offset);
        string what = $sformatf("retry with a push in E+%0d", offset);
        logic [103:0] fills [16];
        logic [103:0] flows [];
        link_counts_t base;
        int first;
        int sent;
        int decide;

        new_link_case();
        flows = new [2];
        flows[0] = link_key(0);
        flows[1] = link_key(0);
        read_link_counts(base);
        first = seen_records.size();
        fill_scoring_queue(fills);

        @(negedge clk);
        sent = cycle + 4;
        decide = next_arbitration(sent + 9) + 4;
        send_at(0, flows[0], sent);
        send_at(0, flows[1], decide + offset - 8);
        repeat (60) @(posedge clk);
        check_link_counts({what, ", both waiting"}, base, 16, 0, 0, 2);

        release_forest();
        wait_records(first + 18, 2000);
        check_link_order(what, first, fills, flows, 16);
        check_link_counts(what, base, 18, 0, 18, 2);
    endtask

    // X finishes in stage E and Y arrives in the next cycle, with X alone in the buffer,
    // so the pop and the push meet and Y loads straight into the head.
    task automatic check_pop_meets_push();
        string what = "pop with a push";
        logic [103:0] fills [16];
        logic [103:0] flows [];
        link_counts_t base;
        int first;
        int sent;
        int taken;
        int found;

        new_link_case();
        flows = new [2];
        flows[0] = link_key(0);
        flows[1] = link_key(0);
        read_link_counts(base);
        first = seen_records.size();

        @(negedge clk);
        sent = cycle + 4;
        taken = next_arbitration(sent + 9);
        send_at(0, flows[0], sent);
        send_at(0, flows[1], taken + 4 + 1 - 8);
        wait_records(first + 2, 400);
        check_link_order(what, first, fills, flows, 0);
        check_link_counts(what, base, 2, 0, 2, 2);

        found = link_record(what, first, 0, flows[0]);
        if (found >= 0 && seen_cycles[found] - 31 != taken) begin
            fail($sformatf("%s: X taken in cycle %0d, planned %0d, so the push missed stage W", what, seen_cycles[found] - 31, taken));
        end
    endtask

    // X waits at the head, Y in the spare and Z in the slice. Once X finishes,
    // promo_ready rises and Z moves in behind Y.
    task automatic check_full_buffer();
        string what = "full buffer";
        logic [103:0] fills [16];
        logic [103:0] flows [];
        link_counts_t base;
        int first;
        int sent;

        new_link_case();
        flows = new [3];
        for (int n = 0; n < 3; n++) flows[n] = link_key(0);
        read_link_counts(base);
        first = seen_records.size();
        fill_scoring_queue(fills);

        @(negedge clk);
        sent = cycle + 4;
        for (int n = 0; n < 3; n++) send_at(0, flows[n], sent + 2 * n);
        repeat (60) @(posedge clk);
        check_link_counts({what, ", all waiting"}, base, 16, 0, 0, 3);

        release_forest();
        wait_records(first + 19, 2000);
        check_link_order(what, first, fills, flows, 16);
        check_link_counts(what, base, 19, 0, 19, 3);
    endtask

    // The late-pop counterexample of the table model: one key from ports 0 and 1, the
    // second head arriving as the first lookup is decided. The second lookup is dropped
    // on the pending entry and nothing follows it on its link.
    task automatic check_second_lookup();
        string what = "one key from two slices";
        logic [103:0] key;
        link_counts_t base;
        int first;
        int sent;
        int found;

        new_link_case();
        key = link_key(0);
        read_link_counts(base);
        first = seen_records.size();

        @(negedge clk);
        sent = cycle + 4;
        if (next_arbitration(sent + 9) != sent + 9) sent++;
        send_at(0, key, sent);
        send_at(1, key, sent + 3);
        wait_records(first + 1, 400);
        found = link_record(what, first, 0, key);
        if (found >= 0 && seen_cycles[found] - 31 != sent + 9) begin
            fail($sformatf("%s: port 0 taken in cycle %0d, planned %0d", what, seen_cycles[found] - 31, sent + 9));
        end
        for (int i = first; i < seen_records.size(); i++) begin
            if (seen_records[i][59:58] == 2'd1) fail($sformatf("%s: record 0x%016h from port 1", what, seen_records[i]));
        end
        check_link_counts(what, base, 2, 1, 1, 1);
    endtask

    task automatic check_link_outcomes();
        for (int p = 0; p < 4; p++) slice_write(p, THRESHOLD_WORD, 1000);
        calibrate_arbitration();
        if (arbitration_parity >= 0) begin
            check_pop_meets_push();
            check_second_lookup();
            check_retry_meets_push(1);
            check_retry_meets_push(0);
            check_full_buffer();
        end
        for (int p = 0; p < 4; p++) slice_write(p, THRESHOLD_WORD, counters[16 + p]);
    endtask

    // STATUS.idle is low over a lone flow's whole tree walk and vote. One STATUS read a
    // trial at a fixed pclk phase, with the flow's descriptor one cycle later each trial,
    // so the reads see the busy cycles in turn. The walk alone is 16 cycles.
    localparam int BUSY_TRIALS = 64;
    localparam int BUSY_WALK = 16;

    task automatic check_forest_busy();
        logic [103:0] keys [BUSY_TRIALS];
        logic busy [BUSY_TRIALS];
        logic [31:0] status;
        int reference;
        int start;
        int first;
        int run = 0;
        int longest = 0;

        new_link_case();
        if (forest_hold) release_forest();
        slice_write(0, THRESHOLD_WORD, 1000);
        first = seen_records.size();
        for (int d = 0; d < BUSY_TRIALS; d++) begin
            keys[d] = link_key(0);
            wait_aligned();
            reference = pclk_cycle;
            start = cycle;
            fork
                begin
                    while (pclk_cycle != reference + 8) @(posedge pclk);
                    apb_read(STATUS_ADDR, status);
                end
                send_at(0, keys[d], start + 40 + d);
            join
            busy[d] = !status[1];
            repeat (20) @(posedge clk);
        end

        for (int d = 0; d < BUSY_TRIALS; d++) begin
            run = busy[d] ? run + 1 : 0;
            if (run > longest) longest = run;
            void'(link_record($sformatf("forest busy trial %0d", d), first, 0, keys[d]));
        end
        $display("FIGURE forest_busy_cycles %0d", longest);
        if (longest < BUSY_WALK) fail($sformatf("STATUS showed the forest busy for %0d cycles of a lone flow, its walk takes %0d", longest, BUSY_WALK));
        if (busy[0] || busy[BUSY_TRIALS - 1]) fail("the forest busy trials do not span the whole busy time");
        slice_write(0, THRESHOLD_WORD, counters[16]);
    endtask

    // epoch sweep
    logic [103:0] epoch_lines [0:383];
    localparam int EPOCH_THRESHOLD = 2000;
    localparam int HEAD_LENGTH = 1400;
    localparam int STREAM_LENGTH = 100;
    localparam int TAIL_LENGTH = 2000;
    localparam int TAIL_GAP = 40;
    localparam int CALIBRATION_LENGTH = 8;

    function automatic logic [103:0] epoch_key(int port, int point);
        return epoch_lines[2 * (48 * port + point)];
    endfunction

    function automatic int epoch_bucket(int port, int point, int row);
        logic [103:0] info = epoch_lines[2 * (48 * port + point) + 1];
        return row == 0 ? int'(info[8:0]) : int'(info[17:9]);
    endfunction

    function automatic int epoch_set(int port, int point);
        logic [103:0] info = epoch_lines[2 * (48 * port + point) + 1];
        return int'(info[25:18]);
    endfunction

    function automatic logic [127:0] epoch_descriptor(logic [103:0] key, int length);
        return {key, 16'(length), 8'h10};
    endfunction

    task automatic wait_aligned();
        while (pclk_cycle % ALIGN_PCLK != 0) @(posedge pclk);
    endtask

    // the switch is written at the aligned pclk edge after the reference, the streams start offset cycles after it
    task automatic switch_with_streams(input int point, input int offset, input int calibrate);
        int reference;
        wait_aligned();
        reference = pclk_cycle;
        fork
            begin
                while (pclk_cycle != reference + ALIGN_PCLK) @(posedge pclk);
                switch_epoch();
            end
            begin
                int spacing [4];
                spacing = '{2, 2, 3, 3};
                for (int c = 0; c < offset + (calibrate ? 420 : 140); c++) begin
                    @(negedge clk);
                    desc_valid = '0;
                    for (int p = 0; p < 4; p++) begin
                        if (calibrate) begin
                            if (p == 0 && c >= offset && c < offset + 400 && (c - offset) % 2 == 0) begin
                                desc_valid[p] = 1'b1;
                                desc_data[p] = epoch_descriptor(epoch_key(0, 0), CALIBRATION_LENGTH);
                            end
                        end else begin
                            if (c == offset - 60) begin
                                desc_valid[p] = 1'b1;
                                desc_data[p] = epoch_descriptor(epoch_key(p, point), HEAD_LENGTH);
                            end
                            if (c >= offset && c < offset + 8 * spacing[p] && (c - offset) % spacing[p] == 0) begin
                                desc_valid[p] = 1'b1;
                                desc_data[p] = epoch_descriptor(epoch_key(p, point), STREAM_LENGTH);
                            end
                            if (c == offset + 7 * spacing[p] + TAIL_GAP) begin
                                desc_valid[p] = 1'b1;
                                desc_data[p] = epoch_descriptor(epoch_key(p, point), TAIL_LENGTH);
                            end
                        end
                    end
                end
                @(negedge clk);
                desc_valid = '0;
            end
        join
    endtask

    function automatic logic [63:0] epoch_record(int port, int point, int f0, int f1, int length, int gap);
        logic [15:0] features [8];
        logic [103:0] key = epoch_key(port, point);
        features[0] = 16'(f0);
        features[1] = 16'(f1);
        features[2] = 16'(length);
        features[3] = 16'h10;
        features[4] = 16'(gap);
        features[5] = {8'd0, key[7:0]};
        features[6] = key[23:8];
        features[7] = key[39:24];
        return {classify(features), 2'(port), 8'(epoch_set(port, point)), 2'b00, 16'(f0), 16'(f1), key_fold(key)};
    endfunction

    task automatic test_epoch();
        int boundary;
        int low;
        int high;
        int points;
        int split_seen [4];
        int last_boundary [4];
        int promotions [4];
        logic [31:0] value [2];
        logic [31:0] previous_tail;
        int head [4];
        int boundaries [4][48];
        logic [63:0] old_record;
        logic [63:0] new_record;
        int spacing [4];
        int old_seen;
        int new_seen;
        int last_old [4];

        spacing = '{2, 2, 3, 3};
        $readmemh("tests/cases/epoch_keys.hex", epoch_lines);
        setup("tests/cases/forest.hex");
        for (int p = 0; p < 4; p++) slice_write(p, THRESHOLD_WORD, EPOCH_THRESHOLD);

        // calibration: port 0 at every second cycle through the switch
        switch_with_streams(0, 150, 1);
        repeat (20) @(posedge clk);
        apb_read(bucket_address(0, 0, epoch_bucket(0, 0, 0)), value[0]);
        if (value[0] % CALIBRATION_LENGTH != 0 || value[0] == 0 || value[0] >= 200 * CALIBRATION_LENGTH) begin
            fail($sformatf("calibration bucket holds %0d bytes", value[0]));
            boundary = 150 + 100;
        end else begin
            boundary = 150 + 2 * int'(value[0] / CALIBRATION_LENGTH);
        end
        $display("FIGURE epoch_switch_offset %0d", boundary);

        // sweep: the streams move one cycle a point through the switch
        low = boundary - 8 * 3 - 4;
        high = boundary + 4;
        if (low < 64) fail("the switch comes too soon after the reference for the sweep");
        points = high - low + 1;
        if (points > 46) points = 46;
        for (int p = 0; p < 4; p++) begin
            split_seen[p] = 0;
            last_old[p] = 0;
            last_boundary[p] = 10;
            promotions[p] = 0;
        end
        for (int i = 0; i < points; i++) begin
            int point = i + 1;
            int offset = low + i;
            switch_with_streams(point, offset, 0);
            repeat (20) @(posedge clk);
            for (int p = 0; p < 4; p++) begin
                int j;
                apb_read(bucket_address(p, 0, epoch_bucket(p, point, 0)), value[0]);
                apb_read(bucket_address(p, 1, epoch_bucket(p, point, 1)), value[1]);
                if (value[0] !== value[1]) fail($sformatf("port %0d point %0d: rows hold %0d and %0d bytes", p, point, value[0], value[1]));
                if (value[0] < HEAD_LENGTH || (value[0] - HEAD_LENGTH) % STREAM_LENGTH != 0 || value[0] > HEAD_LENGTH + 8 * STREAM_LENGTH) begin
                    fail($sformatf("port %0d point %0d: frozen bucket holds %0d bytes", p, point, value[0]));
                    j = 1;
                end else begin
                    j = int'(value[0] - HEAD_LENGTH) / STREAM_LENGTH + 1;
                end
                boundaries[p][point] = j;
                if (j > last_boundary[p]) fail($sformatf("port %0d: switch moved backwards at point %0d", p, point));
                last_boundary[p] = j;
                if (j >= 2 && j <= 8) split_seen[p]++;
                if (j == 8) last_old[p]++;

                // the previous point's tail and its new-epoch stream, in this frozen bank
                if (point > 1 && p % 2 == 0) begin
                    apb_read(bucket_address(p, 0, epoch_bucket(p, point - 1, 0)), previous_tail);
                    check32($sformatf("port %0d point %0d new-epoch bytes", p, point - 1), previous_tail,
                            32'((9 - boundaries[p][point - 1]) * STREAM_LENGTH + TAIL_LENGTH));
                end
            end

            // records of this point
            for (int p = 0; p < 4; p++) begin
                int j = boundaries[p][point];
                int old_gap = spacing[p];
                old_record = epoch_record(p, point, EPOCH_THRESHOLD / 64, 7, STREAM_LENGTH, old_gap);
                new_record = epoch_record(p, point, ((9 - j) * STREAM_LENGTH + TAIL_LENGTH) / 64, 10 - j, TAIL_LENGTH,
                                          j <= 8 ? TAIL_GAP : 0);
                old_seen = 0;
                new_seen = 0;
                for (int r = 0; r < seen_records.size(); r++) begin
                    if (seen_records[r][59:58] == 2'(p) && seen_records[r][15:0] == key_fold(epoch_key(p, point))) begin
                        if ({seen_records[r][63:50], seen_records[r][47:0]} == {old_record[63:50], old_record[47:0]}) old_seen++;
                        else if ({seen_records[r][63:50], seen_records[r][47:0]} == {new_record[63:50], new_record[47:0]}) new_seen++;
                        else fail($sformatf("port %0d point %0d (switch before stream descriptor %0d): record 0x%016h fits neither epoch",
                                            p, point, j, seen_records[r]));
                    end
                end
                if (j >= 7) begin
                    promotions[p] += 2;
                    if (old_seen != 1) fail($sformatf("port %0d point %0d: %0d old-epoch records, expected 1", p, point, old_seen));
                    if (new_seen > 1) fail($sformatf("port %0d point %0d: %0d new-epoch records", p, point, new_seen));
                end else begin
                    promotions[p] += 1;
                    if (old_seen != 0) fail($sformatf("port %0d point %0d: old-epoch record before the crossing", p, point));
                    if (new_seen != 1) fail($sformatf("port %0d point %0d: %0d new-epoch records, expected 1", p, point, new_seen));
                end
            end
        end

        for (int p = 0; p < 4; p++) begin
            logic [31:0] count;
            if (split_seen[p] == 0) fail($sformatf("port %0d: no switch fell inside a stream", p));
            if (last_boundary[p] != 1) fail($sformatf("port %0d: the sweep did not pass the whole stream", p));

            // the descriptor that reaches the threshold is the last of the old epoch once per cycle of its spacing
            if (last_old[p] != spacing[p]) fail($sformatf("port %0d: %0d points end the old epoch at the threshold, expected %0d", p, last_old[p], spacing[p]));
            slice_read(p, PROMOTIONS_WORD, count);
            check32($sformatf("PROMOTIONS %0d", p), count, 32'(promotions[p]));
        end
    endtask

    // APB errors and register reset values

    function automatic logic [31:0] seed_pattern(int port, int word, int bits);
        logic [31:0] value = 32'(word) * 32'h9E3779B1 ^ 32'(port) * 32'h85EBCA77;
        return bits == 32 ? value : value & ((32'd1 << bits) - 1);
    endfunction

    task automatic test_apb_errors();
        logic [31:0] value;
        logic [31:0] kept;
        reset_both();

        // reset values
        apb_read(ID_ADDR, value);
        check32("ID", value, ID_VALUE);
        apb_read(16'h0003, value);
        check32("ID with address bits 1:0 set", value, ID_VALUE);
        apb_read(CTRL_ADDR, value);
        check32("CTRL after reset", value, 32'h1);
        apb_read(STATUS_ADDR, value);
        check32("STATUS epoch and queue after reset", {value[12:8], value[0]}, '0);
        for (logic [15:0] a = LOOKUPS_ADDR; a <= RECORDS_ADDR; a += 4) begin
            apb_read(a, value);
            check32($sformatf("counter 0x%04h after reset", a), value, 0);
        end
        for (int b = 0; b < 8; b++) begin
            for (int w = 0; w < 4; w++) begin
                apb_read(16'h0020 + 16'(16 * b + 4 * w), value);
                check32($sformatf("SET_SEED[%0d] word %0d", b, w), value, seed_words[5 * (54 + b) + w]);
            end
        end
        for (int p = 0; p < 4; p++) begin
            slice_read(p, THRESHOLD_WORD, value);
            check32($sformatf("THRESHOLD %0d after reset", p), value, THRESHOLD_RESET);
            for (int word = SLICE_STATUS_WORD; word <= SUPPRESSED_WORD; word++) begin
                slice_read(p, word, value);
                check32($sformatf("slice %0d word %0d after reset", p, word), value, 0);
            end
        end
        for (int r = 0; r < 4; r++) begin
            for (int b = 0; b < 9; b += 4) begin
                for (int w = 0; w < 4; w++) begin
                    slice_read(r, 12'h100 + 12'h40 * r + 4 * b + w, value);
                    check32($sformatf("CM_SEED[%0d][%0d] word %0d", r, b, w), value, r < CM_ROWS ? seed_words[5 * (9 * r + b) + w] : 0);
                end
            end
        end
        for (int r = 0; r < 2; r++) begin
            for (int b = 0; b < 9; b++) begin
                slice_read(2, 12'h200 + 12'h10 * r + b, value);
                check32($sformatf("RS_SEED[%0d][%0d]", r, b), value, seed_words[5 * (36 + 9 * r + b) + 4]);
            end
        end

        // registers that can be written
        apb_write(16'h0024, 32'hA5A55A5A);
        apb_read(16'h0024, value);
        check32("SET_SEED[0] word 1 written", value, 32'hA5A55A5A);
        slice_write(3, 12'h100 + 12'h40 * 1 + 4 * 8 + 3, 32'h000000C3);
        slice_read(3, 12'h100 + 12'h40 * 1 + 4 * 8 + 3, value);
        check32("CM_SEED[1][8] word 3 written", value, 32'h000000C3);
        slice_write(1, THRESHOLD_WORD, 32'h00012345);
        slice_read(1, THRESHOLD_WORD, value);
        check32("THRESHOLD 1 written", value, 32'h00012345);

        // every seed written, then every seed read back
        for (int b = 0; b < 8; b++) begin
            for (int w = 0; w < 4; w++) apb_write(16'h0020 + 16'(16 * b + 4 * w), seed_pattern(9, 16 * b + 4 * w, w == 3 ? 8 : 32));
        end
        for (int p = 0; p < 4; p++) begin
            for (int word = 12'h100; word < 12'h200; word++) begin
                if ((word - 12'h100) % 12'h40 < 36) slice_write(p, word, seed_pattern(p, word, word % 4 == 3 ? 8 : 32));
            end
            for (int r = 0; r < 2; r++) begin
                for (int b = 0; b < 9; b++) slice_write(p, 12'h200 + 12'h10 * r + b, seed_pattern(p, 12'h200 + 12'h10 * r + b, 26));
            end
        end
        for (int b = 0; b < 8; b++) begin
            for (int w = 0; w < 4; w++) begin
                apb_read(16'h0020 + 16'(16 * b + 4 * w), value);
                check32($sformatf("SET_SEED[%0d] word %0d written", b, w), value, seed_pattern(9, 16 * b + 4 * w, w == 3 ? 8 : 32));
            end
        end
        for (int p = 0; p < 4; p++) begin
            for (int word = 12'h100; word < 12'h200; word++) begin
                if ((word - 12'h100) % 12'h40 < 36) begin
                    slice_read(p, word, value);
                    check32($sformatf("slice %0d seed word 0x%03h written", p, word), value,
                            (word - 12'h100) / 12'h40 < CM_ROWS ? seed_pattern(p, word, word % 4 == 3 ? 8 : 32) : 0);
                end
            end
            for (int r = 0; r < 2; r++) begin
                for (int b = 0; b < 9; b++) begin
                    slice_read(p, 12'h200 + 12'h10 * r + b, value);
                    check32($sformatf("slice %0d RS_SEED[%0d][%0d] written", p, r, b), value, seed_pattern(p, 12'h200 + 12'h10 * r + b, 26));
                end
            end
        end

        // A read leaves its address in the slice's request register, so each seed is read
        // again to show that no read wrote it.
        for (int p = 0; p < 4; p++) begin
            for (int i = 0; i < 36 * CM_ROWS + 18; i++) begin
                int word = i < 36 * CM_ROWS ? 12'h100 + 12'h40 * (i / 36) + i % 36 : 12'h200 + 12'h10 * ((i - 36 * CM_ROWS) / 9) + (i - 36 * CM_ROWS) % 9;
                slice_read(p, word, value);
                check32($sformatf("slice %0d seed word 0x%03h read again", p, word), value, seed_pattern(p, word, word >= 12'h200 ? 26 : word % 4 == 3 ? 8 : 32));
            end
        end

        // epoch switch seen in every status
        switch_epoch();
        apb_read(CTRL_ADDR, value);
        check32("CTRL after an epoch switch", value, 32'h1);
        apb_read(STATUS_ADDR, value);
        check32("STATUS epoch after a switch", value[0], 1);
        for (int p = 0; p < 4; p++) begin
            slice_read(p, SLICE_STATUS_WORD, value);
            check32($sformatf("slice %0d epoch after a switch", p), value[0], 1);
        end

        // unmapped, read-only and tree accesses
        expect_error(1'b0, 16'h001C, 0, "unmapped read");
        expect_error(1'b0, 16'h00A0, 0, "unmapped read");
        expect_error(1'b0, 16'h1000, 0, "unmapped read");
        expect_error(1'b0, 16'h1FFC, 0, "unmapped read");
        expect_error(1'b1, 16'h001C, 32'hFFFFFFFF, "unmapped write");
        expect_error(1'b0, slice_address(0, 12'h006), 0, "unmapped slice read");
        expect_error(1'b0, slice_address(2, 12'h3FF), 0, "unmapped slice read");
        expect_error(1'b1, slice_address(3, 12'h006), 32'h1, "unmapped slice write");
        expect_error(1'b1, ID_ADDR, 32'h0, "read-only write");
        expect_error(1'b1, STATUS_ADDR, 32'hFFFFFFFF, "read-only write");
        expect_error(1'b1, RECORDS_ADDR, 32'h5, "read-only write");
        expect_error(1'b1, 16'h4000 + 16'h0010 * 5 + 16'hC, 32'h00000300, "table write");
        expect_error(1'b1, 16'h4000, 32'h12345678, "table write");
        expect_error(1'b1, slice_address(0, DESCRIPTORS_WORD), 32'h7, "read-only slice write");
        apb_read(ID_ADDR, value);
        check32("ID after a refused write", value, ID_VALUE);
        apb_read(16'h4000 + 16'h0010 * 5 + 16'hC, value);
        check32("table entry 5 after a refused write", value[9:8], 0);
        apb_read(16'h4000, value);
        check32("table entry 0 word 0 after a refused write", value, 0);
        slice_read(0, DESCRIPTORS_WORD, value);
        check32("DESCRIPTORS after a refused write", value, 0);

        apb_write(16'h2000 + 16'h0400 * 3 + 16'h0010, 32'h8000000A);
        apb_read(16'h2000 + 16'h0400 * 3 + 16'h0010, kept);
        check32("tree 3 node 4 under hold", kept, 32'h8000000A);
        release_forest();
        expect_error(1'b1, 16'h2000 + 16'h0400 * 3 + 16'h0010, 32'h80000005, "tree write without hold");
        expect_error(1'b0, 16'h2000 + 16'h0400 * 3 + 16'h0010, 0, "tree read without hold");
        apb_write(CTRL_ADDR, 32'h1);
        forest_hold = 1'b1;
        apb_read(16'h2000 + 16'h0400 * 3 + 16'h0010, value);
        check32("tree 3 node 4 after a refused write", value, kept);

        // every access while the core is in reset
        assert_core_reset();
        repeat (6) @(posedge clk);
        expect_error(1'b0, ID_ADDR, 0, "read in core reset");
        expect_error(1'b1, slice_address(1, THRESHOLD_WORD), 32'h55, "write in core reset");
        repeat (48) @(posedge clk);
        release_core_reset();
        repeat (60) @(posedge clk);
        slice_read(1, THRESHOLD_WORD, value);
        check32("THRESHOLD 1 after the reset", value, THRESHOLD_RESET);
        // the table sweep follows in a process of its own (see the dispatch at the end)
    endtask

    function automatic logic [7:0] set_index(logic [103:0] key);
        logic [7:0] index;
        for (int b = 0; b < 8; b++) index[b] = ^(key & wide_seed(54 + b));
        return index;
    endfunction

    // ways 0 and 1 of every set: sixteen flows held pending, each promoted again in the next epoch
    task automatic check_table_sweep();
        logic [103:0] keys [16];
        logic [103:0] swept [32][16];
        logic sent [512];
        logic used [4][2][512];
        int remaining;
        logic [15:0] features [8];
        int left [logic [63:0]];
        int first;
        int set;
        logic [31:0] value;

        load_forest("tests/cases/forest.hex");
        for (int p = 0; p < 4; p++) slice_write(p, THRESHOLD_WORD, 1000);
        for (int batch = 0; batch < 32; batch++) begin
            left.delete();
            for (int i = 0; i < 16; i++) begin
                set = 16 * (batch % 16) + i;
                do keys[i] = random_key();
                while (set_index(keys[i]) != 8'(set));
                swept[batch][i] = keys[i];
                for (int k = 0; k < 8; k++) features[k] = fresh_features(keys[i], 1500 / 64, 1, 1500, 0, 0, k);
                left[{classify(features), 2'(set % 4), 10'(4 * set + batch / 16), 16'(1500 / 64), 16'd1, key_fold(keys[i])}] = 1;
            end
            first = seen_records.size();

            // sets of one port go to that port, four a port
            for (int n = 0; n < 4; n++) begin
                @(negedge clk);
                for (int p = 0; p < 4; p++) begin
                    desc_valid[p] = 1'b1;
                    desc_data[p] = {keys[4 * n + p], 16'd1500, 8'd0};
                end
                @(negedge clk);
                desc_valid = '0;
            end
            repeat (60) @(posedge clk);
            switch_epoch();
            for (int n = 0; n < 4; n++) begin
                @(negedge clk);
                for (int p = 0; p < 4; p++) begin
                    desc_valid[p] = 1'b1;
                    desc_data[p] = {keys[4 * n + p], 16'd1500, 8'd0};
                end
                @(negedge clk);
                desc_valid = '0;
            end
            repeat (60) @(posedge clk);

            release_forest();
            wait_records(first + 16, 1000);
            apb_write(CTRL_ADDR, 32'h1);
            forest_hold = 1'b1;
            for (int i = first; i < seen_records.size(); i++) begin
                if (left.exists(seen_records[i]) && left[seen_records[i]] > 0) left[seen_records[i]]--;
                else fail($sformatf("table sweep batch %0d: unexpected record 0x%016h", batch, seen_records[i]));
            end
            foreach (left[r]) if (left[r] > 0) fail($sformatf("table sweep batch %0d: missing record 0x%016h", batch, r));
        end
        apb_read(LOOKUPS_ADDR, value);
        check32("table sweep LOOKUPS", value, 1024);
        apb_read(PENDING_DROPS_ADDR, value);
        check32("table sweep PENDING_DROPS", value, 512);
        apb_read(RECORDS_ADDR, value);
        check32("table sweep RECORDS", value, 512);

        // After a switch every flow is scored again in its own entry, way 1 first, so that no
        // write-back to its set comes between the switch and its lookup. A flow waits for a
        // later epoch when an earlier flow of the epoch holds one of its count-min words.
        release_forest();
        left.delete();
        for (int n = 0; n < 512; n++) begin
            set = 16 * (n / 16 % 16) + n % 16;
            for (int k = 0; k < 8; k++) features[k] = fresh_features(swept[n / 16][n % 16], 1500 / 64, 1, 1500, 0, 0, k);
            left[{classify(features), 2'(set % 4), 10'(4 * set + n / 256), 16'(1500 / 64), 16'd1, key_fold(swept[n / 16][n % 16])}] = 1;
            sent[n] = 1'b0;
        end
        first = seen_records.size();
        remaining = 512;
        while (remaining > 0) begin
            switch_epoch();
            for (int p = 0; p < 4; p++) for (int r = 0; r < 2; r++) for (int w = 0; w < 512; w++) used[p][r][w] = 1'b0;
            for (int m = 0; m < 512; m++) begin
                int n = (m + 256) % 512;
                int p = n % 4;
                logic [103:0] key = swept[n / 16][n % 16];
                logic [8:0] index [2];
                for (int r = 0; r < 2; r++) index[r] = slice_cm_index(p, key, r);
                if (!sent[n] && !used[p][0][index[0]] && !used[p][1][index[1]]) begin
                    used[p][0][index[0]] = 1'b1;
                    used[p][1][index[1]] = 1'b1;
                    sent[n] = 1'b1;
                    remaining--;
                    send(p, key, 1500, 0);
                    repeat (6) @(negedge clk);
                end
            end
            repeat (60) @(posedge clk);
        end
        wait_records(first + 512, 4000);
        for (int i = first; i < seen_records.size(); i++) begin
            if (left.exists(seen_records[i]) && left[seen_records[i]] > 0) left[seen_records[i]]--;
            else fail($sformatf("table sweep after a switch: unexpected record 0x%016h", seen_records[i]));
        end
        foreach (left[r]) if (left[r] > 0) fail($sformatf("table sweep after a switch: missing record 0x%016h", r));
    endtask

    // core reset alone in mid-traffic
    task automatic test_reset_core();
        int first;
        int counted;
        int sent;
        logic [31:0] value;
        logic error;
        logic [63:0] before_reset [$];

        load_counters("tests/cases/segment_a_counters.hex");
        load_records("tests/cases/segment_a_records.hex");
        load_stimulus("tests/cases/segment_a_stimulus.hex");
        setup("tests/cases/forest.hex");
        set_thresholds();
        first = seen_records.size();

        fork
            play(700);
            begin
                while (tick < 600) @(posedge clk);
                apb(1'b0, slice_address(2, DESCRIPTORS_WORD), 0, value, error);
            end
        join

        // reset in mid-traffic, with descriptors and an APB access running through it
        fork
            begin
                assert_core_reset();
                repeat (199) @(posedge clk);
                release_core_reset();
                probe_ports(1, 12, sent);
            end
            random_traffic(150);
            begin
                repeat (8) @(posedge clk);
                apb(1'b0, ID_ADDR, 0, value, error);
                if (error !== 1'b1 || value !== 0) fail("read during the core reset not refused");
            end
            begin
                @(posedge rst_n);
                apb(1'b0, ID_ADDR, 0, value, error);
                if (!error && value !== ID_VALUE) fail("first read after the core reset returned a wrong ID");
                if (error && value !== 0) fail("refused first read after the core reset returned data");
            end
        join
        for (int i = first; i < seen_records.size(); i++) begin
            if (!expected.exists(seen_records[i])) fail($sformatf("record 0x%016h before the reset is not expected", seen_records[i]));
        end
        repeat (40) @(posedge clk);

        // the first descriptor is taken at the third edge after the one that samples the release
        check_probes(sent, 2, counted);
        apb_read(ID_ADDR, value);
        check32("ID after the core reset", value, ID_VALUE);
        apb_read(CTRL_ADDR, value);
        check32("CTRL after the core reset", value, 32'h1);
        apb_read(RECORDS_ADDR, value);
        check32("RECORDS after the core reset", value, 0);

        // the trees survive, the thresholds and hold come back
        release_forest();
        load_counters("tests/cases/segment_b_counters.hex");
        load_records("tests/cases/segment_b_records.hex");
        load_stimulus("tests/cases/segment_b_stimulus.hex");
        set_thresholds();
        switch_epoch();
        first = seen_records.size();
        play();
        wait_records(first + expected_total, 20000);
        drain();
        compare_records(first, "after core reset");
        check_counters("after core reset", 0, counted);

        check_reset_state();
    endtask

    // A key and one partner a count-min row, each partner sharing the key's word in its
    // own row only. Sixteen keys a row cover the row's two banks and eight valid-map groups.
    localparam int SHARED_KEYS = 16 * CM_ROWS;
    logic [103:0] shared_key [4][SHARED_KEYS];
    logic [103:0] shared_partner [4][SHARED_KEYS][CM_ROWS];

    function automatic logic [103:0] random_key();
        return {$urandom(), $urandom(), $urandom(), 8'($urandom())};
    endfunction

    // key i has its row i / 16 word in region i % 16 of that row (bank and valid-map group)
    task automatic make_shared_keys();
        logic used [CM_ROWS][512];
        logic [103:0] key;
        logic [103:0] partner;
        logic [8:0] index [CM_ROWS];
        logic [8:0] partner_index [CM_ROWS];
        int taken;
        int row;
        int p;
        int i;

        // one loop over the ports and keys, which the simulator does not unroll
        for (int n = 0; n < 4 * SHARED_KEYS; n++) begin
            p = n / SHARED_KEYS;
            i = n % SHARED_KEYS;
            row = i / 16;
            if (i == 0) for (int r = 0; r < CM_ROWS; r++) for (int w = 0; w < 512; w++) used[r][w] = 1'b0;
            do begin
                key = random_key();
                taken = 0;
                for (int r = 0; r < CM_ROWS; r++) begin
                    index[r] = slice_cm_index(p, key, r);
                    if (used[r][index[r]]) taken = 1;
                end
            end while (index[row] / 32 != i % 16 || taken);
            for (int r = 0; r < CM_ROWS; r++) used[r][index[r]] = 1'b1;
            shared_key[p][i] = key;
            for (int h = 0; h < CM_ROWS; h++) begin
                do begin
                    partner = random_key();
                    taken = 0;
                    for (int r = 0; r < CM_ROWS; r++) begin
                        partner_index[r] = slice_cm_index(p, partner, r);
                        if (r != h && used[r][partner_index[r]]) taken = 1;
                    end
                end while (partner_index[h] != index[h] || taken);
                for (int r = 0; r < CM_ROWS; r++) if (r != h) used[r][partner_index[r]] = 1'b1;
                shared_partner[p][i][h] = partner;
            end
        end
    endtask

    // one descriptor on every port in the same cycle
    task automatic send_all(input logic [103:0] keys [4], input int length);
        @(negedge clk);
        for (int p = 0; p < 4; p++) begin
            desc_valid[p] = 1'b1;
            desc_data[p] = {keys[p], 16'(length), 8'd0};
        end
        @(negedge clk);
        desc_valid = '0;
    endtask

    // core reset with the table, queues and sketches busy and every register away from its reset value
    task automatic check_reset_state();
        logic [103:0] keys [4];
        logic [31:0] value;
        logic [63:0] record;
        int first;
        int count;

        make_shared_keys();

        // flows held in the table and the export FIFO
        for (int p = 0; p < 4; p++) slice_write(p, THRESHOLD_WORD, 1000);
        @(negedge clk);
        rec_ready = 1'b0;
        for (int n = 0; n < 10; n++) begin
            for (int p = 0; p < 4; p++) keys[p] = random_key();
            send_all(keys, 1500);
            repeat (6) @(negedge clk);
        end

        // words written before the reset, which must read as empty after it
        for (int p = 0; p < 4; p++) slice_write(p, THRESHOLD_WORD, 32'h0FFFFFF0);
        for (int i = 0; i < SHARED_KEYS; i++) begin
            for (int p = 0; p < 4; p++) keys[p] = shared_key[p][i];
            send_all(keys, 700);
        end
        for (int p = 0; p < 4; p++) begin
            slice_write(p, 12'h100 + 12'h40 * (p % CM_ROWS) + 4 * p, 32'h13579BDF);
            slice_write(p, 12'h200 + 12'h10 * (p % 2) + p, 32'h02468AC);
        end
        apb_write(16'h0020 + 16'(16 * 3), 32'hFEDCBA98);
        apb_write(CTRL_ADDR, 32'h0);
        repeat (100) @(posedge clk);

        fork
            begin
                assert_core_reset();
                repeat (60) @(posedge clk);
                release_core_reset();
            end
            random_traffic(40);
        join
        @(negedge clk);
        rec_ready = 1'b1;
        repeat (40) @(posedge clk);
        if (rec_valid !== 1'b0) fail("rec_valid after the core reset");
        first = seen_records.size();

        // registers back at their reset values
        apb_read(CTRL_ADDR, value);
        check32("CTRL after the second core reset", value, 32'h1);
        apb_read(STATUS_ADDR, value);
        check32("STATUS after the second core reset", value, 32'h2);
        for (logic [15:0] a = LOOKUPS_ADDR; a <= RECORDS_ADDR; a += 4) begin
            apb_read(a, value);
            check32($sformatf("counter 0x%04h after the second core reset", a), value, 0);
        end
        apb_read(16'h0020 + 16'(16 * 3), value);
        check32("SET_SEED[3] word 0 after the second core reset", value, seed_words[5 * 57]);
        for (int p = 0; p < 4; p++) begin
            slice_read(p, THRESHOLD_WORD, value);
            check32($sformatf("THRESHOLD %0d after the second core reset", p), value, THRESHOLD_RESET);
            slice_read(p, 12'h100 + 12'h40 * (p % CM_ROWS) + 4 * p, value);
            check32($sformatf("slice %0d CM_SEED after the second core reset", p), value, seed_words[5 * (9 * (p % CM_ROWS) + p)]);
            slice_read(p, 12'h200 + 12'h10 * (p % 2) + p, value);
            check32($sformatf("slice %0d RS_SEED after the second core reset", p), value, seed_words[5 * (36 + 9 * (p % 2) + p) + 4]);
            for (int word = PROMOTIONS_WORD; word <= SUPPRESSED_WORD; word++) begin
                slice_read(p, word, value);
                check32($sformatf("slice %0d word %0d after the second core reset", p, word), value, 0);
            end
        end
        for (int e = 0; e < 1024; e += 37) begin
            apb_read(16'h4000 + 16'(16 * e + 12), value);
            if (value[9:8] != 0) fail($sformatf("table entry %0d valid or pending after the core reset", e));
        end

        // the partners of the other rows, then the key: it crosses 1000 only on a stale word
        for (int p = 0; p < 4; p++) slice_write(p, THRESHOLD_WORD, 1000);
        release_forest();
        for (int i = 0; i < SHARED_KEYS; i++) begin
            for (int r = 0; r < CM_ROWS; r++) begin
                if (r == i / 16) continue;
                for (int p = 0; p < 4; p++) keys[p] = shared_partner[p][i][r];
                send_all(keys, 600);
            end
            for (int p = 0; p < 4; p++) keys[p] = shared_key[p][i];
            send_all(keys, 400);
        end
        repeat (100) @(posedge clk);
        if (seen_records.size() != first) fail($sformatf("%0d records from words that the core reset should have emptied", seen_records.size() - first));
        for (int p = 0; p < 4; p++) begin
            slice_read(p, PROMOTIONS_WORD, value);
            check32($sformatf("PROMOTIONS %0d after the partners", p), value, 0);
        end

        // the last partner, then the key again, which now crosses on every shared word
        for (int i = 0; i < SHARED_KEYS; i++) begin
            for (int p = 0; p < 4; p++) keys[p] = shared_partner[p][i][i / 16];
            send_all(keys, 600);
            for (int p = 0; p < 4; p++) keys[p] = shared_key[p][i];
            send_all(keys, 200);

            // four flows every 32 cycles, the forest's rate, so no promotion is dropped
            repeat (28) @(negedge clk);
        end
        wait_records(first + 4 * SHARED_KEYS, 4000);
        for (int p = 0; p < 4; p++) begin
            for (int i = 0; i < SHARED_KEYS; i++) begin
                count = records_of(first, p, shared_key[p][i], record);
                if (count != 1) fail($sformatf("port %0d key %0d of the shared words: %0d records", p, i, count));
                else check32($sformatf("port %0d key %0d f0 and f1", p, i), record[47:16], {16'(1200 / 64), 16'd3});
            end
        end
        check32("records after the second core reset", 32'(seen_records.size() - first), 4 * SHARED_KEYS);

        check_filter_reset();
    endtask

    // Flows promoted just before a core reset are promoted again after it. The filter's key
    // registers load the pipeline's key during the reset, so the key that the data lines hold
    // at the release is sent first.
    task automatic check_filter_reset();
        logic [103:0] flows [4][5];
        logic [103:0] keys [4];
        logic [63:0] record;
        logic [31:0] value;
        string when;
        int first;
        int count;

        for (int p = 0; p < 4; p++) begin
            for (int n = 1; n < 5; n++) flows[p][n] = random_key();
            slice_write(p, THRESHOLD_WORD, 1000);
        end
        for (int pass = 0; pass < 2; pass++) begin
            when = "before";
            if (pass == 1) when = "after";
            first = seen_records.size();
            for (int n = 1 - pass; n < 5; n++) begin
                for (int p = 0; p < 4; p++) keys[p] = flows[p][n];
                send_all(keys, 1500);
                repeat (28) @(negedge clk);
            end
            wait_records(first + 20 - 4 * pass, 2000);
            for (int i = 0; i < 20; i++) begin
                if (pass == 0 && i % 5 == 0) continue;
                count = records_of(first, i / 5, flows[i / 5][i % 5], record);
                if (count != 1) fail($sformatf("port %0d flow %0d %0s the third core reset: %0d records", i / 5, i % 5, when, count));
            end

            // reset with descriptors below the threshold running into it
            if (pass == 0) begin
                for (int p = 0; p < 4; p++) slice_write(p, THRESHOLD_WORD, 32'h0FFFFFF0);
                fork
                    begin
                        assert_core_reset();
                        repeat (60) @(posedge clk);
                        release_core_reset();
                    end
                    random_traffic(40);
                join
                for (int p = 0; p < 4; p++) flows[p][0] = desc_data[p][127:24];
                repeat (40) @(posedge clk);
                for (int p = 0; p < 4; p++) slice_write(p, THRESHOLD_WORD, 1000);
                release_forest();
            end
        end
        for (int p = 0; p < 4; p++) begin
            slice_read(p, SUPPRESSED_WORD, value);
            check32($sformatf("SUPPRESSED %0d after the third core reset", p), value, 0);
            slice_read(p, PROMOTIONS_WORD, value);
            check32($sformatf("PROMOTIONS %0d after the third core reset", p), value, 5);
        end
    endtask

    // The export FIFO's pointers after a core reset. In each of two rounds a core reset is
    // followed by eight records that queue behind a low rec_ready, so seven of them are
    // written to the FIFO's entries; then rec_ready rises and the eight must leave in eight
    // cycles, each once, and no record written before the reset with them. Seven writes a
    // round leave the write pointer off entry 0 at the second reset whatever it held at the
    // first, so a pointer that kept its value through a reset is read out of step in one
    // round or the other.
    task automatic check_export_reset();
        logic [103:0] flows [2][4];
        logic [103:0] keys [4];
        logic [63:0] record;
        int first;
        int count;

        for (int round = 0; round < 2; round++) begin
            assert_core_reset();
            repeat (20) @(posedge clk);
            release_core_reset();
            repeat (40) @(posedge clk);
            for (int p = 0; p < 4; p++) slice_write(p, THRESHOLD_WORD, 1000);
            release_forest();

            @(negedge clk);
            rec_ready = 1'b0;
            first = seen_records.size();
            for (int n = 0; n < 2; n++) begin
                for (int p = 0; p < 4; p++) begin
                    flows[n][p] = random_key();
                    keys[p] = flows[n][p];
                end
                send_all(keys, 1500);
                repeat (28) @(negedge clk);
            end
            repeat (200) @(posedge clk);
            if (rec_valid !== 1'b1) fail($sformatf("export round %0d: no record waiting while rec_ready is low", round));
            @(negedge clk);
            rec_ready = 1'b1;
            wait_records(first + 8, 1000);

            count = seen_records.size() - first;
            if (count != 8) begin
                fail($sformatf("export round %0d after a core reset: %0d records, expected 8", round, count));
            end else if (seen_cycles[first + 7] - seen_cycles[first] != 7) begin
                fail($sformatf("export round %0d: the eight queued records left over %0d cycles, expected 8",
                               round, seen_cycles[first + 7] - seen_cycles[first] + 1));
            end
            for (int i = 0; i < 8; i++) begin
                count = records_of(first, i % 4, flows[i / 4][i % 4], record);
                if (count != 1) fail($sformatf("export round %0d port %0d flow %0d after a core reset: %0d records", round, i % 4, i / 4, count));
            end
        end
    endtask

    // APB reset alone in mid-traffic: the core keeps counting
    task automatic test_reset_apb();
        int first;
        logic [31:0] value;
        logic error;

        load_counters("tests/cases/segment_a_counters.hex");
        load_records("tests/cases/segment_a_records.hex");
        load_stimulus("tests/cases/segment_a_stimulus.hex");
        setup("tests/cases/forest.hex");
        set_thresholds();
        first = seen_records.size();
        fork
            play();
            begin
                while (tick < 500) @(posedge clk);
                fork
                    apb(1'b0, slice_address(1, DESCRIPTORS_WORD), 0, value, error);
                join_none
                repeat (2) @(posedge pclk);
                @(negedge pclk);
                presetn = 1'b0;
                disable fork;
                apb_psel = 1'b0;
                apb_penable = 1'b0;
                repeat (8) @(posedge pclk);
                if (apb_pready !== 1'b0) fail("pready high during the APB reset");
                @(negedge pclk);
                presetn = 1'b1;
                apb_read(ID_ADDR, value);
                check32("first read after the APB reset", value, ID_VALUE);
                apb_read(CTRL_ADDR, value);
                check32("CTRL after the APB reset", value, 32'h0);
            end
        join
        wait_records(first + expected_total, 20000);
        drain();
        compare_records(first, "APB reset");
        check_counters("APB reset", 0, 0);
    endtask

    // minimum resets, from a random start and in each cycle of an APB crossing
    task automatic test_reset_min();
        logic [31:0] value;
        logic [31:0] kept;
        logic error;
        int first;
        int counted;
        int sent;

        reset_both();
        slice_write(2, THRESHOLD_WORD, 32'h00ABCDEF);
        random_traffic(200 + $urandom_range(0, 300));

        // presetn in each pclk cycle of a slice write, then a read in the first cycle after
        for (int k = 0; k < 8; k++) begin
            slice_read(1, THRESHOLD_WORD, kept);
            fork
                apb(1'b1, slice_address(1, THRESHOLD_WORD), 32'h00010000 + 32'(k), value, error);
            join_none
            @(posedge pclk);
            repeat (k) @(posedge pclk);
            @(negedge pclk);
            presetn = 1'b0;
            disable fork;
            apb_psel = 1'b0;
            apb_penable = 1'b0;
            repeat (8) @(posedge pclk);
            @(negedge pclk);
            presetn = 1'b1;
            slice_read(2, THRESHOLD_WORD, value);
            check32($sformatf("read after presetn in access cycle %0d", k), value, 32'h00ABCDEF);
            slice_read(1, THRESHOLD_WORD, value);
            if (value !== kept && value !== 32'h00010000 + 32'(k)) fail($sformatf("THRESHOLD 1 holds 0x%08h after an aborted write", value));
        end

        // rst_n in each pclk cycle of an access, for its minimum length
        for (int k = 0; k < 6; k++) begin
            fork
                apb(1'b0, slice_address(3, DESCRIPTORS_WORD), 0, value, error);
                begin
                    repeat (k) @(posedge pclk);
                    @(negedge clk);
                    rst_n = 1'b0;
                    repeat (48) @(negedge clk);
                    rst_n = 1'b1;
                end
            join
            if (error && value !== 0) fail("refused read during the core reset returned data");
            apb(1'b0, ID_ADDR, 0, value, error);
            if (!error && value !== ID_VALUE) fail("first read after the core reset returned a wrong ID");
            apb_read(ID_ADDR, value);
            check32("ID after the core reset", value, ID_VALUE);
        end

        // both resets at the same time, from the middle of traffic and of an access
        fork
            random_traffic(300);
            begin
                repeat ($urandom_range(20, 200)) @(posedge clk);
                fork
                    apb(1'b0, slice_address(0, DESCRIPTORS_WORD), 0, value, error);
                join_none
                repeat ($urandom_range(1, 6)) @(posedge pclk);
                @(negedge pclk);
                presetn = 1'b0;
                disable fork;
                apb_psel = 1'b0;
                apb_penable = 1'b0;
                assert_core_reset();
                #80.0;
                @(negedge pclk);
                presetn = 1'b1;
                traffic_stop = 1'b1;
                @(negedge clk);
                release_core_reset();
            end
        join
        // the first probes are in even cycles after this release, in odd ones after the first
        probe_ports(2, 12, sent);
        repeat (40) @(posedge clk);
        check_probes(sent, 1, counted);
        apb_read(ID_ADDR, value);
        check32("ID after both resets", value, ID_VALUE);
        slice_read(2, THRESHOLD_WORD, value);
        check32("THRESHOLD 2 after both resets", value, THRESHOLD_RESET);

        // the design works after the minimum reset
        load_counters("tests/cases/segment_b_counters.hex");
        load_records("tests/cases/segment_b_records.hex");
        load_stimulus("tests/cases/segment_b_stimulus.hex");
        load_forest("tests/cases/forest.hex");
        release_forest();
        set_thresholds();
        switch_epoch();
        first = seen_records.size();
        play();
        wait_records(first + expected_total, 20000);
        drain();
        compare_records(first, "after both resets");
        check_counters("after both resets", 0, counted);
    endtask

    // watchdog and dispatch
    int limit_cycles = 600000;

    task automatic finish();
        $display("FIGURE apb_longest_pclk %0d", apb_longest);
        if (failures == 0) $display("BENCH PASS");
        else $display("BENCH FAIL %0d failures", failures);
        $finish;
    endtask

    initial begin
        while (cycle < limit_cycles) @(posedge clk);
        fail("watchdog");
        finish();
    end

    // Each test runs in a process of its own, started once the common set-up is done.
    // The simulator's compiler inlines every task with timing into the process that
    // calls it, and one process that dispatched all twelve tests became a single C++
    // function of several hundred thousand lines, whose compile took most of a build.
    logic started = 1'b0;

    // The latency test's six further checks and the APB test's table sweep run in
    // processes of their own, one after another: each waits for its number in part.
    int part = 0;

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        $readmemh("tests/cases/seeds.hex", seed_words);
        reset_cm_seeds();
        case (test_name)
            "workload",
            "bank",
            "epoch",
            "readout",
            "set_conflict",
            "tree_rewrite",
            "apb_errors",
            "backpressure",
            "reset_core",
            "reset_apb",
            "reset_min",
            "latency": started = 1'b1;
            default: begin
                fail("unknown test");
                finish();
            end
        endcase
    end

    // a test's process, which runs it once the set-up is done if it was named, then THEN
    `define HFC_TEST(NAME, THEN) \
        initial begin \
            wait (started); \
            if (test_name == `"NAME`") begin \
                test_``NAME(); \
                THEN; \
            end \
        end

    // a further part of a test, which runs CHECK when part is N, then THEN
    `define HFC_PART(N, CHECK, THEN) \
        initial begin \
            wait (part == N); \
            CHECK(); \
            THEN; \
        end

    `HFC_TEST(workload, finish())
    `HFC_TEST(bank, finish())
    `HFC_TEST(epoch, finish())
    `HFC_TEST(readout, finish())
    `HFC_TEST(set_conflict, finish())
    `HFC_TEST(tree_rewrite, finish())
    `HFC_TEST(apb_errors, part = 7)
    `HFC_TEST(backpressure, finish())
    `HFC_TEST(reset_core, part = 8)
    `HFC_TEST(reset_apb, finish())
    `HFC_TEST(reset_min, finish())
    `HFC_TEST(latency, part = 1)
    `HFC_PART(1, check_shared_word, part = 2)
    `HFC_PART(2, check_votes, part = 3)
    `HFC_PART(3, check_threshold_edge, part = 4)
    `HFC_PART(4, check_promotion_fifo, part = 5)
    `HFC_PART(5, check_link_outcomes, part = 6)
    `HFC_PART(6, check_forest_busy, finish())
    `HFC_PART(7, check_table_sweep, finish())
    `HFC_PART(8, check_export_reset, finish())

    `undef HFC_TEST
    `undef HFC_PART

endmodule
