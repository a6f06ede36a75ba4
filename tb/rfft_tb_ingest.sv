module rfft_tb_ingest
  import rfft_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_ready,
  output logic [7:0]   ing_valid,
  output logic [255:0] ing_data,
  output logic [7:0]   ing_first,
  output logic [15:0]  ing_chan,
  output logic [7:0]   ing_frame_end
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ITEM_CHIRP = 0;
  localparam int ITEM_IDLE = 1;
  localparam int ITEM_STRAY = 2;

  typedef struct {
    int kind;
    int chirp;
    int chan;
    int length;
    int end_index;
    int count;
    int gap_percent;
  } item_t;

  item_t schedule [LANES][$];
  item_t next_schedule [LANES][$];

  // lane drive state
  bit     busy [LANES];
  item_t  current [LANES];
  int     position [LANES];
  int     idle_left [LANES];

  // lane framing state, as the interface defines it
  bit     chirp_open [LANES];
  int     chirp_count [LANES];
  int     chirp_period [LANES];
  int     chirp_slot [LANES];
  int     chirp_chan [LANES];
  int     chirp_id [LANES];
  bit [3:0] channels_seen [LANES];

  // full-rate window of every lane
  longint first_sample_cycle [LANES];
  longint last_sample_cycle [LANES];
  longint samples_sent [LANES];

  // restart after a core reset
  int     restart_state;
  bit     restart_keeps_stream;
  longint restart_cycle;
  event   core_restarted;

  function automatic void clear_state();
    for (int lane = 0; lane < lanes; lane++) begin
      busy[lane] = 0;
      position[lane] = 0;
      idle_left[lane] = 0;
    end
    clear_framing();
  endfunction

  initial begin
    ing_valid = '0;
    ing_data = '0;
    ing_first = '0;
    ing_chan = '0;
    ing_frame_end = '0;
    restart_state = 0;
    restart_keeps_stream = 0;
    clear_state();
  end

  // program building
  function automatic void add_chirp(int lane, int chirp, int chan, int length = 256, int end_index = -1,
                                    int gap_percent = 0, bit later = 0);
    item_t item;
    item.kind = ITEM_CHIRP;
    item.chirp = chirp;
    item.chan = chan;
    item.length = length;
    item.end_index = end_index;
    item.count = 0;
    item.gap_percent = gap_percent;
    if (later)
      next_schedule[lane].push_back(item);
    else
      schedule[lane].push_back(item);
  endfunction

  function automatic void add_idle(int lane, int cycles, bit later = 0);
    item_t item;
    if (cycles <= 0)
      return;
    item.kind = ITEM_IDLE;
    item.chirp = 0;
    item.chan = 0;
    item.length = 0;
    item.end_index = -1;
    item.count = cycles;
    item.gap_percent = 0;
    if (later)
      next_schedule[lane].push_back(item);
    else
      schedule[lane].push_back(item);
  endfunction

  function automatic void add_stray(int lane, int samples, bit later = 0, int end_index = -1);
    item_t item;
    item.kind = ITEM_STRAY;
    item.chirp = 1;
    item.chan = 0;
    item.length = 0;
    item.end_index = end_index;
    item.count = samples;
    item.gap_percent = 0;
    if (later)
      next_schedule[lane].push_back(item);
    else
      schedule[lane].push_back(item);
  endfunction

  function automatic bit idle();
    for (int lane = 0; lane < lanes; lane++)
      if (busy[lane] || schedule[lane].size() != 0)
        return 0;
    return 1;
  endfunction

  // the next program starts in the first cycle in which the core is out of reset
  function automatic void arm_restart();
    restart_state = 1;
    restart_keeps_stream = 0;
  endfunction

  // the stream runs on through the core reset, and the lanes see it from their first cycle out of reset as if
  // it started there, so the framing model starts afresh in that cycle
  function automatic void arm_realign();
    restart_state = 1;
    restart_keeps_stream = 1;
  endfunction

  function automatic void clear_framing();
    for (int lane = 0; lane < lanes; lane++) begin
      chirp_open[lane] = 0;
      chirp_count[lane] = 0;
      channels_seen[lane] = '0;
      first_sample_cycle[lane] = -1;
      last_sample_cycle[lane] = -1;
      samples_sent[lane] = 0;
    end
  endfunction

  // bench model of the framing rules: a channel counts as received when a chirp of it completes, in the frame
  // open at that moment, and an offending sample counts once whichever cases it meets
  function automatic void framing_error(int lane, int period);
    framing_expected[lane]++;
    if (period < PERIODS)
      period_bad[lane][period] = 1;
  endfunction

  function automatic void record_sample(int lane, bit first, bit frame_end, int chirp, int chan);
    bit completed;
    bit offending;
    int period;
    completed = 0;
    offending = 0;
    if (lane == 0 && first)
      lane0_chirps_started++;
    if (lane == 0 && frame_end)
      lane0_frames++;

    if (first) begin
      if (chirp_open[lane]) begin
        framing_error(lane, chirp_period[lane]);
        offending = 1;
      end
      chirp_open[lane] = 1;
      chirp_count[lane] = 0;
      chirp_period[lane] = frames_sent[lane] / 8;
      chirp_slot[lane] = frames_sent[lane] % 8;
      chirp_chan[lane] = chan;
      chirp_id[lane] = chirp;
    end

    if (chirp_open[lane]) begin
      chirp_count[lane]++;
      if (chirp_count[lane] == 256) begin
        completed = 1;
        chirp_open[lane] = 0;
        if (channels_seen[lane][chirp_chan[lane]] && !offending) begin
          framing_error(lane, chirp_period[lane]);
          offending = 1;
        end
        channels_seen[lane][chirp_chan[lane]] = 1;
        period = chirp_period[lane];
        if (period < PERIODS) begin
          sent_chirp[lane][period][chirp_slot[lane]][chirp_chan[lane]] = chirp_id[lane];
          sent_end[lane][period][chirp_slot[lane]][chirp_chan[lane]] = cycle;
        end
      end
    end else if (!first) begin
      framing_error(lane, frames_sent[lane] / 8);
      offending = 1;
    end

    if (frame_end) begin
      if ((!completed || channels_seen[lane] != 4'hf) && !offending)
        framing_error(lane, frames_sent[lane] / 8);
      frames_sent[lane]++;
      channels_seen[lane] = '0;
    end
  endfunction

  function automatic void drive_lane(int lane);
    logic [31:0] sample;
    bit first;
    bit frame_end;
    bit done;
    bit driven;

    ing_valid[lane] = 0;
    ing_first[lane] = 0;
    ing_frame_end[lane] = 0;
    done = 0;
    driven = 0;
    while (!done) begin
      if (!busy[lane]) begin
        if (schedule[lane].size() == 0)
          return;
        current[lane] = schedule[lane].pop_front();
        position[lane] = 0;
        idle_left[lane] = current[lane].count;
        busy[lane] = 1;
      end

      case (current[lane].kind)
        ITEM_IDLE: begin
          idle_left[lane]--;
          if (idle_left[lane] <= 0)
            busy[lane] = 0;
          done = 1;
        end

        ITEM_CHIRP: begin
          if (current[lane].gap_percent > 0 && position[lane] > 0 &&
              $urandom_range(99) < current[lane].gap_percent)
            return;
          sample = chirp_samples[current[lane].chirp*256 + position[lane]];
          first = (position[lane] == 0);
          frame_end = (position[lane] == current[lane].end_index);
          ing_valid[lane] = 1;
          ing_first[lane] = first;
          ing_frame_end[lane] = frame_end;
          ing_data[32*lane +: 32] = sample;
          ing_chan[2*lane +: 2] = current[lane].chan[1:0];
          record_sample(lane, first, frame_end, current[lane].chirp, current[lane].chan);
          position[lane]++;
          if (position[lane] >= current[lane].length)
            busy[lane] = 0;
          driven = 1;
          done = 1;
        end

        default: begin
          sample = chirp_samples[(7 + lane)*256 + position[lane]];
          frame_end = (position[lane] == current[lane].end_index);
          ing_valid[lane] = 1;
          ing_first[lane] = 0;
          ing_frame_end[lane] = frame_end;
          ing_data[32*lane +: 32] = sample;
          record_sample(lane, 0, frame_end, 0, 0);
          position[lane]++;
          if (position[lane] >= current[lane].count)
            busy[lane] = 0;
          driven = 1;
          done = 1;
        end
      endcase
    end

    if (!driven)
      return;
    if (first_sample_cycle[lane] < 0)
      first_sample_cycle[lane] = cycle;
    last_sample_cycle[lane] = cycle;
    samples_sent[lane]++;
  endfunction

  // inputs change on the falling edge, so the first cycle out of reset can carry a sample
  always @(negedge clk) begin
    case (restart_state)
      1: begin
        if (rst_n && !core_ready)
          restart_state = 2;
      end
      2: begin
        if (core_ready && restart_keeps_stream) begin
          clear_framing();
          clear_epoch();
          restart_cycle = cycle;
          restart_state = 0;
          ->core_restarted;
        end else if (core_ready) begin
          for (int lane = 0; lane < lanes; lane++) begin
            schedule[lane] = next_schedule[lane];
            next_schedule[lane].delete();
          end
          clear_state();
          clear_epoch();
          restart_cycle = cycle;
          restart_state = 0;
          ->core_restarted;
        end
      end
      default: ;
    endcase

    for (int lane = 0; lane < lanes; lane++)
      drive_lane(lane);
  end

endmodule
