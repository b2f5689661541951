`timescale 1ns / 1ps

module renfrew_eq_tb_lane #(
  parameter LANE = 0,
  parameter MAX_SAMPLES = 262144,
  parameter MAX_BLOCKS = 29127,
  parameter MAX_MARKERS = 1024
) (
  input  wire        clk_core,
  input  wire [31:0] core_cycle,
  output reg         rx_clk,
  output reg  [65:0] rx_data,
  output reg         rx_valid
);

  localparam [31:0] MARKER_PATTERN = 32'h5A96C34B;

  // set by the top before go
  integer clock_phase;
  real    clock_fine_ns;
  integer start_delay;
  integer marker_interval;
  integer preamble_blocks;
  integer idle_after_marker;
  integer idle_burst_rate;
  integer seed;
  integer block_limit;
  reg     go;
  reg     halt;

  reg [6:0]  samples [0:MAX_SAMPLES-1];
  // header_override 1 sends header 00 and 2 sends 11, marker_fault 1 leaves the marker out, 2 corrupts its pattern
  // and 3 sends the next sequence number
  reg [1:0]  header_override [0:MAX_BLOCKS-1];
  reg [1:0]  marker_fault [0:MAX_MARKERS-1];
  // marker_stall holds a marker back by that many empty slots, which the shortfall check excuses until
  // the lane has caught up
  integer    marker_stall [0:MAX_MARKERS-1];
  integer    block_cycle [0:MAX_BLOCKS-1];
  // a new start of the lane, while it is held in reset: restart_slots empty slots before marker
  // restart_marker, outside the phy limits, so that the lane's delay grows by that many slots for good,
  // and restart_interval data blocks between the markers from that marker on
  integer    restart_marker;
  integer    restart_slots;
  integer    restart_interval;

  // progress seen by the top
  integer slots;
  integer data_sent;
  integer markers_sent;
  integer blocks_since_marker;
  reg     next_is_data;
  integer phy_errors;

  // phy valid pattern state, in ninths of a block
  integer credit;
  integer credit_peak;
  integer burst_left;
  integer forced_idles;
  integer stall_slots;
  integer excused;
  reg     next_kind_stall;
  reg     next_kind_data;
  reg     next_kind_marker;
  reg     next_kind_pause;
  integer pause_slots;

  integer shortfall_worst;
  integer index;
  integer half_count;

  function [31:0] next_random;
    input [31:0] state;
    reg   [31:0] value;
    begin
      value = state;
      value = value ^ (value << 13);
      value = value ^ (value >> 17);
      value = value ^ (value << 5);
      next_random = value;
    end
  endfunction

  initial begin
    clock_phase = 0;
    clock_fine_ns = 0.0;
    start_delay = 0;
    marker_interval = 256;
    preamble_blocks = 24;
    idle_after_marker = 0;
    idle_burst_rate = 0;
    seed = 1 + LANE;
    block_limit = MAX_BLOCKS;
    go = 1'b0;
    halt = 1'b0;
    slots = 0;
    data_sent = 0;
    markers_sent = 0;
    blocks_since_marker = 0;
    next_is_data = 1'b0;
    phy_errors = 0;
    credit = 0;
    credit_peak = 0;
    burst_left = 0;
    forced_idles = 0;
    stall_slots = 0;
    excused = 0;
    next_kind_stall = 1'b0;
    next_kind_pause = 1'b0;
    pause_slots = 0;
    restart_marker = -1;
    restart_slots = 0;
    restart_interval = 0;
    shortfall_worst = 0;
    rx_valid = 1'b0;
    rx_data = 66'd0;
    for (index = 0; index < MAX_BLOCKS; index = index + 1) begin
      header_override[index] = 2'b00;
      block_cycle[index] = -1;
    end
    for (index = 0; index < MAX_MARKERS; index = index + 1) begin
      marker_fault[index] = 2'd0;
      marker_stall[index] = 0;
    end
  end

  // lane clock, clk_core divided by four with a chosen phase
  initial begin
    rx_clk = 1'b0;
    half_count = 0;
    forever begin
      @(clk_core);
      half_count = (half_count + 1) % 8;
      if (half_count == clock_phase) begin
        #(clock_fine_ns);
        rx_clk = 1'b1;
      end else if (half_count == (clock_phase + 4) % 8) begin
        #(clock_fine_ns);
        rx_clk = 1'b0;
      end
    end
  end

  // block content
  function [65:0] data_block;
    input integer block;
    integer k;
    reg [63:0] payload;
    reg [1:0]  header;
    begin
      payload = 64'd0;
      for (k = 0; k < 9; k = k + 1)
        payload[7*k +: 7] = samples[9*block + k];
      header = 2'b01;
      if (header_override[block] == 2'd1)
        header = 2'b00;
      if (header_override[block] == 2'd2)
        header = 2'b11;
      data_block = {payload, header};
    end
  endfunction

  function [65:0] marker_block;
    input integer number;
    reg [63:0] payload;
    begin
      payload = 64'd0;
      payload[31:0] = MARKER_PATTERN;
      payload[39:32] = LANE;
      payload[47:40] = number % 256;
      if (marker_fault[number] == 2'd2)
        payload[31:0] = MARKER_PATTERN ^ 32'h00010000;
      if (marker_fault[number] == 2'd3)
        payload[47:40] = (number + 1) % 256;
      marker_block = {payload, 2'b10};
    end
  endfunction

  // slot choice, one slot ahead so the top can see it
  task choose_next;
    reg marker_due;
    reg room_for_idle;
    reg room_for_burst;
    begin
      if (data_sent < preamble_blocks)
        marker_due = 1'b0;
      else
        marker_due = (data_sent == preamble_blocks && markers_sent == 0) ||
                     (markers_sent > 0 && blocks_since_marker == marker_interval);
      room_for_idle = (credit - 8 >= credit_peak - 27);
      room_for_burst = (credit - 8 >= credit_peak - 19);
      next_kind_marker = 1'b0;
      next_kind_data = 1'b0;
      next_kind_stall = 1'b0;
      next_kind_pause = 1'b0;
      if (marker_due && markers_sent == restart_marker && pause_slots < restart_slots) begin
        next_kind_pause = 1'b1;
        pause_slots = pause_slots + 1;
      end else if (marker_due && stall_slots < marker_stall[markers_sent]) begin
        next_kind_stall = 1'b1;
        stall_slots = stall_slots + 1;
      end else if (marker_due) begin
        next_kind_marker = 1'b1;
      end else if (credit + 1 > 0) begin
        next_kind_data = 1'b0;
      end else if (forced_idles > 0 && room_for_idle) begin
        next_kind_data = 1'b0;
      end else if (burst_left > 0 && room_for_burst) begin
        next_kind_data = 1'b0;
      end else if (!room_for_burst) begin
        next_kind_data = 1'b1;
      end else begin
        next_kind_data = 1'b1;
        if (idle_burst_rate > 0) begin
          seed = next_random(seed);
          if ((seed & 32'h7FFFFFFF) % 1000 < idle_burst_rate) begin
            seed = next_random(seed);
            burst_left = 1 + (seed & 32'h7FFFFFFF) % 3;
            next_kind_data = 1'b0;
          end
        end
      end
      if (!next_kind_data && !next_kind_marker && !next_kind_stall && !next_kind_pause && burst_left > 0)
        burst_left = burst_left - 1;
      if (!next_kind_data && !next_kind_marker && !next_kind_stall && !next_kind_pause && forced_idles > 0)
        forced_idles = forced_idles - 1;
      if (next_kind_data || next_kind_marker)
        forced_idles = (next_kind_marker && idle_after_marker != 0) ? 3 : forced_idles;
      next_is_data = next_kind_data;
    end
  endtask

  // limits of the phy valid pattern, checked on every slot
  task account_slot;
    input is_data;
    input is_stall;
    begin
      if (is_data)
        credit = credit + 1;
      else
        credit = credit - 8;
      if (credit > credit_peak)
        credit_peak = credit;
      if (is_stall)
        excused = excused + 8;
      if (!is_stall && credit - 8 >= credit_peak - 19)
        excused = 0;
      if (credit > 0) begin
        phy_errors = phy_errors + 1;
        $display("BENCH FAIL lane %0d delivers ahead of the source at slot %0d", LANE, slots);
      end
      if (credit_peak - credit - excused > 27) begin
        phy_errors = phy_errors + 1;
        $display("BENCH FAIL lane %0d falls short by more than 3 blocks at slot %0d", LANE, slots);
      end
      if (credit_peak - credit - excused > shortfall_worst)
        shortfall_worst = credit_peak - credit - excused;
    end
  endtask

  reg [65:0] garbage;
  integer    wait_slots;

  initial begin
    wait (go === 1'b1);
    @(posedge rx_clk);
    for (wait_slots = 0; wait_slots < start_delay; wait_slots = wait_slots + 1)
      @(posedge rx_clk);
    #0.3;
    choose_next;
    forever begin
      @(posedge rx_clk);
      #0.3;
      slots = slots + 1;
      if (halt) begin
        rx_valid = 1'b0;
        next_is_data = 1'b0;
      end else if (next_kind_pause) begin
        rx_valid = 1'b0;
        choose_next;
      end else if (next_kind_marker) begin
        if (markers_sent == restart_marker) begin
          pause_slots = 0;
          if (restart_interval > 0)
            marker_interval = restart_interval;
        end
        if (marker_fault[markers_sent] == 2'd1) begin
          // a lost marker leaves an empty slot in its place
          rx_valid = 1'b0;
        end else begin
          rx_valid = 1'b1;
          rx_data = marker_block(markers_sent);
        end
        markers_sent = markers_sent + 1;
        blocks_since_marker = 0;
        stall_slots = 0;
        account_slot(1'b0, 1'b0);
        choose_next;
      end else if (next_kind_data) begin
        if (data_sent >= block_limit - 1 || data_sent >= MAX_BLOCKS - 1) begin
          phy_errors = phy_errors + 1;
          $display("BENCH FAIL lane %0d ran out of stimulus", LANE);
          halt = 1'b1;
          rx_valid = 1'b0;
        end else begin
          rx_valid = 1'b1;
          rx_data = data_block(data_sent);
          block_cycle[data_sent] = core_cycle;
          data_sent = data_sent + 1;
          if (markers_sent > 0)
            blocks_since_marker = blocks_since_marker + 1;
          account_slot(1'b1, 1'b0);
        end
        choose_next;
      end else begin
        seed = next_random(seed);
        garbage[31:0] = seed;
        seed = next_random(seed);
        garbage[63:32] = seed;
        garbage[65:64] = seed[1:0];
        rx_valid = 1'b0;
        rx_data = garbage;
        account_slot(1'b0, next_kind_stall);
        choose_next;
      end
    end
  end

endmodule
