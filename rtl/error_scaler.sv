// Copy of the hub's error and step registers, scaled for one kind of loop bank
//
// Each copy loads the slicer's error and the sequencer's step on the same
// cycles as the hub's own registers, and scales as the hub does. The hub's
// error register also feeds the equalizer and the error power, so a copy that
// feeds only the banks keeps stage 5 down to this register, the scaling and
// the wire. The step is decoded as it is taken, so that only the error's bits
// pass through logic in stage 5. In the guard revision the copy sends zero
// for a frame that its impulse-noise guard has stopped.
module error_scaler
`ifdef GUARD
#(
  parameter bit REPORT = 1'b0
)
`endif
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [3:0]         after_go,
  input  logic [3:0]         step,
  input  logic signed [15:0] error_next,
`ifdef GUARD
  input  logic [5:0]         guard_threshold,
  input  logic               guard_enabled,
  output logic               guarded,
  output logic               impulse,
`endif
  output logic signed [11:0] scaled
);

  logic [3:0]         pass_step;
  logic [15:1]        shift_select;
  logic [14:8]        overflow_mask;
  logic signed [15:0] error_q;

  // step of the pass starting, then of the frame in flight
  // A step of zero selects no shift and masks every overflow, so its error
  // scales to zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_step <= '0;
      shift_select <= '0;
      overflow_mask <= '0;
    end else if (after_go == 4'd7) begin
      pass_step <= step;
      for (int s = 1; s < 16; s++) begin
        shift_select[s] <= pass_step == 4'(s);
      end
      for (int b = 8; b < 15; b++) begin
        overflow_mask[b] <= 5'(b) + 5'(pass_step) >= 5'd23;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_q <= '0;
    end else if (after_go == 4'd10) begin
      error_q <= error_next;
    end
  end

`ifdef GUARD
  // decision taken with the error
  impulse_guard #(
    .REPORT(REPORT)
  ) u_guard (
    .clk(clk),
    .rst_n(rst_n),
    .load(after_go == 4'd10),
    .error_next(error_next[15:4]),
    .threshold(guard_threshold),
    .enabled(guard_enabled),
    .guarded(guarded),
    .impulse(impulse)
  );

`endif
  // es = sat12(e >>> (12 - STEP)), a left shift for STEP above 12
  logic [11:0] shifted;
  logic        overflow;

  always_comb begin
    shifted = '0;
    for (int s = 1; s < 16; s++) begin
      for (int i = 0; i < 12; i++) begin
        if (s <= 12) begin
          shifted[i] = shifted[i] | (shift_select[s] & error_q[(i + 12 - s > 15) ? 15 : i + 12 - s]);
        end else if (i >= s - 12) begin
          shifted[i] = shifted[i] | (shift_select[s] & error_q[i - s + 12]);
        end
      end
    end
  end

  assign overflow = |(overflow_mask & (error_q[14:8] ^ {7{error_q[15]}}));
`ifdef GUARD
  assign scaled = guarded ? 12'sd0 : overflow ? (error_q[15] ? -12'sd2048 : 12'sd2047) : signed'(shifted);
`else
  assign scaled = overflow ? (error_q[15] ? -12'sd2048 : 12'sd2047) : signed'(shifted);
`endif

endmodule
