// Rate-1/2 trellis encoder, 64 states, generators 171 and 133
module trellis_encoder (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       step,
  input  logic [3:0] bits,
  output logic [4:0] index
);

  logic [5:0] state;
  logic [5:0] current;
  logic       coded_high;
  logic       coded_low;

  assign current = clear ? 6'd0 : state;

  // coded bits, state bit 0 newest
  assign coded_high = bits[0] ^ current[0] ^ current[1] ^ current[2] ^ current[5];
  assign coded_low = bits[0] ^ current[1] ^ current[2] ^ current[4] ^ current[5];
  assign index = {bits[3:1], coded_high, coded_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= 6'd0;
    end else if (step) begin
      state <= {current[4:0], bits[0]};
    end
  end

endmodule
