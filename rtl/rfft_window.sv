module rfft_window
  import rfft_lane_pkg::*;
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
  output frame_meta_t out_meta,
  input  logic        table_valid,
  input  logic        table_write,
  input  logic [5:0]  table_address,
  input  logic [23:0] table_write_data,
  output logic        table_done,
  output logic [23:0] table_read_data
);

  // sample position and table word

  logic [7:0] next_index;
  logic       frame_flush;
  logic [7:0] index;
  logic       flush_now;
  logic [6:0] coefficient_index;
  logic       stream_read;

  assign index = in_first ? 8'd0 : next_index;
  assign flush_now = in_first ? in_meta.flush : frame_flush;
  assign coefficient_index = index[7] ? ~index[6:0] : index[6:0];
  assign stream_read = in_valid & ~index[0] & ~flush_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_index <= 8'd0;
      frame_flush <= 1'b0;
    end else if (in_valid) begin
      next_index <= index + 8'd1;
      frame_flush <= flush_now;
    end
  end

  // configuration access, served in a cycle without a stream read

  logic        pending;
  logic        pending_write;
  logic [5:0]  pending_address;
  logic [23:0] pending_data;
  logic        pending_clock;
  logic        access_issue;

  assign access_issue = pending & ~stream_read;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pending <= 1'b0;
    else if (table_valid)
      pending <= 1'b1;
    else if (access_issue)
      pending <= 1'b0;
  end

  rfft_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (table_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_write <= table_write;
    pending_address <= table_address;
    pending_data <= table_write_data;
  end

  // coefficient table

  logic [27:0] table_word;

  // no write at the edge that resets the lane, so a write lands exactly when its completion is reported
  rfft_sram_64x28 u_table (
    .clk        (clk),
    .enable     (stream_read | pending),
    .write      (access_issue & pending_write & rst_n),
    .address    (stream_read ? coefficient_index[6:1] : pending_address),
    .write_data ({4'b0000, pending_data}),
    .read_data  (table_word)
  );

  logic access_valid;
  logic access_write;
  logic result_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
    end else begin
      access_valid <= access_issue;
      access_write <= pending_write;
    end
  end

  // an access performed before the lane's reset still reports its completion
  always_ff @(posedge clk) begin
    table_done <= access_valid;
  end

  rfft_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (access_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    if (access_valid && !access_write)
      table_read_data <= table_word[23:0];
    else
      table_read_data <= 24'd0;
  end

  // stream pipeline: table read, coefficient select, product, rounding

  logic        fetch_valid;
  logic        fetch_first;
  logic        fetch_read;
  logic        fetch_flush;
  logic        fetch_half;
  logic [31:0] fetch_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_first <= 1'b0;
      fetch_read <= 1'b0;
      fetch_flush <= 1'b0;
      fetch_half <= 1'b0;
      fetch_data <= 32'd0;
    end else begin
      fetch_valid <= in_valid;
      fetch_first <= in_valid & in_first;
      fetch_read <= stream_read;
      fetch_flush <= flush_now;
      fetch_half <= coefficient_index[0];
      fetch_data <= in_data;
    end
  end

  logic [23:0] held_word;
  logic [23:0] word;
  logic        weight_valid;
  logic        weight_first;
  logic [31:0] weight_data;
  logic [11:0] weight;

  assign word = fetch_read ? table_word[23:0] : held_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_word <= 24'd0;
      weight_valid <= 1'b0;
      weight_first <= 1'b0;
      weight_data <= 32'd0;
      weight <= 12'd0;
    end else begin
      held_word <= word;
      weight_valid <= fetch_valid;
      weight_first <= fetch_first;
      weight_data <= fetch_data;
      if (fetch_flush)
        weight <= 12'd0;
      else if (fetch_half)
        weight <= word[23:12];
      else
        weight <= word[11:0];
    end
  end

  logic signed [27:0] weight_signed;
  logic signed [27:0] product_i;
  logic signed [27:0] product_q;
  logic               product_valid;
  logic               product_first;

  assign weight_signed = 28'(signed'({1'b0, weight}));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
    end else begin
      product_valid <= weight_valid;
      product_first <= weight_first;
    end
  end

  always_ff @(posedge clk) begin
    product_i <= 28'(signed'(weight_data[15:0])) * weight_signed;
    product_q <= 28'(signed'(weight_data[31:16])) * weight_signed;
  end

  logic [15:0] rounded_i;
  logic [15:0] rounded_q;

  assign rounded_i = 16'((product_i + 28'sd2048) >>> 12);
  assign rounded_q = 16'((product_q + 28'sd2048) >>> 12);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_data <= 32'd0;
    end else begin
      out_valid <= product_valid;
      out_first <= product_first;
      out_data <= {rounded_q, rounded_i};
    end
  end

  // frame description

  frame_meta_t held_meta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_meta <= '0;
      out_meta <= '0;
    end else begin
      if (in_valid && in_first)
        held_meta <= in_meta;
      if (product_first)
        out_meta <= held_meta;
    end
  end

endmodule
