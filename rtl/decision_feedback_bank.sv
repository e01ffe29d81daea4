// Decision-feedback bank: 64 taps in one bank, coefficient beside its decision.
//
// The pass is that of an echo lane with 32 words: each tap is updated with the
// scaled error and its old decision, in two stages, then multiplied by the
// decision shifted in from the tap before. The accumulator is resolved in the
// bank, so the last word is released a cycle earlier than in an echo lane.
// Tap 1 of bank 0 takes the newest decision from the hub, and tap 1 of bank 1
// the oldest decision of bank 0. A pass adapts, shifting the decisions, when
// the frame before was in receive phase 2, and it runs without adapting when
// only its sum is needed, for the first frame of that phase. With a zero step
// the scaled error is zero, so the decisions shift and the coefficients stay.
// The engine's clock is gated while no pass, access or clearing is in progress.
module decision_feedback_bank
  import xcvr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               core_ready,
  input  logic               rx_strobe,
  input  logic [1:0]         phase,
  input  logic               clear_active,
  input  logic [5:0]         clear_word,
  input  logic [4:0]         incoming,
  input  logic signed [11:0] error,
  output logic [4:0]         link,
  output logic [37:0]        feedback_sum,

  // access port
  input  logic               bank_req,
  input  logic               bank_write,
  input  logic [5:0]         bank_word,
  input  logic               bank_half,
  input  logic [31:0]        bank_wdata,
  output logic               bank_ack,
  output logic [31:0]        bank_rdata
);

  localparam int WORDS = DFE_TAPS / 4;
  localparam logic [5:0] LAST_WORD = 6'(WORDS - 1);

  // frame timing, on the free-running clock
  logic       go;
  logic       pass_start;
  logic [3:0] after_go;
  logic       go_distant;

  frame_timer #(
    .HOLD(2 * (LANE_WORDS - 1))
  ) u_timer (
    .clk(clk),
    .rst_n(rst_n),
    .core_ready(core_ready),
    .rx_strobe(rx_strobe),
    .ready(),
    .strobe(),
    .go(go),
    .pass_start(pass_start),
    .pass_load(),
    .after_go(after_go),
    .go_distant(go_distant)
  );

  // What the next pass does, from the phase taken with the hub's, and the
  // newest decision once a frame. The scaled error, which the hub holds
  // still through the pass, loads every cycle; it is marked keep so that
  // synthesis leaves one copy in each bank.
  logic               sum_needed;
  logic               adapt;
  logic               run;
  logic signed [11:0] error_q;
  logic signed [4:0]  incoming_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_needed <= 1'b0;
      adapt <= 1'b0;
      incoming_q <= '0;
    end else begin
      if (after_go == 4'd6) begin
        sum_needed <= phase == PHASE_EQUALIZE;
        adapt <= sum_needed;
      end
      if (after_go == 4'd11) begin
        incoming_q <= incoming;
      end
    end
  end

  assign run = sum_needed || adapt;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_q <= '0;
    end else begin
      error_q <= error;
    end
  end

  // engine clock
  logic engine_clk;
  logic control_busy;
  logic pass_busy;

  clock_gate u_gate (
    .clk(clk),
    .enable(run || control_busy || pass_busy || clear_active || bank_req),
    .test_enable(scan_en),
    .gated_clk(engine_clk)
  );

  // bank and its schedule
  logic        tap_load;
  logic        tap_odd;
  logic        tap_first;
  logic        tap_last;
  logic [63:0] read_word;
  logic        word_ready;
  logic [63:0] word_data;
  logic        mem_enable;
  logic        mem_write;
  logic [5:0]  mem_address;
  logic [63:0] mem_write_data;
  logic [63:0] mem_mask;
  logic [63:0] mem_read_data;

  loop_bank_control #(
    .WORDS(WORDS),
    .RELEASE(2),
    .COEFFICIENT_BITS(27)
  ) u_control (
    .clk(engine_clk),
    .rst_n(rst_n),
    .pass_start(pass_start && run),
    .go(go),
    .go_distant(go_distant),
    .clear_active(clear_active),
    .clear_word(clear_word),
    .word_ready(word_ready),
    .word_data(word_data),
    .tap_load(tap_load),
    .tap_odd(tap_odd),
    .tap_first(tap_first),
    .tap_last(tap_last),
    .read_word(read_word),
    .busy(control_busy),
    .mem_enable(mem_enable),
    .mem_write(mem_write),
    .mem_address(mem_address),
    .mem_write_data(mem_write_data),
    .mem_mask(mem_mask),
    .mem_read_data(mem_read_data),
    .bank_req(bank_req),
    .bank_write(bank_write),
    .bank_word(bank_word),
    .bank_half(bank_half),
    .bank_wdata(bank_wdata),
    .bank_ack(bank_ack),
    .bank_rdata(bank_rdata)
  );

  sram_64x64 u_bank (
    .clk(engine_clk),
    .scan_en(scan_en),
    .enable(mem_enable),
    .write(mem_write),
    .address(mem_address),
    .write_data(mem_write_data),
    .write_mask(mem_mask),
    .read_data(mem_read_data)
  );

  // operand stage, with the old decision as Booth digits for the update
  logic signed [26:0] operand_coef;
  logic signed [4:0]  operand_decision;
  logic [8:0]         operand_digits;
  logic [8:0]         read_digits;
  logic               operand_valid;
  logic               operand_odd;
  logic               operand_first;
  logic               operand_last;

  booth_recoder #(
    .BITS(5)
  ) u_read_digits (
    .value(tap_odd ? read_word[36:32] : read_word[4:0]),
    .digits(read_digits)
  );

  always_ff @(posedge engine_clk) begin
    operand_coef <= tap_odd ? read_word[63:37] : read_word[31:5];
    operand_decision <= tap_odd ? read_word[36:32] : read_word[4:0];
    operand_digits <= read_digits;
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_odd <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
    end else begin
      operand_valid <= tap_load;
      operand_odd <= tap_odd;
      operand_first <= tap_first;
      operand_last <= tap_last;
    end
  end

  // update, first stage: b + es * dh * 2 as a sum and a carry row, the
  // coefficient entering the tree as one more row. Without adaptation each
  // tap keeps its own decision.
  logic [27:0]        update_sum;
  logic [27:0]        update_carry;
  logic [27:0]        update_sum_q;
  logic [27:0]        update_carry_q;
  logic signed [4:0]  update_decision;
  logic [8:0]         update_digits;
  logic signed [4:0]  update_decision_q;
  logic [8:0]         update_digits_q;
  logic signed [4:0]  previous_decision;
  logic               update_valid;
  logic               update_odd;
  logic               update_first;
  logic               update_last;

  booth_multiplier #(
    .MULTIPLICAND_BITS(13),
    .DIGITS(3),
    .ADDENDS(1),
    .WIDTH(28)
  ) u_update (
    .multiplicand({error_q, 1'b0}),
    .digits(operand_digits),
    .addends(28'(operand_coef)),
    .sum(update_sum),
    .carry(update_carry)
  );

  always_comb begin
    if (!adapt) begin
      update_decision = operand_decision;
    end else if (operand_first) begin
      update_decision = incoming_q;
    end else begin
      update_decision = previous_decision;
    end
  end

  booth_recoder #(
    .BITS(5)
  ) u_decision_digits (
    .value(update_decision),
    .digits(update_digits)
  );

  always_ff @(posedge engine_clk) begin
    update_sum_q <= update_sum;
    update_carry_q <= update_carry;
    update_decision_q <= update_decision;
    update_digits_q <= update_digits;
    if (operand_valid) begin
      previous_decision <= operand_decision;
    end
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_odd <= 1'b0;
      update_first <= 1'b0;
      update_last <= 1'b0;
    end else begin
      update_valid <= operand_valid;
      update_odd <= operand_odd;
      update_first <= operand_valid && operand_first;
      update_last <= operand_valid && operand_last;
    end
  end

  // update, second stage: carry-propagate add and sat27, written back from
  // here
  logic signed [27:0] coef_wide;
  logic signed [26:0] coef;
  logic signed [26:0] coef_q;
  logic [8:0]         decision_digits_q;
  logic               coef_valid;
  logic               coef_first;
  logic               coef_last;

  assign coef_wide = update_sum_q + update_carry_q;

  always_comb begin
    if (coef_wide[27] != coef_wide[26]) begin
      coef = coef_wide[27] ? -27'sd67108864 : 27'sd67108863;
    end else begin
      coef = coef_wide[26:0];
    end
  end

  always_ff @(posedge engine_clk) begin
    coef_q <= coef;
    decision_digits_q <= update_digits_q;
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
      coef_first <= 1'b0;
      coef_last <= 1'b0;
    end else begin
      coef_valid <= update_valid;
      coef_first <= update_first;
      coef_last <= update_last;
    end
  end

  // Write-back word, sent when the odd tap's coefficient is formed. The even
  // tap always comes the cycle before, so its coefficient is still in coef_q.
  logic signed [4:0]  even_decision;

  always_ff @(posedge engine_clk) begin
    if (update_valid && !update_odd) begin
      even_decision <= update_decision_q;
    end
  end

  assign word_ready = update_valid && update_odd;
  assign word_data = {coef, update_decision_q, coef_q, even_decision};

  always_ff @(posedge engine_clk) begin
    if (rst_n) begin
      assert (!word_ready || coef_valid);
    end
  end

  // product stage, left as a sum and a carry row
  logic [37:0] product_sum;
  logic [37:0] product_carry;
  logic [37:0] product_sum_q;
  logic [37:0] product_carry_q;
  logic        product_valid;
  logic        product_first;
  logic        product_last;

  booth_multiplier #(
    .MULTIPLICAND_BITS(27),
    .DIGITS(3),
    .ADDENDS(0),
    .WIDTH(38)
  ) u_product (
    .multiplicand(coef_q),
    .digits(decision_digits_q),
    .addends(38'd0),
    .sum(product_sum),
    .carry(product_carry)
  );

  always_ff @(posedge engine_clk) begin
    product_sum_q <= product_sum;
    product_carry_q <= product_carry;
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_valid <= coef_valid;
      product_first <= coef_first;
      product_last <= coef_last;
    end
  end

  // bank accumulator, rounded at the hub with the other bank's
  logic signed [37:0] accumulator;

  always_ff @(posedge engine_clk) begin
    if (product_valid) begin
      accumulator <= (product_first ? 38'sd0 : accumulator) + product_sum_q + product_carry_q;
    end
  end

  assign feedback_sum = accumulator;

  // pass in progress, from its start to its last accumulation
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_busy <= 1'b0;
    end else if (pass_start && run) begin
      pass_busy <= 1'b1;
    end else if (product_valid && product_last) begin
      pass_busy <= 1'b0;
    end
  end

  // oldest decision for bank 1, following every write of the last tap's decision
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      link <= '0;
    end else if (mem_enable && mem_write && mem_mask[32] && mem_address == LAST_WORD) begin
      link <= mem_write_data[36:32];
    end
  end

  // Error loop bound, from the frame's last echo product to the first
  // updated coefficient of the next pass, counted as in the echo lanes. The
  // frame timers step in lockstep, so the last echo product falls in the
  // same cycle after go here as in every lane. A pass that does not run has
  // no update to wait for.
  localparam logic [3:0] LAST_ECHO_PRODUCT = 4'd7;
  logic [2:0] loop_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_age <= '0;
    end else if (after_go == LAST_ECHO_PRODUCT && run) begin
      loop_age <= 3'd1;
    end else if (update_valid && update_first) begin
      loop_age <= '0;
    end else if (loop_age != 3'd0 && loop_age != 3'd7) begin
      loop_age <= loop_age + 3'd1;
    end
  end

  // Checked only once out of reset, so that unknown values before the first
  // reset in a four-state simulation do not fire it.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      error_loop: assert (loop_age != 3'd7);
    end
  end

endmodule
