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
    input  wire [7:0]           y_signs,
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

    // engine schedule, in cycles from the first read request
    localparam LAST_READ = 255;
    localparam FIRST_ACCUMULATE = 9;
    localparam CARRY_PASS = 263;
    localparam CONVERT_PASS = 264;
    localparam PARK = 268;
    localparam ENGINE_CYCLES = 270;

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
    reg [9:0] engine_count;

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
            engine_count <= 10'd0;
            run_ram <= 1'b0;
        end else if (engine_ending && waiting) begin
            engine_count <= 10'd0;
            run_ram <= waiting_ram;
        end else if (complete_idle) begin
            engine_busy <= 1'b1;
            engine_count <= 10'd0;
            run_ram <= capture_target;
        end else if (engine_ending) begin
            engine_busy <= 1'b0;
        end else if (engine_busy) begin
            engine_count <= engine_count + 10'd1;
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

    // r2 and mu_shift are taken once, in the cycle before the first read, and held for the whole run, so a
    // CMA write or a bus-domain reset that arrives during a run acts from the next run
    reg [15:0] run_r2;
    reg [4:0] run_mu_shift;

    always @(posedge clk) begin
        if ((engine_ending && waiting) || complete_idle) begin
            run_r2 <= cma_r2;
            run_mu_shift <= mu_shift;
        end
    end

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
    // tap_load comes one cycle after the loading symbol's delay-line cycle, so a slot in that cycle belongs to the
    // next load and survives the clear; a completion there does too, unless it raised the request for this load
    reg written;
    reg snapshot_done;
    reg slot_previous;
    reg complete_previous;
    reg request_previous;

    always @(posedge clk) begin
        if (!rst_n || in_start) begin
            slot_previous <= 1'b0;
            complete_previous <= 1'b0;
            request_previous <= 1'b0;
        end else begin
            slot_previous <= engine_slot;
            complete_previous <= complete_busy;
            request_previous <= load_request;
        end
    end

    // a busy completion voids an earlier slot, because the next capture starts in the RAM that the running
    // engine reads until its own slot
    always @(posedge clk) begin
        if (!rst_n || in_start)
            written <= 1'b0;
        else if (engine_slot)
            written <= 1'b1;
        else if (complete_busy || (tap_load && !slot_previous))
            written <= 1'b0;
    end

    always @(posedge clk) begin
        if (!rst_n || in_start)
            snapshot_done <= 1'b0;
        else if (complete_busy)
            snapshot_done <= 1'b1;
        else if (tap_load && !(complete_previous && !request_previous))
            snapshot_done <= 1'b0;
    end

    // a load in the slot itself would still find the old shadow set
    assign load_request = written & ~engine_slot & ~tap_load & snapshot_done;

    // snapshot ports, capture first
    wire read_due;
    wire read_request;
    wire [7:0] read_address;
    reg [1:0] ram_ce;
    reg [1:0] ram_we;
    reg [15:0] ram_address;
    reg [39:0] ram_wdata;
    wire [255:0] ram_rdata;
    integer ram;

    // word n is read at count n
    assign read_due = (engine_count <= LAST_READ);
    assign read_request = engine_busy & computing & read_due;
    assign read_address = engine_count[7:0];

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
            ram_wdata <= {y_data, y_signs};
    end

    snapshot_ram u_snapshot_ram0 (
        .clk   (clk),
        .ce    (ram_ce[0]),
        .we    (ram_we[0]),
        .addr  (ram_address[7:0]),
        .wdata ({88'd0, ram_wdata}),
        .rdata (ram_rdata[127:0])
    );

    snapshot_ram u_snapshot_ram1 (
        .clk   (clk),
        .ce    (ram_ce[1]),
        .we    (ram_we[1]),
        .addr  (ram_address[15:8]),
        .wdata ({88'd0, ram_wdata}),
        .rdata (ram_rdata[255:128])
    );

    // engine phases, registered ahead of the cycle they select
    reg head_start;
    reg weights_quiet;
    reg terms_quiet;
    reg head_convert;
    reg [31:0] shift_select;
    reg [31:0] shift_keep;
    wire [39:0] keep_mask;

    // the low 8 + mu_shift bits of a total are dropped or kept in its step, so only those above must agree with the sign
    assign keep_mask = (40'd1 << (run_mu_shift + 6'd8)) - 40'd1;

    always @(posedge clk) begin
        head_start <= (engine_count == FIRST_ACCUMULATE - 2);
        weights_quiet <= (engine_count >= CARRY_PASS - 2) & (engine_count < PARK - 2);
        terms_quiet <= (engine_count >= CARRY_PASS - 1) & (engine_count < PARK - 1);
        head_convert <= (engine_count >= CONVERT_PASS - 1) & (engine_count < PARK - 1);
        shift_select <= 32'd1 << run_mu_shift;
        shift_keep <= keep_mask[31:0];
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

    // read data, valid two cycles after its read
    wire [39:0] read_word;
    wire [7:0] read_signs;

    assign read_word = run_ram ? ram_rdata[167:128] : ram_rdata[39:0];
    assign read_signs = read_word[7:0];

    genvar converter;
    genvar position;

    // output parts and their digits, then the sample signs of words n, n-1 and n-2 per converter
    // the signs wait three cycles so that the line holds a symbol's samples when its terms are added
    reg [31:0] parts;
    reg [47:0] part_digits;
    reg [7:0] word_signs [0:3];
    reg [4*DEPTH-1:0] line;
    wire [4*DEPTH-1:0] line_next;

    always @(posedge engine_clock) begin
        parts <= read_word[39:8];
        part_digits <= {booth_recode(read_word[39:32]), booth_recode(read_word[31:24]), booth_recode(read_word[23:16]), booth_recode(read_word[15:8])};
        word_signs[0] <= read_signs;
        word_signs[1] <= word_signs[0];
        word_signs[2] <= word_signs[1];
        word_signs[3] <= word_signs[2];
        line <= line_next;
    end

    generate
        for (converter = 0; converter < 4; converter = converter + 1) begin : g_line
            for (position = 0; position < DEPTH; position = position + 1) begin : g_position
                if (position == 0) begin : g_mid
                    assign line_next[converter*DEPTH+position] = word_signs[3][4+converter];
                end else if (position == 1) begin : g_ontime
                    assign line_next[converter*DEPTH+position] = word_signs[3][converter];
                end else begin : g_shift
                    assign line_next[converter*DEPTH+position] = line[converter*DEPTH+position-2];
                end
            end
        end
    endgenerate

    // error path of each polarization, X in the high half of the parts
    // every term is +-(g_I + g_Q) or +-(g_I - g_Q), zero in the carry and convert passes; each filter has its own
    // copy, those of the second filter of a polarization held inverted so that synthesis keeps them apart
    wire [14:0] weight_sum [0:3];
    wire [14:0] weight_difference [0:3];
    genvar polarization;

    generate
        for (polarization = 0; polarization < 2; polarization = polarization + 1) begin : g_error
            wire [7:0] part_real = parts[31-16*polarization -: 8];
            wire [7:0] part_imag = parts[23-16*polarization -: 8];
            wire [11:0] digits_real = part_digits[47-24*polarization -: 12];
            wire [11:0] digits_imag = part_digits[35-24*polarization -: 12];
            wire [21:0] square_full_real = booth_multiply(digits_real, {{6{part_real[7]}}, part_real});
            wire [21:0] square_full_imag = booth_multiply(digits_imag, {{6{part_imag[7]}}, part_imag});
            reg [14:0] square_real;
            reg [14:0] square_imag;
            reg [7:0] error_real;
            reg [7:0] error_imag;

            always @(posedge engine_clock) begin
                square_real <= square_full_real[14:0];
                square_imag <= square_full_imag[14:0];
                error_real <= part_real;
                error_imag <= part_imag;
            end

            // modulus error
            reg signed [12:0] modulus_error;
            reg [11:0] weight_digits_real;
            reg [11:0] weight_digits_imag;
            wire signed [17:0] modulus_difference = {3'd0, square_real} + {3'd0, square_imag} - {2'd0, run_r2};

            always @(posedge engine_clock) begin
                modulus_error <= modulus_difference[16:4];
                weight_digits_real <= booth_recode(error_real);
                weight_digits_imag <= booth_recode(error_imag);
            end

            // weighted output g = eps * y / 64, at most 6144 in magnitude since |eps * y| <= 3072 * 128
            wire [21:0] weight_full_real = booth_multiply(weight_digits_real, {modulus_error[12], modulus_error});
            wire [21:0] weight_full_imag = booth_multiply(weight_digits_imag, {modulus_error[12], modulus_error});
            reg signed [13:0] weight_real;
            reg signed [13:0] weight_imag;

            always @(posedge engine_clock) begin
                weight_real <= weight_full_real[19:6];
                weight_imag <= weight_full_imag[19:6];
            end

            // sums and differences
            wire [14:0] sum_next = weights_quiet ? 15'd0 : {weight_real[13], weight_real} + {weight_imag[13], weight_imag};
            wire [14:0] difference_next = weights_quiet ? 15'd0 : {weight_real[13], weight_real} - {weight_imag[13], weight_imag};
            reg [14:0] sum_first;
            reg [14:0] difference_first;
            reg [14:0] sum_second_inverted;
            reg [14:0] difference_second_inverted;

            always @(posedge engine_clock) begin
                sum_first <= sum_next;
                difference_first <= difference_next;
                sum_second_inverted <= ~sum_next;
                difference_second_inverted <= ~difference_next;
            end

            assign weight_sum[2*polarization] = sum_first;
            assign weight_difference[2*polarization] = difference_first;
            assign weight_sum[2*polarization+1] = ~sum_second_inverted;
            assign weight_difference[2*polarization+1] = ~difference_second_inverted;
        end
    endgenerate

    // accumulators of the four filters, all updated each cycle, filter f in slot f
    // each value holds bits 31:5 of its sum as a high half, a low part and the carry out of the low part, added
    // one pass later; bits 4:0 are the rounding constant's, since every term is a multiple of 32
    // the first symbol starts from the rounding constant, so the convert pass only shifts and clamps
    // a step clamped to [-256, 255] saturates an 8-bit tap exactly as the full value would
    localparam WIDTH = 28;
    localparam SLOT = WIDTH * VALUES;

    reg [4*SLOT-1:0] ring;
    reg [4:0] round_low;
    wire [4*SLOT-1:0] ring_next;
    wire [SLOT-1:0] head_converted;
    genvar filter;
    genvar tap;
    genvar part;

    generate
        for (filter = 0; filter < 4; filter = filter + 1) begin : g_filter_sum
            for (tap = 0; tap < TAPS; tap = tap + 1) begin : g_tap
                wire sign_real = line[(2*(filter%2)*DEPTH)+OFFSET+tap];
                wire sign_imag = line[((2*(filter%2)+1)*DEPTH)+OFFSET+tap];
                wire same = ~(sign_real ^ sign_imag);

                for (part = 0; part < 2; part = part + 1) begin : g_part
                    localparam BASE = WIDTH * (VALUES * filter + 2 * tap + part);
                    wire [15:0] high = ring[BASE+12 +: 16];
                    wire [10:0] low = ring[BASE+1 +: 11];
                    wire carry = ring[BASE];
                    wire [14:0] magnitude;
                    wire negate;
                    wire [14:0] term;
                    wire [11:0] sum_low;
                    wire [15:0] sum_high;

                    // w * conj(sign(z)): real part +-(g_I + g_Q) or +-(g_I - g_Q), imaginary part the other
                    if (part == 0) begin : g_real
                        assign magnitude = same ? weight_sum[filter] : weight_difference[filter];
                        assign negate = sign_real & ~terms_quiet;
                    end else begin : g_imag
                        assign magnitude = same ? weight_difference[filter] : weight_sum[filter];
                        assign negate = ~sign_imag & ~terms_quiet;
                    end

                    assign term = magnitude ^ {15{negate}};
                    assign sum_low = {1'b0, low} + {1'b0, term[10:0]} + {11'd0, negate};
                    assign sum_high = high + {{12{term[14]}}, term[14:11]} + {15'd0, carry};
                    assign ring_next[BASE +: WIDTH] = {sum_high, sum_low[10:0], sum_low[11]};
                end
            end
        end
    endgenerate

    // the filter in slot 0 is converted in the convert pass: bits 8:0 of its total shifted right by mu_shift,
    // sign filled; the ring turns by one filter a cycle, so four cycles convert the four filters in place
    generate
        for (tap = 0; tap < TAPS; tap = tap + 1) begin : g_convert
            for (part = 0; part < 2; part = part + 1) begin : g_part
                localparam BASE = WIDTH * (2 * tap + part);
                wire [15:0] high = ring[BASE+12 +: 16];
                wire [10:0] low = ring[BASE+1 +: 11];
                wire [31:0] total = {high, low, round_low};
                wire [31:0] agree = ~(total ^ {32{high[15]}});
                wire fits = &(agree | shift_keep);
                reg [8:0] window;
                wire [8:0] step;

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
                assign head_converted[BASE +: WIDTH] = {high, low[10:9], step, 1'b0};
            end
        end
    endgenerate

    // every filter takes the rounding constant before its first symbol, so the add has no select in front
    wire [31:0] round_constant;
    wire [4*SLOT-1:0] start_value;
    genvar value;

    assign round_constant = (32'd1 << run_mu_shift) >> 1;

    generate
        for (value = 0; value < 4 * VALUES; value = value + 1) begin : g_start
            assign start_value[WIDTH*value +: WIDTH] = {round_constant[31:5], 1'b0};
        end
    endgenerate

    always @(posedge engine_clock) begin
        if (head_start)
            round_low <= round_constant[4:0];
    end

    always @(posedge engine_clock) begin
        if (head_start)
            ring <= start_value;
        else if (head_convert)
            ring <= {head_converted, ring[4*SLOT-1:SLOT]};
        else
            ring <= ring_next;
    end

    // new taps from the active set in the write cycle, with the ring parked and filter f in slot f

    generate
        for (filter = 0; filter < 4; filter = filter + 1) begin : g_filter
            for (tap = 0; tap < TAPS; tap = tap + 1) begin : g_tap
                for (part = 0; part < 2; part = part + 1) begin : g_part
                    wire signed [7:0] current = active_taps[16*(filter*TAPS+tap)+8*part +: 8];
                    wire signed [8:0] step = ring[SLOT*filter+WIDTH*(2*tap+part)+1 +: 9];
                    wire signed [9:0] difference = current - step;
                    wire [7:0] saturated;

                    assign saturated = (difference > 10'sd127) ? 8'h7f : ((difference < -10'sd128) ? 8'h80 : difference[7:0]);
                    assign engine_taps[16*(filter*TAPS+tap)+8*part +: 8] = saturated;
                end
            end
        end
    endgenerate

endmodule
