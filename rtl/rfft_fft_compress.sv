module rfft_fft_compress #(
  parameter int ROWS_IN = 8,
  parameter int ROWS_OUT = 2,
  parameter int WIDTH = 33
) (
  input  logic [WIDTH-1:0] in_rows [ROWS_IN],
  output logic [WIDTH-1:0] out_rows [ROWS_OUT]
);

  // each carry-save level turns every group of three rows into two
  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count(input int rows, input int target);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > target) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS_IN, ROWS_OUT);
  localparam int ROWS_LEFT = rows_after(ROWS_IN, LEVELS);

  for (genvar level = 0; level <= LEVELS; level++) begin : reduce
    localparam int COUNT = rows_after(ROWS_IN, level);
    localparam int GROUPS = COUNT / 3;

    logic [WIDTH-1:0] rows [COUNT];

    if (level == 0) begin : load
      assign rows = in_rows;
    end else begin : add
      localparam int BEFORE = rows_after(ROWS_IN, level - 1);
      localparam int BEFORE_GROUPS = BEFORE / 3;

      for (genvar group = 0; group < BEFORE_GROUPS; group++) begin : adder
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;
        logic [WIDTH-2:0] carry;

        assign first = reduce[level - 1].rows[3*group];
        assign second = reduce[level - 1].rows[3*group + 1];
        assign third = reduce[level - 1].rows[3*group + 2];
        assign carry = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0])
                     | (second[WIDTH-2:0] & third[WIDTH-2:0]);
        assign rows[2*group] = first ^ second ^ third;
        assign rows[2*group + 1] = {carry, 1'b0};
      end

      for (genvar row = 3 * BEFORE_GROUPS; row < BEFORE; row++) begin : pass
        assign rows[row - BEFORE_GROUPS] = reduce[level - 1].rows[row];
      end
    end
  end

  for (genvar row = 0; row < ROWS_OUT; row++) begin : result
    if (row < ROWS_LEFT) begin : kept
      assign out_rows[row] = reduce[LEVELS].rows[row];
    end else begin : empty
      assign out_rows[row] = '0;
    end
  end

endmodule
