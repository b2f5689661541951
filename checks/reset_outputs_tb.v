`timescale 1ns / 1ps

module reset_outputs_tb;

  localparam real CORE_PERIOD = 0.888889;
  localparam real LANE_PERIOD = 3.555556;
  localparam real HCLK_PERIOD = 2.5;
  localparam real RUN_NS = 400.0;

  reg clk_core = 1'b0;
  reg hclk = 1'b0;
  reg [3:0] rx_clk = 4'b0;
  reg core_rst_n = 1'b0;
  reg [3:0] rx_rst_n = 4'b0;
  reg hresetn = 1'b0;

  reg hsel = 1'b0;
  reg [11:0] haddr = 12'd0;
  reg [1:0] htrans = 2'b00;
  reg hwrite = 1'b0;
  reg [2:0] hsize = 3'b010;
  reg [31:0] hwdata = 32'd0;

  wire [31:0] eq_data;
  wire eq_valid;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire [15:0] scan_out;

  renfrew_eq dut (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .rx_clk0(rx_clk[0]),
    .rx_rst_n0(rx_rst_n[0]),
    .rx_data0(66'd0),
    .rx_valid0(1'b0),
    .rx_clk1(rx_clk[1]),
    .rx_rst_n1(rx_rst_n[1]),
    .rx_data1(66'd0),
    .rx_valid1(1'b0),
    .rx_clk2(rx_clk[2]),
    .rx_rst_n2(rx_rst_n[2]),
    .rx_data2(66'd0),
    .rx_valid2(1'b0),
    .rx_clk3(rx_clk[3]),
    .rx_rst_n3(rx_rst_n[3]),
    .rx_data3(66'd0),
    .rx_valid3(1'b0),
    .eq_data(eq_data),
    .eq_valid(eq_valid),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // clocks, the lanes at their own phases
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : lane_clock
      initial begin
        #(0.3 + 0.7 * lane);
        forever #(LANE_PERIOD / 2.0) rx_clk[lane] = ~rx_clk[lane];
      end
    end
  endgenerate

  // resets held for four lane cycles, released one domain at a time
  initial begin
    #20.0 hresetn = 1'b1;
    #1.3 rx_rst_n[0] = 1'b1;
    #1.1 rx_rst_n[1] = 1'b1;
    #0.9 rx_rst_n[2] = 1'b1;
    #1.7 rx_rst_n[3] = 1'b1;
    #2.2 core_rst_n = 1'b1;
  end

  // a domain is out of reset from the third rising edge after its port rises
  integer core_edges = 0;
  integer hclk_edges = 0;
  always @(posedge clk_core)
    if (core_rst_n)
      core_edges = core_edges + 1;
  always @(posedge hclk)
    if (hresetn)
      hclk_edges = hclk_edges + 1;

  integer unknown_samples = 0;
  integer eq_valid_unknown = 0;
  integer hreadyout_unknown = 0;
  integer hresp_unknown = 0;
  integer core_samples = 0;
  integer hclk_samples = 0;

  always @(posedge clk_core)
    if (core_edges >= 3) begin
      core_samples = core_samples + 1;
      if (^eq_valid === 1'bx) begin
        eq_valid_unknown = eq_valid_unknown + 1;
        if (eq_valid_unknown <= 3)
          $display("eq_valid is %b at %0.3f ns", eq_valid, $realtime);
      end
    end

  always @(posedge hclk)
    if (hclk_edges >= 3) begin
      hclk_samples = hclk_samples + 1;
      if (^hreadyout === 1'bx) begin
        hreadyout_unknown = hreadyout_unknown + 1;
        if (hreadyout_unknown <= 3)
          $display("hreadyout is %b at %0.3f ns", hreadyout, $realtime);
      end
      if (^hresp === 1'bx) begin
        hresp_unknown = hresp_unknown + 1;
        if (hresp_unknown <= 3)
          $display("hresp is %b at %0.3f ns", hresp, $realtime);
      end
    end

  // one read of ID once the slave is out of reset, so hreadyout and hrdata move
  reg [31:0] id_read = 32'hxxxxxxxx;
  initial begin
    wait (hclk_edges >= 8);
    @(posedge hclk);
    #0.2;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 12'h000;
    @(posedge hclk);
    while (hreadyout !== 1'b1)
      @(posedge hclk);
    #0.2;
    hsel = 1'b0;
    htrans = 2'b00;
    @(posedge hclk);
    while (hreadyout !== 1'b1)
      @(posedge hclk);
    id_read = hrdata;
  end

  function integer unknown_bits;
    input [31:0] value;
    integer i;
    begin
      unknown_bits = 0;
      for (i = 0; i < 32; i = i + 1)
        if (value[i] !== 1'b0 && value[i] !== 1'b1)
          unknown_bits = unknown_bits + 1;
    end
  endfunction

  // summary
  initial begin
    #(RUN_NS);
    unknown_samples = eq_valid_unknown + hreadyout_unknown + hresp_unknown;
    $display("FIGURE reset_control_samples %0d", core_samples + hclk_samples);
    $display("FIGURE reset_eq_valid_unknown %0d", eq_valid_unknown);
    $display("FIGURE reset_hreadyout_unknown %0d", hreadyout_unknown);
    $display("FIGURE reset_hresp_unknown %0d", hresp_unknown);
    $display("FIGURE reset_eq_data_unknown_bits %0d", unknown_bits(eq_data));
    $display("FIGURE reset_hrdata_unknown_bits %0d", unknown_bits(hrdata));
    $display("FIGURE reset_scan_out_unknown_bits %0d", unknown_bits({16'd0, scan_out}));
    $display("read of ID after the ahb reset: %h", id_read);
    if (core_samples < 100 || hclk_samples < 100 || unknown_bits(id_read) != 0) begin
      $display("too few samples or no read completed");
      $display("FAIL");
    end else if (unknown_samples != 0) begin
      $display("FAIL");
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
