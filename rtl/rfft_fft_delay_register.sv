module rfft_fft_delay_register #(
  parameter int SAMPLES = 32,
  parameter int WIDTH = 34
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             advance,
  input  logic [WIDTH-1:0] write_sample,
  output logic [WIDTH-1:0] read_sample
);

  logic             line_clk;
  logic [WIDTH-1:0] line [SAMPLES];

  // the line shifts only on a sample
  rfft_clock_gate u_gate (
    .clk(clk),
    .enable(advance || !rst_n),
    .test_enable(scan_en),
    .gated_clk(line_clk)
  );

  // Odd entries hold the complement, so each flip-flop feeds the next from its inverted output
  // and the line needs no inverters.
  always_ff @(posedge line_clk) begin
    line[0] <= write_sample;
    for (int index = 1; index < SAMPLES; index++) begin
      line[index] <= ~line[index - 1];
    end
  end

  assign read_sample = (SAMPLES % 2 == 0) ? ~line[SAMPLES - 1] : line[SAMPLES - 1];

endmodule
