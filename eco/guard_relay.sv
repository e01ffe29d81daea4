// Threshold repeated beside the echo copy on its way to the feedback copy,
// which halves the longest wire that a spare drives, and its zero test
module guard_relay (
  input  logic [5:0] threshold,
  output logic [5:0] threshold_n,
  output logic       enabled_n
);

  for (genvar i = 0; i < 6; i++) begin : g_threshold
    sg13g2_inv_1 u_inv (
      .A(threshold[i]),
      .Y(threshold_n[i])
    );
  end

  assign enabled_n = threshold == 6'd0;

endmodule
