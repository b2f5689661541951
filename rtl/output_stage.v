module output_stage (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [31:0] in_data,
    output reg         eq_valid,
    output reg  [31:0] eq_data
);

    always @(posedge clk) begin
        if (!rst_n)
            eq_valid <= 1'b0;
        else
            eq_valid <= in_valid;
    end

    // data registers carry no reset and hold the last valid symbol through a core reset
    always @(posedge clk) begin
        if (rst_n && in_valid)
            eq_data <= in_data;
    end

endmodule
