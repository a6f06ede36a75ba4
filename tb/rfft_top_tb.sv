module rfft_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rfft_tb_pkg::*;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABANDONED = 2;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] BUSY = 2'd1;
  localparam logic [1:0] NONSEQ = 2'd2;
  localparam logic [1:0] SEQ = 2'd3;

  // top registers
  localparam logic [15:0] ID = 16'h000;
  localparam logic [15:0] SCRATCH = 16'h004;
  localparam logic [15:0] IRQ_STATUS = 16'h008;
  localparam logic [15:0] IRQ_ENABLE = 16'h00c;
  localparam logic [15:0] TILE_COUNT = 16'h010;
  localparam logic [15:0] FRAME_COUNT = 16'h014;
  localparam logic [15:0] CHIRP_COUNT = 16'h018;
  localparam logic [15:0] ERROR_LANES = 16'h01c;
  localparam logic [31:0] ID_VALUE = 32'h52464654;

  // lane registers (word addresses)
  localparam int LANE_VERSION = 'h000;
  localparam int LANE_STATUS = 'h001;
  localparam int ERROR_STATUS = 'h002;
  localparam int DROPPED_TILES = 'h003;
  localparam int FRAMING_ERRORS = 'h004;
  localparam int DMA_ERRORS = 'h005;
  localparam int DEBUG_ADDR = 'h008;
  localparam int DEBUG_DATA0 = 'h00c;
  localparam int EXCISE_THRESHOLD = 'h010;
  localparam int EXCISE_GUARD = 'h011;
  localparam int EXCISE_COUNT0 = 'h014;
  localparam int WINDOW = 'h100;

  localparam int FRAMING = 1;
  localparam int DROPPED = 2;
  localparam int DMA = 4;

  localparam int TILE_PERIOD = 8192;

  // clocks and resets
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  real  period_ns;

  // ingest
  logic [7:0]   ing_valid;
  logic [255:0] ing_data;
  logic [7:0]   ing_first;
  logic [15:0]  ing_chan;
  logic [7:0]   ing_frame_end;

  // network on chip
  logic         noc_req_valid;
  logic         noc_req_ready;
  logic [2:0]   noc_req_lane;
  logic         noc_req_tile;
  logic [1:0]   noc_req_chan;
  logic [6:0]   noc_req_bin;
  logic         noc_req_last;
  logic [7:0]   noc_req_tag;
  logic         noc_rsp_valid;
  logic         noc_rsp_ready;
  logic [255:0] noc_rsp_data;
  logic [2:0]   noc_rsp_lane;
  logic [7:0]   noc_rsp_tag;
  logic         noc_rsp_error;

  // AHB-Lite
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         irq_tile;
  logic         irq_error;

  // core reset as the bench monitor sees it
  logic         core_in_reset;

  // scan
  logic         scan_en;
  logic [34:0]  scan_in;
  logic [34:0]  scan_out;

  assign scan_en = 1'b0;
  assign scan_in = '0;
  assign ahb_hready = ahb_hreadyout;

  rfft_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ing_valid     (ing_valid),
    .ing_data      (ing_data),
    .ing_first     (ing_first),
    .ing_chan      (ing_chan),
    .ing_frame_end (ing_frame_end),
    .noc_req_valid (noc_req_valid),
    .noc_req_ready (noc_req_ready),
    .noc_req_lane  (noc_req_lane),
    .noc_req_tile  (noc_req_tile),
    .noc_req_chan  (noc_req_chan),
    .noc_req_bin   (noc_req_bin),
    .noc_req_last  (noc_req_last),
    .noc_req_tag   (noc_req_tag),
    .noc_rsp_valid (noc_rsp_valid),
    .noc_rsp_ready (noc_rsp_ready),
    .noc_rsp_data  (noc_rsp_data),
    .noc_rsp_lane  (noc_rsp_lane),
    .noc_rsp_tag   (noc_rsp_tag),
    .noc_rsp_error (noc_rsp_error),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq_tile      (irq_tile),
    .irq_error     (irq_error),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  rfft_tb_ingest u_ingest (
    .clk           (clk),
    .rst_n         (rst_n),
    .core_ready    (noc_req_ready),
    .ing_valid     (ing_valid),
    .ing_data      (ing_data),
    .ing_first     (ing_first),
    .ing_chan      (ing_chan),
    .ing_frame_end (ing_frame_end)
  );

  rfft_tb_dma u_dma (
    .clk           (clk),
    .rst_n         (rst_n),
    .core_in_reset (core_in_reset),
    .noc_req_valid (noc_req_valid),
    .noc_req_ready (noc_req_ready),
    .noc_req_lane  (noc_req_lane),
    .noc_req_tile  (noc_req_tile),
    .noc_req_chan  (noc_req_chan),
    .noc_req_bin   (noc_req_bin),
    .noc_req_last  (noc_req_last),
    .noc_req_tag   (noc_req_tag),
    .noc_rsp_valid (noc_rsp_valid),
    .noc_rsp_ready (noc_rsp_ready),
    .noc_rsp_data  (noc_rsp_data),
    .noc_rsp_lane  (noc_rsp_lane),
    .noc_rsp_tag   (noc_rsp_tag),
    .noc_rsp_error (noc_rsp_error)
  );

  rfft_tb_ahb u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  // core clock from +period_ns; the cycle count moves with the rising edge, before any process wakes on it
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    cycle = 0;
    clk = 0;
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk = 1;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  // fabric clock at 400 MHz, offset so that its edges never meet the core clock's
  initial begin
    hclk = 0;
    #0.37;
    forever begin
      #1.25;
      hclk = ~hclk;
    end
  end

  // watchdog
  string  test;
  int     seed;
  real    watchdog_ns;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    case (test)
      "workload": watchdog_ns = 90000;
      "overrun": watchdog_ns = 90000;
      "backpressure": watchdog_ns = 90000;
      "realign": watchdog_ns = 90000;
      default: watchdog_ns = 70000;
    endcase
    #(watchdog_ns);
    $display("ERROR: watchdog expired after %0.0f ns in test %s", watchdog_ns, test);
    $display("BENCH FAIL");
    $finish;
  end

  // core reset monitor: the reset takes effect within a few cycles; from then on no request is taken and no
  // response offered until the core leaves reset, at the seventh rising edge with rst_n high or later
  localparam int RESET_ENTRY_LIMIT = 6;
  localparam int RESET_RELEASE_EDGES = 7;

  longint core_reset_fall;
  longint core_reset_rise;
  longint core_reset_entry;
  longint core_reset_release;
  int     core_reset_state;
  bit     core_reset_exact;

  initial begin
    core_reset_state = 0;
    core_reset_fall = 0;
    core_reset_rise = 0;
    core_reset_entry = 0;
    core_reset_release = 0;
    core_reset_exact = 0;
    core_in_reset = 0;
  end

  always @(negedge clk) begin
    case (core_reset_state)
      1: begin
        if (noc_req_ready === 1'b0 && noc_rsp_valid === 1'b0) begin
          core_reset_state = 2;
          core_reset_entry = cycle;
        end else if (cycle > core_reset_fall + RESET_ENTRY_LIMIT) begin
          fail($sformatf("core reset not in effect %0d cycles after rst_n fell (noc_req_ready %b, noc_rsp_valid %b)",
                         RESET_ENTRY_LIMIT, noc_req_ready, noc_rsp_valid));
          core_reset_state = 2;
        end
      end
      2: begin
        if (noc_rsp_valid !== 1'b0)
          fail($sformatf("noc_rsp_valid high while the core is in reset (rst_n low after edge %0d, high after edge %0d)",
                         core_reset_fall, core_reset_rise));
        if (noc_req_ready === 1'b1) begin
          if (rst_n !== 1'b1)
            fail($sformatf("noc_req_ready high while rst_n is low (rst_n low after edge %0d)", core_reset_fall));
          else if (cycle < core_reset_rise + RESET_RELEASE_EDGES)
            fail($sformatf("noc_req_ready rose %0d cycles after rst_n, before the core may leave reset",
                           cycle - core_reset_rise));
          else if (core_reset_exact && cycle != core_reset_rise + RESET_RELEASE_EDGES)
            fail($sformatf("noc_req_ready rose %0d cycles after rst_n, expected %0d with no access waiting",
                           cycle - core_reset_rise, RESET_RELEASE_EDGES));
          core_reset_release = cycle;
          core_reset_exact = 0;
          core_reset_state = 0;
        end else if (rst_n === 1'b1 && cycle > core_reset_rise + 3000) begin
          fail("the core did not leave reset");
          core_reset_state = 0;
        end
      end
      default: ;
    endcase
    core_in_reset = (core_reset_state == 2);
  end

  // interrupt history
  bit irq_tile_seen = 0;
  bit irq_error_seen = 0;

  // the interrupt outputs are defined once hresetn has reached them
  always @(negedge hclk) begin
    if (irq_tile === 1'b1 && hresetn === 1'b1)
      irq_tile_seen <= 1;
    if (irq_error === 1'b1 && hresetn === 1'b1)
      irq_error_seen <= 1;
  end

  int before_accept;
  bit [7:0] traffic_lanes;

  // register access
  function automatic logic [15:0] lane_register(int lane, int word);
    return 16'h8000 + 16'(lane * 'h1000) + 16'(4 * word);
  endfunction

  // one process makes the single accesses of the test steps, so every call site stays small
  bit          command_write;
  logic [15:0] command_address;
  logic [31:0] command_data;
  logic [2:0]  command_size;
  bit          command_check;
  logic [31:0] command_expected;
  string       command_name;
  logic [31:0] command_result;
  int          command_status;
  int          command_requested;
  int          command_completed;
  event        command_finished;

  initial begin
    command_requested = 0;
    command_completed = 0;
    forever begin
      wait (command_requested != command_completed);
      u_ahb.lock();
      u_ahb.access(command_write, command_address, command_data, command_size, command_result, command_status);
      u_ahb.unlock();
      if (command_check) begin
        if (command_status != OKAY)
          fail($sformatf("%s (0x%04h): response %0d, expected OKAY", command_name, command_address, command_status));
        else if (command_result !== command_expected)
          fail($sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h", command_name, command_address, command_result,
                         command_expected));
      end
      command_completed++;
      ->command_finished;
    end
  end

  task automatic register_access(input bit is_write, input logic [15:0] address, input logic [31:0] data,
                                 input logic [2:0] size, output logic [31:0] result, output int status);
    int ticket;
    if (command_requested != command_completed)
      fail("bench: register accesses overlap");
    command_write = is_write;
    command_address = address;
    command_data = data;
    command_size = size;
    command_check = 0;
    ticket = command_requested + 1;
    command_requested = ticket;
    while (command_completed != ticket)
      @(command_finished);
    result = command_result;
    status = command_status;
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] value);
    int status;
    register_access(0, address, '0, 3'd2, value, status);
    if (status != OKAY)
      fail($sformatf("read of 0x%04h: response %0d, expected OKAY", address, status));
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    int status;
    register_access(1, address, value, 3'd2, unused, status);
    if (status != OKAY)
      fail($sformatf("write of 0x%04h: response %0d, expected OKAY", address, status));
  endtask

  task automatic register_expect(input logic [15:0] address, input logic [31:0] expected, input string name);
    int ticket;
    if (command_requested != command_completed)
      fail("bench: register accesses overlap");
    command_write = 0;
    command_address = address;
    command_data = '0;
    command_size = 3'd2;
    command_check = 1;
    command_expected = expected;
    command_name = name;
    ticket = command_requested + 1;
    command_requested = ticket;
    while (command_completed != ticket)
      @(command_finished);
  endtask

  task automatic access_expect_error(input bit is_write, input logic [15:0] address, input logic [2:0] size,
                                     input string name);
    logic [31:0] value;
    int status;
    register_access(is_write, address, 32'h5a5a_0ff0, size, value, status);
    if (status != ERROR)
      fail($sformatf("%s: %s of 0x%04h with hsize %0d gave response %0d, expected ERROR", name,
                     is_write ? "write" : "read", address, size, status));
  endtask

  task automatic check_lane(int lane, int error_status, int dropped, int framing, int dma, int frames);
    register_expect(lane_register(lane, LANE_STATUS), {16'(frames), 16'h0000},
                    $sformatf("lane %0d LANE_STATUS", lane));
    register_expect(lane_register(lane, ERROR_STATUS), 32'(error_status), $sformatf("lane %0d ERROR_STATUS", lane));
    register_expect(lane_register(lane, DROPPED_TILES), 32'(dropped), $sformatf("lane %0d DROPPED_TILES", lane));
    register_expect(lane_register(lane, FRAMING_ERRORS), 32'(framing), $sformatf("lane %0d FRAMING_ERRORS", lane));
    register_expect(lane_register(lane, DMA_ERRORS), 32'(dma), $sformatf("lane %0d DMA_ERRORS", lane));
  endtask

  task automatic wait_irq(input bit tile_line, input bit level, input string name);
    for (int step = 0; step < 40; step++) begin
      @(negedge hclk);
      if ((tile_line ? irq_tile : irq_error) === level)
        return;
    end
    fail($sformatf("%s did not go to %0b", name, level));
  endtask

  // tile poller: reads LANE_STATUS and tells the DMA model which tiles are held; a lane is read while the
  // ingest has sent it a whole period that no tile holds yet, or while a released tile still reads held
  function automatic bit poll_wanted(int lane);
    for (int tile = 0; tile < 2; tile++)
      if (u_dma.tile_state[lane][tile] == 2)
        return 1;
    for (int period = last_delivered[lane] + 1; period < periods && 8 * (period + 1) <= frames_sent[lane]; period++)
      if (u_dma.tile_state[lane][period % 2] == 0)
        return 1;
    return 0;
  endfunction

  bit poll_enable;
  int polls;

  initial begin
    logic [31:0] status;
    int response;
    poll_enable = 0;
    polls = 0;
    forever begin
      @(posedge hclk);
      if (!poll_enable)
        continue;
      for (int lane = 0; lane < lanes; lane++) begin
        if (!poll_enable || !hresetn)
          break;
        if (!poll_wanted(lane))
          continue;
        u_ahb.lock(1);
        u_ahb.read(lane_register(lane, LANE_STATUS), status, response);
        u_ahb.unlock();
        if (response != OKAY || !poll_enable)
          continue;
        polls++;
        u_dma.observe(lane, 0, status[0]);
        u_dma.observe(lane, 1, status[1]);
      end
    end
  end

  task automatic stop_polling();
    poll_enable = 0;
    u_ahb.lock();
    u_ahb.unlock();
  endtask

  // traffic
  function automatic int channel_of(int lane, int frame, int index);
    int value;
    value = (index + lane + frame) % 4;
    if (((lane + frame / 4) % 2) == 1)
      value = 3 - value;
    return value;
  endfunction

  function automatic int chirp_of(int style, int lane, int period, int slot, int chan);
    int full_scale [7] = '{0, 3, 4, 5, 6, 7, 8};
    case (style)
      1: begin
        if (lane == 0)
          return 0;
        return full_scale[(lane + slot + chan) % 7];
      end
      default: return (lane * 11 + period * 37 + slot * 4 + chan) % CHIRPS;
    endcase
  endfunction

  function automatic int gap_of(int lane, int frame, int index);
    int gaps [5] = '{0, 1, 255, 256, 257};
    if (index == 0)
      return (frame % 8 == 0) ? 0 : gaps[(frame + lane) % 5];
    return gaps[(3 * frame + index + lane) % 5];
  endfunction

  // one frame; style picks the chirps, gaps adds the gap table between chirps
  function automatic void add_frame(int lane, int period, int slot, int style = 0, bit gaps = 0,
                                    int inner_gap = 0, bit later = 0);
    int frame;
    int chan;
    frame = period * 8 + slot;
    for (int index = 0; index < channels; index++) begin
      chan = channel_of(lane, frame, index);
      if (gaps)
        u_ingest.add_idle(lane, gap_of(lane, frame, index), later);
      u_ingest.add_chirp(lane, chirp_of(style, lane, period, slot, chan), chan, 256, (index == 3) ? 255 : -1,
                         inner_gap, later);
    end
  endfunction

  function automatic void add_period(int lane, int period, int style = 0, bit gaps = 0, int inner_gap = 0,
                                     bit later = 0);
    for (int slot = 0; slot < slots; slot++)
      add_frame(lane, period, slot, style, gaps, inner_gap, later);
  endfunction

  task automatic wait_ingest(longint limit);
    longint deadline;
    deadline = cycle + limit;
    while (!u_ingest.idle()) begin
      @(posedge clk);
      if (cycle > deadline) begin
        fail("bench: ingest did not finish");
        return;
      end
    end
  endtask

  task automatic wait_delivered(int counts [LANES], longint limit);
    longint deadline;
    bit done;
    deadline = cycle + limit;
    forever begin
      done = 1;
      for (int lane = 0; lane < lanes; lane++)
        if (delivered[lane].size() < counts[lane])
          done = 0;
      if (done)
        break;
      @(posedge clk);
      if (cycle > deadline) begin
        for (int lane = 0; lane < lanes; lane++)
          if (delivered[lane].size() < counts[lane])
            fail($sformatf("lane %0d delivered %0d tile periods, expected %0d (tile states %0d %0d)", lane,
                           delivered[lane].size(), counts[lane], u_dma.tile_state[lane][0],
                           u_dma.tile_state[lane][1]));
        return;
      end
    end
    repeat (20) @(posedge clk);
  endtask

  task automatic wait_manual(longint limit);
    longint deadline;
    deadline = cycle + limit;
    while (u_dma.manual_answered < u_dma.manual_requested) begin
      @(posedge clk);
      if (cycle > deadline) begin
        fail("requests to tiles not held were not answered");
        return;
      end
    end
  endtask

  task automatic wait_quiet(longint limit);
    longint deadline;
    deadline = cycle + limit;
    while (u_dma.outstanding() != 0) begin
      @(posedge clk);
      if (cycle > deadline) begin
        fail($sformatf("%0d NoC requests still unanswered", u_dma.outstanding()));
        return;
      end
    end
  endtask

  function automatic void check_delivered(int lane, int expected [$]);
    string seen;
    string wanted;
    bit same;
    same = (delivered[lane].size() == expected.size());
    seen = "";
    wanted = "";
    for (int index = 0; index < delivered[lane].size(); index++) begin
      seen = {seen, $sformatf(" %0d", delivered[lane][index])};
      if (same && delivered[lane][index] != expected[index])
        same = 0;
    end
    foreach (expected[index])
      wanted = {wanted, $sformatf(" %0d", expected[index])};
    if (!same)
      fail($sformatf("lane %0d delivered tile periods {%s }, expected {%s }", lane, seen, wanted));
  endfunction

  function automatic void check_all_matched(int lane, int period);
    for (int slot = 0; slot < slots; slot++)
      for (int chan = 0; chan < channels; chan++)
        if (sent_chirp[lane][period][slot][chan] >= 0 && !(&bins_matched[lane][period][slot][chan]))
          fail($sformatf("lane %0d period %0d slot %0d chan %0d: %0d of 128 bins delivered and matched", lane,
                         period, slot, chan, $countones(bins_matched[lane][period][slot][chan])));
  endfunction

  task automatic check_top(int tiles, int frames, int chirps, logic [31:0] irq_status, logic [7:0] error_lanes);
    register_expect(TILE_COUNT, 32'(tiles), "TILE_COUNT");
    register_expect(FRAME_COUNT, 32'(frames), "FRAME_COUNT");
    register_expect(CHIRP_COUNT, 32'(chirps), "CHIRP_COUNT");
    register_expect(IRQ_STATUS, irq_status, "IRQ_STATUS");
    register_expect(ERROR_LANES, {24'h0, error_lanes}, "ERROR_LANES");
  endtask

  // reset and window table
  task automatic bring_up();
    rst_n = 0;
    hresetn = 0;
    repeat (6) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn <= 1;
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n <= 1;
    for (int step = 0; step < 200; step++) begin
      @(negedge clk);
      if (noc_req_ready === 1'b1)
        break;
    end
    if (noc_req_ready !== 1'b1)
      fail("noc_req_ready did not rise after reset");
    repeat (4) @(negedge hclk);
    if (irq_tile !== 1'b0 || irq_error !== 1'b0)
      fail("interrupt high after reset");
    if (noc_rsp_valid !== 1'b0)
      fail("noc_rsp_valid high after reset");
  endtask

  task automatic program_window(int lane, int variant);
    logic [23:0] word;
    u_ahb.lock();
    u_ahb.clear();
    for (int index = 0; index < table_length; index++) begin
      word = (variant == TABLE_ALTERNATE) ? window_alternate[index] : window_base[index];
      u_ahb.add(NONSEQ, lane_register(lane, WINDOW + index), 1, {8'h00, word});
    end
    u_ahb.run();
    for (int index = 0; index < table_length; index++)
      if (u_ahb.response[index] != OKAY)
        fail($sformatf("lane %0d WINDOW[%0d] write: response %0d", lane, index, u_ahb.response[index]));
    u_ahb.unlock();
  endtask

  task automatic program_windows(bit [7:0] active = 8'hff);
    for (int lane = 0; lane < lanes; lane++)
      if (active[lane])
        program_window(lane, TABLE_BASE);
  endtask

  task automatic lower_core_reset();
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_n <= 0;
    core_reset_fall = cycle;
    core_reset_rise = cycle + 1000000;
    core_reset_state = 1;
    @(negedge clk);
  endtask

  task automatic pulse_core_reset(int cycles);
    lower_core_reset();
    u_ingest.arm_restart();
    repeat (cycles) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n <= 1;
    core_reset_rise = cycle;
  endtask

  task automatic wait_restart(longint limit);
    longint deadline;
    deadline = cycle + limit;
    while (u_ingest.restart_state != 0) begin
      @(negedge clk);
      if (cycle > deadline) begin
        fail("noc_req_ready did not rise after the core reset");
        return;
      end
    end
  endtask

  function automatic void set_counts(output int counts [LANES], input int value);
    for (int lane = 0; lane < lanes; lane++)
      counts[lane] = value;
  endfunction

  // 1: sustained workload
  task automatic test_workload();
    int counts [LANES];
    longint least;
    longint window;
    longint samples;
    int periods [$];

    bring_up();
    program_windows();
    u_dma.policy = u_dma.POLICY_WORST;
    poll_enable = 1;

    for (int lane = 0; lane < lanes; lane++)
      for (int period = 0; period < 4; period++)
        add_period(lane, period);

    // first tile: count, status and interrupt gating
    while (frames_sent[0] < 8)
      @(posedge clk);
    repeat (1500) @(posedge clk);
    register_expect(TILE_COUNT, 32'h1, "TILE_COUNT after the first tile");
    register_expect(IRQ_STATUS, 32'h1, "IRQ_STATUS after the first tile");
    if (irq_tile !== 1'b0)
      fail("irq_tile high while IRQ_ENABLE.TILE is clear");
    register_write(IRQ_ENABLE, 32'h1);
    wait_irq(1, 1, "irq_tile after setting IRQ_ENABLE.TILE");
    register_write(IRQ_STATUS, 32'h2);
    register_expect(IRQ_STATUS, 32'h1, "IRQ_STATUS after writing one to ERROR only");
    register_write(IRQ_STATUS, 32'h1);
    wait_irq(1, 0, "irq_tile after clearing IRQ_STATUS.TILE");

    wait_ingest(5 * TILE_PERIOD);
    set_counts(counts, 4);
    wait_delivered(counts, 2 * TILE_PERIOD);
    wait_quiet(1000);
    stop_polling();

    periods = '{0, 1, 2, 3};
    least = -1;
    for (int lane = 0; lane < lanes; lane++) begin
      check_delivered(lane, periods);
      for (int period = 0; period < 4; period++)
        check_all_matched(lane, period);
      window = u_ingest.last_sample_cycle[lane] - u_ingest.first_sample_cycle[lane] + 1;
      if (window != 4 * TILE_PERIOD || u_ingest.samples_sent[lane] != 4 * TILE_PERIOD)
        fail($sformatf("bench: lane %0d ingest window of %0d cycles for %0d samples", lane, window,
                       u_ingest.samples_sent[lane]));
      samples = matched_samples(lane) * 1000 / window;
      if (least < 0 || samples < least)
        least = samples;
    end
    $display("FIGURE samples_per_kcycle %0d", least);
    if (least < 1000)
      fail($sformatf("sustained workload gives %0d samples per 1000 cycles, expected 1000", least));

    for (int lane = 0; lane < lanes; lane++)
      check_lane(lane, 0, 0, 0, 0, 32);
    check_top(4, 32, 128, 32'h1, 8'h00);
    if (!irq_tile_seen)
      fail("irq_tile never rose");
    if (irq_error_seen)
      fail("irq_error rose in the workload");
    register_write(IRQ_STATUS, 32'h1);
    wait_irq(1, 0, "irq_tile after clearing IRQ_STATUS.TILE");
  endtask

  // 2: burst end with no further chirp, in lanes 4 to 7
  task automatic test_burst_end();
    int counts [LANES];
    int periods [$];
    int none [$];
    int last_chan;

    bring_up();
    program_windows(8'hf0);
    u_dma.policy = u_dma.POLICY_FAST;
    poll_enable = 1;

    for (int lane = 4; lane < lanes; lane++) begin
      u_ingest.add_idle(lane, 37 * lane);
      for (int slot = 0; slot < slots - 1; slot++)
        add_frame(lane, 0, slot);
      for (int index = 0; index < channels; index++) begin
        last_chan = channel_of(lane, 7, index);
        if (index == 3 && lane == 5)
          u_ingest.add_idle(lane, 300);
        u_ingest.add_chirp(lane, chirp_of(0, lane, 0, 7, last_chan), last_chan, 256, (index == 3) ? 255 : -1,
                           (lane == 6 && index == 3) ? 20 : 0);
      end
    end
    wait_ingest(2 * TILE_PERIOD);
    counts = '{0, 0, 0, 0, 1, 1, 1, 1};
    wait_delivered(counts, TILE_PERIOD);
    wait_quiet(1000);
    stop_polling();

    periods = '{0};
    for (int lane = 0; lane < lanes; lane++) begin
      if (lane < 4) begin
        check_delivered(lane, none);
        check_lane(lane, 0, 0, 0, 0, 0);
        continue;
      end
      check_delivered(lane, periods);
      check_all_matched(lane, 0);
      last_chan = channel_of(lane, 7, 3);
      if (!(&bins_matched[lane][0][7][last_chan]))
        fail($sformatf("lane %0d: last chirp of the burst not delivered whole", lane));
      check_lane(lane, 0, 0, 0, 0, 8);
    end

    // lanes 0 to 3 report nothing, so no tile is complete in all lanes
    check_top(0, 0, 0, 32'h0, 8'h00);
  endtask

  // 3: gaps of 0, 1, 255, 256 and 257 cycles between chirps and frames, in lanes 1, 3, 4 and 6
  task automatic test_gaps();
    int counts [LANES];
    int periods [$];
    int none [$];
    bit [7:0] active;

    active = 8'b0101_1010;
    bring_up();
    program_windows(active);
    u_dma.policy = u_dma.POLICY_FAST;
    poll_enable = 1;

    for (int lane = 0; lane < lanes; lane++)
      if (active[lane])
        add_period(lane, 0, 0, 1, (lane >= 4) ? 10 : 0);
    wait_ingest(3 * TILE_PERIOD);
    counts = '{0, 1, 0, 1, 1, 0, 1, 0};
    wait_delivered(counts, TILE_PERIOD);
    wait_quiet(1000);
    stop_polling();

    periods = '{0};
    for (int lane = 0; lane < lanes; lane++) begin
      if (!active[lane]) begin
        check_delivered(lane, none);
        check_lane(lane, 0, 0, 0, 0, 0);
        continue;
      end
      check_delivered(lane, periods);
      check_all_matched(lane, 0);
      check_lane(lane, 0, 0, 0, 0, 8);
    end
    check_top(0, 0, 0, 32'h0, 8'h00);
  endtask

  // 4: NoC back-pressure and per-lane request queues, with traffic in lanes 0, 2, 5 and 7
  task automatic test_backpressure();
    int counts [LANES];
    int periods [$];
    int none [$];
    int count_before;
    int held;
    bit [7:0] active;
    bit lanes_seen [LANES];

    active = 8'b1010_0101;
    bring_up();
    program_windows(active);
    u_dma.lane_mask = '0;
    u_dma.ready_mode = u_dma.READY_NEVER;
    u_dma.policy = u_dma.POLICY_FAST;
    u_dma.random_order = 1;
    poll_enable = 1;

    for (int lane = 0; lane < lanes; lane++)
      if (active[lane])
        add_period(lane, 0);
    held = 0;
    for (int step = 0; step < 2 * TILE_PERIOD && held < 4; step++) begin
      @(posedge clk);
      held = 0;
      for (int lane = 0; lane < lanes; lane++)
        if (u_dma.tile_state[lane][0] == 1)
          held++;
    end
    if (held != 4)
      fail("not every active lane reported its first tile");

    // fill lane 0 while the stream is stalled; it takes at least its queue of four
    u_dma.probe = 1;
    u_dma.lane_mask = 8'h01;
    for (int step = 0; step < 600 && !u_dma.lane_full[0]; step++)
      @(posedge clk);
    if (!u_dma.lane_full[0])
      fail("lane 0 kept taking requests with noc_rsp_ready low");
    else if (u_dma.requests_accepted[0] < 4)
      fail($sformatf("lane 0 took %0d requests under back-pressure, its queue holds four", u_dma.requests_accepted[0]));

    // a request to any other lane waits at most one cycle while lane 0 is full
    for (int lane = 1; lane < lanes; lane++) begin
      if (!active[lane])
        continue;
      count_before = u_dma.requests_accepted[lane];
      u_dma.lane_mask = 8'(1 << lane);
      for (int step = 0; step < 60 && !u_dma.lane_full[lane]; step++)
        @(posedge clk);
      if (u_dma.requests_accepted[lane] != count_before + 1)
        fail($sformatf("lane %0d took %0d requests while lane 0 was full, expected one before ready fell", lane,
                       u_dma.requests_accepted[lane] - count_before));
      else if (u_dma.last_wait[lane] > 1)
        fail($sformatf("a request to lane %0d waited %0d cycles while only lane 0 was full", lane,
                       u_dma.last_wait[lane]));
    end
    count_before = 0;
    for (int lane = 0; lane < lanes; lane++)
      count_before += u_dma.requests_accepted[lane];
    repeat (1000) @(posedge clk);
    for (int lane = 0; lane < lanes; lane++)
      count_before -= u_dma.requests_accepted[lane];
    if (count_before != 0)
      fail("requests taken while the DMA model was idle");

    // round robin once the stream moves; lane 0 had the stream to itself while it filled, so its word on offer
    // and one word chosen behind it may leave first, but every other waiting lane comes before its third
    u_dma.probe = 0;
    for (int lane = 0; lane < lanes; lane++)
      u_dma.lane_full[lane] = 0;
    u_dma.lane_mask = active;
    u_dma.response_lanes.delete();
    u_dma.ready_mode = u_dma.READY_ALWAYS;
    for (int lane = 0; lane < lanes; lane++)
      lanes_seen[lane] = !active[lane] || lane == 0;
    held = 0;
    for (int step = 0; step < 200; step++) begin
      @(posedge clk);
      while (u_dma.response_lanes.size() != 0) begin
        if (u_dma.response_lanes[0] == 0)
          held++;
        lanes_seen[u_dma.response_lanes[0]] = 1;
        void'(u_dma.response_lanes.pop_front());
      end
      if (lanes_seen[2] && lanes_seen[5] && lanes_seen[7])
        break;
    end
    if (!(lanes_seen[2] && lanes_seen[5] && lanes_seen[7]))
      fail("lanes 2, 5 and 7 not served after the back-pressure ended");
    else if (held > 2)
      fail($sformatf("read merge served lane 0 %0d times before lanes 2, 5 and 7 once each", held));

    // random order, duplicates, long and random stalls, error requests in the stream
    u_dma.policy = u_dma.POLICY_RANDOM;
    u_dma.gap_percent = 20;
    u_dma.duplicate_percent = 10;
    u_dma.ready_mode = u_dma.READY_STRETCHES;
    u_dma.ready_percent = 50;
    repeat (300) @(posedge clk);
    u_dma.add_manual(4, 1, 2, 77, 0);
    u_dma.add_manual(2, 1, 0, 3, 1);
    counts = '{1, 0, 1, 0, 0, 1, 0, 1};
    wait_delivered(counts, 5 * TILE_PERIOD);
    u_dma.ready_mode = u_dma.READY_ALWAYS;
    wait_quiet(1000);
    stop_polling();

    periods = '{0};
    for (int lane = 0; lane < lanes; lane++) begin
      if (u_dma.requests_accepted[lane] != u_dma.responses_taken[lane])
        fail($sformatf("lane %0d: %0d requests taken, %0d responses", lane, u_dma.requests_accepted[lane],
                       u_dma.responses_taken[lane]));
      if (u_dma.error_responses[lane] != ((lane == 2 || lane == 4) ? 1 : 0))
        fail($sformatf("lane %0d: %0d error responses", lane, u_dma.error_responses[lane]));
      if (active[lane]) begin
        check_delivered(lane, periods);
        check_all_matched(lane, 0);
      end else begin
        check_delivered(lane, none);
      end
      check_lane(lane, (lane == 2 || lane == 4) ? DMA : 0, 0, 0, (lane == 2 || lane == 4) ? 1 : 0,
                 active[lane] ? 8 : 0);
    end
    check_top(0, 8, 32, 32'h2, 8'h14);
  endtask

  // 5: full-scale chirps of opposite signs, in lanes 0 to 3
  task automatic test_full_scale();
    int counts [LANES];
    int periods [$];
    int none [$];

    bring_up();
    program_windows(8'h0f);
    u_dma.policy = u_dma.POLICY_FAST;
    poll_enable = 1;

    for (int lane = 0; lane < 4; lane++)
      add_period(lane, 0, 1);
    wait_ingest(2 * TILE_PERIOD);
    counts = '{1, 1, 1, 1, 0, 0, 0, 0};
    wait_delivered(counts, TILE_PERIOD);
    wait_quiet(1000);
    stop_polling();

    periods = '{0};
    for (int lane = 0; lane < lanes; lane++) begin
      if (lane >= 4) begin
        check_delivered(lane, none);
        check_lane(lane, 0, 0, 0, 0, 0);
        continue;
      end
      check_delivered(lane, periods);
      check_all_matched(lane, 0);
      check_lane(lane, 0, 0, 0, 0, 8);
    end
    check_top(0, 8, 32, 32'h0, 8'h00);
  endtask

  // 6: core reset alone in mid-traffic and mid-access
  // accesses just after a core reset, repeated while the fabric still sees the core in reset
  task automatic retry_read(input logic [15:0] address, output logic [31:0] value);
    int status;
    for (int attempt = 0; attempt < 20; attempt++) begin
      u_ahb.read(address, value, status);
      if (status == OKAY)
        return;
    end
    fail($sformatf("read of 0x%04h still refused after the core reset", address));
  endtask

  task automatic retry_write(input logic [15:0] address, input logic [31:0] value);
    int status;
    for (int attempt = 0; attempt < 20; attempt++) begin
      u_ahb.write(address, value, status);
      if (status == OKAY)
        return;
    end
    fail($sformatf("write of 0x%04h still refused after the core reset", address));
  endtask

  // A window write that waits for the core when rst_n falls ends with OKAY and leaves the new word, or with
  // ERROR and leaves the old one. rst_n falls 0 to 39 ns after the address phase and stays low for three clk
  // cycles, with the address phase taken at either phase of hclk against clk. Like every bench input, rst_n
  // changes just after a rising clk edge, so a fall due in the low half of clk waits for the next edge. Lane,
  // entry and word vary with the offset.
  localparam int WRITE_SWEEP_OFFSETS = 40;

  task automatic write_reset_sweep();
    logic [15:0] address;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] value;
    logic [31:0] unused;
    int lane;
    int entry;
    int status;
    bit phase_seen;
    string outcomes;
    string missed;
    string response;
    int okay_new;
    int error_old;
    int error_new;
    int okay_old;
    int other;
    longint deadline;

    u_ahb.lock();
    for (int phase = 0; phase < 2; phase++) begin
      outcomes = "";
      missed = "";
      okay_new = 0;
      error_old = 0;
      error_new = 0;
      okay_old = 0;
      other = 0;
      for (int offset = 0; offset < WRITE_SWEEP_OFFSETS; offset++) begin
        lane = (offset + 6) % 8;
        entry = (35 + 13 * (offset - 9) + 64 * WRITE_SWEEP_OFFSETS) % 64;
        address = lane_register(lane, WINDOW + entry);
        old_word = {8'h00, window_base[entry]};
        new_word = 32'h00b6_71d3 + 32'((offset - 9) * 'h01_0203 + phase * 'h40_0000);
        new_word[31:24] = 8'h00;
        if (new_word == old_word)
          new_word[0] = ~new_word[0];

        u_ahb.write(address, old_word, status);
        if (status != OKAY)
          fail($sformatf("write sweep: setting lane %0d WINDOW[%0d] before the trial: response %0d", lane, entry,
                         status));

        // the address phase is taken two hclk edges after this one, at the same phase against clk
        @(posedge hclk);
        while (clk !== (phase == 0))
          @(posedge hclk);
        fork
          u_ahb.access(1, address, new_word, 3'd2, unused, status);
          begin
            @(u_ahb.accepted);
            phase_seen = (clk === (phase == 0));
            #(offset);
            if (clk !== 1'b1) begin
              @(posedge clk);
              #(DRIVE_DELAY);
            end
            rst_n <= 0;
            core_reset_fall = cycle;
            core_reset_rise = cycle + 1000000;
            core_reset_state = 1;
            #(3 * period_ns);
            rst_n <= 1;
            core_reset_rise = cycle;
          end
        join
        if (!phase_seen)
          fail($sformatf("bench: write sweep address phase not at hclk phase %0d", phase));

        deadline = cycle + 3000;
        while (core_reset_state != 0 && cycle < deadline)
          @(negedge clk);
        retry_read(address, value);

        // outcome letters: O okay with the new word, E error with the old word, X error with the new word,
        // L okay with the old word
        if (status == OKAY && value === new_word) begin
          okay_new++;
          outcomes = {outcomes, "O"};
        end else if (status == ERROR && value === old_word) begin
          error_old++;
          outcomes = {outcomes, "E"};
        end else begin
          if (status == ERROR && value === new_word) begin
            error_new++;
            outcomes = {outcomes, "X"};
          end else if (status == OKAY && value === old_word) begin
            okay_old++;
            outcomes = {outcomes, "L"};
          end else begin
            other++;
            outcomes = {outcomes, "?"};
          end
          missed = {missed, $sformatf(" %0d", offset)};
          response = (status == OKAY) ? "OKAY" : "ERROR";
          if (status != OKAY && status != ERROR)
            response = "without a response";
          fail($sformatf("write sweep: rst_n %0d ns after the address phase (hclk phase %0d) of a write of 0x%08h to lane %0d WINDOW[%0d]: the write ended %s and the entry reads 0x%08h, old word 0x%08h",
                         offset, phase, new_word, lane, entry, response, value, old_word));
        end
      end
      $display("write sweep, hclk phase %0d, offsets 0 to %0d ns: %s", phase, WRITE_SWEEP_OFFSETS - 1, outcomes);
      $display("write sweep, hclk phase %0d: %0d OKAY with the new word, %0d ERROR with the old word, %0d ERROR with the new word, %0d OKAY with the old word, %0d other; failing offsets:%s",
               phase, okay_new, error_old, error_new, okay_old, other, (missed == "") ? " none" : missed);
    end
    u_ahb.unlock();
  endtask

  task automatic core_reset_round(int round, int offset);
    logic [31:0] value;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [15:0] address;
    int status;
    int first_status;
    bit is_write;
    bit access_done;
    longint start_cycle;

    case (round % 4)
      0: begin
        address = SCRATCH;
        is_write = 1;
        new_word = 32'hc0de_0000 + 32'(round);
      end
      1: begin
        address = lane_register(6, WINDOW + 10);
        is_write = 1;
        new_word = 32'h0000_0fff ^ {8'h00, window_base[10]};
      end
      2: begin
        address = lane_register(3, LANE_VERSION);
        is_write = 0;
        new_word = 0;
      end
      default: begin
        address = lane_register(1, DEBUG_ADDR);
        is_write = 1;
        new_word = 32'h0000_0345;
      end
    endcase
    old_word = {8'h00, window_base[10]};

    for (int lane = 0; lane < lanes; lane++)
      if (traffic_lanes[lane])
        add_period(lane, 0, 0, 0, 0, 1);

    u_ahb.lock();
    if (round % 4 == 0) begin
      u_ahb.write(SCRATCH, 32'h1234_5678, status);
      if (status != OKAY)
        fail("SCRATCH write count_before the core reset failed");
    end
    access_done = 0;
    first_status = -1;
    start_cycle = cycle;
    before_accept = u_ahb.accesses;
    fork
      begin
        u_ahb.access(is_write, address, new_word, 3'd2, value, status);
        access_done = 1;
      end
      begin
        while (u_ahb.accesses == before_accept)
          @(posedge clk);
        repeat (offset) @(posedge clk);
        pulse_core_reset(2);
      end
      begin
        while (u_ingest.restart_state == 0)
          @(negedge clk);
        wait_restart(2000);
        if (!access_done)
          $display("core reset round %0d: access still open when the core left reset", round);
        while (!access_done)
          @(negedge hclk);

        // first access after the reset, from the next hclk edge; the fabric may still see the core in reset and
        // turn it away with ERROR, which must then have had no effect
        case (round % 4)
          0: begin
            u_ahb.write(SCRATCH, 32'h600d_0000 + 32'(round), first_status);
            retry_read(SCRATCH, value);
            if (value !== ((first_status == OKAY) ? 32'h600d_0000 + 32'(round) : 32'h0))
              fail($sformatf("round %0d: SCRATCH reads 0x%08h after a first write that ended %0d", round, value,
                             first_status));
          end
          1: begin
            u_ahb.read(address, value, first_status);
            if (first_status == OKAY && value !== ((status == OKAY) ? new_word : old_word))
              fail($sformatf("round %0d: WINDOW[10] of lane 6 reads 0x%08h after an access that ended %0d",
                             round, value, status));
            retry_write(address, old_word);
            retry_read(address, value);
            if (value !== old_word)
              fail($sformatf("round %0d: WINDOW[10] of lane 6 not restored, reads 0x%08h", round, value));
            note_table_change(6, start_cycle, cycle, TABLE_BASE);
          end
          2: begin
            if (status == OKAY && value !== 32'h1)
              fail($sformatf("round %0d: LANE_VERSION read across the core reset returned 0x%08h", round, value));
            u_ahb.read(address, value, first_status);
            if (first_status == OKAY && value !== 32'h1)
              fail($sformatf("round %0d: LANE_VERSION after the core reset reads 0x%08h", round, value));
          end
          default: begin
            u_ahb.write(address, 32'h0000_0123, first_status);
            retry_read(address, value);
            if (value !== ((first_status == OKAY) ? 32'h0000_0123 : 32'h0))
              fail($sformatf("round %0d: DEBUG_ADDR of lane 1 reads 0x%08h after a first write that ended %0d",
                             round, value, first_status));
          end
        endcase
      end
    join
    u_ahb.unlock();
    $display("core reset round %0d: offset %0d cycles, access ended %s, first access after it %s", round, offset,
             (status == OKAY) ? "OKAY" : "ERROR", (first_status == OKAY) ? "OKAY" : "ERROR");
  endtask

  task automatic test_core_reset();
    int counts [LANES];
    int periods [$];
    int offsets [5] = '{0, 3, 7, 12, 18};
    int none [$];
    int errors_before [LANES];
    logic [31:0] value;
    int status;

    bring_up();
    write_reset_sweep();
    register_write(IRQ_ENABLE, 32'h3);
    traffic_lanes = 8'b1100_1001;
    program_windows(traffic_lanes);
    u_dma.policy = u_dma.POLICY_WORST;
    poll_enable = 1;

    for (int lane = 0; lane < lanes; lane++)
      if (traffic_lanes[lane])
        add_period(lane, 0);
    repeat (1500) @(posedge clk);

    // responses held back in the read merge, and a request to the full lane 0 waiting, when the first reset comes
    u_dma.ready_mode = u_dma.READY_NEVER;
    for (int lane = 1; lane < lanes; lane++)
      u_dma.add_manual(lane, lane % 2, 1, 3 * lane, 0);
    for (int index = 0; index < 24; index++)
      u_dma.add_manual(0, index % 2, 2, index, 0);
    repeat (200) @(posedge clk);
    if (!u_dma.presenting)
      fail("bench: no request waits for the full lane 0 before the core reset");

    for (int round = 0; round < 5; round++) begin
      core_reset_round(round, offsets[round]);
      u_dma.ready_mode = u_dma.READY_ALWAYS;
      if (round == 0 && u_dma.reset_conversions == 0)
        fail("bench: the waiting request was not held across the core reset");
      repeat (700) @(posedge clk);
    end

    // an access while the core is held in reset ends with ERROR and has no effect
    u_ahb.lock();
    u_ahb.write(SCRATCH, 32'h1111_2222, status);
    for (int lane = 0; lane < lanes; lane++)
      if (traffic_lanes[lane])
        add_period(lane, 0, 0, 0, 0, 1);
    core_reset_exact = 1;
    fork
      pulse_core_reset(200);
      begin
        repeat (20) @(posedge clk);
        u_ahb.write(SCRATCH, 32'hbad0_0001, status);
        if (status != ERROR)
          fail($sformatf("write during the core reset: response %0d, expected ERROR", status));
        u_ahb.read(ID, value, status);
        if (status != ERROR)
          fail($sformatf("read during the core reset: response %0d, expected ERROR", status));
      end
    join
    wait_restart(2000);
    for (int lane = 0; lane < lanes; lane++)
      errors_before[lane] = u_dma.error_responses[lane];
    retry_read(SCRATCH, value);
    if (value !== 32'h0)
      fail($sformatf("SCRATCH after the long core reset reads 0x%08h, expected 0", value));
    u_ahb.unlock();
    wait_ingest(2 * TILE_PERIOD);
    for (int lane = 0; lane < lanes; lane++)
      counts[lane] = traffic_lanes[lane];
    wait_delivered(counts, TILE_PERIOD);
    wait_quiet(1000);
    stop_polling();

    periods = '{0};
    for (int lane = 0; lane < lanes; lane++) begin
      if (traffic_lanes[lane]) begin
        check_delivered(lane, periods);
        check_all_matched(lane, 0);
      end else begin
        check_delivered(lane, none);
      end
      errors_before[lane] = u_dma.error_responses[lane] - errors_before[lane];
      check_lane(lane, (errors_before[lane] != 0) ? DMA : 0, 0, 0, errors_before[lane], traffic_lanes[lane] ? 8 : 0);
    end
    value = 0;
    for (int lane = 0; lane < lanes; lane++)
      if (errors_before[lane] != 0)
        value[lane] = 1;
    check_top(0, 8, 32, (value != 0) ? 32'h2 : 32'h0, value[7:0]);
    register_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the core reset");
  endtask

  // 7: fabric reset alone in mid-access
  task automatic test_fabric_reset();
    int counts [LANES];
    int periods [$];
    int offsets [5] = '{0, 1, 2, 4, 6};
    logic [31:0] scratch_value;
    logic [31:0] value;
    logic [31:0] new_word;
    logic [15:0] address;
    int status;
    int first_status;
    bit is_write;
    bit low_seen;
    bit [7:0] active;
    int none [$];
    longint deadline;

    bring_up();
    register_write(IRQ_ENABLE, 32'h3);
    scratch_value = 32'h0bad_cafe;
    register_write(SCRATCH, scratch_value);
    active = 8'b0011_0011;
    program_windows(active);
    u_dma.policy = u_dma.POLICY_FAST;
    poll_enable = 1;

    for (int lane = 0; lane < lanes; lane++)
      if (active[lane])
        add_period(lane, 0);

    // an error event raises irq_error, which each fabric reset must clear for a while
    u_dma.add_manual(1, 1, 0, 5, 0);
    wait_manual(1000);
    wait_irq(0, 1, "irq_error after a request to a tile not held");

    for (int round = 0; round < 5; round++) begin
      // the last two rounds fall in the drain of the tile
      if (round == 3) begin
        deadline = cycle + 2 * TILE_PERIOD;
        while (delivered[0].size() == 0 && u_dma.answered[0][0] < 50 && cycle < deadline)
          @(posedge clk);
      end
      case (round)
        0: begin address = ID; is_write = 0; new_word = 0; end
        1: begin address = SCRATCH; is_write = 1; new_word = 32'h7777_0001; end
        2: begin address = lane_register(4, LANE_VERSION); is_write = 0; new_word = 0; end
        3: begin address = IRQ_ENABLE; is_write = 1; new_word = 32'h3; end
        default: begin address = lane_register(2, DEBUG_ADDR); is_write = 1; new_word = 32'h0000_0205; end
      endcase

      u_ahb.lock();
      before_accept = u_ahb.accesses;
      low_seen = 0;
      first_status = -1;
      fork
        u_ahb.access(is_write, address, new_word, 3'd2, value, status);
        begin
          while (u_ahb.accesses == before_accept)
            @(posedge hclk);
          repeat (offsets[round]) @(posedge hclk);
          #(DRIVE_DELAY);
          hresetn <= 0;
          @(negedge hclk);
          low_seen |= (irq_error === 1'b0);
          @(posedge hclk);
          @(negedge hclk);
          low_seen |= (irq_error === 1'b0);

          // hresetn rises on the edge that starts the first access
          fork
            begin
              @(posedge hclk);
              #(DRIVE_DELAY);
              hresetn <= 1;
            end
            begin
              case (round)
                3: u_ahb.read(IRQ_ENABLE, value, first_status);
                4: u_ahb.read(address, value, first_status);
                default: u_ahb.read(SCRATCH, value, first_status);
              endcase
            end
            begin
              repeat (8) begin
                @(negedge hclk);
                low_seen |= (irq_error === 1'b0);
              end
            end
          join
        end
      join
      if (status != ABANDONED)
        $display("fabric reset round %0d: access ended %0d count_before the reset", round, status);
      if (first_status != OKAY)
        fail($sformatf("fabric reset round %0d: first access after the reset ended %0d", round, first_status));
      case (round)
        1: begin
          if (value !== scratch_value && value !== new_word)
            fail($sformatf("fabric reset round %0d: SCRATCH reads 0x%08h, expected 0x%08h or 0x%08h", round, value,
                           scratch_value, new_word));
          scratch_value = 32'h5555_aaaa;
          u_ahb.write(SCRATCH, scratch_value, status);
          u_ahb.read(SCRATCH, value, status);
          if (value !== scratch_value)
            fail($sformatf("fabric reset round %0d: SCRATCH reads back 0x%08h after the abandoned write", round,
                           value));
        end
        3: begin
          if (value !== 32'h3)
            fail($sformatf("fabric reset round %0d: IRQ_ENABLE reads 0x%08h", round, value));
        end
        4: begin
          if (value !== 32'h0 && value !== new_word)
            fail($sformatf("fabric reset round %0d: DEBUG_ADDR reads 0x%08h", round, value));
        end
        default: begin
          if (value !== scratch_value)
            fail($sformatf("fabric reset round %0d: first read after the reset returned 0x%08h, SCRATCH holds 0x%08h",
                           round, value, scratch_value));
        end
      endcase
      u_ahb.unlock();
      wait_irq(0, 1, "irq_error after the fabric reset");
      if (!low_seen)
        fail($sformatf("fabric reset round %0d: irq_error not cleared by hresetn", round));
      repeat (1200) @(posedge clk);
    end

    wait_ingest(2 * TILE_PERIOD);
    counts = '{1, 1, 0, 0, 1, 1, 0, 0};
    wait_delivered(counts, TILE_PERIOD);
    wait_quiet(1000);
    stop_polling();

    periods = '{0};
    for (int lane = 0; lane < lanes; lane++) begin
      if (active[lane]) begin
        check_delivered(lane, periods);
        check_all_matched(lane, 0);
      end else begin
        check_delivered(lane, none);
      end
      check_lane(lane, (lane == 1) ? DMA : 0, 0, 0, (lane == 1) ? 1 : 0, active[lane] ? 8 : 0);
    end
    check_top(0, 8, 32, 32'h2, 8'h02);
    register_expect(SCRATCH, scratch_value, "SCRATCH after the fabric resets");
    register_expect(IRQ_ENABLE, 32'h3, "IRQ_ENABLE after the fabric resets");
  endtask

  // 8: DMA slower than the tile period in lanes 0 and 1, in step with lanes 2 and 3
  task automatic test_overrun();
    int counts [LANES];
    int periods [$];
    longint start;
    longint released;
    logic [31:0] value;
    bit done;

    bring_up();
    register_write(IRQ_ENABLE, 32'h3);
    program_windows(8'h0f);
    u_dma.policy = u_dma.POLICY_FAST;
    u_dma.pace_next[0] = 22;
    u_dma.pace_next[1] = 22;
    poll_enable = 1;

    for (int lane = 0; lane < 4; lane++)
      for (int period = 0; period < 4; period++)
        add_period(lane, period);
    start = cycle;

    // the slow drain holds tile 0 into period 2
    for (int step = 0; step < 2 * TILE_PERIOD; step++) begin
      @(posedge clk);
      if (u_dma.tile_state[0][0] == 1 && u_dma.tile_state[1][0] == 1)
        break;
    end
    u_dma.pace_next[0] = 0;
    u_dma.pace_next[1] = 0;
    for (int step = 0; step < 3 * TILE_PERIOD; step++) begin
      @(posedge clk);
      if (delivered[0].size() != 0 && delivered[1].size() != 0)
        break;
    end
    released = cycle;
    $display("tile 0 of lanes 0 and 1 released %0d cycles into the ingest", released - start);
    if (released - start < 2 * TILE_PERIOD + 1500 || released - start > 3 * TILE_PERIOD - 2000)
      fail("bench: the slow drain did not end inside period 2");

    // period 2 is dropped in lanes 0 and 1 and written in lanes 2 and 3
    repeat (200) @(posedge clk);
    for (int lane = 0; lane < 4; lane++) begin
      register_read(lane_register(lane, LANE_STATUS), value);
      if (lane < 2 && (value[0] || value[2] || !value[4]))
        fail($sformatf("lane %0d LANE_STATUS 0x%08h in the overrun period, expected tile 0 neither held nor filling and the period dropped",
                       lane, value));
      if (lane >= 2 && (!value[2] || value[4]))
        fail($sformatf("lane %0d LANE_STATUS 0x%08h in period 2, expected tile 0 filling", lane, value));
    end
    u_dma.add_manual(0, 0, 0, 9, 0);
    u_dma.add_manual(1, 0, 1, 10, 0);

    // still no tile 0 after period 2 closes
    while (frames_sent[0] < 24)
      @(posedge clk);
    repeat (1500) @(posedge clk);
    u_dma.add_manual(0, 0, 3, 100, 1);
    u_dma.add_manual(1, 0, 2, 101, 1);

    wait_ingest(2 * TILE_PERIOD);
    counts = '{3, 3, 4, 4, 0, 0, 0, 0};
    wait_delivered(counts, TILE_PERIOD);
    wait_quiet(1000);
    stop_polling();

    for (int lane = 0; lane < lanes; lane++) begin
      if (lane < 2) begin
        periods = '{0, 1, 3};
        check_lane(lane, DROPPED | DMA, 1, 0, 2, 32);
      end else if (lane < 4) begin
        periods = '{0, 1, 2, 3};
        check_lane(lane, 0, 0, 0, 0, 32);
      end else begin
        periods.delete();
        check_lane(lane, 0, 0, 0, 0, 0);
      end
      check_delivered(lane, periods);
      foreach (periods[index])
        check_all_matched(lane, periods[index]);
    end
    check_top(0, 32, 128, 32'h2, 8'h03);
    if (irq_error !== 1'b1)
      fail("irq_error low with IRQ_STATUS.ERROR set and enabled");
  endtask

  // 9: framing errors, two cases in each of lanes 0 to 2; lane 3 is clean in period 0, ends period 1 on a stray
  // sample and sends a clean period 2; in lanes 4 and 5 no chirp of period 0 reaches the writer
  localparam int CASE_CUT = 0;
  localparam int CASE_STRAY = 1;
  localparam int CASE_DUPLICATE = 2;
  localparam int CASE_EARLY_END = 3;
  localparam int CASE_THREE_CHANNELS = 4;
  localparam int CASE_STRAY_END = 5;

  function automatic void add_framing_case(int lane, int slot, int kind, int period = 0);
    int chan;
    for (int index = 0; index < channels; index++) begin
      chan = channel_of(lane, 8 * period + slot, index);
      case (kind)
        // a chirp cut short by the next chirp, which sends the same channel again
        CASE_CUT: begin
          if (index == 2)
            u_ingest.add_chirp(lane, 20, chan, 100);
          u_ingest.add_chirp(lane, chirp_of(0, lane, period, slot, chan), chan, 256, (index == 3) ? 255 : -1);
        end

        // three samples with no chirp open
        CASE_STRAY: begin
          if (index == 2)
            u_ingest.add_stray(lane, 3);
          u_ingest.add_chirp(lane, chirp_of(0, lane, period, slot, chan), chan, 256, (index == 3) ? 255 : -1);
        end

        // one channel twice
        CASE_DUPLICATE: begin
          u_ingest.add_chirp(lane, chirp_of(0, lane, period, slot, chan), chan, 256, (index == 3) ? 255 : -1);
          if (index == 1)
            u_ingest.add_chirp(lane, 30, chan);
        end

        // frame end on sample 200 of the fourth chirp, which then runs to its end; the frame is short of that
        // channel, and the chirp's channel then counts in the next frame, whose own chirp of it is a second one
        CASE_EARLY_END:
          u_ingest.add_chirp(lane, chirp_of(0, lane, period, slot, chan), chan, 256, (index == 3) ? 199 : -1);

        // the frame end on a stray sample after the fourth chirp, so the period stays open until the next
        // period's first chirp
        CASE_STRAY_END: begin
          u_ingest.add_chirp(lane, chirp_of(0, lane, period, slot, chan), chan);
          if (index == 3)
            u_ingest.add_stray(lane, 1, 0, 0);
        end

        // three channels
        default:
          if (index < 3)
            u_ingest.add_chirp(lane, chirp_of(0, lane, period, slot, chan), chan, 256, (index == 2) ? 255 : -1);
      endcase
    end
  endfunction

  task automatic test_framing();
    int counts [LANES];
    int periods [$];
    int none [$];
    int expected_framing [LANES] = '{4, 2, 3, 1, 40, 16, 0, 0};
    logic [31:0] value;

    bring_up();
    register_write(IRQ_ENABLE, 32'h2);
    program_windows(8'h3f);
    u_dma.policy = u_dma.POLICY_FAST;
    poll_enable = 1;

    for (int lane = 0; lane < 4; lane++) begin
      for (int slot = 0; slot < slots; slot++) begin
        if (lane == 0 && slot == 2)
          add_framing_case(lane, slot, CASE_CUT);
        else if (lane == 0 && slot == 5)
          add_framing_case(lane, slot, CASE_STRAY);
        else if (lane == 1 && slot == 3)
          add_framing_case(lane, slot, CASE_DUPLICATE);
        else if (lane == 1 && slot == 6)
          add_framing_case(lane, slot, CASE_THREE_CHANNELS);
        else if (lane == 2 && slot == 3)
          add_framing_case(lane, slot, CASE_EARLY_END);
        else if (lane == 2 && slot == 7)
          add_framing_case(lane, slot, CASE_STRAY_END);
        else
          add_frame(lane, 0, slot);
      end
      if (lane < 3)
        add_period(lane, 1);
    end

    // period 1 of lane 3 had all its chirps, so the later period that closes it counts it as dropped once
    for (int slot = 0; slot < slots - 1; slot++)
      add_frame(3, 1, slot);
    add_framing_case(3, 7, CASE_STRAY_END, 1);
    add_period(3, 2);

    // period 0 of lane 4 holds only stray samples, eight frames of five, and that of lane 5 only chirps cut short
    for (int slot = 0; slot < slots; slot++) begin
      u_ingest.add_stray(4, 5, 0, 4);
      u_ingest.add_chirp(5, chirp_of(0, 5, 0, slot, slot % 4), slot % 4, 120, 60);
    end
    add_period(4, 1);
    add_period(5, 1);

    // after period 0 closes: bad tiles are not held and are counted as dropped
    while (frames_sent[0] < 8 || frames_sent[1] < 8 || frames_sent[2] < 8)
      @(posedge clk);
    repeat (2000) @(posedge clk);
    for (int lane = 0; lane < 6; lane++) begin
      if (lane == 3)
        continue;
      register_read(lane_register(lane, LANE_STATUS), value);
      if (value[0])
        fail($sformatf("lane %0d holds tile 0 of a period with framing errors", lane));
      register_expect(lane_register(lane, DROPPED_TILES), 32'h1, $sformatf("lane %0d DROPPED_TILES", lane));
    end
    u_dma.add_manual(0, 0, 1, 64, 1);

    wait_ingest(2 * TILE_PERIOD);
    counts = '{1, 1, 1, 2, 1, 1, 0, 0};
    wait_delivered(counts, TILE_PERIOD);
    wait_quiet(1000);
    stop_polling();

    for (int lane = 0; lane < lanes; lane++) begin
      if (framing_expected[lane] != expected_framing[lane])
        fail($sformatf("bench: lane %0d framing model counts %0d, the test plans %0d", lane,
                       framing_expected[lane], expected_framing[lane]));
      if (lane < 3 || lane == 4 || lane == 5) begin
        periods = '{1};
        check_delivered(lane, periods);
        check_all_matched(lane, 1);
        check_lane(lane, FRAMING | DROPPED | ((lane == 0) ? DMA : 0), 1, expected_framing[lane],
                   (lane == 0) ? 1 : 0, 16);
      end else if (lane == 3) begin
        periods = '{0, 2};
        check_delivered(lane, periods);
        check_all_matched(lane, 0);
        check_all_matched(lane, 2);
        check_lane(lane, FRAMING | DROPPED, 1, expected_framing[lane], 0, 24);
      end else begin
        check_delivered(lane, none);
        check_lane(lane, 0, 0, 0, 0, 0);
      end
    end
    check_top(0, 16, 65, 32'h2, 8'h3f);
    if (irq_error !== 1'b1)
      fail("irq_error low with IRQ_STATUS.ERROR set and enabled");

    // status bits clear only where written with one
    register_write(lane_register(0, ERROR_STATUS), 32'h0);
    register_expect(lane_register(0, ERROR_STATUS), 32'h7, "lane 0 ERROR_STATUS after writing zero");
    register_write(lane_register(0, ERROR_STATUS), 32'h1);
    register_expect(lane_register(0, ERROR_STATUS), 32'h6, "lane 0 ERROR_STATUS after clearing FRAMING");
    register_write(lane_register(0, ERROR_STATUS), 32'h6);
    register_expect(lane_register(0, ERROR_STATUS), 32'h0, "lane 0 ERROR_STATUS after clearing the rest");
    register_expect(lane_register(0, FRAMING_ERRORS), 32'(expected_framing[0]), "lane 0 FRAMING_ERRORS after the clear");
    register_write(ERROR_LANES, 32'h01);
    register_expect(ERROR_LANES, 32'h3e, "ERROR_LANES after clearing lane 0");
    register_write(IRQ_STATUS, 32'h1);
    register_expect(IRQ_STATUS, 32'h2, "IRQ_STATUS after writing one to TILE only");
    register_write(IRQ_STATUS, 32'h2);
    register_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing ERROR");
    wait_irq(0, 0, "irq_error after clearing IRQ_STATUS.ERROR");
  endtask

  // 10: registers, window rewrite and debug reads during streaming
  task automatic check_reset_values();
    register_expect(ID, ID_VALUE, "ID");
    register_expect(SCRATCH, 32'h0, "SCRATCH");
    register_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS");
    register_expect(IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    register_expect(TILE_COUNT, 32'h0, "TILE_COUNT");
    register_expect(FRAME_COUNT, 32'h0, "FRAME_COUNT");
    register_expect(CHIRP_COUNT, 32'h0, "CHIRP_COUNT");
    register_expect(ERROR_LANES, 32'h0, "ERROR_LANES");
    for (int lane = 0; lane < lanes; lane++) begin
      register_expect(lane_register(lane, LANE_VERSION), 32'h1, $sformatf("lane %0d LANE_VERSION", lane));
      register_expect(lane_register(lane, LANE_STATUS), 32'h0, $sformatf("lane %0d LANE_STATUS", lane));
      register_expect(lane_register(lane, ERROR_STATUS), 32'h0, $sformatf("lane %0d ERROR_STATUS", lane));
      if (lane != 0 && lane != 7)
        continue;
      register_expect(lane_register(lane, DROPPED_TILES), 32'h0, $sformatf("lane %0d DROPPED_TILES", lane));
      register_expect(lane_register(lane, FRAMING_ERRORS), 32'h0, $sformatf("lane %0d FRAMING_ERRORS", lane));
      register_expect(lane_register(lane, DMA_ERRORS), 32'h0, $sformatf("lane %0d DMA_ERRORS", lane));
      register_expect(lane_register(lane, DEBUG_ADDR), 32'h0, $sformatf("lane %0d DEBUG_ADDR", lane));
      for (int index = 0; index < 4; index++)
        register_expect(lane_register(lane, DEBUG_DATA0 + index), 32'h0,
                        $sformatf("lane %0d DEBUG_DATA%0d", lane, index));
      register_expect(lane_register(lane, EXCISE_THRESHOLD), 32'h0, $sformatf("lane %0d EXCISE_THRESHOLD", lane));
      register_expect(lane_register(lane, EXCISE_GUARD), 32'h0, $sformatf("lane %0d EXCISE_GUARD", lane));
      for (int index = 0; index < 4; index++)
        register_expect(lane_register(lane, EXCISE_COUNT0 + index), 32'h0,
                        $sformatf("lane %0d EXCISE_COUNT%0d", lane, index));
    end
  endtask

  task automatic check_register_access();
    int unused_words [11] = '{'h006, 'h007, 'h009, 'h00a, 'h00b, 'h012, 'h013, 'h018, 'h0ff, 'h140, 'h3ff};

    // read-write and read-only behaviour
    register_write(SCRATCH, 32'hffff_ffff);
    register_expect(SCRATCH, 32'hffff_ffff, "SCRATCH");
    register_write(SCRATCH, 32'ha5a5_5a5a);
    register_expect(SCRATCH, 32'ha5a5_5a5a, "SCRATCH");
    register_write(ID, 32'h0);
    register_expect(ID, ID_VALUE, "ID after a write");
    register_write(TILE_COUNT, 32'h55);
    register_expect(TILE_COUNT, 32'h0, "TILE_COUNT after a write");
    register_write(IRQ_ENABLE, 32'hffff_ffff);
    register_expect(IRQ_ENABLE, 32'h3, "IRQ_ENABLE after writing all ones");
    register_write(IRQ_ENABLE, 32'h0);
    register_write(IRQ_STATUS, 32'hffff_ffff);
    register_expect(IRQ_STATUS, 32'h0, "IRQ_STATUS after a write with nothing set");

    // unused and reserved addresses
    register_expect(16'h020, 32'h0, "top offset 0x020");
    register_write(16'h020, 32'hffff_ffff);
    register_expect(16'h020, 32'h0, "top offset 0x020 after a write");
    register_expect(16'h0ffc, 32'h0, "top offset 0xffc");
    foreach (unused_words[index]) begin
      register_write(lane_register(7, unused_words[index]), 32'hffff_ffff);
      register_expect(lane_register(7, unused_words[index]), 32'h0,
                      $sformatf("lane 7 word 0x%03h", unused_words[index]));
    end
    register_write(lane_register(3, EXCISE_THRESHOLD), 32'h1234);
    register_write(lane_register(3, EXCISE_GUARD), 32'h7);
    register_expect(lane_register(3, EXCISE_THRESHOLD), 32'h0, "lane 3 EXCISE_THRESHOLD after a write");
    register_expect(lane_register(3, EXCISE_GUARD), 32'h0, "lane 3 EXCISE_GUARD after a write");
    register_write(lane_register(3, LANE_VERSION), 32'h0);
    register_expect(lane_register(3, LANE_VERSION), 32'h1, "lane 3 LANE_VERSION after a write");
    register_write(lane_register(3, DROPPED_TILES), 32'h9);
    register_expect(lane_register(3, DROPPED_TILES), 32'h0, "lane 3 DROPPED_TILES after a write");

    // unmapped, unaligned and wrong size
    access_expect_error(0, 16'h1000, 3'd2, "unmapped");
    access_expect_error(1, 16'h2000, 3'd2, "unmapped");
    access_expect_error(0, 16'h4ab8, 3'd2, "unmapped");
    access_expect_error(0, 16'h7ffc, 3'd2, "unmapped");
    access_expect_error(1, 16'h0005, 3'd2, "unaligned");
    access_expect_error(1, 16'h0006, 3'd2, "unaligned");
    access_expect_error(0, 16'h8407, 3'd2, "unaligned");
    access_expect_error(1, 16'h0004, 3'd0, "byte size");
    access_expect_error(1, 16'h0004, 3'd1, "halfword size");
    access_expect_error(0, 16'h0000, 3'd1, "halfword size");
    access_expect_error(1, 16'h9004, 3'd3, "doubleword size");
    register_expect(SCRATCH, 32'ha5a5_5a5a, "SCRATCH after refused writes");

    // window words keep 24 bits
    register_write(lane_register(6, WINDOW + 63), 32'hab00_0000 | {8'h00, window_base[63]});
    register_expect(lane_register(6, WINDOW + 63), {8'h00, window_base[63]}, "lane 6 WINDOW[63]");
  endtask

  task automatic check_pipelined_access();
    // incrementing burst with a BUSY cycle, then an IDLE with hsel high
    u_ahb.lock();
    u_ahb.clear();
    u_ahb.add(NONSEQ, ID, 0, 0, 3'd2, 3'd3);
    u_ahb.add(SEQ, SCRATCH, 0, 0, 3'd2, 3'd3);
    u_ahb.add(BUSY, IRQ_STATUS, 0, 0, 3'd2, 3'd3);
    u_ahb.add(SEQ, IRQ_STATUS, 0, 0, 3'd2, 3'd3);
    u_ahb.add(SEQ, IRQ_ENABLE, 0, 0, 3'd2, 3'd3);
    u_ahb.add(IDLE, 16'h0, 0, 0);
    u_ahb.run();
    if (u_ahb.response[0] != OKAY || u_ahb.rdata[0] !== ID_VALUE)
      fail($sformatf("burst: ID reads 0x%08h (response %0d)", u_ahb.rdata[0], u_ahb.response[0]));
    if (u_ahb.response[1] != OKAY || u_ahb.rdata[1] !== 32'ha5a5_5a5a)
      fail($sformatf("burst: SCRATCH reads 0x%08h (response %0d)", u_ahb.rdata[1], u_ahb.response[1]));
    if (u_ahb.response[3] != OKAY || u_ahb.rdata[3] !== 32'h0)
      fail($sformatf("burst: IRQ_STATUS reads 0x%08h (response %0d)", u_ahb.rdata[3], u_ahb.response[3]));
    if (u_ahb.response[4] != OKAY || u_ahb.rdata[4] !== 32'h0)
      fail($sformatf("burst: IRQ_ENABLE reads 0x%08h (response %0d)", u_ahb.rdata[4], u_ahb.response[4]));

    // write then read in back-to-back transfers, and an error in between
    u_ahb.clear();
    u_ahb.add(NONSEQ, SCRATCH, 1, 32'h1357_9bdf);
    u_ahb.add(NONSEQ, SCRATCH, 0);
    u_ahb.add(NONSEQ, 16'h3000, 1, 32'hffff_ffff);
    u_ahb.add(NONSEQ, lane_register(5, LANE_VERSION), 0);
    u_ahb.add(NONSEQ, SCRATCH, 1, 32'h2468_ace0, 3'd0);
    u_ahb.add(NONSEQ, SCRATCH, 0);
    u_ahb.run();
    if (u_ahb.response[0] != OKAY)
      fail("pipelined SCRATCH write failed");
    if (u_ahb.response[1] != OKAY || u_ahb.rdata[1] !== 32'h1357_9bdf)
      fail($sformatf("pipelined read after write returns 0x%08h", u_ahb.rdata[1]));
    if (u_ahb.response[2] != ERROR)
      fail("pipelined unmapped write not refused");
    if (u_ahb.response[3] != OKAY || u_ahb.rdata[3] !== 32'h1)
      fail($sformatf("LANE_VERSION after a refused transfer reads 0x%08h (response %0d)", u_ahb.rdata[3],
                     u_ahb.response[3]));
    if (u_ahb.response[4] != ERROR)
      fail("pipelined byte write not refused");
    if (u_ahb.response[5] != OKAY || u_ahb.rdata[5] !== 32'h1357_9bdf)
      fail($sformatf("SCRATCH after a refused byte write reads 0x%08h", u_ahb.rdata[5]));
    u_ahb.unlock();
  endtask

  task automatic debug_read(int lane, int period, int chan, int group, int slot);
    logic [31:0] value;
    logic [31:0] expected;
    int bank;
    int tile;
    int chirp;
    bank = (slot + group) % 8;
    tile = period % 2;
    chirp = sent_chirp[lane][period][slot][chan];
    register_write(lane_register(lane, DEBUG_ADDR), 32'(bank << 8 | tile << 7 | chan << 5 | group));
    register_expect(lane_register(lane, DEBUG_ADDR), 32'(bank << 8 | tile << 7 | chan << 5 | group),
                    $sformatf("lane %0d DEBUG_ADDR", lane));
    for (int index = 0; index < 4; index++) begin
      register_read(lane_register(lane, DEBUG_DATA0 + index), value);
      expected = bins_base[chirp*128 + group + 32*index];
      if (value !== expected)
        fail($sformatf("lane %0d debug read of bank %0d word 0x%02h (period %0d slot %0d chan %0d bin %0d): 0x%08h, expected 0x%08h",
                       lane, bank, tile << 7 | chan << 5 | group, period, slot, chan, group + 32*index, value,
                       expected));
    end
  endtask

  task automatic test_config();
    int counts [LANES];
    int periods [$];
    logic [31:0] value;
    longint rewrite_start;
    longint rewrite_done;
    int alternate_chirps;
    int none [$];
    bit [7:0] active;

    bring_up();
    check_reset_values();
    check_register_access();
    check_pipelined_access();
    active = 8'b0110_1100;
    program_windows(active);
    for (int index = 0; index < 64; index += 9) begin
      register_expect(lane_register(2, WINDOW + index), {8'h00, window_base[index]}, $sformatf("lane 2 WINDOW[%0d]", index));
      register_expect(lane_register(6, WINDOW + index), {8'h00, window_base[index]}, $sformatf("lane 6 WINDOW[%0d]", index));
    end

    u_dma.policy = u_dma.POLICY_WORST;
    u_dma.hold_last_next[2] = 1;
    poll_enable = 1;
    for (int lane = 0; lane < lanes; lane++) begin
      if (!active[lane])
        continue;
      add_period(lane, 0);
      add_period(lane, 1);
    end
    while (frames_sent[3] < 8)
      @(posedge clk);
    repeat (1500) @(posedge clk);

    // error response from a filling tile, marked last, changes nothing
    u_dma.add_manual(3, 1, 2, 45, 1);
    wait_manual(2000);
    register_expect(lane_register(3, ERROR_STATUS), 32'(DMA), "lane 3 ERROR_STATUS after a request to a tile not held");
    register_expect(lane_register(3, DMA_ERRORS), 32'h1, "lane 3 DMA_ERRORS");
    register_expect(ERROR_LANES, 32'h08, "ERROR_LANES");
    register_expect(IRQ_STATUS, 32'h2, "IRQ_STATUS after a lane error");
    register_expect(TILE_COUNT, 32'h0, "TILE_COUNT with four lanes idle");
    if (irq_error !== 1'b0)
      fail("irq_error high while IRQ_ENABLE.ERROR is clear");
    register_write(IRQ_ENABLE, 32'h3);
    wait_irq(0, 1, "irq_error after setting IRQ_ENABLE.ERROR");
    register_write(lane_register(3, ERROR_STATUS), 32'h3);
    register_expect(lane_register(3, ERROR_STATUS), 32'(DMA), "lane 3 ERROR_STATUS after writing other bits");
    register_write(lane_register(3, ERROR_STATUS), 32'(DMA));
    register_expect(lane_register(3, ERROR_STATUS), 32'h0, "lane 3 ERROR_STATUS after clearing DMA");
    register_expect(lane_register(3, DMA_ERRORS), 32'h1, "lane 3 DMA_ERRORS after the clear");
    register_write(ERROR_LANES, 32'hf7);
    register_expect(ERROR_LANES, 32'h08, "ERROR_LANES after writing other lanes");
    register_write(ERROR_LANES, 32'h08);
    register_expect(ERROR_LANES, 32'h00, "ERROR_LANES after clearing lane 3");
    register_write(IRQ_STATUS, 32'h2);
    wait_irq(0, 0, "irq_error after clearing IRQ_STATUS.ERROR");

    // debug reads of the held tile of lane 2 and of words already written in the filling tile
    while (u_dma.tile_state[2][0] != 1)
      @(posedge clk);
    u_dma.hold_last_next[2] = 0;
    debug_read(2, 0, 0, 0, 0);
    debug_read(2, 0, 3, 31, 7);
    debug_read(2, 0, 1, 17, 2);
    debug_read(2, 0, 2, 6, 5);

    // window rewrite of lane 5 while it streams
    rewrite_start = cycle;
    program_window(5, TABLE_ALTERNATE);
    rewrite_done = cycle;
    note_table_change(5, rewrite_start, rewrite_done, TABLE_ALTERNATE);
    for (int index = 0; index < 64; index += 7)
      register_expect(lane_register(5, WINDOW + index), {8'h00, window_alternate[index]},
                      $sformatf("lane 5 WINDOW[%0d] after the rewrite", index));
    register_expect(lane_register(6, WINDOW + 7), {8'h00, window_base[7]}, "lane 6 WINDOW[7] after the rewrite");

    while (frames_sent[2] < 11)
      @(posedge clk);
    repeat (2500) @(posedge clk);
    debug_read(2, 1, channel_of(2, 8, 0), 9, 0);
    debug_read(2, 1, channel_of(2, 9, 2), 30, 1);

    u_dma.release_last(2, 0);
    wait_ingest(2 * TILE_PERIOD);
    for (int lane = 0; lane < lanes; lane++)
      counts[lane] = active[lane] ? 2 : 0;
    wait_delivered(counts, TILE_PERIOD);
    wait_quiet(1000);
    stop_polling();

    alternate_chirps = 0;
    for (int slot = 0; slot < slots; slot++)
      for (int chan = 0; chan < channels; chan++)
        if (table_of_chirp(5, sent_end[5][1][slot][chan]) == TABLE_ALTERNATE)
          alternate_chirps++;
    if (alternate_chirps < 8)
      fail($sformatf("bench: only %0d chirps of lane 5 ran on the rewritten table", alternate_chirps));

    periods = '{0, 1};
    for (int lane = 0; lane < lanes; lane++) begin
      if (!active[lane]) begin
        check_delivered(lane, none);
        check_lane(lane, 0, 0, 0, 0, 0);
        continue;
      end
      check_delivered(lane, periods);
      check_all_matched(lane, 0);
      if (lane != 5)
        check_all_matched(lane, 1);
      check_lane(lane, 0, 0, 0, (lane == 3) ? 1 : 0, 16);
    end
    check_top(0, 0, 0, 32'h0, 8'h00);
  endtask

  // 11: the core leaves reset inside a frame of a running stream, and later one lane loses a chirp
  localparam int COUNTER_BURST = 2100;
  localparam int REALIGN_FRAMES = 24;
  localparam int REALIGN_SAMPLE = 100;
  localparam int LOST_FRAME = 10;

  // one word of every bank whose bit 127 is set, read through the debug registers
  task automatic debug_banks(int lane, int period);
    int chirp;
    int slot;
    int chan;
    int group;
    bit found;
    for (int bank = 0; bank < 8; bank++) begin
      found = 0;
      for (int index = 0; index < 1024 && !found; index++) begin
        group = (index + 5 * lane + 3 * bank) % 32;
        chan = (index / 32) % 4;
        slot = (bank - group + 64) % 8;
        chirp = sent_chirp[lane][period][slot][chan];
        if (chirp >= 0 && bins_base[chirp*128 + group + 96][31]) begin
          debug_read(lane, period, chan, group, slot);
          found = 1;
        end
      end
      if (!found)
        fail($sformatf("bench: no word of lane %0d bank %0d with bit 127 set in period %0d", lane, bank, period));
    end
  endtask

  task automatic test_realign();
    int counts [LANES];
    int periods [$];
    logic [31:0] value;
    longint stream_start;
    int chirp;
    bit [7:0] waiting;

    bring_up();

    // every sample of this burst starts a chirp and ends a frame in lane 0, so both counters pass bit 11
    for (int index = 0; index < COUNTER_BURST; index++)
      u_ingest.add_chirp(0, index % CHIRPS, index % 4, 1, 0);
    program_windows();
    wait_ingest(4 * COUNTER_BURST);
    register_expect(CHIRP_COUNT, 32'(COUNTER_BURST), "CHIRP_COUNT after the burst of chirp starts");
    register_expect(FRAME_COUNT, 32'(COUNTER_BURST), "FRAME_COUNT after the burst of frame ends");
    register_expect(lane_register(0, FRAMING_ERRORS), 32'(framing_expected[0]), "lane 0 FRAMING_ERRORS after the burst");
    register_read(lane_register(0, LANE_STATUS), value);
    if (value[31:16] !== 16'(COUNTER_BURST))
      fail($sformatf("lane 0 LANE_STATUS frame count %0d after the burst, expected %0d", value[31:16], COUNTER_BURST));

    // the stream starts while the core is in reset, with channels 0 to 3 in turn, and lane 7 loses channel 1
    // of frame 10 (cut after 100 samples), in period 1 of the lanes
    lower_core_reset();
    u_ingest.arm_realign();
    repeat (4) @(posedge clk);
    #(DRIVE_DELAY);
    stream_start = cycle;
    for (int lane = 0; lane < lanes; lane++) begin
      for (int frame = 0; frame < REALIGN_FRAMES; frame++) begin
        for (int chan = 0; chan < channels; chan++) begin
          chirp = chirp_of(0, lane, frame / 8, frame % 8, chan);
          if (lane == 7 && frame == LOST_FRAME && chan == 1) begin
            u_ingest.add_chirp(lane, chirp, chan, 100);
            u_ingest.add_idle(lane, 156);
          end else begin
            u_ingest.add_chirp(lane, chirp, chan, 256, (chan == 3) ? 255 : -1);
          end
        end
      end
    end

    // the core's first cycle is the seventh after the release, at sample 100 of channel 1
    core_reset_exact = 1;
    while (cycle < stream_start + 256 + REALIGN_SAMPLE - RESET_RELEASE_EDGES)
      @(posedge clk);
    #(DRIVE_DELAY);
    rst_n <= 1;
    core_reset_rise = cycle;
    wait_restart(100);
    if (u_ingest.restart_cycle != stream_start + 256 + REALIGN_SAMPLE)
      fail($sformatf("bench: the core left reset at sample %0d of the stream, planned %0d",
                     u_ingest.restart_cycle - stream_start, 256 + REALIGN_SAMPLE));
    u_dma.policy = u_dma.POLICY_FAST;
    poll_enable = 1;

    // the first complete chirp of every lane is channel 2
    while (frames_sent[0] < 1)
      @(posedge clk);
    for (int lane = 0; lane < lanes; lane++)
      if (sent_chirp[lane][0][0][0] >= 0 || sent_chirp[lane][0][0][1] >= 0 || sent_chirp[lane][0][0][2] < 0 ||
          sent_chirp[lane][0][0][3] < 0)
        fail($sformatf("bench: lane %0d frame 0 does not start with channel 2", lane));

    // period 1 closed: held in lanes 0 to 6, dropped in lane 7, so no tile is complete in all lanes
    while (frames_sent[7] < 16)
      @(posedge clk);
    repeat (1500) @(posedge clk);
    register_expect(TILE_COUNT, 32'h0, "TILE_COUNT with period 1 dropped in lane 7");
    register_expect(lane_register(7, DROPPED_TILES), 32'h2, "lane 7 DROPPED_TILES after period 1");
    register_expect(lane_register(6, DROPPED_TILES), 32'h1, "lane 6 DROPPED_TILES after period 1");

    // debug reads of period 1 in lanes 0 to 6, while period 2 streams in
    waiting = 8'h7f;
    for (int step = 0; step < TILE_PERIOD && waiting != 0; step++) begin
      @(posedge clk);
      for (int lane = 0; lane < 7; lane++)
        if (u_dma.tile_state[lane][1] != 0)
          waiting[lane] = 0;
    end
    if (waiting != 0)
      fail($sformatf("lanes 0x%02h did not report period 1", waiting));
    for (int lane = 0; lane < 7; lane++)
      debug_banks(lane, 1);

    // period 2 in every lane, and the debug words of lane 7 from it
    wait_ingest(2 * TILE_PERIOD);
    for (int step = 0; step < TILE_PERIOD && u_dma.tile_state[7][0] == 0; step++)
      @(posedge clk);
    debug_banks(7, 2);
    counts = '{2, 2, 2, 2, 2, 2, 2, 1};
    wait_delivered(counts, TILE_PERIOD);
    wait_quiet(1000);
    stop_polling();

    for (int lane = 0; lane < lanes; lane++) begin
      if (lane == 7)
        periods = '{2};
      else
        periods = '{1, 2};
      check_delivered(lane, periods);
      foreach (periods[index])
        check_all_matched(lane, periods[index]);
      check_lane(lane, FRAMING | DROPPED, (lane == 7) ? 2 : 1, framing_expected[lane], 0, REALIGN_FRAMES);
    end
    check_top(1, lane0_frames, lane0_chirps_started, 32'h3, 8'hff);
  endtask

  // 12: a full request queue in lane 1 holds back its own requests only
  task automatic test_ready_queue();
    int counts [LANES];
    int periods [$];
    int none [$];
    int taken;
    longint start;

    bring_up();
    program_windows(8'h03);
    u_dma.policy = u_dma.POLICY_FAST;
    u_dma.lane_mask = '0;
    poll_enable = 1;
    add_period(0, 0);
    add_period(1, 0);
    for (int step = 0; step < 2 * TILE_PERIOD && (u_dma.tile_state[0][0] != 1 || u_dma.tile_state[1][0] != 1); step++)
      @(posedge clk);
    if (u_dma.tile_state[0][0] != 1 || u_dma.tile_state[1][0] != 1)
      fail("lanes 0 and 1 did not report their first tile");

    // requests to lane 1 one at a time with noc_rsp_ready low, until ready stays low after one
    u_dma.ready_mode = u_dma.READY_NEVER;
    u_dma.probe = 1;
    taken = 0;
    for (int index = 0; index < 64 && !u_dma.lane_full[1]; index++) begin
      u_dma.add_direct(1, 0, index % 4, 3 * index);
      while (!u_dma.lane_full[1] && (u_dma.manual.size() != 0 || u_dma.presenting || u_dma.checking))
        @(posedge clk);
    end
    taken = u_dma.requests_accepted[1];
    if (!u_dma.lane_full[1])
      fail("lane 1 kept taking requests with noc_rsp_ready low");
    else if (taken < 4)
      fail($sformatf("lane 1 took %0d requests with noc_rsp_ready low, its queue holds four", taken));
    $display("lane 1 took %0d requests before noc_req_ready stayed low", taken);

    // a request to lane 0 waits one cycle, since ready follows the room of every lane after an idle cycle
    u_dma.probe = 0;
    u_dma.add_direct(0, 0, 2, 17);
    for (int step = 0; step < 50 && u_dma.requests_accepted[0] == 0; step++)
      @(posedge clk);
    if (u_dma.requests_accepted[0] != 1)
      fail("the request to lane 0 was held back by the full lane 1");
    else if (u_dma.last_wait[0] != 1)
      fail($sformatf("the request to lane 0 waited %0d cycles with lane 1 full, expected one", u_dma.last_wait[0]));

    // a request to the full lane 1 waits until its responses drain
    u_dma.add_direct(1, 0, 3, 99);
    repeat (300) @(posedge clk);
    if (u_dma.requests_accepted[1] != taken)
      fail("a request to the full lane 1 was taken while its responses were held back");
    if (!u_dma.presenting || u_dma.presented.lane != 1)
      fail("bench: the request to lane 1 is not waiting");
    start = cycle;
    u_dma.ready_mode = u_dma.READY_ALWAYS;
    for (int step = 0; step < 200 && u_dma.requests_accepted[1] == taken; step++)
      @(posedge clk);
    if (u_dma.requests_accepted[1] != taken + 1)
      fail("the request to lane 1 was not taken after its responses drained");
    else
      $display("the request to lane 1 was taken %0d cycles after noc_rsp_ready rose", cycle - start);
    wait_quiet(1000);
    for (int lane = 0; lane < lanes; lane++)
      if (u_dma.requests_accepted[lane] != u_dma.responses_taken[lane])
        fail($sformatf("lane %0d: %0d requests taken, %0d responses", lane, u_dma.requests_accepted[lane],
                       u_dma.responses_taken[lane]));

    // the two tiles then drain whole
    for (int lane = 0; lane < lanes; lane++)
      u_dma.lane_full[lane] = 0;
    u_dma.lane_mask = 8'h03;
    counts = '{1, 1, 0, 0, 0, 0, 0, 0};
    wait_delivered(counts, TILE_PERIOD);
    wait_quiet(1000);
    stop_polling();

    periods = '{0};
    for (int lane = 0; lane < lanes; lane++) begin
      if (lane < 2) begin
        check_delivered(lane, periods);
        check_all_matched(lane, 0);
        check_lane(lane, 0, 0, 0, 0, 8);
      end else begin
        check_delivered(lane, none);
      end
      if (u_dma.error_responses[lane] != 0)
        fail($sformatf("lane %0d: %0d error responses", lane, u_dma.error_responses[lane]));
    end
    check_top(0, 8, 32, 32'h0, 8'h00);
  endtask

  // each test runs in its own process, which keeps the compiled bench small
  event start_test;
  bit   test_finished = 0;

  initial begin
    @(start_test);
    case (test)
      "workload", "burst_end", "gaps", "backpressure", "full_scale": ;
      "core_reset", "fabric_reset", "overrun", "framing", "config": ;
      "realign", "ready_queue": ;
      default: fail($sformatf("unknown test %s", test));
    endcase
    if (failures != 0)
      test_finished = 1;
  end

  initial begin
    @(start_test);
    if (test == "workload") begin
      test_workload();
      test_finished = 1;
    end
  end

  initial begin
    @(start_test);
    if (test == "burst_end") begin
      test_burst_end();
      test_finished = 1;
    end
  end

  initial begin
    @(start_test);
    if (test == "gaps") begin
      test_gaps();
      test_finished = 1;
    end
  end

  initial begin
    @(start_test);
    if (test == "backpressure") begin
      test_backpressure();
      test_finished = 1;
    end
  end

  initial begin
    @(start_test);
    if (test == "full_scale") begin
      test_full_scale();
      test_finished = 1;
    end
  end

  initial begin
    @(start_test);
    if (test == "core_reset") begin
      test_core_reset();
      test_finished = 1;
    end
  end

  initial begin
    @(start_test);
    if (test == "fabric_reset") begin
      test_fabric_reset();
      test_finished = 1;
    end
  end

  initial begin
    @(start_test);
    if (test == "overrun") begin
      test_overrun();
      test_finished = 1;
    end
  end

  initial begin
    @(start_test);
    if (test == "framing") begin
      test_framing();
      test_finished = 1;
    end
  end

  initial begin
    @(start_test);
    if (test == "config") begin
      test_config();
      test_finished = 1;
    end
  end

  initial begin
    @(start_test);
    if (test == "realign") begin
      test_realign();
      test_finished = 1;
    end
  end

  initial begin
    @(start_test);
    if (test == "ready_queue") begin
      test_ready_queue();
      test_finished = 1;
    end
  end

  // run
  initial begin
    string vectors;
    void'($value$plusargs("test=%s", test));
    if (test == "")
      test = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("failure_limit=%d", failure_limit));
    void'($urandom(seed));

    rst_n = 0;
    hresetn = 0;
    clear_epoch();
    clear_tables();

    vectors = "tests/cases/vectors/";
    $readmemh({vectors, "chirps_in.hex"}, chirp_samples);
    $readmemh({vectors, "window.hex"}, window_base);
    $readmemh({vectors, "window_alt.hex"}, window_alternate);
    case (rfft_lane_pkg::FFT_MULTIPLIERS)
      2: begin
        $readmemh({vectors, "chirps_out_multipliers2.hex"}, bins_base);
        $readmemh({vectors, "chirps_out_alt_multipliers2.hex"}, bins_alternate);
      end
      3: begin
        $readmemh({vectors, "chirps_out_multipliers3.hex"}, bins_base);
        $readmemh({vectors, "chirps_out_alt_multipliers3.hex"}, bins_alternate);
      end
      default: begin
        $readmemh({vectors, "chirps_out.hex"}, bins_base);
        $readmemh({vectors, "chirps_out_alt.hex"}, bins_alternate);
      end
    endcase
    if (chirp_samples[0] === 32'h0 || chirp_samples[CHIRPS*256 - 1] === 32'h0 || window_base[63] === 24'h0 ||
        window_alternate[0] === 24'h0 || bins_base[CHIRPS*128 - 1] === 32'h0 || bins_alternate[1] === 32'h0) begin
      $display("ERROR: test vectors missing in %s", vectors);
      $display("BENCH FAIL");
      $finish;
    end
    $display("test %s, seed %d, clk period %0.3f ns, FFT_MULTIPLIERS %0d", test, seed, period_ns,
             rfft_lane_pkg::FFT_MULTIPLIERS);

    #(DRIVE_DELAY);
    ->start_test;
    wait (test_finished);
    $display("test %s done at %0d core cycles, %0d AHB transfers, %0d polls", test, cycle, u_ahb.accesses, polls);
    $display("noc_req_ready checked in %0d cycles, required high in %0d; %0d requests checked against the order rule",
             u_dma.ready_checks, u_dma.ready_required, u_dma.order_checked);
    if (passed())
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
