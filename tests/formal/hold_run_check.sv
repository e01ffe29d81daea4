// Decision-feedback bank: while the control holds the last word of a pass, the bank runs
module hold_run_check (
  input logic clk,
  input logic rst_n,
  input logic holding,
  input logic run
);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!holding || run);
    end
  end

endmodule

bind decision_feedback_bank hold_run_check u_hold_run_check (
  .clk(clk),
  .rst_n(rst_n),
  .holding(u_control.holding),
  .run(run)
);
