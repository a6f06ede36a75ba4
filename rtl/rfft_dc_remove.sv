module rfft_dc_remove
  import rfft_lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ing_valid,
  input  logic [31:0] ing_data,
  input  logic        ing_first,
  input  logic [1:0]  ing_chan,
  input  logic        ing_frame_end,
  output logic        out_valid,
  output logic        out_first,
  output logic [31:0] out_data,
  output frame_meta_t out_meta,
  output logic        framing_error,
  output logic [15:0] frame_count
);

  localparam frame_meta_t FLUSH_META = '{flush: 1'b1, default: '0};

  function automatic logic [15:0] saturate(input logic [16:0] value);
    if (value[16] != value[15])
      saturate = {value[16], {15{~value[16]}}};
    else
      saturate = value[15:0];
  endfunction

  // ingest framing

  logic       chirp_open;
  logic [7:0] write_count;
  logic [1:0] chirp_chan;
  logic [3:0] frame_channels;
  logic       period_bad;
  logic       write_buffer;

  logic       start_sample;
  logic       next_sample;
  logic       write_sample;
  logic       chirp_complete;
  logic       frame_end;
  logic       period_end;
  logic [7:0] write_address;
  logic [3:0] chan_onehot;
  logic [3:0] channels_received;
  logic       error_cut;
  logic       error_stray;
  logic       error_repeat;
  logic       error_early_end;
  logic       error_missing;
  logic       framing_event;
  logic       chirp_crossed;
  logic       marks_period;
  logic       period_used;
  logic [15:0] skipped_periods;

  assign start_sample = ing_valid & ing_first;
  assign next_sample = ing_valid & ~ing_first & chirp_open;
  assign write_sample = start_sample | next_sample;
  assign chirp_complete = next_sample & (write_count == 8'd255);
  assign frame_end = ing_valid & ing_frame_end;
  assign period_end = frame_end & (frame_count[2:0] == 3'd7);
  assign write_address = ing_first ? 8'd0 : write_count;

  assign chan_onehot = 4'b0001 << chirp_chan;
  assign channels_received = frame_channels | (chirp_complete ? chan_onehot : 4'b0000);

  assign error_cut = start_sample & chirp_open;
  assign error_stray = ing_valid & ~ing_first & ~chirp_open;
  assign error_repeat = chirp_complete & ((frame_channels & chan_onehot) != 4'b0000);
  assign error_early_end = frame_end & ~chirp_complete;
  assign error_missing = frame_end & (channels_received != 4'b1111);
  assign framing_event = error_cut | error_stray | error_repeat | error_early_end | error_missing;

  // A chirp cut short belongs to the period in which it started. If a frame end fell inside it, that
  // period has already been marked by the early frame end, and the new period stays clean.
  assign marks_period = error_stray | error_repeat | error_early_end | error_missing | (error_cut & ~chirp_crossed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chirp_open <= 1'b0;
      chirp_crossed <= 1'b0;
      write_count <= 8'd0;
      chirp_chan <= 2'd0;
      frame_channels <= 4'b0000;
      period_bad <= 1'b0;
      write_buffer <= 1'b0;
      frame_count <= 16'd0;
      framing_error <= 1'b0;
      period_used <= 1'b0;
      skipped_periods <= 16'd0;
    end else begin
      if (start_sample) begin
        chirp_crossed <= 1'b0;
      end else if (frame_end & chirp_open) begin
        chirp_crossed <= 1'b1;
      end

      if (start_sample) begin
        chirp_open <= 1'b1;
        write_count <= 8'd1;
        chirp_chan <= ing_chan;
      end else if (next_sample) begin
        chirp_open <= !chirp_complete;
        write_count <= write_count + 8'd1;
      end

      if (chirp_complete)
        write_buffer <= !write_buffer;

      if (frame_end) begin
        frame_channels <= 4'b0000;
        frame_count <= frame_count + 16'd1;
      end else begin
        frame_channels <= channels_received;
      end

      if (period_end)
        period_bad <= 1'b0;
      else if (marks_period)
        period_bad <= 1'b1;

      // periods without a chirp, handed on with the next chirp
      if (period_end)
        period_used <= 1'b0;
      else if (chirp_complete)
        period_used <= 1'b1;

      if (chirp_complete)
        skipped_periods <= 16'd0;
      else if (period_end & ~period_used & (skipped_periods != 16'hffff))
        skipped_periods <= skipped_periods + 16'd1;

      framing_error <= framing_event;
    end
  end

  // chirp sums, biased by 128 so that bits 23:8 are the rounded mean

  logic signed [23:0] sum_i;
  logic signed [23:0] sum_q;
  logic signed [23:0] sum_i_next;
  logic signed [23:0] sum_q_next;

  assign sum_i_next = (ing_first ? 24'sd128 : sum_i) + 24'(signed'(ing_data[15:0]));
  assign sum_q_next = (ing_first ? 24'sd128 : sum_q) + 24'(signed'(ing_data[31:16]));

  always_ff @(posedge clk) begin
    if (write_sample) begin
      sum_i <= sum_i_next;
      sum_q <= sum_q_next;
    end
  end

  // chirp description, held from completion until its read-out starts

  frame_meta_t complete_meta;
  logic        complete_clock;
  logic [15:0] complete_mean_i;
  logic [15:0] complete_mean_q;
  frame_meta_t complete_hold;

  assign complete_meta.skipped = skipped_periods;
  assign complete_meta.flush = 1'b0;
  assign complete_meta.chan = chirp_chan;
  assign complete_meta.slot = frame_count[2:0];
  assign complete_meta.period = frame_count[10:3];
  assign complete_meta.close = period_end;
  assign complete_meta.bad = period_bad | marks_period;

  rfft_clock_gate u_complete_gate (
    .clk         (clk),
    .enable      (chirp_complete | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (complete_clock)
  );

  always_ff @(posedge complete_clock) begin
    complete_mean_i <= sum_i_next[23:8];
    complete_mean_q <= sum_q_next[23:8];
    complete_hold <= complete_meta;
  end

  // read-out and flush scheduling

  // A chirp needs at least 256 cycles to arrive and a read-out or flush lasts exactly 256, so the
  // read side is always free when a chirp completes and its read-out starts in the next cycle.
  logic       read_busy;
  logic       read_flush;
  logic       read_buffer;
  logic [7:0] read_count;
  logic       read_last;
  logic       chirp_started;
  logic       start_flush;

  assign read_last = read_busy & (read_count == 8'd255);
  assign chirp_started = start_sample | (chirp_open & ~chirp_complete);
  assign start_flush = read_last & ~read_flush & ~chirp_complete & ~chirp_started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      read_flush <= 1'b0;
      read_buffer <= 1'b0;
      read_count <= 8'd0;
    end else begin
      if (chirp_complete) begin
        read_busy <= 1'b1;
        read_flush <= 1'b0;
        read_buffer <= write_buffer;
        read_count <= 8'd0;
      end else if (start_flush) begin
        read_busy <= 1'b1;
        read_flush <= 1'b1;
        read_count <= 8'd0;
      end else if (read_last) begin
        read_busy <= 1'b0;
        read_flush <= 1'b0;
      end else if (read_busy) begin
        read_count <= read_count + 8'd1;
      end
    end
  end

  // chirp buffers

  logic [1:0]  buffer_read;
  logic [1:0]  buffer_write;
  logic [33:0] buffer_data [2];

  assign buffer_read[0] = read_busy & ~read_flush & ~read_buffer;
  assign buffer_read[1] = read_busy & ~read_flush & read_buffer;
  assign buffer_write[0] = write_sample & ~write_buffer;
  assign buffer_write[1] = write_sample & write_buffer;

  rfft_sram_256x34 u_buffer0 (
    .clk        (clk),
    .enable     (buffer_read[0] | buffer_write[0]),
    .write      (buffer_write[0]),
    .address    (buffer_write[0] ? write_address : read_count),
    .write_data ({2'b00, ing_data}),
    .read_data  (buffer_data[0])
  );

  rfft_sram_256x34 u_buffer1 (
    .clk        (clk),
    .enable     (buffer_read[1] | buffer_write[1]),
    .write      (buffer_write[1]),
    .address    (buffer_write[1] ? write_address : read_count),
    .write_data ({2'b00, ing_data}),
    .read_data  (buffer_data[1])
  );

  // read pipeline: macro read, output register, subtract

  logic fetch_valid;
  logic fetch_first;
  logic fetch_flush;
  logic fetch_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_first <= 1'b0;
      fetch_flush <= 1'b0;
      fetch_buffer <= 1'b0;
    end else begin
      fetch_valid <= read_busy;
      fetch_first <= read_busy & (read_count == 8'd0);
      fetch_flush <= read_flush;
      fetch_buffer <= read_buffer;
    end
  end

  logic        sample_valid;
  logic        sample_first;
  logic        sample_flush;
  logic [31:0] sample_data;
  logic        mean_clock;
  logic [15:0] mean_i;
  logic [15:0] mean_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_flush <= 1'b0;
      sample_data <= 32'd0;
    end else begin
      sample_valid <= fetch_valid;
      sample_first <= fetch_first;
      sample_flush <= fetch_flush;
      if (fetch_valid && !fetch_flush)
        sample_data <= buffer_data[fetch_buffer][31:0];
      else
        sample_data <= 32'd0;
    end
  end

  rfft_clock_gate u_mean_gate (
    .clk         (clk),
    .enable      (fetch_first | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (mean_clock)
  );

  always_ff @(posedge mean_clock) begin
    if (!rst_n || fetch_flush) begin
      mean_i <= 16'd0;
      mean_q <= 16'd0;
    end else begin
      mean_i <= complete_mean_i;
      mean_q <= complete_mean_q;
    end
  end

  logic [16:0] difference_i;
  logic [16:0] difference_q;

  assign difference_i = {sample_data[15], sample_data[15:0]} - {mean_i[15], mean_i};
  assign difference_q = {sample_data[31], sample_data[31:16]} - {mean_q[15], mean_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_data <= 32'd0;
    end else begin
      out_valid <= sample_valid;
      out_first <= sample_first;
      out_data <= {saturate(difference_q), saturate(difference_i)};
    end
  end

  logic meta_clock;

  rfft_clock_gate u_meta_gate (
    .clk         (clk),
    .enable      (sample_first | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (meta_clock)
  );

  always_ff @(posedge meta_clock) begin
    if (!rst_n)
      out_meta <= '0;
    else if (sample_flush)
      out_meta <= FLUSH_META;
    else
      out_meta <= complete_hold;
  end

endmodule
