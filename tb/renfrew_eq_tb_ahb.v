`timescale 1ns / 1ps

module renfrew_eq_tb_ahb (
  input  wire        hclk,
  output reg         hsel,
  output reg  [11:0] haddr,
  output reg  [1:0]  htrans,
  output reg         hwrite,
  output reg  [2:0]  hsize,
  output reg  [31:0] hwdata,
  input  wire [31:0] hrdata,
  input  wire        hreadyout,
  input  wire        hresp
);

  localparam [1:0] IDLE = 2'b00;
  localparam [1:0] NONSEQ = 2'b10;
  localparam [2:0] WORD = 3'b010;
  localparam integer TIMEOUT = 2000;

  integer errors;
  reg     drive_now = 1'b0;
  integer last_waits;
  integer second_waits;
  reg     last_resp;
  reg     second_resp;
  reg [31:0] last_rdata;
  reg [31:0] second_rdata;

  // slave outputs as seen at the coming rising edge
  reg        ready_at_edge;
  reg        resp_at_edge;
  reg [31:0] rdata_at_edge;
  realtime   rise_time = 0.0;

  always @(posedge hclk)
    rise_time = $realtime;

  initial begin
    errors = 0;
    hsel = 1'b0;
    haddr = 12'd0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = WORD;
    hwdata = 32'd0;
  end

  task fail;
    input [8*96-1:0] text;
    begin
      errors = errors + 1;
      $display("BENCH FAIL ahb: %0s at %0t", text, $time);
    end
  endtask

  // sample in mid-cycle what the slave presents at the next rising edge
  task clock_edge;
    begin
      if (hclk === 1'b1)
        @(negedge hclk);
      else
        #0.01;
      ready_at_edge = hreadyout;
      resp_at_edge = hresp;
      rdata_at_edge = hrdata;
      @(posedge hclk);
      #0.2;
    end
  endtask

  task drive_address;
    input        write;
    input [11:0] address;
    input [2:0]  size;
    input        select;
    begin
      // drive_now puts the address phase at the very next edge, right after a reset ends
      if (!drive_now && (hclk !== 1'b1 || $realtime - rise_time > 1.0)) begin
        @(posedge hclk);
        #0.2;
      end
      drive_now = 1'b0;
      hsel = select;
      haddr = address;
      htrans = request_trans;
      hwrite = write;
      hsize = size;
    end
  endtask

  task drive_idle;
    begin
      hsel = 1'b0;
      htrans = IDLE;
      hwrite = 1'b0;
      haddr = 12'hFFC;
    end
  endtask

  // address phase ends at the first edge with hready high
  task finish_address;
    integer count;
    begin
      count = 0;
      clock_edge;
      while (!ready_at_edge && count < TIMEOUT) begin
        count = count + 1;
        clock_edge;
      end
      if (count >= TIMEOUT)
        fail("address phase never accepted");
    end
  endtask

  // data phase: wait states, then OKAY or the two-cycle ERROR
  task finish_data;
    output [31:0] rdata;
    output        resp;
    output integer waits;
    integer count;
    reg     previous_resp;
    begin
      count = 0;
      waits = 0;
      previous_resp = 1'b0;
      clock_edge;
      while (!ready_at_edge && count < TIMEOUT) begin
        if (previous_resp)
          fail("ERROR response longer than two cycles");
        previous_resp = resp_at_edge;
        waits = waits + 1;
        count = count + 1;
        clock_edge;
      end
      if (count >= TIMEOUT)
        fail("data phase never completed");
      if (resp_at_edge && !previous_resp)
        fail("ERROR response completed in one cycle");
      if (previous_resp && !resp_at_edge)
        fail("ERROR response withdrawn in its second cycle");
      resp = resp_at_edge;
      if (resp)
        waits = waits - 1;
      rdata = rdata_at_edge;
    end
  endtask

  task transfer;
    input         write;
    input  [11:0] address;
    input  [31:0] wdata;
    input  [2:0]  size;
    input         select;
    begin
      drive_address(write, address, size, select);
      finish_address;
      drive_idle;
      if (write)
        hwdata = wdata;
      else
        hwdata = 32'hDEADBEEF;
      finish_data(last_rdata, last_resp, last_waits);
    end
  endtask

  // two transfers with the second address phase in the first data phase
  task transfer_pair;
    input         write1;
    input  [11:0] address1;
    input  [31:0] wdata1;
    input         write2;
    input  [11:0] address2;
    input  [31:0] wdata2;
    begin
      drive_address(write1, address1, WORD, 1'b1);
      finish_address;
      drive_address(write2, address2, WORD, 1'b1);
      hwdata = write1 ? wdata1 : 32'hDEADBEEF;
      finish_data(last_rdata, last_resp, last_waits);
      drive_idle;
      hwdata = write2 ? wdata2 : 32'hDEADBEEF;
      finish_data(second_rdata, second_resp, second_waits);
    end
  endtask

  // writes in successive address phases; each address phase is held while the write ahead of it waits
  localparam integer MAX_BURST = 8;

  integer    burst_length = 0;
  reg [11:0] burst_address [0:MAX_BURST-1];
  reg [31:0] burst_data [0:MAX_BURST-1];
  integer    burst_waits [0:MAX_BURST-1];
  reg        burst_resp [0:MAX_BURST-1];
  reg        burst_request = 1'b0;

  task write_burst;
    integer    item;
    reg [31:0] unused;
    begin
      drive_address(1'b1, burst_address[0], WORD, 1'b1);
      finish_address;
      for (item = 0; item < burst_length; item = item + 1) begin
        if (item + 1 < burst_length)
          drive_address(1'b1, burst_address[item + 1], WORD, 1'b1);
        else
          drive_idle;
        hwdata = burst_data[item];
        finish_data(unused, burst_resp[item], burst_waits[item]);
      end
    end
  endtask

  initial begin
    forever begin
      wait (burst_request === 1'b1);
      write_burst;
      burst_request = 1'b0;
    end
  end

  task idle;
    input integer cycles;
    integer count;
    begin
      for (count = 0; count < cycles; count = count + 1)
        clock_edge;
    end
  endtask

  // requests from the top, served one at a time by this process
  reg        request = 1'b0;
  reg        request_pair;
  reg        request_write;
  reg [11:0] request_address;
  reg [31:0] request_data;
  reg [2:0]  request_size;
  reg        request_select;
  reg        request_write2;
  reg [11:0] request_address2;
  reg [31:0] request_data2;
  reg [1:0]  request_check;
  reg [1:0]  request_trans = 2'b10;
  reg [31:0] request_expected;
  reg [31:0] request_mask;

  initial begin
    forever begin
      wait (request === 1'b1);
      if (request_pair)
        transfer_pair(request_write, request_address, request_data, request_write2, request_address2, request_data2);
      else
        transfer(request_write, request_address, request_data, request_size, request_select);
      if (!request_pair && request_check != 2'd0 && last_resp) begin
        errors = errors + 1;
        $display("BENCH FAIL ERROR response to a %0s of %h at %0t", request_write ? "write" : "read", request_address, $time);
      end
      if (!request_pair && request_check == 2'd2 && (last_rdata & request_mask) !== (request_expected & request_mask)) begin
        errors = errors + 1;
        $display("BENCH FAIL register %h reads %h, expected %h under mask %h at %0t",
                 request_address, last_rdata, request_expected, request_mask, $time);
      end
      request = 1'b0;
    end
  end

endmodule
