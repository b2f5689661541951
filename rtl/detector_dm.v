module detector_dm (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_start,
    input  wire        in_valid,
    input  wire        in_tag,
    input  wire [27:0] in_ontime,
    input  wire [27:0] in_mid,
    input  wire [13:0] dm_r,
    input  wire [15:0] bias,
    output reg         error_valid,
    output reg  [23:0] error
);

    // local copy of the core reset
    reg reset_q;

    always @(posedge clk) begin
        reset_q <= !rst_n;
    end

    // local copy of the dispersion constant
    reg [13:0] radius_q;

    always @(posedge clk) begin
        radius_q <= dm_r;
    end

    // three-to-two carry-save step, carry in the upper half
    function [47:0] carry_save;
        input [23:0] first;
        input [23:0] second;
        input [23:0] third;
        reg   [22:0] majority;
        begin
            majority = (first[22:0] & second[22:0]) | (first[22:0] & third[22:0]) | (second[22:0] & third[22:0]);
            carry_save = {majority, 1'b0, first ^ second ^ third};
        end
    endfunction

    // partial product rows of two signed 7-bit values; the inverted bits stand for the negative
    // terms, and 2^6 + 2^6 - 2^13 per product completes them
    function [167:0] rows_7x7;
        input [6:0] first;
        input [6:0] second;
        integer i;
        integer j;
        reg [23:0] row;
        begin
            for (j = 0; j < 7; j = j + 1) begin
                row = 24'd0;
                for (i = 0; i < 7; i = i + 1) begin
                    if ((i == 6) != (j == 6))
                        row[i + j] = ~(first[i] & second[j]);
                    else
                        row[i + j] = first[i] & second[j];
                end
                rows_7x7[24 * j +: 24] = row;
            end
        end
    endfunction

    // partial product rows of a signed 11-bit and a signed 12-bit value, completed by
    // 2^10 + 2^11 - 2^22 per product
    function [287:0] rows_11x12;
        input [10:0] first;
        input [11:0] second;
        integer i;
        integer j;
        reg [23:0] row;
        begin
            for (j = 0; j < 12; j = j + 1) begin
                row = 24'd0;
                for (i = 0; i < 11; i = i + 1) begin
                    if ((i == 10) != (j == 11))
                        row[i + j] = ~(first[i] & second[j]);
                    else
                        row[i + j] = first[i] & second[j];
                end
                rows_11x12[24 * j +: 24] = row;
            end
        end
    endfunction

    // 32 rows to four, in pairs of carry-save steps
    function [95:0] reduce_to_four;
        input [767:0] rows;
        reg   [767:0] work;
        reg   [47:0]  first;
        reg   [47:0]  second;
        integer g;
        integer width;
        begin
            work = rows;
            for (width = 32; width > 4; width = width / 2) begin
                for (g = 0; g < width / 4; g = g + 1) begin
                    first = carry_save(work[96 * g +: 24], work[96 * g + 24 +: 24], work[96 * g + 48 +: 24]);
                    second = carry_save(first[23:0], first[47:24], work[96 * g + 72 +: 24]);
                    work[48 * g +: 48] = second;
                end
            end
            reduce_to_four = work[95:0];
        end
    endfunction

    // four rows to two
    function [47:0] reduce_four;
        input [95:0] rows;
        reg   [47:0] first;
        begin
            first = carry_save(rows[23:0], rows[47:24], rows[71:48]);
            reduce_four = carry_save(first[23:0], first[47:24], rows[95:72]);
        end
    endfunction

    // the constants that complete the inverted bits of two, four and two products, modulo 2^24
    localparam [23:0] SQUARES_CONSTANT = 24'hffc100;
    localparam [23:0] GRADIENT_CONSTANT = 24'hff8200;
    localparam [23:0] ERROR_CONSTANT = 24'h801800;

    // mid samples of the previous produced symbol; no reset, because every alignment
    // clears them with its start before the first valid symbol
    reg [27:0] previous_mid_q;

    always @(posedge clk) begin
        if (in_start)
            previous_mid_q <= 28'd0;
        else if (in_valid)
            previous_mid_q <= in_mid;
    end

    // I0^2 + Q0^2 as a carry-save pair, and I0 (I+ - I-) + Q0 (Q+ - Q-) as four rows, per
    // polarization; the difference is taken as I0 * ~I- + I0
    reg        term_valid_q;
    reg [29:0] square_x_q;
    reg [29:0] square_y_q;
    reg [63:0] gradient_x_q;
    reg [63:0] gradient_y_q;

    always @(posedge clk) begin
        if (reset_q || in_start)
            term_valid_q <= 1'b0;
        else
            term_valid_q <= in_valid && in_tag;
    end

    /* verilator lint_off UNUSEDSIGNAL */
    // the squares fill the first 16 rows, so the first two rows out of the tree hold their sum
    function [29:0] square_terms;
        input [13:0] samples;
        reg   [383:0] rows;
        reg   [95:0]  reduced;
        begin
            rows[167:0] = rows_7x7(samples[6:0], samples[6:0]);
            rows[335:168] = rows_7x7(samples[13:7], samples[13:7]);
            rows[359:336] = SQUARES_CONSTANT;
            rows[383:360] = 24'd0;
            reduced = reduce_to_four({384'd0, rows});
            square_terms = {reduced[38:24], reduced[14:0]};
        end
    endfunction

    function [63:0] gradient_terms;
        input [13:0] ontime;
        input [13:0] mid;
        input [13:0] previous;
        reg   [767:0] rows;
        reg   [95:0]  reduced;
        begin
            rows[167:0] = rows_7x7(ontime[6:0], mid[6:0]);
            rows[335:168] = rows_7x7(ontime[6:0], ~previous[6:0]);
            rows[503:336] = rows_7x7(ontime[13:7], mid[13:7]);
            rows[671:504] = rows_7x7(ontime[13:7], ~previous[13:7]);
            rows[695:672] = {{17{ontime[6]}}, ontime[6:0]};
            rows[719:696] = {{17{ontime[13]}}, ontime[13:7]};
            rows[743:720] = GRADIENT_CONSTANT;
            rows[767:744] = 24'd0;
            reduced = reduce_to_four(rows);
            gradient_terms = {reduced[87:72], reduced[63:48], reduced[39:24], reduced[15:0]};
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        square_x_q <= square_terms(in_ontime[13:0]);
        square_y_q <= square_terms(in_ontime[27:14]);
        gradient_x_q <= gradient_terms(in_ontime[13:0], in_mid[13:0], previous_mid_q[13:0]);
        gradient_y_q <= gradient_terms(in_ontime[27:14], in_mid[27:14], previous_mid_q[27:14]);
    end

    // power less the dispersion constant A = (I0^2 + Q0^2 - R) >>> 4, and the power gradient
    // B = (I0 (I+ - I-) + Q0 (Q+ - Q-)) >>> 4
    reg               gradient_valid_q;
    reg signed [10:0] amplitude_x_q;
    reg signed [10:0] amplitude_y_q;
    reg signed [11:0] gradient_x_sum_q;
    reg signed [11:0] gradient_y_sum_q;

    // the carry row has a free low bit, which takes the 1 that completes the negated radius
    /* verilator lint_off UNUSEDSIGNAL */
    function [14:0] power;
        input [29:0] squares;
        input [13:0] radius;
        reg   [47:0] terms;
        begin
            terms = carry_save({9'd0, squares[14:0]}, {9'd0, squares[29:15]}, ~{10'd0, radius});
            power = terms[14:0] + {terms[38:25], 1'b1};
        end
    endfunction

    function [15:0] gradient_sum;
        input [63:0] rows;
        reg   [47:0] terms;
        begin
            terms = reduce_four({8'd0, rows[63:48], 8'd0, rows[47:32], 8'd0, rows[31:16], 8'd0, rows[15:0]});
            gradient_sum = terms[15:0] + terms[39:24];
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    wire [14:0] power_x = power(square_x_q, radius_q);
    wire [14:0] power_y = power(square_y_q, radius_q);
    wire [15:0] gradient_x = gradient_sum(gradient_x_q);
    wire [15:0] gradient_y = gradient_sum(gradient_y_q);
    wire [7:0]  unused_low = {gradient_x[3:0], gradient_y[3:0]};
    wire [7:0]  unused_power = {power_x[3:0], power_y[3:0]};

    always @(posedge clk) begin
        if (reset_q || in_start)
            gradient_valid_q <= 1'b0;
        else
            gradient_valid_q <= term_valid_q;
    end

    always @(posedge clk) begin
        amplitude_x_q <= power_x[14:4];
        amplitude_y_q <= power_y[14:4];
        gradient_x_sum_q <= gradient_x[15:4];
        gradient_y_sum_q <= gradient_y[15:4];
    end

    // A_X B_X + A_Y B_Y as four rows
    reg        product_valid_q;
    reg [95:0] product_q;

    wire [767:0] product_rows = {168'd0, ERROR_CONSTANT, rows_11x12(amplitude_y_q, gradient_y_sum_q), rows_11x12(amplitude_x_q, gradient_x_sum_q)};

    always @(posedge clk) begin
        if (reset_q || in_start)
            product_valid_q <= 1'b0;
        else
            product_valid_q <= gradient_valid_q;
    end

    always @(posedge clk) begin
        product_q <= reduce_to_four(product_rows);
    end

    // error over both polarizations with the centroid bias
    wire [47:0] error_first = carry_save(product_q[23:0], product_q[47:24], product_q[71:48]);
    wire [47:0] error_second = carry_save(error_first[23:0], error_first[47:24], product_q[95:72]);
    wire [47:0] error_third = carry_save(error_second[23:0], error_second[47:24], {{8{bias[15]}}, bias});
    wire [23:0] error_sum = error_third[23:0] + error_third[47:24];

    always @(posedge clk) begin
        if (reset_q || in_start)
            error_valid <= 1'b0;
        else
            error_valid <= product_valid_q;
    end

    always @(posedge clk) begin
        error <= error_sum;
    end

endmodule
