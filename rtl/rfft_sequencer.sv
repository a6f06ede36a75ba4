module rfft_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  seq_tile_done,
  input  logic [7:0]  seq_error,

  input  logic        ingest_valid,
  input  logic        ingest_first,
  input  logic        ingest_frame_end,

  output logic        tile_event,
  output logic [7:0]  lane_error_event,
  output logic [31:0] tile_count,
  output logic [31:0] frame_count,
  output logic [31:0] chirp_count
);

  localparam int REPORT_WIDTH = 8;

  // lane port inputs
  logic [7:0] tile_done_pin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_done_pin <= 8'd0;
      lane_error_event <= 8'd0;
    end else begin
      tile_done_pin <= seq_tile_done;
      lane_error_event <= seq_error;
    end
  end

  // reports waiting in each lane, saturating
  logic [7:0][REPORT_WIDTH-1:0] reports;
  logic [7:0]                   has_report;
  logic                         take;

  // has_report lags the counts by a cycle, so a take is never followed by another at once
  assign take = (&has_report) & ~tile_event;

  for (genvar lane = 0; lane < 8; lane++) begin : lane_reports
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reports[lane] <= '0;
        has_report[lane] <= 1'b0;
      end else begin
        if (tile_done_pin[lane] && !take && !(&reports[lane])) begin
          reports[lane] <= reports[lane] + 1'b1;
        end else if (!tile_done_pin[lane] && take) begin
          reports[lane] <= reports[lane] - 1'b1;
        end
        has_report[lane] <= (reports[lane] != '0);
      end
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_event <= 1'b0;
    end else begin
      tile_event <= take;
    end
  end

  rfft_top_counter u_tile_count (
    .clk(clk),
    .rst_n(rst_n),
    .increment(take),
    .count(tile_count)
  );

  rfft_top_counter u_frame_count (
    .clk(clk),
    .rst_n(rst_n),
    .increment(ingest_valid & ingest_frame_end),
    .count(frame_count)
  );

  rfft_top_counter u_chirp_count (
    .clk(clk),
    .rst_n(rst_n),
    .increment(ingest_valid & ingest_first),
    .count(chirp_count)
  );

endmodule
