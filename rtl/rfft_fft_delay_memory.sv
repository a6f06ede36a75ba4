module rfft_fft_delay_memory #(
  parameter int WIDTH = 32,
  parameter int PACK = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             advance,
  input  logic [WIDTH-1:0] write_sample,
  output logic [WIDTH-1:0] read_sample,
  output logic             memory_write_enable,
  output logic [5:0]       memory_write_address,
  output logic [63:0]      memory_write_data,
  output logic             memory_read_enable,
  output logic [5:0]       memory_read_address,
  input  logic [63:0]      memory_read_data
);

  // 64 words of PACK samples, so the delay is 64 * PACK samples
  localparam int SLOT_BITS = (PACK == 2) ? 7 : 6;
  localparam int WORD_BITS = PACK * WIDTH;

  logic [SLOT_BITS-1:0] slot;
  logic [SLOT_BITS-1:0] slot_next;
  logic                 word_end;
  logic [WORD_BITS-1:0] head;
  logic                 head_clk;

  assign slot_next = slot + SLOT_BITS'(advance);
  assign word_end = (PACK == 1) || slot[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= slot_next;
    end
  end

  // The word after the current one is read every cycle and taken when the current word is used
  // up, so the head always holds the current slot's word.
  assign memory_read_enable = 1'b1;
  assign memory_read_address = slot_next[SLOT_BITS-1 -: 6] + 6'd1;

  rfft_clock_gate u_head_gate (
    .clk(clk),
    .enable((advance && word_end) || !rst_n),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= memory_read_data[WORD_BITS-1:0];
  end

  if (PACK == 2) begin : pair
    logic             low_clk;
    logic [WIDTH-1:0] low;
    logic [WIDTH-1:0] high;

    assign read_sample = slot[0] ? head[2*WIDTH-1:WIDTH] : head[WIDTH-1:0];

    // even slots wait in low, odd slots complete the word
    rfft_clock_gate u_low_gate (
      .clk(clk),
      .enable((advance && !slot[0]) || !rst_n),
      .test_enable(scan_en),
      .gated_clk(low_clk)
    );

    always_ff @(posedge low_clk) begin
      low <= write_sample;
    end

    always_ff @(posedge clk) begin
      high <= write_sample;
      memory_write_address <= slot[SLOT_BITS-1:1];
    end

    assign memory_write_data = {high, low};
  end else begin : single
    logic [WIDTH-1:0] stored;

    assign read_sample = head;

    always_ff @(posedge clk) begin
      stored <= write_sample;
      memory_write_address <= slot;
    end

    assign memory_write_data = {(64 - WIDTH)'(0), stored};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_write_enable <= 1'b0;
    end else begin
      memory_write_enable <= advance && word_end;
    end
  end

endmodule
