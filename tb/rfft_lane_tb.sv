module rfft_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rfft_lane_tb_pkg::*;

  localparam int CREDIT_HIGH = 0;
  localparam int CREDIT_RANDOM = 1;
  localparam int CREDIT_STRETCHES = 2;

  localparam int STYLE_MIXED = 0;
  localparam int STYLE_FULL_SCALE = 1;

  localparam int CFG_SLOTS = 256;

  // lane ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ing_valid = 1'b0;
  logic [31:0] ing_data = '0;
  logic        ing_first = 1'b0;
  logic [1:0]  ing_chan = '0;
  logic        ing_frame_end = 1'b0;
  logic        dma_req_valid = 1'b0;
  logic        dma_req_ready;
  logic        dma_req_tile = 1'b0;
  logic [1:0]  dma_req_chan = '0;
  logic [6:0]  dma_req_bin = '0;
  logic        dma_req_last = 1'b0;
  logic        dma_rsp_valid;
  logic        dma_rsp_ready = 1'b1;
  logic [63:0] dma_rsp_data;
  logic        dma_rsp_last;
  logic        dma_rsp_error;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [9:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_done;
  logic [31:0] cfg_rdata;
  logic        seq_tile_done;
  logic        seq_error;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;

  assign scan_en = 1'b0;
  assign scan_in = 4'b0000;

  rfft_lane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ing_valid     (ing_valid),
    .ing_data      (ing_data),
    .ing_first     (ing_first),
    .ing_chan      (ing_chan),
    .ing_frame_end (ing_frame_end),
    .dma_req_valid (dma_req_valid),
    .dma_req_ready (dma_req_ready),
    .dma_req_tile  (dma_req_tile),
    .dma_req_chan  (dma_req_chan),
    .dma_req_bin   (dma_req_bin),
    .dma_req_last  (dma_req_last),
    .dma_rsp_valid (dma_rsp_valid),
    .dma_rsp_ready (dma_rsp_ready),
    .dma_rsp_data  (dma_rsp_data),
    .dma_rsp_last  (dma_rsp_last),
    .dma_rsp_error (dma_rsp_error),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (cfg_done),
    .cfg_rdata     (cfg_rdata),
    .seq_tile_done (seq_tile_done),
    .seq_error     (seq_error),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Every input is driven at the rising edge that starts cycle c (cycle counts these edges) and so holds in
  // cycle c. Outputs are sampled at the falling edge, so the value seen in cycle c is the one the lane launched
  // at the edge of cycle c.

  real period_ns;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    cycle = 0;
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // ingest driver: the queue holds commands (idle cycles, single samples, chirps, markers) that the driver
  // expands one cycle at a time

  localparam logic [1:0] COMMAND_IDLE = 2'd0;
  localparam logic [1:0] COMMAND_SAMPLE = 2'd1;
  localparam logic [1:0] COMMAND_CHIRP = 2'd2;
  localparam logic [1:0] COMMAND_MARKER = 2'd3;

  typedef struct packed {
    logic [1:0]  kind;
    logic [15:0] count;
    logic [15:0] record;
    logic [5:0]  pool;
    logic [1:0]  chan;
    logic [8:0]  length;
    logic [9:0]  frame_end_at;
    logic [6:0]  gap_percent;
    logic [8:0]  long_gap_at;
    logic [9:0]  long_gap;
    logic        first;
    logic        frame_end;
    logic [31:0] data;
  } ingest_command_t;

  ingest_command_t ingest_queue [$];
  ingest_command_t command;
  bit     command_active = 0;
  int     command_position = 0;
  int     command_pause = 0;
  bit     command_gap_decided = 0;
  int     bench_frames = 0;
  int     frames_sent = 0;
  longint last_frame_end_cycle = -100;
  longint marker_cycle [MARKERS];

  function automatic void drive_sample(bit first, int chan, bit frame_end, logic [31:0] data);
    ing_valid <= 1'b1;
    ing_data <= data;
    ing_first <= first;
    ing_chan <= 2'(chan);
    ing_frame_end <= frame_end;
    if (frame_end) begin
      frames_sent++;
      last_frame_end_cycle = cycle;
    end
  endfunction

  function automatic void drive_idle();
    ing_valid <= 1'b0;
    ing_data <= random_word(STREAM_INGEST);
    ing_first <= 1'(random_word(STREAM_INGEST));
    ing_chan <= 2'(random_word(STREAM_INGEST));
    ing_frame_end <= 1'(random_word(STREAM_INGEST));
  endfunction

  always @(posedge clk) begin
    bit sent;
    int record;
    sent = 0;
    while (!sent) begin
      if (!command_active) begin
        if (ingest_queue.size() == 0)
          break;
        command = ingest_queue.pop_front();
        command_active = 1;
        command_position = 0;
        command_pause = int'(command.count);
        command_gap_decided = 0;
        if (command.kind == COMMAND_MARKER) begin
          marker_cycle[command.count] = cycle;
          command_active = 0;
          continue;
        end
        if (command.kind == COMMAND_IDLE && command_pause == 0) begin
          command_active = 0;
          continue;
        end
      end

      sent = 1;
      if (command.kind == COMMAND_IDLE) begin
        drive_idle();
        command_pause--;
        command_active = (command_pause > 0);
      end else if (command.kind == COMMAND_SAMPLE) begin
        drive_sample(command.first, command.chan, command.frame_end, command.data);
        command_active = 0;
      end else begin
        if (!command_gap_decided) begin
          command_gap_decided = 1;
          command_pause = 0;
          if (command_position > 0 && random_below(100, STREAM_INGEST) < int'(command.gap_percent))
            command_pause = random_range(1, 3, STREAM_INGEST);
          if (command_position == int'(command.long_gap_at))
            command_pause += int'(command.long_gap);
        end
        if (command_pause > 0) begin
          drive_idle();
          command_pause--;
        end else begin
          record = int'(command.record);
          drive_sample(command_position == 0, command.chan, command_position == int'(command.frame_end_at),
                       chirp_samples[int'(command.pool)*256 + command_position]);
          if (command_position == 0)
            record_start[record] = cycle;
          if (command_position == int'(command.length) - 1) begin
            record_end[record] = cycle;
            command_active = 0;
          end
          command_position++;
          command_gap_decided = 0;
        end
      end
    end
    if (!sent)
      drive_idle();
  end

  function automatic void push_command(logic [1:0] kind, int count, bit first = 0, int chan = 0, bit frame_end = 0,
                                       logic [31:0] data = '0);
    ingest_command_t entry;
    entry = '0;
    entry.kind = kind;
    entry.count = 16'(count);
    entry.first = first;
    entry.chan = 2'(chan);
    entry.frame_end = frame_end;
    entry.data = data;
    ingest_queue.push_back(entry);
  endfunction

  function automatic void add_idle(int count);
    push_command(COMMAND_IDLE, count);
  endfunction

  // a marker takes no cycle: it notes the cycle in which the next entry is driven
  function automatic void add_marker(int id);
    marker_cycle[id] = -1;
    push_command(COMMAND_MARKER, id);
  endfunction

  // samples outside any chirp
  function automatic void add_stray(int count);
    for (int index = 0; index < count; index++)
      push_command(COMMAND_SAMPLE, 0, 0, random_below(4), 0, random_word());
  endfunction

  // One chirp of the pool. A chirp shorter than 256 samples is cut by the next ing_first. gap_percent adds idle
  // cycles (1 to 3) between samples; long_gap idle cycles go before sample long_gap_at.
  function automatic int add_chirp(int pool, int chan, int length = 256, int frame_end_at = -1, int gap_percent = 0,
                                   int long_gap_at = -1, int long_gap = 0);
    ingest_command_t entry;
    int record;
    int frame;
    frame = bench_frames;
    record = new_record(pool, chan);
    entry = '0;
    entry.kind = COMMAND_CHIRP;
    entry.record = 16'(record);
    entry.pool = 6'(pool);
    entry.chan = 2'(chan);
    entry.length = 9'(length);
    entry.frame_end_at = (frame_end_at < 0) ? 10'h3ff : 10'(frame_end_at);
    entry.gap_percent = 7'(gap_percent);
    entry.long_gap_at = (long_gap_at < 0) ? 9'h1ff : 9'(long_gap_at);
    entry.long_gap = 10'(long_gap);
    ingest_queue.push_back(entry);
    if (frame_end_at >= 0)
      bench_frames++;
    if (length == 256 && frame / 8 < PERIODS) begin
      period_chirp[frame / 8][frame % 8][chan] = record;
      if (frame % 8 == 7 && frame_end_at == 255)
        period_close[frame / 8] = record;
    end
    return record;
  endfunction

  // loop bounds taken at run time, so that large test loops are not unrolled at compile time
  int bound_offset = 0;

  function automatic int bound(int count);
    return count + bound_offset;
  endfunction

  int pool_offset = 0;

  function automatic int chirp_pool(int style, int period, int slot, int chan);
    int full_scale [6] = '{3, 4, 5, 6, 7, 8};
    if (style == STYLE_FULL_SCALE) begin
      if ((slot + chan) % 2 == 0)
        return 0;
      return full_scale[(period + slot + 3 * chan) % 6];
    end
    return ((period * 32 + slot * 4 + chan) * 7 + pool_offset) % CHIRPS;
  endfunction

  function automatic int channel_of(int frame, int index);
    int orders [8][4] = '{'{0, 1, 2, 3}, '{3, 2, 1, 0}, '{1, 3, 0, 2}, '{2, 0, 3, 1},
                          '{0, 2, 1, 3}, '{3, 1, 2, 0}, '{1, 0, 3, 2}, '{2, 3, 0, 1}};
    return orders[(frame + frame / 8) % 8][index];
  endfunction

  function automatic void add_frame(int period, int slot, int style = STYLE_MIXED, int gap_percent = 0);
    int chan;
    if (bench_frames != period * 8 + slot)
      fail($sformatf("bench: frame %0d queued as period %0d slot %0d", bench_frames, period, slot));
    for (int index = 0; index < bound(4); index++) begin
      chan = channel_of(bench_frames, index);
      void'(add_chirp(chirp_pool(style, period, slot, chan), chan, 256, (index == 3) ? 255 : -1, gap_percent));
    end
  endfunction

  function automatic void add_period(int period, int style = STYLE_MIXED);
    for (int slot = 0; slot < bound(8); slot++)
      add_frame(period, slot, style);
  endfunction

  // request driver: the top's credit register takes dma_req_ready every cycle, and a request goes out only while
  // the value it took in the previous cycle is high

  typedef struct packed {
    logic         tile;
    logic [1:0]   chan;
    logic [6:0]   bin;
    logic         last;
    logic [7:0]   period;
    logic         error;
    logic         timed;
    logic [7:0]   known;
    logic [255:0] vector;
    logic [63:0]  not_before;
    logic [63:0]  launch;
  } request_t;

  request_t request_queue [$];
  request_t outstanding [$];
  bit       request_credit = 0;
  logic     request_ready_seen = 1'b0;
  int       request_idle_percent = 0;
  longint   last_request_launch = -1;
  int       requests_sent = 0;

  always @(posedge clk) begin
    request_t request;
    bit allowed;
    allowed = request_credit;
    request_credit = (request_ready_seen === 1'b1);
    if (allowed && request_queue.size() > 0 && longint'(request_queue[0].not_before) <= cycle &&
        random_below(100, STREAM_REQUEST) >= request_idle_percent) begin
      request = request_queue.pop_front();
      request.launch = 64'(cycle);
      if (!request.error)
        request.vector = expected_vector(int'(request.period), int'(request.chan), int'(request.bin), request.known);
      dma_req_valid <= 1'b1;
      dma_req_tile <= request.tile;
      dma_req_chan <= request.chan;
      dma_req_bin <= request.bin;
      dma_req_last <= request.last;
      outstanding.push_back(request);
      last_request_launch = cycle;
      requests_sent++;
    end else begin
      dma_req_valid <= 1'b0;
      dma_req_tile <= random_word(STREAM_REQUEST) % 2;
      dma_req_chan <= random_word(STREAM_REQUEST) % 4;
      dma_req_bin <= random_word(STREAM_REQUEST) % 128;
      dma_req_last <= random_word(STREAM_REQUEST) % 2;
    end
  end

  // the expected vector of a request to a held tile is taken when it is sent
  function automatic void add_request(int tile, int chan, int bin, bit last, int period, bit timed = 0,
                                      longint not_before = 0);
    request_t request;
    request = '0;
    request.tile = 1'(tile);
    request.chan = 2'(chan);
    request.bin = 7'(bin);
    request.last = last;
    request.period = 8'(period);
    request.error = (period < 0);
    request.timed = timed;
    request.known = 8'hff;
    request.not_before = 64'(not_before);
    request_queue.push_back(request);
  endfunction

  function automatic void add_vector_request(int tile, int period, int chan, int bin, bit last, bit timed = 0);
    add_request(tile, chan, bin, last, period, timed);
  endfunction

  function automatic void add_error_request(int tile, bit last, longint not_before = 0);
    add_request(tile, random_below(4), random_below(128), last, -1, 0, not_before);
  endfunction

  // drains read every vector of a tile in a shuffled order
  int drain_order [512];

  function automatic void shuffle_order();
    int other;
    int value;
    for (int index = 0; index < 512; index++)
      drain_order[index] = index;
    for (int index = 511; index > 0; index--) begin
      other = random_below(index + 1);
      value = drain_order[index];
      drain_order[index] = drain_order[other];
      drain_order[other] = value;
    end
  endfunction

  function automatic void add_drain(int tile, int period, int from = 0, int to = 511, bit release_tile = 1,
                                    int duplicates = 0);
    int index;
    for (int position = from; position <= to; position++) begin
      if (duplicates > 0 && position > from && random_below(16) == 0) begin
        index = drain_order[random_range(from, position - 1)];
        add_vector_request(tile, period, index / 128, index % 128, 0);
        duplicates--;
      end
      index = drain_order[position];
      add_vector_request(tile, period, index / 128, index % 128, release_tile && position == to);
    end
  endfunction

  // response credit

  int credit_mode = CREDIT_HIGH;
  int credit_percent = 50;
  bit stretch_value = 1;
  int stretch_left = 0;
  longint credit_low_cycles = 0;

  always @(posedge clk) begin
    bit value;
    case (credit_mode)
      CREDIT_RANDOM: value = random_below(100, STREAM_CREDIT) < credit_percent;
      CREDIT_STRETCHES: begin
        if (stretch_left <= 0) begin
          stretch_value = !stretch_value;
          if (stretch_value)
            stretch_left = random_range(1, 64, STREAM_CREDIT);
          else if (random_below(8, STREAM_CREDIT) == 0)
            stretch_left = random_range(200, 600, STREAM_CREDIT);
          else
            stretch_left = random_range(1, 16, STREAM_CREDIT);
        end
        stretch_left--;
        value = stretch_value;
      end
      default: value = 1;
    endcase
    if (!value)
      credit_low_cycles++;
    dma_rsp_ready <= value;
  end

  // configuration driver: one access at a time, the next one launched no earlier than the second cycle after
  // the previous cfg_done, as the top's registered control does. Accesses are posted, and the monitor checks
  // each one as it completes.

  localparam int CHECK_NONE = 0;
  localparam int CHECK_VALUE = 1;
  localparam int CHECK_STATUS = 2;
  localparam int CHECK_BANK = 3;

  typedef struct packed {
    logic [31:0] id;
    logic        write;
    logic [9:0]  address;
    logic [31:0] data;
    logic [63:0] at;
    logic [1:0]  check;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [15:0] record;
    logic [4:0]  group;
  } cfg_access_t;

  cfg_access_t cfg_queue [$];
  int          cfg_next_id = 0;
  bit          cfg_pending = 0;
  int          cfg_current = 0;
  longint      cfg_launch = -10;
  longint      cfg_reset_edge = -1;
  longint      cfg_done_cycle = -10;
  bit          cfg_finished [CFG_SLOTS];
  bit          cfg_abandoned [CFG_SLOTS];
  logic [31:0] cfg_result [CFG_SLOTS];
  longint      cfg_launched_at [CFG_SLOTS];
  longint      cfg_done_at [CFG_SLOTS];
  cfg_access_t cfg_posted [CFG_SLOTS];
  string       cfg_note [CFG_SLOTS];
  int          cfg_frames_low [CFG_SLOTS];

  always @(posedge clk) begin
    cfg_access_t access;
    if (!cfg_pending && cfg_queue.size() > 0 && longint'(cfg_queue[0].at) <= cycle && cycle >= cfg_done_cycle + 2)
    begin
      access = cfg_queue.pop_front();
      cfg_valid <= 1'b1;
      cfg_write <= access.write;
      cfg_addr <= access.address;
      cfg_wdata <= access.data;
      cfg_pending = 1;
      cfg_current = int'(access.id) % CFG_SLOTS;
      cfg_launch = cycle;
      cfg_reset_edge = -1;
      cfg_launched_at[cfg_current] = cycle;
      cfg_frames_low[cfg_current] = frames_sent - ((cycle - last_frame_end_cycle < 16) ? 1 : 0);
    end else begin
      cfg_valid <= 1'b0;
      cfg_write <= random_word(STREAM_CFG) % 2;
      cfg_addr <= random_word(STREAM_CFG) % 1024;
      cfg_wdata <= random_word(STREAM_CFG);
    end
  end

  function automatic int cfg_post(bit write, logic [9:0] address, logic [31:0] data, longint at = 0,
                                  int check = CHECK_NONE, logic [31:0] expected = '0, logic [31:0] mask = '1,
                                  string note = "", int record = 0, int group = 0);
    cfg_access_t access;
    int slot;
    access = '0;
    access.record = 16'(record);
    access.group = 5'(group);
    access.id = 32'(cfg_next_id);
    access.write = write;
    access.address = address;
    access.data = data;
    access.at = 64'(at);
    access.check = 2'(check);
    access.expected = expected;
    access.mask = mask;
    slot = cfg_next_id % CFG_SLOTS;
    cfg_next_id++;
    cfg_finished[slot] = 0;
    cfg_abandoned[slot] = 0;
    cfg_launched_at[slot] = -1;
    cfg_posted[slot] = access;
    cfg_note[slot] = note;
    cfg_queue.push_back(access);
    return slot;
  endfunction

  function automatic string register_name(logic [9:0] address);
    case (address)
      LANE_VERSION_ADDRESS: return "LANE_VERSION";
      LANE_STATUS_ADDRESS: return "LANE_STATUS";
      ERROR_STATUS_ADDRESS: return "ERROR_STATUS";
      DROPPED_TILES_ADDRESS: return "DROPPED_TILES";
      FRAMING_ERRORS_ADDRESS: return "FRAMING_ERRORS";
      DMA_ERRORS_ADDRESS: return "DMA_ERRORS";
      DEBUG_ADDR_ADDRESS: return "DEBUG_ADDR";
      EXCISE_THRESHOLD_ADDRESS: return "EXCISE_THRESHOLD";
      EXCISE_GUARD_ADDRESS: return "EXCISE_GUARD";
      default: begin
        if (address >= DEBUG_DATA_ADDRESS && address < DEBUG_DATA_ADDRESS + 4)
          return $sformatf("DEBUG_DATA%0d", address - DEBUG_DATA_ADDRESS);
        if (address >= EXCISE_COUNT_ADDRESS && address < EXCISE_COUNT_ADDRESS + 4)
          return $sformatf("EXCISE_COUNT%0d", address - EXCISE_COUNT_ADDRESS);
        if (address >= WINDOW_ADDRESS && address < WINDOW_ADDRESS + 64)
          return $sformatf("WINDOW[%0d]", address - WINDOW_ADDRESS);
        return $sformatf("unused 0x%03h", address);
      end
    endcase
  endfunction

  // an access has completed in this cycle
  function automatic void check_access(int slot, longint now);
    cfg_access_t access;
    logic [31:0] value;
    logic [127:0] word;
    bit known;
    access = cfg_posted[slot];
    value = cfg_result[slot];
    if (access.check == 2'(CHECK_BANK)) begin
      word = expected_word(int'(access.record), int'(access.group), known);
      if (!known)
        fail($sformatf("bench: bank word of chirp record %0d is not known", access.record));
      access.expected = word[32*(access.address - DEBUG_DATA_ADDRESS) +: 32];
      access.check = 2'(CHECK_VALUE);
    end
    if (access.write && value !== 32'h0)
      fail($sformatf("cfg_rdata is 0x%08h after the write of %s, expected zero", value,
                     register_name(access.address)));
    if (access.check == 2'(CHECK_VALUE) && (value & access.mask) !== (access.expected & access.mask))
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h%s", register_name(access.address), access.address,
                     value, access.expected, cfg_note[slot]));
    if (access.check == 2'(CHECK_STATUS)) begin
      if ((value[4:0] & access.mask[4:0]) !== (access.expected[4:0] & access.mask[4:0]) || value[15:5] !== '0)
        fail($sformatf("LANE_STATUS reads 0x%08h, expected bits [4:0] %05b under mask %05b and zero in [15:5]",
                       value, access.expected[4:0], access.mask[4:0]));
      if (int'(value[31:16]) < (cfg_frames_low[slot] & 32'hffff) || int'(value[31:16]) > (frames_sent & 32'hffff))
        fail($sformatf("LANE_STATUS frame count %0d, expected %0d to %0d frames", value[31:16],
                       cfg_frames_low[slot], frames_sent));
    end
  endfunction

  // waits until every posted access has completed
  task automatic cfg_sync(input int limit = ACCESS_LIMIT);
    longint deadline;
    deadline = cycle + limit;
    while (cfg_pending || cfg_queue.size() > 0) begin
      step();
      if (cfg_pending && cycle > cfg_launch + limit) begin
        timeout($sformatf("cfg_done of the access launched in cycle %0d", cfg_launch));
      end
    end
  endtask

  function automatic void read_expect(logic [9:0] address, logic [31:0] expected, string note = "");
    void'(cfg_post(0, address, random_word(), 0, CHECK_VALUE, expected, '1, note));
  endfunction

  function automatic void write_register(logic [9:0] address, logic [31:0] data);
    void'(cfg_post(1, address, data));
  endfunction

  function automatic void expect_counters(logic [31:0] error_status, int dropped, int framing, int dma);
    read_expect(ERROR_STATUS_ADDRESS, error_status);
    read_expect(DROPPED_TILES_ADDRESS, 32'(dropped));
    read_expect(FRAMING_ERRORS_ADDRESS, 32'(framing));
    read_expect(DMA_ERRORS_ADDRESS, 32'(dma));
  endfunction

  // LANE_STATUS against the expected bits [4:0] under mask, and the frame count sent by the bench
  function automatic void expect_status(logic [4:0] bits, logic [4:0] mask = 5'b11111);
    void'(cfg_post(0, LANE_STATUS_ADDRESS, random_word(), 0, CHECK_STATUS, 32'(bits), 32'(mask)));
  endfunction

  // clears ERROR_STATUS bits after checking that a write of zeros and of the other bits leaves them set
  function automatic void clear_status(logic [31:0] bits);
    write_register(ERROR_STATUS_ADDRESS, 32'h0);
    write_register(ERROR_STATUS_ADDRESS, ~bits & 32'h7);
    read_expect(ERROR_STATUS_ADDRESS, bits, " after writing zeros over the set bits");
    write_register(ERROR_STATUS_ADDRESS, bits);
    read_expect(ERROR_STATUS_ADDRESS, 32'h0, " after the RW1C clear");
  endfunction

  // window table through WINDOW[j]
  int table_words = 64;

  task automatic program_table(input int variant, input bit first_table, input bit junk_high = 0);
    int first;
    int last;
    first = 0;
    last = 0;
    for (int word = 0; word < table_words; word++) begin
      last = cfg_post(1, WINDOW_ADDRESS + 10'(word), {junk_high ? 8'(random_word()) : 8'h00, window_word(variant, word)});
      if (word == 0)
        first = last;
    end
    cfg_sync();
    if (first_table) begin
      table_initial = variant;
      table_changes = 0;
    end else begin
      note_table_change(cfg_launched_at[first], cfg_done_at[last], variant);
    end
  endtask

  function automatic void expect_table_words(int variant, int count);
    int word;
    for (int index = 0; index < count; index++) begin
      word = (count == table_words) ? index : random_below(64);
      read_expect(WINDOW_ADDRESS + 10'(word), {8'h00, window_word(variant, word)});
    end
  endfunction

  // WINDOW reads launched every nine cycles from cycle from, so that they meet both phases of the stream's
  // table reads; lowest and highest are the cycles from launch to cfg_done
  task automatic window_read_latencies(input longint from, input int count, output int lowest, output int highest);
    int slots [$];
    int word;
    int latency;
    for (int index = 0; index < count; index++) begin
      word = random_below(64);
      slots.push_back(cfg_post(0, WINDOW_ADDRESS + 10'(word), random_word(), from + 9 * index, CHECK_VALUE,
                               {8'h00, window_word(table_initial, word)}));
    end
    cfg_sync();
    lowest = 1000;
    highest = 0;
    foreach (slots[index]) begin
      if (cfg_launched_at[slots[index]] != from + 9 * index)
        fail($sformatf("bench: WINDOW read launched in cycle %0d, planned for %0d", cfg_launched_at[slots[index]],
                       from + 9 * index));
      latency = int'(cfg_done_at[slots[index]] - cfg_launched_at[slots[index]]);
      if (latency < lowest)
        lowest = latency;
      if (latency > highest)
        highest = latency;
    end
  endtask

  // debug read of one bank word, checked against a given word or against a chirp record's word
  int debug_words_checked = 0;

  function automatic void debug_check(int bank, int address, int check, logic [127:0] expected, string note,
                                      int record = 0, int group = 0);
    write_register(DEBUG_ADDR_ADDRESS, {21'h0, 3'(bank), 8'(address)});
    for (int quarter = 0; quarter < 4; quarter++)
      void'(cfg_post(0, DEBUG_DATA_ADDRESS + 10'(quarter), random_word(), 0, check, expected[32*quarter +: 32], '1,
                     $sformatf(" in the debug read of bank %0d word 0x%02h (%s)", bank, address, note), record,
                     group));
    debug_words_checked++;
  endfunction

  // the word of one chirp and group, where the model's corner-turn map puts it
  function automatic void expect_bank_word(int tile, int record, int slot, int chan, int group);
    logic [10:0] location;
    location = bank_location(tile, chan, slot, group);
    debug_check(location[10:8], location[7:0], CHECK_BANK, '0,
                $sformatf("tile %0d chan %0d slot %0d group %0d", tile, chan, slot, group), record, group);
  endfunction

  // monitors

  logic   reset_history [16];
  logic   credit_history [16];
  bit     reset_acted = 0;
  int     beat_count = 0;
  longint last_beat_cycle = -10;
  int     beats_seen = 0;
  int     responses_done = 0;
  int     error_responses = 0;
  longint samples_checked = 0;
  int     latency_min = 1000;
  int     latency_max = 0;
  int     timed_count = 0;
  int     timed_latency_max = 0;
  int     expected_reports [$];
  int     reported [$];
  int     tile_reports = 0;
  longint last_report_cycle = -10;
  int     error_pulses = 0;
  int     reset_edges = 0;
  bit     answer_acted = 0;

  initial begin
    for (int index = 0; index < bound(16); index++) begin
      reset_history[index] = 1'b1;
      credit_history[index] = 1'b1;
    end
  end

  always @(negedge clk) begin
    longint now;
    now = cycle;
    reset_history[now % 16] = rst_n;
    credit_history[now % 16] = dma_rsp_ready;
    request_ready_seen = dma_req_ready;
    if (now >= 2 && reset_history[(now - 2) % 16] == 1'b0)
      reset_checks(now);
    else if (reset_acted)
      port_checks(now);
    answer_checks(now);
  end

  // edges in a row at which the lane has sampled rst_n low, up to the edge that starts this cycle
  always @(posedge clk)
    reset_edges = (rst_n === 1'b0) ? reset_edges + 1 : 0;

  // rst_n is received into a register like every lane port: the lane samples it at the edge that starts a
  // cycle and is in reset in that cycle, so an input shown in it is lost and the outputs of the next cycle are
  // reset values
  function automatic void reset_checks(longint now);
    reset_acted = 1;
    if (dma_rsp_valid !== 1'b0 || seq_tile_done !== 1'b0 || seq_error !== 1'b0)
      fail($sformatf("in reset: dma_rsp_valid %b, seq_tile_done %b, seq_error %b, expected all 0",
                     dma_rsp_valid, seq_tile_done, seq_error));
    while (outstanding.size() > 0 && longint'(outstanding[0].launch) < now)
      void'(outstanding.pop_front());
    beat_count = 0;
  endfunction

  function automatic void port_checks(longint now);
    if ($isunknown({dma_req_ready, dma_rsp_valid, seq_tile_done, seq_error}))
      fail($sformatf("unknown control output: dma_req_ready %b dma_rsp_valid %b seq_tile_done %b seq_error %b",
                     dma_req_ready, dma_rsp_valid, seq_tile_done, seq_error));
    check_response(now);

    if (seq_tile_done === 1'b1)
      check_report(now);
    if (seq_error === 1'b1)
      error_pulses++;
  endfunction

  // The answer registers have no reset. cfg_done and cfg_rdata may carry the completion of an access that
  // the lane performed before its reset began, and are zero from the fourth edge at which it samples rst_n
  // low. Their path does not depend on the length of the reset, so an access that a reset overtakes completes
  // before the fourth edge of that reset or was not performed.
  function automatic void answer_checks(longint now);
    if (reset_edges >= 4)
      answer_acted = 1;

    if (cfg_pending && now > cfg_launch && cfg_reset_edge < 0 && reset_edges > 0)
      cfg_reset_edge = now;
    if (cfg_pending && cfg_reset_edge >= 0 && now >= cfg_reset_edge + 3) begin
      cfg_pending = 0;
      cfg_abandoned[cfg_current] = 1;
    end

    if (answer_acted) begin
      if ($isunknown(cfg_done))
        fail($sformatf("unknown control output: cfg_done %b", cfg_done));
      if (reset_edges >= 4 && (cfg_done !== 1'b0 || cfg_rdata !== 32'h0)) begin
        fail($sformatf("in reset from the fourth edge: cfg_done %b, cfg_rdata 0x%08h, expected zero", cfg_done,
                       cfg_rdata));
      end else if (cfg_done === 1'b1) begin
        if (!cfg_pending || now <= cfg_launch) begin
          if (reset_edges > 0)
            fail($sformatf("cfg_done with no access pending, at edge %0d of a reset", reset_edges));
          else
            fail("cfg_done with no access pending");
        end else begin
          cfg_pending = 0;
          cfg_done_cycle = now;
          cfg_finished[cfg_current] = 1;
          cfg_result[cfg_current] = cfg_rdata;
          cfg_done_at[cfg_current] = now;
          check_access(cfg_current, now);
        end
      end
    end

    // cfg_valid sampled together with rst_n low is lost
    if (cfg_pending && now == cfg_launch && rst_n === 1'b0) begin
      cfg_pending = 0;
      cfg_abandoned[cfg_current] = 1;
    end
  endfunction

  function automatic void check_response(longint now);
    request_t request;
    int latency;
    int slot;
    if (dma_rsp_valid !== 1'b1) begin
      if (beat_count > 0 && last_beat_cycle == now - 1 && credit_history[(now - 2) % 16] === 1'b1)
        fail($sformatf("no beat %0d in the cycle after beat %0d although the credit was high", beat_count,
                       beat_count - 1));
      return;
    end

    beats_seen++;
    if (credit_history[(now - 2) % 16] !== 1'b1)
      fail("response beat sent although the credit that the lane registered in the previous cycle was low");
    if (outstanding.size() == 0) begin
      fail($sformatf("response beat with no request outstanding (data 0x%016h)", dma_rsp_data));
      return;
    end

    request = outstanding[0];
    if (beat_count == 0) begin
      latency = int'(now - longint'(request.launch)) - 1;
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
      if (request.timed) begin
        timed_count++;
        if (latency > timed_latency_max)
          timed_latency_max = latency;
        if (latency > LATENCY_LIMIT)
          fail($sformatf("first beat %0d cycles after the request reached the lane's request register, limit %0d",
                         latency, LATENCY_LIMIT));
      end
    end

    if (dma_rsp_last !== (beat_count == 3))
      fail($sformatf("dma_rsp_last is %b on beat %0d", dma_rsp_last, beat_count));
    if (dma_rsp_error !== request.error)
      fail($sformatf("dma_rsp_error is %b on beat %0d of the request for tile %0d chan %0d bin %0d, expected %b",
                     dma_rsp_error, beat_count, request.tile, request.chan, request.bin, request.error));
    for (int half = 0; half < 2; half++) begin
      slot = 2 * beat_count + half;
      if (!request.known[slot])
        continue;
      if (dma_rsp_data[32*half +: 32] !== request.vector[32*slot +: 32])
        fail($sformatf("tile %0d chan %0d bin %0d chirp %0d: 0x%08h, expected 0x%08h%s", request.tile, request.chan,
                       request.bin, slot, dma_rsp_data[32*half +: 32], request.vector[32*slot +: 32],
                       request.error ? " (error response)" : ""));
      else
        samples_checked++;
    end

    last_beat_cycle = now;
    beat_count++;
    if (beat_count == 4) begin
      void'(outstanding.pop_front());
      beat_count = 0;
      responses_done++;
      if (request.error)
        error_responses++;
    end
  endfunction

  function automatic void check_report(longint now);
    int period;
    int record;
    if (last_report_cycle == now - 1)
      fail("seq_tile_done high for more than one cycle");
    last_report_cycle = now;
    tile_reports++;
    if (expected_reports.size() == 0) begin
      fail("seq_tile_done with no complete period waiting");
      return;
    end
    period = expected_reports.pop_front();
    record = period_close[period];
    if (record < 0 || record_end[record] < 0)
      fail($sformatf("period %0d reported before its last chirp was sent", period));
    else if (now - record_end[record] < 256 || now - record_end[record] > REPORT_LIMIT)
      fail($sformatf("period %0d reported %0d cycles after its last sample, expected 256 to %0d", period,
                     now - record_end[record], REPORT_LIMIT));
    reported.push_back(period);
  endfunction

  function automatic void expect_report(int period);
    expected_reports.push_back(period);
  endfunction

  // waits

  // a run that waits in vain ends at the next edge
  bit aborting = 0;

  function automatic void timeout(string what);
    if (!aborting)
      fail($sformatf("timed out waiting for %s", what));
    aborting = 1;
  endfunction

  // test code runs a quarter period after the rising edge, when the drivers have acted and before the
  // monitors sample, so what it queues is taken at the next edge whatever the order of processes
  task automatic step();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) step();
  endtask

  task automatic wait_report(output int period, input int limit = 20000);
    longint deadline;
    deadline = cycle + limit;
    while (reported.size() == 0) begin
      step();
      if (cycle > deadline)
        timeout((expected_reports.size() > 0) ? $sformatf("seq_tile_done of period %0d", expected_reports[0]) :
                "seq_tile_done");
    end
    period = reported.pop_front();
  endtask

  task automatic wait_requests(input int limit = 12000);
    longint deadline;
    deadline = cycle + limit;
    while (request_queue.size() > 0 || outstanding.size() > 0) begin
      step();
      if (cycle > deadline)
        timeout($sformatf("responses (%0d requests queued, %0d outstanding)", request_queue.size(),
                          outstanding.size()));
    end
  endtask

  task automatic wait_ingest(input int limit = 40000);
    longint deadline;
    deadline = cycle + limit;
    while (ingest_queue.size() > 0) begin
      step();
      if (cycle > deadline)
        timeout("the ingest queue");
    end
  endtask

  task automatic wait_marker(input int id, input int limit = 40000);
    longint deadline;
    deadline = cycle + limit;
    while (marker_cycle[id] < 0) begin
      step();
      if (cycle > deadline)
        timeout($sformatf("marker %0d", id));
    end
  endtask

  // a chirp's words are in the banks well within this many cycles of its last sample
  task automatic wait_written(input int record);
    while (record_end[record] < 0 || cycle < record_end[record] + 1500)
      step();
  endtask

  function automatic void expect_error_pulses(int lowest, int highest);
    if (error_pulses < lowest || error_pulses > highest)
      fail($sformatf("%0d seq_error pulses, expected %0d to %0d", error_pulses, lowest, highest));
  endfunction

  // start of every run: reset, then the window table
  task automatic start(input int variant, input bit load_table = 1);
    clear_records();
    bench_frames = 0;
    frames_sent = 0;
    table_initial = variant;
    table_changes = 0;
    repeat (8) step();
    rst_n <= 1'b1;
    repeat (4) step();
    if (!reset_acted)
      fail("the lane never sampled the reset");
    if (load_table)
      program_table(variant, 1);
  endtask

  // rst_n is low from the next cycle for the given number of cycles; the task returns in the cycle in which it
  // is high again, and the lane is out of reset from the cycle after
  task automatic apply_reset(input int cycles);
    step();
    rst_n <= 1'b0;
    repeat (cycles) step();
    rst_n <= 1'b1;
  endtask

  function automatic void drain_all(int tile, int period, int duplicates = 0);
    shuffle_order();
    add_drain(tile, period, 0, 511, 1, duplicates);
  endfunction

  // isolated requests with the banks idle and the credit high
  task automatic measure_latency(input int tile, input int period, input int count);
    for (int index = 0; index < count; index++) begin
      wait_requests(200);
      wait_cycles(3);
      add_vector_request(tile, period, random_below(4), random_below(128), 0, 1);
    end
    wait_requests(200);
  endtask

  // registers as they are after reset
  function automatic void expect_reset_values();
    read_expect(LANE_VERSION_ADDRESS, 32'd1);
    read_expect(LANE_STATUS_ADDRESS, 32'h0);
    expect_counters(0, 0, 0, 0);
    read_expect(DEBUG_ADDR_ADDRESS, 32'h0);
    for (int quarter = 0; quarter < 4; quarter++)
      read_expect(DEBUG_DATA_ADDRESS + 10'(quarter), 32'h0);
  endfunction

  // runs

  task automatic test_stream();
    int period;
    start(TABLE_BASE);
    for (int index = 0; index < bound(4); index++) begin
      add_period(index);
      expect_report(index);
    end

    for (int index = 0; index < bound(4); index++) begin
      wait_report(period);
      if (index < 3) begin
        drain_all(period % 2, period, 8);
        if (index == 0) begin
          wait_cycles(600);
          expect_status(5'b01001);
          cfg_sync();
        end
      end else begin
        wait_requests();
        wait_ingest();
        wait_cycles(400);
        measure_latency(period % 2, period, 8);
        drain_all(period % 2, period);
      end
    end
    wait_requests();

    expect_status(5'b00000);
    expect_counters(0, 0, 0, 0);
    cfg_sync();
    expect_error_pulses(0, 0);
    if (timed_count != 8)
      fail($sformatf("%0d timed requests, expected 8", timed_count));
    $display("first-beat latency uncontended: %0d requests, at most %0d cycles (limit %0d)", timed_count,
             timed_latency_max, LATENCY_LIMIT);
  endtask

  task automatic test_burst_end();
    int period;
    int record;
    int idle_lowest;
    int idle_highest;
    int stream_highest;
    int lowest;
    int highest;
    start(TABLE_BASE);
    add_period(0);
    expect_report(0);
    wait_report(period);

    // every word of the last chirp of the burst
    record = period_close[0];
    for (int group = 0; group < bound(32); group++)
      expect_bank_word(0, record, 7, record_chan[record], group);
    cfg_sync();
    drain_all(0, 0);
    wait_requests();
    expect_status(5'b00000);
    cfg_sync();

    // A second burst after a pause. A WINDOW read waits at most one cycle for the stream's table read, and
    // not at all while the stream is idle or carries the flush frame, which reads no coefficient.
    add_idle(1500);
    add_period(1);
    expect_report(1);
    window_read_latencies(cycle + 100, 8, idle_lowest, idle_highest);
    if (idle_lowest != idle_highest)
      fail($sformatf("WINDOW reads with the stream idle took %0d to %0d cycles, expected one latency", idle_lowest,
                     idle_highest));

    record = period_chirp[1][0][channel_of(8, 0)];
    while (record_start[record] < 0)
      step();
    window_read_latencies(record_start[record] + 300, 12, lowest, highest);
    if (lowest != idle_lowest || highest > idle_lowest + 1)
      fail($sformatf("WINDOW reads during chirps took %0d to %0d cycles, expected %0d or %0d", lowest, highest,
                     idle_lowest, idle_lowest + 1));
    if (highest == lowest)
      fail("bench: no WINDOW read during chirps waited for the stream, so the flush reads below prove nothing");
    stream_highest = highest;

    record = period_close[1];
    while (record_end[record] < 0)
      step();
    window_read_latencies(record_end[record] + 290, 20, lowest, highest);
    if (lowest != idle_lowest || highest != idle_lowest)
      fail($sformatf("WINDOW reads during the flush frame took %0d to %0d cycles, expected %0d as with the stream idle",
                     lowest, highest, idle_lowest));
    $display("WINDOW read latency: %0d cycles idle and during the flush frame, up to %0d during chirps", idle_lowest,
             stream_highest);
    wait_report(period);
    record = period_close[1];
    for (int group = 28; group < bound(32); group++)
      expect_bank_word(1, record, 7, record_chan[record], group);
    drain_all(1, 1);
    wait_requests();

    expect_status(5'b00000);
    expect_counters(0, 0, 0, 0);
    cfg_sync();
    expect_error_pulses(0, 0);
  endtask

  task automatic test_gaps();
    int frame_gaps [8] = '{0, 0, 1, 255, 256, 257, 0, 1};
    int chirp_gaps [24] = '{0, 1, 255, 256, 257, 250, 251, 252, 253, 254, 258, 259, 260, 261, 262, 2, 3, 127, 128,
                           129, 383, 384, 385, 511};
    int long_gaps [4] = '{255, 256, 257, 300};
    int gap_index;
    int chan;
    int period;
    start(TABLE_BASE);
    pool_offset = 5;

    // gaps between chirps and between frames
    gap_index = 0;
    for (int slot = 0; slot < bound(8); slot++) begin
      add_idle(frame_gaps[slot]);
      for (int index = 0; index < bound(4); index++) begin
        if (index > 0)
          add_idle(chirp_gaps[gap_index++]);
        chan = channel_of(bench_frames, index);
        void'(add_chirp(chirp_pool(STYLE_MIXED, 0, slot, chan), chan, 256, (index == 3) ? 255 : -1));
      end
    end
    expect_report(0);

    // gaps inside chirps, a few of them long
    add_idle(256);
    for (int slot = 0; slot < bound(8); slot++) begin
      for (int index = 0; index < bound(4); index++) begin
        chan = channel_of(bench_frames, index);
        if ((slot * 4 + index) % 5 == 2)
          void'(add_chirp(chirp_pool(STYLE_MIXED, 1, slot, chan), chan, 256, (index == 3) ? 255 : -1, 0,
                          random_range(1, 254), long_gaps[(slot + index) % 4]));
        else
          void'(add_chirp(chirp_pool(STYLE_MIXED, 1, slot, chan), chan, 256, (index == 3) ? 255 : -1,
                          (slot % 3 == 1) ? 0 : 10));
      end
      if (slot % 2 == 1)
        add_idle(frame_gaps[slot]);
    end
    expect_report(1);

    for (int index = 0; index < bound(2); index++) begin
      wait_report(period, 24000);
      drain_all(period % 2, period);
    end
    wait_requests();
    wait_ingest();

    expect_status(5'b00000);
    expect_counters(0, 0, 0, 0);
    cfg_sync();
    expect_error_pulses(0, 0);
  endtask

  task automatic test_backpressure();
    int period;
    start(TABLE_BASE);
    pool_offset = 11;
    request_idle_percent = 10;
    add_period(0);
    add_period(1);
    expect_report(0);
    expect_report(1);

    wait_report(period);
    credit_mode = CREDIT_RANDOM;
    credit_percent = 35;
    drain_all(period % 2, period, 24);
    wait_requests(20000);

    wait_report(period);
    credit_mode = CREDIT_STRETCHES;
    drain_all(period % 2, period, 24);
    wait_requests(30000);
    credit_mode = CREDIT_HIGH;

    expect_status(5'b00000);
    expect_counters(0, 0, 0, 0);
    cfg_sync();
    expect_error_pulses(0, 0);
    if (beats_seen != 4 * responses_done || responses_done != requests_sent)
      fail($sformatf("%0d requests, %0d responses, %0d beats", requests_sent, responses_done, beats_seen));
    $display("back-pressure: %0d responses, %0d beats, credit low in %0d cycles", responses_done, beats_seen,
             credit_low_cycles);
  endtask

  task automatic test_full_scale();
    int period;
    start(TABLE_ALTERNATE);
    add_period(0, STYLE_FULL_SCALE);
    expect_report(0);
    wait_report(period);
    drain_all(0, 0);
    wait_requests();
    wait_ingest();

    // the same chirps with the base table, loaded between bursts
    wait_cycles(600);
    program_table(TABLE_BASE, 0);
    add_idle(20);
    add_period(1, STYLE_FULL_SCALE);
    expect_report(1);
    wait_report(period);
    for (int slot = 0; slot < bound(8); slot++)
      for (int chan = 0; chan < bound(4); chan++)
        if (table_of_chirp(record_end[period_chirp[1][slot][chan]]) != TABLE_BASE)
          fail("bench: a chirp of period 1 is not taken as using the base table");
    drain_all(1, 1);
    wait_requests();

    expect_status(5'b00000);
    expect_counters(0, 0, 0, 0);
    cfg_sync();
    expect_error_pulses(0, 0);
  endtask

  task automatic test_overrun();
    int period;
    start(TABLE_BASE);
    pool_offset = 17;
    for (int index = 0; index < bound(5); index++) begin
      add_period(index);
      add_marker(index);
    end
    expect_report(0);
    expect_report(1);
    expect_report(3);
    expect_report(4);

    // tile 0 stays held through period 1, so period 2 finds it held
    wait_report(period);
    wait_report(period);
    drain_all(1, 1);
    wait_requests();
    expect_status(5'b10001);
    cfg_sync();

    // released in the middle of period 2: the dropped period stays dropped and tile 0 stays free
    drain_all(0, 0);
    wait_requests();
    expect_status(5'b10000);
    cfg_sync();
    for (int index = 0; index < bound(4); index++)
      add_error_request(0, index % 2);
    wait_requests();
    if (marker_cycle[2] >= 0)
      fail("bench: period 2 ended before tile 0 was released");
    expect_status(5'b10000);
    cfg_sync();

    wait_report(period);
    wait_cycles(600);
    expect_status(5'b00110);
    expect_counters(DROPPED | DMA, 1, 0, 4);
    cfg_sync();
    expect_error_pulses(5, 5);
    clear_status(DROPPED | DMA);
    cfg_sync();
    drain_all(1, 3);

    wait_report(period);
    drain_all(0, 4);
    wait_requests();

    expect_status(5'b00000);
    expect_counters(0, 1, 0, 4);
    cfg_sync();
    expect_error_pulses(5, 5);
  endtask

  // one framing checkpoint: counters, pulses, then the RW1C clear of the bit
  task automatic framing_check(input logic [31:0] bits, input int dropped, input int framing, input int dma,
                               input int lowest, input int highest);
    expect_counters(bits, dropped, framing, dma);
    cfg_sync();
    expect_error_pulses(lowest, highest);
    clear_status(bits);
    cfg_sync();
  endtask

  task automatic test_framing();
    int period;
    start(TABLE_BASE);
    pool_offset = 23;

    // period 0: ing_first before the open chirp has 256 samples, then the same channel again
    for (int slot = 0; slot < bound(8); slot++) begin
      if (slot == 2) begin
        void'(add_chirp(chirp_pool(STYLE_MIXED, 0, slot, 0), 0));
        void'(add_chirp(40, 1, 100));
        void'(add_chirp(chirp_pool(STYLE_MIXED, 0, slot, 1), 1));
        add_marker(1);
        void'(add_chirp(chirp_pool(STYLE_MIXED, 0, slot, 2), 2));
        void'(add_chirp(chirp_pool(STYLE_MIXED, 0, slot, 3), 3, 256, 255));
      end else begin
        add_frame(0, slot);
      end
    end
    add_marker(2);

    // period 1: a channel twice in one frame
    for (int slot = 0; slot < bound(8); slot++) begin
      if (slot == 3) begin
        void'(add_chirp(chirp_pool(STYLE_MIXED, 1, slot, 0), 0));
        void'(add_chirp(chirp_pool(STYLE_MIXED, 1, slot, 1), 1));
        void'(add_chirp(chirp_pool(STYLE_MIXED, 1, slot, 1) ^ 1, 1));
        add_marker(3);
        void'(add_chirp(chirp_pool(STYLE_MIXED, 1, slot, 2), 2));
        void'(add_chirp(chirp_pool(STYLE_MIXED, 1, slot, 3), 3, 256, 255));
      end else begin
        add_frame(1, slot);
      end
    end
    add_marker(4);

    // period 2: a frame end with channel 3 missing
    for (int slot = 0; slot < bound(8); slot++) begin
      if (slot == 5) begin
        void'(add_chirp(chirp_pool(STYLE_MIXED, 2, slot, 0), 0));
        void'(add_chirp(chirp_pool(STYLE_MIXED, 2, slot, 1), 1));
        void'(add_chirp(chirp_pool(STYLE_MIXED, 2, slot, 2), 2, 256, 255));
        add_marker(5);
      end else begin
        add_frame(2, slot);
      end
    end
    add_marker(6);

    // period 3 is good; two samples outside any chirp follow its last frame end and mark period 4
    add_period(3);
    expect_report(3);
    add_idle(3);
    add_stray(1);
    add_idle(1);
    add_stray(1);
    add_marker(7);
    add_idle(10);

    // period 4 ends with a frame end at sample 100 of its third chirp, which the first chirp of period 5 cuts
    for (int slot = 0; slot < bound(7); slot++)
      add_frame(4, slot);
    void'(add_chirp(chirp_pool(STYLE_MIXED, 4, 7, 0), 0));
    void'(add_chirp(chirp_pool(STYLE_MIXED, 4, 7, 1), 1));
    void'(add_chirp(chirp_pool(STYLE_MIXED, 4, 7, 2), 2, 101, 100));
    add_marker(8);
    add_idle(200);
    for (int slot = 0; slot < bound(8); slot++) begin
      add_frame(5, slot);
      if (slot == 0)
        add_marker(9);
    end
    expect_report(5);

    wait_marker(1);
    wait_cycles(64);
    framing_check(FRAMING, 0, 1, 0, 1, 1);

    wait_marker(2);
    wait_cycles(1200);
    expect_status(5'b01000, 5'b01111);
    framing_check(DROPPED, 1, 1, 0, 2, 2);
    add_error_request(0, 1);
    wait_requests();
    wait_cycles(20);
    framing_check(DMA, 1, 1, 1, 3, 3);

    wait_marker(3);
    wait_cycles(64);
    framing_check(FRAMING, 1, 2, 1, 4, 4);

    wait_marker(4);
    wait_cycles(1200);
    framing_check(DROPPED, 2, 2, 1, 5, 5);

    wait_marker(5);
    wait_cycles(64);
    framing_check(FRAMING, 2, 3, 1, 6, 6);

    wait_marker(6);
    wait_cycles(1200);
    framing_check(DROPPED, 3, 3, 1, 7, 7);

    wait_report(period);
    drain_all(1, 3);

    wait_marker(7);
    wait_cycles(64);
    framing_check(FRAMING, 3, 5, 1, 9, 9);
    wait_requests();

    wait_marker(8);
    wait_cycles(64);
    framing_check(FRAMING, 3, 6, 1, 10, 10);
    wait_marker(9);
    wait_cycles(64);
    framing_check(FRAMING | DROPPED, 4, 7, 1, 11, 12);

    wait_report(period);
    drain_all(1, 5);
    wait_requests();
    wait_ingest();

    expect_status(5'b00000);
    expect_counters(0, 4, 7, 1);
    cfg_sync();
    if (frames_sent != 48)
      fail($sformatf("bench: %0d frames sent, expected 48", frames_sent));
  endtask

  // Periods that no chirp of theirs reaches the writer, because they hold only stray samples or only chirps cut
  // short. Each has framing errors, so each ends with one dropped tile, counted when the first chirp of a later
  // period reaches the writer, and the whole periods after it are reported as usual.

  // cycles that the framing run adds for these cases
  localparam int EMPTY_PERIODS_LIMIT = 200000;

  // frames of samples with no chirp open, the last sample of each carrying ing_frame_end
  function automatic void add_stray_frames(int frames, int samples);
    for (int frame = 0; frame < frames; frame++)
      for (int index = 0; index < samples; index++)
        push_command(COMMAND_SAMPLE, 0, 0, random_below(4), index == samples - 1, random_word());
    bench_frames += frames;
  endfunction

  // a period of 120-sample chirps, each ending its frame on sample 60 and cut by the next ing_first
  function automatic void add_cut_period(int period);
    if (bench_frames != period * 8)
      fail($sformatf("bench: frame %0d queued as the start of period %0d", bench_frames, period));
    for (int slot = 0; slot < bound(8); slot++)
      void'(add_chirp(chirp_pool(STYLE_MIXED, period, slot, slot % 4), slot % 4, 120, 60));
  endfunction

  // a core reset between cases, once the lane has finished the previous one
  task automatic restart_case();
    wait_requests();
    wait_ingest();
    cfg_sync();
    wait_cycles(600);
    apply_reset(4);
    clear_records();
    bench_frames = 0;
    frames_sent = 0;
    error_pulses = 0;
    wait_cycles(4);
  endtask

  function automatic void expect_case_counters(logic [31:0] bits, int dropped, int framing, string note);
    read_expect(ERROR_STATUS_ADDRESS, bits, note);
    read_expect(DROPPED_TILES_ADDRESS, 32'(dropped), note);
    read_expect(FRAMING_ERRORS_ADDRESS, 32'(framing), note);
    read_expect(DMA_ERRORS_ADDRESS, 32'h0, note);
  endfunction

  // counters once the first chirp of a period has reached the writer, and before that period is reported
  task automatic check_first_chirp(input int period, input int dropped, input int framing, input string name);
    wait_written(period_chirp[period][0][channel_of(8 * period, 0)]);
    if (reported.size() != 0)
      fail($sformatf("bench: period %0d was reported before its first chirp was checked (%s)", period, name));
    expect_case_counters(FRAMING | DROPPED, dropped, framing,
                         $sformatf(" once the first chirp of period %0d has reached the writer (%s)", period, name));
    cfg_sync();
  endtask

  // counters, tile states and error pulses at the end of a case
  task automatic check_case_end(input int dropped, input int framing, input string name);
    expect_status(5'b00000);
    expect_case_counters(FRAMING | DROPPED, dropped, framing, $sformatf(" at the end (%s)", name));
    cfg_sync();
    if (error_pulses < framing || error_pulses > framing + dropped)
      fail($sformatf("%0d seq_error pulses, expected %0d to %0d (%s)", error_pulses, framing, framing + dropped,
                     name));
    $display("empty periods, %s: checked against %0d dropped tiles and %0d framing errors, %0d tile reports so far",
             name, dropped, framing, tile_reports);
  endtask

  task automatic test_empty_periods();
    int period;

    // period 1 holds eight frames of 100 stray samples between whole periods 0 and 2, which both use tile 0
    restart_case();
    add_period(0);
    expect_report(0);
    wait_report(period);
    drain_all(0, 0);
    wait_requests();
    add_stray_frames(8, 100);
    add_period(2);
    expect_report(2);
    check_first_chirp(2, 1, 800, "stray samples in period 1");
    wait_report(period);
    drain_all(0, 2);
    wait_requests();
    check_case_end(1, 800, "stray samples in period 1");

    // every chirp cut short in period 1, and again in periods 3 and 4
    restart_case();
    add_period(0);
    expect_report(0);
    wait_report(period);
    drain_all(0, 0);
    wait_requests();
    add_cut_period(1);
    add_period(2);
    expect_report(2);
    check_first_chirp(2, 1, 16, "cut chirps in period 1");
    wait_report(period);
    drain_all(0, 2);
    wait_requests();
    add_cut_period(3);
    add_cut_period(4);
    add_period(5);
    expect_report(5);
    check_first_chirp(5, 3, 48, "cut chirps in periods 1, 3 and 4");
    wait_report(period);
    drain_all(1, 5);
    wait_requests();
    check_case_end(3, 48, "cut chirps in periods 1, 3 and 4");

    // an empty first period after reset
    restart_case();
    add_stray_frames(8, 3);
    add_period(1);
    add_period(2);
    expect_report(1);
    expect_report(2);
    check_first_chirp(1, 1, 24, "empty period 0");
    wait_report(period);
    drain_all(1, 1);
    wait_report(period);
    drain_all(0, 2);
    wait_requests();
    check_case_end(1, 24, "empty period 0");

    // 68,536 frame ends on stray samples make 8,567 empty periods, more than the period number's eight bits
    // tell apart, and FRAMING_ERRORS saturates. The bench counts the whole periods after them from 1, which has
    // the parity of period 8,567 and so its tile.
    restart_case();
    add_stray_frames(68536, 1);
    bench_frames = 8;
    add_period(1);
    add_period(2);
    expect_report(1);
    expect_report(2);
    check_first_chirp(1, 8567, 65535, "8,567 empty periods");
    wait_report(period);
    drain_all(1, 1);
    wait_report(period);
    drain_all(0, 2);
    wait_requests();
    expect_status(5'b00000);
    expect_case_counters(FRAMING | DROPPED, 8567, 65535, " at the end (8,567 empty periods)");
    cfg_sync();
    if (error_pulses < 68536 || error_pulses > 68536 + 8567)
      fail($sformatf("%0d seq_error pulses, expected %0d to %0d (8,567 empty periods)", error_pulses, 68536,
                     68536 + 8567));
    if (frames_sent != 68552)
      fail($sformatf("bench: %0d frames sent, expected 68552", frames_sent));
    $display("empty periods, 8,567 empty periods: checked after %0d frames, %0d tile reports so far", frames_sent,
             tile_reports);
  endtask

  // Sweeps the cycle of an RW1C clear of one ERROR_STATUS bit against an event that sets it. The bit must end
  // set when the clear comes no later than the event in the lane's own time, and clear otherwise, so along the
  // offsets it must go from set to clear exactly once.
  task automatic sweep_clear(input logic [31:0] bit_mask, input int lowest, input int highest);
    int     offsets [$];
    bit     outcomes [$];
    longint event_cycle;
    longint base;
    int     clear;
    int     read;
    int     changes;
    for (int offset = lowest; offset <= highest; offset++) begin
      wait_requests(400);
      wait_ingest(400);
      cfg_sync();
      wait_cycles(8);
      step();
      base = cycle + 12;
      if (bit_mask == DMA) begin
        add_error_request(0, 0, base);
      end else begin
        add_idle(11);
        add_stray(1);
      end
      clear = cfg_post(1, ERROR_STATUS_ADDRESS, bit_mask, base + offset);
      cfg_sync();
      wait_requests(400);
      wait_cycles(24);
      event_cycle = (bit_mask == DMA) ? last_request_launch : base;
      offsets.push_back(int'(cfg_launched_at[clear] - event_cycle));
      read = cfg_post(0, ERROR_STATUS_ADDRESS, 0);
      cfg_sync();
      outcomes.push_back((cfg_result[read] & bit_mask) != 0);
    end

    changes = 0;
    for (int index = 1; index < offsets.size(); index++) begin
      if (offsets[index] <= offsets[index - 1])
        fail("bench: sweep offsets are not increasing");
      if (outcomes[index] != outcomes[index - 1]) begin
        changes++;
        if (outcomes[index])
          fail($sformatf("ERROR_STATUS bit 0x%0h: a clear at offset %0d leaves it set, at offset %0d clears it",
                         bit_mask, offsets[index], offsets[index - 1]));
        else
          $display("sweep: ERROR_STATUS bit 0x%0h stays set for a clear up to %0d cycles after the event", bit_mask,
                   offsets[index - 1]);
      end
    end
    if (changes != 1 || !outcomes[0])
      fail($sformatf("ERROR_STATUS bit 0x%0h: %0d changes over offsets %0d to %0d, expected one from set to clear",
                     bit_mask, changes, offsets[0], offsets[offsets.size() - 1]));
    write_register(ERROR_STATUS_ADDRESS, 32'h7);
    cfg_sync();
  endtask

  task automatic test_registers();
    logic [9:0] unused [14] = '{10'h006, 10'h007, 10'h009, 10'h00a, 10'h00b, 10'h012, 10'h013, 10'h018, 10'h01f,
                                10'h080, 10'h0ff, 10'h140, 10'h200, 10'h3ff};
    logic [9:0] fixed [12] = '{LANE_VERSION_ADDRESS, LANE_STATUS_ADDRESS, ERROR_STATUS_ADDRESS,
                               DROPPED_TILES_ADDRESS, FRAMING_ERRORS_ADDRESS, DMA_ERRORS_ADDRESS, 10'h00c, 10'h00d,
                               10'h00e, 10'h00f, EXCISE_THRESHOLD_ADDRESS, EXCISE_GUARD_ADDRESS};
    logic [9:0] excise [6] = '{10'h010, 10'h011, 10'h014, 10'h015, 10'h016, 10'h017};
    int period;
    int slot;
    int chan;
    int counts [3];
    int dma_errors;
    start(TABLE_BASE, 0);
    pool_offset = 31;

    // reset values
    expect_reset_values();
    foreach (excise[index])
      read_expect(excise[index], 32'h0);
    foreach (unused[index])
      read_expect(unused[index], 32'h0);

    // writes to read-only, reserved and unused addresses change nothing
    foreach (fixed[index])
      write_register(fixed[index], 32'hffff_ffff);
    foreach (excise[index])
      write_register(excise[index], random_word() | 32'h1);
    foreach (unused[index])
      write_register(unused[index], random_word() | 32'h1);
    expect_reset_values();
    foreach (excise[index])
      read_expect(excise[index], 32'h0);
    foreach (unused[index])
      read_expect(unused[index], 32'h0);
    cfg_sync();
    expect_error_pulses(0, 0);

    // DEBUG_ADDR holds [10:8] and [7:0]
    write_register(DEBUG_ADDR_ADDRESS, 32'h0000_05a3);
    read_expect(DEBUG_ADDR_ADDRESS, 32'h0000_05a3);
    write_register(DEBUG_ADDR_ADDRESS, 32'hffff_f85c);
    read_expect(DEBUG_ADDR_ADDRESS, 32'h0000_005c, " (bits [31:11] read as zero)");
    cfg_sync();

    // the window table, with junk in bits [31:24]
    program_table(TABLE_BASE, 1, 1);
    expect_table_words(TABLE_BASE, table_words);
    cfg_sync();

    // requests to tiles that are not held
    add_error_request(0, 1);
    add_error_request(1, 0);
    add_error_request(0, 0);
    wait_requests();
    wait_cycles(20);
    expect_status(5'b00000);
    expect_counters(DMA, 0, 0, 3);
    cfg_sync();
    expect_error_pulses(3, 3);
    write_register(ERROR_STATUS_ADDRESS, FRAMING | DROPPED);
    read_expect(ERROR_STATUS_ADDRESS, DMA);
    write_register(ERROR_STATUS_ADDRESS, DMA);
    read_expect(ERROR_STATUS_ADDRESS, 0);
    cfg_sync();
    dma_errors = 3;

    // a clear against a new event in a sweep of cycles
    sweep_clear(DMA, -8, 14);
    dma_errors += 23;
    expect_counters(0, 0, 0, dma_errors);
    cfg_sync();
    expect_error_pulses(dma_errors, dma_errors);

    // two periods; tile 0 is read and checked while period 1 streams in, and the table changes in period 1
    add_period(0);
    for (int slot_index = 0; slot_index < bound(8); slot_index++) begin
      if (slot_index == 3)
        add_marker(1);
      add_frame(1, slot_index);
    end
    expect_report(0);
    expect_report(1);

    wait_report(period);
    shuffle_order();
    add_drain(0, 0, 0, 199, 0);
    add_error_request(1, 1);
    add_drain(0, 0, 200, 511, 1);
    dma_errors++;
    while (error_responses < dma_errors)
      step();
    expect_status(5'b01001);
    cfg_sync();

    // debug reads beside the drain and the writer
    for (int index = 0; index < bound(16); index++) begin
      slot = random_below(8);
      chan = random_below(4);
      expect_bank_word(0, period_chirp[0][slot][chan], slot, chan, random_below(32));
    end
    cfg_sync();
    for (int slot_index = 0; slot_index < bound(2); slot_index++) begin
      for (int chan_index = 0; chan_index < bound(4); chan_index++) begin
        wait_written(period_chirp[1][slot_index][chan_index]);
        expect_bank_word(1, period_chirp[1][slot_index][chan_index], slot_index, chan_index, random_below(32));
      end
    end
    cfg_sync();

    // the rectangular table from slot 3 of period 1 on
    wait_marker(1);
    program_table(TABLE_ALTERNATE, 0);
    expect_table_words(TABLE_ALTERNATE, 4);
    cfg_sync();

    wait_report(period);
    counts = '{0, 0, 0};
    for (int slot_index = 0; slot_index < bound(8); slot_index++)
      for (int chan_index = 0; chan_index < bound(4); chan_index++)
        counts[table_of_chirp(record_end[period_chirp[1][slot_index][chan_index]]) + 1]++;
    $display("period 1: %0d chirps with the base table, %0d with the rectangular table, %0d unchecked while the table changed",
             counts[1], counts[2], counts[0]);
    if (counts[1] < 8 || counts[2] < 8)
      fail("bench: the table change does not leave enough chirps on either table");
    drain_all(1, 1);
    wait_requests();
    for (int slot_index = 4; slot_index < bound(8); slot_index++) begin
      chan = random_below(4);
      expect_bank_word(1, period_chirp[1][slot_index][chan], slot_index, chan, random_below(32));
    end
    cfg_sync();

    // released tiles answer with errors
    expect_status(5'b00000);
    cfg_sync();
    add_error_request(0, 1);
    add_error_request(1, 0);
    dma_errors += 2;
    wait_requests();
    wait_cycles(20);
    expect_counters(DMA, 0, 0, dma_errors);
    clear_status(DMA);
    cfg_sync();

    // the same sweep with samples outside any chirp
    sweep_clear(FRAMING, -8, 14);
    expect_counters(0, 0, 23, dma_errors);
    expect_status(5'b00000);
    cfg_sync();
    expect_error_pulses(dma_errors + 23, dma_errors + 23);
  endtask

  // accesses raced against a reset

  localparam int RACE_WINDOW_WRITE = 0;
  localparam int RACE_WINDOW_READ = 1;
  localparam int RACE_REGISTER_READ = 2;
  localparam int RACE_OFFSETS = 9;

  logic [23:0] race_table [64];

  // One access, with rst_n low from offset cycles after its cfg_valid for the given number of cycles. A write
  // counts as performed exactly when its cfg_done came, and a read that completes is checked as it completes.
  task automatic race_reset(input int kind, input int offset, input int length, output bit done);
    int          word;
    logic [23:0] new_word;
    logic [10:0] location;
    longint      launch;
    int          slot;
    string       what;
    word = random_below(64);
    new_word = 24'(random_word());
    if (new_word == race_table[word])
      new_word = ~new_word;
    location = 11'(random_word()) | 11'h001;
    if (kind == RACE_REGISTER_READ)
      write_register(DEBUG_ADDR_ADDRESS, {21'h0, location});
    cfg_sync();
    wait_cycles(2);

    launch = cycle + 2;
    case (kind)
      RACE_WINDOW_WRITE:
        slot = cfg_post(1, WINDOW_ADDRESS + 10'(word), {8'(random_word()), new_word}, launch);
      RACE_WINDOW_READ:
        slot = cfg_post(0, WINDOW_ADDRESS + 10'(word), random_word(), launch, CHECK_VALUE, {8'h00, race_table[word]},
                        '1, $sformatf(" across a reset from offset %0d", offset));
      default:
        slot = cfg_post(0, DEBUG_ADDR_ADDRESS, random_word(), launch, CHECK_VALUE, {21'h0, location}, '1,
                        $sformatf(" across a reset from offset %0d", offset));
    endcase
    while (cycle < launch + offset - 1)
      step();
    apply_reset(length);
    cfg_sync();
    if (cfg_launched_at[slot] != launch)
      fail($sformatf("bench: raced access launched in cycle %0d, planned for %0d", cfg_launched_at[slot], launch));
    done = cfg_finished[slot];

    // after the reset
    wait_cycles(2);
    if (kind == RACE_WINDOW_WRITE && done)
      race_table[word] = new_word;
    if (kind == RACE_WINDOW_READ)
      what = "read";
    else if (done)
      what = "write that reported cfg_done";
    else
      what = "write without cfg_done";
    if (kind == RACE_REGISTER_READ)
      read_expect(DEBUG_ADDR_ADDRESS, 32'h0, " after a reset");
    else
      read_expect(WINDOW_ADDRESS + 10'(word), {8'h00, race_table[word]},
                  $sformatf(" after a %0d-cycle reset from offset %0d of a %s", length, offset, what));
    cfg_sync();
  endtask

  // every kind of access at offsets 0 to 8 against resets of 2, 3 and 5 cycles
  task automatic race_sweep();
    int    lengths [3] = '{2, 3, 5};
    string names [3] = '{"window write", "window read", "register read"};
    string pattern;
    bit    done;
    int    completed;
    int    total;
    int    races;
    for (int word = 0; word < 64; word++)
      race_table[word] = window_word(table_initial, word);
    for (int kind = 0; kind < 3; kind++) begin
      total = 0;
      races = 0;
      for (int length_index = 0; length_index < 3; length_index++) begin
        pattern = "";
        completed = 0;
        for (int offset = 0; offset < bound(RACE_OFFSETS); offset++) begin
          race_reset(kind, offset, lengths[length_index], done);
          pattern = {pattern, done ? "d" : "-"};
          completed += done;
          races++;
        end
        total += completed;
        $display("reset race, %s, %0d-cycle reset, offsets 0 to %0d: %s (%0d completed)", names[kind],
                 lengths[length_index], RACE_OFFSETS - 1, pattern, completed);
      end
      if (total == 0 || total == races)
        fail($sformatf("bench: the %s raced against resets always or never completed", names[kind]));
    end
  endtask

  task automatic test_reset();
    int          period;
    int          slot;
    int          chan;
    int          group;
    int          saved_bank [12];
    int          saved_address [12];
    logic [127:0] saved_word [12];
    logic [10:0] location;
    bit          known;
    longint      reset_edge;
    longint      first_cycle;
    int          in_flight;
    int          first_read;
    logic [127:0] kept_word;
    logic [127:0] new_word;
    logic [127:0] read_word;
    int          debug_write;
    int          reads [4];
    start(TABLE_BASE);
    pool_offset = 41;
    add_period(0);
    for (int slot_index = 0; slot_index < bound(8); slot_index++) begin
      if (slot_index == 4)
        add_marker(1);
      add_frame(1, slot_index);
    end
    expect_report(0);
    wait_report(period);

    // bank words of period 1 frames 0 to 2, written by now
    wait_marker(1);
    wait_cycles(100);
    for (int index = 0; index < bound(12); index++) begin
      slot = random_below(3);
      chan = random_below(4);
      group = random_below(32);
      location = bank_location(1, chan, slot, group);
      saved_bank[index] = location[10:8];
      saved_address[index] = location[7:0];
      saved_word[index] = expected_word(period_chirp[1][slot][chan], group, known);
    end

    // word of group 0 in tile 0 where the first chirp after the reset goes
    kept_word = expected_word(period_chirp[0][0][channel_of(0, 0)], 0, known);

    // responses in flight and requests queued in the lane
    credit_mode = CREDIT_RANDOM;
    credit_percent = 50;
    shuffle_order();
    add_drain(0, 0, 0, 15, 0);
    for (int count = 0; !(beat_count == 2 && request_queue.size() == 0 && outstanding.size() >= 3); count++) begin
      step();
      if (count > 2000)
        timeout("responses in flight");
    end

    // A two-cycle reset in mid-chirp. A register read starts in the cycle in which rst_n falls and is taken, but
    // cannot complete. In the first cycle in which the lane is out of reset a chirp starts, a request is
    // queued and a register read starts.
    reset_edge = cycle + 2;
    first_cycle = reset_edge + 3;
    ingest_queue.delete();
    command_active = 0;
    request_queue.delete();
    clear_records();
    bench_frames = 0;
    expected_reports.delete();
    reported.delete();
    add_idle(1);
    for (int index = 0; index < bound(3); index++)
      push_command(COMMAND_SAMPLE, 0, 1'(random_word()), random_below(4), 1'(random_word()), random_word());
    pool_offset = 43;
    add_period(0);
    expect_report(0);
    add_error_request(0, 1, first_cycle);
    in_flight = cfg_post(0, LANE_STATUS_ADDRESS, 0, reset_edge);
    first_read = cfg_post(0, LANE_STATUS_ADDRESS, 0, first_cycle, CHECK_VALUE, 32'h0, '1,
                          " in the first cycle after reset");
    step();
    apply_reset(2);
    if (cycle + 1 != first_cycle)
      fail("bench: reset timing");
    credit_mode = CREDIT_HIGH;
    error_pulses = 0;
    step();
    frames_sent = 0;
    cfg_sync();
    if (cfg_finished[in_flight] || cfg_launched_at[in_flight] != reset_edge)
      fail($sformatf("the read launched in cycle %0d, as rst_n fell, completed %b, expected it cut",
                     cfg_launched_at[in_flight], cfg_finished[in_flight]));
    if (!cfg_finished[first_read] || cfg_launched_at[first_read] != first_cycle)
      fail("bench: the read after reset did not start in the first cycle");
    if (record_start[0] != first_cycle)
      fail("bench: the chirp after reset did not start in the first cycle");
    wait_requests(200);
    $display("request after reset sent %0d cycles after the first cycle out of reset",
             last_request_launch - first_cycle);
    wait_cycles(20);
    expect_status(5'b00000);
    expect_counters(DMA, 0, 0, 1);
    cfg_sync();
    expect_error_pulses(1, 1);

    // Late in the read-out of the first chirp after the reset, its group 0 word holds either the word kept
    // through the reset or the chirp's own, and nothing that the FFT's delays held before the reset.
    location = bank_location(0, channel_of(0, 0), 0, 0);
    debug_write = cfg_post(1, DEBUG_ADDR_ADDRESS, {21'h0, location}, first_cycle + 256 + 230);
    for (int quarter = 0; quarter < 4; quarter++)
      reads[quarter] = cfg_post(0, DEBUG_DATA_ADDRESS + 10'(quarter), random_word());
    cfg_sync();
    if (cfg_launched_at[debug_write] != first_cycle + 256 + 230)
      fail($sformatf("bench: the debug read planned for cycle %0d started in cycle %0d", first_cycle + 256 + 230,
                     cfg_launched_at[debug_write]));
    for (int quarter = 0; quarter < 4; quarter++)
      read_word[32*quarter +: 32] = cfg_result[reads[quarter]];
    new_word = expected_word(0, 0, known);
    if (!known)
      fail("bench: the first chirp after the reset is not known");
    if (kept_word === new_word)
      fail("bench: the first chirps before and after the reset leave the same word");
    if (read_word !== kept_word && read_word !== new_word)
      fail($sformatf("bank %0d word 0x%02h reads %032h in the first read-out after reset, expected %032h or %032h",
                     location[10:8], location[7:0], read_word, kept_word, new_word));
    else
      $display("bank word of the first chirp after reset, read in cycle %0d: the %s word", cfg_launched_at[debug_write],
               (read_word === kept_word) ? "kept" : "new");
    debug_words_checked++;

    // the banks keep their words through the reset
    for (int index = 0; index < bound(12); index++)
      debug_check(saved_bank[index], saved_address[index], CHECK_VALUE, saved_word[index], "written before the reset");
    cfg_sync();

    // period 0 after reset, with the window table kept through the reset
    wait_report(period);
    shuffle_order();
    add_drain(0, 0, 0, 255, 0);
    wait_requests();
    expect_status(5'b00001);
    cfg_sync();

    // a longer reset with tile 0 held
    apply_reset(6);
    error_pulses = 0;
    wait_cycles(4);
    expect_reset_values();
    cfg_sync();
    add_error_request(0, 1);
    add_error_request(1, 1);
    wait_requests();
    wait_cycles(20);
    expect_counters(DMA, 0, 0, 2);
    cfg_sync();

    // accesses cut or completed by a reset, which raise no error event
    race_sweep();
    expect_error_pulses(2, 2);
  endtask

  // run control

  string test;
  bit    finishing = 0;
  bit    running = 0;
  bit    finished = 0;

  function automatic void finish_test();
    if (finishing)
      return;
    finishing = 1;
    if (failures == 0) begin
      if (ingest_queue.size() != 0)
        fail("ingest queue not empty at the end");
      if (request_queue.size() != 0 || outstanding.size() != 0 || beat_count != 0)
        fail("requests left at the end");
      if (cfg_queue.size() != 0 || cfg_pending)
        fail("register accesses left at the end");
      if (expected_reports.size() != 0)
        fail($sformatf("%0d periods never reported", expected_reports.size()));
    end
    $display("test %s: %0d cycles, %0d requests, %0d responses (%0d errors), %0d samples checked, %0d bank words, %0d tile reports, %0d error pulses, first beat %0d to %0d cycles",
             test, cycle, requests_sent, responses_done, error_responses, samples_checked, debug_words_checked,
             tile_reports, error_pulses, latency_min, latency_max);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  initial begin
    int seed;
    longint limit;
    failures = 0;
    for (int index = 0; index < MARKERS; index++)
      marker_cycle[index] = -1;
    for (int index = 0; index < CFG_SLOTS; index++) begin
      cfg_finished[index] = 0;
      cfg_abandoned[index] = 0;
      cfg_result[index] = '0;
      cfg_launched_at[index] = -1;
      cfg_done_at[index] = -1;
      cfg_frames_low[index] = 0;
    end
    table_initial = TABLE_BASE;
    table_changes = 0;
    clear_records();

    if (!$value$plusargs("test=%s", test))
      test = "stream";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    load_vectors();

    case (test)
      "stream": limit = 50000;
      "burst_end": limit = 30000;
      "gaps": limit = 50000;
      "backpressure": limit = 60000;
      "full_scale": limit = 30000;
      "overrun": limit = 60000;
      "framing": limit = 70000;
      "registers": limit = 50000;
      "reset": limit = 40000;
      default: begin
        fail($sformatf("unknown test %s", test));
        limit = 10;
      end
    endcase
    if (test == "framing")
      limit += EMPTY_PERIODS_LIMIT;
    running = 1;
    while (!aborting && !finished && cycle < limit)
      @(posedge clk);
    if (cycle >= limit)
      fail($sformatf("watchdog: test %s still running after %0d cycles", test, limit));
    if (finished)
      wait_cycles(20);
    finish_test();
  end

  // each run in a process of its own

  initial begin
    wait (running);
    if (test == "stream") begin
      test_stream();
      finished = 1;
    end
  end

  initial begin
    wait (running);
    if (test == "burst_end") begin
      test_burst_end();
      finished = 1;
    end
  end

  initial begin
    wait (running);
    if (test == "gaps") begin
      test_gaps();
      finished = 1;
    end
  end

  initial begin
    wait (running);
    if (test == "backpressure") begin
      test_backpressure();
      finished = 1;
    end
  end

  initial begin
    wait (running);
    if (test == "full_scale") begin
      test_full_scale();
      finished = 1;
    end
  end

  initial begin
    wait (running);
    if (test == "overrun") begin
      test_overrun();
      finished = 1;
    end
  end

  initial begin
    wait (running);
    if (test == "framing") begin
      test_framing();
      test_empty_periods();
      finished = 1;
    end
  end

  initial begin
    wait (running);
    if (test == "registers") begin
      test_registers();
      finished = 1;
    end
  end

  initial begin
    wait (running);
    if (test == "reset") begin
      test_reset();
      finished = 1;
    end
  end

endmodule
