// Echo canceller lane: 90 LMS taps in one bank, coefficient beside its sample.
//
// Each frame the lane reads every tap once, adds the rounded product of the
// scaled error and the tap's old sample to the coefficient, multiplies the new
// coefficient by the sample shifted in from the tap before, and writes both
// back. Tap 0 takes the sample that the lane loads two cycles into its pass:
// the transmit FIFO's output in lane 0, the previous lane's oldest sample in
// the others. The update of tap 0 follows the last product of the frame
// before by six cycles.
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
  output logic [21:0]        lane_sum,
  output logic               sum_valid,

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
    .after_go(after_go)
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
  logic        mem_mask_low;
  logic        mem_mask_high;
  logic [63:0] mem_read_data;

  loop_bank_control #(
    .WORDS(LANE_WORDS)
  ) u_control (
    .clk(clk),
    .rst_n(rst_n),
    .pass_start(pass_start),
    .go(go),
    .access_slot(after_go == 4'd7),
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
    .mem_mask_low(mem_mask_low),
    .mem_mask_high(mem_mask_high),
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
    .write_mask({{32{mem_mask_high}}, {32{mem_mask_low}}}),
    .read_data(mem_read_data)
  );

  // Scaled error as Booth digits, and the incoming sample. The hub holds the
  // scaled error still from the cycle before the first update to the last
  // one, so its register loads every cycle with no enable in stage 5. It is
  // marked keep so that synthesis leaves one copy in each lane.
  logic [17:0]        error_digits;
  logic [17:0]        error_digits_q;
  logic signed [10:0] incoming_q;

  booth_recoder #(
    .BITS(12)
  ) u_error_digits (
    .value(error),
    .digits(error_digits)
  );

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_digits_q <= '0;
    end else begin
      error_digits_q <= error_digits;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      incoming_q <= '0;
    end else if (pass_load) begin
      incoming_q <= incoming;
    end
  end

  // operand stage
  logic signed [20:0] operand_coef;
  logic signed [10:0] operand_sample;
  logic               operand_valid;
  logic               operand_odd;
  logic               operand_first;
  logic               operand_last;

  always_ff @(posedge clk) begin
    operand_coef <= tap_odd ? read_word[63:43] : read_word[31:11];
    operand_sample <= tap_odd ? read_word[42:32] : read_word[10:0];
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

  // update stage: h + round(es * t, 9), the coefficient and the rounding
  // constant entering the multiplier as one more row; saturation follows in
  // the product and write-back paths
  logic [30:0]        update_sum;
  logic [30:0]        update_carry;
  logic signed [30:0] update_total;
  logic signed [10:0] update_sample;
  logic [17:0]        update_digits;
  logic signed [21:0] coef_wide_q;
  logic signed [10:0] sample_q;
  logic [17:0]        sample_digits_q;
  logic signed [10:0] previous_sample;
  logic               update_valid;
  logic               update_odd;
  logic               update_first;
  logic               update_last;

  booth_multiplier #(
    .MULTIPLICAND_BITS(11),
    .DIGITS(6),
    .ADDENDS(1),
    .WIDTH(31)
  ) u_update (
    .multiplicand(operand_sample),
    .digits(error_digits_q),
    .addends(31'(signed'({operand_coef, 9'h100}))),
    .sum(update_sum),
    .carry(update_carry)
  );

  assign update_total = update_sum + update_carry;
  assign update_sample = operand_first ? incoming_q : previous_sample;

  booth_recoder #(
    .BITS(11)
  ) u_sample_digits (
    .value(update_sample),
    .digits(update_digits)
  );

  always_ff @(posedge clk) begin
    coef_wide_q <= update_total[30:9];
    sample_q <= update_sample;
    sample_digits_q <= update_digits;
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

  // sat21
  logic signed [20:0] coef;

  always_comb begin
    if (coef_wide_q[21] != coef_wide_q[20]) begin
      coef = coef_wide_q[21] ? -21'sd1048576 : 21'sd1048575;
    end else begin
      coef = coef_wide_q[20:0];
    end
  end

  // write-back word, loaded when the odd tap's coefficient is registered
  logic signed [20:0] even_coef;
  logic signed [10:0] even_sample;

  always_ff @(posedge clk) begin
    if (update_valid && !update_odd) begin
      even_coef <= coef;
      even_sample <= sample_q;
    end
  end

  assign word_ready = update_valid && update_odd;
  assign word_data = {coef, sample_q, even_coef, even_sample};

  // product stage, left as a sum and a carry row
  logic [37:0] product_sum;
  logic [37:0] product_carry;
  logic [37:0] product_sum_q;
  logic [37:0] product_carry_q;
  logic        product_valid;
  logic        product_first;
  logic        product_last;

  booth_multiplier #(
    .MULTIPLICAND_BITS(21),
    .DIGITS(6),
    .ADDENDS(0),
    .WIDTH(38)
  ) u_product (
    .multiplicand(coef),
    .digits(sample_digits_q),
    .addends(38'd0),
    .sum(product_sum),
    .carry(product_carry)
  );

  always_ff @(posedge clk) begin
    product_sum_q <= product_sum;
    product_carry_q <= product_carry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_valid <= update_valid;
      product_first <= update_first;
      product_last <= update_last;
    end
  end

  // lane accumulator, started at the rounding constant of round16
  logic signed [37:0] accumulator;

  always_ff @(posedge clk) begin
    if (product_valid) begin
      accumulator <= (product_first ? ROUND : accumulator) + product_sum_q + product_carry_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid && product_last;
    end
  end

  assign lane_sum = accumulator[37:16];

  // The oldest sample is kept beside the bank for the next lane's tap 0, and
  // follows every write of the last tap, from the pass, APB or the clearing pass.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link <= '0;
    end else if (mem_enable && mem_write && mem_mask_high && mem_address == LAST_WORD) begin
      link <= mem_write_data[42:32];
    end
  end

  // error loop bound: last product to first update of the next frame
  logic [2:0] loop_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_age <= '0;
    end else if (update_valid && update_last) begin
      loop_age <= 3'd1;
    end else if (operand_valid && operand_first) begin
      loop_age <= '0;
    end else if (loop_age != 3'd0 && loop_age != 3'd7) begin
      loop_age <= loop_age + 3'd1;
    end
  end

  // Checked only once out of reset, so that unknown values before the first
  // reset in a four-state simulation do not fire it.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (loop_age != 3'd7);
    end
  end

endmodule
