module rfft_tb_ahb
  import rfft_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] BUSY = 2'd1;
  localparam logic [1:0] NONSEQ = 2'd2;
  localparam logic [1:0] SEQ = 2'd3;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABANDONED = 2;

  localparam int SEQUENCE_LENGTH = 64;
  localparam int WAIT_LIMIT = 4000;

  // transfer list of one sequence
  int          count;
  logic [1:0]  trans [SEQUENCE_LENGTH];
  logic [15:0] address [SEQUENCE_LENGTH];
  bit          writes [SEQUENCE_LENGTH];
  logic [2:0]  size [SEQUENCE_LENGTH];
  logic [2:0]  burst [SEQUENCE_LENGTH];
  logic [31:0] wdata [SEQUENCE_LENGTH];
  logic [31:0] rdata [SEQUENCE_LENGTH];
  int          response [SEQUENCE_LENGTH];
  int          waits [SEQUENCE_LENGTH];

  // hclk cycles since the start, and the cycle in which the first transfer's address phase was taken
  longint hclk_cycle;
  longint accept_cycle;
  event   accepted;

  bit locked;
  int waiting;
  int accesses;
  bit trace;

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
    locked = 0;
    waiting = 0;
    count = 0;
    hclk_cycle = 0;
    accesses = 0;
    trace = $test$plusargs("trace_ahb");
  end

  always @(posedge hclk)
    hclk_cycle <= hclk_cycle + 1;

  // the poller takes the bus only when no test step is waiting for it

  bit trace_cycles;
  initial trace_cycles = $test$plusargs("trace_ahb_cycles");

  always @(negedge hclk)
    if (trace_cycles)
      $display("AHB cycle %0.3f ns: hresetn %b hsel %b htrans %0d haddr 0x%04h hwrite %b hsize %0d hwdata 0x%08h | hreadyout %b hresp %b hrdata 0x%08h",
               $realtime, hresetn, hsel, htrans, haddr, hwrite, hsize, hwdata, hreadyout, hresp, hrdata);

  task automatic lock(bit background = 0);
    if (background) begin
      while (locked || waiting != 0)
        @(posedge hclk);
    end else begin
      waiting++;
      while (locked)
        @(posedge hclk);
      waiting--;
    end
    locked = 1;
  endtask

  function automatic void unlock();
    locked = 0;
  endfunction

  function automatic void clear();
    count = 0;
  endfunction

  function automatic void add(logic [1:0] kind, logic [15:0] byte_address, bit is_write = 0,
                              logic [31:0] data = '0, logic [2:0] transfer_size = 3'd2,
                              logic [2:0] burst_kind = 3'd0);
    if (count >= SEQUENCE_LENGTH) begin
      fail("bench: AHB sequence too long");
      return;
    end
    trans[count] = kind;
    address[count] = byte_address;
    writes[count] = is_write;
    size[count] = transfer_size;
    burst[count] = burst_kind;
    wdata[count] = data;
    count++;
  endfunction

  function automatic void drive_address(int item);
    if (item < count) begin
      hsel <= 1;
      haddr <= address[item];
      htrans <= trans[item];
      hwrite <= writes[item];
      hsize <= size[item];
      hburst <= burst[item];
    end else begin
      hsel <= 0;
      htrans <= IDLE;
      hwrite <= 0;
      hburst <= 3'd0;
    end
  endfunction

  // one process runs every transfer list, with pipelined address and data phases; the bus is sampled on the
  // falling edge
  int requested;
  int completed;
  event finished;

  initial begin
    requested = 0;
    completed = 0;
    forever begin
      wait (requested != completed);
      execute();
      completed++;
      ->finished;
    end
  end

  task automatic run();
    int ticket;
    ticket = requested + 1;
    requested = ticket;
    while (completed != ticket)
      @(finished);
  endtask

  task automatic execute();
    int address_item;
    int data_item;
    bit ready;
    bit error_seen;
    logic response_bit;
    logic [31:0] read_bits;

    for (int item = 0; item < count; item++) begin
      response[item] = ABANDONED;
      waits[item] = 0;
      rdata[item] = '0;
    end
    address_item = 0;
    data_item = -2;
    error_seen = 0;

    @(posedge hclk);
    #(DRIVE_DELAY);
    drive_address(address_item);
    forever begin
      @(negedge hclk);
      if (!hresetn) begin
        hsel <= 0;
        htrans <= IDLE;
        return;
      end
      ready = hreadyout;
      response_bit = hresp;
      read_bits = hrdata;

      if (data_item >= 0) begin
        if (!ready) begin
          waits[data_item]++;
          if (response_bit)
            error_seen = 1;
          else if (error_seen)
            fail("AHB: hresp fell between the two cycles of an ERROR response");
          if (waits[data_item] > WAIT_LIMIT) begin
            fail($sformatf("AHB: no response to the access at 0x%04h", address[data_item]));
            hsel <= 0;
            htrans <= IDLE;
            return;
          end
        end else begin
          if (response_bit) begin
            if (!error_seen)
              fail($sformatf("AHB: one-cycle ERROR response at 0x%04h", address[data_item]));
            response[data_item] = ERROR;
          end else begin
            if (error_seen)
              fail($sformatf("AHB: ERROR response at 0x%04h ended with OKAY", address[data_item]));
            response[data_item] = OKAY;
            rdata[data_item] = read_bits;
          end
          error_seen = 0;
          if (trace)
            $display("AHB %0.3f ns: %s 0x%04h size %0d data 0x%08h %s after %0d waits", $realtime,
                     writes[data_item] ? "write" : "read ", address[data_item], size[data_item],
                     writes[data_item] ? wdata[data_item] : read_bits, response_bit ? "ERROR" : "OKAY",
                     waits[data_item]);
        end
      end else if (data_item == -1) begin
        if (!ready || response_bit)
          fail("AHB: IDLE or BUSY transfer not answered with a zero-wait OKAY");
      end

      @(posedge hclk);
      if (ready) begin
        #(DRIVE_DELAY);
        if (address_item >= count)
          break;
        if (trans[address_item] == NONSEQ || trans[address_item] == SEQ) begin
          data_item = address_item;
          hwdata <= wdata[address_item];
          accesses++;
          if (address_item == 0) begin
            accept_cycle = hclk_cycle;
            ->accepted;
          end
        end else begin
          data_item = -1;
        end
        address_item++;
        drive_address(address_item);
      end
    end
  endtask

  task automatic access(input bit is_write, input logic [15:0] byte_address, input logic [31:0] data,
                        input logic [2:0] transfer_size, output logic [31:0] result, output int status);
    clear();
    add(NONSEQ, byte_address, is_write, data, transfer_size);
    run();
    result = rdata[0];
    status = response[0];
  endtask

  task automatic read(input logic [15:0] byte_address, output logic [31:0] result, output int status);
    access(0, byte_address, '0, 3'd2, result, status);
  endtask

  task automatic write(input logic [15:0] byte_address, input logic [31:0] data, output int status);
    logic [31:0] unused;
    access(1, byte_address, data, 3'd2, unused, status);
  endtask

endmodule
