`timescale 1ns / 1ps

// Checks on the design's internal stable points: the wires of renfrew_eq and the ports of the SRAM
// and synchronizer wrappers. The sign-off bench also runs on netlists, where these names do not
// exist, so this module is built beside renfrew_eq_tb as a second top level in RTL runs only.
module renfrew_eq_tb_probes;

  localparam integer UPDATE_LAG = 4;
  localparam integer BALANCE_LIMIT = 8;
  localparam integer QUIET_CYCLES = 16;
  localparam integer SNAPSHOT_LAG = 8;

  function [6:0] gray_to_binary;
    input [6:0] gray;
    integer bit_index;
    begin
      gray_to_binary[6] = gray[6];
      for (bit_index = 5; bit_index >= 0; bit_index = bit_index - 1)
        gray_to_binary[bit_index] = gray_to_binary[bit_index + 1] ^ gray[bit_index];
    end
  endfunction

  function integer ones;
    input [6:0] value;
    integer bit_index;
    begin
      ones = 0;
      for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1)
        ones = ones + value[bit_index];
    end
  endfunction

  integer cycle = 0;

  task fail;
    input string row;
    input string text;
    begin
      $display("BENCH FAIL probe %0s: %0s at cycle %0d", row, text, cycle);
      $error("probe %0s failed", row);
    end
  endtask

  // clocks, resets and the buffer pointers
  wire        clk_core = renfrew_eq_tb.clk_core;
  wire [3:0]  rx_clk = {renfrew_eq_tb.rx_clk3, renfrew_eq_tb.rx_clk2, renfrew_eq_tb.rx_clk1, renfrew_eq_tb.rx_clk0};
  wire        core_rst_n_sync = renfrew_eq_tb.dut.core_rst_n_sync;
  wire [3:0]  buffer_wr_rst_n = renfrew_eq_tb.dut.buffer_wr_rst_n;
  wire [3:0]  buffer_rd_rst_n = renfrew_eq_tb.dut.buffer_rd_rst_n;

  wire [27:0] wr_gray = {renfrew_eq_tb.dut.wr_gray[3], renfrew_eq_tb.dut.wr_gray[2],
                         renfrew_eq_tb.dut.wr_gray[1], renfrew_eq_tb.dut.wr_gray[0]};
  wire [27:0] rd_gray = {renfrew_eq_tb.dut.rd_gray[3], renfrew_eq_tb.dut.rd_gray[2],
                         renfrew_eq_tb.dut.rd_gray[1], renfrew_eq_tb.dut.rd_gray[0]};
  wire [27:0] wr_gray_seen = {renfrew_eq_tb.dut.u_lane_align.u_wr_gray_sync3.q, renfrew_eq_tb.dut.u_lane_align.u_wr_gray_sync2.q,
                              renfrew_eq_tb.dut.u_lane_align.u_wr_gray_sync1.q, renfrew_eq_tb.dut.u_lane_align.u_wr_gray_sync0.q};
  wire [27:0] rd_gray_seen = {renfrew_eq_tb.dut.u_lane_rx3.u_rd_gray_sync.q, renfrew_eq_tb.dut.u_lane_rx2.u_rd_gray_sync.q,
                              renfrew_eq_tb.dut.u_lane_rx1.u_rd_gray_sync.q, renfrew_eq_tb.dut.u_lane_rx0.u_rd_gray_sync.q};

  wire [3:0]  buffer_wen = {renfrew_eq_tb.dut.u_elastic_ram3.wen, renfrew_eq_tb.dut.u_elastic_ram2.wen,
                            renfrew_eq_tb.dut.u_elastic_ram1.wen, renfrew_eq_tb.dut.u_elastic_ram0.wen};
  wire [23:0] buffer_waddr = {renfrew_eq_tb.dut.u_elastic_ram3.waddr, renfrew_eq_tb.dut.u_elastic_ram2.waddr,
                              renfrew_eq_tb.dut.u_elastic_ram1.waddr, renfrew_eq_tb.dut.u_elastic_ram0.waddr};
  wire [3:0]  buffer_ren = {renfrew_eq_tb.dut.u_elastic_ram3.ren, renfrew_eq_tb.dut.u_elastic_ram2.ren,
                            renfrew_eq_tb.dut.u_elastic_ram1.ren, renfrew_eq_tb.dut.u_elastic_ram0.ren};
  wire [23:0] buffer_raddr = {renfrew_eq_tb.dut.u_elastic_ram3.raddr, renfrew_eq_tb.dut.u_elastic_ram2.raddr,
                              renfrew_eq_tb.dut.u_elastic_ram1.raddr, renfrew_eq_tb.dut.u_elastic_ram0.raddr};

  always @(posedge clk_core)
    cycle <= cycle + 1;

  integer gray_edges = 0;
  integer buffer_reads = 0;
  integer buffer_writes = 0;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : lane_probe
      reg [6:0] write_pointer = 7'd0;
      reg [6:0] read_pointer = 7'd0;
      reg [6:0] wr_gray_last = 7'd0;
      reg [6:0] rd_gray_last = 7'd0;
      reg       wr_known = 1'b0;
      reg       rd_known = 1'b0;
      reg       wr_reset_last = 1'b0;
      reg       rd_reset_last = 1'b0;
      reg [6:0] gray_now;
      reg [6:0] seen;

      // write side, sampled at the lane clock edge with the values of the cycle that it ends
      always @(posedge rx_clk[lane]) begin
        gray_now = wr_gray[7*lane +: 7];

        // R2: one bit per edge, forward by one, or to zero in a reset that also holds the reader
        if (wr_known && gray_now != wr_gray_last) begin
          gray_edges = gray_edges + 1;
          if (wr_reset_last && gray_now == 7'd0) begin
            if (buffer_rd_rst_n[lane] !== 1'b0)
              fail("R2", $sformatf("write pointer of lane %0d cleared from %h while its read side is out of reset", lane, wr_gray_last));
          end else if (ones(gray_now ^ wr_gray_last) != 1) begin
            fail("R2", $sformatf("write pointer of lane %0d changed %0d bits, %h to %h", lane, ones(gray_now ^ wr_gray_last), wr_gray_last, gray_now));
          end else if (gray_to_binary(gray_now) != gray_to_binary(wr_gray_last) + 7'd1) begin
            fail("R2", $sformatf("write pointer of lane %0d moved from %h to %h, not one step forward", lane, wr_gray_last, gray_now));
          end
        end

        // R1, write side: the word written is the next one and has been seen read
        if (buffer_wen[lane] === 1'b1) begin
          buffer_writes = buffer_writes + 1;
          seen = gray_to_binary(rd_gray_seen[7*lane +: 7]);
          if (buffer_waddr[6*lane +: 6] != write_pointer[5:0])
            fail("R1", $sformatf("lane %0d writes word %0d, word %0d is next", lane, buffer_waddr[6*lane +: 6], write_pointer[5:0]));
          else if (write_pointer - seen >= 7'd64)
            fail("R1", $sformatf("lane %0d writes word %0d before its read at pointer %0d has been seen", lane, write_pointer[5:0], seen));
          write_pointer = write_pointer + 7'd1;
        end

        if (buffer_wr_rst_n[lane] === 1'b0)
          write_pointer = 7'd0;
        wr_known = ^gray_now !== 1'bx;
        wr_gray_last = gray_now;
        wr_reset_last = buffer_wr_rst_n[lane] === 1'b0;
      end

      // read side, at the core clock
      always @(posedge clk_core) begin
        gray_now = rd_gray[7*lane +: 7];

        if (rd_known && gray_now != rd_gray_last) begin
          gray_edges = gray_edges + 1;
          if (rd_reset_last && gray_now == 7'd0) begin
            if (buffer_wr_rst_n[lane] !== 1'b0)
              fail("R2", $sformatf("read pointer of lane %0d cleared from %h while its write side is out of reset", lane, rd_gray_last));
          end else if (ones(gray_now ^ rd_gray_last) != 1) begin
            fail("R2", $sformatf("read pointer of lane %0d changed %0d bits, %h to %h", lane, ones(gray_now ^ rd_gray_last), rd_gray_last, gray_now));
          end else if (gray_to_binary(gray_now) != gray_to_binary(rd_gray_last) + 7'd1) begin
            fail("R2", $sformatf("read pointer of lane %0d moved from %h to %h, not one step forward", lane, rd_gray_last, gray_now));
          end
        end

        // R1: no word is read before the synchronized write pointer covers it
        if (buffer_ren[lane] === 1'b1) begin
          buffer_reads = buffer_reads + 1;
          seen = gray_to_binary(wr_gray_seen[7*lane +: 7]);
          if (buffer_raddr[6*lane +: 6] != read_pointer[5:0])
            fail("R1", $sformatf("lane %0d reads word %0d, word %0d is next", lane, buffer_raddr[6*lane +: 6], read_pointer[5:0]));
          else if (seen - read_pointer == 7'd0 || seen - read_pointer > 7'd64)
            fail("R1", $sformatf("lane %0d reads word %0d with the write pointer seen at %0d", lane, read_pointer[5:0], seen));
          read_pointer = read_pointer + 7'd1;
        end

        if (buffer_rd_rst_n[lane] === 1'b0)
          read_pointer = 7'd0;
        rd_known = ^gray_now !== 1'bx;
        rd_gray_last = gray_now;
        rd_reset_last = buffer_rd_rst_n[lane] === 1'b0;
      end
    end
  endgenerate

  // histogram macros
  wire [3:0]   hist_wen = {renfrew_eq_tb.dut.u_detector_hist.u_hist_ram3.wen, renfrew_eq_tb.dut.u_detector_hist.u_hist_ram2.wen,
                           renfrew_eq_tb.dut.u_detector_hist.u_hist_ram1.wen, renfrew_eq_tb.dut.u_detector_hist.u_hist_ram0.wen};
  wire [27:0]  hist_waddr = {renfrew_eq_tb.dut.u_detector_hist.u_hist_ram3.waddr, renfrew_eq_tb.dut.u_detector_hist.u_hist_ram2.waddr,
                             renfrew_eq_tb.dut.u_detector_hist.u_hist_ram1.waddr, renfrew_eq_tb.dut.u_detector_hist.u_hist_ram0.waddr};
  wire [255:0] hist_wdata = {renfrew_eq_tb.dut.u_detector_hist.u_hist_ram3.wdata, renfrew_eq_tb.dut.u_detector_hist.u_hist_ram2.wdata,
                             renfrew_eq_tb.dut.u_detector_hist.u_hist_ram1.wdata, renfrew_eq_tb.dut.u_detector_hist.u_hist_ram0.wdata};
  wire [255:0] hist_wmask = {renfrew_eq_tb.dut.u_detector_hist.u_hist_ram3.wmask, renfrew_eq_tb.dut.u_detector_hist.u_hist_ram2.wmask,
                             renfrew_eq_tb.dut.u_detector_hist.u_hist_ram1.wmask, renfrew_eq_tb.dut.u_detector_hist.u_hist_ram0.wmask};
  wire [3:0]   hist_ren = {renfrew_eq_tb.dut.u_detector_hist.u_hist_ram3.ren, renfrew_eq_tb.dut.u_detector_hist.u_hist_ram2.ren,
                           renfrew_eq_tb.dut.u_detector_hist.u_hist_ram1.ren, renfrew_eq_tb.dut.u_detector_hist.u_hist_ram0.ren};
  wire [27:0]  hist_raddr = {renfrew_eq_tb.dut.u_detector_hist.u_hist_ram3.raddr, renfrew_eq_tb.dut.u_detector_hist.u_hist_ram2.raddr,
                             renfrew_eq_tb.dut.u_detector_hist.u_hist_ram1.raddr, renfrew_eq_tb.dut.u_detector_hist.u_hist_ram0.raddr};
  wire [255:0] hist_rdata = {renfrew_eq_tb.dut.u_detector_hist.u_hist_ram3.rdata, renfrew_eq_tb.dut.u_detector_hist.u_hist_ram2.rdata,
                             renfrew_eq_tb.dut.u_detector_hist.u_hist_ram1.rdata, renfrew_eq_tb.dut.u_detector_hist.u_hist_ram0.rdata};

  wire         sums_valid = renfrew_eq_tb.dut.sums_valid;
  wire         sums_tag = renfrew_eq_tb.dut.sums_tag;
  wire         align_valid = renfrew_eq_tb.dut.align_valid;
  wire         align_start = renfrew_eq_tb.dut.align_start;
  wire         acquisition_symbol = sums_valid & ~sums_tag & align_valid & ~align_start;

  wire [3:0]   hist_clear;
  wire [3:0]   hist_update;
  wire [3:0]   hist_dirty;

  // an alignment drop clears both banks, and a sweep under way then starts again from word 0
  reg          align_valid_last = 1'b0;
  integer      since_drop = 1000;
  integer      hist_restarts = 0;

  always @(posedge clk_core) begin
    since_drop = (align_valid_last === 1'b1 && align_valid !== 1'b1) ? 0 : since_drop + 1;
    align_valid_last <= align_valid;
  end

  // counts read by each macro's evaluation sweep, complete once word 127 is in
  integer      swept_total [0:3];
  reg [3:0]    swept_done = 4'd0;

  integer hist_updates = 0;
  integer hist_sweeps = 0;

  // a histogram word is written either whole with zeros by a sweep or in one 16-bit count by an update,
  // and an update writes back the word that it read, so a write lost to the other writer leaves its read
  // without a write and a sweep word taken by an update breaks the sweep's run of words
  genvar macro;
  generate
    for (macro = 0; macro < 4; macro = macro + 1) begin : hist_probe
      wire [63:0] mask = hist_wmask[64*macro +: 64];
      wire [63:0] data = hist_wdata[64*macro +: 64];
      wire [6:0]  waddr = hist_waddr[7*macro +: 7];
      wire [6:0]  raddr = hist_raddr[7*macro +: 7];
      wire        clear = hist_wen[macro] === 1'b1 && mask === {64{1'b1}};
      wire        sweep_read = hist_ren[macro] === 1'b1 && clear && raddr == waddr;
      wire        update_read = hist_ren[macro] === 1'b1 && !sweep_read;

      assign hist_clear[macro] = clear;
      assign hist_update[macro] = hist_wen[macro] === 1'b1 && !clear;

      reg [6:0]   pending_word [0:7];
      integer     pending_age [0:7];
      integer     pending_count = 0;
      integer     sweep_next = -1;
      reg [127:0] dirty = {128{1'b1}};
      integer     item;
      reg         read_last = 1'b0;
      reg [6:0]   read_word;
      integer     swept = 0;

      assign hist_dirty[macro] = |dirty;

      always @(posedge clk_core) begin
        if (hist_update[macro]) begin
          if (mask !== 64'h000000000000FFFF && mask !== 64'h00000000FFFF0000 &&
              mask !== 64'h0000FFFF00000000 && mask !== 64'hFFFF000000000000)
            fail("R3", $sformatf("histogram macro %0d written with mask %h, neither one count nor a whole word", macro, mask));
          if (pending_count == 0) begin
            fail("R3", $sformatf("histogram macro %0d takes an update of word %0d that was never read", macro, waddr));
          end else begin
            if (pending_word[0] != waddr)
              fail("R3", $sformatf("histogram macro %0d takes an update of word %0d, its read was of word %0d", macro, waddr, pending_word[0]));
            for (item = 1; item < pending_count; item = item + 1) begin
              pending_word[item - 1] = pending_word[item];
              pending_age[item - 1] = pending_age[item];
            end
            pending_count = pending_count - 1;
          end
          dirty[waddr] = 1'b1;
        end

        if (clear) begin
          if (data !== 64'd0)
            fail("R3", $sformatf("histogram macro %0d sweep writes %h to word %0d", macro, data, waddr));
          if (sweep_next < 0 && waddr != 7'd0)
            fail("R3", $sformatf("histogram macro %0d sweep starts at word %0d", macro, waddr));
          else if (sweep_next >= 0 && waddr == 7'd0 && since_drop <= 8)
            hist_restarts = hist_restarts + 1;
          else if (sweep_next >= 0 && {25'd0, waddr} != sweep_next)
            fail("R3", $sformatf("histogram macro %0d sweep writes word %0d, word %0d is next", macro, waddr, sweep_next));
          if (waddr == 7'd0)
            hist_sweeps = hist_sweeps + 1;
          sweep_next = (waddr == 7'd127) ? -1 : {25'd0, waddr} + 1;
          dirty[waddr] = 1'b0;
        end else if (sweep_next >= 0) begin
          fail("R3", $sformatf("histogram macro %0d sweep loses its port at word %0d", macro, sweep_next));
          sweep_next = -1;
        end

        for (item = 0; item < pending_count; item = item + 1) begin
          pending_age[item] = pending_age[item] + 1;
          if (pending_age[item] > UPDATE_LAG)
            fail("R3", $sformatf("histogram macro %0d read word %0d for an update that was never written", macro, pending_word[item]));
        end
        if (update_read) begin
          if (pending_count == 8) begin
            fail("R3", $sformatf("histogram macro %0d has eight updates in flight", macro));
          end else begin
            pending_word[pending_count] = raddr;
            pending_age[pending_count] = 0;
            pending_count = pending_count + 1;
          end
        end

        // the macro's read data one cycle after an evaluation sweep's read
        if (read_last) begin
          if (read_word == 7'd0)
            swept = 0;
          swept = swept + hist_rdata[64*macro +: 16] + hist_rdata[64*macro+16 +: 16] +
                  hist_rdata[64*macro+32 +: 16] + hist_rdata[64*macro+48 +: 16];
          if (read_word == 7'd127) begin
            swept_total[macro] = swept;
            swept_done[macro] = 1'b1;
          end
        end
        read_last = sweep_read;
        read_word = raddr;

        // a core reset ends the updates in flight and the sweep
        if (core_rst_n_sync === 1'b0) begin
          pending_count = 0;
          sweep_next = -1;
          read_last = 1'b0;
        end
      end
    end
  endgenerate

  // every acquisition symbol at the detector gives one update, and the banks are clear at every release
  integer acquisition_count = 0;
  integer update_count = 0;
  integer quiet = 0;
  integer window_updates = 0;
  integer reset_windows = 0;
  reg     core_reset_last = 1'b0;

  always @(posedge clk_core) begin
    update_count = update_count + hist_update[0] + hist_update[1] + hist_update[2] + hist_update[3];
    hist_updates = hist_updates + hist_update[0] + hist_update[1] + hist_update[2] + hist_update[3];
    window_updates = window_updates + hist_update[0] + hist_update[1] + hist_update[2] + hist_update[3];
    if (acquisition_symbol === 1'b1) begin
      acquisition_count = acquisition_count + 1;
      quiet = 0;
    end else begin
      quiet = quiet + 1;
    end
    if (update_count > acquisition_count || acquisition_count - update_count > BALANCE_LIMIT)
      fail("R3", $sformatf("%0d acquisition symbols reached the histogram and %0d updates were written", acquisition_count, update_count));
    else if (quiet >= QUIET_CYCLES && update_count != acquisition_count)
      fail("R3", $sformatf("%0d acquisition symbols reached the histogram, only %0d updates were written", acquisition_count, update_count));

    if (align_start === 1'b1 && hist_dirty != 4'd0)
      fail("R3", $sformatf("lanes released with histogram macros %b not cleared", hist_dirty));

    // a sweep of a bank ends its window
    if ((hist_clear[0] && hist_waddr[6:0] == 7'd0) || (hist_clear[2] && hist_waddr[20:14] == 7'd0))
      window_updates = 0;
    if (core_rst_n_sync === 1'b0 && !core_reset_last && window_updates > 0) begin
      reset_windows = reset_windows + 1;
      $display("probe: core reset at cycle %0d with %0d updates in the open histogram windows", cycle, window_updates);
    end
    core_reset_last = core_rst_n_sync === 1'b0;
    if (core_rst_n_sync === 1'b0) begin
      acquisition_count = 0;
      update_count = 0;
    end
  end

  // an evaluated bank holds exactly the updates written since its last sweep, and no more than the
  // longest window, so that e_hist stays within 31 counts of that window; timing_loop's overflow-mask
  // proof assumes this bound at 16,384 counts
  wire [3:0]  log2_window = renfrew_eq_tb.dut.log2_window;
  wire        hist_error_valid = renfrew_eq_tb.dut.hist_error_valid;
  wire [31:0] hist_error = renfrew_eq_tb.dut.hist_error;

  integer window_limit = 256;
  integer window_now;
  integer bank_updates [0:1];
  integer bank_written [0:1];
  integer bank_counts;
  integer banks_evaluated = 0;
  integer largest_bank = 0;
  integer largest_error = 0;
  integer error_size;
  integer bank;

  always @(posedge clk_core) begin
    if (^log2_window !== 1'bx) begin
      window_now = 1 << ((log2_window < 4'd8) ? 8 : (log2_window > 4'd14) ? 14 : log2_window);
      if (window_now > window_limit)
        window_limit = window_now;
    end

    for (bank = 0; bank < 2; bank = bank + 1) begin
      if (hist_clear[2*bank] && hist_waddr[14*bank +: 7] == 7'd0) begin
        bank_written[bank] = bank_updates[bank];
        bank_updates[bank] = 0;
      end
      bank_updates[bank] = bank_updates[bank] + hist_update[2*bank] + hist_update[2*bank+1];

      if (swept_done[2*bank] && swept_done[2*bank+1]) begin
        bank_counts = swept_total[2*bank] + swept_total[2*bank+1];
        swept_done[2*bank] = 1'b0;
        swept_done[2*bank+1] = 1'b0;
        banks_evaluated = banks_evaluated + 1;
        if (bank_counts > largest_bank)
          largest_bank = bank_counts;
        if (bank_counts != bank_written[bank] || bank_counts > window_limit)
          fail("R3", $sformatf("histogram bank %0d is evaluated with %0d counts after %0d updates, the longest window is %0d symbols",
                               bank, bank_counts, bank_written[bank], window_limit));
      end
    end

    if (hist_error_valid === 1'b1) begin
      error_size = $signed(hist_error) < 0 ? -$signed(hist_error) : $signed(hist_error);
      if (error_size > largest_error)
        largest_error = error_size;
      if (^hist_error === 1'bx || error_size > 31 * window_limit)
        fail("R3", $sformatf("e_hist %0d at the loop filter, beyond 31 x %0d", $signed(hist_error), window_limit));
    end

    if (core_rst_n_sync === 1'b0) begin
      swept_done = 4'd0;
      bank_updates[0] = 0;
      bank_updates[1] = 0;
    end
  end

  // R4: snapshot words against the outputs and the tap loads
  wire         tap_load = renfrew_eq_tb.dut.tap_load;
  wire         y_valid = renfrew_eq_tb.dut.y_valid;
  wire         y_first = renfrew_eq_tb.dut.y_first;
  wire [39:0]  y_word = {renfrew_eq_tb.dut.y_data, renfrew_eq_tb.dut.y_signs};
  wire [1:0]   snapshot_write = {renfrew_eq_tb.dut.u_tap_update.u_snapshot_ram1.ce & renfrew_eq_tb.dut.u_tap_update.u_snapshot_ram1.we,
                                 renfrew_eq_tb.dut.u_tap_update.u_snapshot_ram0.ce & renfrew_eq_tb.dut.u_tap_update.u_snapshot_ram0.we};
  wire [15:0]  snapshot_addr = {renfrew_eq_tb.dut.u_tap_update.u_snapshot_ram1.addr, renfrew_eq_tb.dut.u_tap_update.u_snapshot_ram0.addr};
  wire [255:0] snapshot_wdata = {renfrew_eq_tb.dut.u_tap_update.u_snapshot_ram1.wdata, renfrew_eq_tb.dut.u_tap_update.u_snapshot_ram0.wdata};

  // the last outputs, by cycle
  reg         output_valid [0:15];
  reg [39:0]  output_word [0:15];
  integer     output_number [0:15];
  integer     output_set [0:15];
  reg         output_first [0:15];

  reg [4:0]   load_pipe = 5'd0;
  integer     set_index = 0;
  integer     output_total = 0;
  integer     snapshot_lag = -1;
  integer     snapshots = 0;
  integer     tap_loads = 0;
  integer     complete_number = -2;
  integer     complete_set = -1;
  reg         capture_on [0:1];
  integer     capture_next [0:1];
  integer     capture_number [0:1];
  integer     capture_set [0:1];

  integer slot;
  integer ram;
  integer lag;
  integer candidates;
  integer found;
  integer word_number;
  integer word_set;
  reg     word_first;
  reg [7:0]  address;
  reg [39:0] written;

  initial begin
    for (slot = 0; slot < 16; slot = slot + 1)
      output_valid[slot] = 1'b0;
    capture_on[0] = 1'b0;
    capture_on[1] = 1'b0;
  end

  always @(posedge clk_core) begin
    for (ram = 0; ram < 2; ram = ram + 1) begin
      if (snapshot_write[ram] === 1'b1) begin
        address = snapshot_addr[8*ram +: 8];
        written = snapshot_wdata[128*ram +: 40];

        // the output that the word holds, at a lag learnt from the first word that matches one output only
        candidates = 0;
        found = -1;
        for (lag = 1; lag <= SNAPSHOT_LAG; lag = lag + 1) begin
          slot = (cycle - lag) & 15;
          if (output_valid[slot] && output_word[slot] == written) begin
            candidates = candidates + 1;
            if (found < 0)
              found = lag;
          end
        end
        if (candidates == 0)
          fail("R4", $sformatf("snapshot RAM %0d word %0d holds no output of the last %0d cycles", ram, address, SNAPSHOT_LAG));
        if (snapshot_lag < 0 && candidates == 1)
          snapshot_lag = found;
        word_number = -1;
        word_set = -1;
        word_first = 1'b0;
        if (snapshot_lag > 0) begin
          slot = (cycle - snapshot_lag) & 15;
          if (!output_valid[slot] || output_word[slot] != written) begin
            fail("R4", $sformatf("snapshot RAM %0d word %0d is not the output of %0d cycles before", ram, address, snapshot_lag));
          end else begin
            word_number = output_number[slot];
            word_set = output_set[slot];
            word_first = output_first[slot];
          end
        end

        // a snapshot starts with the first output of a set, or follows a complete one of the same set at once
        if (address == 8'd0) begin
          if (word_number >= 0 && !word_first && !(word_number == complete_number + 1 && word_set == complete_set))
            fail("R4", $sformatf("snapshot in RAM %0d starts with output %0d, which neither opens tap set %0d nor follows a complete snapshot",
                                 ram, word_number, word_set));
          capture_on[ram] = 1'b1;
          capture_number[ram] = word_number;
          capture_set[ram] = word_set;
          snapshots = snapshots + 1;
        end else if (!capture_on[ram] || {24'd0, address} != capture_next[ram]) begin
          fail("R4", $sformatf("snapshot RAM %0d writes word %0d out of turn", ram, address));
        end else if (word_number >= 0 && capture_number[ram] >= 0) begin
          if (word_set != capture_set[ram])
            fail("R4", $sformatf("snapshot RAM %0d word %0d was made with tap set %0d, its snapshot with set %0d",
                                 ram, address, word_set, capture_set[ram]));
          if (word_number != capture_number[ram] + 1)
            fail("R4", $sformatf("snapshot RAM %0d word %0d is output %0d, not the one after output %0d",
                                 ram, address, word_number, capture_number[ram]));
        end
        if (capture_number[ram] < 0) begin
          capture_number[ram] = word_number;
          capture_set[ram] = word_set;
        end else begin
          capture_number[ram] = word_number;
        end
        capture_next[ram] = {24'd0, address} + 1;
        if (address == 8'd255) begin
          capture_on[ram] = 1'b0;
          complete_number = word_number;
          complete_set = word_set;
        end
      end
    end

    // tap set of each output: the load in cycle d applies to the outputs from cycle d + 4 on
    load_pipe = {load_pipe[3:0], tap_load === 1'b1};
    if (tap_load === 1'b1)
      tap_loads = tap_loads + 1;
    if (load_pipe[4]) begin
      set_index = set_index + 1;
      if (y_valid !== 1'b1 || y_first !== 1'b1)
        fail("R4", "the output of the loading symbol is not marked first four cycles after tap_load");
    end else if (y_first === 1'b1) begin
      fail("R4", "an output is marked first without a tap load four cycles before");
    end
    slot = cycle & 15;
    output_valid[slot] = y_valid === 1'b1;
    output_word[slot] = y_word;
    output_number[slot] = output_total;
    output_set[slot] = set_index;
    output_first[slot] = load_pipe[4];
    if (y_valid === 1'b1)
      output_total = output_total + 1;

    if (core_rst_n_sync === 1'b0)
      load_pipe = 5'd0;
    if (core_rst_n_sync === 1'b0 || align_start === 1'b1) begin
      capture_on[0] = 1'b0;
      capture_on[1] = 1'b0;
      complete_number = -2;
    end
  end

  // R11: the phase-select decisions equal the reference model's in every cycle that it times, so an
  // error reaches phase select after the model's 11 registers and not later
  wire       nco_produce = renfrew_eq_tb.dut.nco_produce;
  wire       nco_tag = renfrew_eq_tb.dut.nco_tag;
  wire [8:0] nco_position0 = {renfrew_eq_tb.dut.nco_int0, renfrew_eq_tb.dut.nco_phase0};
  wire [8:0] nco_position1 = {renfrew_eq_tb.dut.nco_int1, renfrew_eq_tb.dut.nco_phase1};

  reg        decisions_armed = 1'b0;
  integer    decision_cycle = 0;
  integer    decisions_checked = 0;
  integer    decision_mismatches = 0;
  integer    position;
  integer    step;
  integer    symbol;
  reg [18:0] ontime_position;
  reg [18:0] mid_position;

  always @(posedge clk_core) begin
    if (decisions_armed && cycle >= renfrew_eq_tb.compare_until)
      decisions_armed = 1'b0;
    if (decisions_armed && decision_cycle >= renfrew_eq_tb.model_cycles)
      decisions_armed = 1'b0;

    if (decisions_armed && align_valid === 1'b1 && align_start !== 1'b1) begin
      position = renfrew_eq_tb.model.position_trace[decision_cycle - 1];
      step = {12'd0, renfrew_eq_tb.model.nco_step} - renfrew_eq_tb.model.integ_trace[decision_cycle - 1];
      symbol = renfrew_eq_tb.model.ps_symbol[decision_cycle];
      if ((position >>> 16) < 1)
        position = position + step;
      ontime_position = position[18:0];
      position = position + (step >>> 1);
      mid_position = position[18:0];
      decisions_checked = decisions_checked + 1;
      if (nco_produce !== (symbol >= 0) ||
          symbol >= 0 && (nco_tag !== renfrew_eq_tb.model.symbol_tag[symbol] ||
                          nco_position0 !== ontime_position[18:10] || nco_position1 !== mid_position[18:10])) begin
        decision_mismatches = decision_mismatches + 1;
        fail("R11", $sformatf("phase select %b %b %h %h at DSP cycle %0d, the model gives %b %b %h %h", nco_produce, nco_tag,
                              nco_position0, nco_position1, decision_cycle, symbol >= 0,
                              symbol >= 0 ? renfrew_eq_tb.model.symbol_tag[symbol] : 1'b0, ontime_position[18:10], mid_position[18:10]));
        decisions_armed = 1'b0;
      end
    end else if (decisions_armed && align_valid !== 1'b1) begin
      decisions_armed = 1'b0;
    end
    decision_cycle = decision_cycle + 1;

    // align_start is DSP cycle -1, so the decision for PS(1) is on the wires one cycle later; PS(0) comes
    // from the restart state, which the model does not trace
    if (align_start === 1'b1) begin
      decisions_armed = cycle < renfrew_eq_tb.compare_until && renfrew_eq_tb.compared == 0;
      decision_cycle = 1;
    end
  end

  // a restarted lane 0 whose marker reaches its head in a cycle in which the hold-limit discard of the
  // other lanes' markers is due, counted while the bench's lane restart runs
  wire [3:0] hold_reached = renfrew_eq_tb.dut.u_lane_align.hold_reached;
  wire [3:0] head_marker = renfrew_eq_tb.dut.u_lane_align.head_marker_q;
  wire       restart_window = renfrew_eq_tb.restart_window;

  reg     hold_due = 1'b0;
  reg     head_marker_last = 1'b0;
  reg     restart_seen = 1'b0;
  integer restart_coincidences = 0;

  always @(posedge clk_core) begin
    if (restart_window === 1'b1) begin
      restart_seen = 1'b1;
      if (hold_due && head_marker[0] === 1'b1 && !head_marker_last) begin
        restart_coincidences = restart_coincidences + 1;
        $display("probe: marker at the head of lane 0 at cycle %0d, with the hold-limit discard due", cycle);
      end
    end
    hold_due = |hold_reached[3:1] === 1'b1;
    head_marker_last = head_marker[0] === 1'b1;
  end

  final begin
    $display("probes: %0d buffer writes and %0d reads in order and covered, %0d Gray pointer steps, %0d histogram updates and %0d sweeps with one writer (%0d started again at an alignment drop), %0d core resets with an open window",
             buffer_writes, buffer_reads, gray_edges, hist_updates, hist_sweeps, hist_restarts, reset_windows);
    $display("probes: %0d tap loads, %0d snapshots each of one tap set (word lag %0d), %0d phase-select decisions equal to the model",
             tap_loads, snapshots, snapshot_lag, decisions_checked - decision_mismatches);
    $display("probes: %0d histogram banks evaluated with at most %0d counts, largest |e_hist| %0d, longest window %0d",
             banks_evaluated, largest_bank, largest_error, window_limit);
    if (restart_seen && restart_coincidences == 0)
      fail("lane restart", "no marker of lane 0 reached its head with the hold-limit discard due");
    else if (restart_seen)
      $display("probes: lane 0's marker reached its head with the hold-limit discard due in %0d cycles", restart_coincidences);
  end

endmodule
