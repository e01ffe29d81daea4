// Hold of a loop bank pass: until the last write-back, each cycle has a word ready or a write-back
module hold_check #(
  parameter logic [5:0] LAST_WORD = 6'd44
) (
  input logic       clk,
  input logic       rst_n,
  input logic       holding,
  input logic       word_ready,
  input logic       write_now,
  input logic [5:0] write_pointer
);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!holding || word_ready || write_now || write_pointer == LAST_WORD);
    end
  end

endmodule

bind loop_bank_control hold_check #(.LAST_WORD(LAST_WORD)) u_hold_check (.*);
