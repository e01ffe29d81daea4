// Echo canceller lane: 90 LMS taps in one bank, coefficient beside its sample.
//
// Each frame the lane reads every tap once, adds the rounded product of the
// scaled error and the tap's old sample to the coefficient, multiplies the new
// coefficient by the sample shifted in from the tap before, and writes both
// back. The update takes two stages, partial products in carry-save form and
// then the carry-propagate add and saturation, and the product is added into
// a carry-save accumulator in the stage after. The accumulator's two rows go
// to the pair adder, which resolves the lane sum. Tap 0 takes the sample that
// the lane loads two cycles into its pass: the transmit FIFO's output in lane
// 0, the previous lane's oldest sample in the others. The first updated
// coefficient of a frame is formed six cycles after the last product of the
// frame before.
module echo_lane
  import xcvr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               core_ready,
  input  logic               rx_strobe,
  input  logic               clear_active,
  input  logic [5:0]         clear_word,
  input  logic [10:0]        incoming,
  input  logic signed [11:0] error,
  output logic [10:0]        link,
  output logic [37:0]        sum_row,
  output logic [37:0]        carry_row,

  // access port
  input  logic               bank_req,
  input  logic               bank_write,
  input  logic [5:0]         bank_word,
  input  logic               bank_half,
  input  logic [31:0]        bank_wdata,
  output logic               bank_ack,
  output logic [31:0]        bank_rdata
);

  localparam logic [5:0] LAST_WORD = 6'(LANE_WORDS - 1);
  localparam logic signed [37:0] ROUND = 38'sd32768;

  // frame timing
  logic       go;
  logic       pass_start;
  logic       pass_load;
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
    .pass_load(pass_load),
    .after_go(after_go),
    .go_distant(go_distant)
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
    .WORDS(LANE_WORDS),
    .COEFFICIENT_BITS(21)
  ) u_control (
    .clk(clk),
    .rst_n(rst_n),
    .pass_start(pass_start),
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
    .busy(),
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
    .clk(clk),
    .scan_en(scan_en),
    .enable(mem_enable),
    .write(mem_write),
    .address(mem_address),
    .write_data(mem_write_data),
    .write_mask(mem_mask),
    .read_data(mem_read_data)
  );

  // The hub holds the scaled error still from the cycle before the first
  // update to the last one, so its register loads every cycle with no enable
  // and nothing but the wire in front of it (stage 5 of the error loop). It
  // is marked keep so that synthesis leaves one copy in each lane.
  logic signed [11:0] error_q;
  logic signed [10:0] incoming_q;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_q <= '0;
    end else begin
      error_q <= error;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      incoming_q <= '0;
    end else if (pass_load) begin
      incoming_q <= incoming;
    end
  end

  // operand stage, with the old sample as Booth digits for the update
  logic signed [20:0] operand_coef;
  logic signed [10:0] operand_sample;
  logic [17:0]        operand_digits;
  logic [17:0]        read_digits;
  logic               operand_valid;
  logic               operand_odd;
  logic               operand_first;
  logic               operand_last;

  booth_recoder #(
    .BITS(11)
  ) u_read_digits (
    .value(tap_odd ? read_word[42:32] : read_word[10:0]),
    .digits(read_digits)
  );

  always_ff @(posedge clk) begin
    operand_coef <= tap_odd ? read_word[63:43] : read_word[31:11];
    operand_sample <= tap_odd ? read_word[42:32] : read_word[10:0];
    operand_digits <= read_digits;
  end

  always_ff @(posedge clk or negedge rst_n) begin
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

  // update, first stage: h + round(es * t, 9) as a sum and a carry row, the
  // coefficient and the rounding constant entering the tree as one more row.
  // Bits 8:0 are dropped by the rounding, so only their carry is kept.
  logic [30:0]        update_sum;
  logic [30:0]        update_carry;
  logic [9:0]         update_low;
  logic [21:0]        update_sum_q;
  logic [21:0]        update_carry_q;
  logic               update_low_carry_q;
  logic signed [10:0] update_sample;
  logic [17:0]        update_digits;
  logic signed [10:0] update_sample_q;
  logic [17:0]        update_digits_q;
  logic signed [10:0] previous_sample;
  logic               update_valid;
  logic               update_odd;
  logic               update_first;
  logic               update_last;

  booth_multiplier #(
    .MULTIPLICAND_BITS(12),
    .DIGITS(6),
    .ADDENDS(1),
    .WIDTH(31)
  ) u_update (
    .multiplicand(error_q),
    .digits(operand_digits),
    .addends(31'(signed'({operand_coef, 9'h100}))),
    .sum(update_sum),
    .carry(update_carry)
  );

  assign update_low = 10'(update_sum[8:0]) + 10'(update_carry[8:0]);
  assign update_sample = operand_first ? incoming_q : previous_sample;

  booth_recoder #(
    .BITS(11)
  ) u_sample_digits (
    .value(update_sample),
    .digits(update_digits)
  );

  always_ff @(posedge clk) begin
    update_sum_q <= update_sum[30:9];
    update_carry_q <= update_carry[30:9];
    update_low_carry_q <= update_low[9];
    update_sample_q <= update_sample;
    update_digits_q <= update_digits;
    if (operand_valid) begin
      previous_sample <= operand_sample;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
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

  // Update, second stage: carry-propagate add and sat21. The word is written
  // back from this stage, so the last word leaves the bank free a cycle
  // before the next pass.
  logic signed [21:0] coef_wide;
  logic signed [20:0] coef;
  logic signed [20:0] coef_q;
  logic [17:0]        sample_digits_q;
  logic               coef_valid;
  logic               coef_first;
  logic               coef_last;

  assign coef_wide = update_sum_q + update_carry_q + 22'(update_low_carry_q);

  always_comb begin
    if (coef_wide[21] != coef_wide[20]) begin
      coef = coef_wide[21] ? -21'sd1048576 : 21'sd1048575;
    end else begin
      coef = coef_wide[20:0];
    end
  end

  always_ff @(posedge clk) begin
    coef_q <= coef;
    sample_digits_q <= update_digits_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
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
  logic signed [10:0] even_sample;

  always_ff @(posedge clk) begin
    if (update_valid && !update_odd) begin
      even_sample <= update_sample_q;
    end
  end

  assign word_ready = update_valid && update_odd;
  assign word_data = {coef, update_sample_q, coef_q, even_sample};

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!word_ready || coef_valid);
    end
  end

  // Product and accumulation in one stage: the product's rows go into the
  // same tree as the accumulator's sum and carry rows, and the accumulator
  // starts at the rounding constant of round16.
  logic [37:0] accumulator_sum_q;
  logic [37:0] accumulator_carry_q;
  logic [37:0] accumulator_sum;
  logic [37:0] accumulator_carry;
  logic [37:0] total_sum;
  logic [37:0] total_carry;

  assign accumulator_sum = coef_first ? 38'(ROUND) : accumulator_sum_q;
  assign accumulator_carry = coef_first ? 38'd0 : accumulator_carry_q;

  booth_multiplier #(
    .MULTIPLICAND_BITS(21),
    .DIGITS(6),
    .ADDENDS(2),
    .WIDTH(38)
  ) u_product (
    .multiplicand(coef_q),
    .digits(sample_digits_q),
    .addends({accumulator_carry, accumulator_sum}),
    .sum(total_sum),
    .carry(total_carry)
  );

  always_ff @(posedge clk) begin
    if (coef_valid) begin
      accumulator_sum_q <= total_sum;
      accumulator_carry_q <= total_carry;
    end
  end

  // The accumulator's carry-propagate add is left to the pair adder's stage.
  assign sum_row = accumulator_sum_q;
  assign carry_row = accumulator_carry_q;

  // The oldest sample is kept beside the bank for the next lane's tap 0, and
  // follows every write of the last tap's sample field, from the pass or the
  // clearing pass.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link <= '0;
    end else if (mem_enable && mem_write && mem_mask[32] && mem_address == LAST_WORD) begin
      link <= mem_write_data[42:32];
    end
  end

  // Error loop bound, from the frame's last echo product to the first
  // updated coefficient of the next pass. The decision-feedback banks count
  // the same interval from the same frame timer cycle, so the lanes also
  // check that their last product falls in it.
  localparam logic [3:0] LAST_ECHO_PRODUCT = 4'd7;
  logic [2:0] loop_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_age <= '0;
    end else if (after_go == LAST_ECHO_PRODUCT) begin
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
      last_echo_product: assert ((after_go == LAST_ECHO_PRODUCT) == (coef_valid && coef_last));
      error_loop: assert (loop_age != 3'd7);
    end
  end

endmodule
