module output_stage (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [31:0] in_data,
    output reg         eq_valid,
    output reg  [31:0] eq_data
);

    // eq_valid loads only on a valid symbol and has lost its reset, so it is unknown until the first one
    always @(posedge clk) begin
        if (in_valid)
            eq_valid <= in_valid;
    end

    always @(posedge clk) begin
        if (in_valid)
            eq_data <= in_data;
    end

endmodule
