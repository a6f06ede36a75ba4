module rfft_ahb_slave (
  input  logic        hclk,
  input  logic        rst_n,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  input  logic        core_out_of_reset,
  output logic        access_request,
  input  logic        access_acknowledge,
  input  logic        access_failed,
  output logic [13:0] access_address,
  output logic        access_write,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data,

  input  logic        interrupt_tile,
  input  logic        interrupt_error,
  output logic        irq_tile,
  output logic        irq_error
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state;

  // address phase
  logic transfer;
  logic legal;
  logic mapped;
  logic start;

  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1] & ahb_hreadyout;
  assign mapped = (ahb_haddr[15:12] == 4'd0) | ahb_haddr[15];
  assign legal = mapped & (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);
  assign start = transfer & legal & core_out_of_reset;

  // after a reset of this side, an acknowledge must read zero for four cycles before
  // the first request, so an acknowledge for an abandoned access can never complete it
  logic [2:0] settle_count;
  logic       settled;
  logic       data_pending;

  assign settled = settle_count[2];

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      settle_count <= 3'd0;
    end else if (!settled) begin
      if (access_acknowledge) begin
        settle_count <= 3'd0;
      end else begin
        settle_count <= settle_count + 3'd1;
      end
    end
  end

  // data phase and handshake
  // this side leaves reset two cycles after hresetn rises, and a master released with hresetn may
  // start a transfer before that, so a transfer started in reset within the last two cycles gets
  // wait states and is served afterwards, while a data phase that began before the reset is dropped
  logic [1:0] reset_transfers;
  logic       keep;

  assign keep = rst_n | transfer | ((|reset_transfers) & ((state == WAIT) | (state == ERROR_FIRST)));

  // plain registers, so they read zero after two cycles of reset with an idle bus
  always_ff @(posedge hclk) begin
    reset_transfers <= {reset_transfers[0], transfer & ~rst_n};
  end

  always_ff @(posedge hclk) begin
    if (keep) begin
      case (state)
        IDLE, ERROR_SECOND: begin
          if (start) begin
            state <= WAIT;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b0;
            data_pending <= 1'b1;
          end else if (transfer) begin
            state <= ERROR_FIRST;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end else begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
          end
        end

        ERROR_FIRST: begin
          state <= ERROR_SECOND;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b1;
        end

        default: begin
          data_pending <= 1'b0;
          if (access_request && access_acknowledge && access_failed) begin
            state <= ERROR_FIRST;
            access_request <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (access_request && access_acknowledge) begin
            state <= IDLE;
            access_request <= 1'b0;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata <= access_write ? 32'd0 : access_read_data;
          end else if (!access_request && !core_out_of_reset) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (!access_request && !access_acknowledge && settled && !data_pending) begin
            access_request <= 1'b1;
          end
        end
      endcase
    end else begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      data_pending <= 1'b0;
    end

    if (!rst_n) begin
      access_request <= 1'b0;
      ahb_hrdata <= 32'd0;
    end
  end

  // access fields, held steady while the request is high
  always_ff @(posedge hclk) begin
    if (start) begin
      access_address <= ahb_haddr[15:2];
      access_write <= ahb_hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (data_pending) begin
      access_write_data <= ahb_hwdata;
    end
  end

  // interrupt outputs
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      irq_tile <= 1'b0;
      irq_error <= 1'b0;
    end else begin
      irq_tile <= interrupt_tile;
      irq_error <= interrupt_error;
    end
  end

endmodule
