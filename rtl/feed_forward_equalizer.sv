// Feed-forward equalizer: 32 taps in flops on the raw receive samples, taken
// two frames late so that the echo lanes already hold every transmit sample
// whose echo the newest tap can hear.
//
// After each error the equalizer walks its taps once, one a cycle, updating
// each coefficient and summing the products of taps 1 to 31 with the samples
// that will be in their places next frame. The product of tap 0 with the
// entering sample is formed as the frame starts and completes the sum. The
// coefficient registers are clocked only while the scaled error is not zero,
// a reload or a coefficient write is pending, and the sample line only as a
// frame starts.
module feed_forward_equalizer
  import xcvr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               ready,
  input  logic               rx_strobe,
  input  logic [15:0]        rx_sample,
  input  logic               go,
  input  logic               pass_start,
  input  logic [3:0]         after_go,
  input  logic signed [11:0] error,
  input  logic               reload,
  output logic [19:0]        equalized,

  // coefficient access
  input  logic               ffe_req,
  input  logic               ffe_write,
  input  logic [4:0]         ffe_index,
  input  logic [20:0]        ffe_wdata,
  output logic               ffe_ack,
  output logic [20:0]        ffe_rdata
);

  localparam logic signed [41:0] ROUND = 42'sd262144;

  // newest sample, held until its frame starts
  logic signed [15:0] newest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest <= '0;
    end else if (rx_strobe && ready) begin
      newest <= rx_sample;
    end
  end

  // two frames of delay, then the sample line with x[n - 2 - j] at j, all
  // shifted as a frame starts
  logic                   sample_clk;
  logic signed [15:0]     delayed [2];
  logic signed [15:0]     entering;
  logic [FFE_TAPS*16-1:0] samples;

  assign entering = delayed[1];

  clock_gate u_sample_gate (
    .clk(clk),
    .enable(go),
    .test_enable(scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed[0] <= '0;
      delayed[1] <= '0;
      samples <= '0;
    end else begin
      delayed[0] <= newest;
      delayed[1] <= delayed[0];
      samples <= {samples[(FFE_TAPS-1)*16-1:0], entering};
    end
  end

  // Reload on entering echo training. The hub holds the flag for the whole
  // pass, and the pass then writes the reset value instead of the update.
  logic reload_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_q <= 1'b0;
    end else begin
      reload_q <= reload;
    end
  end

  // Scaled error as Booth digits, loaded every cycle since the hub holds it
  // still through the pass. Every digit's sign is flipped, which gives the
  // digits of -es for the subtracting update. A reload clears them, so the
  // update leaves the loaded value as it is.
  logic [17:0] error_digits;
  logic [17:0] error_digits_q;
  logic        adapting;

  booth_recoder #(
    .BITS(12)
  ) u_error_digits (
    .value(error),
    .digits(error_digits)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_digits_q <= '0;
      adapting <= 1'b0;
    end else begin
      for (int k = 0; k < 6; k++) begin
        error_digits_q[3*k+2] <= !error_digits[3*k+2] && !reload_q;
        error_digits_q[3*k +: 2] <= reload_q ? 2'b00 : error_digits[3*k +: 2];
      end
      adapting <= error != 12'sd0 || reload_q;
    end
  end

  // Update pass, one tap a cycle from the cycle after the error. The first
  // pass after the clearing pass has no error and starts with the banks' pass.
  logic       pass_reading;
  logic [4:0] pass_index;
  logic [31:0] pass_select;
  logic [31:0] select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_reading <= 1'b0;
      pass_index <= '0;
      pass_select <= '0;
    end else if (after_go == 4'd11 || (pass_start && after_go == 4'd0)) begin
      pass_reading <= 1'b1;
      pass_index <= '0;
      pass_select <= 32'd1;
    end else if (pass_reading) begin
      pass_reading <= pass_index != 5'(FFE_TAPS - 1);
      pass_index <= pass_index + 5'd1;
      pass_select <= pass_select << 1;
    end
  end

  // Coefficient requests are registered here first, because the access
  // logic sits at the far end of the spine. The request then waits a cycle
  // longer, which the access handshake allows.
  logic        request_q;
  logic        request_write;
  logic [4:0]  request_index;
  logic [20:0] request_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      request_write <= 1'b0;
      request_index <= '0;
      request_data <= '0;
    end else begin
      request_q <= ffe_req;
      request_write <= ffe_write;
      request_index <= ffe_index;
      request_data <= ffe_wdata;
    end
  end

  // The reads select with a one-hot copy of the index, which keeps the
  // index's fanout off the read path.
  assign select = pass_reading ? pass_select : 32'd1 << request_index;

  // coefficients
  logic               coef_clk;
  logic [20:0]        coefficients [FFE_TAPS];
  logic [20:0]        coef_selected;
  logic               access_now;
  logic               pass_write;
  logic [4:0]         pass_write_index;
  logic signed [20:0] update_coef;
  logic signed [20:0] coef_q;
  logic [20:0]        write_value;

  // An access is served whenever the update pass leaves the coefficients
  // alone. Tap 0 is updated early in the pass but multiplied only at go, so
  // the product at go takes the value that the pass wrote, kept here: a
  // write to tap 0 served between the pass and go is first multiplied in
  // the next frame, as a write to any other tap is.
  logic [20:0] first_coef;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_coef <= '0;
    end else if (pass_write && pass_write_index == 5'd0) begin
      first_coef <= coef_q;
    end
  end

  // The request stays high for three cycles after the one served, which
  // are skipped so that it is served once.
  logic [1:0] ack_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_seen <= '0;
    end else begin
      ack_seen <= {ack_seen[0], ffe_ack};
    end
  end

  assign access_now = request_q && !ffe_ack && !(|ack_seen) && !pass_reading && !pass_write;
  always_comb begin
    coef_selected = '0;
    for (int j = 0; j < FFE_TAPS; j++) begin
      coef_selected = coef_selected | (select[j] ? coefficients[j] : 21'd0);
    end
  end
  assign write_value = access_now ? request_data : coef_q;

  clock_gate u_coef_gate (
    .clk(clk),
    .enable(adapting || (request_q && request_write)),
    .test_enable(scan_en),
    .gated_clk(coef_clk)
  );

  for (genvar j = 0; j < FFE_TAPS; j++) begin : gen_tap
    logic write_tap;

    assign write_tap = (access_now && request_write && request_index == 5'(j))
                    || (pass_write && pass_write_index == 5'(j));

    always_ff @(posedge coef_clk or negedge rst_n) begin
      if (!rst_n) begin
        coefficients[j] <= (j == 2) ? 21'd524288 : 21'd0;
      end else if (write_tap) begin
        coefficients[j] <= write_value;
      end
    end
  end

  // access read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ffe_ack <= 1'b0;
      ffe_rdata <= '0;
    end else begin
      ffe_ack <= access_now;
      ffe_rdata <= (access_now && !request_write) ? coef_selected : 21'd0;
    end
  end

  // read stage
  logic [15:0]        sample_tap [FFE_TAPS];
  logic [15:0]        sample_selected;
  logic signed [20:0] read_coef;
  logic signed [15:0] read_sample;
  logic               read_valid;
  logic [4:0]         read_index;

  for (genvar j = 0; j < FFE_TAPS; j++) begin : gen_sample
    assign sample_tap[j] = samples[j*16 +: 16];
  end

  always_comb begin
    sample_selected = '0;
    for (int j = 0; j < FFE_TAPS; j++) begin
      sample_selected = sample_selected | (pass_select[j] ? sample_tap[j] : 16'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reload_q) begin
      read_coef <= {1'b0, pass_select[2], 19'd0};
    end else begin
      read_coef <= coef_selected;
    end
    read_sample <= sample_selected;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_index <= '0;
    end else begin
      read_valid <= pass_reading;
      read_index <= pass_index;
    end
  end

  // update, c = sat21(c - round(es * x, 12)) in two stages: multiply with the
  // coefficient as one more row, then add and saturate
  logic [33:0]        multiply_sum;
  logic [33:0]        multiply_carry;
  logic [33:0]        multiply_sum_q;
  logic [33:0]        multiply_carry_q;
  logic signed [15:0] multiply_sample;
  logic               multiply_valid;
  logic [4:0]         multiply_index;
  logic signed [33:0] update_total;
  logic signed [21:0] update_shifted;

  booth_multiplier #(
    .MULTIPLICAND_BITS(16),
    .DIGITS(6),
    .ADDENDS(1),
    .WIDTH(34)
  ) u_update (
    .multiplicand(read_sample),
    .digits(error_digits_q),
    .addends(34'(signed'({read_coef, 12'h7FF}))),
    .sum(multiply_sum),
    .carry(multiply_carry)
  );

  always_ff @(posedge clk) begin
    multiply_sum_q <= multiply_sum;
    multiply_carry_q <= multiply_carry;
    multiply_sample <= read_sample;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
      multiply_index <= '0;
    end else begin
      multiply_valid <= read_valid;
      multiply_index <= read_index;
    end
  end

  assign update_total = multiply_sum_q + multiply_carry_q;
  assign update_shifted = update_total[33:12];

  always_comb begin
    if (update_shifted[21] != update_shifted[20]) begin
      update_coef = update_shifted[21] ? -21'sd1048576 : 21'sd1048575;
    end else begin
      update_coef = update_shifted[20:0];
    end
  end

  // product operands: tap k with the sample read for tap k-1, and tap 0
  // with the entering sample as the frame starts
  logic signed [15:0] previous_sample;
  logic signed [15:0] product_sample;
  logic [23:0]        product_digits;
  logic [23:0]        sample_digits_q;
  logic               operand_valid;
  logic               operand_first;
  logic               operand_final;

  assign product_sample = go ? entering : previous_sample;

  booth_recoder #(
    .BITS(16)
  ) u_sample_digits (
    .value(product_sample),
    .digits(product_digits)
  );

  always_ff @(posedge clk) begin
    coef_q <= go ? first_coef : update_coef;
    sample_digits_q <= product_digits;
    if (multiply_valid) begin
      previous_sample <= multiply_sample;
    end
  end

  // The new coefficient is written back from its register a cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_write <= 1'b0;
      pass_write_index <= '0;
    end else begin
      pass_write <= multiply_valid;
      pass_write_index <= multiply_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_final <= 1'b0;
    end else begin
      operand_valid <= go || (multiply_valid && multiply_index != 5'd0);
      operand_first <= !go && multiply_valid && multiply_index == 5'd1;
      operand_final <= go;
    end
  end

  // product stage, left as sum and carry rows
  logic [41:0] product_sum;
  logic [41:0] product_carry;
  logic [41:0] product_sum_q;
  logic [41:0] product_carry_q;
  logic        product_valid;
  logic        product_first;
  logic        product_final;

  booth_multiplier #(
    .MULTIPLICAND_BITS(21),
    .DIGITS(8),
    .ADDENDS(0),
    .WIDTH(42)
  ) u_product (
    .multiplicand(coef_q),
    .digits(sample_digits_q),
    .addends(42'd0),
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
      product_final <= 1'b0;
    end else begin
      product_valid <= operand_valid;
      product_first <= operand_first;
      product_final <= operand_final;
    end
  end

  // accumulator and output, y = sat20(round19(sum))
  logic signed [41:0] accumulator;
  logic signed [22:0] rounded;
  logic               sum_final;

  always_ff @(posedge clk) begin
    if (product_valid) begin
      accumulator <= (product_first ? ROUND : accumulator) + product_sum_q + product_carry_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_final <= 1'b0;
    end else begin
      sum_final <= product_valid && product_final;
    end
  end

  assign rounded = accumulator[41:19];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      equalized <= '0;
    end else if (sum_final) begin
      if (rounded > 23'sd524287) begin
        equalized <= 20'h7FFFF;
      end else if (rounded < -23'sd524288) begin
        equalized <= 20'h80000;
      end else begin
        equalized <= rounded[19:0];
      end
    end
  end

endmodule
