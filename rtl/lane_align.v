module lane_align (
  input clk,
  input rst_n,
  input [3:0] buffer_rst_n,
  input enable,
  input hist_ready,
  input [6:0] wr_gray0,
  input [6:0] wr_gray1,
  input [6:0] wr_gray2,
  input [6:0] wr_gray3,
  output [3:0] ram_ren,
  output [5:0] ram_raddr0,
  output [5:0] ram_raddr1,
  output [5:0] ram_raddr2,
  output [5:0] ram_raddr3,
  input [63:0] ram_rdata0,
  input [63:0] ram_rdata1,
  input [63:0] ram_rdata2,
  input [63:0] ram_rdata3,
  output [6:0] rd_gray0,
  output [6:0] rd_gray1,
  output [6:0] rd_gray2,
  output [6:0] rd_gray3,
  output reg align_valid,
  output reg [7:0] align_start,
  output reg [55:0] align_samples,
  output reg aligned,
  output reg [7:0] align_loss_count
);

  localparam [6:0] RELEASE_LEAD = 7'd7;
  localparam [6:0] HOLD_LIMIT = 7'd48;
  localparam [3:0] RESET_HOLD = 4'd15;

  // write pointer synchronizers
  wire [27:0] wr_gray_sync;

  sync_bits #(.WIDTH(7)) u_wr_gray_sync0 (
    .clk(clk),
    .d(wr_gray0),
    .q(wr_gray_sync[6:0])
  );

  sync_bits #(.WIDTH(7)) u_wr_gray_sync1 (
    .clk(clk),
    .d(wr_gray1),
    .q(wr_gray_sync[13:7])
  );

  sync_bits #(.WIDTH(7)) u_wr_gray_sync2 (
    .clk(clk),
    .d(wr_gray2),
    .q(wr_gray_sync[20:14])
  );

  sync_bits #(.WIDTH(7)) u_wr_gray_sync3 (
    .clk(clk),
    .d(wr_gray3),
    .q(wr_gray_sync[27:21])
  );

  wire [255:0] ram_rdata = {ram_rdata3, ram_rdata2, ram_rdata1, ram_rdata0};

  // read side, one field per lane
  reg [15:0] hold_count_q;
  reg [3:0] active_q;
  reg [27:0] rptr_q;
  reg [27:0] rptr_increment_q;
  reg [27:0] rd_gray_q;
  reg [27:0] read_occupancy_q;
  reg [23:0] raddr_q;
  reg [3:0] ren_q;
  reg [3:0] read_return_q;

  assign ram_ren = ren_q;
  assign ram_raddr0 = raddr_q[5:0];
  assign ram_raddr1 = raddr_q[11:6];
  assign ram_raddr2 = raddr_q[17:12];
  assign ram_raddr3 = raddr_q[23:18];
  assign rd_gray0 = rd_gray_q[6:0];
  assign rd_gray1 = rd_gray_q[13:7];
  assign rd_gray2 = rd_gray_q[20:14];
  assign rd_gray3 = rd_gray_q[27:21];

  // two-word queue per lane
  // a word stays where the read data wrote it; a pop moves the head index, a write the tail index
  reg [511:0] queue_word_q;
  reg [7:0] write_enable_q;
  reg [3:0] tail_index_q;
  reg [3:0] head_index_q;
  reg [3:0] gear_index_q;
  reg [3:0] head_valid_q;
  reg [3:0] next_valid_q;
  reg [3:0] head_marker_q;
  reg [3:0] head_other_q;
  reg [31:0] head_sequence_q;
  reg [3:0] held_q;

  // alignment state
  reg [7:0] first_q;
  reg need_q;
  reg [3:0] level_q;
  reg [3:0] gear_need_q;
  reg [3:0] gear_odd_q;
  reg equal_q;
  reg [3:0] behind_q;
  reg [3:0] limit_q;
  reg [11:0] not_ahead_q;
  reg [223:0] store_q;

  // decisions, registered from the next state of the heads
  reg search_q;
  reg [3:0] lane_decide_q;
  reg [3:0] lane_release_q;
  reg data_ready_q;
  reg marker_ready_q;
  reg take_ready_q;
  reg fault_q;
  reg sequence_q;

  wire [3:0] base_pop;
  wire [3:0] pop;
  wire [3:0] active_next;
  wire [3:0] pop_valid;
  wire [3:0] pop_data;
  wire [3:0] pop_control;
  wire [3:0] pop_marker;
  wire [3:0] keep_valid;
  wire [3:0] keep_data;
  wire [3:0] keep_control;
  wire [3:0] keep_marker;
  wire [3:0] hold_reached;
  wire [95:0] sequence_options;
  wire [11:0] pop_choice;
  wire [11:0] keep_choice;
  wire [55:0] pair;
  wire [223:0] store_next;

  wire [7:0] sequence0 = head_sequence_q[7:0];
  wire [7:0] sequence1 = head_sequence_q[15:8];
  wire [7:0] sequence2 = head_sequence_q[23:16];
  wire [7:0] sequence3 = head_sequence_q[31:24];
  wire level_one = level_q[3:1] == 3'd1;

  // aligned: blocks in step on all lanes, markers consumed between blocks
  wire take_data = data_ready_q & enable;
  wire take = take_ready_q & enable;
  wire loss = (aligned & (~enable | fault_q)) | (marker_ready_q & ~sequence_q);
  wire running = aligned & ~loss;

  // search: compare results are one cycle old, so act only on heads that did not change
  wire decide = search_q & (&lane_decide_q);
  wire release_ready = decide & equal_q & (&lane_release_q);
  wire start_alignment = release_ready & enable & hist_ready;
  wire [3:0] hold_expired;
  wire [3:0] discard = head_other_q | hold_expired | ({4{decide}} & behind_q);

  // pops; a release pops every lane
  assign base_pop = active_q & ({4{take}} | ({4{~aligned}} & discard));
  assign pop = base_pop | {4{start_alignment}};

  function ahead;
    input [7:0] newer;
    input [7:0] older;
    reg [7:0] difference;
    begin
      difference = newer - older;
      ahead = (difference != 8'd0) & ~difference[7];
    end
  endfunction

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : reader
      wire [6:0] wr_gray_seen = wr_gray_sync[lane*7 +: 7];
      wire [6:0] wptr_seen;
      wire [6:0] rptr = rptr_q[lane*7 +: 7];
      wire [6:0] rptr_increment = rptr_increment_q[lane*7 +: 7];
      wire [6:0] read_occupancy = read_occupancy_q[lane*7 +: 7];
      wire [63:0] rdata = ram_rdata[lane*64 +: 64];
      wire [63:0] word0 = queue_word_q[lane*128 +: 64];
      wire [63:0] word1 = queue_word_q[lane*128 + 64 +: 64];
      wire head_valid = head_valid_q[lane];
      wire next_valid = next_valid_q[lane];
      wire read_return = read_return_q[lane];
      wire clear = ~buffer_rst_n[lane] | ~active_q[lane];

      genvar bit_index;
      for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin : gray_to_binary
        assign wptr_seen[bit_index] = ^wr_gray_seen[6:bit_index];
      end

      // a short reset pulse can end here before the write side has cleared its pointer, so the read side
      // waits sixteen cycles before it trusts the synchronized write pointer
      assign active_next[lane] = buffer_rst_n[lane] & (active_q[lane] | (hold_count_q[lane*4 +: 4] == RESET_HOLD));

      always @(posedge clk) begin
        if (!buffer_rst_n[lane]) begin
          hold_count_q[lane*4 +: 4] <= 4'd0;
        end else if (!active_q[lane]) begin
          hold_count_q[lane*4 +: 4] <= hold_count_q[lane*4 +: 4] + 4'd1;
        end
        active_q[lane] <= active_next[lane];
      end

      // reads, while fewer than two words are queued or in flight, or beside a pop
      wire [2:0] words_ahead = {2'd0, head_valid} + {2'd0, next_valid} + {2'd0, ren_q[lane]} + {2'd0, read_return};
      wire read_ready = active_q[lane] & (read_occupancy > {6'd0, ren_q[lane]});
      wire issue_base = read_ready & ((words_ahead <= 3'd1) | base_pop[lane]);
      wire issue = issue_base | (read_ready & start_alignment);

      // the incremented pointer has a register of its own, so that issue only selects between registers
      always @(posedge clk) begin
        if (clear) begin
          rptr_q[lane*7 +: 7] <= 7'd0;
          rptr_increment_q[lane*7 +: 7] <= 7'd1;
          rd_gray_q[lane*7 +: 7] <= 7'd0;
          read_occupancy_q[lane*7 +: 7] <= 7'd0;
          ren_q[lane] <= 1'b0;
          read_return_q[lane] <= 1'b0;
        end else begin
          if (issue) begin
            rptr_q[lane*7 +: 7] <= rptr_increment;
            rptr_increment_q[lane*7 +: 7] <= rptr + 7'd2;
            rd_gray_q[lane*7 +: 7] <= rptr_increment ^ (rptr_increment >> 1);
          end
          read_occupancy_q[lane*7 +: 7] <= wptr_seen - rptr;
          ren_q[lane] <= issue;
          read_return_q[lane] <= ren_q[lane];
        end
      end

      always @(posedge clk) begin
        if (issue) begin
          raddr_q[lane*6 +: 6] <= rptr[5:0];
        end
      end

      // occupancy from the head word, against the pointers before this cycle's read and pop
      // the head pointer is the read pointer less the words queued and in flight
      wire [6:0] head_occupancy = wptr_seen - rptr + {4'd0, words_ahead};
      wire lead_ready = ~clear & (head_occupancy >= RELEASE_LEAD);
      wire hold_limit = ~clear & (head_occupancy >= HOLD_LIMIT);

      // a marker held at the hold limit
      assign hold_reached[lane] = hold_limit & head_marker_q[lane] & ~pop[lane];

      // queue words
      wire tail_next = read_return ? ~tail_index_q[lane] : tail_index_q[lane];

      always @(posedge clk) begin
        if (clear) begin
          tail_index_q[lane] <= 1'b0;
        end else begin
          tail_index_q[lane] <= tail_next;
        end
        write_enable_q[lane*2] <= ~clear & ren_q[lane] & ~tail_next;
        write_enable_q[lane*2+1] <= ~clear & ren_q[lane] & tail_next;
      end

      always @(posedge clk) begin
        if (write_enable_q[lane*2]) begin
          queue_word_q[lane*128 +: 64] <= rdata;
        end
        if (write_enable_q[lane*2+1]) begin
          queue_word_q[lane*128 + 64 +: 64] <= rdata;
        end
      end

      // head index, and a copy of it that selects the gearbox's block
      always @(posedge clk) begin
        if (clear) begin
          head_index_q[lane] <= 1'b0;
          gear_index_q[lane] <= 1'b0;
        end else begin
          head_index_q[lane] <= head_index_q[lane] ^ pop[lane];
          gear_index_q[lane] <= gear_index_q[lane] ^ pop[lane];
        end
      end

      // next head, after a pop and without one
      // the decisions read only bit 63, which marks a control word, bit 62, a break in the lane's stream,
      // and the sequence number in bits 7:0
      wire [9:0] fields0 = {word0[63:62], word0[7:0]};
      wire [9:0] fields1 = {word1[63:62], word1[7:0]};
      wire [9:0] read_fields = {rdata[63:62], rdata[7:0]};
      wire [9:0] current_fields = head_index_q[lane] ? fields1 : fields0;
      wire [9:0] following_fields = head_index_q[lane] ? fields0 : fields1;
      wire [9:0] pop_fields = next_valid ? following_fields : read_return ? read_fields : current_fields;
      wire [9:0] keep_fields = (!head_valid && read_return) ? read_fields : current_fields;

      // the sequences a head can take, and one-hot choices among them
      assign sequence_options[lane*24 +: 24] = {read_fields[7:0], following_fields[7:0], current_fields[7:0]};
      assign pop_choice[lane*3 +: 3] = {~next_valid & read_return, next_valid, ~next_valid & ~read_return};
      assign keep_choice[lane*3 +: 3] = {~head_valid & read_return, 1'b0, head_valid | ~read_return};

      wire keep_next_valid = ~clear & (next_valid | (head_valid & read_return));

      assign pop_valid[lane] = ~clear & (next_valid | read_return);
      assign pop_data[lane] = pop_valid[lane] & ~pop_fields[9];
      assign pop_control[lane] = pop_valid[lane] & pop_fields[9];
      assign pop_marker[lane] = pop_control[lane] & ~pop_fields[8];
      assign keep_valid[lane] = ~clear & (head_valid | read_return);
      assign keep_data[lane] = keep_valid[lane] & ~keep_fields[9];
      assign keep_control[lane] = keep_valid[lane] & keep_fields[9];
      assign keep_marker[lane] = keep_control[lane] & ~keep_fields[8];

      always @(posedge clk) begin
        held_q[lane] <= head_marker_q[lane] & ~pop[lane];
        if (pop[lane]) begin
          head_valid_q[lane] <= pop_valid[lane];
          next_valid_q[lane] <= ~clear & next_valid & read_return;
          head_marker_q[lane] <= pop_marker[lane];
          head_other_q[lane] <= pop_valid[lane] & ~pop_marker[lane];
          head_sequence_q[lane*8 +: 8] <= pop_fields[7:0];
        end else begin
          head_valid_q[lane] <= keep_valid[lane];
          next_valid_q[lane] <= keep_next_valid;
          head_marker_q[lane] <= keep_marker[lane];
          head_other_q[lane] <= keep_valid[lane] & ~keep_marker[lane];
          head_sequence_q[lane*8 +: 8] <= keep_fields[7:0];
        end
      end

      // next search decision, this lane's part
      // a decision needs heads that do not change, so this lane does not pop and its head keeps its word
      wire lane_decide = ~base_pop[lane] & ~(~head_valid & read_return) & keep_marker[lane] & ~hold_limit;
      wire lane_release = lane_decide & lead_ready & keep_next_valid & active_next[lane];

      always @(posedge clk) begin
        lane_decide_q[lane] <= lane_decide;
        lane_release_q[lane] <= lane_release;
      end

      // gearbox, two samples out per cycle and nine in per block
      // a cycle that needs a block takes it or drops the alignment, so the need selects the block
      wire [62:0] block = gear_index_q[lane] ? word1[62:0] : word0[62:0];
      wire [55:0] store = store_q[lane*56 +: 56];
      wire gear_need = gear_need_q[lane];
      wire gear_odd = gear_odd_q[lane];

      assign pair[lane*14 +: 14] = !gear_need ? store[13:0] : gear_odd ? {block[6:0], store[6:0]} : block[13:0];
      assign store_next[lane*56 +: 56] = !gear_need ? {14'd0, store[55:14]} : gear_odd ? block[62:7] : {7'd0, block[62:14]};

      // each lane keeps its own copy of need_q and level_q[0] for its selects
      always @(posedge clk) begin
        gear_need_q[lane] <= rst_n & (start_alignment | (running ? ~take_data & level_one : gear_need));
        gear_odd_q[lane] <= rst_n & ~start_alignment & (gear_odd ^ (running & take_data));
      end

      // no word is read before the write pointer that covers it has been seen
      // the check waits for the read side's first reset, since until then the pointers, the occupancy and
      // active_q hold whatever they powered up with and issue can be high in the very first cycle
      reg reset_seen;

      initial begin
        reset_seen = 1'b0;
      end

      always @(posedge clk) begin
        if (!buffer_rst_n[lane]) begin
          reset_seen <= 1'b1;
        end
        if (reset_seen && !clear && issue) begin
          assert ((wptr_seen - rptr) != 7'd0 && (wptr_seen - rptr) <= 7'd64);
        end
      end
    end
  endgenerate

  // a marker held at the hold limit discards, in the next cycle, every marker held with it whose
  // sequence is not ahead of its own, and those lanes search on in step. A newer marker stays for the
  // next decision, as does a marker that reaches its head only in the discard cycle.
  always @(posedge clk) begin
    limit_q <= hold_reached;
    not_ahead_q[2:0] <= {~ahead(sequence0, sequence3), ~ahead(sequence0, sequence2), ~ahead(sequence0, sequence1)};
    not_ahead_q[5:3] <= {~ahead(sequence1, sequence3), ~ahead(sequence1, sequence2), ~ahead(sequence1, sequence0)};
    not_ahead_q[8:6] <= {~ahead(sequence2, sequence3), ~ahead(sequence2, sequence1), ~ahead(sequence2, sequence0)};
    not_ahead_q[11:9] <= {~ahead(sequence3, sequence2), ~ahead(sequence3, sequence1), ~ahead(sequence3, sequence0)};
  end

  assign hold_expired[0] = held_q[0] & (limit_q[0] | (|(limit_q[3:1] & not_ahead_q[2:0])));
  assign hold_expired[1] = held_q[1] & (limit_q[1] | (|({limit_q[3:2], limit_q[0]} & not_ahead_q[5:3])));
  assign hold_expired[2] = held_q[2] & (limit_q[2] | (|({limit_q[3], limit_q[1:0]} & not_ahead_q[8:6])));
  assign hold_expired[3] = held_q[3] & (limit_q[3] | (|(limit_q[2:0] & not_ahead_q[11:9])));

  // search compare of the heads
  always @(posedge clk) begin
    equal_q <= (sequence0 == sequence1) & (sequence0 == sequence2) & (sequence0 == sequence3);
    behind_q[0] <= ahead(sequence1, sequence0) | ahead(sequence2, sequence0) | ahead(sequence3, sequence0);
    behind_q[1] <= ahead(sequence0, sequence1) | ahead(sequence2, sequence1) | ahead(sequence3, sequence1);
    behind_q[2] <= ahead(sequence0, sequence2) | ahead(sequence1, sequence2) | ahead(sequence3, sequence2);
    behind_q[3] <= ahead(sequence0, sequence3) | ahead(sequence1, sequence3) | ahead(sequence2, sequence3);
  end

  // next search decision, the part common to all lanes
  always @(posedge clk) begin
    search_q <= rst_n & ~running & ~start_alignment;
  end

  // alignment state
  always @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      need_q <= 1'b0;
      level_q <= 4'd0;
    end else if (start_alignment) begin
      aligned <= 1'b1;
      need_q <= 1'b1;
      level_q <= 4'd0;
    end else if (loss) begin
      aligned <= 1'b0;
    end else if (aligned) begin
      need_q <= ~take_data & level_one;
      level_q <= take_data ? level_q + 4'd7 : level_q - 4'd2;
    end
  end

  // first cycle of an alignment, one copy for each group of align_start's loads
  // a copy holds through its own output, so synthesis cannot merge the copies
  always @(posedge clk) begin
    first_q <= {8{rst_n}} & ({8{start_alignment}} | ({8{loss | ~aligned}} & first_q));
  end

  // next aligned decisions
  // while aligned all lanes pop together, so each decision is formed for a take and for none, and the
  // take selects; a release pops every lane and leaves the alignment waiting for its first block
  wire all_active_next = &active_next;
  wire pop_all_data = &pop_data;
  wire pop_all_marker = &pop_marker;
  wire pop_mismatch = (&pop_valid) & (|pop_control) & ~pop_all_marker;
  wire keep_all_data = &keep_data;
  wire keep_all_marker = &keep_marker;
  wire keep_mismatch = (&keep_valid) & (|keep_control) & ~keep_all_marker;

  // lane 0 is compared with each lane for every pair of head choices, so that the choices, which
  // come late, only select among the results
  function option_match;
    input [23:0] first_options;
    input [23:0] second_options;
    input [2:0] first_choice;
    input [2:0] second_choice;
    integer i;
    integer j;
    begin
      option_match = 1'b0;
      for (i = 0; i < 3; i = i + 1) begin
        for (j = 0; j < 3; j = j + 1) begin
          option_match = option_match | (first_choice[i] & second_choice[j] & (first_options[8*i +: 8] == second_options[8*j +: 8]));
        end
      end
    end
  endfunction

  wire [2:0] pop_equal;
  wire [2:0] keep_equal;

  generate
    for (lane = 1; lane < 4; lane = lane + 1) begin : compare
      assign pop_equal[lane-1] = option_match(sequence_options[23:0], sequence_options[lane*24 +: 24], pop_choice[2:0], pop_choice[lane*3 +: 3]);
      assign keep_equal[lane-1] = option_match(sequence_options[23:0], sequence_options[lane*24 +: 24], keep_choice[2:0], keep_choice[lane*3 +: 3]);
    end
  endgenerate

  wire pop_all_equal = &pop_equal;
  wire keep_all_equal = &keep_equal;

  // after a release
  wire release_data_ready = rst_n & all_active_next & pop_all_data;
  wire release_fault = ~all_active_next | (rst_n & ~pop_all_data) | pop_mismatch;

  // after a take
  wire take_need = rst_n & ~need_q & level_one;
  wire take_data_ready = take_need & all_active_next & pop_all_data;
  wire take_marker_ready = rst_n & ~take_need & all_active_next & pop_all_marker;
  wire take_fault = ~all_active_next | (take_need & ~pop_all_data) | pop_mismatch;

  // without a take
  wire keep_aligned = rst_n & running;
  wire keep_need = rst_n & (running ? level_one : need_q);
  wire keep_data_ready = keep_aligned & keep_need & all_active_next & keep_all_data;
  wire keep_marker_ready = keep_aligned & ~keep_need & all_active_next & keep_all_marker;
  wire keep_fault = ~all_active_next | (keep_need & ~keep_all_data) | keep_mismatch;

  always @(posedge clk) begin
    if (start_alignment) begin
      data_ready_q <= release_data_ready;
      marker_ready_q <= 1'b0;
      take_ready_q <= release_data_ready;
      fault_q <= release_fault;
      sequence_q <= pop_all_equal;
    end else if (take) begin
      data_ready_q <= take_data_ready;
      marker_ready_q <= take_marker_ready;
      take_ready_q <= take_data_ready | (take_marker_ready & pop_all_equal);
      fault_q <= take_fault;
      sequence_q <= pop_all_equal;
    end else begin
      data_ready_q <= keep_data_ready;
      marker_ready_q <= keep_marker_ready;
      take_ready_q <= keep_data_ready | (keep_marker_ready & keep_all_equal);
      fault_q <= keep_fault;
      sequence_q <= keep_all_equal;
    end
  end

  // outputs
  always @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
      align_start <= 8'd0;
      align_loss_count <= 8'd0;
    end else begin
      align_valid <= running;
      align_start <= {8{running}} & first_q;
      if (loss && align_loss_count != 8'hFF) begin
        align_loss_count <= align_loss_count + 8'd1;
      end
    end
  end

  // the samples are qualified by align_valid, so the gearbox registers load in every cycle
  always @(posedge clk) begin
    align_samples <= pair;
    store_q <= store_next;
  end

endmodule
