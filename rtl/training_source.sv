// Training symbol source, LFSR x^15 + x^14 + 1
module training_source (
  input  logic clk,
  input  logic rst_n,
  input  logic load,
  input  logic step,
  output logic symbol_bit
);

  localparam logic [14:0] SEED = 15'h7FFF;

  logic [14:0] state;
  logic [14:0] current;

  assign current = load ? SEED : state;
  assign symbol_bit = current[14] ^ current[13];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEED;
    end else if (step) begin
      state <= {current[13:0], symbol_bit};
    end
  end

endmodule
