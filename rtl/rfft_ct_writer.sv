module rfft_ct_writer
  import rfft_lane_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic         in_first,
  input  logic [31:0]  in_data,
  input  frame_meta_t  in_meta,

  output logic         write_valid,
  output logic [7:0]   write_select,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,

  input  logic         release_valid,
  input  logic         release_tile,

  output logic [1:0]   tile_held,
  output logic [1:0]   tile_filling,
  output logic         period_dropped,
  output logic         tile_done,
  output logic         dropped_event,
  output logic [15:0]  skipped_periods
);

  localparam int CHIRPS_PER_PERIOD = 32;

  // output position within the frame
  logic [7:0] next_position;
  logic       frame_active;
  logic [7:0] position;
  logic       sample;

  assign position = in_first ? 8'd0 : next_position;
  assign sample = in_valid & (in_first | frame_active);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_position <= 8'd0;
      frame_active <= 1'b0;
    end else if (sample) begin
      next_position <= position + 8'd1;
      frame_active <= position != 8'd255;
    end
  end

  // frame description, latched with position 0
  frame_meta_t frame;
  logic        frame_first;
  logic        frame_start;

  always_ff @(posedge clk) begin
    if (in_valid & in_first) begin
      frame <= in_meta;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_first <= 1'b0;
    end else begin
      frame_first <= in_valid & in_first;
    end
  end

  assign frame_start = frame_first & ~frame.flush;

  // even positions 8j, 8j+2, 8j+4, 8j+6 hold bins b, b+64, b+32, b+96
  logic       keep;
  logic [1:0] field;
  logic       word_end;
  logic [4:0] group;

  assign keep = sample & ~position[0];
  assign field = {position[1], position[2]};
  assign word_end = sample & (position[2:0] == 3'd6);

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      group[i] = position[7 - i];
    end
  end

  for (genvar g = 0; g < 4; g++) begin : hold
    logic gated_clk;
    logic [31:0] sample_data;

    rfft_clock_gate u_gate (
      .clk(clk),
      .enable((keep & (field == 2'(g))) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      sample_data <= in_data;
    end

    assign write_data[32 * g +: 32] = sample_data;
  end

  // period state
  logic       frame_member;
  logic       frame_write;
  logic       chirp_end;
  logic       period_known;
  logic       period_open;
  logic [7:0] period;
  logic       period_drop;
  logic       period_bad;
  logic [5:0] chirp_count;
  logic [1:0] held;
  logic [1:0] filling;

  logic       frame_member_next;
  logic       frame_write_next;
  logic       period_known_next;
  logic       period_open_next;
  logic [7:0] period_next;
  logic       period_drop_next;
  logic       period_bad_next;
  logic [5:0] chirp_count_next;
  logic [1:0] held_next;
  logic [1:0] filling_next;
  logic       tile_done_next;
  logic       dropped_next;
  logic       new_period;
  logic       close;
  logic       close_on_chirp;

  always_comb begin
    frame_member_next = frame_member;
    frame_write_next = frame_write;
    period_known_next = period_known;
    period_open_next = period_open;
    period_next = period;
    period_drop_next = period_drop;
    period_bad_next = period_bad;
    chirp_count_next = chirp_count;
    held_next = held;
    filling_next = filling;
    tile_done_next = 1'b0;
    dropped_next = 1'b0;
    close = 1'b0;
    close_on_chirp = 1'b0;

    if (release_valid) begin
      held_next[release_tile] = 1'b0;
    end

    // a chirp of the open period has its last word written
    if (chirp_end) begin
      if (chirp_count != 6'd63) begin
        chirp_count_next = chirp_count + 6'd1;
      end
      close = frame.close;
      close_on_chirp = frame.close;
    end

    // A chirp after periods without a chirp opens a new period even where the 8-bit numbers match.
    new_period = frame_start & (~period_known | (frame.period != period) | (frame.skipped != 16'd0));
    if (new_period & period_open) begin
      close = 1'b1;
    end

    if (close) begin
      period_open_next = 1'b0;
      if (period_drop) begin
        dropped_next = 1'b1;
      end else begin
        filling_next[period[0]] = 1'b0;
        // A period closed by a later period's chirp never ended on its own frame end, and a stray
        // sample carrying that frame end is an error that no chirp reports, so such a period drops.
        if (close_on_chirp && chirp_count_next == 6'(CHIRPS_PER_PERIOD) && !period_bad) begin
          held_next[period[0]] = 1'b1;
          tile_done_next = 1'b1;
        end else begin
          dropped_next = 1'b1;
        end
      end
    end

    // first chirp of a period takes tile period mod 2, or drops the period if that tile is held
    if (new_period) begin
      period_known_next = 1'b1;
      period_open_next = 1'b1;
      period_next = frame.period;
      period_bad_next = frame.bad;
      chirp_count_next = 6'd0;
      frame_member_next = 1'b1;
      if (held_next[frame.period[0]]) begin
        period_drop_next = 1'b1;
        frame_write_next = 1'b0;
      end else begin
        period_drop_next = 1'b0;
        filling_next[frame.period[0]] = 1'b1;
        frame_write_next = 1'b1;
      end
    end else if (frame_start) begin
      frame_member_next = period_open;
      frame_write_next = period_open & ~period_drop;
      period_bad_next = period_bad | (period_open & frame.bad);
    end else if (in_valid & in_first) begin
      frame_member_next = 1'b0;
      frame_write_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_member <= 1'b0;
      frame_write <= 1'b0;
      period_known <= 1'b0;
      period_open <= 1'b0;
      period <= 8'd0;
      period_drop <= 1'b0;
      period_bad <= 1'b0;
      chirp_count <= 6'd0;
      held <= 2'b00;
      filling <= 2'b00;
      tile_done <= 1'b0;
      dropped_event <= 1'b0;
      skipped_periods <= 16'd0;
    end else begin
      frame_member <= frame_member_next;
      frame_write <= frame_write_next;
      period_known <= period_known_next;
      period_open <= period_open_next;
      period <= period_next;
      period_drop <= period_drop_next;
      period_bad <= period_bad_next;
      chirp_count <= chirp_count_next;
      held <= held_next;
      filling <= filling_next;
      tile_done <= tile_done_next;
      dropped_event <= dropped_next;
      // the periods between the open one and this chirp's close with it, each dropped
      skipped_periods <= frame_start ? frame.skipped : 16'd0;
    end
  end

  // word write to bank (slot + b) mod 8 at {tile, chan, b}
  logic [2:0] bank;

  assign bank = frame.slot + group[2:0];

  // The bank select leaves one-hot, so each bank's pin registers take a single bit from here and no
  // decoder sits at the far end of the 130 um bank row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_select <= '0;
      chirp_end <= 1'b0;
    end else begin
      write_valid <= word_end & frame_write;
      write_select <= (word_end & frame_write) ? 8'(1 << bank) : 8'd0;
      chirp_end <= word_end & frame_member & (position[7:3] == 5'd31);
    end
  end

  always_ff @(posedge clk) begin
    if (word_end) begin
      write_address <= {frame.period[0], frame.chan, group};
    end
  end

  assign tile_held = held;
  assign tile_filling = filling;
  assign period_dropped = period_open & period_drop;

endmodule
