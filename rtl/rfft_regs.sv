module rfft_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         fabric_out_of_reset,
  input  logic         access_request,
  input  logic [13:0]  access_address,
  input  logic         access_write,
  input  logic [31:0]  access_write_data,
  output logic         access_acknowledge,
  output logic         access_failed,
  output logic [31:0]  access_read_data,

  input  logic         tile_event,
  input  logic [7:0]   lane_error_event,
  input  logic [31:0]  tile_count,
  input  logic [31:0]  frame_count,
  input  logic [31:0]  chirp_count,
  output logic         interrupt_tile,
  output logic         interrupt_error,

  output logic [7:0]   cfg_valid,
  output logic [7:0]   cfg_write,
  output logic [79:0]  cfg_addr,
  output logic [255:0] cfg_wdata,
  input  logic [7:0]   cfg_done,
  input  logic [255:0] cfg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h52464654;

  typedef enum logic {
    IDLE,
    LANE_WAIT
  } state_t;

  state_t state;

  // access decode, fields held steady by the fabric while the request is high
  logic       lane_access;
  logic [2:0] lane_index;
  logic [9:0] word_index;

  assign lane_access = access_address[13];
  assign lane_index = access_address[12:10];
  assign word_index = access_address[9:0];

  // a fabric reset makes any request seen before it stale until the request reads zero
  logic stale;
  logic start;
  logic start_top;
  logic start_lane;

  // the registers' reset of the last DRAIN_EDGES edges, which a lane access waits out
  localparam int DRAIN_EDGES = 5;

  logic [DRAIN_EDGES-1:0] reset_history;
  logic                   drained;
  logic                   out_of_reset;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[DRAIN_EDGES-2:0], rst_n};
  end

  assign drained = ~reset_history[DRAIN_EDGES-1];
  assign out_of_reset = rst_n & (&reset_history);

  assign start = (state == IDLE) & out_of_reset & access_request & ~access_acknowledge & fabric_out_of_reset & ~stale;
  assign start_top = start & ~lane_access;
  assign start_lane = start & lane_access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale <= 1'b0;
    end else begin
      stale <= ~fabric_out_of_reset | (stale & access_request);
    end
  end

  // lane port inputs
  logic [7:0]   done_pin;
  logic [255:0] read_data_pin;
  logic [2:0]   lane_select;
  logic         lane_done;
  logic [31:0]  lane_read_data;

  always_ff @(posedge clk) begin
    done_pin <= cfg_done;
  end

  assign lane_done = done_pin[lane_select];
  assign lane_read_data = read_data_pin[32*lane_select +: 32];

  // lane access
  // A lane access outlives the registers' reset: the lane reports an access that it performed before its own
  // reset, which follows this one by an edge, at most four edges after the registers' reset began. An access
  // still waiting DRAIN_EDGES edges after that was dropped by the lane's reset.
  logic abandoned;
  logic lane_finish;

  assign lane_finish = (state == LANE_WAIT) & lane_done & ~abandoned & access_request & fabric_out_of_reset;

  always_ff @(posedge clk) begin
    if (drained) begin
      state <= IDLE;
      abandoned <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_lane) begin
            state <= LANE_WAIT;
            abandoned <= 1'b0;
          end
        end

        default: begin
          if (!access_request || !fabric_out_of_reset) begin
            abandoned <= 1'b1;
          end
          if (lane_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start_lane) begin
      lane_select <= lane_index;
    end
  end

  // acknowledge, kept through the core reset: a request seen while the registers are in reset is answered
  // as failed, a lane access once the lane has answered it or dropped it, and the fabric never decides the
  // outcome on its own
  always_ff @(posedge clk) begin
    if (!access_request) begin
      access_acknowledge <= 1'b0;
    end else if (!access_acknowledge) begin
      if (start_top || lane_finish) begin
        access_acknowledge <= 1'b1;
        access_failed <= 1'b0;
      end else if (!rst_n && state == IDLE) begin
        access_acknowledge <= 1'b1;
        access_failed <= 1'b1;
      end
    end
  end

  // top registers
  logic [31:0] scratch;
  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic [7:0]  error_lanes;
  logic        write_top;
  logic [1:0]  status_clear;
  logic [7:0]  lanes_clear;

  assign write_top = start_top & access_write;
  assign status_clear = (write_top && word_index == 10'd2) ? access_write_data[1:0] : 2'd0;
  assign lanes_clear = (write_top && word_index == 10'd7) ? access_write_data[7:0] : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= 32'd0;
      irq_enable <= 2'd0;
      irq_status <= 2'd0;
      error_lanes <= 8'd0;
      interrupt_tile <= 1'b0;
      interrupt_error <= 1'b0;
    end else begin
      if (write_top && word_index == 10'd1) begin
        scratch <= access_write_data;
      end
      if (write_top && word_index == 10'd3) begin
        irq_enable <= access_write_data[1:0];
      end

      // set wins over clear
      irq_status[0] <= (irq_status[0] & ~status_clear[0]) | tile_event;
      irq_status[1] <= (irq_status[1] & ~status_clear[1]) | (|lane_error_event);
      error_lanes <= (error_lanes & ~lanes_clear) | lane_error_event;

      interrupt_tile <= irq_status[0] & irq_enable[0];
      interrupt_error <= irq_status[1] & irq_enable[1];
    end
  end

  // read data, held while the acknowledge is high
  logic [31:0] register_read_data;

  always_comb begin
    case (word_index)
      10'd0: register_read_data = ID_VALUE;
      10'd1: register_read_data = scratch;
      10'd2: register_read_data = {30'd0, irq_status};
      10'd3: register_read_data = {30'd0, irq_enable};
      10'd4: register_read_data = tile_count;
      10'd5: register_read_data = frame_count;
      10'd6: register_read_data = chirp_count;
      10'd7: register_read_data = {24'd0, error_lanes};
      default: register_read_data = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (start_top) begin
      access_read_data <= register_read_data;
    end else if (lane_finish) begin
      access_read_data <= lane_read_data;
    end
  end

  // configuration ports, one register set per lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 8'd0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        cfg_valid[lane] <= start_lane & (lane_index == 3'(lane));
      end
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : lane_port
    logic        field_clock;
    logic        capture_clock;
    logic        field_enable;
    logic        capture_enable;
    logic        write_field;
    logic [9:0]  address_field;
    logic [31:0] data_field;
    logic [31:0] read_field;

    // fields load once per access, read data is captured while an access to this lane waits
    assign field_enable = (start_lane & (lane_index == 3'(lane))) | ~rst_n;
    assign capture_enable = ((state == LANE_WAIT) & (lane_select == 3'(lane))) | ~rst_n;

    rfft_clock_gate u_field_gate (
      .clk(clk),
      .enable(field_enable),
      .test_enable(scan_en),
      .gated_clk(field_clock)
    );

    rfft_clock_gate u_capture_gate (
      .clk(clk),
      .enable(capture_enable),
      .test_enable(scan_en),
      .gated_clk(capture_clock)
    );

    always_ff @(posedge field_clock) begin
      write_field <= access_write;
      address_field <= word_index;
      data_field <= access_write_data;
    end

    always_ff @(posedge capture_clock) begin
      read_field <= cfg_rdata[32*lane +: 32];
    end

    assign cfg_write[lane] = write_field;
    assign cfg_addr[10*lane +: 10] = address_field;
    assign cfg_wdata[32*lane +: 32] = data_field;
    assign read_data_pin[32*lane +: 32] = read_field;
  end

endmodule
