module rfft_fft_rotate_quarter
  import rfft_lane_pkg::*;
  import rfft_twiddle_pkg::*;
#(
  parameter int STAGE = 1,
  parameter int IN_WIDTH = 17
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     in_valid,
  input  logic                     in_first,
  input  logic [2*IN_WIDTH-1:0]    in_data,
  input  logic [7:0]               in_exponent,
  output logic                     out_valid,
  output logic                     out_first,
  output logic [2*STAGE_WIDTH-1:0] out_data
);

  localparam int W = STAGE_WIDTH;

  logic [W-1:0] real_part;
  logic [W-1:0] imaginary_part;
  logic [W-1:0] rotated_real;
  logic [W-1:0] rotated_imaginary;

  assign real_part = W'(signed'(in_data[IN_WIDTH-1:0]));
  assign imaginary_part = W'(signed'(in_data[2*IN_WIDTH-1:IN_WIDTH]));

  always_comb begin
    case (in_exponent[7:6])
      2'd1: begin
        rotated_real = imaginary_part;
        rotated_imaginary = -real_part;
      end
      2'd2: begin
        rotated_real = -real_part;
        rotated_imaginary = -imaginary_part;
      end
      2'd3: begin
        rotated_real = -imaginary_part;
        rotated_imaginary = real_part;
      end
      default: begin
        rotated_real = real_part;
        rotated_imaginary = imaginary_part;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_first <= in_first;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= {rotated_imaginary, rotated_real};
  end

endmodule
