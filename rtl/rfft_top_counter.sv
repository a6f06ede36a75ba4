module rfft_top_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        increment,
  output logic [31:0] count
);

  // the upper half steps on a registered flag that the lower half is all ones, so no carry runs
  // through all 32 bits in one cycle
  logic [15:0] lower;
  logic [15:0] upper;
  logic        lower_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lower <= 16'd0;
      upper <= 16'd0;
      lower_full <= 1'b0;
    end else if (increment) begin
      lower <= lower + 16'd1;
      lower_full <= (lower == 16'hFFFE);
      if (lower_full) begin
        upper <= upper + 16'd1;
      end
    end
  end

  assign count = {upper, lower};

endmodule
