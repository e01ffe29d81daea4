// Impulse-noise guard decision at one of the hub's error register copies
//
// The slicer error's magnitude is taken in quarter levels (16 LSB), from the
// one's complement of a negative error, and compared strictly with the
// threshold. The decision is registered as the copy loads the error and
// stands for the frame, so a threshold write never splits a pass. The copy
// that reports also sends one pulse a guarded frame to the status register.
module impulse_guard #(
  parameter bit REPORT = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [15:4] error_next,
  input  logic [5:0]  threshold,
  input  logic        enabled,
  output logic        guarded,
  output logic        impulse
);

  logic [10:0] magnitude;
  logic        guard_next;

  assign magnitude = error_next[14:4] ^ {11{error_next[15]}};
  assign guard_next = enabled && magnitude > 11'(threshold);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guarded <= 1'b0;
    end else if (load) begin
      guarded <= guard_next;
    end
  end

  if (REPORT) begin : g_report
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        impulse <= 1'b0;
      end else begin
        impulse <= load && guard_next;
      end
    end
  end else begin : g_quiet
    assign impulse = 1'b0;
  end

endmodule
