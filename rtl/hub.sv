// Combiner and slicer at the spine hub.
//
// The hub sums the pair sums, the feedback term and the equalizer output into
// z, slices it and registers the raw error. The error is then shifted by each
// unit's step and saturated on its way to the banks, which register it at the
// end of the same cycle (stage 5 of the error loop). Phase and steps are taken
// once a frame, as the last products of a pass are formed, so that a pass and
// its sum always see the same phase.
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
  logic [3:0] pass_step_echo;
  logic [3:0] pass_step_ffe;
  logic [3:0] pass_step_dfe;
  logic [3:0] step_echo_q;
  logic [3:0] step_ffe_q;
  logic [3:0] step_dfe_q;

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
      pass_step_echo <= '0;
      pass_step_ffe <= '0;
      pass_step_dfe <= '0;
      step_echo_q <= '0;
      step_ffe_q <= '0;
      step_dfe_q <= '0;
    end else if (after_go == 4'd7) begin
      pass_step_echo <= step_echo;
      pass_step_ffe <= step_ffe;
      pass_step_dfe <= step_dfe;
      step_echo_q <= pass_step_echo;
      step_ffe_q <= pass_step_ffe;
      step_dfe_q <= pass_step_dfe;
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

  // feedback term, dfe = round17(sum over both banks), zero outside training
  logic signed [38:0] feedback_total;
  logic signed [21:0] feedback_term;

  assign feedback_total = 39'(signed'(feedback_sum0)) + 39'(signed'(feedback_sum1)) + 39'sd65536;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feedback_term <= '0;
    end else if (after_go == 4'd8) begin
      if (frame_phase == PHASE_EQUALIZE) begin
        feedback_term <= 22'(feedback_total >>> 17);
      end else begin
        feedback_term <= '0;
      end
    end
  end

  // z = y - echo - dfe
  logic signed [Z_BITS-1:0] echo_sum;

  always_comb begin
    echo_sum = '0;
    for (int p = 0; p < PAIRS; p++) begin
      echo_sum = echo_sum + Z_BITS'(signed'(pair_sums[p*23 +: 23]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z <= '0;
      z_valid <= 1'b0;
    end else begin
      z_valid <= after_go == 4'd9;
      if (after_go == 4'd9) begin
        z <= Z_BITS'(signed'(equalized)) - echo_sum - Z_BITS'(feedback_term);
      end
    end
  end

  assign zm = z[11:0];

  // slicer: training constellation, or PAM32 after modulo reduction
  logic                     training;
  logic signed [Z_BITS:0]   training_error;
  logic signed [15:0]       error_next;
  logic signed [5:0]        decision_next;
  logic signed [15:0]       error_q;

  assign training = frame_phase != PHASE_DATA && !sum_mod_train;
  assign modulo = !training;
  assign training_error = z[Z_BITS-1] ? (Z_BITS+1)'(z) + 1024 : (Z_BITS+1)'(z) - 1024;

  always_comb begin
    if (training) begin
      decision_next = z[Z_BITS-1] ? -6'sd16 : 6'sd16;
      if (training_error > 32767) begin
        error_next = 16'sd32767;
      end else if (training_error < -32768) begin
        error_next = -16'sd32768;
      end else begin
        error_next = training_error[15:0];
      end
    end else begin
      decision_next = {z[11:7], 1'b1};
      error_next = 16'(signed'({1'b0, z[6:0]})) - 16'sd64;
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

  assign error_echo = scale_error(error_q, step_echo_q);
  assign error_ffe = scale_error(error_q, step_ffe_q);
  assign error_dfe = scale_error(error_q, step_dfe_q);

  // error power, p = p + ((e * e) >> 4) - (p >> 8), restarted from zero by
  // the first frame of a new phase
  logic [1:0]  power_phase;
  logic [31:0] power;
  logic [23:0] error_digits;
  logic [31:0] square_sum;
  logic [31:0] square_carry;
  logic [31:0] square_sum_q;
  logic [31:0] square_carry_q;
  logic [31:0] square_q;
  logic [31:0] decayed_q;
  logic [32:0] power_next;

  booth_recoder #(
    .BITS(16)
  ) u_error_digits (
    .value(error_q),
    .digits(error_digits)
  );

  booth_multiplier #(
    .MULTIPLICAND_BITS(16),
    .DIGITS(8),
    .ADDENDS(0),
    .WIDTH(32)
  ) u_square (
    .multiplicand(error_q),
    .digits(error_digits),
    .addends(32'd0),
    .sum(square_sum),
    .carry(square_carry)
  );

  assign power_next = {1'b0, decayed_q} + 33'(square_q >> 4);

  always_ff @(posedge clk) begin
    if (after_go == 4'd11) begin
      square_sum_q <= square_sum;
      square_carry_q <= square_carry;
    end
    if (after_go == 4'd12) begin
      square_q <= square_sum_q + square_carry_q;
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
