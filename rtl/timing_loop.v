module timing_loop #(
    parameter TAPS = 3
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  align_valid,
    input  wire                  align_start,
    input  wire [19:0]           nco_step,
    input  wire [4:0]            acq_kp,
    input  wire [4:0]            acq_ki,
    input  wire [4:0]            trk_kp,
    input  wire [4:0]            trk_ki,
    input  wire                  force_acq,
    input  wire [15:0]           lock_threshold,
    input  wire [7:0]            centroid_step,
    input  wire                  dm_error_valid,
    input  wire [23:0]           dm_error,
    input  wire                  hist_error_valid,
    input  wire [31:0]           hist_error,
    input  wire                  tap_load,
    input  wire [4*TAPS*16-1:0]  active_taps,
    output wire                  nco_produce,
    output wire                  nco_tag,
    output wire [2:0]            nco_int0,
    output wire [5:0]            nco_phase0,
    output wire [2:0]            nco_int1,
    output wire [5:0]            nco_phase1,
    output wire                  tracking,
    output reg  [15:0]           drop_count,
    output wire [15:0]           bias
);

    localparam [18:0] START_POSITION = 19'h30000;

    // local copy of the core reset
    reg reset_q;

    always @(posedge clk) begin
        reset_q <= !rst_n;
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

    // shift amount as a one-hot choice of 0 to 3 and one of 0, 4 .. 28, each in two copies that
    // steer half of the bits; the second copy is held inverted, so that synthesis cannot merge it
    function [23:0] shift_code;
        input [4:0] amount;
        begin
            shift_code[3:0] = 4'd1 << amount[1:0];
            shift_code[7:4] = ~(4'd1 << amount[1:0]);
            shift_code[15:8] = 8'd1 << amount[4:2];
            shift_code[23:16] = ~(8'd1 << amount[4:2]);
        end
    endfunction

    // bit m of the mask is set when bit m above the kept bits must equal the sign
    function [14:0] overflow_mask;
        input [4:0] amount;
        integer m;
        begin
            for (m = 0; m < 15; m = m + 1)
                overflow_mask[m] = m >= amount;
        end
    endfunction

    // low 18 bits of value >>> amount in two one-hot steps, which keep the fan-out of each
    // input bit to four
    function [17:0] shift_select;
        input [31:0] value;
        input [23:0] code;
        reg   [31:0] partial;
        reg          select;
        integer i;
        integer k;
        begin
            partial = 32'd0;
            for (i = 0; i < 32; i = i + 1)
                for (k = 0; k < 4; k = k + 1) begin
                    select = i < 16 ? code[k] : !code[4 + k];
                    partial[i] = partial[i] | (select & value[(i + k > 31) ? 31 : i + k]);
                end
            shift_select = 18'd0;
            for (i = 0; i < 18; i = i + 1)
                for (k = 0; k < 8; k = k + 1) begin
                    select = i < 9 ? code[8 + k] : !code[16 + k];
                    shift_select[i] = shift_select[i] | (select & partial[(i + 4 * k > 31) ? 31 : i + 4 * k]);
                end
        end
    endfunction

    reg        [18:0] position_q;
    reg               mode_q;
    reg               lock_ready_q;
    reg        [15:0] integ_sum_q;
    reg               integ_high_q;
    reg               integ_low_q;
    reg signed [16:0] kick_q;
    reg signed [15:0] bias_q;
    reg        [23:0] symbol_step_q;

    assign tracking = mode_q;
    assign bias = bias_q;

    // local copies of the configuration, the gains decoded for the loop filter; a new
    // value takes effect one cycle later
    reg [23:0] acq_kp_select_q;
    reg [23:0] acq_ki_select_q;
    reg [23:0] trk_kp_select_q;
    reg [23:0] trk_ki_select_q;
    reg [14:0] acq_kp_mask_q;
    reg [13:0] acq_ki_mask_q;
    reg [6:0]  trk_kp_mask_q;
    reg [5:0]  trk_ki_mask_q;
    reg        force_acq_q;
    reg [15:0] threshold_q;
    reg [16:0] bias_step_q;
    reg [16:0] bias_step_negative_q;
    reg [16:0] bias_bound_q;
    reg [16:0] bias_bound_inverse_q;
    reg [15:0] bias_floor_q;

    wire [14:0] acq_ki_mask = overflow_mask(acq_ki);
    wire [14:0] trk_ki_mask = overflow_mask(trk_ki);
    wire [14:0] trk_kp_mask = overflow_mask(trk_kp);
    wire [17:0] unused_mask = {acq_ki_mask[14], trk_ki_mask[14:6], trk_kp_mask[14:7]};
    wire [16:0] centroid_wide = {9'd0, centroid_step};
    wire [16:0] centroid_bound = {3'd0, centroid_step, 6'd0};

    always @(posedge clk) begin
        acq_kp_select_q <= shift_code(acq_kp);
        acq_ki_select_q <= shift_code(acq_ki);
        trk_kp_select_q <= shift_code(trk_kp);
        trk_ki_select_q <= shift_code(trk_ki);
        acq_kp_mask_q <= overflow_mask(acq_kp);
        acq_ki_mask_q <= acq_ki_mask[13:0];
        trk_kp_mask_q <= trk_kp_mask[6:0];
        trk_ki_mask_q <= trk_ki_mask[5:0];
        force_acq_q <= force_acq;
        threshold_q <= lock_threshold;
        bias_step_q <= centroid_wide;
        bias_step_negative_q <= -centroid_wide;
        bias_bound_q <= centroid_bound;
        bias_bound_inverse_q <= ~centroid_bound;
        bias_floor_q <= -centroid_bound[15:0];
    end

    // the restart state is loaded in every cycle without alignment, and an
    // alignment always follows such a cycle, so align_start needs no logic here
    wire unused_start = align_start;

    // symbol step S = S0 - integ, kept in its own register beside integ
    wire [23:0] step_extended = symbol_step_q;
    wire [23:0] kick_extended = {{7{kick_q[16]}}, kick_q};

    // mid-sample position p + h, with h = S >>> 1, held doubled
    wire [22:0] position_double = {3'd0, position_q, 1'b0} + step_extended[22:0];
    wire [8:0]  position_mid = position_double[19:11];
    wire [12:0] unused_mid = {position_double[21:20], position_double[10:0]};

    // after a drop the next symbol is taken in the same cycle, at p + S and p + S + h
    wire [23:0] next_symbol = {5'd0, position_q} + step_extended;
    wire [47:0] next_terms = carry_save({4'd0, position_q, 1'b0}, step_extended, {step_extended[22:0], 1'b0});
    wire [23:0] next_double = next_terms[23:0] + next_terms[47:24];
    wire [8:0]  next_mid = next_double[19:11];
    wire [29:0] unused_next = {next_symbol[23:19], next_symbol[9:0], next_double[23:20], next_double[10:0]};

    // decision
    wire early = position_q[18:16] == 3'd0;
    wire late = !position_double[22] && position_double[21:17] >= 5'd6;
    wire skip = late && !early;

    assign nco_produce = !skip;
    assign nco_tag = mode_q;
    assign nco_int0 = early ? next_symbol[18:16] : position_q[18:16];
    assign nco_phase0 = early ? next_symbol[15:10] : position_q[15:10];
    assign nco_int1 = early ? next_mid[8:6] : position_mid[8:6];
    assign nco_phase1 = early ? next_mid[5:0] : position_mid[5:0];

    // candidate positions p + S - 2 - kick, p + 2S - 2 - kick and p - 2 - kick, in carry-save
    // form with the constant 1 - 2.0 that completes the negated kick
    localparam [23:0] ADVANCE_CONSTANT = 24'hfe0001;

    wire [47:0] advance_terms = carry_save({5'd0, position_q}, step_extended, ~kick_extended);
    wire [47:0] advance_sum = carry_save(advance_terms[23:0], advance_terms[47:24], ADVANCE_CONSTANT);
    wire [23:0] advance = advance_sum[23:0] + advance_sum[47:24];
    wire [47:0] advance_twice_terms = carry_save({5'd0, position_q}, {step_extended[22:0], 1'b0}, ~kick_extended);
    wire [47:0] advance_twice_sum = carry_save(advance_twice_terms[23:0], advance_twice_terms[47:24], ADVANCE_CONSTANT);
    wire [23:0] advance_twice = advance_twice_sum[23:0] + advance_twice_sum[47:24];
    wire [47:0] hold_terms = carry_save({5'd0, position_q}, ~kick_extended, ADVANCE_CONSTANT);
    wire [23:0] hold = hold_terms[23:0] + hold_terms[47:24];

    // loop filter input, each source shifted by its own gain
    wire take_hist = align_valid && hist_error_valid;
    wire take_dm = align_valid && dm_error_valid && !hist_error_valid;

    // lock on two passing windows of one acquisition
    wire signed [32:0] threshold = $signed({17'd0, threshold_q});
    wire signed [32:0] hist_extended = {hist_error[31], hist_error};
    wire hist_pass = hist_extended <= threshold && hist_extended >= -threshold;
    wire lock_now = take_hist && hist_pass && lock_ready_q && !force_acq_q;

    // clamp to [0, 8) and re-centre in the update that switches to tracking, so that the
    // first tracking decision already uses the centred position
    wire recentre = lock_now && !mode_q;

    // the re-centre keeps the clamped position modulo one symbol and puts it in [2.5, 4.5), which
    // leaves room below for the tracking loop's pull towards the earlier DM optimum
    function [18:0] settle;
        input [23:0] moved;
        input        centre;
        reg          below;
        reg          above;
        reg   [2:0]  whole;
        begin
            below = moved[23];
            above = !moved[23] && moved[22:19] != 4'd0;
            whole = below ? 3'd0 : above ? 3'd7 : moved[18:16];
            settle[15:0] = below ? 16'h0000 : above ? 16'hffff : moved[15:0];
            settle[16] = whole[0];
            if (centre)
                settle[18:17] = settle[16:15] == 2'b00 ? 2'b10 : 2'b01;
            else
                settle[18:17] = whole[2:1];
        end
    endfunction

    wire [18:0] advance_next = settle(advance, recentre);
    wire [18:0] advance_twice_next = settle(advance_twice, recentre);
    wire [18:0] hold_next = settle(hold, recentre);

    always @(posedge clk) begin
        if (reset_q || !align_valid)
            position_q <= START_POSITION;
        else if (early)
            position_q <= advance_twice_next;
        else if (skip)
            position_q <= hold_next;
        else
            position_q <= advance_next;
    end

    always @(posedge clk) begin
        if (reset_q)
            drop_count <= 16'd0;
        else if (align_valid && early && drop_count != 16'hffff)
            drop_count <= drop_count + 16'd1;
    end

    // gain shifts; only the low bits of each term reach the sums, and the bits above them
    // are tested for overflow against the sign
    wire [31:0] dm_wide = {{8{dm_error[23]}}, dm_error};
    wire [17:0] hist_integ_term = shift_select(hist_error, acq_ki_select_q);
    wire [17:0] hist_kick_shift = shift_select(hist_error, acq_kp_select_q);
    wire [17:0] dm_integ_term = shift_select(dm_wide, trk_ki_select_q);
    wire [17:0] dm_kick_shift = shift_select(dm_wide, trk_kp_select_q);
    wire [1:0]  unused_shift = {hist_kick_shift[17], dm_kick_shift[17]};

    wire [13:0] hist_integ_flip = hist_error[30:17] ^ {14{hist_error[31]}};
    wire [14:0] hist_kick_flip = hist_error[30:16] ^ {15{hist_error[31]}};
    wire [5:0]  dm_integ_flip = dm_error[22:17] ^ {6{dm_error[23]}};
    wire [6:0]  dm_kick_flip = dm_error[22:16] ^ {7{dm_error[23]}};
    wire hist_integ_over = |(hist_integ_flip & acq_ki_mask_q);
    wire hist_kick_over = |(hist_kick_flip & acq_kp_mask_q);
    wire dm_integ_over = |(dm_integ_flip & trk_ki_mask_q);
    wire dm_kick_over = |(dm_kick_flip & trk_kp_mask_q);

    // integ is held as the low bits of its last sum and the two saturation flags, so that the
    // late flags need not steer its sixteen bits at the end of the cycle
    wire [15:0] integ_value = integ_high_q ? 16'h7fff : integ_low_q ? 16'h8000 : integ_sum_q;

    // integ plus the term, and the flags that saturate it to 16 bits
    wire [18:0] hist_integ_sum = {{3{integ_value[15]}}, integ_value} + {hist_integ_term[17], hist_integ_term};
    wire [18:0] dm_integ_sum = {{3{integ_value[15]}}, integ_value} + {dm_integ_term[17], dm_integ_term};
    wire hist_integ_limit = hist_integ_over || (hist_integ_sum[18:15] != 4'b0000 && hist_integ_sum[18:15] != 4'b1111);
    wire dm_integ_limit = dm_integ_over || (dm_integ_sum[18:15] != 4'b0000 && dm_integ_sum[18:15] != 4'b1111);
    wire hist_integ_high = hist_integ_over ? !hist_error[31] : !hist_integ_sum[18];
    wire dm_integ_high = dm_integ_over ? !dm_error[23] : !dm_integ_sum[18];

    // the next symbol step S0 - integ, formed beside the integ sums from the same flags so that
    // the position update does not wait for a subtraction; S0 is the copy being loaded, and
    // S0 + ~integ + ~term + 2 is completed by the free low carry bit and a constant row of 1
    function [23:0] step_less;
        input [23:0] step;
        input [23:0] integ;
        input [17:0] term;
        reg   [47:0] first;
        reg   [47:0] second;
        begin
            first = carry_save(step, ~integ, ~{{6{term[17]}}, term});
            second = carry_save(first[23:0], first[47:24] | 24'd1, 24'd1);
            step_less = second[23:0] + second[47:24];
        end
    endfunction

    wire [23:0] step_wide = {4'd0, nco_step};
    wire [23:0] integ_wide = {{8{integ_value[15]}}, integ_value};
    wire [23:0] step_held = step_wide - integ_wide;
    wire [23:0] step_at_high = step_wide - 24'h007fff;
    wire [23:0] step_at_low = step_wide + 24'h008000;
    wire [23:0] hist_step_sum = step_less(step_wide, integ_wide, hist_integ_term);
    wire [23:0] dm_step_sum = step_less(step_wide, integ_wide, dm_integ_term);
    wire [23:0] hist_step_next = !hist_integ_limit ? hist_step_sum : hist_integ_high ? step_at_high : step_at_low;
    wire [23:0] dm_step_next = !dm_integ_limit ? dm_step_sum : dm_integ_high ? step_at_high : step_at_low;

    function [16:0] kick_limit;
        input [16:0] term;
        input        over;
        input        sign;
        begin
            if (over)
                kick_limit = sign ? 17'h10000 : 17'h0ffff;
            else
                kick_limit = term;
        end
    endfunction

    wire [16:0] hist_kick_next = kick_limit(hist_kick_shift[16:0], hist_kick_over, hist_error[31]);
    wire [16:0] dm_kick_next = kick_limit(dm_kick_shift[16:0], dm_kick_over, dm_error[23]);

    // an and-or choice of the source, because a multiplexer here lets synthesis share one
    // shifter between both sources and put the source choice in front of it
    wire        hold_integ = !take_hist && !take_dm;
    wire [23:0] step_next = ({24{take_hist}} & hist_step_next) | ({24{take_dm}} & dm_step_next) | ({24{hold_integ}} & step_held);
    wire [16:0] kick_next = ({17{take_hist}} & hist_kick_next) | ({17{take_dm}} & dm_kick_next);

    always @(posedge clk) begin
        if (reset_q) begin
            integ_sum_q <= 16'd0;
            integ_high_q <= 1'b0;
            integ_low_q <= 1'b0;
        end else if (take_hist) begin
            integ_sum_q <= hist_integ_sum[15:0];
            integ_high_q <= hist_integ_limit && hist_integ_high;
            integ_low_q <= hist_integ_limit && !hist_integ_high;
        end else if (take_dm) begin
            integ_sum_q <= dm_integ_sum[15:0];
            integ_high_q <= dm_integ_limit && dm_integ_high;
            integ_low_q <= dm_integ_limit && !dm_integ_high;
        end
    end

    always @(posedge clk) begin
        if (reset_q)
            symbol_step_q <= step_wide;
        else
            symbol_step_q <= step_next;
    end

    // kick is zero one cycle after any cycle without alignment, and the position ignores it until
    // alignment, so it needs no reset
    always @(posedge clk) begin
        kick_q <= kick_next;
    end

    always @(posedge clk) begin
        if (reset_q || !align_valid)
            mode_q <= 1'b0;
        else if (force_acq_q)
            mode_q <= 1'b0;
        else if (lock_now)
            mode_q <= 1'b1;
    end

    always @(posedge clk) begin
        if (reset_q || !align_valid || mode_q)
            lock_ready_q <= 1'b0;
        else if (take_hist)
            lock_ready_q <= hist_pass;
    end

    // centroid bias from the outer taps of hxx and hyy
    localparam CENTRE = (TAPS - 1) / 2;
    localparam SIDE = (TAPS - 1) / 2;
    localparam YY = 3;
    localparam PARTS = 4 * SIDE;

    wire [4*TAPS*16-1:0] unused_taps = active_taps;

    // outer tap parts, early side in the low half
    wire [16*PARTS-1:0] outer_taps;

    genvar j;
    genvar r;
    generate
        for (j = 0; j < SIDE; j = j + 1) begin : g_side
            for (r = 0; r < 2; r = r + 1) begin : g_part
                assign outer_taps[8 * (2 * j + r) +: 8] = active_taps[16 * j + 8 * r +: 8];
                assign outer_taps[8 * (2 * SIDE + 2 * j + r) +: 8] = active_taps[16 * (YY * TAPS + j) + 8 * r +: 8];
                assign outer_taps[8 * (PARTS + 2 * j + r) +: 8] = active_taps[16 * (CENTRE + 1 + j) + 8 * r +: 8];
                assign outer_taps[8 * (PARTS + 2 * SIDE + 2 * j + r) +: 8] = active_taps[16 * (YY * TAPS + CENTRE + 1 + j) + 8 * r +: 8];
            end
        end
    endgenerate

    // partial product rows of the square of a signed 8-bit tap part; the inverted bits stand for
    // the negative terms, and the constant that completes them cancels in the difference
    function [191:0] square_rows;
        input [7:0] part;
        integer i;
        integer k;
        reg [23:0] row;
        begin
            for (k = 0; k < 8; k = k + 1) begin
                row = 24'd0;
                for (i = 0; i < 8; i = i + 1) begin
                    if ((i == 7) != (k == 7))
                        row[i + k] = ~(part[i] & part[k]);
                    else
                        row[i + k] = part[i] & part[k];
                end
                square_rows[24 * k +: 24] = row;
            end
        end
    endfunction

    // eight rows to two
    function [47:0] reduce_rows;
        input [191:0] rows;
        reg   [47:0]  first;
        reg   [47:0]  second;
        reg   [47:0]  third;
        reg   [47:0]  fourth;
        reg   [47:0]  fifth;
        begin
            first = carry_save(rows[23:0], rows[47:24], rows[71:48]);
            second = carry_save(rows[95:72], rows[119:96], rows[143:120]);
            third = carry_save(first[23:0], first[47:24], second[23:0]);
            fourth = carry_save(second[47:24], rows[167:144], rows[191:168]);
            fifth = carry_save(third[23:0], third[47:24], fourth[23:0]);
            reduce_rows = carry_save(fifth[23:0], fifth[47:24], fourth[47:24]);
        end
    endfunction

    // energy of one side as a carry-save pair, each square reduced to two rows and then the parts
    // together
    function [47:0] side_energy;
        input [8*PARTS-1:0] parts;
        reg   [48*PARTS-1:0] rows;
        reg   [47:0] first;
        reg   [47:0] second;
        integer n;
        integer g;
        integer width;
        begin
            for (n = 0; n < PARTS; n = n + 1)
                rows[48 * n +: 48] = reduce_rows(square_rows(parts[8 * n +: 8]));
            for (width = 2 * PARTS; width > 2; width = width / 2) begin
                for (g = 0; g < width / 4; g = g + 1) begin
                    first = carry_save(rows[96 * g +: 24], rows[96 * g + 24 +: 24], rows[96 * g + 48 +: 24]);
                    second = carry_save(first[23:0], first[47:24], rows[96 * g + 72 +: 24]);
                    rows[48 * g +: 48] = second;
                end
            end
            side_energy = rows[47:0];
        end
    endfunction

    // the squares are taken straight from the active set, and each side is held as two rows
    reg [79:0] energy_rows_q;
    wire [47:0] early_energy = side_energy(outer_taps[8 * PARTS - 1:0]);
    wire [47:0] late_energy = side_energy(outer_taps[16 * PARTS - 1:8 * PARTS]);

    always @(posedge clk) begin
        energy_rows_q <= {early_energy[43:24], early_energy[19:0], late_energy[43:24], late_energy[19:0]};
    end

    // late energy less early energy as a carry-save pair, with the early rows inverted and the
    // addend 2 completing their negation
    wire [47:0] difference_first = carry_save({4'd0, energy_rows_q[19:0]}, {4'd0, energy_rows_q[39:20]}, {4'd0, ~energy_rows_q[59:40]});
    wire [47:0] difference_second = carry_save(difference_first[23:0], difference_first[47:24], {4'd0, ~energy_rows_q[79:60]});
    wire [47:0] difference_terms = carry_save(difference_second[23:0], difference_second[47:24], 24'd2);
    wire [7:0]  unused_difference = {difference_terms[47:44], difference_terms[23:20]};
    wire [15:0] unused_energy = {early_energy[47:44], early_energy[23:20], late_energy[47:44], late_energy[23:20]};

    reg [39:0] difference_rows_q;

    always @(posedge clk) begin
        difference_rows_q <= {difference_terms[43:24], difference_terms[19:0]};
    end

    wire [19:0] difference = difference_rows_q[19:0] + difference_rows_q[39:20];

    reg bias_up_q;
    reg bias_down_q;

    always @(posedge clk) begin
        bias_up_q <= !difference[19] && difference != 20'd0;
        bias_down_q <= difference[19];
    end

    // bias step, bounded to 64 steps either way, with the bound tests beside the step addition
    // as the signs of bias + delta - bound - 1 and bias + delta + bound
    reg [2:0] centroid_valid_q;

    always @(posedge clk) begin
        if (reset_q || !align_valid)
            centroid_valid_q <= 3'd0;
        else
            centroid_valid_q <= {centroid_valid_q[1:0], tap_load};
    end

    // the bias moved by each delta and bounded, so that the comparison only selects, with the
    // bounds tested as the signs of bias + delta - bound - 1 and bias + delta + bound
    /* verilator lint_off UNUSEDSIGNAL */
    function [15:0] bias_limit;
        input [16:0] current;
        input [16:0] delta;
        input [16:0] bound;
        input [16:0] bound_inverse;
        input [15:0] floor;
        reg   [16:0] moved;
        reg   [47:0] above_terms;
        reg   [47:0] below_terms;
        reg   [16:0] above;
        reg   [16:0] below;
        begin
            moved = current + delta;
            above_terms = carry_save({7'd0, current}, {7'd0, delta}, {7'd0, bound_inverse});
            below_terms = carry_save({7'd0, current}, {7'd0, delta}, {7'd0, bound});
            above = above_terms[16:0] + above_terms[40:24];
            below = below_terms[16:0] + below_terms[40:24];
            if (!above[16])
                bias_limit = bound[15:0];
            else if (below[16])
                bias_limit = floor;
            else
                bias_limit = moved[15:0];
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    wire [16:0] bias_wide = {bias_q[15], bias_q};
    wire [15:0] bias_raised = bias_limit(bias_wide, bias_step_q, bias_bound_q, bias_bound_inverse_q, bias_floor_q);
    wire [15:0] bias_lowered = bias_limit(bias_wide, bias_step_negative_q, bias_bound_q, bias_bound_inverse_q, bias_floor_q);
    wire [15:0] bias_kept = bias_limit(bias_wide, 17'd0, bias_bound_q, bias_bound_inverse_q, bias_floor_q);
    wire [15:0] bias_next = bias_up_q ? bias_raised : bias_down_q ? bias_lowered : bias_kept;

    always @(posedge clk) begin
        if (reset_q || !align_valid)
            bias_q <= 16'sd0;
        else if (centroid_valid_q[2])
            bias_q <= bias_next;
    end

endmodule
