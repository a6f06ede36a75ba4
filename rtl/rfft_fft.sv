module rfft_fft
  import rfft_lane_pkg::*;
  import rfft_twiddle_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [31:0] in_data,
  input  frame_meta_t in_meta,
  output logic        out_valid,
  output logic        out_first,
  output logic [31:0] out_data,
  output frame_meta_t out_meta
);

  localparam int W = STAGE_WIDTH;

  function automatic int rotation_latency(input int kind);
    if (kind == ROTATION_GENERAL || kind == ROTATION_EIGHTH || kind == ROTATION_SIXTEENTH) begin
      return 4;
    end
    return 1;
  endfunction

  function automatic int total_rotation_latency(input int radix_exponent);
    int total;
    total = 0;
    for (int stage = 1; stage < FFT_STAGES; stage++) begin
      total = total + rotation_latency(rotation_kind(stage, radix_exponent));
    end
    return total;
  endfunction

  // every radix gets the latency of the slowest, so the choice never shows at the ports
  function automatic int latency_padding();
    int slowest;
    slowest = 0;
    for (int radix_exponent = 2; radix_exponent <= 4; radix_exponent++) begin
      if (total_rotation_latency(radix_exponent) > slowest) begin
        slowest = total_rotation_latency(radix_exponent);
      end
    end
    return slowest - total_rotation_latency(FFT_RADIX_EXPONENT);
  endfunction

  localparam int PADDING = latency_padding();

  // link s feeds stage s, and link 9 holds stage 8's result
  logic           link_valid [2:FFT_STAGES+1];
  logic           link_first [2:FFT_STAGES+1];
  logic [2*W-1:0] link_data [2:FFT_STAGES+1];
  logic           leading_first;

  // delay memories
  logic        delay128_write_enable;
  logic [5:0]  delay128_write_address;
  logic [63:0] delay128_write_data;
  logic        delay128_read_enable;
  logic [5:0]  delay128_read_address;
  logic [63:0] delay128_read_data;
  logic        delay64_write_enable;
  logic [5:0]  delay64_write_address;
  logic [63:0] delay64_write_data;
  logic        delay64_read_enable;
  logic [5:0]  delay64_read_address;
  logic [63:0] delay64_read_data;

  rfft_sram_64x64_1r1w u_delay128 (
    .clk(clk),
    .write_enable(delay128_write_enable),
    .write_address(delay128_write_address),
    .write_data(delay128_write_data),
    .read_enable(delay128_read_enable),
    .read_address(delay128_read_address),
    .read_data(delay128_read_data)
  );

  rfft_sram_64x64_1r1w u_delay64 (
    .clk(clk),
    .write_enable(delay64_write_enable),
    .write_address(delay64_write_address),
    .write_data(delay64_write_data),
    .read_enable(delay64_read_enable),
    .read_address(delay64_read_address),
    .read_data(delay64_read_data)
  );

  for (genvar stage = 1; stage <= FFT_STAGES; stage++) begin : pipeline
    localparam int WIDTH = (stage == 1) ? SAMPLE_WIDTH : W;
    localparam int KIND = rotation_kind(stage, FFT_RADIX_EXPONENT);

    logic               stage_valid;
    logic               stage_first;
    logic [2*WIDTH-1:0] stage_data;
    logic [2*WIDTH-1:0] delay_read;
    logic [2*WIDTH-1:0] delay_write;
    logic               butterfly_valid;
    logic               butterfly_first;
    logic [2*WIDTH-1:0] butterfly_data;
    logic [7:0]         butterfly_exponent;

    if (stage == 1) begin : source
      assign stage_valid = in_valid;
      assign stage_first = in_first;
      assign stage_data = in_data;
      assign leading_first = butterfly_first;
    end else begin : source
      assign stage_valid = link_valid[stage];
      assign stage_first = link_first[stage];
      assign stage_data = link_data[stage];
    end

    rfft_fft_butterfly #(
      .STAGE(stage),
      .WIDTH(WIDTH)
    ) u_butterfly (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(stage_valid),
      .in_first(stage_first),
      .in_data(stage_data),
      .delay_read(delay_read),
      .delay_write(delay_write),
      .out_valid(butterfly_valid),
      .out_first(butterfly_first),
      .out_data(butterfly_data),
      .out_exponent(butterfly_exponent)
    );

    // 128 samples as pairs in one memory, 64 in the other, the rest in flip-flops
    if (stage == 1) begin : delay
      rfft_fft_delay_memory #(
        .WIDTH(2 * WIDTH),
        .PACK(2)
      ) u_delay (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .advance(stage_valid),
        .write_sample(delay_write),
        .read_sample(delay_read),
        .memory_write_enable(delay128_write_enable),
        .memory_write_address(delay128_write_address),
        .memory_write_data(delay128_write_data),
        .memory_read_enable(delay128_read_enable),
        .memory_read_address(delay128_read_address),
        .memory_read_data(delay128_read_data)
      );
    end else if (stage == 2) begin : delay
      rfft_fft_delay_memory #(
        .WIDTH(2 * WIDTH),
        .PACK(1)
      ) u_delay (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .advance(stage_valid),
        .write_sample(delay_write),
        .read_sample(delay_read),
        .memory_write_enable(delay64_write_enable),
        .memory_write_address(delay64_write_address),
        .memory_write_data(delay64_write_data),
        .memory_read_enable(delay64_read_enable),
        .memory_read_address(delay64_read_address),
        .memory_read_data(delay64_read_data)
      );
    end else begin : delay
      rfft_fft_delay_register #(
        .SAMPLES(1 << (FFT_STAGES - stage)),
        .WIDTH(2 * WIDTH)
      ) u_delay (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .advance(stage_valid),
        .write_sample(delay_write),
        .read_sample(delay_read)
      );
    end

    // rotation after the butterfly, outside the feedback loop
    if (stage == FFT_STAGES) begin : rotation
      assign link_valid[stage + 1] = butterfly_valid;
      assign link_first[stage + 1] = butterfly_first;
      assign link_data[stage + 1] = butterfly_data;
    end else if (KIND == ROTATION_GENERAL) begin : rotation
      rfft_fft_rotate_general #(
        .STAGE(stage)
      ) u_rotate (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(butterfly_valid),
        .in_first(butterfly_first),
        .in_data(butterfly_data),
        .in_exponent(butterfly_exponent),
        .out_valid(link_valid[stage + 1]),
        .out_first(link_first[stage + 1]),
        .out_data(link_data[stage + 1])
      );
    end else if (KIND == ROTATION_EIGHTH || KIND == ROTATION_SIXTEENTH) begin : rotation
      rfft_fft_rotate_constant #(
        .STAGE(stage)
      ) u_rotate (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(butterfly_valid),
        .in_first(butterfly_first),
        .in_data(butterfly_data),
        .in_exponent(butterfly_exponent),
        .out_valid(link_valid[stage + 1]),
        .out_first(link_first[stage + 1]),
        .out_data(link_data[stage + 1])
      );
    end else begin : rotation
      rfft_fft_rotate_quarter #(
        .STAGE(stage),
        .IN_WIDTH(WIDTH)
      ) u_rotate (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(butterfly_valid),
        .in_first(butterfly_first),
        .in_data(butterfly_data),
        .in_exponent(butterfly_exponent),
        .out_valid(link_valid[stage + 1]),
        .out_first(link_first[stage + 1]),
        .out_data(link_data[stage + 1])
      );
    end
  end

  // The frame description is taken at the first sample, passed on when stage 1 emits that frame's
  // position 0 (input position 128) and shown with the frame's output position 0.
  frame_meta_t meta_entry;
  frame_meta_t meta_pending;

  always_ff @(posedge clk) begin
    if (in_valid && in_first) begin
      meta_entry <= in_meta;
    end
    if (leading_first) begin
      meta_pending <= meta_entry;
    end
  end

  // output saturation, then padding to the common latency
  function automatic logic [15:0] saturate(input logic [W-1:0] value);
    if (value[W-1] == value[W-2]) begin
      return value[15:0];
    end
    return value[W-1] ? 16'h8000 : 16'h7fff;
  endfunction

  logic        final_valid;
  logic        final_first;
  logic [31:0] final_data;
  logic        meta_take;
  logic        chain_valid [1:PADDING+1];
  logic        chain_first [1:PADDING+1];
  logic [31:0] chain_data [1:PADDING+1];

  assign final_valid = link_valid[FFT_STAGES + 1];
  assign final_first = link_first[FFT_STAGES + 1];
  assign final_data = {saturate(link_data[FFT_STAGES + 1][2*W-1:W]), saturate(link_data[FFT_STAGES + 1][W-1:0])};

  if (PADDING == 0) begin : take
    assign meta_take = final_first;
  end else begin : take
    assign meta_take = chain_first[PADDING];
  end

  // as in the flip-flop delays, every other padding register holds the complement
  always_ff @(posedge clk) begin
    chain_data[1] <= final_data;
    for (int index = 2; index <= PADDING + 1; index++) begin
      chain_data[index] <= ~chain_data[index - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 1; index <= PADDING + 1; index++) begin
        chain_valid[index] <= 1'b0;
        chain_first[index] <= 1'b0;
      end
      out_meta <= '0;
    end else begin
      chain_valid[1] <= final_valid;
      chain_first[1] <= final_first;
      for (int index = 2; index <= PADDING + 1; index++) begin
        chain_valid[index] <= chain_valid[index - 1];
        chain_first[index] <= chain_first[index - 1];
      end
      if (meta_take) begin
        out_meta <= meta_pending;
      end
    end
  end

  assign out_valid = chain_valid[PADDING + 1];
  assign out_first = chain_first[PADDING + 1];
  assign out_data = (PADDING % 2 == 1) ? ~chain_data[PADDING + 1] : chain_data[PADDING + 1];

endmodule
