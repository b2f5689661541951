`timescale 1ns / 10ps

module scan_shift_tb;

  localparam integer PATTERN = 256;
  localparam integer MAX_CYCLES = 8192;

  reg scan_clk = 1'b0;
  reg [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  renfrew_eq dut (
    .clk_core(scan_clk),
    .core_rst_n(1'b1),
    .rx_clk0(scan_clk),
    .rx_rst_n0(1'b1),
    .rx_data0(66'd0),
    .rx_valid0(1'b0),
    .rx_clk1(scan_clk),
    .rx_rst_n1(1'b1),
    .rx_data1(66'd0),
    .rx_valid1(1'b0),
    .rx_clk2(scan_clk),
    .rx_rst_n2(1'b1),
    .rx_data2(66'd0),
    .rx_valid2(1'b0),
    .rx_clk3(scan_clk),
    .rx_rst_n3(1'b1),
    .rx_data3(66'd0),
    .rx_valid3(1'b0),
    .eq_data(),
    .eq_valid(),
    .hclk(scan_clk),
    .hresetn(1'b1),
    .hsel(1'b0),
    .haddr(12'd0),
    .htrans(2'd0),
    .hwrite(1'b0),
    .hsize(3'd2),
    .hwdata(32'd0),
    .hready(1'b1),
    .hrdata(),
    .hreadyout(),
    .hresp(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain figures traced from the database
  integer latency [0:15];
  integer parity [0:15];
  integer flops [0:15];
  initial begin
    `include "chains.vh"
  end

  // 100 MHz scan clock on every clock port
  always #5.0 scan_clk = ~scan_clk;

  reg sent [0:16 * MAX_CYCLES - 1];
  reg [31:0] lfsr [0:15];
  integer mismatches [0:15];
  integer unknowns [0:15];
  integer compared [0:15];
  integer chain;
  integer cycle;
  integer cycles;
  integer failed;
  reg expected;

  initial begin
    cycles = 0;
    for (chain = 0; chain < 16; chain = chain + 1) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      compared[chain] = 0;
      if (latency[chain] + PATTERN > cycles)
        cycles = latency[chain] + PATTERN;
    end
    if (cycles > MAX_CYCLES) begin
      $display("chains longer than the bench holds: %0d cycles", cycles);
      $display("FAIL");
      $finish;
    end

    // drive a quarter period after each rising edge, sample three quarters after it
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(posedge scan_clk);
      #2.5;
      for (chain = 0; chain < 16; chain = chain + 1) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
        sent[chain * MAX_CYCLES + cycle] = lfsr[chain][0];
      end
      #5.0;
      for (chain = 0; chain < 16; chain = chain + 1) begin
        if (cycle >= latency[chain] && cycle < latency[chain] + PATTERN) begin
          expected = sent[chain * MAX_CYCLES + cycle - latency[chain]] ^ parity[chain];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)
            unknowns[chain] = unknowns[chain] + 1;
          else if (scan_out[chain] !== expected)
            mismatches[chain] = mismatches[chain] + 1;
        end
      end
    end

    failed = 0;
    for (chain = 0; chain < 16; chain = chain + 1) begin
      $display("FIGURE scan_chain%0d_flops %0d", chain, flops[chain]);
      $display("chain %0d: %0d flops, %0d cycles, %0s, %0d of %0d bits wrong, %0d unknown: %0s", chain,
               flops[chain], latency[chain], parity[chain] ? "inverting" : "not inverting",
               mismatches[chain], compared[chain], unknowns[chain],
               (mismatches[chain] == 0 && unknowns[chain] == 0 && compared[chain] == PATTERN) ? "pass" : "FAIL");
      if (mismatches[chain] != 0 || unknowns[chain] != 0 || compared[chain] != PATTERN || flops[chain] == 0)
        failed = failed + 1;
    end
    $display("FIGURE scan_chains_failed %0d", failed);
    if (failed)
      $display("FAIL");
    else
      $display("PASS");
    $finish;
  end

endmodule
