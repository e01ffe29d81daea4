// Symbol-rate timing error detector and loop filter for the sampling NCO
module timing_recovery
  import xcvr_pkg::*;
#(
  parameter int Z_BITS = 27
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [3:0]               after_go,
  input  logic [1:0]               frame_phase,
  input  logic                     modulo,
  input  logic signed [Z_BITS-1:0] z,
  input  logic signed [5:0]        decision,
  input  logic [19:0]              tr_nominal,
  input  logic [4:0]               tr_kp,
  input  logic [4:0]               tr_ki,
  output logic [19:0]              nco_step
);

  localparam int TED_BITS = Z_BITS + 7;
  localparam int ACCUMULATOR_BITS = 48;
  localparam int STEP_BITS = ACCUMULATOR_BITS + 1;

  logic       tracking;
  logic [4:0] stage;

  assign tracking = frame_phase == PHASE_EQUALIZE || frame_phase == PHASE_DATA;

  // one step a cycle from the cycle after the decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[3:0], after_go == 4'd11};
    end
  end

  // ted = d[n-1] * z[n] - d[n] * z[n-1], with zm in place of z while the
  // data-mode slicer is on; the input is kept as it was used. The early term
  // is formed with the Booth digits of -d[n], each digit's sign flipped, so
  // that both terms meet in one carry-save pair.
  logic signed [Z_BITS-1:0] z_now;
  logic signed [Z_BITS-1:0] previous_z;
  logic signed [5:0]        previous_decision;
  logic [8:0]               late_digits;
  logic [8:0]               early_digits;
  logic [8:0]               negated_digits;
  logic [TED_BITS-1:0]      late_sum;
  logic [TED_BITS-1:0]      late_carry;
  logic [TED_BITS-1:0]      early_sum;
  logic [TED_BITS-1:0]      early_carry;
  logic [TED_BITS-1:0]      ted_sum;
  logic [TED_BITS-1:0]      ted_carry;
  logic [TED_BITS-1:0]      ted_sum_q;
  logic [TED_BITS-1:0]      ted_carry_q;
  logic signed [TED_BITS-1:0] ted;

  assign z_now = modulo ? Z_BITS'(signed'(z[11:0])) : z;

  booth_recoder #(
    .BITS(6)
  ) u_late_digits (
    .value(previous_decision),
    .digits(late_digits)
  );

  booth_recoder #(
    .BITS(6)
  ) u_early_digits (
    .value(decision),
    .digits(early_digits)
  );

  for (genvar k = 0; k < 3; k++) begin : gen_negate
    assign negated_digits[3*k +: 3] = {~early_digits[3*k+2], early_digits[3*k +: 2]};
  end

  booth_multiplier #(
    .MULTIPLICAND_BITS(Z_BITS),
    .DIGITS(3),
    .ADDENDS(0),
    .WIDTH(TED_BITS)
  ) u_late (
    .multiplicand(z_now),
    .digits(late_digits),
    .addends('0),
    .sum(late_sum),
    .carry(late_carry)
  );

  booth_multiplier #(
    .MULTIPLICAND_BITS(Z_BITS),
    .DIGITS(3),
    .ADDENDS(0),
    .WIDTH(TED_BITS)
  ) u_early (
    .multiplicand(previous_z),
    .digits(negated_digits),
    .addends('0),
    .sum(early_sum),
    .carry(early_carry)
  );

  carry_save_tree #(
    .ROWS(4),
    .WIDTH(TED_BITS)
  ) u_difference (
    .rows({early_carry, early_sum, late_carry, late_sum}),
    .sum(ted_sum),
    .carry(ted_carry)
  );

  always_ff @(posedge clk) begin
    if (after_go == 4'd11) begin
      ted_sum_q <= ted_sum;
      ted_carry_q <= ted_carry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_z <= '0;
      previous_decision <= '0;
      ted <= '0;
    end else begin
      if (after_go == 4'd11) begin
        previous_z <= z_now;
        previous_decision <= decision;
      end
      if (stage[0]) begin
        ted <= ted_sum_q + ted_carry_q;
      end
    end
  end

  // loop filter, acc = sat48(acc + ted)
  logic signed [ACCUMULATOR_BITS-1:0] accumulator;
  logic signed [ACCUMULATOR_BITS:0]   accumulator_next;

  assign accumulator_next = (ACCUMULATOR_BITS+1)'(accumulator) + (ACCUMULATOR_BITS+1)'(ted);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (stage[1]) begin
      if (!tracking) begin
        accumulator <= '0;
      end else if (accumulator_next[ACCUMULATOR_BITS] != accumulator_next[ACCUMULATOR_BITS-1]) begin
        accumulator <= accumulator_next[ACCUMULATOR_BITS]
                     ? {1'b1, {(ACCUMULATOR_BITS-1){1'b0}}}
                     : {1'b0, {(ACCUMULATOR_BITS-1){1'b1}}};
      end else begin
        accumulator <= accumulator_next[ACCUMULATOR_BITS-1:0];
      end
    end
  end

  // gains
  logic signed [TED_BITS-1:0]         ted_proportional;
  logic signed [ACCUMULATOR_BITS-1:0] integral;

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      ted_proportional <= ted >>> tr_kp;
      integral <= accumulator >>> (6'(tr_ki) + 6'd8);
    end
  end

  // step = TR_NOMINAL + (ted >>> KP) + (acc >>> (KI + 8)), summed in one cycle
  // and saturated to 20 bits in the next
  logic signed [STEP_BITS-1:0] step_sum;

  always_ff @(posedge clk) begin
    if (stage[3]) begin
      if (!tracking) begin
        step_sum <= STEP_BITS'(signed'({1'b0, tr_nominal}));
      end else begin
        step_sum <= STEP_BITS'(signed'({1'b0, tr_nominal}))
                  + STEP_BITS'(ted_proportional)
                  + STEP_BITS'(integral);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_step <= TR_NOMINAL_RESET;
    end else if (stage[4]) begin
      if (step_sum < 0) begin
        nco_step <= '0;
      end else if (step_sum > STEP_BITS'(1048575)) begin
        nco_step <= 20'hFFFFF;
      end else begin
        nco_step <= step_sum[19:0];
      end
    end
  end

endmodule
