module butterfly #(
    parameter TAPS = 3
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     test_enable,
    input  wire                     in_start,
    input  wire                     in_valid,
    input  wire                     in_tag,
    input  wire [27:0]              in_ontime,
    input  wire [27:0]              in_mid,
    input  wire                     engine_write,
    input  wire [4*TAPS*16-1:0]     engine_taps,
    input  wire                     ahb_tap_write,
    input  wire [7:0]               ahb_tap_index,
    input  wire [15:0]              ahb_tap_value,
    input  wire                     load_request,
    output reg                      sums_valid,
    output reg                      sums_tag,
    output reg  [63:0]              sums,
    output reg                      y_valid,
    output reg                      y_first,
    output reg  [31:0]              y_data,
    output reg  [7:0]               y_signs,
    output wire                     tap_load,
    output wire [4*TAPS*16-1:0]     active_taps
);

    localparam TAP_COUNT = 4 * TAPS;
    localparam CENTRE = (TAPS - 1) / 2;
    localparam OFFSET = (CENTRE % 2 == 1) ? 0 : 1;
    localparam DEPTH = TAPS + 1 + OFFSET;

    // identity and prefilter tap sets
    function [TAP_COUNT*16-1:0] identity_set;
        input unused;
        integer filter;
        integer k;
        begin
            identity_set = {TAP_COUNT*16{1'b0}};
            for (filter = 0; filter < 4; filter = filter + 1) begin
                for (k = 0; k < TAPS; k = k + 1) begin
                    if ((filter == 0 || filter == 3) && k == CENTRE)
                        identity_set[16*(filter*TAPS+k) +: 16] = 16'h0040;
                end
            end
        end
    endfunction

    function [TAP_COUNT*16-1:0] prefilter_set;
        input unused;
        integer filter;
        integer k;
        begin
            prefilter_set = {TAP_COUNT*16{1'b0}};
            for (filter = 0; filter < 4; filter = filter + 1) begin
                for (k = 0; k < TAPS; k = k + 1) begin
                    if (k % 4 < 2)
                        prefilter_set[16*(filter*TAPS+k) +: 16] = 16'h0040;
                    else
                        prefilter_set[16*(filter*TAPS+k) +: 16] = 16'h00c0;
                end
            end
        end
    endfunction

    localparam [TAP_COUNT*16-1:0] IDENTITY = identity_set(1'b0);
    localparam [TAP_COUNT*16-1:0] PREFILTER = prefilter_set(1'b0);

    // sum of the even or odd taps of one filter
    function [18:0] group_sum;
        input [TAPS*60-1:0] filter_products;
        input imaginary;
        input odd;
        integer k;
        reg signed [18:0] total;
        reg signed [14:0] real_real;
        reg signed [14:0] imag_imag;
        reg signed [14:0] real_imag;
        reg signed [14:0] imag_real;
        begin
            total = 19'sd0;
            for (k = 0; k < TAPS; k = k + 1) begin
                real_real = filter_products[60*k +: 15];
                imag_imag = filter_products[60*k+15 +: 15];
                real_imag = filter_products[60*k+30 +: 15];
                imag_real = filter_products[60*k+45 +: 15];
                if ((k % 2 == 1) == odd) begin
                    if (imaginary)
                        total = total + real_imag + imag_real;
                    else
                        total = total + real_real - imag_imag;
                end
            end
            group_sum = total;
        end
    endfunction

    // radix-4 Booth digits of an 8-bit tap part, {negative, double, single} per digit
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

    function [23:0] booth_pair;
        input [15:0] tap;
        begin
            booth_pair = {booth_recode(tap[15:8]), booth_recode(tap[7:0])};
        end
    endfunction

    function [TAP_COUNT*24-1:0] booth_set;
        input [TAP_COUNT*16-1:0] taps;
        integer index;
        begin
            for (index = 0; index < 2 * TAP_COUNT; index = index + 1)
                booth_set[12*index +: 12] = booth_recode(taps[8*index +: 8]);
        end
    endfunction

    // product of a recoded tap part and a 7-bit sample: four selected rows and the negation carries
    function [14:0] booth_product;
        input [11:0] digits;
        input [6:0] sample;
        integer digit;
        reg [14:0] row;
        reg [14:0] total;
        reg [14:0] carries;
        reg [14:0] single;
        begin
            single = {{8{sample[6]}}, sample};
            total = 15'd0;
            carries = 15'd0;
            for (digit = 0; digit < 4; digit = digit + 1) begin
                if (digits[3*digit])
                    row = single;
                else if (digits[3*digit+1])
                    row = single << 1;
                else
                    row = 15'd0;
                if (digits[3*digit+2]) begin
                    row = ~row;
                    carries[2*digit] = 1'b1;
                end
                total = total + (row << (2 * digit));
            end
            booth_product = total + carries;
        end
    endfunction

    localparam [TAP_COUNT*24-1:0] PREFILTER_DIGITS = booth_set(PREFILTER);

    // 8-bit saturation of a sum that already carries the rounding constant 32
    function [7:0] saturate_shifted;
        input [20:0] rounded;
        begin
            if (!rounded[20] && (|rounded[19:13]))
                saturate_shifted = 8'h7f;
            else if (rounded[20] && !(&rounded[19:13]))
                saturate_shifted = 8'h80;
            else
                saturate_shifted = rounded[13:6];
        end
    endfunction

    // shadow set, written by the engine and the register file
    wire shadow_clk;
    wire shadow_enable;
    reg [TAP_COUNT*16-1:0] shadow_taps;
    reg [TAP_COUNT*16-1:0] shadow_next;

    assign shadow_enable = engine_write | ahb_tap_write | ~rst_n;

    clock_gate u_shadow_gate (
        .clk         (clk),
        .enable      (shadow_enable),
        .test_enable (test_enable),
        .gated_clk   (shadow_clk)
    );

    // a register write wins over the engine for the tap it names
    always @(*) begin : shadow_merge
        integer tap;

        for (tap = 0; tap < TAP_COUNT; tap = tap + 1) begin
            if (ahb_tap_write && ahb_tap_index == tap)
                shadow_next[16*tap +: 16] = ahb_tap_value;
            else if (engine_write)
                shadow_next[16*tap +: 16] = engine_taps[16*tap +: 16];
            else
                shadow_next[16*tap +: 16] = shadow_taps[16*tap +: 16];
        end
    end

    always @(posedge shadow_clk) begin
        if (!rst_n)
            shadow_taps <= IDENTITY;
        else
            shadow_taps <= shadow_next;
    end

    // active set and load decision; the loading symbol takes the shadow set as it stands in the next cycle
    localparam FILTER_BITS = TAPS * 16;
    localparam FILTER_DIGITS = TAPS * 24;

    wire symbol;
    wire [3:0] load_now;
    reg [TAP_COUNT*16-1:0] active_set;
    genvar group;

    assign symbol = in_valid & ~in_start;

    // load_now is made once per filter, from that filter's own copies of last_tag and tap_load, and selects only
    // that filter's taps, so that no net drives all 535 operand selects. keep stops synthesis from merging the
    // equal registers.
    generate
        for (group = 0; group < 4; group = group + 1) begin : g_load
            reg last_tag;
            reg taken;

            // a request still high in the cycle after a load is spent
            assign load_now[group] = symbol & in_tag & (~last_tag | (load_request & ~taken));

            (* keep *)
            always @(posedge clk) begin
                if (!rst_n || in_start)
                    last_tag <= 1'b0;
                else if (symbol)
                    last_tag <= in_tag;
            end

            (* keep *)
            always @(posedge clk) begin
                if (!rst_n)
                    taken <= 1'b0;
                else
                    taken <= load_now[group];
            end

            if (group == 0) begin : g_port
                assign tap_load = taken;
            end

            always @(posedge clk) begin
                if (!rst_n)
                    active_set[FILTER_BITS*group +: FILTER_BITS] <= IDENTITY[FILTER_BITS*group +: FILTER_BITS];
                else if (load_now[group])
                    active_set[FILTER_BITS*group +: FILTER_BITS] <= shadow_next[FILTER_BITS*group +: FILTER_BITS];
            end
        end
    endgenerate

    assign active_taps = active_set;

    // delay line, position j of converter c holds z[2n+1-j]
    reg [4*DEPTH*7-1:0] line;
    wire [4*DEPTH*7-1:0] line_next;
    genvar converter;
    genvar position;

    generate
        for (converter = 0; converter < 4; converter = converter + 1) begin : g_line
            for (position = 0; position < DEPTH; position = position + 1) begin : g_position
                if (position == 0) begin : g_mid
                    assign line_next[(converter*DEPTH+position)*7 +: 7] = in_mid[7*converter +: 7];
                end else if (position == 1) begin : g_ontime
                    assign line_next[(converter*DEPTH+position)*7 +: 7] = in_ontime[7*converter +: 7];
                end else begin : g_shift
                    assign line_next[(converter*DEPTH+position)*7 +: 7] = line[(converter*DEPTH+position-2)*7 +: 7];
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n || in_start)
            line <= {4*DEPTH*7{1'b0}};
        else if (symbol)
            line <= line_next;
    end

    // digits of the set that the loading symbol takes, recoded ahead of the write select
    reg [TAP_COUNT*24-1:0] load_digits;

    always @(*) begin : load_recode
        integer tap;

        for (tap = 0; tap < TAP_COUNT; tap = tap + 1) begin
            if (ahb_tap_write && ahb_tap_index == tap)
                load_digits[24*tap +: 24] = booth_pair(ahb_tap_value);
            else if (engine_write)
                load_digits[24*tap +: 24] = booth_pair(engine_taps[16*tap +: 16]);
            else
                load_digits[24*tap +: 24] = booth_pair(shadow_taps[16*tap +: 16]);
        end
    end

    // filter inputs xx, xy, yx and yy, registered apart from the delay line to keep its fan-out off the products
    reg [TAP_COUNT*14-1:0] samples_next;
    reg [TAP_COUNT*14-1:0] samples;
    reg [TAP_COUNT*14-1:0] samples_inverted;
    reg [TAP_COUNT*24-1:0] operand_digits;
    reg [TAP_COUNT*24-1:0] operand_inverted;
    wire [TAP_COUNT*24-1:0] active_digits;
    wire [TAP_COUNT*24-1:0] operand_next;
    reg line_valid;
    reg line_tag;

    always @(*) begin : sample_select
        integer k;

        for (k = 0; k < TAPS; k = k + 1) begin
            samples_next[14*k +: 14] = {line_next[(1*DEPTH+OFFSET+k)*7 +: 7], line_next[(0*DEPTH+OFFSET+k)*7 +: 7]};
            samples_next[14*(3*TAPS+k) +: 14] = {line_next[(3*DEPTH+OFFSET+k)*7 +: 7], line_next[(2*DEPTH+OFFSET+k)*7 +: 7]};

            // cross filters one T/2 sample older in acquisition
            if (in_tag) begin
                samples_next[14*(TAPS+k) +: 14] = {line_next[(3*DEPTH+OFFSET+k)*7 +: 7], line_next[(2*DEPTH+OFFSET+k)*7 +: 7]};
                samples_next[14*(2*TAPS+k) +: 14] = {line_next[(1*DEPTH+OFFSET+k)*7 +: 7], line_next[(0*DEPTH+OFFSET+k)*7 +: 7]};
            end else begin
                samples_next[14*(TAPS+k) +: 14] = {line_next[(1*DEPTH+OFFSET+k+1)*7 +: 7], line_next[(0*DEPTH+OFFSET+k+1)*7 +: 7]};
                samples_next[14*(2*TAPS+k) +: 14] = {line_next[(3*DEPTH+OFFSET+k+1)*7 +: 7], line_next[(2*DEPTH+OFFSET+k+1)*7 +: 7]};
            end
        end
    end

    assign active_digits = booth_set(active_set);

    generate
        for (group = 0; group < 4; group = group + 1) begin : g_operand
            assign operand_next[FILTER_DIGITS*group +: FILTER_DIGITS] = !in_tag ? PREFILTER_DIGITS[FILTER_DIGITS*group +: FILTER_DIGITS] :
                (load_now[group] ? load_digits[FILTER_DIGITS*group +: FILTER_DIGITS] : active_digits[FILTER_DIGITS*group +: FILTER_DIGITS]);
        end
    endgenerate

    // every operand also has a copy, held inverted so that synthesis keeps it apart, which takes half of its products
    always @(posedge clk) begin
        samples <= samples_next;
        samples_inverted <= ~samples_next;
        operand_digits <= operand_next;
        operand_inverted <= ~operand_next;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            line_valid <= 1'b0;
            line_tag <= 1'b0;
        end else begin
            line_valid <= symbol;
            line_tag <= in_tag;
        end
    end

    // complex products, four real products per tap
    reg [TAP_COUNT*60-1:0] products;
    reg [7:0] product_signs;
    reg product_valid;
    reg product_tag;
    reg product_first;
    genvar tap_index;

    generate
        for (tap_index = 0; tap_index < TAP_COUNT; tap_index = tap_index + 1) begin : g_product
            wire [11:0] tap_real = operand_digits[24*tap_index +: 12];
            wire [11:0] tap_imag = operand_digits[24*tap_index+12 +: 12];
            wire [11:0] tap_real_copy = ~operand_inverted[24*tap_index +: 12];
            wire [11:0] tap_imag_copy = ~operand_inverted[24*tap_index+12 +: 12];
            wire [6:0] sample_real = samples[14*tap_index +: 7];
            wire [6:0] sample_imag = samples[14*tap_index+7 +: 7];
            wire [6:0] sample_real_copy = ~samples_inverted[14*tap_index +: 7];
            wire [6:0] sample_imag_copy = ~samples_inverted[14*tap_index+7 +: 7];
            wire [14:0] real_real = booth_product(tap_real, sample_real);
            wire [14:0] imag_imag = booth_product(tap_imag_copy, sample_imag_copy);
            wire [14:0] real_imag = booth_product(tap_real_copy, sample_imag);
            wire [14:0] imag_real = booth_product(tap_imag, sample_real_copy);

            always @(posedge clk) begin
                products[60*tap_index +: 60] <= {imag_real, real_imag, imag_imag, real_real};
            end
        end
    endgenerate

    // signs of the symbol's own samples for the snapshot, on-time in bits 3:0 and mid in bits 7:4
    wire [7:0] line_signs;

    generate
        for (converter = 0; converter < 4; converter = converter + 1) begin : g_own
            assign line_signs[converter] = line[(converter*DEPTH+1)*7+6];
            assign line_signs[4+converter] = line[(converter*DEPTH)*7+6];
        end
    endgenerate

    always @(posedge clk) begin
        product_signs <= line_signs;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_tag <= 1'b0;
            product_first <= 1'b0;
        end else begin
            product_valid <= line_valid;
            product_tag <= line_tag;
            product_first <= tap_load;
        end
    end

    // partial sums over the even and the odd taps
    reg [8*19-1:0] partial_even;
    reg [8*19-1:0] partial_odd;
    reg [7:0] partial_signs;
    reg partial_valid;
    reg partial_tag;
    reg partial_first;

    always @(posedge clk) begin : partial_load
        integer filter;
        integer part;

        for (filter = 0; filter < 4; filter = filter + 1) begin
            for (part = 0; part < 2; part = part + 1) begin
                partial_even[19*(2*filter+part) +: 19] <= group_sum(products[60*TAPS*filter +: 60*TAPS], part[0], 1'b0);
                partial_odd[19*(2*filter+part) +: 19] <= group_sum(products[60*TAPS*filter +: 60*TAPS], part[0], 1'b1);
            end
        end
        partial_signs <= product_signs;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            partial_valid <= 1'b0;
            partial_tag <= 1'b0;
            partial_first <= 1'b0;
        end else begin
            partial_valid <= product_valid;
            partial_tag <= product_tag;
            partial_first <= product_first;
        end
    end

    // four filter sums, and their rounded values for the histogram
    reg [8*20-1:0] filter_sums;
    reg [7:0] filter_signs;
    reg filter_first;

    always @(posedge clk) begin : filter_load
        integer filter;
        integer part;
        reg signed [20:0] rounded;

        for (filter = 0; filter < 4; filter = filter + 1) begin
            for (part = 0; part < 2; part = part + 1) begin
                rounded = $signed(partial_even[19*(2*filter+part) +: 19]) + $signed(partial_odd[19*(2*filter+part) +: 19]) + 21'sd32;
                filter_sums[20*(2*filter+part) +: 20] <= $signed(partial_even[19*(2*filter+part) +: 19]) + $signed(partial_odd[19*(2*filter+part) +: 19]);
                sums[16*filter+8*part +: 8] <= saturate_shifted(rounded);
            end
        end
        filter_signs <= partial_signs;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            sums_valid <= 1'b0;
            sums_tag <= 1'b0;
            filter_first <= 1'b0;
        end else begin
            sums_valid <= partial_valid;
            sums_tag <= partial_tag;
            filter_first <= partial_first;
        end
    end

    // sum over polarizations, rounding constant included
    wire signed [20:0] x_real = $signed(filter_sums[20*0 +: 20]) + $signed(filter_sums[20*2 +: 20]) + 21'sd32;
    wire signed [20:0] x_imag = $signed(filter_sums[20*1 +: 20]) + $signed(filter_sums[20*3 +: 20]) + 21'sd32;
    wire signed [20:0] y_real = $signed(filter_sums[20*4 +: 20]) + $signed(filter_sums[20*6 +: 20]) + 21'sd32;
    wire signed [20:0] y_imag = $signed(filter_sums[20*5 +: 20]) + $signed(filter_sums[20*7 +: 20]) + 21'sd32;
    wire tracking_output;

    assign tracking_output = sums_valid & sums_tag;

    always @(posedge clk) begin
        y_data <= {saturate_shifted(x_real), saturate_shifted(x_imag), saturate_shifted(y_real), saturate_shifted(y_imag)};
        y_signs <= filter_signs;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            y_valid <= 1'b0;
            y_first <= 1'b0;
        end else begin
            y_valid <= tracking_output;
            y_first <= tracking_output & filter_first;
        end
    end

endmodule
