// The precoder's boundary word: at each frame start, the register that loads
// at the last word equals a shadow that loads at every word
module boundary_check (
  input logic        clk,
  input logic        rst_n,
  input logic        start,
  input logic        word_ready,
  input logic [63:0] read_word [2],
  input logic [13:0] boundary_past
);

  logic [13:0] every_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      every_word <= 14'd0;
    end else if (word_ready) begin
      every_word <= read_word[0][13:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && start) begin
      assert (every_word == boundary_past);
    end
  end

endmodule

bind precoder boundary_check u_boundary_check (.*);
