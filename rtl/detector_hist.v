module detector_hist (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        align_valid,
    input  wire        in_start,
    input  wire        sums_valid,
    input  wire        sums_tag,
    input  wire [63:0] sums,
    input  wire [3:0]  log2_window,
    input  wire [3:0]  qshift,
    output reg         hist_error_valid,
    output wire [31:0] hist_error,
    output wire [31:0] last_error,
    output wire        hist_ready
);

    localparam REPORT_DELAY = 143;

    // window control on the filter-sum register
    wire acquisition_symbol;
    wire tracking_symbol;
    wire window_begin;
    wire window_end;
    wire window_abandon;
    wire alignment_lost;
    wire update_bank;
    wire [3:0] window_log2;
    reg window_active;
    reg window_bank;
    reg next_bank;
    reg [13:0] window_count;
    reg [13:0] window_last;
    reg aligned_seen;

    assign acquisition_symbol = sums_valid & ~sums_tag & align_valid & ~in_start;
    assign tracking_symbol = sums_valid & sums_tag & align_valid & ~in_start;
    assign window_begin = acquisition_symbol & ~window_active;
    assign window_abandon = tracking_symbol & window_active;
    assign alignment_lost = ~align_valid & aligned_seen;
    assign update_bank = window_active ? window_bank : next_bank;
    assign window_log2 = (log2_window < 4'd8) ? 4'd8 : (log2_window > 4'd14) ? 4'd14 : log2_window;
    assign window_end = acquisition_symbol & window_active & (window_count == window_last);

    // after reset and after every alignment both banks are cleared
    always @(posedge clk) begin
        if (!rst_n)
            aligned_seen <= 1'b1;
        else
            aligned_seen <= align_valid;
    end

    always @(posedge clk) begin
        if (!rst_n || in_start || !align_valid) begin
            window_active <= 1'b0;
            window_bank <= 1'b0;
            next_bank <= 1'b0;
        end else if (window_begin) begin
            window_active <= 1'b1;
            window_bank <= next_bank;
        end else if (window_end || window_abandon) begin
            window_active <= 1'b0;
            next_bank <= ~window_bank;
        end
    end

    // the count and its limit are read only in an active window, which begins by loading them, so
    // they need no reset
    always @(posedge clk) begin
        if (window_begin) begin
            window_count <= 14'd1;
            window_last <= ~(14'h3fff << window_log2);
        end else if (acquisition_symbol) begin
            window_count <= window_count + 14'd1;
        end
    end

    // sweep requests wait until the updates in flight have been written
    reg [19:0] request_pipe;
    wire [3:0] request_now;

    assign request_now[0] = window_end & ~window_bank;
    assign request_now[1] = window_end & window_bank;
    assign request_now[2] = alignment_lost | (window_abandon & ~window_bank);
    assign request_now[3] = alignment_lost | (window_abandon & window_bank);

    always @(posedge clk) begin
        if (!rst_n)
            request_pipe <= 20'd0;
        else
            request_pipe <= {request_pipe[15:0], request_now};
    end

    // bank sweeps, one word per cycle, each word cleared as it is read
    reg [1:0] sweep_on;
    reg [1:0] sweep_eval;
    reg [13:0] sweep_word;
    wire [3:0] request_due;

    assign request_due = request_pipe[19:16];

    always @(posedge clk) begin : sweep_control
        integer bank;

        for (bank = 0; bank < 2; bank = bank + 1) begin
            if (!rst_n) begin
                sweep_on[bank] <= 1'b0;
                sweep_eval[bank] <= 1'b0;
                sweep_word[7*bank +: 7] <= 7'd0;
            end else if (request_due[2+bank]) begin
                sweep_on[bank] <= 1'b1;
                sweep_eval[bank] <= 1'b0;
                sweep_word[7*bank +: 7] <= 7'd0;
            end else if (request_due[bank]) begin
                sweep_on[bank] <= 1'b1;
                sweep_eval[bank] <= 1'b1;
                sweep_word[7*bank +: 7] <= 7'd0;
            end else if (sweep_on[bank]) begin
                sweep_word[7*bank +: 7] <= sweep_word[7*bank +: 7] + 7'd1;
                if (sweep_word[7*bank +: 7] == 7'd127) begin
                    sweep_on[bank] <= 1'b0;
                    sweep_eval[bank] <= 1'b0;
                end
            end
        end
    end

    // registered, since lane_align's release decision fans it out to every read pointer
    reg ready_q;

    always @(posedge clk) begin
        if (!rst_n)
            ready_q <= 1'b0;
        else
            ready_q <= ~aligned_seen & ~(|request_pipe) & ~(|sweep_on);
    end

    assign hist_ready = ready_q;

    // odd and even powers
    // the data registers load in every cycle, since the valid bits travel beside them
    reg square_valid;
    reg square_bank;
    reg [8*15-1:0] squares;

    always @(posedge clk) begin
        if (!rst_n) begin
            square_valid <= 1'b0;
            square_bank <= 1'b0;
        end else begin
            square_valid <= acquisition_symbol;
            square_bank <= update_bank;
        end
    end

    always @(posedge clk) begin : square_load
        integer part;

        for (part = 0; part < 8; part = part + 1)
            squares[15*part +: 15] <= $signed(sums[8*part +: 8]) * $signed(sums[8*part +: 8]);
    end

    reg power_valid;
    reg power_bank;
    reg [16:0] power_co;
    reg [16:0] power_cross;

    always @(posedge clk) begin
        if (!rst_n) begin
            power_valid <= 1'b0;
            power_bank <= 1'b0;
        end else begin
            power_valid <= square_valid;
            power_bank <= square_bank;
        end
    end

    // sums bytes: xx at 0..1, xy at 2..3, yx at 4..5, yy at 6..7
    always @(posedge clk) begin
        power_co <= {2'd0, squares[15*0 +: 15]} + {2'd0, squares[15*1 +: 15]} + {2'd0, squares[15*6 +: 15]} + {2'd0, squares[15*7 +: 15]};
        power_cross <= {2'd0, squares[15*2 +: 15]} + {2'd0, squares[15*3 +: 15]} + {2'd0, squares[15*4 +: 15]} + {2'd0, squares[15*5 +: 15]};
    end

    // bin address, registered at the macro read ports
    wire [16:0] shifted_co;
    wire [16:0] shifted_cross;
    wire [4:0] q1;
    wire [4:0] q2;
    reg address_valid;
    reg address_bank;
    reg [9:0] address_bin;

    assign shifted_co = power_co >> qshift;
    assign shifted_cross = power_cross >> qshift;
    assign q1 = (|shifted_co[16:5]) ? 5'd31 : shifted_co[4:0];
    assign q2 = (|shifted_cross[16:5]) ? 5'd31 : shifted_cross[4:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            address_valid <= 1'b0;
            address_bank <= 1'b0;
        end else begin
            address_valid <= power_valid;
            address_bank <= power_bank;
        end
    end

    always @(posedge clk) begin
        if (power_valid)
            address_bin <= {q1, q2};
    end

    // macro ports
    wire [3:0] ram_wen;
    wire [4*7-1:0] ram_waddr;
    wire [4*64-1:0] ram_wdata;
    wire [4*64-1:0] ram_wmask;
    wire [3:0] ram_ren;
    wire [4*7-1:0] ram_raddr;
    wire [4*64-1:0] ram_rdata;
    wire [3:0] update_write;
    wire [3:0] sweep_write;
    wire [3:0] update_read;
    wire [15:0] count_next;
    reg update_valid;
    reg update_bank_q;
    reg [9:0] update_bin;

    hist_ram u_hist_ram0 (
        .clk   (clk),
        .wen   (ram_wen[0]),
        .waddr (ram_waddr[0 +: 7]),
        .wdata (ram_wdata[0 +: 64]),
        .wmask (ram_wmask[0 +: 64]),
        .ren   (ram_ren[0]),
        .raddr (ram_raddr[0 +: 7]),
        .rdata (ram_rdata[0 +: 64])
    );

    hist_ram u_hist_ram1 (
        .clk   (clk),
        .wen   (ram_wen[1]),
        .waddr (ram_waddr[7 +: 7]),
        .wdata (ram_wdata[64 +: 64]),
        .wmask (ram_wmask[64 +: 64]),
        .ren   (ram_ren[1]),
        .raddr (ram_raddr[7 +: 7]),
        .rdata (ram_rdata[64 +: 64])
    );

    hist_ram u_hist_ram2 (
        .clk   (clk),
        .wen   (ram_wen[2]),
        .waddr (ram_waddr[14 +: 7]),
        .wdata (ram_wdata[128 +: 64]),
        .wmask (ram_wmask[128 +: 64]),
        .ren   (ram_ren[2]),
        .raddr (ram_raddr[14 +: 7]),
        .rdata (ram_rdata[128 +: 64])
    );

    hist_ram u_hist_ram3 (
        .clk   (clk),
        .wen   (ram_wen[3]),
        .waddr (ram_waddr[21 +: 7]),
        .wdata (ram_wdata[192 +: 64]),
        .wmask (ram_wmask[192 +: 64]),
        .ren   (ram_ren[3]),
        .raddr (ram_raddr[21 +: 7]),
        .rdata (ram_rdata[192 +: 64])
    );

    // macro m is half m[0] of bank m[1]; a sweep owns its bank's ports
    genvar macro;

    generate
        for (macro = 0; macro < 4; macro = macro + 1) begin : g_port
            assign update_read[macro] = address_valid & (address_bank == macro[1]) & (address_bin[9] == macro[0]);
            assign update_write[macro] = update_valid & (update_bank_q == macro[1]) & (update_bin[9] == macro[0]);
            assign sweep_write[macro] = sweep_on[macro/2];
            assign ram_ren[macro] = update_read[macro] | (sweep_on[macro/2] & sweep_eval[macro/2]);
            assign ram_raddr[7*macro +: 7] = sweep_on[macro/2] ? sweep_word[7*(macro/2) +: 7] : address_bin[8:2];
            assign ram_wen[macro] = update_write[macro] | sweep_write[macro];
            assign ram_waddr[7*macro +: 7] = sweep_on[macro/2] ? sweep_word[7*(macro/2) +: 7] : update_bin[8:2];
            assign ram_wdata[64*macro +: 64] = sweep_on[macro/2] ? 64'd0 : {4{count_next}};
            assign ram_wmask[64*macro +: 64] = sweep_on[macro/2] ? {64{1'b1}} : ({48'd0, 16'hffff} << {update_bin[1:0], 4'd0});
        end
    endgenerate

    // read data and forwarding match, one cycle after the read
    reg lookup_valid;
    reg lookup_bank;
    reg [9:0] lookup_bin;
    reg [15:0] update_count;
    reg forward_last;
    reg forward_older;
    reg written_valid;
    reg written_bank;
    reg [9:0] written_bin;
    reg [15:0] written_count;
    reg [15:0] older_count;
    wire [63:0] lookup_word;
    wire [15:0] lookup_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            lookup_valid <= 1'b0;
            lookup_bank <= 1'b0;
            lookup_bin <= 10'd0;
        end else begin
            lookup_valid <= address_valid;
            lookup_bank <= address_bank;
            lookup_bin <= address_bin;
        end
    end

    assign lookup_word = ram_rdata[64*{lookup_bank, lookup_bin[9]} +: 64];
    assign lookup_count = lookup_word[16*lookup_bin[1:0] +: 16];

    always @(posedge clk) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
            update_bank_q <= 1'b0;
            update_bin <= 10'd0;
            forward_last <= 1'b0;
            forward_older <= 1'b0;
        end else begin
            update_valid <= lookup_valid;
            update_bank_q <= lookup_bank;
            update_bin <= lookup_bin;
            forward_last <= lookup_valid & update_valid & (update_bank_q == lookup_bank) & (update_bin == lookup_bin);
            forward_older <= lookup_valid & written_valid & (written_bank == lookup_bank) & (written_bin == lookup_bin);
        end
    end

    always @(posedge clk) begin
        if (lookup_valid)
            update_count <= lookup_count;
    end

    // increment with forwarding from the two writes the read missed
    wire [15:0] count_base;

    assign count_base = forward_last ? written_count : forward_older ? older_count : update_count;
    assign count_next = (&count_base) ? count_base : count_base + 16'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            written_valid <= 1'b0;
            written_bank <= 1'b0;
            written_bin <= 10'd0;
        end else begin
            written_valid <= update_valid;
            written_bank <= update_bank_q;
            written_bin <= update_bin;
        end
    end

    always @(posedge clk) begin
        if (update_valid)
            written_count <= count_next;
        if (written_valid)
            older_count <= written_count;
    end

    // evaluation pipeline control
    reg [7:0] eval_stage;
    reg [7:0] eval_first;
    reg eval_bank;
    reg [6:0] eval_word;
    wire eval_read;
    wire eval_clock;
    wire eval_enable;

    assign eval_read = |(sweep_on & sweep_eval);
    assign eval_enable = (|eval_stage) | ~rst_n;

    always @(posedge clk) begin
        if (!rst_n) begin
            eval_stage <= 8'd0;
            eval_first <= 8'd0;
            eval_bank <= 1'b0;
            eval_word <= 7'd0;
        end else begin
            eval_stage <= {eval_stage[6:0], eval_read};
            eval_first <= {eval_first[6:0], eval_read & (sweep_word[7*sweep_eval[1] +: 7] == 7'd0)};
            if (eval_read) begin
                eval_bank <= sweep_eval[1];
                eval_word <= sweep_word[7*sweep_eval[1] +: 7];
            end
        end
    end

    clock_gate u_eval_gate (
        .clk         (clk),
        .enable      (eval_enable),
        .test_enable (test_enable),
        .gated_clk   (eval_clock)
    );

    // e_hist = sum of H(q1, q2) * (q1 - q2), both macros of the bank in parallel; per macro word
    // the four counts share q1 and the upper bits of q2, so the word adds (q1 - 4 q2[4:2]) * S - T
    // with S the sum of its counts and T = H1 + 2 H2 + 3 H3
    // a bank holds the counts of one window, at most 16,384 in all, so S fits 15 bits, T 16 bits and
    // every product and partial total 21 bits (|e_hist| <= 31 * 16,384)
    // the stages load whenever the gated clock runs, and only the total is qualified by its stage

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

    // signed 6-bit weight times S as six rows, with the sign bit's product negated by the inverted
    // row and the 1 in the free low bit of the second row
    function [125:0] product_rows;
        input [14:0] sum;
        input [5:0]  weight;
        integer k;
        begin
            for (k = 0; k < 5; k = k + 1)
                product_rows[21 * k +: 21] = {6'd0, sum & {15{weight[k]}}} << k;
            product_rows[21 * 5 +: 21] = ~({6'd0, sum & {15{weight[5]}}} << 5);
            product_rows[21] = 1'b1;
        end
    endfunction

    /* verilator lint_off UNUSEDSIGNAL */
    function [41:0] product_terms;
        input [125:0] rows;
        reg   [47:0] first;
        reg   [47:0] second;
        reg   [47:0] third;
        reg   [47:0] fourth;
        begin
            first = carry_save({3'd0, rows[20:0]}, {3'd0, rows[41:21]}, {3'd0, rows[62:42]});
            second = carry_save({3'd0, rows[83:63]}, {3'd0, rows[104:84]}, {3'd0, rows[125:105]});
            third = carry_save(first[23:0], first[47:24], second[23:0]);
            fourth = carry_save(third[23:0], third[47:24], second[47:24]);
            product_terms = {fourth[44:24], fourth[20:0]};
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    reg [127:0] eval_data;
    reg [11:0] eval_weight;
    reg [11:0] pair_weight;
    reg [11:0] sum_weight;
    reg [4*15-1:0] eval_pairs;
    reg [4*16-1:0] offset_pairs;
    reg [2*15-1:0] eval_sums;
    reg [2*16-1:0] eval_offsets;
    reg [2*16-1:0] term_offsets;
    reg [2*16-1:0] product_offsets;
    reg [4*21-1:0] eval_terms;
    reg [2*21-1:0] eval_products;
    reg [20:0] product_sum;
    reg [16:0] offset_sum;
    reg [20:0] eval_word_sum;
    reg [20:0] eval_total;

    always @(posedge eval_clock) begin : evaluation
        integer half;

        eval_data <= ram_rdata[128*eval_bank +: 128];
        for (half = 0; half < 2; half = half + 1)
            eval_weight[6*half +: 6] <= {1'b0, half[0], eval_word[6:3]} - {1'b0, eval_word[2:0], 2'b00};

        // pairs of counts, and H1 + 2 H2 and 3 H3
        pair_weight <= eval_weight;
        for (half = 0; half < 2; half = half + 1) begin
            eval_pairs[30*half +: 15] <= eval_data[64*half +: 15] + eval_data[64*half+16 +: 15];
            eval_pairs[30*half+15 +: 15] <= eval_data[64*half+32 +: 15] + eval_data[64*half+48 +: 15];
            offset_pairs[32*half +: 16] <= eval_data[64*half+16 +: 16] + {eval_data[64*half+32 +: 15], 1'b0};
            offset_pairs[32*half+16 +: 16] <= eval_data[64*half+48 +: 16] + {eval_data[64*half+48 +: 15], 1'b0};
        end

        // S and T
        sum_weight <= pair_weight;
        for (half = 0; half < 2; half = half + 1) begin
            eval_sums[15*half +: 15] <= eval_pairs[30*half +: 15] + eval_pairs[30*half+15 +: 15];
            eval_offsets[16*half +: 16] <= offset_pairs[32*half +: 16] + offset_pairs[32*half+16 +: 16];
        end

        // weight times S as a carry-save pair, then added
        term_offsets <= eval_offsets;
        for (half = 0; half < 2; half = half + 1)
            eval_terms[42*half +: 42] <= product_terms(product_rows(eval_sums[15*half +: 15], sum_weight[6*half +: 6]));
        product_offsets <= term_offsets;
        for (half = 0; half < 2; half = half + 1)
            eval_products[21*half +: 21] <= eval_terms[42*half +: 21] + eval_terms[42*half+21 +: 21];

        // both halves, then the word
        product_sum <= eval_products[0 +: 21] + eval_products[21 +: 21];
        offset_sum <= {1'b0, product_offsets[0 +: 16]} + {1'b0, product_offsets[16 +: 16]};
        eval_word_sum <= product_sum - {4'd0, offset_sum};

        if (eval_stage[7]) begin
            if (eval_first[7])
                eval_total <= eval_word_sum;
            else
                eval_total <= eval_total + eval_word_sum;
        end
    end

    // result to the loop filter in cycle c_end + 143
    reg report_pending;
    reg [7:0] report_count;
    reg [31:0] error_value;

    always @(posedge clk) begin
        if (!rst_n || in_start || !align_valid) begin
            report_pending <= 1'b0;
            report_count <= 8'd0;
        end else if (window_end) begin
            report_pending <= 1'b1;
            report_count <= 8'd1;
        end else if (report_pending) begin
            report_count <= report_count + 8'd1;
            if (report_count == REPORT_DELAY - 1)
                report_pending <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            hist_error_valid <= 1'b0;
            error_value <= 32'd0;
        end else begin
            hist_error_valid <= report_pending & (report_count == REPORT_DELAY - 1) & align_valid & ~in_start;
            if (report_pending && report_count == REPORT_DELAY - 1 && align_valid && !in_start)
                error_value <= {{11{eval_total[20]}}, eval_total};
        end
    end

    assign hist_error = error_value;
    assign last_error = error_value;

endmodule
