module rfft_ingest (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [7:0]   ing_valid,
  input  logic [255:0] ing_data,
  input  logic [7:0]   ing_first,
  input  logic [15:0]  ing_chan,
  input  logic [7:0]   ing_frame_end,

  output logic [7:0]   lane_valid,
  output logic [255:0] lane_data,
  output logic [7:0]   lane_first,
  output logic [15:0]  lane_chan,
  output logic [7:0]   lane_frame_end,

  output logic         monitor_valid,
  output logic         monitor_first,
  output logic         monitor_frame_end
);

  // samples are taken from the first cycle out of reset, the cycle in which
  // the request ready of the read merge can first be high
  logic accepting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepting <= 1'b0;
    end else begin
      accepting <= 1'b1;
    end
  end

  // edge registers
  logic [7:0]   edge_valid;
  logic [255:0] edge_data;
  logic [7:0]   edge_first;
  logic [15:0]  edge_chan;
  logic [7:0]   edge_frame_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_valid <= 8'd0;
      edge_first <= 8'd0;
      edge_frame_end <= 8'd0;
    end else begin
      edge_valid <= ing_valid & {8{accepting}};
      edge_first <= ing_first;
      edge_frame_end <= ing_frame_end;
    end
  end

  always_ff @(posedge clk) begin
    edge_data <= ing_data;
    edge_chan <= ing_chan;
  end

  // repeater registers toward the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 8'd0;
      lane_first <= 8'd0;
      lane_frame_end <= 8'd0;
    end else begin
      lane_valid <= edge_valid;
      lane_first <= edge_first;
      lane_frame_end <= edge_frame_end;
    end
  end

  always_ff @(posedge clk) begin
    lane_data <= edge_data;
    lane_chan <= edge_chan;
  end

  assign monitor_valid = edge_valid[0];
  assign monitor_first = edge_first[0];
  assign monitor_frame_end = edge_frame_end[0];

endmodule
