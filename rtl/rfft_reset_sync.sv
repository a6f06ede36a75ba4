module rfft_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  // plain flops sample the raw reset, so assertion and release both take two cycles
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= reset_in_n;
    second_stage <= first_stage;
  end

  assign reset_out_n = second_stage;

endmodule
