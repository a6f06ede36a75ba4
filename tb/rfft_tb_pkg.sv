package rfft_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 8;
  localparam int CHIRPS = 64;
  localparam int PERIODS = 12;

  // the bench changes design inputs this long after a rising edge; the simulator would otherwise let the
  // design see a value driven on the edge at that same edge
  localparam real DRIVE_DELAY = 0.1;

  // a chirp read out this many cycles after its last sample is taken as done with the table
  localparam int READ_OUT_MARGIN = 64;

  // window variants
  localparam int TABLE_BASE = 0;
  localparam int TABLE_ALTERNATE = 1;

  // model vectors
  logic [31:0] chirp_samples [CHIRPS*256];
  logic [31:0] bins_base [CHIRPS*128];
  logic [31:0] bins_alternate [CHIRPS*128];
  logic [23:0] window_base [64];
  logic [23:0] window_alternate [64];

  // core clock cycles since the start
  longint cycle;

  // loop bounds held in variables, so that these loops stay loops in the compiled bench
  int lanes = LANES;
  int periods = PERIODS;
  int slots = 8;
  int channels = 4;
  int table_length = 64;

  // failures; +failure_limit=N lets a run go on further
  int failures = 0;
  int failure_limit = 20;

  function automatic void fail(string text);
    failures++;
    if (failures > failure_limit)
      return;
    $display("ERROR at %0.3f ns (clk cycle %0d): %s", $realtime, cycle, text);
    if (failures == failure_limit) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic bit passed();
    return failures == 0;
  endfunction

  // what the ingest sent in the current core epoch
  int     sent_chirp [LANES][PERIODS][8][4];
  longint sent_end [LANES][PERIODS][8][4];
  bit     period_bad [LANES][PERIODS];
  int     frames_sent [LANES];
  int     framing_expected [LANES];
  int     lane0_chirps_started;
  int     lane0_frames;

  // window table history of each lane
  int     table_initial [LANES];
  int     table_changes [LANES];
  longint table_change_start [LANES][4];
  longint table_change_done [LANES][4];
  int     table_change_variant [LANES][4];

  // what the DMA model delivered and matched
  bit [127:0] bins_matched [LANES][PERIODS][8][4];
  int         delivered [LANES][$];
  int         last_delivered [LANES];

  function automatic void clear_epoch();
    int lane;
    int period;
    int slot;
    int chan;
    for (int index = 0; index < LANES * PERIODS * 32; index++) begin
      lane = index / (PERIODS * 32);
      period = (index / 32) % PERIODS;
      slot = (index / 4) % 8;
      chan = index % 4;
      period_bad[lane][period] = 0;
      sent_chirp[lane][period][slot][chan] = -1;
      sent_end[lane][period][slot][chan] = 0;
      bins_matched[lane][period][slot][chan] = '0;
    end
    for (lane = 0; lane < LANES; lane++) begin
      frames_sent[lane] = 0;
      framing_expected[lane] = 0;
      delivered[lane].delete();
      last_delivered[lane] = -1;
    end
    lane0_chirps_started = 0;
    lane0_frames = 0;
  endfunction

  function automatic void clear_tables();
    for (int lane = 0; lane < LANES; lane++) begin
      table_initial[lane] = TABLE_BASE;
      table_changes[lane] = 0;
    end
  endfunction

  function automatic void note_table_change(int lane, longint start, longint done, int variant);
    int index;
    index = table_changes[lane];
    if (index >= 4) begin
      fail("bench: too many window table changes");
      return;
    end
    table_change_start[lane][index] = start;
    table_change_done[lane][index] = done;
    table_change_variant[lane][index] = variant;
    table_changes[lane] = index + 1;
  endfunction

  // table used by a chirp whose last sample was sent at end_cycle, or -1 when it may have mixed tables
  function automatic int table_of_chirp(int lane, longint end_cycle);
    int variant;
    variant = table_initial[lane];
    for (int index = 0; index < table_changes[lane]; index++) begin
      if (end_cycle > table_change_done[lane][index])
        variant = table_change_variant[lane][index];
      else if (end_cycle + 256 + READ_OUT_MARGIN >= table_change_start[lane][index])
        return -1;
      else
        return variant;
    end
    return variant;
  endfunction

  function automatic bit period_complete(int lane, int period);
    if (period < 0 || period >= PERIODS)
      return 0;
    if (period_bad[lane][period])
      return 0;
    if (frames_sent[lane] < 8 * (period + 1))
      return 0;
    for (int slot = 0; slot < 8; slot++)
      for (int chan = 0; chan < 4; chan++)
        if (sent_chirp[lane][period][slot][chan] < 0)
          return 0;
    return 1;
  endfunction

  // expected doppler vector; known[n] is low where chirp n may have used a mixed table
  function automatic logic [255:0] expected_vector(int lane, int period, int chan, int bin, output logic [7:0] known);
    logic [255:0] vector;
    int chirp;
    int variant;
    vector = '0;
    known = '0;
    for (int slot = 0; slot < 8; slot++) begin
      chirp = sent_chirp[lane][period][slot][chan];
      if (chirp < 0)
        continue;
      variant = table_of_chirp(lane, sent_end[lane][period][slot][chan]);
      if (variant < 0)
        continue;
      vector[32*slot +: 32] = (variant == TABLE_ALTERNATE) ? bins_alternate[chirp*128 + bin] : bins_base[chirp*128 + bin];
      known[slot] = 1;
    end
    return vector;
  endfunction

  // samples whose every bin was delivered and matched
  function automatic longint matched_samples(int lane);
    longint total;
    total = 0;
    for (int index = 0; index < PERIODS * 32; index++)
      if (sent_chirp[lane][index / 32][(index / 4) % 8][index % 4] >= 0 &&
          &bins_matched[lane][index / 32][(index / 4) % 8][index % 4])
        total += 256;
    return total;
  endfunction

  function automatic string hex_vector(logic [255:0] vector);
    string text;
    text = "";
    for (int slot = 7; slot >= 0; slot--)
      text = {text, $sformatf("%08h", vector[32*slot +: 32]), (slot > 0) ? "_" : ""};
    return text;
  endfunction

endpackage
