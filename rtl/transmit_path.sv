// Transmit frame: framer transfer, trellis encoder, training symbols, precoder
//
// The transmit frame starts at each accepted strobe. The framer is offered one
// transfer at a fixed cycle, the bits become a symbol level through the trellis
// encoder (or the training source), and the precoder turns the level into the
// frame's sample. That sample goes to the front end at the next strobe, so the
// front end takes it two strobes after its bits, and into the FIFO with it.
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

  // phase of the frame, taken at its strobe
  logic [1:0] frame_phase;
  logic       entering_data;
  logic       entering_echo;
  logic       data_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_phase <= PHASE_IDLE;
      data_mode <= 1'b0;
      entering_data <= 1'b0;
      entering_echo <= 1'b0;
    end else if (frame_start) begin
      frame_phase <= phase;
      data_mode <= phase == PHASE_DATA;
      entering_data <= (phase == PHASE_DATA) & (frame_phase != PHASE_DATA);
      entering_echo <= (phase == PHASE_ECHO) & (frame_phase != PHASE_ECHO);
    end
  end

  // framer handshake
  logic       take;
  logic [3:0] bits;

  assign take = frame_cycle == TAKE_CYCLE;
  assign bits = framer_valid ? framer_data : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framer_ready <= 1'b0;
      tx_idle <= 1'b0;
    end else begin
      framer_ready <= frame_cycle == OFFER_CYCLE;
      tx_idle <= take & ~framer_valid;
    end
  end

  // symbol
  logic [4:0] symbol_index;
  logic       coding_step;
  logic       training_step;
  logic       training_bit;
  logic [5:0] level;

  assign coding_step = take & data_mode;
  assign training_step = take & (frame_phase != PHASE_IDLE);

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
      case (frame_phase)
        PHASE_IDLE: level <= 6'd0;
        PHASE_DATA: level <= {~symbol_index[4], symbol_index[3:0], 1'b1};
        default: level <= training_bit ? 6'sd16 : -6'sd16;
      endcase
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
