package rfft_lane_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import rfft_lane_pkg::FFT_MULTIPLIERS;

  localparam int CHIRPS = 64;
  localparam int PERIODS = 16;
  localparam int RECORDS = 512;
  localparam int MARKERS = 64;
  localparam int FAILURE_LIMIT = 20;

  // timing limits
  localparam int LATENCY_LIMIT = 6;
  localparam int REPORT_LIMIT = 2048;
  localparam int ACCESS_LIMIT = 2000;

  // a chirp whose last sample was sent this many cycles before a table write has finished its read-out
  localparam int READ_OUT_MARGIN = 64;

  // window tables
  localparam int TABLE_BASE = 0;
  localparam int TABLE_ALTERNATE = 1;

  // lane registers
  localparam logic [9:0] LANE_VERSION_ADDRESS = 10'h000;
  localparam logic [9:0] LANE_STATUS_ADDRESS = 10'h001;
  localparam logic [9:0] ERROR_STATUS_ADDRESS = 10'h002;
  localparam logic [9:0] DROPPED_TILES_ADDRESS = 10'h003;
  localparam logic [9:0] FRAMING_ERRORS_ADDRESS = 10'h004;
  localparam logic [9:0] DMA_ERRORS_ADDRESS = 10'h005;
  localparam logic [9:0] DEBUG_ADDR_ADDRESS = 10'h008;
  localparam logic [9:0] DEBUG_DATA_ADDRESS = 10'h00c;
  localparam logic [9:0] EXCISE_THRESHOLD_ADDRESS = 10'h010;
  localparam logic [9:0] EXCISE_GUARD_ADDRESS = 10'h011;
  localparam logic [9:0] EXCISE_COUNT_ADDRESS = 10'h014;
  localparam logic [9:0] WINDOW_ADDRESS = 10'h100;

  localparam logic [31:0] FRAMING = 32'd1;
  localparam logic [31:0] DROPPED = 32'd2;
  localparam logic [31:0] DMA = 32'd4;

  // model vectors
  logic [31:0] chirp_samples [CHIRPS*256];
  logic [31:0] bins_base [CHIRPS*128];
  logic [31:0] bins_alternate [CHIRPS*128];
  logic [23:0] window_base [64];
  logic [23:0] window_alternate [64];
  logic [10:0] corner_turn [2048];

  // core clock cycles, counted at the rising edge
  longint cycle;

  int failures;

  function automatic void fail(string text);
    failures++;
    $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, text);
    if (failures >= FAILURE_LIMIT) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // random numbers of the bench's own, one stream for the test and one for each driver, so the stimulus
  // depends neither on the simulator's generator nor on the order in which processes run
  localparam int STREAM_TEST = 0;
  localparam int STREAM_INGEST = 1;
  localparam int STREAM_REQUEST = 2;
  localparam int STREAM_CREDIT = 3;
  localparam int STREAM_CFG = 4;

  int unsigned random_states [5];

  function automatic void seed_random(int seed);
    for (int stream = 0; stream < 5; stream++) begin
      random_states[stream] = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9) ^ (32'(stream + 1) * 32'h85eb_ca6b);
      if (random_states[stream] == 0)
        random_states[stream] = 1;
    end
  endfunction

  function automatic int unsigned random_word(int stream = STREAM_TEST);
    int unsigned state;
    state = random_states[stream];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    random_states[stream] = state;
    return state;
  endfunction

  function automatic int random_below(int limit, int stream = STREAM_TEST);
    int unsigned bound;
    bound = limit;
    return int'(random_word(stream) % bound);
  endfunction

  function automatic int random_range(int low, int high, int stream = STREAM_TEST);
    return low + random_below(high - low + 1, stream);
  endfunction

  // vector files
  function automatic string output_file(int table_variant);
    string name;
    name = (table_variant == TABLE_ALTERNATE) ? "chirps_out_alt" : "chirps_out";
    if (FFT_MULTIPLIERS != 1)
      name = $sformatf("%s_multipliers%0d", name, FFT_MULTIPLIERS);
    return {"tests/cases/vectors/", name, ".hex"};
  endfunction

  function automatic bit file_exists(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  task automatic load_vectors();
    string names [6];
    names[0] = "tests/cases/vectors/chirps_in.hex";
    names[1] = output_file(TABLE_BASE);
    names[2] = output_file(TABLE_ALTERNATE);
    names[3] = "tests/cases/vectors/window.hex";
    names[4] = "tests/cases/vectors/window_alt.hex";
    names[5] = "tests/cases/lane/corner_turn.hex";
    foreach (names[index]) begin
      if (!file_exists(names[index])) begin
        fail($sformatf("vector file %s is missing", names[index]));
        $display("BENCH FAIL");
        $finish;
      end
    end

    for (int index = 0; index < CHIRPS * 256; index++)
      chirp_samples[index] = 32'hxxxx_xxxx;
    for (int index = 0; index < CHIRPS * 128; index++) begin
      bins_base[index] = 32'hxxxx_xxxx;
      bins_alternate[index] = 32'hxxxx_xxxx;
    end
    for (int index = 0; index < 2048; index++)
      corner_turn[index] = 11'hxxx;

    $readmemh(names[0], chirp_samples);
    $readmemh(names[1], bins_base);
    $readmemh(names[2], bins_alternate);
    $readmemh(names[3], window_base);
    $readmemh(names[4], window_alternate);
    $readmemh(names[5], corner_turn);

    // the last word of every file is nonzero
    if (!(chirp_samples[CHIRPS*256-1] != 0 && bins_base[CHIRPS*128-1] != 0 && bins_alternate[CHIRPS*128-1] != 0 &&
          window_base[63] != 0 && window_alternate[63] != 0 && corner_turn[2047] != 0)) begin
      fail("a vector file is short");
      $display("BENCH FAIL");
      $finish;
    end
    $display("vectors: FFT_MULTIPLIERS = %0d, bins from %s and %s", FFT_MULTIPLIERS, names[1], names[2]);
  endtask

  function automatic logic [23:0] window_word(int variant, int word);
    return (variant == TABLE_ALTERNATE) ? window_alternate[word] : window_base[word];
  endfunction

  // chirps sent since the last reset
  int     record_count;
  int     record_pool [RECORDS];
  int     record_chan [RECORDS];
  longint record_start [RECORDS];
  longint record_end [RECORDS];

  // intact chirp record of every period, slot and channel, or -1
  int     period_chirp [PERIODS][8][4];
  int     period_close [PERIODS];

  // window table history: the table in use from reset and up to four rewrites
  int     table_initial;
  int     table_changes;
  longint table_change_start [4];
  longint table_change_done [4];
  int     table_change_variant [4];

  function automatic void clear_records();
    record_count = 0;
    for (int period = 0; period < PERIODS; period++) begin
      period_close[period] = -1;
      for (int slot = 0; slot < 8; slot++)
        for (int chan = 0; chan < 4; chan++)
          period_chirp[period][slot][chan] = -1;
    end
  endfunction

  function automatic int new_record(int pool, int chan);
    int index;
    index = record_count;
    if (index >= RECORDS) begin
      fail("bench: too many chirp records");
      return 0;
    end
    record_count++;
    record_pool[index] = pool;
    record_chan[index] = chan;
    record_start[index] = -1;
    record_end[index] = -1;
    return index;
  endfunction

  function automatic void note_table_change(longint start, longint done, int variant);
    if (table_changes >= 4) begin
      fail("bench: too many window table changes");
      return;
    end
    table_change_start[table_changes] = start;
    table_change_done[table_changes] = done;
    table_change_variant[table_changes] = variant;
    table_changes++;
  endfunction

  // Table of a chirp whose last sample was on the port in cycle end_cycle, or -1 while it may mix tables.
  // Its read-out starts after that cycle and ends within READ_OUT_MARGIN of 256 cycles later.
  function automatic int table_of_chirp(longint end_cycle);
    int variant;
    variant = table_initial;
    for (int index = 0; index < table_changes; index++) begin
      if (end_cycle >= table_change_done[index])
        variant = table_change_variant[index];
      else if (end_cycle + 256 + READ_OUT_MARGIN >= table_change_start[index])
        return -1;
      else
        return variant;
    end
    return variant;
  endfunction

  function automatic logic [31:0] expected_bin(int record, int bin, output bit known);
    int variant;
    known = 0;
    if (record < 0 || record_end[record] < 0)
      return 32'h0;
    variant = table_of_chirp(record_end[record]);
    if (variant < 0)
      return 32'h0;
    known = 1;
    if (variant == TABLE_ALTERNATE)
      return bins_alternate[record_pool[record]*128 + bin];
    return bins_base[record_pool[record]*128 + bin];
  endfunction

  // doppler vector of a tile written by a good period; known[n] is low where chirp n may mix tables
  function automatic logic [255:0] expected_vector(int period, int chan, int bin, output logic [7:0] known);
    logic [255:0] vector;
    bit slot_known;
    vector = '0;
    known = '0;
    for (int slot = 0; slot < 8; slot++) begin
      vector[32*slot +: 32] = expected_bin(period_chirp[period][slot][chan], bin, slot_known);
      known[slot] = slot_known;
    end
    return vector;
  endfunction

  // bank word of one chirp and group, and where the model's corner-turn map puts it
  function automatic logic [127:0] expected_word(int record, int group, output bit known);
    logic [127:0] word;
    bit bin_known;
    word = '0;
    known = 1;
    for (int quarter = 0; quarter < 4; quarter++) begin
      word[32*quarter +: 32] = expected_bin(record, group + 32 * quarter, bin_known);
      known &= bin_known;
    end
    return word;
  endfunction

  function automatic logic [10:0] bank_location(int tile, int chan, int slot, int group);
    return corner_turn[1024*tile + 256*chan + 32*slot + group];
  endfunction

  function automatic string hex_vector(logic [255:0] vector);
    string text;
    text = "";
    for (int slot = 7; slot >= 0; slot--)
      text = {text, $sformatf("%08h", vector[32*slot +: 32]), (slot > 0) ? "_" : ""};
    return text;
  endfunction

endpackage
