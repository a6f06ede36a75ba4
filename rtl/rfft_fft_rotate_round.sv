module rfft_fft_rotate_round
  import rfft_lane_pkg::*;
#(
  parameter int ROWS = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     in_valid,
  input  logic                     in_first,
  input  logic [32:0]              in_real [ROWS],
  input  logic [32:0]              in_imaginary [ROWS],
  output logic                     out_valid,
  output logic                     out_first,
  output logic [2*STAGE_WIDTH-1:0] out_data
);

  // the rows already hold the rounding constant 2^13, so the result is bits 32 to 14
  localparam int W = STAGE_WIDTH;
  localparam int WIDE = 33 - 14;

  logic [32:0]     real_rows [2];
  logic [32:0]     imaginary_rows [2];
  logic [32:0]     real_sum;
  logic [32:0]     imaginary_sum;
  logic            sum_valid;
  logic            sum_first;
  logic [WIDE-1:0] real_rounded;
  logic [WIDE-1:0] imaginary_rounded;

  rfft_fft_compress #(
    .ROWS_IN(ROWS),
    .ROWS_OUT(2),
    .WIDTH(33)
  ) u_real (
    .in_rows(in_real),
    .out_rows(real_rows)
  );

  rfft_fft_compress #(
    .ROWS_IN(ROWS),
    .ROWS_OUT(2),
    .WIDTH(33)
  ) u_imaginary (
    .in_rows(in_imaginary),
    .out_rows(imaginary_rows)
  );

  assign real_sum = real_rows[0] + real_rows[1];
  assign imaginary_sum = imaginary_rows[0] + imaginary_rows[1];

  always_ff @(posedge clk) begin
    real_rounded <= real_sum[32:14];
    imaginary_rounded <= imaginary_sum[32:14];
  end

  // saturate to the stage width
  function automatic logic [W-1:0] saturate(input logic [WIDE-1:0] value);
    if (value[WIDE-1:W-1] == '0 || value[WIDE-1:W-1] == '1) begin
      return value[W-1:0];
    end
    return value[WIDE-1] ? {1'b1, (W-1)'(0)} : {1'b0, {(W-1){1'b1}}};
  endfunction

  always_ff @(posedge clk) begin
    out_data <= {saturate(imaginary_rounded), saturate(real_rounded)};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      sum_valid <= in_valid;
      sum_first <= in_first;
      out_valid <= sum_valid;
      out_first <= sum_first;
    end
  end

endmodule
