// Sum of one channel's two lane sums, registered at the channel's spine end
//
// Each lane hands over its accumulator as a sum and a carry row. The rows
// above the 16 bits that round16 drops go through two levels of 3:2 counters
// and one carry-propagate add, with the carry out of each lane's low 16 bits
// in the empty bit 0 of a carry row. Synthesis maps each unit for delay along
// its own worst path only, so all of stage 2 is kept in this unit, where it is
// mapped as one path.
module pair_adder (
  input  logic        clk,
  input  logic [37:0] sum_row_even,
  input  logic [37:0] carry_row_even,
  input  logic [37:0] sum_row_odd,
  input  logic [37:0] carry_row_odd,
  output logic [22:0] pair_sum
);

  // carries out of the dropped bits
  logic [16:0] low_even;
  logic [16:0] low_odd;

  assign low_even = 17'(sum_row_even[15:0]) + 17'(carry_row_even[15:0]);
  assign low_odd = 17'(sum_row_odd[15:0]) + 17'(carry_row_odd[15:0]);

  // A lane sum is the sign extension of its rows' sum taken to 22 bits, and
  // so differs in bit 22 from their plain 23-bit sum wherever bits 22 and 21
  // of the full sum differ. Only those two bits are formed here.
  logic [38:0] total_even;
  logic [38:0] total_odd;
  logic        flip;

  assign total_even = 39'(sum_row_even) + 39'(carry_row_even);
  assign total_odd = 39'(sum_row_odd) + 39'(carry_row_odd);
  assign flip = total_even[38] ^ total_even[37] ^ total_odd[38] ^ total_odd[37];

  // first level
  logic [22:0] first_a;
  logic [22:0] first_b;
  logic [22:0] first_c;
  logic [22:0] first_sum;
  logic [22:0] first_carry;

  assign first_a = 23'(sum_row_even[37:16]);
  assign first_b = 23'(carry_row_even[37:16]);
  assign first_c = 23'(sum_row_odd[37:16]);
  assign first_sum = first_a ^ first_b ^ first_c;
  assign first_carry = {22'((first_a & first_b) | (first_a & first_c) | (first_b & first_c)), low_even[16]};

  // second level
  logic [22:0] second_c;
  logic [22:0] second_sum;
  logic [22:0] second_carry;
  logic [22:0] total;

  assign second_c = 23'(carry_row_odd[37:16]);
  assign second_sum = first_sum ^ first_carry ^ second_c;
  assign second_carry = {22'((first_sum & first_carry) | (first_sum & second_c) | (first_carry & second_c)), low_odd[16]};
  assign total = second_sum + second_carry;

  // The register loads every cycle, to keep an enable mux off the path. The
  // hub takes the pair sum only in the cycle after the lanes' last products,
  // and the accumulators hold until the next pass.
  always_ff @(posedge clk) begin
    pair_sum <= {total[22] ^ flip, total[21:0]};
  end

endmodule
