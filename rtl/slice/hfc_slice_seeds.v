`include "hfc_cm_rows.vh"

module hfc_slice_seeds #(
    parameter CM_ROWS = `HFC_CM_ROWS
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   scan_en,

    input  wire                   write_strobe,
    input  wire                   read_strobe,
    input  wire [11:0]            address,
    input  wire [31:0]            write_data,
    output reg  [31:0]            read_data,

    output wire [CM_ROWS*936-1:0] cm_seeds,
    output wire [467:0]           rs_seeds
);

    // reset seeds from the 64-bit linear congruential sequence
    function [63:0] draw;
        input integer count;
        integer n;
        begin
            draw = 64'h9E3779B97F4A7C15;
            for (n = 0; n < count; n = n + 1)
                draw = draw * 64'd6364136223846793005 + 64'd1442695040888963407;
        end
    endfunction

    function [103:0] wide_seed;
        input integer k;
        reg [63:0] first;
        begin
            first = draw(2 * k);
            wide_seed = {first[63:24], draw(2 * k + 1)};
        end
    endfunction

    function [25:0] narrow_seed;
        input integer k;
        reg [63:0] first;
        begin
            first = draw(2 * k);
            narrow_seed = first[63:38];
        end
    endfunction

    // words masked by their address match
    wire [CM_ROWS*36*32-1:0] cm_masked;
    wire [2*9*32-1:0]        rs_masked;

    // count-min seeds, one gated word each
    genvar r;
    genvar b;
    genvar w;
    generate
        for (r = 0; r < CM_ROWS; r = r + 1) begin : cm_row
            for (b = 0; b < 9; b = b + 1) begin : cm_bit
                localparam [103:0] RESET_SEED = wide_seed(9 * r + b);
                localparam [11:0] BASE = 12'h100 + 12'h040 * r + 4 * b;

                for (w = 0; w < 4; w = w + 1) begin : word
                    localparam WIDTH = (w == 3) ? 8 : 32;
                    localparam [11:0] ADDRESS = BASE + w;

                    reg  [WIDTH-1:0] value;
                    wire             word_clk;
                    wire             hit = (address == ADDRESS);
                    wire             load = write_strobe & hit;

                    hfc_clock_gate u_gate (
                        .clk         (clk),
                        .enable      (load | ~rst_n),
                        .test_enable (scan_en),
                        .gated_clk   (word_clk)
                    );

                    always @(posedge word_clk) begin
                        if (!rst_n) begin
                            value <= RESET_SEED[32*w +: WIDTH];
                        end else begin
                            value <= write_data[WIDTH-1:0];
                        end
                    end

                    assign cm_seeds[936*r + 104*b + 32*w +: WIDTH] = value;
                    assign cm_masked[32*(36*r + 4*b + w) +: 32] = {{(32-WIDTH){1'b0}}, {WIDTH{hit}} & value};
                end
            end
        end
    endgenerate

    // reversible-sketch seeds
    generate
        for (r = 0; r < 2; r = r + 1) begin : rs_row
            for (b = 0; b < 9; b = b + 1) begin : rs_bit
                localparam [25:0] RESET_SEED = narrow_seed(36 + 9 * r + b);
                localparam [11:0] ADDRESS = 12'h200 + 12'h010 * r + b;

                reg  [25:0] value;
                wire        word_clk;
                wire        hit = (address == ADDRESS);
                wire        load = write_strobe & hit;

                hfc_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (load | ~rst_n),
                    .test_enable (scan_en),
                    .gated_clk   (word_clk)
                );

                always @(posedge word_clk) begin
                    if (!rst_n) begin
                        value <= RESET_SEED;
                    end else begin
                        value <= write_data[25:0];
                    end
                end

                assign rs_seeds[234*r + 26*b +: 26] = value;
                assign rs_masked[32*(9*r + b) +: 32] = {6'd0, {26{hit}} & value};
            end
        end
    endgenerate

    // read stage, one word beside each row's seeds
    // the select is cut by row because a single cycle over every seed bit of the
    // slice missed setup once routed
    wire read_clk;

    hfc_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_strobe | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    wire [(CM_ROWS+2)*32-1:0] row_words;

    generate
        for (r = 0; r < CM_ROWS; r = r + 1) begin : cm_read
            reg     [31:0] pick;
            reg     [31:0] word;
            integer        k;

            always @(*) begin
                pick = 32'd0;
                for (k = 0; k < 36; k = k + 1)
                    pick = pick | cm_masked[32*(36*r + k) +: 32];
            end

            always @(posedge read_clk) begin
                word <= pick;
            end

            assign row_words[32*r +: 32] = word;
        end

        for (r = 0; r < 2; r = r + 1) begin : rs_read
            reg     [25:0] pick;
            reg     [25:0] word;
            integer        k;

            always @(*) begin
                pick = 26'd0;
                for (k = 0; k < 9; k = k + 1)
                    pick = pick | rs_masked[32*(9*r + k) +: 26];
            end

            always @(posedge read_clk) begin
                word <= pick;
            end

            assign row_words[32*(CM_ROWS + r) +: 32] = {6'd0, word};
        end
    endgenerate

    // merged row words
    integer n;

    always @(*) begin
        read_data = 32'd0;
        for (n = 0; n < CM_ROWS + 2; n = n + 1)
            read_data = read_data | row_words[32*n +: 32];
    end

endmodule
