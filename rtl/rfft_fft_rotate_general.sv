module rfft_fft_rotate_general
  import rfft_lane_pkg::*;
  import rfft_twiddle_pkg::*;
#(
  parameter int STAGE = 4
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

  // The exponent splits into a quarter turn, applied exactly to the operands A and B, and r = 0
  // to 63, whose C and S from the table are at most 2^14 and fit 15 bits unsigned. The real part
  // is A*C + B*S and the imaginary part B*C - A*S, with -A held as its own operand N. C and S are
  // radix-4 Booth coded in eight digits each, and digit 7 is never negative.
  localparam int W = STAGE_WIDTH;
  localparam int DIGITS = 8;

  // quarter turn and coefficients
  logic [W-1:0]        real_part;
  logic [W-1:0]        imaginary_part;
  logic [W-1:0]        turned_real;
  logic [W-1:0]        turned_imaginary;
  logic [W-1:0]        turned_negative;
  logic [15:0]         cosine;
  logic [15:0]         sine;

  assign real_part = in_data[W-1:0];
  assign imaginary_part = in_data[2*W-1:W];

  always_comb begin
    case (in_exponent[7:6])
      2'd1: begin
        turned_real = imaginary_part;
        turned_imaginary = -real_part;
        turned_negative = -imaginary_part;
      end
      2'd2: begin
        turned_real = -real_part;
        turned_imaginary = -imaginary_part;
        turned_negative = real_part;
      end
      2'd3: begin
        turned_real = -imaginary_part;
        turned_imaginary = real_part;
        turned_negative = imaginary_part;
      end
      default: begin
        turned_real = real_part;
        turned_imaginary = imaginary_part;
        turned_negative = -real_part;
      end
    endcase
  end

  assign cosine = {1'b0, TWIDDLE_COSINE[in_exponent[5:0]]};
  assign sine = {1'b0, TWIDDLE_SINE[in_exponent[5:0]]};

  typedef struct packed {
    logic negative;
    logic two;
    logic one;
  } booth_t;

  function automatic booth_t booth_digit(input logic [15:0] value, input int digit);
    logic high;
    logic middle;
    logic low;
    booth_t code;
    high = value[2*digit + 1];
    middle = value[2*digit];
    low = (digit == 0) ? 1'b0 : value[2*digit - 1];
    code.one = middle ^ low;
    code.two = high ? (!middle && !low) : (middle && low);
    code.negative = high;
    return code;
  endfunction

  logic [W-1:0] operand_a;
  logic [W-1:0] operand_b;
  logic [W-1:0] operand_n;
  booth_t       cosine_code [DIGITS];
  booth_t       sine_code [DIGITS];
  logic         turned_valid;
  logic         turned_first;

  always_ff @(posedge clk) begin
    operand_a <= turned_real;
    operand_b <= turned_imaginary;
    operand_n <= turned_negative;
    for (int digit = 0; digit < DIGITS; digit++) begin
      cosine_code[digit] <= booth_digit(cosine, digit);
      sine_code[digit] <= booth_digit(sine, digit);
    end
  end

  // Digit k of a product is a row at 2k with its sign bit inverted, and the +1 of a negative
  // digit sits in the free bit 2k of row k+1.
  function automatic logic [17:0] booth_select(input logic [W-1:0] value, input booth_t code);
    logic [17:0] magnitude;
    magnitude = code.one ? {value[W-1], value} : (code.two ? {value, 1'b0} : 18'd0);
    return magnitude ^ {18{code.negative}};
  endfunction

  function automatic logic [32:0] booth_row(input logic [W-1:0] value, input booth_t code,
                                            input logic carry, input int digit);
    logic [17:0] product;
    logic [32:0] row;
    product = booth_select(value, code);
    row = {15'd0, ~product[17], product[16:0]} << (2 * digit);
    if (digit > 0) begin
      row[2*digit - 2] = carry;
    end
    return row;
  endfunction

  function automatic logic [32:0] product_constant();
    longint total;
    total = longint'(1) << 13;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - 2 * (longint'(1) << (17 + 2 * digit));
    end
    return total[32:0];
  endfunction

  localparam logic [32:0] CONSTANT = product_constant();
  localparam int ROWS = 2 * DIGITS + 1;

  logic [32:0] real_rows [ROWS];
  logic [32:0] imaginary_rows [ROWS];

  for (genvar digit = 0; digit < DIGITS; digit++) begin : row
    logic cosine_carry;
    logic sine_carry;

    if (digit > 0) begin : previous
      assign cosine_carry = cosine_code[digit - 1].negative;
      assign sine_carry = sine_code[digit - 1].negative;
    end else begin : none
      assign cosine_carry = 1'b0;
      assign sine_carry = 1'b0;
    end

    assign real_rows[digit] = booth_row(operand_a, cosine_code[digit], cosine_carry, digit);
    assign real_rows[DIGITS + digit] = booth_row(operand_b, sine_code[digit], sine_carry, digit);
    assign imaginary_rows[digit] = booth_row(operand_b, cosine_code[digit], cosine_carry, digit);
    assign imaginary_rows[DIGITS + digit] = booth_row(operand_n, sine_code[digit], sine_carry, digit);
  end

  assign real_rows[ROWS - 1] = CONSTANT;
  assign imaginary_rows[ROWS - 1] = CONSTANT;

  // products in carry-save form
  logic [32:0] real_reduced [4];
  logic [32:0] imaginary_reduced [4];
  logic [32:0] real_held [4];
  logic [32:0] imaginary_held [4];
  logic        product_valid;
  logic        product_first;

  rfft_fft_compress #(
    .ROWS_IN(ROWS),
    .ROWS_OUT(4),
    .WIDTH(33)
  ) u_real (
    .in_rows(real_rows),
    .out_rows(real_reduced)
  );

  rfft_fft_compress #(
    .ROWS_IN(ROWS),
    .ROWS_OUT(4),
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
      turned_valid <= 1'b0;
      turned_first <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
    end else begin
      turned_valid <= in_valid;
      turned_first <= in_first;
      product_valid <= turned_valid;
      product_first <= turned_first;
    end
  end

  // sum, round and saturate
  rfft_fft_rotate_round #(
    .ROWS(4)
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
