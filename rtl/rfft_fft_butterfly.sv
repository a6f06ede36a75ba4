module rfft_fft_butterfly
  import rfft_lane_pkg::*;
  import rfft_twiddle_pkg::*;
#(
  parameter int STAGE = 1,
  parameter int WIDTH = 17
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic [2*WIDTH-1:0] in_data,
  input  logic [2*WIDTH-1:0] delay_read,
  output logic [2*WIDTH-1:0] delay_write,
  output logic               out_valid,
  output logic               out_first,
  output logic [2*WIDTH-1:0] out_data,
  output logic [7:0]         out_exponent
);

  localparam int SPAN = 1 << (8 - STAGE);

  logic [7:0]         count;
  logic [7:0]         position;
  logic               second_half;
  logic               leading;
  logic               filled;
  logic [7:0]         exponent;
  logic [2*WIDTH-1:0] half_sum;
  logic [2*WIDTH-1:0] half_difference;

  // position of the input sample; the output position is SPAN behind it
  assign position = in_first ? 8'd0 : count;
  assign second_half = position[8 - STAGE];
  assign leading = (position == 8'(SPAN));

  // rotation exponent of the output position; in_first only picks the constant for position 0
  assign exponent = in_first ? rotation_exponent(STAGE, FFT_RADIX_EXPONENT, 8'(0) - 8'(SPAN))
                             : rotation_exponent(STAGE, FFT_RADIX_EXPONENT, count - 8'(SPAN));

  // rounded halves of sum and difference, per component
  for (genvar part = 0; part < 2; part++) begin : component
    logic [WIDTH-1:0] early;
    logic [WIDTH-1:0] late;
    logic [WIDTH:0]   sum;
    logic [WIDTH:0]   difference;

    assign early = delay_read[part*WIDTH +: WIDTH];
    assign late = in_data[part*WIDTH +: WIDTH];
    assign sum = {early[WIDTH-1], early} + {late[WIDTH-1], late} + (WIDTH+1)'(1);
    assign difference = {early[WIDTH-1], early} - {late[WIDTH-1], late} + (WIDTH+1)'(1);
    assign half_sum[part*WIDTH +: WIDTH] = sum[WIDTH:1];
    assign half_difference[part*WIDTH +: WIDTH] = difference[WIDTH:1];
  end

  // the first half of a block goes into the delay, the second half stores the difference
  assign delay_write = second_half ? half_difference : in_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      filled <= 1'b0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      if (in_valid) begin
        count <= position + 8'd1;
      end
      if (in_valid && leading) begin
        filled <= 1'b1;
      end
      out_valid <= in_valid && (filled || leading);
      out_first <= in_valid && leading;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= second_half ? half_sum : delay_read;
    out_exponent <= exponent;
  end

endmodule
