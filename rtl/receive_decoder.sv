// Receive frame timing, Viterbi decoder and the receive latency line
//
// The zm of each frame that the loop slices in receive phase 3 goes to the
// Viterbi decoder, whose clock is gated otherwise unless a bank access or the
// clearing pass needs it. A decoded symbol waits one frame in flops and is
// offered to the framer at a fixed cycle, 32 frames after its zm, so the
// first offer carries the zm of the first frame in phase 3. The zm of frame n
// belongs to the symbol whose main cursor was in x[n - 4].
module receive_decoder
  import xcvr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_ready,
  input  logic [1:0]  frame_phase,
  input  logic        z_valid,
  input  logic [11:0] zm,
  input  logic        framer_ready,
  output logic        framer_valid,
  output logic [3:0]  framer_data,
  output logic        rx_drop,
  input  logic        clear_active,
  input  logic [5:0]  clear_word,
  input  logic        bank_req,
  input  logic        bank_write,
  input  logic [5:0]  bank_word,
  input  logic        bank_half,
  input  logic [31:0] bank_wdata,
  output logic        bank_ack,
  output logic [31:0] bank_rdata
);

  // Frame cycle 0 is the z_valid cycle. The valid flop feeds a port flop, and
  // the framer's ready reaches us through one.
  localparam logic [6:0] FRAME_IDLE = 7'd127;
  localparam logic [6:0] OFFER_CYCLE = 7'(RX_VALID_CYCLE - Z_VALID_CYCLE - 2);
  localparam logic [5:0] DATA_FRAMES_FULL = 6'(TRACEBACK);

  // local copies of the clearing broadcast and the ready level
  // The ready level comes from the spine and is registered here. z_valid and
  // bank requests come many cycles after core_ready rises, so the extra cycle
  // is never seen.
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

  // frame timing and data-mode frames
  logic [6:0]  frame_cycle;
  logic        frame_start;
  logic        start;
  logic        frame_data;
  logic        entering;
  logic [5:0]  data_frames;
  logic [11:0] zm_sample;

  assign frame_start = z_valid & ready & (frame_phase == PHASE_DATA);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_cycle <= FRAME_IDLE;
      start <= 1'b0;
      frame_data <= 1'b0;
      entering <= 1'b0;
      data_frames <= 6'd0;
      zm_sample <= 12'd0;
    end else begin
      if (z_valid) begin
        frame_cycle <= 7'd1;
      end else if (frame_cycle != FRAME_IDLE) begin
        frame_cycle <= frame_cycle + 7'd1;
      end

      start <= frame_start;

      if (z_valid) begin
        frame_data <= frame_start;
        entering <= frame_start & ~frame_data;
        zm_sample <= zm;
        if (~frame_start | ~frame_data) begin
          data_frames <= 6'd0;
        end else if (data_frames != DATA_FRAMES_FULL) begin
          data_frames <= data_frames + 6'd1;
        end
      end
    end
  end

  // decoder clock
  logic decoder_clk;
  logic decoder_enable;
  logic memory_busy;

  assign decoder_enable = frame_data | clearing | bank_req | memory_busy;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(decoder_enable),
    .test_enable(scan_en),
    .gated_clk(decoder_clk)
  );

  logic [3:0] decoded;

  viterbi_decoder u_viterbi (
    .clk(decoder_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ready(ready),
    .z_valid(z_valid),
    .frame_start(frame_start),
    .start(start),
    .frame_data(frame_data),
    .entering(entering),
    .frame_cycle(frame_cycle),
    .zm(zm_sample),
    .clearing(clearing),
    .clearing_word(clearing_word),
    .bank_req(bank_req),
    .bank_write(bank_write),
    .bank_word(bank_word),
    .bank_half(bank_half),
    .bank_wdata(bank_wdata),
    .bank_ack(bank_ack),
    .bank_rdata(bank_rdata),
    .memory_busy(memory_busy),
    .decoded(decoded)
  );

  // latency line, one step a data frame
  logic [3:0] delayed;

  always_ff @(posedge decoder_clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed <= 4'd0;
    end else if (start) begin
      delayed <= decoded;
    end
  end

  // framer handshake
  logic offer;
  logic offer_sent;
  logic offer_seen;

  assign offer = frame_data & (data_frames == DATA_FRAMES_FULL) & (frame_cycle == OFFER_CYCLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framer_valid <= 1'b0;
      framer_data <= 4'd0;
      offer_sent <= 1'b0;
      offer_seen <= 1'b0;
      rx_drop <= 1'b0;
    end else begin
      framer_valid <= offer;
      framer_data <= offer ? delayed : 4'd0;
      offer_sent <= framer_valid;
      offer_seen <= offer_sent;
      rx_drop <= offer_seen & ~framer_ready;
    end
  end

endmodule
