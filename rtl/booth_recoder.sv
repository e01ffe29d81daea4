// Radix-4 Booth digits of a signed operand, {negative, double, single} per digit
module booth_recoder #(
  parameter int BITS = 12
) (
  input  logic [BITS-1:0]           value,
  output logic [3*((BITS+1)/2)-1:0] digits
);

  localparam int DIGITS = (BITS + 1) / 2;

  logic [2*DIGITS:0] extended;

  assign extended = {{(2*DIGITS-BITS+1){value[BITS-1]}}, value} << 1;

  for (genvar k = 0; k < DIGITS; k++) begin : gen_digit
    logic high;
    logic middle;
    logic low;

    assign high = extended[2*k+2];
    assign middle = extended[2*k+1];
    assign low = extended[2*k];
    assign digits[3*k+2] = high;
    assign digits[3*k+1] = (high & ~middle & ~low) | (~high & middle & low);
    assign digits[3*k] = middle ^ low;
  end

endmodule
