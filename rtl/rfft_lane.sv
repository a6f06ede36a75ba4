module rfft_lane
  import rfft_lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ing_valid,
  input  logic [31:0] ing_data,
  input  logic        ing_first,
  input  logic [1:0]  ing_chan,
  input  logic        ing_frame_end,

  input  logic        dma_req_valid,
  output logic        dma_req_ready,
  input  logic        dma_req_tile,
  input  logic [1:0]  dma_req_chan,
  input  logic [6:0]  dma_req_bin,
  input  logic        dma_req_last,
  output logic        dma_rsp_valid,
  input  logic        dma_rsp_ready,
  output logic [63:0] dma_rsp_data,
  output logic        dma_rsp_last,
  output logic        dma_rsp_error,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic [31:0] cfg_rdata,

  output logic        seq_tile_done,
  output logic        seq_error,

  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // rst_n is registered at the pin like every other port, so the lane enters and leaves reset one cycle
  // after the pin; it is already synchronous to clk and needs no synchronizer
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // input registers
  logic        ingest_valid;
  logic [31:0] ingest_data;
  logic        ingest_first;
  logic [1:0]  ingest_chan;
  logic        ingest_frame_end;
  logic        request_valid;
  logic        request_tile;
  logic [1:0]  request_chan;
  logic [6:0]  request_bin;
  logic        request_last;
  logic        response_ready;
  logic        config_valid;
  logic        config_write;
  logic [9:0]  config_address;
  logic [31:0] config_write_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ingest_valid <= 1'b0;
      request_valid <= 1'b0;
      response_ready <= 1'b0;
      config_valid <= 1'b0;
    end else begin
      ingest_valid <= ing_valid;
      request_valid <= dma_req_valid;
      response_ready <= dma_rsp_ready;
      config_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    ingest_data <= ing_data;
    ingest_first <= ing_first;
    ingest_chan <= ing_chan;
    ingest_frame_end <= ing_frame_end;
    request_tile <= dma_req_tile;
    request_chan <= dma_req_chan;
    request_bin <= dma_req_bin;
    request_last <= dma_req_last;
    config_write <= cfg_write;
    config_address <= cfg_addr;
    config_write_data <= cfg_wdata;
  end

  // stream: DC removal, window, FFT
  logic        dc_valid;
  logic        dc_first;
  logic [31:0] dc_data;
  frame_meta_t dc_meta;
  logic        framing_error;
  logic [15:0] frame_count;

  rfft_dc_remove u_dc (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .ing_valid(ingest_valid),
    .ing_data(ingest_data),
    .ing_first(ingest_first),
    .ing_chan(ingest_chan),
    .ing_frame_end(ingest_frame_end),
    .out_valid(dc_valid),
    .out_first(dc_first),
    .out_data(dc_data),
    .out_meta(dc_meta),
    .framing_error(framing_error),
    .frame_count(frame_count)
  );

  logic        window_valid;
  logic        window_first;
  logic [31:0] window_data;
  frame_meta_t window_meta;
  logic        table_valid;
  logic        table_write;
  logic [5:0]  table_address;
  logic [23:0] table_write_data;
  logic        table_done;
  logic [23:0] table_read_data;

  rfft_window u_window (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .in_valid(dc_valid),
    .in_first(dc_first),
    .in_data(dc_data),
    .in_meta(dc_meta),
    .out_valid(window_valid),
    .out_first(window_first),
    .out_data(window_data),
    .out_meta(window_meta),
    .table_valid(table_valid),
    .table_write(table_write),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .table_done(table_done),
    .table_read_data(table_read_data)
  );

  logic        fft_valid;
  logic        fft_first;
  logic [31:0] fft_data;
  frame_meta_t fft_meta;

  rfft_fft u_fft (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .in_valid(window_valid),
    .in_first(window_first),
    .in_data(window_data),
    .in_meta(window_meta),
    .out_valid(fft_valid),
    .out_first(fft_first),
    .out_data(fft_data),
    .out_meta(fft_meta)
  );

  // corner turn
  logic                             write_valid;
  logic [7:0]                       write_select;
  logic [7:0]                       write_address;
  logic [BANK_WIDTH-1:0]            write_data;
  logic                             release_valid;
  logic                             release_tile;
  logic [1:0]                       tile_held;
  logic [1:0]                       tile_filling;
  logic                             period_dropped;
  logic                             tile_done;
  logic                             dropped_event;
  logic [15:0]                      skipped_periods;

  rfft_ct_writer u_writer (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .in_valid(fft_valid),
    .in_first(fft_first),
    .in_data(fft_data),
    .in_meta(fft_meta),
    .write_valid(write_valid),
    .write_select(write_select),
    .write_address(write_address),
    .write_data(write_data),
    .release_valid(release_valid),
    .release_tile(release_tile),
    .tile_held(tile_held),
    .tile_filling(tile_filling),
    .period_dropped(period_dropped),
    .tile_done(tile_done),
    .dropped_event(dropped_event),
    .skipped_periods(skipped_periods)
  );

  logic                             read_request;
  logic [7:0]                       read_address;
  logic                             read_grant;
  logic                             debug_request;
  logic [BANKS-1:0]                 debug_select;
  logic [7:0]                       debug_address;
  logic                             debug_grant;
  logic [BANKS-1:0][BANK_WIDTH-1:0] bank_data;
  logic                             debug_valid;
  logic [BANK_WIDTH-1:0]            debug_data;

  rfft_ct_banks u_banks (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .write_valid(write_valid),
    .write_select(write_select),
    .write_address(write_address),
    .write_data(write_data),
    .read_request(read_request),
    .read_address(read_address),
    .read_grant(read_grant),
    .debug_request(debug_request),
    .debug_select(debug_select),
    .debug_address(debug_address),
    .debug_grant(debug_grant),
    .bank_data(bank_data),
    .debug_valid(debug_valid),
    .debug_data(debug_data)
  );

  logic        request_ready;
  logic        dma_error;
  logic        response_valid;
  logic [63:0] response_data;
  logic        response_last;
  logic        response_error;

  rfft_ct_reader u_reader (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .request_valid(request_valid),
    .request_tile(request_tile),
    .request_chan(request_chan),
    .request_bin(request_bin),
    .request_last(request_last),
    .request_ready(request_ready),
    .tile_held(tile_held),
    .release_valid(release_valid),
    .release_tile(release_tile),
    .dma_error(dma_error),
    .read_request(read_request),
    .read_address(read_address),
    .read_grant(read_grant),
    .bank_data(bank_data),
    .response_ready(response_ready),
    .response_valid(response_valid),
    .response_data(response_data),
    .response_last(response_last),
    .response_error(response_error)
  );

  // lane registers
  logic        config_done;
  logic [31:0] config_read_data;
  logic        error_event;

  rfft_lane_regs u_regs (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .cfg_valid(config_valid),
    .cfg_write(config_write),
    .cfg_addr(config_address),
    .cfg_wdata(config_write_data),
    .cfg_done(config_done),
    .cfg_rdata(config_read_data),
    .table_valid(table_valid),
    .table_write(table_write),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .table_done(table_done),
    .table_read_data(table_read_data),
    .debug_request(debug_request),
    .debug_select(debug_select),
    .debug_address(debug_address),
    .debug_grant(debug_grant),
    .debug_valid(debug_valid),
    .debug_data(debug_data),
    .framing_error(framing_error),
    .dropped_event(dropped_event),
    .skipped_periods(skipped_periods),
    .dma_error(dma_error),
    .tile_held(tile_held),
    .tile_filling(tile_filling),
    .period_dropped(period_dropped),
    .frame_count(frame_count),
    .seq_error(error_event)
  );

  // output registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dma_req_ready <= 1'b0;
      dma_rsp_valid <= 1'b0;
      dma_rsp_data <= 64'd0;
      dma_rsp_last <= 1'b0;
      dma_rsp_error <= 1'b0;
      seq_tile_done <= 1'b0;
      seq_error <= 1'b0;
    end else begin
      dma_req_ready <= request_ready;
      dma_rsp_valid <= response_valid;
      dma_rsp_data <= response_valid ? response_data : 64'd0;
      dma_rsp_last <= response_valid & response_last;
      dma_rsp_error <= response_valid & response_error;
      seq_tile_done <= tile_done;
      seq_error <= error_event;
    end
  end

  // The configuration answer is kept out of the reset: an access that the lane performed before its reset
  // began still reports its completion, which the top waits for.
  always_ff @(posedge clk) begin
    cfg_done <= config_done;
    cfg_rdata <= config_read_data;
  end

  // chains are stitched after placement
  assign scan_out = 4'd0;

endmodule
