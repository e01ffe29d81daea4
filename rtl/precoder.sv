// Tomlinson-Harashima precoder with its two coefficient banks
//
// Each transmit frame both banks are read word by word, every coefficient is
// multiplied by the past output of the tap it serves, and each word is written
// back with its past outputs moved on by one tap. The rounded sum is taken from
// the symbol level and wrapped to 14 bits to give the frame's sample. Bank
// accesses are served between the end of the write-back and the next frame,
// and an access write changes only the coefficient field of its tap.
module precoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ready,
  input  logic        start,
  input  logic [6:0]  frame_cycle,
  input  logic [5:0]  level,
  input  logic        data_mode,
  output logic [13:0] sample,
  input  logic        clearing,
  input  logic [5:0]  clearing_word,
  input  logic [1:0]  bank_req,
  input  logic        bank_write,
  input  logic [5:0]  bank_word,
  input  logic        bank_half,
  input  logic [31:0] bank_wdata,
  output logic [1:0]  bank_ack,
  output logic [63:0] bank_rdata
);

  // Pass schedule in frame cycles, the strobe's cycle being 0. Word w is read
  // in cycle 2w + 1, sits in the read register in cycles 2w + 3 (half 0) and
  // 2w + 4 (half 1), and is written back in cycle 2w + 4. The last product
  // joins the sum in cycle 68, the sample is formed in cycle 70, and the bank
  // is free from cycle 67 to the next strobe.
  localparam logic [6:0] LAST_READ = 7'd62;
  localparam logic [6:0] FIRST_WORD = 7'd3;
  localparam logic [6:0] LAST_WORD = 7'd65;
  localparam logic [6:0] LAST_MULTIPLY = 7'd66;
  localparam logic [6:0] PASS_END = 7'd66;
  localparam logic [6:0] SUM_READY = 7'd70;

  // Starting the sum at half of 2^15 turns the final shift into round15. Only
  // bits 28:15 of the exact 40-bit sum reach the sample, so the products, their
  // carry-save rows and the sum are kept modulo 2^29.
  localparam int SUM_BITS = 29;
  localparam logic [SUM_BITS-1:0] ROUNDING = SUM_BITS'(16384);

  logic       read_next;
  logic [5:0] read_address;
  logic       word_ready;
  logic [5:0] write_address;
  logic       multiply;
  logic       first_half;
  logic       access_window;

  assign read_next = start | (~frame_cycle[0] & (frame_cycle >= 7'd2) & (frame_cycle <= LAST_READ));
  assign read_address = start ? 6'd0 : frame_cycle[6:1];
  assign word_ready = frame_cycle[0] & (frame_cycle >= FIRST_WORD) & (frame_cycle <= LAST_WORD);
  assign write_address = frame_cycle[6:1] - 6'd1;
  assign multiply = (frame_cycle >= FIRST_WORD) & (frame_cycle <= LAST_MULTIPLY);
  assign first_half = frame_cycle[0];
  assign access_window = ~start & (frame_cycle >= PASS_END);

  // write-back cycles, flagged a cycle ahead for the data registers
  logic writing_back;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing_back <= 1'b0;
    end else begin
      writing_back <= ~start & ~frame_cycle[0] & (frame_cycle >= FIRST_WORD - 7'd1) & (frame_cycle <= LAST_WORD - 7'd1);
    end
  end

  // banks
  logic [1:0]  memory_enable;
  logic [1:0]  memory_write;
  logic [5:0]  memory_address [2];
  logic [1:0]  mask_low;
  logic [1:0]  mask_high;
  logic [1:0]  mask_past;
  logic [63:0] memory_data [2];
  logic [63:0] memory_out [2];
  logic [63:0] read_word [2];

  sram_64x64 u_bank0 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(memory_enable[0]),
    .write(memory_write[0]),
    .address(memory_address[0]),
    .write_data(memory_data[0]),
    .write_mask({{18{mask_high[0]}}, {14{mask_past[0]}}, {18{mask_low[0]}}, {14{mask_past[0]}}}),
    .read_data(memory_out[0])
  );

  sram_64x64 u_bank1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(memory_enable[1]),
    .write(memory_write[1]),
    .address(memory_address[1]),
    .write_data(memory_data[1]),
    .write_mask({{18{mask_high[1]}}, {14{mask_past[1]}}, {18{mask_low[1]}}, {14{mask_past[1]}}}),
    .read_data(memory_out[1])
  );

  // bank access handshake
  logic [1:0] access_accept;
  logic [1:0] access_op;
  logic [1:0] access_wait;
  logic [1:0] access_ack;
  logic [1:0] access_done;
  logic [1:0] select_high;
  logic [1:0] select_low;

  // A request is not looked at again in the cycle after its acknowledge, so
  // a requester that drops it one cycle late is still served once.
  assign access_accept = {2{ready & access_window}} & bank_req
                         & ~(access_op | access_wait | access_ack | access_done);

  assign bank_ack = access_ack;

  // The half to return is selected by flops that are high only in the
  // acknowledge cycle, so the read data leaves through one gate. A write
  // acknowledges with zero data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_high <= 2'b00;
      select_low <= 2'b00;
    end else begin
      select_high <= access_wait & {2{~bank_write & bank_half}};
      select_low <= access_wait & {2{~bank_write & ~bank_half}};
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_read
    assign bank_rdata[32*b +: 32] = ({32{select_high[b]}} & read_word[b][63:32])
                                  | ({32{select_low[b]}} & read_word[b][31:0]);
  end

  // write-back word, past outputs moved one tap on
  logic [13:0]      previous_past [2];
  logic [13:0]      boundary_past;
  logic [1:0][63:0] write_back;

  for (genvar b = 0; b < 2; b++) begin : g_write_back
    assign write_back[b] = {read_word[b][63:46], read_word[b][13:0], read_word[b][31:14], previous_past[b]};
  end

  // bank control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        memory_address[b] <= 6'd0;
        memory_data[b] <= 64'd0;
        read_word[b] <= 64'd0;
      end
      memory_enable <= 2'b00;
      memory_write <= 2'b00;
      mask_low <= 2'b00;
      mask_high <= 2'b00;
      mask_past <= 2'b00;
      access_op <= 2'b00;
      access_wait <= 2'b00;
      access_ack <= 2'b00;
      access_done <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        memory_enable[b] <= clearing | read_next | word_ready | access_accept[b];
        memory_write[b] <= clearing | word_ready | (access_accept[b] & bank_write);
        mask_low[b] <= clearing | word_ready | (access_accept[b] & ~bank_half);
        mask_high[b] <= clearing | word_ready | (access_accept[b] & bank_half);
        mask_past[b] <= clearing | word_ready;

        if (clearing) begin
          memory_address[b] <= clearing_word;
        end else if (read_next) begin
          memory_address[b] <= read_address;
        end else if (word_ready) begin
          memory_address[b] <= write_address;
        end else begin
          memory_address[b] <= bank_word;
        end

        // Outside the write-back cycles the data registers follow the
        // access data, which is stable behind the request, so an accepted
        // write finds it there without a select from the accept.
        if (clearing) begin
          memory_data[b] <= 64'd0;
        end else if (writing_back) begin
          memory_data[b] <= write_back[b];
        end else begin
          memory_data[b] <= {bank_wdata, bank_wdata};
        end

        read_word[b] <= memory_out[b];
      end

      access_op <= access_accept;
      access_wait <= access_op;
      access_ack <= access_wait;
      access_done <= access_ack;
    end
  end

  // Tap 1 takes the last sample, and tap 65 a copy of the past output that
  // the last pass wrote to tap 64, since bank 0 reaches that word only at its
  // end.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_past[0] <= 14'd0;
      previous_past[1] <= 14'd0;
      boundary_past <= 14'd0;
    end else begin
      if (start) begin
        previous_past[0] <= sample;
        previous_past[1] <= boundary_past;
      end else if (word_ready) begin
        previous_past[0] <= read_word[0][45:32];
        previous_past[1] <= read_word[1][45:32];
      end

      if (word_ready & (frame_cycle == LAST_WORD)) begin
        boundary_past <= read_word[0][13:0];
      end
    end
  end

  // operands, the past output as Booth digits
  logic [1:0][17:0] coefficient;
  logic [1:0][20:0] digits;
  logic [1:0][17:0] coefficient_next;
  logic [1:0][13:0] past_next;
  logic [1:0][20:0] digits_next;
  logic             operand_valid;

  for (genvar b = 0; b < 2; b++) begin : g_operand
    assign coefficient_next[b] = first_half ? read_word[b][31:14] : read_word[b][63:46];
    assign past_next[b] = first_half ? previous_past[b] : read_word[b][13:0];

    booth_recoder #(
      .BITS(14)
    ) u_digits (
      .value(past_next[b]),
      .digits(digits_next[b])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient <= '0;
      digits <= '0;
      operand_valid <= 1'b0;
    end else begin
      coefficient <= coefficient_next;
      digits <= digits_next;
      operand_valid <= multiply;
    end
  end

  // both products as one sum row and one carry row
  logic [1:0][SUM_BITS-1:0] product_sum;
  logic [1:0][SUM_BITS-1:0] product_carry;
  logic [SUM_BITS-1:0]      partial_sum;
  logic [SUM_BITS-1:0]      partial_carry;
  logic [SUM_BITS-1:0]      partial_sum_next;
  logic [SUM_BITS-1:0]      partial_carry_next;
  logic                     partial_valid;

  for (genvar b = 0; b < 2; b++) begin : g_product
    booth_multiplier #(
      .MULTIPLICAND_BITS(18),
      .DIGITS(7),
      .ADDENDS(0),
      .WIDTH(SUM_BITS)
    ) u_product (
      .multiplicand(coefficient[b]),
      .digits(digits[b]),
      .addends('0),
      .sum(product_sum[b]),
      .carry(product_carry[b])
    );
  end

  carry_save_tree #(
    .ROWS(4),
    .WIDTH(SUM_BITS)
  ) u_pair (
    .rows({product_carry[1], product_sum[1], product_carry[0], product_sum[0]}),
    .sum(partial_sum_next),
    .carry(partial_carry_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_sum <= '0;
      partial_carry <= '0;
      partial_valid <= 1'b0;
    end else begin
      partial_sum <= partial_sum_next;
      partial_carry <= partial_carry_next;
      partial_valid <= operand_valid;
    end
  end

  // accumulate and form the sample
  // The sum restarts as the sample is formed, and it only accumulates in data
  // mode, so that outside data mode its bits 28:15 are zero and the sample is
  // 256 a. Neither the strobe nor the phase then reaches the adders.
  logic [SUM_BITS-1:0] accumulator;
  logic                forming;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forming <= 1'b0;
      accumulator <= ROUNDING;
      sample <= 14'd0;
    end else begin
      forming <= ~start & (frame_cycle == SUM_READY - 7'd1);

      if (forming) begin
        accumulator <= ROUNDING;
      end else if (partial_valid & data_mode) begin
        accumulator <= accumulator + partial_sum + partial_carry;
      end

      if (forming) begin
        sample <= {level, 8'd0} - accumulator[28:15];
      end
    end
  end

endmodule
