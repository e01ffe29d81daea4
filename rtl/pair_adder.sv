// Sum of one channel's two lane sums, registered at the channel's spine end
module pair_adder (
  input  logic        clk,
  input  logic        load,
  input  logic [21:0] lane_sum_even,
  input  logic [21:0] lane_sum_odd,
  output logic [22:0] pair_sum
);

  always_ff @(posedge clk) begin
    if (load) begin
      pair_sum <= 23'(signed'(lane_sum_even)) + 23'(signed'(lane_sum_odd));
    end
  end

endmodule
