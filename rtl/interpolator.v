module interpolator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [3:0]  in_start,
    input  wire [55:0] in_samples,
    input  wire        nco_produce,
    input  wire        nco_tag,
    input  wire [2:0]  nco_int0,
    input  wire [5:0]  nco_phase0,
    input  wire [2:0]  nco_int1,
    input  wire [5:0]  nco_phase1,
    output reg         out_valid,
    output reg         out_tag,
    output reg  [27:0] out_ontime,
    output reg  [27:0] out_mid
);

    // local copy of the core reset
    reg reset_q;

    always @(posedge clk) begin
        reset_q <= !rst_n;
    end

    // cubic lagrange coefficients, floor division
    function integer floor_div;
        input integer numerator;
        input integer denominator;
        integer quotient;
        begin
            quotient = numerator / denominator;
            if (numerator < 0 && quotient * denominator != numerator)
                quotient = quotient - 1;
            floor_div = quotient;
        end
    endfunction

    // phase m holds {c_2, c_1, c_0, c_-1} at bits 32m+31 down to 32m
    /* verilator lint_off UNUSEDSIGNAL */
    function [2047:0] coefficient_table;
        input integer scale;
        integer m;
        integer minus_one;
        integer zero;
        integer one;
        integer two;
        reg [7:0] minus_one_byte;
        reg [7:0] zero_byte;
        reg [7:0] one_byte;
        reg [7:0] two_byte;
        begin
            coefficient_table = 2048'd0;
            for (m = 0; m < 64; m = m + 1) begin
                minus_one = floor_div(-m * (m - scale) * (m - 2 * scale) + 12288, 24576);
                zero = floor_div((m + scale) * (m - scale) * (m - 2 * scale) + 4096, 8192);
                one = floor_div(-(m + scale) * m * (m - 2 * scale) + 4096, 8192);
                two = floor_div((m + scale) * m * (m - scale) + 12288, 24576);
                minus_one_byte = minus_one[7:0];
                zero_byte = zero[7:0];
                one_byte = one[7:0];
                two_byte = two[7:0];
                coefficient_table[32 * m +: 32] = {two_byte, one_byte, zero_byte, minus_one_byte};
            end
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    localparam [2047:0] COEFFICIENTS = coefficient_table(64);

    // the table holds c_-1 and c_2 in -4 .. 0, c_0 in 1 .. 64 and c_1 in 0 .. 63, so a phase
    // needs 19 bits: c_2 and c_-1 signed in three, c_1 and c_0 unsigned in six and seven
    /* verilator lint_off UNUSEDSIGNAL */
    function [18:0] narrow;
        input [31:0] entry;
        begin
            narrow = {entry[26:24], entry[21:16], entry[14:8], entry[2:0]};
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // four samples w[i-1..i+2] out of the eight in the window
    function [27:0] select_window;
        input [55:0] window;
        input [2:0] index;
        begin
            case (index)
                3'd1: select_window = window[27:0];
                3'd2: select_window = window[34:7];
                3'd3: select_window = window[41:14];
                3'd4: select_window = window[48:21];
                3'd5: select_window = window[55:28];
                default: select_window = 28'd0;
            endcase
        end
    endfunction

    // rounded sample (sum + 32) >>> 6 saturated to 7 bits, tested on the top bits of the sum
    function [6:0] round_saturate;
        input [10:0] shifted;
        begin
            if (!shifted[10] && shifted[9:6] != 4'b0000)
                round_saturate = 7'h3f;
            else if (shifted[10] && shifted[9:6] != 4'b1111)
                round_saturate = 7'h40;
            else
                round_saturate = shifted[6:0];
        end
    endfunction

    // window register R1, eight samples per converter; it shifts in every cycle, because
    // every alignment begins with a start cycle that reloads it
    reg [223:0] window_q;

    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_window
            always @(posedge clk) begin
                if (in_start[c])
                    window_q[56 * c +: 56] <= {in_samples[14 * c +: 14], 42'd0};
                else
                    window_q[56 * c +: 56] <= {in_samples[14 * c +: 14], window_q[56 * c + 14 +: 42]};
            end
        end
    endgenerate

    // phase select PS
    reg        select_valid_q;
    reg        select_tag_q;
    reg [5:0]  select_int0_q;
    reg [5:0]  select_int1_q;
    reg [5:0]  select_phase0_q;
    reg [5:0]  select_phase1_q;

    always @(posedge clk) begin
        if (reset_q) begin
            select_valid_q <= 1'b0;
            select_tag_q <= 1'b0;
        end else begin
            select_valid_q <= nco_produce & in_valid;
            select_tag_q <= nco_tag;
        end
    end

    // each whole-sample index is held twice, one copy for two converters, the second inverted so
    // that synthesis cannot merge it
    always @(posedge clk) begin
        select_int0_q <= {~nco_int0, nco_int0};
        select_int1_q <= {~nco_int1, nco_int1};
    end

    // the phases are held inverted, because synthesis merges a plain register into the table as a
    // registered read port and so moves the table in front of it, onto the nco path
    always @(posedge clk) begin
        select_phase0_q <= ~nco_phase0;
        select_phase1_q <= ~nco_phase1;
    end

    // selected windows and coefficients R2, the table read after PS to keep it off the nco path;
    // the coefficients are held once per polarization, the second copy inverted so that synthesis
    // cannot merge it
    reg         selected_valid_q;
    reg         selected_tag_q;
    reg [111:0] selected_ontime_q;
    reg [111:0] selected_mid_q;
    reg [37:0] coefficient_ontime_q;
    reg [37:0] coefficient_mid_q;
    wire [5:0] phase0 = ~select_phase0_q;
    wire [5:0] phase1 = ~select_phase1_q;

    always @(posedge clk) begin
        if (reset_q || in_start[0])
            selected_valid_q <= 1'b0;
        else
            selected_valid_q <= select_valid_q;
    end

    always @(posedge clk) begin
        if (reset_q)
            selected_tag_q <= 1'b0;
        else
            selected_tag_q <= select_tag_q;
    end

    always @(posedge clk) begin
        coefficient_ontime_q <= {~narrow(COEFFICIENTS[32 * phase0 +: 32]), narrow(COEFFICIENTS[32 * phase0 +: 32])};
        coefficient_mid_q <= {~narrow(COEFFICIENTS[32 * phase1 +: 32]), narrow(COEFFICIENTS[32 * phase1 +: 32])};
    end

    generate
        for (c = 0; c < 4; c = c + 1) begin : g_select
            always @(posedge clk) begin
                selected_ontime_q[28 * c +: 28] <= select_window(window_q[56 * c +: 56], c < 2 ? select_int0_q[2:0] : ~select_int0_q[5:3]);
                selected_mid_q[28 * c +: 28] <= select_window(window_q[56 * c +: 56], c < 2 ? select_int1_q[2:0] : ~select_int1_q[5:3]);
            end
        end
    endgenerate

    // three-to-two carry-save step, carry in the upper half
    function [33:0] carry_save;
        input [16:0] first;
        input [16:0] second;
        input [16:0] third;
        reg   [15:0] majority;
        begin
            majority = (first[15:0] & second[15:0]) | (first[15:0] & third[15:0]) | (second[15:0] & third[15:0]);
            carry_save = {majority, 1'b0, first ^ second ^ third};
        end
    endfunction

    // partial product rows of a signed sample and a signed three-bit coefficient, and of a signed
    // sample and an unsigned seven-bit coefficient; the inverted bits stand for the negative terms
    function [50:0] signed_rows;
        input [6:0] sample;
        input [2:0] coefficient;
        integer i;
        integer j;
        reg [16:0] row;
        begin
            for (j = 0; j < 3; j = j + 1) begin
                row = 17'd0;
                for (i = 0; i < 7; i = i + 1) begin
                    if ((i == 6) != (j == 2))
                        row[i + j] = ~(sample[i] & coefficient[j]);
                    else
                        row[i + j] = sample[i] & coefficient[j];
                end
                signed_rows[17 * j +: 17] = row;
            end
        end
    endfunction

    function [118:0] unsigned_rows;
        input [6:0] sample;
        input [6:0] coefficient;
        integer i;
        integer j;
        reg [16:0] row;
        begin
            for (j = 0; j < 7; j = j + 1) begin
                row = 17'd0;
                for (i = 0; i < 7; i = i + 1) begin
                    if (i == 6)
                        row[i + j] = ~(sample[i] & coefficient[j]);
                    else
                        row[i + j] = sample[i] & coefficient[j];
                end
                unsigned_rows[17 * j +: 17] = row;
            end
        end
    endfunction

    // completes the inverted bits, 2 (2^6 + 2^2 - 2^9) - 2 * 2^6 (2^7 - 1), and adds the rounding
    // 32, modulo 2^17
    localparam [16:0] ROUNDING_CONSTANT = 17'h1bd28;

    // sum of four products plus the rounding constant, as three rows; the last carry-save step
    // is left to the output stage, which has the time for it
    function [50:0] filter_sum;
        input [27:0] samples;
        input [18:0] coefficients;
        reg   [543:0] rows;
        reg   [33:0] first;
        reg   [33:0] second;
        integer g;
        integer width;
        begin
            rows = {544{1'b0}};
            rows[50:0] = signed_rows(samples[6:0], coefficients[2:0]);
            rows[169:51] = unsigned_rows(samples[13:7], coefficients[9:3]);
            rows[288:170] = unsigned_rows(samples[20:14], {1'b0, coefficients[15:10]});
            rows[339:289] = signed_rows(samples[27:21], coefficients[18:16]);
            rows[356:340] = ROUNDING_CONSTANT;
            for (width = 32; width > 4; width = width / 2) begin
                for (g = 0; g < width / 4; g = g + 1) begin
                    first = carry_save(rows[68 * g +: 17], rows[68 * g + 17 +: 17], rows[68 * g + 34 +: 17]);
                    second = carry_save(first[16:0], first[33:17], rows[68 * g + 51 +: 17]);
                    rows[34 * g +: 34] = second;
                end
            end
            first = carry_save(rows[16:0], rows[33:17], rows[50:34]);
            filter_sum = {rows[67:51], first};
        end
    endfunction

    // sums R3, three rows each
    reg         product_valid_q;
    reg         product_tag_q;
    reg [203:0] sum_ontime_q;
    reg [203:0] sum_mid_q;

    always @(posedge clk) begin
        if (reset_q || in_start[0])
            product_valid_q <= 1'b0;
        else
            product_valid_q <= selected_valid_q;
    end

    always @(posedge clk) begin
        if (reset_q)
            product_tag_q <= 1'b0;
        else
            product_tag_q <= selected_tag_q;
    end

    generate
        for (c = 0; c < 4; c = c + 1) begin : g_product
            always @(posedge clk) begin
                sum_ontime_q[51 * c +: 51] <= filter_sum(selected_ontime_q[28 * c +: 28], c < 2 ? coefficient_ontime_q[18:0] : ~coefficient_ontime_q[37:19]);
                sum_mid_q[51 * c +: 51] <= filter_sum(selected_mid_q[28 * c +: 28], c < 2 ? coefficient_mid_q[18:0] : ~coefficient_mid_q[37:19]);
            end
        end
    endgenerate

    // interpolator output R4
    always @(posedge clk) begin
        if (reset_q || in_start[0])
            out_valid <= 1'b0;
        else
            out_valid <= product_valid_q;
    end

    always @(posedge clk) begin
        if (reset_q)
            out_tag <= 1'b0;
        else
            out_tag <= product_tag_q;
    end

    generate
        for (c = 0; c < 4; c = c + 1) begin : g_sum
            wire [33:0] ontime_terms = carry_save(sum_ontime_q[51 * c +: 17], sum_ontime_q[51 * c + 17 +: 17], sum_ontime_q[51 * c + 34 +: 17]);
            wire [33:0] mid_terms = carry_save(sum_mid_q[51 * c +: 17], sum_mid_q[51 * c + 17 +: 17], sum_mid_q[51 * c + 34 +: 17]);
            wire [16:0] ontime_sum = ontime_terms[16:0] + ontime_terms[33:17];
            wire [16:0] mid_sum = mid_terms[16:0] + mid_terms[33:17];
            wire [11:0] unused_fraction = {ontime_sum[5:0], mid_sum[5:0]};
            always @(posedge clk) begin
                out_ontime[7 * c +: 7] <= round_saturate(ontime_sum[16:6]);
                out_mid[7 * c +: 7] <= round_saturate(mid_sum[16:6]);
            end
        end
    endgenerate

endmodule
