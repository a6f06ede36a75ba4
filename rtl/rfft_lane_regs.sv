module rfft_lane_regs
  import rfft_lane_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [9:0]            cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_done,
  output logic [31:0]           cfg_rdata,

  output logic                  table_valid,
  output logic                  table_write,
  output logic [5:0]            table_address,
  output logic [23:0]           table_write_data,
  input  logic                  table_done,
  input  logic [23:0]           table_read_data,

  output logic                  debug_request,
  output logic [BANKS-1:0]      debug_select,
  output logic [7:0]            debug_address,
  input  logic                  debug_grant,
  input  logic                  debug_valid,
  input  logic [BANK_WIDTH-1:0] debug_data,

  input  logic                  framing_error,
  input  logic                  dropped_event,
  input  logic [15:0]           skipped_periods,
  input  logic                  dma_error,
  input  logic [1:0]            tile_held,
  input  logic [1:0]            tile_filling,
  input  logic                  period_dropped,
  input  logic [15:0]           frame_count,

  output logic                  seq_error
);

  localparam logic [9:0] ADDRESS_VERSION = 10'h000;
  localparam logic [9:0] ADDRESS_STATUS = 10'h001;
  localparam logic [9:0] ADDRESS_ERROR_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_DROPPED_TILES = 10'h003;
  localparam logic [9:0] ADDRESS_FRAMING_ERRORS = 10'h004;
  localparam logic [9:0] ADDRESS_DMA_ERRORS = 10'h005;
  localparam logic [9:0] ADDRESS_DEBUG_ADDR = 10'h008;
  localparam logic [7:0] ADDRESS_DEBUG_DATA = 8'h03;
  localparam logic [3:0] ADDRESS_WINDOW = 4'h4;

  // access register with the address decoded, served in the next cycle
  logic        access_valid;
  logic        access_write;
  logic [23:0] access_data;
  logic [5:0]  access_word;
  logic        select_version;
  logic        select_status;
  logic        select_error;
  logic        select_dropped;
  logic        select_framing;
  logic        select_dma;
  logic        select_debug_address;
  logic [3:0]  select_debug_data;
  logic        select_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      access_write <= cfg_write;
      access_data <= cfg_wdata[23:0];
      access_word <= cfg_addr[5:0];
      select_version <= cfg_addr == ADDRESS_VERSION;
      select_status <= cfg_addr == ADDRESS_STATUS;
      select_error <= cfg_addr == ADDRESS_ERROR_STATUS;
      select_dropped <= cfg_addr == ADDRESS_DROPPED_TILES;
      select_framing <= cfg_addr == ADDRESS_FRAMING_ERRORS;
      select_dma <= cfg_addr == ADDRESS_DMA_ERRORS;
      select_debug_address <= cfg_addr == ADDRESS_DEBUG_ADDR;
      for (int i = 0; i < 4; i++) begin
        select_debug_data[i] <= cfg_addr == {ADDRESS_DEBUG_DATA, 2'(i)};
      end
      select_window <= cfg_addr[9:6] == ADDRESS_WINDOW;
    end
  end

  logic error_write;
  logic debug_write;
  logic register_access;

  assign error_write = access_valid & access_write & select_error;
  assign debug_write = access_valid & access_write & select_debug_address;
  // a register access takes effect only with the lane out of reset, and completes only then
  assign register_access = access_valid & rst_n & ~select_window & ~debug_write;

  // error status and counters, an event wins over a clear
  logic [2:0]  error_status;
  logic [2:0]  error_events;
  logic [15:0] dropped_tiles;
  logic [15:0] framing_errors;
  logic [15:0] dma_errors;

  logic        dropped_any;
  logic [16:0] dropped_sum;

  assign dropped_any = dropped_event | (skipped_periods != 16'd0);
  assign dropped_sum = {1'b0, dropped_tiles} + {1'b0, skipped_periods} + 17'(dropped_event);
  assign error_events = {dma_error, dropped_any, framing_error};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_status <= 3'd0;
      dropped_tiles <= 16'd0;
      framing_errors <= 16'd0;
      dma_errors <= 16'd0;
    end else begin
      error_status <= (error_status & ~({3{error_write}} & access_data[2:0])) | error_events;
      dropped_tiles <= dropped_sum[16] ? 16'hffff : dropped_sum[15:0];
      if (framing_error & (framing_errors != 16'hffff)) begin
        framing_errors <= framing_errors + 16'd1;
      end
      if (dma_error & (dma_errors != 16'hffff)) begin
        dma_errors <= dma_errors + 16'd1;
      end
    end
  end

  assign seq_error = |error_events;

  // window table through the window unit's table port
  assign table_valid = access_valid & select_window;
  assign table_write = access_write;
  assign table_address = access_word;
  assign table_write_data = access_data[23:0];

  // debug read of one bank word, with its bank held one-hot for the pin registers of the bank row
  logic [10:0]           debug_location;
  logic                  debug_pending;
  logic                  debug_clk;
  logic [BANK_WIDTH-1:0] debug_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      debug_location <= 11'd0;
      debug_pending <= 1'b0;
      debug_select <= '0;
    end else begin
      if (debug_write) begin
        debug_location <= access_data[10:0];
        debug_pending <= 1'b1;
        debug_select <= BANKS'(1) << access_data[10:8];
      end else if (debug_grant) begin
        debug_pending <= 1'b0;
        debug_select <= '0;
      end
    end
  end

  assign debug_request = debug_pending;
  assign debug_address = debug_location[7:0];

  rfft_clock_gate u_debug_gate (
    .clk(clk),
    .enable(debug_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(debug_clk)
  );

  always_ff @(posedge debug_clk) begin
    if (!rst_n) begin
      debug_word <= '0;
    end else begin
      debug_word <= debug_data;
    end
  end

  // register read
  logic [31:0] register_data;

  always_comb begin
    register_data = {32{select_version}} & LANE_VERSION;
    register_data |= {32{select_status}} & {frame_count, 11'd0, period_dropped, tile_filling, tile_held};
    register_data |= {32{select_error}} & {29'd0, error_status};
    register_data |= {32{select_dropped}} & {16'd0, dropped_tiles};
    register_data |= {32{select_framing}} & {16'd0, framing_errors};
    register_data |= {32{select_dma}} & {16'd0, dma_errors};
    register_data |= {32{select_debug_address}} & {21'd0, debug_location};
    for (int i = 0; i < 4; i++) begin
      register_data |= {32{select_debug_data[i]}} & debug_word[32 * i +: 32];
    end
  end

  // completion: at once for registers, with the table port, or when the debug word is stored
  always_comb begin
    cfg_done = 1'b0;
    cfg_rdata = 32'd0;
    if (register_access) begin
      cfg_done = 1'b1;
      if (!access_write) begin
        cfg_rdata = register_data;
      end
    end
    if (table_done) begin
      cfg_done = 1'b1;
      if (!access_write) begin
        cfg_rdata = {8'd0, table_read_data};
      end
    end
    if (debug_valid & rst_n) begin
      cfg_done = 1'b1;
    end
  end

endmodule
