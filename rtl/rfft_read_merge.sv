module rfft_read_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         reset_ahead_n,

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

  output logic [7:0]   dma_req_valid,
  input  logic [7:0]   dma_req_ready,
  output logic [7:0]   dma_req_tile,
  output logic [15:0]  dma_req_chan,
  output logic [55:0]  dma_req_bin,
  output logic [7:0]   dma_req_last,
  input  logic [7:0]   dma_rsp_valid,
  output logic [7:0]   dma_rsp_ready,
  input  logic [511:0] dma_rsp_data,
  input  logic [7:0]   dma_rsp_last,
  input  logic [7:0]   dma_rsp_error
);

  // request ready
  // Ready is a register, because a path from noc_req_lane to noc_req_ready would have 70 ps between the
  // 450 ps budgets. A request held since the last cycle gets the room of its own lane; after a transfer or
  // an idle cycle the next request's lane is not known yet, so ready then needs room in every lane.
  logic [7:0] room_next;
  logic       request_ready;

  // reset_ahead_n falls a cycle before rst_n, so ready is already low in the first cycle of a reset and no
  // request transfers into queues that are being cleared
  always_ff @(posedge clk) begin
    if (!rst_n || !reset_ahead_n) begin
      request_ready <= 1'b0;
    end else if (noc_req_valid & ~request_ready) begin
      request_ready <= room_next[noc_req_lane];
    end else begin
      request_ready <= &room_next;
    end
  end

  assign noc_req_ready = request_ready;

  // request pin register
  logic       request_valid;
  logic [2:0] request_lane;
  logic       request_tile;
  logic [1:0] request_chan;
  logic [6:0] request_bin;
  logic       request_last;
  logic [7:0] request_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= noc_req_valid & noc_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    request_lane <= noc_req_lane;
    request_tile <= noc_req_tile;
    request_chan <= noc_req_chan;
    request_bin <= noc_req_bin;
    request_last <= noc_req_last;
    request_tag <= noc_req_tag;
  end

  // one port for each lane
  logic [7:0]   word_valid;
  logic [255:0] word_data [8];
  logic [7:0]   word_tag [8];
  logic [7:0]   word_error;
  logic [7:0]   word_take;

  for (genvar lane = 0; lane < 8; lane++) begin : lane_port
    rfft_top_read_port u_port (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .accept(noc_req_valid & request_ready & (noc_req_lane == 3'(lane))),
      .room_next(room_next[lane]),
      .push(request_valid & (request_lane == 3'(lane))),
      .push_tile(request_tile),
      .push_chan(request_chan),
      .push_bin(request_bin),
      .push_last(request_last),
      .push_tag(request_tag),
      .dma_req_valid(dma_req_valid[lane]),
      .dma_req_ready(dma_req_ready[lane]),
      .dma_req_tile(dma_req_tile[lane]),
      .dma_req_chan(dma_req_chan[2*lane +: 2]),
      .dma_req_bin(dma_req_bin[7*lane +: 7]),
      .dma_req_last(dma_req_last[lane]),
      .dma_rsp_valid(dma_rsp_valid[lane]),
      .dma_rsp_ready(dma_rsp_ready[lane]),
      .dma_rsp_data(dma_rsp_data[64*lane +: 64]),
      .dma_rsp_last(dma_rsp_last[lane]),
      .dma_rsp_error(dma_rsp_error[lane]),
      .word_valid(word_valid[lane]),
      .word_data(word_data[lane]),
      .word_tag(word_tag[lane]),
      .word_error(word_error[lane]),
      .word_take(word_take[lane])
    );
  end

  // round robin: the lanes after the last one served come first
  logic [7:0] after_last;
  logic [7:0] masked;
  logic [7:0] pick;
  logic       load;
  logic       any;

  function automatic logic [7:0] lowest(logic [7:0] requests);
    logic [7:0] below;
    below[0] = 1'b0;
    for (int lane = 1; lane < 8; lane++) begin
      below[lane] = below[lane-1] | requests[lane-1];
    end
    return requests & ~below;
  endfunction

  // response buffer of two words, filled and shown in turn
  // A word is loaded only into an entry that was empty in the previous cycle, so noc_rsp_ready reaches
  // a few control flops and the output select, not the 270 enables of a word register.
  logic         entry_valid [2];
  logic [255:0] entry_data [2];
  logic [7:0]   entry_tag [2];
  logic         entry_error [2];
  logic [2:0]   entry_lane [2];
  logic         write_entry;
  logic         read_entry;
  logic         transfer;

  assign masked = word_valid & after_last;
  assign pick = (masked != 8'd0) ? lowest(masked) : lowest(word_valid);
  assign any = (word_valid != 8'd0);
  assign load = ~entry_valid[write_entry];
  assign word_take = pick & {8{load}};
  assign transfer = noc_rsp_valid & noc_rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= 8'd0;
    end else if (load && any) begin
      after_last <= ~((pick << 1) - 8'd1);
    end
  end

  // selected word
  logic [255:0] selected_data;
  logic [7:0]   selected_tag;
  logic         selected_error;
  logic [2:0]   selected_lane;

  always_comb begin
    selected_data = '0;
    selected_tag = '0;
    selected_error = 1'b0;
    selected_lane = '0;
    for (int lane = 0; lane < 8; lane++) begin
      selected_data = selected_data | (word_data[lane] & {256{pick[lane]}});
      selected_tag = selected_tag | (word_tag[lane] & {8{pick[lane]}});
      selected_error = selected_error | (word_error[lane] & pick[lane]);
      selected_lane = selected_lane | (3'(lane) & {3{pick[lane]}});
    end
  end

  // like the request ready, the response valid falls a cycle ahead of the merge's own reset
  always_ff @(posedge clk) begin
    if (!rst_n || !reset_ahead_n) begin
      entry_valid[0] <= 1'b0;
      entry_valid[1] <= 1'b0;
      write_entry <= 1'b0;
      read_entry <= 1'b0;
    end else begin
      if (load && any) begin
        entry_valid[write_entry] <= 1'b1;
        write_entry <= ~write_entry;
      end
      if (transfer) begin
        entry_valid[read_entry] <= 1'b0;
        read_entry <= ~read_entry;
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : response_entry
    always_ff @(posedge clk) begin
      if (load && any && write_entry == 1'(entry)) begin
        entry_data[entry] <= selected_data;
        entry_tag[entry] <= selected_tag;
        entry_error[entry] <= selected_error;
        entry_lane[entry] <= selected_lane;
      end
    end
  end

  // output: the shown entry
  assign noc_rsp_valid = entry_valid[read_entry];
  assign noc_rsp_data = entry_data[read_entry];
  assign noc_rsp_tag = entry_tag[read_entry];
  assign noc_rsp_error = entry_error[read_entry];
  assign noc_rsp_lane = entry_lane[read_entry];

endmodule
