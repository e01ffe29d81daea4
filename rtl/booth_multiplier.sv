// Signed product of a multiplicand and Booth digits, plus addend rows, left
// as a sum row and a carry row for the adder that follows.
module booth_multiplier #(
  parameter int MULTIPLICAND_BITS = 18,
  parameter int DIGITS = 7,
  parameter int ADDENDS = 0,
  parameter int WIDTH = 32
) (
  input  logic [MULTIPLICAND_BITS-1:0]                 multiplicand,
  input  logic [3*DIGITS-1:0]                          digits,
  input  logic [(ADDENDS > 0 ? ADDENDS : 1)*WIDTH-1:0] addends,
  output logic [WIDTH-1:0]                             sum,
  output logic [WIDTH-1:0]                             carry
);

  localparam int ROWS = DIGITS + 1 + ADDENDS;
  localparam int TOP = MULTIPLICAND_BITS;

  // Each row is a digit times the multiplicand in TOP+1 bits. Its sign bit is
  // inverted instead of extended, and the constant that leaves is added once.
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] value;
    value = '0;
    for (int k = 0; k < DIGITS; k++) begin
      value = value - (WIDTH'(1) << (TOP + 2 * k));
    end
    return value;
  endfunction

  logic [ROWS*WIDTH-1:0] rows;
  logic [WIDTH-1:0]      corrections;

  // partial products
  for (genvar k = 0; k < DIGITS; k++) begin : gen_row
    logic [TOP:0] selected;
    logic [TOP:0] signed_row;

    assign selected = digits[3*k] ? {multiplicand[TOP-1], multiplicand}
                    : digits[3*k+1] ? {multiplicand, 1'b0}
                    : '0;
    assign signed_row = digits[3*k+2] ? ~selected : selected;
    assign rows[k*WIDTH +: WIDTH] = WIDTH'({~signed_row[TOP], signed_row[TOP-1:0]}) << (2 * k);
  end

  // ones of the negated rows and the sign constant, in one row
  always_comb begin
    corrections = sign_constant();
    for (int k = 0; k < DIGITS; k++) begin
      corrections[2*k] = digits[3*k+2];
    end
  end

  assign rows[DIGITS*WIDTH +: WIDTH] = corrections;

  if (ADDENDS > 0) begin : gen_addends
    assign rows[(DIGITS+1)*WIDTH +: ADDENDS*WIDTH] = addends;
  end

  carry_save_tree #(
    .ROWS(ROWS),
    .WIDTH(WIDTH)
  ) u_tree (
    .rows(rows),
    .sum(sum),
    .carry(carry)
  );

endmodule
