// Impulse-noise guard at one of the hub's error register copies, on the
// spare cells beside it
//
// The decision is taken from the D side of the copy's error register, which
// carries the slicer's error in the cycle that the copy loads it, and that is
// the only cycle in which the decision register loads. The threshold and its
// zero test arrive inverted from the relay beside the echo copy. The sign and
// the decision reach their many loads through inverters of their own, since
// the spares hold no buffer and the kit allows a fanout of 8.
module guard_copy_site #(
  parameter bit REPORT = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  after_go,
  input  logic [15:4] error_next,
  input  logic [5:0]  threshold_n,
  input  logic        enabled_n,
  input  logic [11:0] scaled_in,
  output logic [11:0] scaled,
  output logic        impulse
);

  // magnitude in quarter levels against the threshold
  logic        sign_high_n;
  logic        sign_low_n;
  logic [10:0] magnitude;
  logic [5:0]  threshold;
  logic        load;
  logic        guard_next;

  sg13g2_inv_1 u_sign_high (
    .A(error_next[15]),
    .Y(sign_high_n)
  );

  sg13g2_inv_1 u_sign_low (
    .A(error_next[15]),
    .Y(sign_low_n)
  );

  assign magnitude[10:6] = error_next[14:10] ^ {5{~sign_high_n}};
  assign magnitude[5:0] = error_next[9:4] ^ {6{~sign_low_n}};
  assign threshold = ~threshold_n;
  assign load = after_go == 4'd10;
  assign guard_next = !enabled_n && magnitude > 11'(threshold);

  // decision, held for the frame
  // The impulse register takes the decision's next state under the load,
  // which is the same as the new decision, so that the compare drives one
  // gate and the path to the decision register stays short.
  logic guarded;
  logic guarded_next;

  assign guarded_next = load ? guard_next : guarded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guarded <= 1'b0;
    end else begin
      guarded <= guarded_next;
    end
  end

  if (REPORT) begin : g_report
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        impulse <= 1'b0;
      end else begin
        impulse <= load && guarded_next;
      end
    end
  end else begin : g_quiet
    assign impulse = 1'b0;
  end

  // zeroing of the scaled error
  logic keep_low;
  logic keep_high;

  sg13g2_inv_1 u_keep_low (
    .A(guarded),
    .Y(keep_low)
  );

  sg13g2_inv_1 u_keep_high (
    .A(guarded),
    .Y(keep_high)
  );

  for (genvar i = 0; i < 12; i++) begin : g_zero
    sg13g2_and2_1 u_zero (
      .A(scaled_in[i]),
      .B(i < 6 ? keep_low : keep_high),
      .X(scaled[i])
    );
  end

endmodule
