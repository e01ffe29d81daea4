// Transmit frame: framer transfer, trellis encoder, training symbols, precoder
//
// The transmit frame starts at each accepted strobe. In a data frame the framer
// is offered one transfer at a fixed cycle, and the bits become a symbol level
// through the trellis encoder; other frames send a training symbol, a marker
// element or zero. The precoder turns the level into the frame's sample. That
// sample goes to the front end at the next strobe, so the front end takes it
// two strobes after its bits, and into the FIFO with it. On entering data we
// send the 52 marker elements first, for the far end's receiver to switch on.
module transmit_path
  import xcvr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_ready,
  input  logic        tx_strobe,
  input  logic [1:0]  phase,
  input  logic [3:0]  framer_data,
  input  logic        framer_valid,
  output logic        framer_ready,
  output logic [13:0] tx_sample,
  output logic        tx_data,
  output logic        fifo_push,
  output logic [13:0] fifo_data,
  output logic        tx_early,
  output logic        tx_idle,
  input  logic        clear_active,
  input  logic [5:0]  clear_word,
  input  logic [1:0]  bank_req,
  input  logic        bank_write,
  input  logic [5:0]  bank_word,
  input  logic        bank_half,
  input  logic [31:0] bank_wdata,
  output logic [1:0]  bank_ack,
  output logic [63:0] bank_rdata
);

  // Frame cycle 0 is the cycle of the registered strobe, pin cycle 1. The
  // ready flop feeds a port flop, and the framer's port flops add a cycle.
  localparam logic [6:0] FRAME_MIN = 7'd96;
  localparam logic [6:0] FRAME_IDLE = 7'd127;
  localparam logic [6:0] OFFER_CYCLE = 7'(TX_READY_CYCLE - 3);
  localparam logic [6:0] TAKE_CYCLE = 7'(TX_READY_CYCLE);
  localparam logic [6:0] OPENING_CYCLES = 7'(2 * (LANE_WORDS - 1));

  // local copies of the clearing broadcast and the ready level
  logic       clearing;
  logic [5:0] clearing_word;
  logic       ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clearing_word <= 6'd0;
      ready <= 1'b0;
    end else begin
      clearing <= clear_active;
      clearing_word <= clear_word;
      ready <= core_ready;
    end
  end

  // Strobes count from the same cycle as receive strobes, in which the
  // receive loop's first pass reaches its hold, so that both strobe counts
  // start together and the FIFO keeps the echo lanes aligned. The count
  // copies the spine frame timer's start of that pass and its hold.
  logic [6:0] opening;
  logic       opened;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      opening <= OPENING_CYCLES;
      opened <= 1'b0;
    end else begin
      if (ready && opening != 7'd0) begin
        opening <= opening - 7'd1;
      end
      opened <= opening == 7'd0;
    end
  end

  // frame timing
  // armed is high in every cycle in which a strobe starts a frame.
  logic [6:0] frame_cycle;
  logic       frame_start;
  logic       armed;
  logic       early;

  assign frame_start = tx_strobe & armed;
  assign early = tx_strobe & opened & ~armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_cycle <= FRAME_IDLE;
      armed <= 1'b0;
      tx_early <= 1'b0;
    end else begin
      if (frame_start) begin
        frame_cycle <= 7'd1;
      end else if (frame_cycle != FRAME_IDLE) begin
        frame_cycle <= frame_cycle + 7'd1;
      end
      armed <= (opening == 7'd0) & ~frame_start & (frame_cycle >= FRAME_MIN - 7'd1);
      tx_early <= early;
    end
  end

  // phase of the frame, taken at its strobe, and the marker element it sends
  // (1 to 52, or 0 outside the marker)
  logic [1:0] frame_phase;
  logic [5:0] marker_element;
  logic       entering_data;
  logic       entering_echo;
  logic       data_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_phase <= PHASE_IDLE;
      marker_element <= '0;
      data_mode <= 1'b0;
      entering_data <= 1'b0;
      entering_echo <= 1'b0;
    end else if (frame_start) begin
      frame_phase <= phase;
      entering_echo <= (phase == PHASE_ECHO) & (frame_phase != PHASE_ECHO);
      entering_data <= (phase == PHASE_DATA) & (marker_element == 6'(MARKER_LENGTH));
      if (phase != PHASE_DATA) begin
        marker_element <= '0;
        data_mode <= 1'b0;
      end else if (frame_phase != PHASE_DATA) begin
        marker_element <= 6'd1;
      end else if (marker_element == 6'(MARKER_LENGTH)) begin
        marker_element <= '0;
        data_mode <= 1'b1;
      end else if (marker_element != 6'd0) begin
        marker_element <= marker_element + 6'd1;
      end
    end
  end

  assign tx_data = data_mode;

  // framer handshake, in data frames only
  logic       take;
  logic [3:0] bits;

  assign take = frame_cycle == TAKE_CYCLE;
  assign bits = framer_valid ? framer_data : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framer_ready <= 1'b0;
      tx_idle <= 1'b0;
    end else begin
      framer_ready <= (frame_cycle == OFFER_CYCLE) & data_mode;
      tx_idle <= take & ~framer_valid & data_mode;
    end
  end

  // symbol
  // The training source holds through the marker and runs on in data frames.
  logic [4:0]  symbol_index;
  logic        coding_step;
  logic        training_step;
  logic        training_bit;
  logic [63:0] marker_table;
  logic        marker_frame;
  logic        marker_negative;
  logic [5:0]  level;

  assign marker_table = {11'd0, MARKER_NEGATIVE, 1'b0};
  assign marker_frame = marker_element != 6'd0;
  assign marker_negative = marker_table[marker_element];
  assign coding_step = take & data_mode;
  assign training_step = take & (frame_phase != PHASE_IDLE) & ~marker_frame;

  trellis_encoder u_encoder (
    .clk(clk),
    .rst_n(rst_n),
    .clear(entering_data),
    .step(coding_step),
    .bits(bits),
    .index(symbol_index)
  );

  training_source u_training (
    .clk(clk),
    .rst_n(rst_n),
    .load(entering_echo),
    .step(training_step),
    .symbol_bit(training_bit)
  );

  // level a = 2m - 31, or +16 and -16 in training
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= 6'd0;
    end else if (take) begin
      if (frame_phase == PHASE_IDLE) begin
        level <= 6'd0;
      end else if (data_mode) begin
        level <= {~symbol_index[4], symbol_index[3:0], 1'b1};
      end else if (marker_frame) begin
        level <= marker_negative ? -6'sd16 : 6'sd16;
      end else begin
        level <= training_bit ? 6'sd16 : -6'sd16;
      end
    end
  end

  // precoder
  logic [13:0] precoded;

  precoder u_precoder (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ready(ready),
    .start(frame_start),
    .frame_cycle(frame_cycle),
    .level(level),
    .data_mode(data_mode),
    .sample(precoded),
    .clearing(clearing),
    .clearing_word(clearing_word),
    .bank_req(bank_req),
    .bank_write(bank_write),
    .bank_word(bank_word),
    .bank_half(bank_half),
    .bank_wdata(bank_wdata),
    .bank_ack(bank_ack),
    .bank_rdata(bank_rdata)
  );

  // The sample changes just after the strobe that took the previous one, and
  // that previous one goes to the FIFO in the strobe's cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_sample <= 14'd0;
    end else if (frame_start) begin
      tx_sample <= precoded;
    end
  end

  assign fifo_push = frame_start;
  assign fifo_data = tx_sample;

endmodule
