module tap_update #(
    parameter TAPS = 3
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 test_enable,
    input  wire                 in_start,
    input  wire                 adapt,
    input  wire [15:0]          cma_r2,
    input  wire [4:0]           mu_shift,
    input  wire                 y_valid,
    input  wire                 y_first,
    input  wire [31:0]          y_data,
    input  wire [27:0]          y_ontime,
    input  wire [27:0]          y_mid,
    input  wire                 tap_load,
    input  wire [4*TAPS*16-1:0] active_taps,
    output reg                  engine_write,
    output wire [4*TAPS*16-1:0] engine_taps,
    output wire                 load_request
);

    localparam VALUES = 2 * TAPS;
    localparam CENTRE = (TAPS - 1) / 2;
    localparam OFFSET = (CENTRE % 2 == 1) ? 0 : 1;
    localparam DEPTH = TAPS + OFFSET;
    localparam SLOT = 33 * VALUES;

    // engine schedule, in cycles from the first read request
    localparam LAST_READ = 1016;
    localparam FIRST_ACCUMULATE = 14;
    localparam CARRY_PASS = 1030;
    localparam CONVERT_PASS = 1034;
    localparam PARK = 1038;
    localparam ENGINE_CYCLES = 1040;

    // radix-4 Booth digits of an 8-bit value, {negative, double, single} per digit
    function [11:0] booth_recode;
        input [7:0] value;
        integer digit;
        reg high;
        reg middle;
        reg low;
        begin
            for (digit = 0; digit < 4; digit = digit + 1) begin
                high = value[2*digit+1];
                middle = value[2*digit];
                low = (digit == 0) ? 1'b0 : value[2*digit-1];
                booth_recode[3*digit] = middle ^ low;
                booth_recode[3*digit+1] = (high & ~middle & ~low) | (~high & middle & low);
                booth_recode[3*digit+2] = high & ~(middle & low);
            end
        end
    endfunction

    // signed product of a recoded multiplier and a 14-bit multiplicand: four selected rows and the negation carries
    function [21:0] booth_multiply;
        input [11:0] digits;
        input [13:0] multiplicand;
        integer digit;
        reg [21:0] single;
        reg [21:0] row;
        reg [21:0] total;
        reg [21:0] carries;
        begin
            single = {{8{multiplicand[13]}}, multiplicand};
            total = 22'd0;
            carries = 22'd0;
            for (digit = 0; digit < 4; digit = digit + 1) begin
                if (digits[3*digit])
                    row = single;
                else if (digits[3*digit+1])
                    row = single << 1;
                else
                    row = 22'd0;
                if (digits[3*digit+2]) begin
                    row = ~row;
                    carries[2*digit] = 1'b1;
                end
                total = total + (row << (2 * digit));
            end
            booth_multiply = total + carries;
        end
    endfunction

    // snapshot capture
    wire capture_write;
    wire capture_target;
    wire [7:0] capture_word;
    wire capture_last;
    wire engine_idle_after;
    wire complete_idle;
    wire complete_busy;
    reg capture_on;
    reg capture_ram;
    reg [7:0] capture_count;

    reg engine_busy;
    reg engine_ending;
    reg waiting;
    reg waiting_ram;
    reg run_ram;
    reg [10:0] engine_count;

    assign capture_write = y_valid & (y_first | capture_on) & ~in_start;
    assign capture_target = y_first ? ~capture_ram : capture_ram;
    assign capture_word = y_first ? 8'd0 : capture_count;
    assign capture_last = capture_write & ~y_first & (capture_count == 8'd255);

    // a snapshot completed while the engine is busy waits, and capture stops until the next load
    assign engine_idle_after = ~engine_busy | (engine_ending & ~waiting);
    assign complete_idle = capture_last & engine_idle_after;
    assign complete_busy = capture_last & ~engine_idle_after;

    always @(posedge clk) begin
        if (!rst_n || in_start) begin
            capture_on <= 1'b0;
            capture_ram <= 1'b1;
            capture_count <= 8'd0;
        end else if (capture_write) begin
            capture_on <= ~complete_busy;
            capture_ram <= complete_idle ? ~capture_target : capture_target;
            capture_count <= capture_word + 8'd1;
        end
    end

    // engine jobs, one running and at most one waiting
    always @(posedge clk) begin
        if (!rst_n || in_start) begin
            engine_busy <= 1'b0;
            engine_count <= 11'd0;
            run_ram <= 1'b0;
        end else if (engine_ending && waiting) begin
            engine_count <= 11'd0;
            run_ram <= waiting_ram;
        end else if (complete_idle) begin
            engine_busy <= 1'b1;
            engine_count <= 11'd0;
            run_ram <= capture_target;
        end else if (engine_ending) begin
            engine_busy <= 1'b0;
        end else if (engine_busy) begin
            engine_count <= engine_count + 11'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || in_start) begin
            waiting <= 1'b0;
            waiting_ram <= 1'b0;
        end else if (complete_busy) begin
            waiting <= 1'b1;
            waiting_ram <= capture_target;
        end else if (engine_ending) begin
            waiting <= 1'b0;
        end
    end

    // a run computes only if adapt was set from its first cycle on, because the ring takes its start
    // values at counts 12 to 15 and holds stale or power-up values in a run joined later
    reg run_adapt;
    wire computing;

    always @(posedge clk) begin
        if (!rst_n || in_start)
            run_adapt <= 1'b0;
        else if ((engine_ending && waiting) || complete_idle)
            run_adapt <= adapt;
        else if (!adapt)
            run_adapt <= 1'b0;
    end

    assign computing = run_adapt & adapt;

    // the shadow set takes the engine's taps at the end of the slot, one cycle before the engine is free
    reg engine_slot;

    always @(posedge clk) begin
        if (!rst_n || in_start) begin
            engine_slot <= 1'b0;
            engine_write <= 1'b0;
            engine_ending <= 1'b0;
        end else begin
            engine_slot <= engine_busy & (engine_count == ENGINE_CYCLES - 2);
            engine_write <= engine_busy & computing & (engine_count == ENGINE_CYCLES - 2);
            engine_ending <= engine_busy & (engine_count == ENGINE_CYCLES - 1);
        end
    end

    // load request to the butterfly
    // tap_load comes one cycle after the loading symbol's delay-line cycle, so a slot or completion in that
    // cycle belongs to the next load and survives the clear
    reg written;
    reg snapshot_done;
    reg slot_previous;
    reg complete_previous;

    always @(posedge clk) begin
        if (!rst_n || in_start) begin
            slot_previous <= 1'b0;
            complete_previous <= 1'b0;
        end else begin
            slot_previous <= engine_slot;
            complete_previous <= complete_busy;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || in_start)
            written <= 1'b0;
        else if (engine_slot)
            written <= 1'b1;
        else if (tap_load && !slot_previous)
            written <= 1'b0;
    end

    always @(posedge clk) begin
        if (!rst_n || in_start)
            snapshot_done <= 1'b0;
        else if (complete_busy)
            snapshot_done <= 1'b1;
        else if (tap_load && !complete_previous)
            snapshot_done <= 1'b0;
    end

    // a load in the slot itself would still find the old shadow set
    assign load_request = written & ~engine_slot & ~tap_load & (snapshot_done | complete_busy);

    // snapshot ports, capture first
    wire read_due;
    wire read_request;
    wire [7:0] read_address;
    reg [1:0] ram_ce;
    reg [1:0] ram_we;
    reg [15:0] ram_address;
    reg [87:0] ram_wdata;
    wire [255:0] ram_rdata;
    integer ram;

    // word 0 is read at count 0, word 1 at 2 and word n at 4n - 4
    assign read_due = (engine_count == 11'd2) | ((engine_count[1:0] == 2'd0) & (engine_count <= LAST_READ));
    assign read_request = engine_busy & computing & read_due;
    assign read_address = engine_count[9:2] + {7'd0, |engine_count};

    always @(posedge clk) begin
        for (ram = 0; ram < 2; ram = ram + 1) begin
            if (!rst_n) begin
                ram_ce[ram] <= 1'b0;
                ram_we[ram] <= 1'b0;
                ram_address[8*ram +: 8] <= 8'd0;
            end else if (capture_write && capture_target == ram[0]) begin
                ram_ce[ram] <= 1'b1;
                ram_we[ram] <= 1'b1;
                ram_address[8*ram +: 8] <= capture_word;
            end else if (read_request && run_ram == ram[0]) begin
                ram_ce[ram] <= 1'b1;
                ram_we[ram] <= 1'b0;
                ram_address[8*ram +: 8] <= read_address;
            end else begin
                ram_ce[ram] <= 1'b0;
                ram_we[ram] <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (capture_write)
            ram_wdata <= {y_data, y_mid, y_ontime};
    end

    snapshot_ram u_snapshot_ram0 (
        .clk   (clk),
        .ce    (ram_ce[0]),
        .we    (ram_we[0]),
        .addr  (ram_address[7:0]),
        .wdata ({40'd0, ram_wdata}),
        .rdata (ram_rdata[127:0])
    );

    snapshot_ram u_snapshot_ram1 (
        .clk   (clk),
        .ce    (ram_ce[1]),
        .we    (ram_we[1]),
        .addr  (ram_address[15:8]),
        .wdata ({40'd0, ram_wdata}),
        .rdata (ram_rdata[255:128])
    );

    // engine phases, registered ahead of the cycle they select
    reg head_start;
    reg weight_quiet;
    reg head_convert;
    reg [31:0] shift_select;
    reg [31:0] shift_keep;
    reg [15:0] radius;
    wire [39:0] keep_mask;

    // the low 8 + mu_shift bits of a total are dropped or kept in its step, so only those above must agree with the sign
    assign keep_mask = (40'd1 << (mu_shift + 6'd8)) - 40'd1;

    always @(posedge clk) begin
        head_start <= (engine_count >= FIRST_ACCUMULATE - 2) & (engine_count < FIRST_ACCUMULATE + 2);
        weight_quiet <= (engine_count >= CARRY_PASS - 4) & (engine_count < CONVERT_PASS - 4);
        head_convert <= (engine_count >= CONVERT_PASS - 1) & (engine_count < PARK - 1);
        shift_select <= 32'd1 << mu_shift;
        shift_keep <= keep_mask[31:0];
        radius <= cma_r2;
    end

    // engine datapath, clocked only while a run with adaptation computes
    wire engine_clock;
    wire engine_enable;

    assign engine_enable = engine_busy & computing & (engine_count < PARK);

    clock_gate u_engine_gate (
        .clk         (clk),
        .enable      (engine_enable),
        .test_enable (test_enable),
        .gated_clk   (engine_clock)
    );

    // read data, then the input samples of words n, n-1 and n-2 per converter
    wire [87:0] read_word;
    reg [55:0] word;
    reg [4*DEPTH*7-1:0] line;
    wire [4*DEPTH*7-1:0] line_next;
    wire line_shift;
    genvar converter;
    genvar position;

    assign read_word = run_ram ? ram_rdata[215:128] : ram_rdata[87:0];
    assign line_shift = (engine_count[1:0] == 2'd2) | (engine_count == 11'd3);

    always @(posedge engine_clock) begin
        word <= read_word[55:0];
    end

    // output parts and their digits, loaded with the word and shifted out one per cycle in the order X_I, X_Q, Y_I, Y_Q
    // words 0 and 1 are read two cycles apart, so their parts come out of step, but no term ahead of the first
    // accumulation is kept
    reg part_load;
    reg [31:0] parts;
    reg [47:0] part_digits;

    always @(posedge clk) begin
        part_load <= (engine_count[1:0] == 2'd1);
    end

    always @(posedge engine_clock) begin
        if (part_load) begin
            parts <= read_word[87:56];
            part_digits <= {booth_recode(read_word[87:80]), booth_recode(read_word[79:72]), booth_recode(read_word[71:64]), booth_recode(read_word[63:56])};
        end else begin
            parts <= {parts[23:0], 8'd0};
            part_digits <= {part_digits[35:0], 12'd0};
        end
    end

    generate
        for (converter = 0; converter < 4; converter = converter + 1) begin : g_line
            for (position = 0; position < DEPTH; position = position + 1) begin : g_position
                if (position == 0) begin : g_mid
                    assign line_next[(converter*DEPTH+position)*7 +: 7] = word[28+7*converter +: 7];
                end else if (position == 1) begin : g_ontime
                    assign line_next[(converter*DEPTH+position)*7 +: 7] = word[7*converter +: 7];
                end else begin : g_shift
                    assign line_next[(converter*DEPTH+position)*7 +: 7] = line[(converter*DEPTH+position-2)*7 +: 7];
                end
            end
        end
    endgenerate

    always @(posedge engine_clock) begin
        if (line_shift)
            line <= line_next;
    end

    // squares of the output parts, one per cycle in the order X_I, X_Q, Y_I, Y_Q
    wire [7:0] output_part;
    wire [21:0] part_square;
    reg [7:0] square_part;
    reg [7:0] error_part;
    reg [11:0] weight_digits;
    reg [14:0] square;
    reg [14:0] square_previous;

    assign output_part = parts[31:24];
    assign part_square = booth_multiply(part_digits[47:36], {{6{output_part[7]}}, output_part});

    always @(posedge engine_clock) begin
        square <= part_square[14:0];
        square_previous <= square;
        square_part <= output_part;
        error_part <= square_part;
        weight_digits <= booth_recode(error_part);
    end

    // modulus error of a polarization, held for its two parts
    reg signed [12:0] modulus_error;
    wire signed [17:0] modulus_difference;

    assign modulus_difference = {3'd0, square_previous} + {3'd0, square} - {2'd0, radius};

    always @(posedge engine_clock) begin
        if (engine_count[0])
            modulus_error <= modulus_difference >>> 4;
    end

    // weighted output w = eps * y / 64, at most 6144 in magnitude since |eps * y| <= 3072 * 128
    // each weight and each recoded sample also has a copy, held inverted so that synthesis keeps it apart, which
    // halves the fan-out of the product operands
    reg signed [13:0] weight_first;
    reg signed [13:0] weight_real;
    reg signed [13:0] weight_imag;
    reg [13:0] weight_real_inverted;
    reg [13:0] weight_imag_inverted;
    wire [21:0] weight_full;
    wire [13:0] weight_scaled;

    assign weight_full = booth_multiply(weight_digits, {modulus_error[12], modulus_error});
    assign weight_scaled = weight_full[19:6];

    // zero weights give zero terms in the carry pass, which adds the pending carries
    always @(posedge engine_clock) begin
        weight_first <= weight_scaled;
        if (weight_quiet) begin
            weight_real <= 14'd0;
            weight_imag <= 14'd0;
            weight_real_inverted <= 14'h3fff;
            weight_imag_inverted <= 14'h3fff;
        end else if (engine_count[0]) begin
            weight_real <= weight_first;
            weight_imag <= weight_scaled;
            weight_real_inverted <= ~weight_first;
            weight_imag_inverted <= ~weight_scaled;
        end
    end

    // recoded input samples z[a_n - k] of one polarization per cycle, X then Y
    wire source_y;
    reg [24*TAPS-1:0] operands_next;
    reg [24*TAPS-1:0] operands;
    reg [24*TAPS-1:0] operands_inverted;
    integer k;

    assign source_y = ~engine_count[0];

    always @(*) begin
        for (k = 0; k < TAPS; k = k + 1) begin
            if (source_y) begin
                operands_next[24*k +: 12] = booth_recode({line[(2*DEPTH+OFFSET+k)*7+6], line[(2*DEPTH+OFFSET+k)*7 +: 7]});
                operands_next[24*k+12 +: 12] = booth_recode({line[(3*DEPTH+OFFSET+k)*7+6], line[(3*DEPTH+OFFSET+k)*7 +: 7]});
            end else begin
                operands_next[24*k +: 12] = booth_recode({line[(0*DEPTH+OFFSET+k)*7+6], line[(0*DEPTH+OFFSET+k)*7 +: 7]});
                operands_next[24*k+12 +: 12] = booth_recode({line[(1*DEPTH+OFFSET+k)*7+6], line[(1*DEPTH+OFFSET+k)*7 +: 7]});
            end
        end
    end

    always @(posedge engine_clock) begin
        operands <= operands_next;
        operands_inverted <= ~operands_next;
    end

    // w * conj(z) for the taps of one filter, products in 20 bits and terms in 21 from the bound on w
    reg [80*TAPS-1:0] products;
    reg [42*TAPS-1:0] terms;
    genvar tap;

    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : g_product
            wire [11:0] sample_real = operands[24*tap +: 12];
            wire [11:0] sample_imag = operands[24*tap+12 +: 12];
            wire [11:0] sample_real_copy = ~operands_inverted[24*tap +: 12];
            wire [11:0] sample_imag_copy = ~operands_inverted[24*tap+12 +: 12];
            wire [21:0] real_real = booth_multiply(sample_real, weight_real);
            wire [21:0] imag_imag = booth_multiply(sample_imag_copy, ~weight_imag_inverted);
            wire [21:0] imag_real = booth_multiply(sample_real_copy, weight_imag);
            wire [21:0] real_imag = booth_multiply(sample_imag, ~weight_real_inverted);
            wire signed [19:0] product_real_real = products[80*tap +: 20];
            wire signed [19:0] product_imag_imag = products[80*tap+20 +: 20];
            wire signed [19:0] product_imag_real = products[80*tap+40 +: 20];
            wire signed [19:0] product_real_imag = products[80*tap+60 +: 20];

            always @(posedge engine_clock) begin
                products[80*tap +: 80] <= {real_imag[19:0], imag_real[19:0], imag_imag[19:0], real_real[19:0]};
            end

            always @(posedge engine_clock) begin
                terms[42*tap +: 21] <= product_real_real + product_imag_imag;
                terms[42*tap+21 +: 21] <= product_imag_real - product_real_imag;
            end
        end
    endgenerate

    // accumulators of the four filters in a ring, the head filter updated each cycle
    // each value holds its high and low halves and the carry out of the low half, added one pass later
    // the first symbol starts from the rounding constant, so the convert pass only shifts and clamps
    // a step clamped to [-256, 255] saturates an 8-bit tap exactly as the full value would
    reg [4*SLOT-1:0] ring;
    wire [SLOT-1:0] head;
    wire [SLOT-1:0] head_next;
    genvar value;

    assign head = ring[SLOT-1:0];

    generate
        for (value = 0; value < VALUES; value = value + 1) begin : g_head
            wire [15:0] high = head[33*value+17 +: 16];
            wire [15:0] low = head[33*value+1 +: 16];
            wire carry = head[33*value];
            wire [20:0] term = terms[21*value +: 21];
            wire [16:0] sum_low = {1'b0, low} + {1'b0, term[15:0]};
            wire [15:0] sum_high = high + {{11{term[20]}}, term[20:16]} + {15'd0, carry};
            wire [31:0] total = {high, low};
            wire [31:0] agree = ~(total ^ {32{high[15]}});
            wire fits = &(agree | shift_keep);
            reg [8:0] window;
            wire [8:0] step;

            // bits 8:0 of the total shifted right by mu_shift, sign filled
            always @(*) begin : select_window
                integer index;
                integer amount;

                window = 9'd0;
                for (index = 0; index < 9; index = index + 1) begin
                    for (amount = 0; amount < 32; amount = amount + 1)
                        window[index] = window[index] | (shift_select[amount] & total[(index + amount > 31) ? 31 : index + amount]);
                end
            end

            assign step = fits ? window : (high[15] ? 9'h100 : 9'h0ff);

            // only the step bits of a converted value are read again
            assign head_next[33*value +: 33] = {sum_high, sum_low[15:9], head_convert ? step : sum_low[8:0], sum_low[16]};
        end
    endgenerate

    // a filter takes the rounding constant as it moves up to the head for its first symbol, so the add has no select
    // in front; the constant comes from mu_shift directly, which gives the value that the head would have registered
    wire [31:0] round_constant;
    wire [SLOT-1:0] start_value;

    assign round_constant = (32'd1 << mu_shift) >> 1;

    generate
        for (value = 0; value < VALUES; value = value + 1) begin : g_start
            assign start_value[33*value +: 33] = {round_constant, 1'b0};
        end
    endgenerate

    always @(posedge engine_clock) begin
        ring[4*SLOT-1:SLOT] <= {head_next, ring[4*SLOT-1:2*SLOT]};
        ring[SLOT-1:0] <= head_start ? start_value : ring[2*SLOT-1:SLOT];
    end

    // new taps from the active set in the write cycle, with the ring parked and filter f in slot f
    genvar filter;
    genvar part;

    generate
        for (filter = 0; filter < 4; filter = filter + 1) begin : g_filter
            for (tap = 0; tap < TAPS; tap = tap + 1) begin : g_tap
                for (part = 0; part < 2; part = part + 1) begin : g_part
                    wire signed [7:0] current = active_taps[16*(filter*TAPS+tap)+8*part +: 8];
                    wire signed [8:0] step = ring[SLOT*filter+33*(2*tap+part)+1 +: 9];
                    wire signed [9:0] difference = current - step;
                    wire [7:0] saturated;

                    assign saturated = (difference > 10'sd127) ? 8'h7f : ((difference < -10'sd128) ? 8'h80 : difference[7:0]);
                    assign engine_taps[16*(filter*TAPS+tap)+8*part +: 8] = saturated;
                end
            end
        end
    endgenerate

endmodule
