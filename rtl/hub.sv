// Combiner and slicer at the spine hub.
//
// The hub sums the pair sums, the feedback term and the equalizer output into
// z, slices it and registers the raw error. The error is then shifted by each
// unit's step and saturated on its way to the banks, which register it at the
// end of the same cycle (stage 5 of the error loop). The echo lanes and the
// decision-feedback banks each get their own copy of the error register for
// this. Phase and steps are taken once a frame, as the last products of a pass
// are formed, so that a pass and its sum always see the same phase.
module hub
  import xcvr_pkg::*;
#(
  parameter int PAIRS = ECHO_LANES / 2,
  parameter int Z_BITS = 27
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [3:0]               after_go,
  input  logic [1:0]               phase,
  input  logic                     mod_train,
  input  logic [3:0]               step_echo,
  input  logic [3:0]               step_ffe,
  input  logic [3:0]               step_dfe,
  input  logic [PAIRS*23-1:0]      pair_sums,
  input  logic [37:0]              feedback_sum0,
  input  logic [37:0]              feedback_sum1,
  input  logic [19:0]              equalized,
`ifdef GUARD
  input  logic [5:0]               guard_threshold,
  input  logic                     guard_enabled,
  output logic                     impulse,
`endif
  output logic                     z_valid,
  output logic [11:0]              zm,
  output logic signed [Z_BITS-1:0] z,
  output logic signed [5:0]        decision,
  output logic [1:0]               frame_phase,
  output logic                     modulo,
  output logic signed [11:0]       error_echo,
  output logic signed [11:0]       error_ffe,
  output logic signed [11:0]       error_dfe,
  output logic signed [4:0]        decision_half,
  output logic                     equalizer_reload,
  output logic                     error_small,
  output logic [31:0]              error_power
);

  // Phase of the pass starting and of the sum in flight, taken as the last
  // products of a pass are formed, and the steps a cycle later, as the
  // sequencer registers them. A frame's error is scaled with the steps of its
  // own frame.
  logic [1:0] pass_phase;
  logic       pass_mod_train;
  logic       sum_mod_train;
  logic [3:0] pass_step_ffe;
  logic [3:0] step_ffe_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_phase <= PHASE_IDLE;
      pass_mod_train <= 1'b0;
      frame_phase <= PHASE_IDLE;
      sum_mod_train <= 1'b0;
    end else if (after_go == 4'd6) begin
      pass_phase <= phase;
      pass_mod_train <= mod_train;
      frame_phase <= pass_phase;
      sum_mod_train <= pass_mod_train;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_step_ffe <= '0;
      step_ffe_q <= '0;
    end else if (after_go == 4'd7) begin
      pass_step_ffe <= step_ffe;
      step_ffe_q <= pass_step_ffe;
    end
  end

  // The equalizer reloads its reset taps in the pass for the first frame of
  // echo training. The flag stands from here to the next frame's cycle 7,
  // which covers the equalizer's whole pass.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      equalizer_reload <= 1'b0;
    end else if (after_go == 4'd7) begin
      equalizer_reload <= pass_phase == PHASE_ECHO && frame_phase != PHASE_ECHO;
    end
  end

  // y - dfe, dfe = round17(sum over both banks), zero outside training
  // The banks' sums arrive from the east stack, so only the carry c out of
  // their low 17 bits is resolved in this cycle, and y - dfe is kept as a sum
  // and a carry row for z. With a and b the sums shifted right by 17,
  // y - dfe = y + ~a + ~b + (2 - c). The counters are written out rather than
  // taken from carry_save_tree, so that synthesis sees the zeros of the short
  // row.
  logic signed [20:0]       feedback_high0;
  logic signed [20:0]       feedback_high1;
  logic [18:0]              feedback_low;
  logic [Z_BITS-1:0]        feedback_correction;
  logic [Z_BITS-1:0]        equalized_wide;
  logic [Z_BITS-1:0]        first_sum;
  logic [Z_BITS-1:0]        first_carry;
  logic [Z_BITS-1:0]        residual_sum;
  logic [Z_BITS-1:0]        residual_carry;
  logic signed [Z_BITS-1:0] residual_sum_q;
  logic signed [Z_BITS-1:0] residual_carry_q;

  assign feedback_high0 = feedback_sum0[37:17];
  assign feedback_high1 = feedback_sum1[37:17];
  assign feedback_low = 19'(feedback_sum0[16:0]) + 19'(feedback_sum1[16:0]) + 19'd65536;
  assign feedback_correction = Z_BITS'(2'd2 - feedback_low[18:17]);
  assign equalized_wide = Z_BITS'(signed'(equalized));

  assign first_sum = equalized_wide ^ ~Z_BITS'(feedback_high0) ^ ~Z_BITS'(feedback_high1);
  assign first_carry = Z_BITS'({(equalized_wide & ~Z_BITS'(feedback_high0))
                              | (equalized_wide & ~Z_BITS'(feedback_high1))
                              | (~Z_BITS'(feedback_high0) & ~Z_BITS'(feedback_high1)), 1'b0});
  assign residual_sum = first_sum ^ first_carry ^ feedback_correction;
  assign residual_carry = Z_BITS'({(first_sum & first_carry)
                                 | (first_sum & feedback_correction)
                                 | (first_carry & feedback_correction), 1'b0});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_sum_q <= '0;
      residual_carry_q <= '0;
    end else if (after_go == 4'd8) begin
      if (frame_phase == PHASE_EQUALIZE) begin
        residual_sum_q <= residual_sum;
        residual_carry_q <= residual_carry;
      end else begin
        residual_sum_q <= equalized_wide;
        residual_carry_q <= '0;
      end
    end
  end

  // The rows take the equalized sample a cycle ahead of z, which the
  // equalizer allows by registering it four cycles after go.
  logic [19:0] equalized_taken;

  always_ff @(posedge clk) begin
    if (after_go == 4'd8) begin
      equalized_taken <= equalized;
    end
    if (rst_n && after_go == 4'd9) begin
      assert (equalized == equalized_taken);
    end
  end

  // z = y - echo - dfe
  // The slicer reads its own copy of z, away from the loads of the timing
  // recovery, and keep stops synthesis from merging the two.
  logic signed [Z_BITS-1:0] z_next;
  logic signed [Z_BITS-1:0] slicer_z;

  always_comb begin
    z_next = residual_sum_q + residual_carry_q;
    for (int p = 0; p < PAIRS; p++) begin
      z_next = z_next - Z_BITS'(signed'(pair_sums[p*23 +: 23]));
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z <= '0;
      z_valid <= 1'b0;
    end else begin
      z_valid <= after_go == 4'd9;
      if (after_go == 4'd9) begin
        z <= z_next;
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slicer_z <= '0;
    end else if (after_go == 4'd9) begin
      slicer_z <= z_next;
    end
  end

  assign zm = z[11:0];

  // slicer: training constellation, or PAM32 after modulo reduction
  logic                     training;
  logic signed [15:0]       training_error;
  logic signed [15:0]       error_next;
  logic signed [5:0]        decision_next;
  logic signed [15:0]       error_q;

  assign training = frame_phase != PHASE_DATA && !sum_mod_train;
  assign modulo = !training;

  // The training error is sat16(z -+ 1024). Only a positive z can saturate
  // high and only a negative one low, so both limits are compares of z
  // itself, and the offset reaches the low 16 bits alone.
  assign training_error = slicer_z[15:0] + (slicer_z[Z_BITS-1] ? 16'sd1024 : -16'sd1024);

  always_comb begin
    if (training) begin
      decision_next = slicer_z[Z_BITS-1] ? -6'sd16 : 6'sd16;
      if (slicer_z > Z_BITS'(33791)) begin
        error_next = 16'sd32767;
      end else if (slicer_z < -Z_BITS'(33792)) begin
        error_next = -16'sd32768;
      end else begin
        error_next = training_error;
      end
    end else begin
      decision_next = {slicer_z[11:7], 1'b1};
      error_next = 16'(signed'({1'b0, slicer_z[6:0]})) - 16'sd64;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_q <= '0;
      decision <= '0;
    end else if (after_go == 4'd10) begin
      error_q <= error_next;
      decision <= decision_next;
    end
  end

  assign decision_half = decision[5:1];

  // Stage 5: es = sat12(e >>> (12 - STEP)), a left shift for STEP above 12,
  // and zero while STEP is zero. The overflow test looks at e and the step
  // alone, so it runs beside the shifter and only a final select follows it.
  function automatic logic signed [11:0] scale_error(input logic signed [15:0] value,
                                                     input logic [3:0] step);
    logic signed [18:0] shifted;
    logic               overflow;
    if (step > 4'd12) begin
      shifted = 19'(value) <<< (step - 4'd12);
    end else begin
      shifted = 19'(value >>> (4'd12 - step));
    end
    overflow = 1'b0;
    for (int b = 8; b < 15; b++) begin
      if (5'(b) + 5'(step) >= 5'd23 && value[b] != value[15]) begin
        overflow = 1'b1;
      end
    end
    if (step == 4'd0) begin
      return '0;
    end else if (overflow) begin
      return value[15] ? -12'sd2048 : 12'sd2047;
    end else begin
      return shifted[11:0];
    end
  endfunction

  assign error_ffe = scale_error(error_q, step_ffe_q);

  // the same scaling for the loop banks, from their own copies of the error
`ifdef GUARD
  // Both copies take the guard's decision from the same error and threshold,
  // and the echo copy alone reports it.
  logic echo_guarded;
  logic feedback_guarded;

`endif
  error_scaler
`ifdef GUARD
  #(
    .REPORT(1'b1)
  )
`endif
  u_echo_error (
    .clk(clk),
    .rst_n(rst_n),
    .after_go(after_go),
    .step(step_echo),
    .error_next(error_next),
`ifdef GUARD
    .guard_threshold(guard_threshold),
    .guard_enabled(guard_enabled),
    .guarded(echo_guarded),
    .impulse(impulse),
`endif
    .scaled(error_echo)
  );

  error_scaler u_feedback_error (
    .clk(clk),
    .rst_n(rst_n),
    .after_go(after_go),
    .step(step_dfe),
    .error_next(error_next),
`ifdef GUARD
    .guard_threshold(guard_threshold),
    .guard_enabled(guard_enabled),
    .guarded(feedback_guarded),
    .impulse(),
`endif
    .scaled(error_dfe)
  );
`ifdef GUARD

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (echo_guarded == feedback_guarded);
    end
  end
`endif

  // error power, p = p + ((e * e) >> 4) - (p >> 8), restarted from zero by
  // the first frame of a new phase
  logic [1:0]  power_phase;
  logic [31:0] power;
  logic        error_sign;
  logic [14:0] magnitude;
  logic [31:0] square_rows [16];
  logic [31:0] square_even;
  logic [31:0] square_odd;
  logic [31:0] square_even_q;
  logic [31:0] square_odd_q;
  logic [31:0] square_q;
  logic [31:0] decayed_q;
  logic [32:0] power_next;

  // e * e from the rows of a squarer, as (m + s)^2 = m^2 + s * (2m + 1),
  // with s the sign of e and m its one's complement when negative. Each row
  // holds a bit of m squared and its products with the bits above it. The
  // even and odd rows are summed apart and added in the next cycle.
  assign error_sign = error_q[15];
  assign magnitude = error_sign ? ~error_q[14:0] : error_q[14:0];

  always_comb begin
    for (int i = 0; i < 15; i++) begin
      square_rows[i] = ((32'(magnitude >> (i + 1)) & {32{magnitude[i]}}) << (2 * i + 2))
                     | (32'(magnitude[i]) << (2 * i));
    end
    square_rows[15] = error_sign ? 32'({magnitude, 1'b1}) : 32'd0;
    square_even = '0;
    square_odd = '0;
    for (int i = 0; i < 8; i++) begin
      square_even = square_even + square_rows[2 * i];
      square_odd = square_odd + square_rows[2 * i + 1];
    end
  end

  assign power_next = {1'b0, decayed_q} + 33'(square_q >> 4);

  always_ff @(posedge clk) begin
    if (after_go == 4'd11) begin
      square_even_q <= square_even;
      square_odd_q <= square_odd;
    end
    if (after_go == 4'd12) begin
      square_q <= square_even_q + square_odd_q;
      decayed_q <= (frame_phase == power_phase) ? power - (power >> 8) : 32'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_phase <= PHASE_IDLE;
      power <= '0;
    end else if (after_go == 4'd13) begin
      power_phase <= frame_phase;
      power <= power_next[32] ? 32'hFFFF_FFFF : power_next[31:0];
    end
  end

  // A new phase reaches the frames up to two frames after it is set, so the
  // register reads 0 from then until the first frame of the new phase has
  // updated.
  assign error_power = (phase == power_phase) ? power : 32'd0;

  // |e| below 4 levels, for the marker detector, from the square so that the
  // error register takes no further load
  assign error_small = square_q[31:16] == 16'd0;

endmodule
