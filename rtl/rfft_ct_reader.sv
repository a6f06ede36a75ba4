module rfft_ct_reader
  import rfft_lane_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic                             request_valid,
  input  logic                             request_tile,
  input  logic [1:0]                       request_chan,
  input  logic [6:0]                       request_bin,
  input  logic                             request_last,
  output logic                             request_ready,

  input  logic [1:0]                       tile_held,
  output logic                             release_valid,
  output logic                             release_tile,
  output logic                             dma_error,

  output logic                             read_request,
  output logic [7:0]                       read_address,
  input  logic                             read_grant,
  input  logic [BANKS-1:0][BANK_WIDTH-1:0] bank_data,

  input  logic                             response_ready,
  output logic                             response_valid,
  output logic [63:0]                      response_data,
  output logic                             response_last,
  output logic                             response_error
);

  localparam int QUEUE_DEPTH = 4;
  localparam int CREDIT_ROUND_TRIP = 4;
  localparam int VECTORS = 4;

  typedef struct packed {
    logic       tile;
    logic [1:0] chan;
    logic [6:0] bin;
    logic       last;
  } request_t;

  // request queue, bypassed when empty
  // every request is written at the tail, also one that moves on at once, which keeps the issue decision
  // out of the entry enables
  request_t   queue [QUEUE_DEPTH];
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_count;
  logic [2:0] queue_count_next;
  logic       queue_empty;
  request_t   incoming;
  request_t   queued;
  request_t   head;
  logic       head_valid;

  assign incoming = '{tile: request_tile, chan: request_chan, bin: request_bin, last: request_last};
  assign queued = queue[queue_read];
  assign head_valid = ~queue_empty | request_valid;
  assign head = queue_empty ? incoming : queued;

  // held check of both head candidates, picked by the queue state
  logic [1:0] releasing;
  logic [1:0] tile_ready;
  logic       queued_ready;
  logic       incoming_ready;
  logic       held_ok;

  assign tile_ready = tile_held & ~releasing;
  assign queued_ready = tile_ready[queued.tile];
  assign incoming_ready = tile_ready[request_tile];
  assign held_ok = queue_empty ? incoming_ready : queued_ready;

  // issue register: the head request waits here for its bank cycle, so the banks see only registers
  logic       issue_valid;
  logic       issue_read;
  logic       issue_last;
  logic       issue_tile;
  logic [1:0] issue_field;
  logic [2:0] issue_rotate;
  logic [7:0] issue_address;
  logic       issue_free;
  logic       issue_load;
  logic [2:0] reserved;
  logic       vector_sent;
  logic       slot_free;

  // reserved never exceeds VECTORS (4), so bit 2 alone marks every slot taken
  assign slot_free = ~reserved[2] | vector_sent;

  // a read leaves the issue register on its grant, a request to a tile that is not held at once
  assign issue_free = ~issue_valid | ~issue_read | read_grant;
  assign issue_load = head_valid & slot_free & issue_free;

  assign read_request = issue_read;
  assign read_address = issue_address;

  assign queue_count_next = queue_count + 3'(request_valid) - 3'(issue_load);

  // credit: requests sent before the ready drop is seen still need a free entry
  assign request_ready = (3'(QUEUE_DEPTH) - queue_count_next) >= 3'(CREDIT_ROUND_TRIP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
      queue_empty <= 1'b1;
    end else begin
      if (request_valid) begin
        queue_write <= queue_write + 2'd1;
      end
      if (issue_load) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count_next;
      queue_empty <= queue_count_next == 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      queue[queue_write] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_read <= 1'b0;
    end else if (issue_free) begin
      issue_valid <= issue_load;
      issue_read <= issue_load & held_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load) begin
      issue_last <= head.last;
      issue_tile <= head.tile;
      issue_field <= head.bin[6:5];
      issue_rotate <= head.bin[2:0];
      issue_address <= {head.tile, head.chan, head.bin[4:0]};
    end
  end

  // a last request makes its tile look free at once, and frees it after the bank read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      releasing <= 2'b00;
      dma_error <= 1'b0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (issue_load & held_ok & head.last & (head.tile == 1'(t))) begin
          releasing[t] <= 1'b1;
        end else if (release_valid & (release_tile == 1'(t))) begin
          releasing[t] <= 1'b0;
        end
      end
      dma_error <= issue_load & ~held_ok;
    end
  end

  // pipeline: grant, macro read, sample select, rotate into the vector buffer
  logic       grant_valid;
  logic       grant_error;
  logic       grant_last;
  logic       grant_tile;
  logic [1:0] grant_field;
  logic [2:0] grant_rotate;
  logic       macro_valid;
  logic       macro_error;
  logic       macro_last;
  logic       macro_tile;
  logic [1:0] macro_field;
  logic [2:0] macro_rotate;
  logic       select_valid;
  logic       select_error;
  logic       select_last;
  logic       select_tile;
  logic [2:0] select_rotate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      macro_valid <= 1'b0;
      select_valid <= 1'b0;
    end else begin
      grant_valid <= issue_valid & issue_free;
      macro_valid <= grant_valid;
      select_valid <= macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    grant_error <= ~issue_read;
    grant_last <= issue_last;
    grant_tile <= issue_tile;
    grant_field <= issue_field;
    grant_rotate <= issue_rotate;
    macro_error <= grant_error;
    macro_last <= grant_last;
    macro_tile <= grant_tile;
    macro_field <= grant_field;
    macro_rotate <= grant_rotate;
    select_error <= macro_error;
    select_last <= macro_last;
    select_tile <= macro_tile;
    select_rotate <= macro_rotate;
  end

  assign release_valid = select_valid & select_last & ~select_error;
  assign release_tile = select_tile;

  // per-bank sample select, zero for an error response
  logic                 select_clk;
  logic [BANKS-1:0][31:0] selected;

  rfft_clock_gate u_select_gate (
    .clk(clk),
    .enable(macro_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    for (int k = 0; k < BANKS; k++) begin
      selected[k] <= macro_error ? 32'd0 : bank_data[k][32 * macro_field +: 32];
    end
  end

  // rotate by b so that chirp n comes from bank (n + b) mod 8
  logic [BANKS-1:0][31:0] rotate_one;
  logic [BANKS-1:0][31:0] rotate_two;
  logic [BANKS-1:0][31:0] rotated;

  always_comb begin
    for (int n = 0; n < BANKS; n++) begin
      rotate_one[n] = select_rotate[0] ? selected[(n + 1) % BANKS] : selected[n];
    end
    for (int n = 0; n < BANKS; n++) begin
      rotate_two[n] = select_rotate[1] ? rotate_one[(n + 2) % BANKS] : rotate_one[n];
    end
    for (int n = 0; n < BANKS; n++) begin
      rotated[n] = select_rotate[2] ? rotate_two[(n + 4) % BANKS] : rotate_two[n];
    end
  end

  // vector buffer: a slot is reserved at issue and returned after beat 3
  logic [1:0] buffer_write;
  logic [1:0] buffer_read;
  logic [2:0] buffered;
  logic [1:0] beat;
  logic [VECTORS-1:0] buffer_error;
  logic [VECTORS-1:0][3:0][63:0] buffer;

  for (genvar e = 0; e < VECTORS; e++) begin : vector
    logic                   entry_clk;
    logic [BANKS-1:0][31:0] samples;
    logic                   error;

    rfft_clock_gate u_gate (
      .clk(clk),
      .enable((select_valid & (buffer_write == 2'(e))) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      samples <= rotated;
      error <= select_error;
    end

    assign buffer[e] = samples;
    assign buffer_error[e] = error;
  end

  assign response_valid = (buffered != 3'd0) & response_ready;
  assign response_data = buffer[buffer_read][beat];
  assign response_last = beat == 2'd3;
  assign response_error = buffer_error[buffer_read];
  assign vector_sent = response_valid & response_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write <= 2'd0;
      buffer_read <= 2'd0;
      buffered <= 3'd0;
      reserved <= 3'd0;
      beat <= 2'd0;
    end else begin
      if (select_valid) begin
        buffer_write <= buffer_write + 2'd1;
      end
      if (response_valid) begin
        beat <= beat + 2'd1;
      end
      if (vector_sent) begin
        buffer_read <= buffer_read + 2'd1;
      end
      buffered <= buffered + 3'(select_valid) - 3'(vector_sent);
      reserved <= reserved + 3'(issue_load) - 3'(vector_sent);
    end
  end

endmodule
