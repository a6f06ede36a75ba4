module rfft_tb_dma
  import rfft_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_in_reset,
  output logic         noc_req_valid,
  input  logic         noc_req_ready,
  output logic [2:0]   noc_req_lane,
  output logic         noc_req_tile,
  output logic [1:0]   noc_req_chan,
  output logic [6:0]   noc_req_bin,
  output logic         noc_req_last,
  output logic [7:0]   noc_req_tag,
  input  logic         noc_rsp_valid,
  output logic         noc_rsp_ready,
  input  logic [255:0] noc_rsp_data,
  input  logic [2:0]   noc_rsp_lane,
  input  logic [7:0]   noc_rsp_tag,
  input  logic         noc_rsp_error
);

  timeunit 1ns;
  timeprecision 1ps;

  // request orders
  localparam int POLICY_WORST = 0;
  localparam int POLICY_FAST = 1;
  localparam int POLICY_RANDOM = 2;

  // response ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_NEVER = 2;
  localparam int READY_STRETCHES = 3;

  localparam int KIND_TILE = 0;
  localparam int KIND_DUPLICATE = 1;
  localparam int KIND_MANUAL = 2;
  localparam int KIND_DIRECT = 3;

  localparam int TILE_FREE = 0;
  localparam int TILE_DRAIN = 1;
  localparam int TILE_RELEASED = 2;

  typedef struct {
    int  kind;
    int  lane;
    int  tile;
    int  code;
    bit  last;
    bit  error;
    bit  tracked;
    int  tag;
  } request_t;

  // settings
  int       policy;
  bit       probe;
  bit [7:0] lane_mask;
  int       group_size;
  int       burst_length;
  int       gap_percent;
  int       duplicate_percent;
  int       ready_mode;
  int       ready_percent;
  int       pace_next [LANES];
  bit       hold_last_next [LANES];
  bit       random_order;

  // tile contexts
  int              tile_state [LANES][2];
  longint unsigned candidates [LANES][2];
  int              first_candidate [LANES][2];
  int              order [LANES][2][$];
  int              issued_codes [LANES][2][$];
  int              pace [LANES][2];
  bit              hold_last [LANES][2];
  longint          next_cycle [LANES][2];
  bit              tile_failed [LANES][2];
  int              answered [LANES][2];
  logic [255:0]    vectors [LANES][2][512];
  bit              seen [LANES][2][512];
  longint          held_cycle [LANES][2];
  longint          released_cycle [LANES][2];
  int              jobs [LANES][$];

  // requests in flight
  request_t pending [LANES][$];
  request_t manual [$];
  request_t presented;
  bit       presenting;
  bit       checking;
  int       checked_lane;
  int       low_cycles;
  int       wait_cycles;
  bit       lane_full [LANES];
  int       last_wait [LANES];
  int       slot_lane [3];
  int       slot_index;
  int       burst_left;
  int       round_robin;
  int       random_lane;
  int       random_left;
  int       tag_counter;

  // counts
  int     requests_accepted [LANES];
  int     responses_taken [LANES];
  int     error_responses [LANES];
  int     manual_requested;
  int     manual_answered;
  int     reset_conversions;
  longint reset_flush_cycle;
  bit     reset_seen;
  bit     reset_flushed;
  int     response_lanes [$];

  // order and ready checks
  int     order_history [$];
  int     order_run_lane;
  int     order_run_length;
  int     order_checked;
  int     queue_bound [LANES];
  longint reset_sample_edge;
  bit     ready_held_low;
  bit     ready_checking;
  bit     previous_waited;
  int     previous_lane;
  longint ready_checks;
  longint ready_required;

  bit trace;
  bit trace_cycles;
  initial trace = $test$plusargs("trace_noc");
  initial trace_cycles = $test$plusargs("trace_noc_cycles");

  always @(negedge clk)
    if (trace_cycles)
      $display("NOC cycle %0d: rst_n %b req valid %b lane %0d ready %b | rsp valid %b ready %b lane %0d tag %0d error %b",
               cycle, rst_n, noc_req_valid, noc_req_lane, noc_req_ready, noc_rsp_valid, noc_rsp_ready, noc_rsp_lane,
               noc_rsp_tag, noc_rsp_error);

  // response stability
  bit           last_valid;
  bit           last_ready;
  logic [255:0] last_data;
  logic [2:0]   last_lane;
  logic [7:0]   last_tag;
  logic         last_error;

  function automatic void clear_tiles();
    for (int lane = 0; lane < lanes; lane++) begin
      for (int tile = 0; tile < 2; tile++) begin
        tile_state[lane][tile] = TILE_FREE;
        order[lane][tile].delete();
        issued_codes[lane][tile].delete();
        tile_failed[lane][tile] = 0;
        answered[lane][tile] = 0;
      end
      jobs[lane].delete();
      pending[lane].delete();
    end
    for (int slot = 0; slot < 3; slot++)
      slot_lane[slot] = -1;
    order_history.delete();
    slot_index = 0;
    burst_left = burst_length;
    random_left = 0;
  endfunction

  initial begin
    noc_req_valid = 0;
    noc_req_lane = '0;
    noc_req_tile = 0;
    noc_req_chan = '0;
    noc_req_bin = '0;
    noc_req_last = 0;
    noc_req_tag = '0;
    noc_rsp_ready = 1;
    policy = POLICY_FAST;
    probe = 0;
    lane_mask = '1;
    group_size = 3;
    burst_length = 4;
    reset_flushed = 0;
    gap_percent = 0;
    duplicate_percent = 0;
    ready_mode = READY_ALWAYS;
    ready_percent = 50;
    random_order = 0;
    presenting = 0;
    checking = 0;
    wait_cycles = 0;
    round_robin = 0;
    tag_counter = 0;
    manual_requested = 0;
    order_checked = 0;
    reset_sample_edge = -1;
    ready_held_low = 0;
    ready_checking = 0;
    previous_waited = 0;
    previous_lane = 0;
    ready_checks = 0;
    ready_required = 0;
    manual_answered = 0;
    reset_conversions = 0;
    reset_seen = 0;
    last_valid = 0;
    last_ready = 0;
    for (int lane = 0; lane < lanes; lane++) begin
      pace_next[lane] = 0;
      hold_last_next[lane] = 0;
      requests_accepted[lane] = 0;
      queue_bound[lane] = 0;
      responses_taken[lane] = 0;
      lane_full[lane] = 0;
      last_wait[lane] = 0;
      error_responses[lane] = 0;
    end
    clear_tiles();
  end

  // tile reports from the register poller
  function automatic void observe(int lane, int tile, bit held);
    int codes [512];
    int swap_index;
    int swap_value;

    case (tile_state[lane][tile])
      TILE_FREE: begin
        if (!held)
          return;
        candidates[lane][tile] = 0;
        first_candidate[lane][tile] = -1;
        for (int period = PERIODS - 1; period >= 0; period--) begin
          if (period % 2 == tile && period > last_delivered[lane] && period_complete(lane, period)) begin
            candidates[lane][tile][period] = 1;
            first_candidate[lane][tile] = period;
          end
        end
        held_cycle[lane][tile] = cycle;
        if (candidates[lane][tile] == 0) begin
          fail($sformatf("lane %0d reports tile %0d held, but no complete period free of framing errors waits for it",
                         lane, tile));
          tile_state[lane][tile] = TILE_RELEASED;
          return;
        end

        for (int index = 0; index < 512; index++) begin
          codes[index] = index;
          seen[lane][tile][index] = 0;
        end
        if (random_order) begin
          for (int index = 511; index > 0; index--) begin
            swap_index = $urandom_range(index);
            swap_value = codes[index];
            codes[index] = codes[swap_index];
            codes[swap_index] = swap_value;
          end
        end
        order[lane][tile].delete();
        issued_codes[lane][tile].delete();
        for (int index = 0; index < 512; index++)
          order[lane][tile].push_back(codes[index]);
        pace[lane][tile] = pace_next[lane];
        hold_last[lane][tile] = hold_last_next[lane];
        next_cycle[lane][tile] = cycle;
        tile_failed[lane][tile] = 0;
        answered[lane][tile] = 0;
        tile_state[lane][tile] = TILE_DRAIN;
        jobs[lane].push_back(tile);
      end

      TILE_RELEASED: begin
        if (!held)
          tile_state[lane][tile] = TILE_FREE;
      end

      default: ;
    endcase
  endfunction

  function automatic void release_last(int lane, int tile);
    hold_last[lane][tile] = 0;
  endfunction

  function automatic void add_manual(int lane, int tile, int chan, int bin, bit last);
    request_t request;
    request.kind = KIND_MANUAL;
    request.lane = lane;
    request.tile = tile;
    request.code = chan*128 + bin;
    request.last = last;
    request.error = 1;
    request.tracked = 0;
    request.tag = 0;
    manual.push_back(request);
    manual_requested++;
  endfunction

  // a tracked read of one vector of a held tile, outside the tile's own order
  function automatic void add_direct(int lane, int tile, int chan, int bin);
    request_t request;
    request.kind = KIND_DIRECT;
    request.lane = lane;
    request.tile = tile;
    request.code = chan*128 + bin;
    request.last = 0;
    request.error = 0;
    request.tracked = 1;
    request.tag = 0;
    manual.push_back(request);
  endfunction

  function automatic int outstanding();
    int total;
    total = manual.size() + (presenting ? 1 : 0);
    for (int lane = 0; lane < lanes; lane++)
      total += pending[lane].size();
    return total;
  endfunction

  function automatic bit draining();
    for (int lane = 0; lane < lanes; lane++)
      for (int tile = 0; tile < 2; tile++)
        if (tile_state[lane][tile] == TILE_DRAIN)
          return 1;
    return 0;
  endfunction

  // request choice
  function automatic bit lane_has_request(int lane);
    int tile;
    if (!lane_mask[lane] || lane_full[lane] || jobs[lane].size() == 0)
      return 0;
    tile = jobs[lane][0];
    if (order[lane][tile].size() == 0)
      return 0;
    if (cycle < next_cycle[lane][tile])
      return 0;
    if (order[lane][tile].size() == 1 && hold_last[lane][tile])
      return 0;
    return 1;
  endfunction

  function automatic bit request_waiting();
    if (manual.size() != 0)
      return 1;
    for (int lane = 0; lane < lanes; lane++)
      if (lane_has_request(lane))
        return 1;
    return 0;
  endfunction

  function automatic request_t lane_request(int lane);
    request_t request;
    int tile;
    tile = jobs[lane][0];
    request.lane = lane;
    request.tile = tile;
    request.error = 0;
    request.tracked = 1;
    request.tag = 0;
    if (duplicate_percent > 0 && issued_codes[lane][tile].size() > 0 && order[lane][tile].size() > 1 &&
        $urandom_range(99) < duplicate_percent) begin
      request.kind = KIND_DUPLICATE;
      request.code = issued_codes[lane][tile][$urandom_range(issued_codes[lane][tile].size() - 1)];
      request.last = 0;
    end else begin
      request.kind = KIND_TILE;
      request.code = order[lane][tile][0];
      request.last = (order[lane][tile].size() == 1);
    end
    return request;
  endfunction

  function automatic bit lane_in_slot(int lane);
    for (int slot = 0; slot < group_size; slot++)
      if (slot_lane[slot] == lane)
        return 1;
    return 0;
  endfunction

  function automatic bit order_allows(int lane);
    int count;
    if (order_history.size() != 0 && order_run_lane == lane && order_run_length >= 4)
      return 0;
    count = 0;
    for (int index = (order_history.size() > 11) ? order_history.size() - 11 : 0; index < order_history.size(); index++)
      if (order_history[index] == lane)
        count++;
    return count < 4;
  endfunction

  function automatic int bursts_left(int lane);
    return (order[lane][jobs[lane][0]].size() + burst_length - 1) / burst_length;
  endfunction

  // the lane outside the slots that the order rule allows next and that has the most work left
  function automatic int next_slot_lane();
    int lane;
    int best;
    best = -1;
    for (int step = 0; step < LANES; step++) begin
      lane = (round_robin + step) % LANES;
      if (lane_has_request(lane) && !lane_in_slot(lane) && order_allows(lane) &&
          (best < 0 || bursts_left(lane) > bursts_left(best)))
        best = lane;
    end
    return best;
  endfunction

  function automatic bit choose(output request_t request);
    int lane;
    int best;
    int available [$];

    if (manual.size() != 0) begin
      request = manual.pop_front();
      return 1;
    end

    case (policy)
      // worst order of the interface, three lanes at a time and four requests to each in turn. At the start
      // of its burst a slot hands over to a lane outside with more work left, so the lanes finish together.
      // Fixed groups of three drained one after the other would leave the last two of eight lanes to
      // alternate, which the rule forbids.
      POLICY_WORST: begin
        for (int step = 0; step < group_size; step++) begin
          lane = slot_lane[slot_index];
          if (burst_left == burst_length) begin
            if (lane >= 0 && !lane_has_request(lane))
              lane = -1;
            best = next_slot_lane();
            if (lane < 0 || (best >= 0 && bursts_left(best) > bursts_left(lane)))
              lane = best;
            slot_lane[slot_index] = lane;
            if (lane >= 0)
              round_robin = (lane + 1) % LANES;
          end
          if (lane >= 0 && lane_has_request(lane) && order_allows(lane)) begin
            request = lane_request(lane);
            return 1;
          end
          slot_index = (slot_index + 1) % group_size;
          burst_left = burst_length;
        end
        return 0;
      end

      POLICY_RANDOM: begin
        if (gap_percent > 0 && $urandom_range(99) < gap_percent)
          return 0;
        if (random_left > 0 && lane_has_request(random_lane)) begin
          request = lane_request(random_lane);
          return 1;
        end
        for (int candidate = 0; candidate < LANES; candidate++)
          if (lane_has_request(candidate))
            available.push_back(candidate);
        if (available.size() == 0)
          return 0;
        random_lane = available[$urandom_range(available.size() - 1)];
        random_left = 1 + $urandom_range(burst_length - 1);
        request = lane_request(random_lane);
        return 1;
      end

      default: begin
        for (int step = 0; step < LANES; step++) begin
          lane = (round_robin + step) % LANES;
          if (lane_has_request(lane)) begin
            round_robin = (lane + 1) % LANES;
            request = lane_request(lane);
            return 1;
          end
        end
        return 0;
      end
    endcase
  endfunction

  // the order rule for full rate: at most four requests in a row to one lane, and at most four of any twelve
  function automatic void check_order(int lane);
    int count;
    if (order_history.size() != 0 && lane == order_run_lane) begin
      order_run_length++;
    end else begin
      order_run_lane = lane;
      order_run_length = 1;
    end
    order_history.push_back(lane);
    if (order_history.size() > 12)
      void'(order_history.pop_front());
    count = 0;
    foreach (order_history[index])
      if (order_history[index] == lane)
        count++;
    order_checked++;
    if (order_run_length > 4)
      fail($sformatf("DMA order: %0d requests in a row to lane %0d, the rule allows four", order_run_length, lane));
    else if (count > 4)
      fail($sformatf("DMA order: %0d of the last %0d requests to lane %0d, the rule allows four of twelve", count,
                     order_history.size(), lane));
  endfunction

  // bookkeeping when a request transfers
  function automatic void commit(request_t request);
    int tile;
    int lane;
    lane = request.lane;
    tile = request.tile;
    request.tag = tag_counter;
    tag_counter = (tag_counter + 1) % 256;
    requests_accepted[lane]++;

    if (request.kind == KIND_TILE || request.kind == KIND_DUPLICATE) begin
      if (request.kind == KIND_TILE) begin
        void'(order[lane][tile].pop_front());
        issued_codes[lane][tile].push_back(request.code);
        if (order[lane][tile].size() == 0) begin
          void'(jobs[lane].pop_front());
          released_cycle[lane][tile] = cycle;
        end
      end
      next_cycle[lane][tile] = cycle + pace[lane][tile];
    end

    if (policy == POLICY_WORST && (request.kind == KIND_TILE || request.kind == KIND_DUPLICATE)) begin
      check_order(lane);
      burst_left--;
      if (order[lane][tile].size() == 0 || burst_left == 0) begin
        slot_index = (slot_index + 1) % group_size;
        burst_left = burst_length;
      end
    end
    if (policy == POLICY_RANDOM && request.kind != KIND_MANUAL)
      random_left--;

    pending[lane].push_back(request);
    if (trace)
      $display("NOC %0d: request lane %0d tag %0d tile %0d chan %0d bin %0d last %0b%s", cycle, lane, request.tag,
               tile, request.code / 128, request.code % 128, request.last, request.error ? " (error expected)" : "");
  endfunction

  function automatic void drive_request(request_t request, bit valid);
    noc_req_valid <= valid;
    noc_req_lane <= request.lane[2:0];
    noc_req_tile <= request.tile[0];
    noc_req_chan <= request.code[8:7];
    noc_req_bin <= request.code[6:0];
    noc_req_last <= request.last;
    noc_req_tag <= tag_counter[7:0];
  endfunction

  // requests: sampled on the falling edge, driven just after the rising edge; in probe mode every transfer is
  // followed by idle cycles, and a ready that stays low through sixteen of them marks the lane just used as
  // full (a queue that forwards to its lane frees an entry again)
  initial begin
    bit taken;
    bit idle_ready;
    request_t request;
    forever begin
      @(negedge clk);
      taken = presenting && noc_req_valid && noc_req_ready;
      idle_ready = noc_req_ready;
      if (presenting && !taken)
        wait_cycles++;

      // a core reset discards every request in flight; one still presented is answered with an error
      if (!rst_n && !reset_seen) begin
        reset_seen = 1;
        reset_flushed = 0;
        reset_flush_cycle = cycle + 8;
      end
      if (reset_seen && !reset_flushed && (core_in_reset || cycle >= reset_flush_cycle)) begin
        reset_flushed = 1;
        clear_tiles();
        if (presenting && !taken) begin
          presented.kind = KIND_MANUAL;
          presented.error = 1;
          presented.tracked = 0;
          reset_conversions++;
        end
      end
      if (reset_seen && reset_flushed && rst_n)
        reset_seen = 0;

      @(posedge clk);
      if (checking) begin
        if (idle_ready) begin
          checking = 0;
        end else begin
          low_cycles++;
          if (low_cycles < 16)
            continue;
          checking = 0;
          lane_full[checked_lane] = 1;
        end
      end
      if (!taken && (presenting || !request_waiting()))
        continue;
      #(DRIVE_DELAY);
      if (taken) begin
        last_wait[presented.lane] = wait_cycles;
        commit(presented);
        presenting = 0;
        noc_req_valid <= 0;
        if (probe) begin
          checking = 1;
          low_cycles = 0;
          checked_lane = presented.lane;
          continue;
        end
      end

      if (!presenting && choose(request)) begin
        presented = request;
        presenting = 1;
        wait_cycles = 0;
        drive_request(request, 1);
      end
    end
  end

  // response ready pattern
  initial begin
    int stretch_left;
    int stretch_kind;
    bit next_ready;
    stretch_left = 0;
    stretch_kind = 0;
    forever begin
      @(posedge clk);
      case (ready_mode)
        READY_RANDOM: next_ready = ($urandom_range(99) < ready_percent);
        READY_NEVER: next_ready = 0;
        READY_STRETCHES: begin
          if (stretch_left == 0) begin
            stretch_kind = (stretch_kind + 1) % 3;
            case (stretch_kind)
              0: stretch_left = 200 + $urandom_range(600);
              1: stretch_left = 100 + $urandom_range(500);
              default: stretch_left = 50 + $urandom_range(250);
            endcase
          end
          stretch_left--;
          case (stretch_kind)
            0: next_ready = 0;
            1: next_ready = ($urandom_range(99) < ready_percent);
            default: next_ready = 1;
          endcase
        end
        default: next_ready = 1;
      endcase
      if (next_ready != noc_rsp_ready) begin
        #(DRIVE_DELAY);
        noc_rsp_ready <= next_ready;
      end
    end
  end

  // vector check against every period the tile may hold
  function automatic void check_vector(int lane, int tile, int code, logic [255:0] data);
    logic [255:0] expected;
    logic [7:0] known;
    bit match;
    int chan;
    int bin;
    chan = code / 128;
    bin = code % 128;

    if (seen[lane][tile][code] && vectors[lane][tile][code] !== data && !tile_failed[lane][tile]) begin
      fail($sformatf("lane %0d tile %0d chan %0d bin %0d: vector changed between two reads of a held tile",
                     lane, tile, chan, bin));
      tile_failed[lane][tile] = 1;
    end
    vectors[lane][tile][code] = data;
    seen[lane][tile][code] = 1;
    answered[lane][tile]++;

    for (int period = 0; period < periods; period++) begin
      if (!candidates[lane][tile][period])
        continue;
      expected = expected_vector(lane, period, chan, bin, known);
      match = 1;
      for (int slot = 0; slot < 8; slot++)
        if (known[slot] && expected[32*slot +: 32] !== data[32*slot +: 32])
          match = 0;
      if (!match)
        candidates[lane][tile][period] = 0;
    end

    if (candidates[lane][tile] == 0 && !tile_failed[lane][tile]) begin
      tile_failed[lane][tile] = 1;
      expected = expected_vector(lane, first_candidate[lane][tile], chan, bin, known);
      fail($sformatf("lane %0d tile %0d chan %0d bin %0d (period %0d): wrong or stale vector\n  expected %s\n  seen     %s",
                     lane, tile, chan, bin, first_candidate[lane][tile], hex_vector(expected), hex_vector(data)));
    end
  endfunction

  function automatic void finish_tile(int lane, int tile);
    int period;
    logic [255:0] expected;
    logic [7:0] known;
    int chan;
    int bin;

    tile_state[lane][tile] = TILE_RELEASED;
    if (tile_failed[lane][tile])
      return;
    period = -1;
    for (int index = 0; index < PERIODS; index++) begin
      if (candidates[lane][tile][index]) begin
        period = index;
        break;
      end
    end
    if (period < 0)
      return;
    for (int code = 0; code < 512; code++) begin
      if (!seen[lane][tile][code]) begin
        fail($sformatf("bench: lane %0d tile %0d released before chan %0d bin %0d was read", lane, tile,
                       code / 128, code % 128));
        return;
      end
      chan = code / 128;
      bin = code % 128;
      expected = expected_vector(lane, period, chan, bin, known);
      for (int slot = 0; slot < 8; slot++)
        if (known[slot] && expected[32*slot +: 32] === vectors[lane][tile][code][32*slot +: 32])
          bins_matched[lane][period][slot][chan][bin] = 1;
    end
    delivered[lane].push_back(period);
    last_delivered[lane] = period;
  endfunction

  // responses: every beat counted, lane order kept, word steady while it waits
  always @(negedge clk) begin
    request_t head;
    int lane;

    // a core reset discards the word on offer
    if (reset_seen || !rst_n)
      last_valid = 0;
    if (last_valid && !last_ready) begin
      if (!noc_rsp_valid)
        fail("NoC response withdrawn before it transferred");
      else if (noc_rsp_data !== last_data || noc_rsp_lane !== last_lane || noc_rsp_tag !== last_tag ||
               noc_rsp_error !== last_error)
        fail("NoC response changed before it transferred");
    end
    last_valid = (noc_rsp_valid === 1'b1);
    last_ready = (noc_rsp_ready === 1'b1);
    last_data = noc_rsp_data;
    last_lane = noc_rsp_lane;
    last_tag = noc_rsp_tag;
    last_error = noc_rsp_error;

    // while rst_n is low the NoC takes no response: at power-up the read merge holds no defined value yet
    if (noc_rsp_valid === 1'b1 && noc_rsp_ready && rst_n === 1'b1) begin
      lane = noc_rsp_lane;
      response_lanes.push_back(lane);
      if (trace)
        $display("NOC %0d: response lane %0d tag %0d error %0b data %s", cycle, lane, noc_rsp_tag, noc_rsp_error,
                 hex_vector(noc_rsp_data));
      if (pending[lane].size() == 0) begin
        fail($sformatf("NoC response for lane %0d tag %0d with no request outstanding in that lane", lane,
                       noc_rsp_tag));
      end else begin
        head = pending[lane].pop_front();
        responses_taken[lane]++;
        if (noc_rsp_tag !== head.tag[7:0])
          fail($sformatf("lane %0d: response tag %0d, expected %0d (request order)", lane, noc_rsp_tag,
                         head.tag));
        if (noc_rsp_error !== head.error)
          fail($sformatf("lane %0d tag %0d tile %0d chan %0d bin %0d: noc_rsp_error %0b, expected %0b", lane,
                         head.tag, head.tile, head.code / 128, head.code % 128, noc_rsp_error, head.error));
        if (head.kind == KIND_MANUAL)
          manual_answered++;
        if (noc_rsp_error === 1'b1) begin
          error_responses[lane]++;
          if (noc_rsp_data !== '0)
            fail($sformatf("lane %0d tag %0d: error response with nonzero data", lane, head.tag));
        end else if (head.tracked) begin
          check_vector(lane, head.tile, head.code, noc_rsp_data);
          if (head.last)
            finish_tile(lane, head.tile);
        end
      end
    end
  end

  // noc_req_ready against the table of the interface, every cycle. A request leaves its lane's queue before
  // its response exists, so requests taken less responses taken bound each queue from above, and wherever
  // that bound leaves room, ready must be high. From the second edge after the first one that samples rst_n
  // low, ready must stay low until the core leaves reset.
  always @(negedge clk) begin
    bit valid_now;
    bit ready_now;
    bit room_all;
    bit required;

    if (rst_n !== 1'b1 && reset_sample_edge < 0)
      reset_sample_edge = cycle + 1;
    if (reset_sample_edge >= 0 && cycle >= reset_sample_edge + 2 && !ready_held_low) begin
      ready_held_low = 1;
      ready_checking = 1;
    end
    valid_now = (noc_req_valid === 1'b1);
    ready_now = (noc_req_ready === 1'b1);

    if (ready_held_low) begin
      if (ready_now && rst_n !== 1'b1) begin
        fail("noc_req_ready high while rst_n is low");
      end else if (ready_now) begin
        ready_held_low = 0;
        reset_sample_edge = -1;
      end
      for (int lane = 0; lane < LANES; lane++)
        queue_bound[lane] = 0;
    end else if (ready_checking) begin
      room_all = 1;
      for (int lane = 0; lane < LANES; lane++)
        if (queue_bound[lane] >= 4)
          room_all = 0;
      required = previous_waited ? (queue_bound[previous_lane] < 4) : room_all;
      ready_checks++;
      if (required) begin
        ready_required++;
        if (!ready_now)
          fail($sformatf("noc_req_ready low after a cycle in which %s, with at most %0d requests in %s queue",
                         previous_waited ? $sformatf("a request to lane %0d waited", previous_lane) :
                         "no request waited", previous_waited ? queue_bound[previous_lane] : 3,
                         previous_waited ? "that lane's" : "any lane's"));
      end
    end

    // this cycle's transfers
    if (!ready_held_low) begin
      if (valid_now && ready_now)
        queue_bound[noc_req_lane]++;
      if (noc_rsp_valid === 1'b1 && noc_rsp_ready === 1'b1 && queue_bound[noc_rsp_lane] > 0)
        queue_bound[noc_rsp_lane]--;
    end
    previous_waited = valid_now && !ready_now;
    previous_lane = noc_req_lane;
  end

endmodule
