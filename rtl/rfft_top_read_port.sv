module rfft_top_read_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         accept,
  output logic         room_next,
  input  logic         push,
  input  logic         push_tile,
  input  logic [1:0]   push_chan,
  input  logic [6:0]   push_bin,
  input  logic         push_last,
  input  logic [7:0]   push_tag,

  output logic         dma_req_valid,
  input  logic         dma_req_ready,
  output logic         dma_req_tile,
  output logic [1:0]   dma_req_chan,
  output logic [6:0]   dma_req_bin,
  output logic         dma_req_last,
  input  logic         dma_rsp_valid,
  output logic         dma_rsp_ready,
  input  logic [63:0]  dma_rsp_data,
  input  logic         dma_rsp_last,
  input  logic         dma_rsp_error,

  output logic         word_valid,
  output logic [255:0] word_data,
  output logic [7:0]   word_tag,
  output logic         word_error,
  input  logic         word_take
);

  localparam int REQUEST_DEPTH = 4;
  localparam int TAG_DEPTH = 8;

  // two gather words, and the response credit keeps room for every beat that may still be on its way
  localparam int BEAT_SLOTS = 8;

  // request queue, counted from acceptance at the pins
  typedef struct packed {
    logic       tile;
    logic [1:0] chan;
    logic [6:0] bin;
    logic       last;
    logic [7:0] tag;
  } request_t;

  request_t   request_entry [REQUEST_DEPTH];
  request_t   request_head;
  logic [1:0] request_write;
  logic [1:0] request_read;
  logic [2:0] request_count;
  logic [2:0] free;
  logic [2:0] free_next;
  logic       ready_pin;
  logic       tag_room;
  logic       send;

  assign request_head = request_entry[request_read];
  assign send = (request_count != 3'd0) & ready_pin & tag_room;
  assign free_next = free - {2'd0, accept} + {2'd0, send};
  // free_next != 0, written so that the late accept from the pins passes two gates only
  assign room_next = (free > 3'd1) | send | ((free == 3'd1) & ~accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= 3'(REQUEST_DEPTH);
      request_write <= 2'd0;
      request_read <= 2'd0;
      request_count <= 3'd0;
      ready_pin <= 1'b0;
      dma_req_valid <= 1'b0;
    end else begin
      free <= free_next;
      ready_pin <= dma_req_ready;
      dma_req_valid <= send;
      if (push) begin
        request_write <= request_write + 2'd1;
      end
      if (send) begin
        request_read <= request_read + 2'd1;
      end
      request_count <= request_count + {2'd0, push} - {2'd0, send};
    end
  end

  for (genvar entry = 0; entry < REQUEST_DEPTH; entry++) begin : request_slot
    logic     entry_clock;
    request_t stored_request;

    rfft_clock_gate u_gate (
      .clk(clk),
      .enable((push & (request_write == 2'(entry))) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_request <= '{tile: push_tile, chan: push_chan, bin: push_bin, last: push_last, tag: push_tag};
    end

    assign request_entry[entry] = stored_request;
  end

  always_ff @(posedge clk) begin
    dma_req_tile <= request_head.tile;
    dma_req_chan <= request_head.chan;
    dma_req_bin <= request_head.bin;
    dma_req_last <= request_head.last;
  end

  // tags of requests sent to the lane, in order
  logic [7:0] tag_entry [TAG_DEPTH];
  logic [7:0] tag_head;
  logic [2:0] tag_write;
  logic [2:0] tag_read;
  logic [3:0] tag_count;
  logic       complete;

  assign tag_room = (tag_count != 4'(TAG_DEPTH));
  assign tag_head = tag_entry[tag_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_write <= 3'd0;
      tag_read <= 3'd0;
      tag_count <= 4'd0;
    end else begin
      if (send) begin
        tag_write <= tag_write + 3'd1;
      end
      if (complete) begin
        tag_read <= tag_read + 3'd1;
      end
      tag_count <= tag_count + {3'd0, send} - {3'd0, complete};
    end
  end

  for (genvar entry = 0; entry < TAG_DEPTH; entry++) begin : tag_slot
    logic       entry_clock;
    logic [7:0] stored_tag;

    rfft_clock_gate u_gate (
      .clk(clk),
      .enable((send & (tag_write == 3'(entry))) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_tag <= request_head.tag;
    end

    assign tag_entry[entry] = stored_tag;
  end

  // response beats
  // beat data goes from the pin straight into the gather slot that the next beat will take, and that
  // slot samples the pin in every cycle until the beat arrives, so a slot of a full word is never enabled
  logic       beat_valid;
  logic       beat_last;
  logic       write_word;
  logic [1:0] beat_index;
  logic       target_word;
  logic [1:0] target_index;
  logic       read_word;
  logic [1:0] word_full;

  assign complete = beat_valid & beat_last;

  always_comb begin
    target_word = write_word;
    target_index = beat_index;
    if (beat_valid && beat_last) begin
      target_word = ~write_word;
      target_index = 2'd0;
    end else if (beat_valid) begin
      target_index = beat_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= dma_rsp_valid;
      beat_last <= dma_rsp_last;
    end
  end

  // the oldest word's full flag is kept as a register of its own, so the merge starts from a flop
  logic [1:0] word_full_next;
  logic       read_word_next;

  always_comb begin
    word_full_next = word_full;
    if (complete) begin
      word_full_next[write_word] = 1'b1;
    end
    if (word_take) begin
      word_full_next[read_word] = 1'b0;
    end
  end

  assign read_word_next = read_word ^ word_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_word <= 1'b0;
      beat_index <= 2'd0;
      read_word <= 1'b0;
      word_full <= 2'b00;
      word_valid <= 1'b0;
    end else begin
      write_word <= target_word;
      beat_index <= target_index;
      read_word <= read_word_next;
      word_full <= word_full_next;
      word_valid <= word_full_next[read_word_next];
    end
  end

  // gather words, one clock gate per beat slot, with tag and error in the last slot
  logic [255:0] gather_data [2];
  logic [7:0]   gather_tag [2];
  logic [1:0]   gather_error;

  for (genvar word = 0; word < 2; word++) begin : gather
    for (genvar beat = 0; beat < 4; beat++) begin : slot
      logic        slot_clock;
      logic        slot_enable;
      logic [63:0] stored_beat;

      assign slot_enable = ((target_word == 1'(word)) & (target_index == 2'(beat)) & ~word_full[word]) | ~rst_n;

      rfft_clock_gate u_gate (
        .clk(clk),
        .enable(slot_enable),
        .test_enable(scan_en),
        .gated_clk(slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        stored_beat <= dma_rsp_data;
      end

      assign gather_data[word][64*beat +: 64] = stored_beat;

      if (beat == 3) begin : last_beat
        logic [7:0] stored_tag;
        logic       stored_error;

        always_ff @(posedge slot_clock) begin
          stored_tag <= tag_head;
          stored_error <= dma_rsp_error;
        end

        assign gather_tag[word] = stored_tag;
        assign gather_error[word] = stored_error;
      end
    end
  end

  assign word_data = gather_data[read_word];
  assign word_tag = gather_tag[read_word];
  assign word_error = gather_error[read_word];

  // response credit
  // the beats held and one beat for each of the three credit cycles still on their way must leave room
  // for one more, and a word taken now always leaves enough, because at most eight beats are held
  logic [1:0] ready_history;
  logic [3:0] stored;
  logic [4:0] committed;

  assign stored = {word_full[0] & word_full[1], word_full[0] ^ word_full[1], 2'b00} + {2'd0, beat_index} + {3'd0, beat_valid};
  assign committed = {1'b0, stored} + {4'd0, dma_rsp_ready} + {4'd0, ready_history[0]} + {4'd0, ready_history[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dma_rsp_ready <= 1'b0;
      ready_history <= 2'b00;
    end else begin
      dma_rsp_ready <= word_take | (committed <= 5'(BEAT_SLOTS - 1));
      ready_history <= {ready_history[0], dma_rsp_ready};
    end
  end

endmodule
