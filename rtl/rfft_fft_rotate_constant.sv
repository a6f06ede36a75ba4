module rfft_fft_rotate_constant
  import rfft_lane_pkg::*;
  import rfft_twiddle_pkg::*;
#(
  parameter int STAGE = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     in_valid,
  input  logic                     in_first,
  input  logic [2*STAGE_WIDTH-1:0] in_data,
  input  logic [7:0]               in_exponent,
  output logic                     out_valid,
  output logic                     out_first,
  output logic [2*STAGE_WIDTH-1:0] out_data
);

  // The exponent splits into a quarter turn, applied exactly to the operands, and a step of 0, 16,
  // 32 or 48. Each output is major * cosine + minor * sine of the step, rounded once, with the
  // pair sum as major operand at step 32 and the operands swapped at step 48. Every signed digit
  // of a constant coefficient is one row of the carry-save sum.
  localparam int W = STAGE_WIDTH;
  localparam int KIND = rotation_kind(STAGE, FFT_RADIX_EXPONENT);
  localparam bit SIXTEENTH = (KIND == ROTATION_SIXTEENTH);
  localparam int STEPS = SIXTEENTH ? 4 : 2;
  localparam int STEP_BITS = SIXTEENTH ? 2 : 1;
  localparam int ONE = 1 << 14;

  function automatic int csd_digit(input int value, input int position);
    int rest;
    int digit;
    rest = value;
    digit = 0;
    for (int index = 0; index <= position; index++) begin
      if (rest % 2 != 0) begin
        digit = (rest % 4 == 1) ? 1 : -1;
        rest = rest - digit;
      end else begin
        digit = 0;
      end
      rest = rest / 2;
    end
    return digit;
  endfunction

  function automatic int csd_count(input int value);
    int count;
    count = 0;
    for (int index = 0; index < 17; index++) begin
      if (csd_digit(value, index) != 0) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int csd_shift(input int value, input int term);
    int seen;
    int shift;
    seen = 0;
    shift = 0;
    for (int index = 0; index < 17; index++) begin
      if (csd_digit(value, index) != 0) begin
        if (seen == term) begin
          shift = index;
        end
        seen++;
      end
    end
    return shift;
  endfunction

  function automatic bit csd_negative(input int value, input int term);
    return csd_digit(value, csd_shift(value, term)) < 0;
  endfunction

  function automatic int major_coefficient(input int step);
    if (step == 0) begin
      return ONE;
    end
    if (SIXTEENTH && step != 2) begin
      return int'(TWIDDLE_COSINE[16]);
    end
    return int'(TWIDDLE_COSINE[32]);
  endfunction

  localparam int MINOR_COEFFICIENT = int'(TWIDDLE_SINE[16]);

  function automatic int major_slots();
    int most;
    most = 0;
    for (int step = 0; step < STEPS; step++) begin
      if (csd_count(major_coefficient(step)) > most) begin
        most = csd_count(major_coefficient(step));
      end
    end
    return most;
  endfunction

  localparam int MAJOR_SLOTS = major_slots();
  localparam int MINOR_SLOTS = SIXTEENTH ? csd_count(MINOR_COEFFICIENT) : 0;
  localparam int ROWS = MAJOR_SLOTS + MINOR_SLOTS + 1;
  localparam int ROWS_HELD = SIXTEENTH ? 3 : 2;

  // constant row with the rounding, the sign-extension corrections and the +1 of every negated term
  function automatic longint term_constant(input int shift, input bit negative);
    return -(longint'(1) << (17 + shift)) + (negative ? (longint'(1) << shift) : 0);
  endfunction

  function automatic logic [32:0] row_constant(input int step, input bit major_negate, input bit minor_negate);
    longint total;
    int     coefficient;
    total = longint'(1) << 13;
    coefficient = major_coefficient(step);
    for (int slot = 0; slot < csd_count(coefficient); slot++) begin
      total = total + term_constant(csd_shift(coefficient, slot), csd_negative(coefficient, slot) ^ major_negate);
    end
    for (int slot = 0; slot < MINOR_SLOTS; slot++) begin
      total = total + term_constant(csd_shift(MINOR_COEFFICIENT, slot),
                                    csd_negative(MINOR_COEFFICIENT, slot) ^ minor_negate);
    end
    return total[32:0];
  endfunction

  // +-x * 2^shift for an 18-bit x, as an unsigned row with the sign bit inverted
  function automatic logic [32:0] term_row(input logic [17:0] value, input int shift, input logic negative);
    logic [17:0] term;
    term = value ^ {18{negative}};
    return {15'd0, ~term[17], term[16:0]} << shift;
  endfunction

  typedef struct packed {
    logic [W:0] value;
    logic       negate;
  } operand_t;

  // Operands are re, im, re + im or im - re, each with its sign kept apart and applied in the
  // rows, so no adder waits for the exponent.
  logic [1:0]   step;
  logic [1:0]   quarter;
  logic [W:0]   real_part;
  logic [W:0]   imaginary_part;
  logic [W:0]   sum_plus;
  logic [W:0]   sum_minus;
  operand_t     turned_a;
  operand_t     turned_b;
  operand_t     turned_n;
  operand_t     pair_real;
  operand_t     pair_imaginary;
  operand_t     major_real_next;
  operand_t     major_imaginary_next;
  operand_t     minor_real_next;
  operand_t     minor_imaginary_next;

  assign step = SIXTEENTH ? in_exponent[5:4] : {1'b0, in_exponent[5]};
  assign quarter = in_exponent[7:6];
  assign real_part = {in_data[W-1], in_data[W-1:0]};
  assign imaginary_part = {in_data[2*W-1], in_data[2*W-1:W]};
  assign sum_plus = real_part + imaginary_part;
  assign sum_minus = imaginary_part - real_part;

  // quarter turn (A, B) = (re, im) * (-j)^quarter, N = -A, and the pairs A + B and B - A
  assign turned_a = '{value: quarter[0] ? imaginary_part : real_part, negate: quarter[1]};
  assign turned_b = '{value: quarter[0] ? real_part : imaginary_part, negate: quarter[0] ^ quarter[1]};
  assign turned_n = '{value: turned_a.value, negate: !quarter[1]};
  assign pair_real = '{value: quarter[0] ? sum_minus : sum_plus, negate: quarter[1]};
  assign pair_imaginary = '{value: quarter[0] ? sum_plus : sum_minus, negate: quarter[0] ^ quarter[1]};

  always_comb begin
    major_real_next = turned_a;
    major_imaginary_next = turned_b;
    minor_real_next = '0;
    minor_imaginary_next = '0;
    if (SIXTEENTH) begin
      case (step)
        2'd1: begin
          minor_real_next = turned_b;
          minor_imaginary_next = turned_n;
        end
        2'd2: begin
          major_real_next = pair_real;
          major_imaginary_next = pair_imaginary;
        end
        2'd3: begin
          major_real_next = turned_b;
          major_imaginary_next = turned_n;
          minor_real_next = turned_a;
          minor_imaginary_next = turned_b;
        end
        default: begin
        end
      endcase
    end else if (step[0]) begin
      major_real_next = pair_real;
      major_imaginary_next = pair_imaginary;
    end
  end

  operand_t               major_real;
  operand_t               major_imaginary;
  logic [STEPS-1:0]       real_step;
  logic [STEPS-1:0]       imaginary_step;
  logic                   prepared_valid;
  logic                   prepared_first;

  always_ff @(posedge clk) begin
    major_real <= major_real_next;
    major_imaginary <= major_imaginary_next;
    real_step <= STEPS'(1) << step[STEP_BITS-1:0];
    imaginary_step <= STEPS'(1) << step[STEP_BITS-1:0];
  end

  // one row per signed digit of the major coefficient (chosen by the step) and of the minor one
  logic [32:0] real_rows [ROWS];
  logic [32:0] imaginary_rows [ROWS];
  logic        real_minor_negate;
  logic        imaginary_minor_negate;
  logic [32:0] constants [STEPS][2][2];

  for (genvar step_index = 0; step_index < STEPS; step_index++) begin : constant
    for (genvar major_negate = 0; major_negate < 2; major_negate++) begin : major
      for (genvar minor_negate = 0; minor_negate < 2; minor_negate++) begin : minor
        assign constants[step_index][major_negate][minor_negate] = row_constant(step_index, major_negate != 0,
                                                                                minor_negate != 0);
      end
    end
  end

  // the step is held one-hot, once per component, because it selects several hundred row bits
  function automatic logic [32:0] pick(input logic [STEPS-1:0] select, input logic [32:0] choices [STEPS]);
    logic [32:0] picked;
    picked = '0;
    for (int index = 0; index < STEPS; index++) begin
      picked = picked | (choices[index] & {33{select[index]}});
    end
    return picked;
  endfunction

  logic [32:0] real_constants [STEPS];
  logic [32:0] imaginary_constants [STEPS];

  for (genvar step_index = 0; step_index < STEPS; step_index++) begin : constant_choice
    assign real_constants[step_index] = constants[step_index][major_real.negate][real_minor_negate];
    assign imaginary_constants[step_index] = constants[step_index][major_imaginary.negate][imaginary_minor_negate];
  end

  assign real_rows[ROWS - 1] = pick(real_step, real_constants);
  assign imaginary_rows[ROWS - 1] = pick(imaginary_step, imaginary_constants);

  for (genvar slot = 0; slot < MAJOR_SLOTS; slot++) begin : major_term
    logic [32:0] real_choices [STEPS];
    logic [32:0] imaginary_choices [STEPS];

    for (genvar step_index = 0; step_index < STEPS; step_index++) begin : choice
      localparam int COEFFICIENT = major_coefficient(step_index);
      localparam bit USED = slot < csd_count(COEFFICIENT);
      localparam int SHIFT = csd_shift(COEFFICIENT, slot);
      localparam bit NEGATIVE = csd_negative(COEFFICIENT, slot);

      if (USED) begin : used
        assign real_choices[step_index] = term_row(major_real.value, SHIFT, NEGATIVE ^ major_real.negate);
        assign imaginary_choices[step_index] = term_row(major_imaginary.value, SHIFT,
                                                        NEGATIVE ^ major_imaginary.negate);
      end else begin : unused
        assign real_choices[step_index] = '0;
        assign imaginary_choices[step_index] = '0;
      end
    end

    assign real_rows[slot] = pick(real_step, real_choices);
    assign imaginary_rows[slot] = pick(imaginary_step, imaginary_choices);
  end

  if (SIXTEENTH) begin : minor_term
    operand_t minor_real;
    operand_t minor_imaginary;

    always_ff @(posedge clk) begin
      minor_real <= minor_real_next;
      minor_imaginary <= minor_imaginary_next;
    end

    assign real_minor_negate = minor_real.negate;
    assign imaginary_minor_negate = minor_imaginary.negate;

    for (genvar slot = 0; slot < MINOR_SLOTS; slot++) begin : digit
      localparam int SHIFT = csd_shift(MINOR_COEFFICIENT, slot);
      localparam bit NEGATIVE = csd_negative(MINOR_COEFFICIENT, slot);

      assign real_rows[MAJOR_SLOTS + slot] = term_row(minor_real.value, SHIFT, NEGATIVE ^ minor_real.negate);
      assign imaginary_rows[MAJOR_SLOTS + slot] = term_row(minor_imaginary.value, SHIFT,
                                                           NEGATIVE ^ minor_imaginary.negate);
    end
  end else begin : no_minor
    assign real_minor_negate = 1'b0;
    assign imaginary_minor_negate = 1'b0;
  end

  // products in carry-save form
  logic [32:0] real_reduced [ROWS_HELD];
  logic [32:0] imaginary_reduced [ROWS_HELD];
  logic [32:0] real_held [ROWS_HELD];
  logic [32:0] imaginary_held [ROWS_HELD];
  logic        product_valid;
  logic        product_first;

  rfft_fft_compress #(
    .ROWS_IN(ROWS),
    .ROWS_OUT(ROWS_HELD),
    .WIDTH(33)
  ) u_real (
    .in_rows(real_rows),
    .out_rows(real_reduced)
  );

  rfft_fft_compress #(
    .ROWS_IN(ROWS),
    .ROWS_OUT(ROWS_HELD),
    .WIDTH(33)
  ) u_imaginary (
    .in_rows(imaginary_rows),
    .out_rows(imaginary_reduced)
  );

  always_ff @(posedge clk) begin
    real_held <= real_reduced;
    imaginary_held <= imaginary_reduced;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepared_valid <= 1'b0;
      prepared_first <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
    end else begin
      prepared_valid <= in_valid;
      prepared_first <= in_first;
      product_valid <= prepared_valid;
      product_first <= prepared_first;
    end
  end

  // sum, round and saturate
  rfft_fft_rotate_round #(
    .ROWS(ROWS_HELD)
  ) u_round (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(product_valid),
    .in_first(product_first),
    .in_real(real_held),
    .in_imaginary(imaginary_held),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_data(out_data)
  );

endmodule
