module rfft_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [7:0]   ing_valid,
  input  logic [255:0] ing_data,
  input  logic [7:0]   ing_first,
  input  logic [15:0]  ing_chan,
  input  logic [7:0]   ing_frame_end,

  input  logic         noc_req_valid,
  output logic         noc_req_ready,
  input  logic [2:0]   noc_req_lane,
  input  logic         noc_req_tile,
  input  logic [1:0]   noc_req_chan,
  input  logic [6:0]   noc_req_bin,
  input  logic         noc_req_last,
  input  logic [7:0]   noc_req_tag,

  output logic         noc_rsp_valid,
  input  logic         noc_rsp_ready,
  output logic [255:0] noc_rsp_data,
  output logic [2:0]   noc_rsp_lane,
  output logic [7:0]   noc_rsp_tag,
  output logic         noc_rsp_error,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  output logic         irq_tile,
  output logic         irq_error,

  input  logic         scan_en,
  input  logic [34:0]  scan_in,
  output logic [34:0]  scan_out
);

  // fabric reset, and each reset seen from the other domain
  logic fabric_reset_n;
  logic fabric_out_of_reset;
  logic core_reset_sync_n;
  logic core_reset_n;
  logic top_reset_n;
  logic core_out_of_reset;

  rfft_reset_sync u_fabric_reset (
    .clk(hclk),
    .reset_in_n(hresetn),
    .reset_out_n(fabric_reset_n)
  );

  rfft_reset_sync u_fabric_reset_core (
    .clk(clk),
    .reset_in_n(hresetn),
    .reset_out_n(fabric_out_of_reset)
  );

  rfft_reset_sync u_core_reset (
    .clk(clk),
    .reset_in_n(rst_n),
    .reset_out_n(core_reset_sync_n)
  );

  rfft_reset_sync u_core_reset_fabric (
    .clk(hclk),
    .reset_in_n(top_reset_n),
    .reset_out_n(core_out_of_reset)
  );

  // register handshake crossing
  logic        access_request;
  logic        access_request_core;
  logic        access_acknowledge;
  logic        access_acknowledge_fabric;
  logic        access_failed;
  logic [13:0] access_address;
  logic        access_write;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;

  rfft_sync u_request_sync (
    .clk(clk),
    .data_in(access_request),
    .data_out(access_request_core)
  );

  rfft_sync u_acknowledge_sync (
    .clk(hclk),
    .data_in(access_acknowledge),
    .data_out(access_acknowledge_fabric)
  );

  // core reset, held while a request that was pending at the reset is still seen
  logic reset_hold;

  always_ff @(posedge clk) begin
    if (!core_reset_sync_n) begin
      reset_hold <= 1'b1;
    end else if (!access_request_core) begin
      reset_hold <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    core_reset_n <= core_reset_sync_n & ~(reset_hold & access_request_core);
  end

  // the lanes register their reset pin once more, so the top logic stays in reset three
  // cycles longer than the core reset and never acts on a lane output older than the lane's reset
  logic [7:0] lane_reset_n;
  logic [1:0] release_delay;

  always_ff @(posedge clk) begin
    lane_reset_n <= {8{core_reset_n}};
    release_delay <= {release_delay[0], core_reset_n};
    top_reset_n <= core_reset_n & (&release_delay);
  end

  // interrupt levels into hclk
  logic interrupt_tile;
  logic interrupt_error;
  logic interrupt_tile_fabric;
  logic interrupt_error_fabric;

  rfft_sync #(
    .WIDTH(2)
  ) u_interrupt_sync (
    .clk(hclk),
    .data_in({interrupt_error, interrupt_tile}),
    .data_out({interrupt_error_fabric, interrupt_tile_fabric})
  );

  // AHB-Lite slave
  rfft_ahb_slave u_ahb (
    .hclk(hclk),
    .rst_n(fabric_reset_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .core_out_of_reset(core_out_of_reset),
    .access_request(access_request),
    .access_acknowledge(access_acknowledge_fabric),
    .access_failed(access_failed),
    .access_address(access_address),
    .access_write(access_write),
    .access_write_data(access_write_data),
    .access_read_data(access_read_data),
    .interrupt_tile(interrupt_tile_fabric),
    .interrupt_error(interrupt_error_fabric),
    .irq_tile(irq_tile),
    .irq_error(irq_error)
  );

  // lane port signals
  logic [7:0]   lane_ing_valid;
  logic [255:0] lane_ing_data;
  logic [7:0]   lane_ing_first;
  logic [15:0]  lane_ing_chan;
  logic [7:0]   lane_ing_frame_end;
  logic [7:0]   lane_dma_req_valid;
  logic [7:0]   lane_dma_req_ready;
  logic [7:0]   lane_dma_req_tile;
  logic [15:0]  lane_dma_req_chan;
  logic [55:0]  lane_dma_req_bin;
  logic [7:0]   lane_dma_req_last;
  logic [7:0]   lane_dma_rsp_valid;
  logic [7:0]   lane_dma_rsp_ready;
  logic [511:0] lane_dma_rsp_data;
  logic [7:0]   lane_dma_rsp_last;
  logic [7:0]   lane_dma_rsp_error;
  logic [7:0]   lane_cfg_valid;
  logic [7:0]   lane_cfg_write;
  logic [79:0]  lane_cfg_addr;
  logic [255:0] lane_cfg_wdata;
  logic [7:0]   lane_cfg_done;
  logic [255:0] lane_cfg_rdata;
  logic [7:0]   lane_seq_tile_done;
  logic [7:0]   lane_seq_error;

  // configuration
  logic        tile_event;
  logic [7:0]  lane_error_event;
  logic [31:0] tile_count;
  logic [31:0] frame_count;
  logic [31:0] chirp_count;

  rfft_regs u_regs (
    .clk(clk),
    .rst_n(top_reset_n),
    .scan_en(scan_en),
    .fabric_out_of_reset(fabric_out_of_reset),
    .access_request(access_request_core),
    .access_address(access_address),
    .access_write(access_write),
    .access_write_data(access_write_data),
    .access_acknowledge(access_acknowledge),
    .access_failed(access_failed),
    .access_read_data(access_read_data),
    .tile_event(tile_event),
    .lane_error_event(lane_error_event),
    .tile_count(tile_count),
    .frame_count(frame_count),
    .chirp_count(chirp_count),
    .interrupt_tile(interrupt_tile),
    .interrupt_error(interrupt_error),
    .cfg_valid(lane_cfg_valid),
    .cfg_write(lane_cfg_write),
    .cfg_addr(lane_cfg_addr),
    .cfg_wdata(lane_cfg_wdata),
    .cfg_done(lane_cfg_done),
    .cfg_rdata(lane_cfg_rdata)
  );

  // ingest
  logic monitor_valid;
  logic monitor_first;
  logic monitor_frame_end;

  rfft_ingest u_ingest (
    .clk(clk),
    .rst_n(top_reset_n),
    .ing_valid(ing_valid),
    .ing_data(ing_data),
    .ing_first(ing_first),
    .ing_chan(ing_chan),
    .ing_frame_end(ing_frame_end),
    .lane_valid(lane_ing_valid),
    .lane_data(lane_ing_data),
    .lane_first(lane_ing_first),
    .lane_chan(lane_ing_chan),
    .lane_frame_end(lane_ing_frame_end),
    .monitor_valid(monitor_valid),
    .monitor_first(monitor_first),
    .monitor_frame_end(monitor_frame_end)
  );

  // sequencer
  rfft_sequencer u_sequencer (
    .clk(clk),
    .rst_n(top_reset_n),
    .seq_tile_done(lane_seq_tile_done),
    .seq_error(lane_seq_error),
    .ingest_valid(monitor_valid),
    .ingest_first(monitor_first),
    .ingest_frame_end(monitor_frame_end),
    .tile_event(tile_event),
    .lane_error_event(lane_error_event),
    .tile_count(tile_count),
    .frame_count(frame_count),
    .chirp_count(chirp_count)
  );

  // read merge
  rfft_read_merge u_read_merge (
    .clk(clk),
    .rst_n(top_reset_n),
    .scan_en(scan_en),
    .reset_ahead_n(core_reset_sync_n),
    .noc_req_valid(noc_req_valid),
    .noc_req_ready(noc_req_ready),
    .noc_req_lane(noc_req_lane),
    .noc_req_tile(noc_req_tile),
    .noc_req_chan(noc_req_chan),
    .noc_req_bin(noc_req_bin),
    .noc_req_last(noc_req_last),
    .noc_req_tag(noc_req_tag),
    .noc_rsp_valid(noc_rsp_valid),
    .noc_rsp_ready(noc_rsp_ready),
    .noc_rsp_data(noc_rsp_data),
    .noc_rsp_lane(noc_rsp_lane),
    .noc_rsp_tag(noc_rsp_tag),
    .noc_rsp_error(noc_rsp_error),
    .dma_req_valid(lane_dma_req_valid),
    .dma_req_ready(lane_dma_req_ready),
    .dma_req_tile(lane_dma_req_tile),
    .dma_req_chan(lane_dma_req_chan),
    .dma_req_bin(lane_dma_req_bin),
    .dma_req_last(lane_dma_req_last),
    .dma_rsp_valid(lane_dma_rsp_valid),
    .dma_rsp_ready(lane_dma_rsp_ready),
    .dma_rsp_data(lane_dma_rsp_data),
    .dma_rsp_last(lane_dma_rsp_last),
    .dma_rsp_error(lane_dma_rsp_error)
  );

  // lanes
  rfft_lane u_lane0 (
    .clk(clk),
    .rst_n(lane_reset_n[0]),
    .ing_valid(lane_ing_valid[0]),
    .ing_data(lane_ing_data[31:0]),
    .ing_first(lane_ing_first[0]),
    .ing_chan(lane_ing_chan[1:0]),
    .ing_frame_end(lane_ing_frame_end[0]),
    .dma_req_valid(lane_dma_req_valid[0]),
    .dma_req_ready(lane_dma_req_ready[0]),
    .dma_req_tile(lane_dma_req_tile[0]),
    .dma_req_chan(lane_dma_req_chan[1:0]),
    .dma_req_bin(lane_dma_req_bin[6:0]),
    .dma_req_last(lane_dma_req_last[0]),
    .dma_rsp_valid(lane_dma_rsp_valid[0]),
    .dma_rsp_ready(lane_dma_rsp_ready[0]),
    .dma_rsp_data(lane_dma_rsp_data[63:0]),
    .dma_rsp_last(lane_dma_rsp_last[0]),
    .dma_rsp_error(lane_dma_rsp_error[0]),
    .cfg_valid(lane_cfg_valid[0]),
    .cfg_write(lane_cfg_write[0]),
    .cfg_addr(lane_cfg_addr[9:0]),
    .cfg_wdata(lane_cfg_wdata[31:0]),
    .cfg_done(lane_cfg_done[0]),
    .cfg_rdata(lane_cfg_rdata[31:0]),
    .seq_tile_done(lane_seq_tile_done[0]),
    .seq_error(lane_seq_error[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  rfft_lane u_lane1 (
    .clk(clk),
    .rst_n(lane_reset_n[1]),
    .ing_valid(lane_ing_valid[1]),
    .ing_data(lane_ing_data[63:32]),
    .ing_first(lane_ing_first[1]),
    .ing_chan(lane_ing_chan[3:2]),
    .ing_frame_end(lane_ing_frame_end[1]),
    .dma_req_valid(lane_dma_req_valid[1]),
    .dma_req_ready(lane_dma_req_ready[1]),
    .dma_req_tile(lane_dma_req_tile[1]),
    .dma_req_chan(lane_dma_req_chan[3:2]),
    .dma_req_bin(lane_dma_req_bin[13:7]),
    .dma_req_last(lane_dma_req_last[1]),
    .dma_rsp_valid(lane_dma_rsp_valid[1]),
    .dma_rsp_ready(lane_dma_rsp_ready[1]),
    .dma_rsp_data(lane_dma_rsp_data[127:64]),
    .dma_rsp_last(lane_dma_rsp_last[1]),
    .dma_rsp_error(lane_dma_rsp_error[1]),
    .cfg_valid(lane_cfg_valid[1]),
    .cfg_write(lane_cfg_write[1]),
    .cfg_addr(lane_cfg_addr[19:10]),
    .cfg_wdata(lane_cfg_wdata[63:32]),
    .cfg_done(lane_cfg_done[1]),
    .cfg_rdata(lane_cfg_rdata[63:32]),
    .seq_tile_done(lane_seq_tile_done[1]),
    .seq_error(lane_seq_error[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  rfft_lane u_lane2 (
    .clk(clk),
    .rst_n(lane_reset_n[2]),
    .ing_valid(lane_ing_valid[2]),
    .ing_data(lane_ing_data[95:64]),
    .ing_first(lane_ing_first[2]),
    .ing_chan(lane_ing_chan[5:4]),
    .ing_frame_end(lane_ing_frame_end[2]),
    .dma_req_valid(lane_dma_req_valid[2]),
    .dma_req_ready(lane_dma_req_ready[2]),
    .dma_req_tile(lane_dma_req_tile[2]),
    .dma_req_chan(lane_dma_req_chan[5:4]),
    .dma_req_bin(lane_dma_req_bin[20:14]),
    .dma_req_last(lane_dma_req_last[2]),
    .dma_rsp_valid(lane_dma_rsp_valid[2]),
    .dma_rsp_ready(lane_dma_rsp_ready[2]),
    .dma_rsp_data(lane_dma_rsp_data[191:128]),
    .dma_rsp_last(lane_dma_rsp_last[2]),
    .dma_rsp_error(lane_dma_rsp_error[2]),
    .cfg_valid(lane_cfg_valid[2]),
    .cfg_write(lane_cfg_write[2]),
    .cfg_addr(lane_cfg_addr[29:20]),
    .cfg_wdata(lane_cfg_wdata[95:64]),
    .cfg_done(lane_cfg_done[2]),
    .cfg_rdata(lane_cfg_rdata[95:64]),
    .seq_tile_done(lane_seq_tile_done[2]),
    .seq_error(lane_seq_error[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  rfft_lane u_lane3 (
    .clk(clk),
    .rst_n(lane_reset_n[3]),
    .ing_valid(lane_ing_valid[3]),
    .ing_data(lane_ing_data[127:96]),
    .ing_first(lane_ing_first[3]),
    .ing_chan(lane_ing_chan[7:6]),
    .ing_frame_end(lane_ing_frame_end[3]),
    .dma_req_valid(lane_dma_req_valid[3]),
    .dma_req_ready(lane_dma_req_ready[3]),
    .dma_req_tile(lane_dma_req_tile[3]),
    .dma_req_chan(lane_dma_req_chan[7:6]),
    .dma_req_bin(lane_dma_req_bin[27:21]),
    .dma_req_last(lane_dma_req_last[3]),
    .dma_rsp_valid(lane_dma_rsp_valid[3]),
    .dma_rsp_ready(lane_dma_rsp_ready[3]),
    .dma_rsp_data(lane_dma_rsp_data[255:192]),
    .dma_rsp_last(lane_dma_rsp_last[3]),
    .dma_rsp_error(lane_dma_rsp_error[3]),
    .cfg_valid(lane_cfg_valid[3]),
    .cfg_write(lane_cfg_write[3]),
    .cfg_addr(lane_cfg_addr[39:30]),
    .cfg_wdata(lane_cfg_wdata[127:96]),
    .cfg_done(lane_cfg_done[3]),
    .cfg_rdata(lane_cfg_rdata[127:96]),
    .seq_tile_done(lane_seq_tile_done[3]),
    .seq_error(lane_seq_error[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  rfft_lane u_lane4 (
    .clk(clk),
    .rst_n(lane_reset_n[4]),
    .ing_valid(lane_ing_valid[4]),
    .ing_data(lane_ing_data[159:128]),
    .ing_first(lane_ing_first[4]),
    .ing_chan(lane_ing_chan[9:8]),
    .ing_frame_end(lane_ing_frame_end[4]),
    .dma_req_valid(lane_dma_req_valid[4]),
    .dma_req_ready(lane_dma_req_ready[4]),
    .dma_req_tile(lane_dma_req_tile[4]),
    .dma_req_chan(lane_dma_req_chan[9:8]),
    .dma_req_bin(lane_dma_req_bin[34:28]),
    .dma_req_last(lane_dma_req_last[4]),
    .dma_rsp_valid(lane_dma_rsp_valid[4]),
    .dma_rsp_ready(lane_dma_rsp_ready[4]),
    .dma_rsp_data(lane_dma_rsp_data[319:256]),
    .dma_rsp_last(lane_dma_rsp_last[4]),
    .dma_rsp_error(lane_dma_rsp_error[4]),
    .cfg_valid(lane_cfg_valid[4]),
    .cfg_write(lane_cfg_write[4]),
    .cfg_addr(lane_cfg_addr[49:40]),
    .cfg_wdata(lane_cfg_wdata[159:128]),
    .cfg_done(lane_cfg_done[4]),
    .cfg_rdata(lane_cfg_rdata[159:128]),
    .seq_tile_done(lane_seq_tile_done[4]),
    .seq_error(lane_seq_error[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  rfft_lane u_lane5 (
    .clk(clk),
    .rst_n(lane_reset_n[5]),
    .ing_valid(lane_ing_valid[5]),
    .ing_data(lane_ing_data[191:160]),
    .ing_first(lane_ing_first[5]),
    .ing_chan(lane_ing_chan[11:10]),
    .ing_frame_end(lane_ing_frame_end[5]),
    .dma_req_valid(lane_dma_req_valid[5]),
    .dma_req_ready(lane_dma_req_ready[5]),
    .dma_req_tile(lane_dma_req_tile[5]),
    .dma_req_chan(lane_dma_req_chan[11:10]),
    .dma_req_bin(lane_dma_req_bin[41:35]),
    .dma_req_last(lane_dma_req_last[5]),
    .dma_rsp_valid(lane_dma_rsp_valid[5]),
    .dma_rsp_ready(lane_dma_rsp_ready[5]),
    .dma_rsp_data(lane_dma_rsp_data[383:320]),
    .dma_rsp_last(lane_dma_rsp_last[5]),
    .dma_rsp_error(lane_dma_rsp_error[5]),
    .cfg_valid(lane_cfg_valid[5]),
    .cfg_write(lane_cfg_write[5]),
    .cfg_addr(lane_cfg_addr[59:50]),
    .cfg_wdata(lane_cfg_wdata[191:160]),
    .cfg_done(lane_cfg_done[5]),
    .cfg_rdata(lane_cfg_rdata[191:160]),
    .seq_tile_done(lane_seq_tile_done[5]),
    .seq_error(lane_seq_error[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20])
  );

  rfft_lane u_lane6 (
    .clk(clk),
    .rst_n(lane_reset_n[6]),
    .ing_valid(lane_ing_valid[6]),
    .ing_data(lane_ing_data[223:192]),
    .ing_first(lane_ing_first[6]),
    .ing_chan(lane_ing_chan[13:12]),
    .ing_frame_end(lane_ing_frame_end[6]),
    .dma_req_valid(lane_dma_req_valid[6]),
    .dma_req_ready(lane_dma_req_ready[6]),
    .dma_req_tile(lane_dma_req_tile[6]),
    .dma_req_chan(lane_dma_req_chan[13:12]),
    .dma_req_bin(lane_dma_req_bin[48:42]),
    .dma_req_last(lane_dma_req_last[6]),
    .dma_rsp_valid(lane_dma_rsp_valid[6]),
    .dma_rsp_ready(lane_dma_rsp_ready[6]),
    .dma_rsp_data(lane_dma_rsp_data[447:384]),
    .dma_rsp_last(lane_dma_rsp_last[6]),
    .dma_rsp_error(lane_dma_rsp_error[6]),
    .cfg_valid(lane_cfg_valid[6]),
    .cfg_write(lane_cfg_write[6]),
    .cfg_addr(lane_cfg_addr[69:60]),
    .cfg_wdata(lane_cfg_wdata[223:192]),
    .cfg_done(lane_cfg_done[6]),
    .cfg_rdata(lane_cfg_rdata[223:192]),
    .seq_tile_done(lane_seq_tile_done[6]),
    .seq_error(lane_seq_error[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24])
  );

  rfft_lane u_lane7 (
    .clk(clk),
    .rst_n(lane_reset_n[7]),
    .ing_valid(lane_ing_valid[7]),
    .ing_data(lane_ing_data[255:224]),
    .ing_first(lane_ing_first[7]),
    .ing_chan(lane_ing_chan[15:14]),
    .ing_frame_end(lane_ing_frame_end[7]),
    .dma_req_valid(lane_dma_req_valid[7]),
    .dma_req_ready(lane_dma_req_ready[7]),
    .dma_req_tile(lane_dma_req_tile[7]),
    .dma_req_chan(lane_dma_req_chan[15:14]),
    .dma_req_bin(lane_dma_req_bin[55:49]),
    .dma_req_last(lane_dma_req_last[7]),
    .dma_rsp_valid(lane_dma_rsp_valid[7]),
    .dma_rsp_ready(lane_dma_rsp_ready[7]),
    .dma_rsp_data(lane_dma_rsp_data[511:448]),
    .dma_rsp_last(lane_dma_rsp_last[7]),
    .dma_rsp_error(lane_dma_rsp_error[7]),
    .cfg_valid(lane_cfg_valid[7]),
    .cfg_write(lane_cfg_write[7]),
    .cfg_addr(lane_cfg_addr[79:70]),
    .cfg_wdata(lane_cfg_wdata[255:224]),
    .cfg_done(lane_cfg_done[7]),
    .cfg_rdata(lane_cfg_rdata[255:224]),
    .seq_tile_done(lane_seq_tile_done[7]),
    .seq_error(lane_seq_error[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28])
  );

  // the top's own chains are stitched after placement
  assign scan_out[34:32] = 3'd0;

endmodule
