// Receive loop: echo lanes, decision-feedback banks, feed-forward equalizer,
// hub and timing recovery.
//
// The ten loop banks run one pass a frame. A pass starts reading eight cycles
// after the registered strobe, begins its first update at most six cycles
// after the last products of the frame before, and holds its last word until
// the registered receive strobe. It then ends on a fixed count: the echo
// lanes form their last products seven cycles after the strobe reaches the
// banks and the decision-feedback banks one cycle earlier, z is registered
// two cycles after the echo lanes' last products, and the scaled error
// reaches every bank two cycles after that. Each bank engine and the spine
// keep their own copy of the frame timer.
module receive_loop
  import xcvr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  core_ready,
  input  logic                  rx_strobe,
  input  logic [15:0]           rx_sample,
  input  logic [1:0]            phase,
  input  logic                  mod_train,
  input  logic [3:0]            step_echo,
  input  logic [3:0]            step_ffe,
  input  logic [3:0]            step_dfe,
  input  logic [19:0]           tr_nominal,
  input  logic [4:0]            tr_kp,
  input  logic [4:0]            tr_ki,
  input  logic                  clear_active,
  input  logic [5:0]            clear_word,
  output logic                  fifo_pop,
  input  logic [13:0]           fifo_sample,
  output logic                  z_valid,
  output logic [11:0]           zm,
  output logic [19:0]           nco_step,
  output logic [31:0]           error_power,
  output logic [1:0]            rx_phase,
  output logic [1:0]            frame_phase,
  output logic                  rx_early,
`ifdef GUARD
  input  logic [5:0]            guard_threshold,
  input  logic                  guard_enabled,
  output logic                  impulse,
`endif

  // equalizer coefficient access
  input  logic                  ffe_req,
  input  logic                  ffe_write,
  input  logic [4:0]            ffe_index,
  input  logic [20:0]           ffe_wdata,
  output logic                  ffe_ack,
  output logic [20:0]           ffe_rdata,

  // bank access
  input  logic [LOOP_BANKS-1:0] bank_req,
  input  logic                  bank_write,
  input  logic [5:0]            bank_word,
  input  logic                  bank_half,
  input  logic [31:0]           bank_wdata,
  output logic [LOOP_BANKS-1:0] bank_ack,
  output logic [LOOP_BANKS*32-1:0] bank_rdata
);

  localparam int PAIRS = ECHO_LANES / 2;
  localparam int Z_BITS = 27;

  // spine frame timer
  logic       ready;
  logic       strobe;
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
    .ready(ready),
    .strobe(strobe),
    .go(go),
    .pass_start(pass_start),
    .pass_load(pass_load),
    .after_go(after_go),
    .go_distant()
  );

  // One transmit sample a frame, taken by lane 0 two cycles into its pass.
  assign fifo_pop = pass_load;

  // early strobe, less than 96 cycles after the one before
  logic [6:0] since_strobe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_strobe <= 7'd127;
      rx_early <= 1'b0;
    end else begin
      rx_early <= strobe && since_strobe < 7'd96;
      if (strobe) begin
        since_strobe <= 7'd1;
      end else if (since_strobe != 7'd127) begin
        since_strobe <= since_strobe + 7'd1;
      end
    end
  end

  // scaled errors and the newest decision from the hub
  logic signed [11:0] error_echo;
  logic signed [11:0] error_ffe;
  logic signed [11:0] error_dfe;
  logic signed [4:0]  decision_half;

  // transmit value v as the canceller stores it, t = sat11((v + 4) >> 3)
  logic signed [11:0] stored_rounded;
  logic [10:0]        stored_sample;

  assign stored_rounded = 12'((15'(signed'(fifo_sample)) + 15'sd4) >>> 3);
  assign stored_sample = (stored_rounded > 12'sd1023) ? 11'sd1023 : stored_rounded[10:0];

  // echo lanes
  logic [10:0]            lane_link [ECHO_LANES];
  logic [37:0]            lane_sum_row [ECHO_LANES];
  logic [37:0]            lane_carry_row [ECHO_LANES];

  for (genvar L = 0; L < ECHO_LANES; L++) begin : gen_lane
    logic [10:0] incoming;

    if (L == 0) begin : gen_first
      assign incoming = stored_sample;
    end else begin : gen_next
      assign incoming = lane_link[L-1];
    end

    echo_lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .core_ready(core_ready),
      .rx_strobe(rx_strobe),
      .clear_active(clear_active),
      .clear_word(clear_word),
      .incoming(incoming),
      .error(error_echo),
      .link(lane_link[L]),
      .sum_row(lane_sum_row[L]),
      .carry_row(lane_carry_row[L]),
      .bank_req(bank_req[L]),
      .bank_write(bank_write),
      .bank_word(bank_word),
      .bank_half(bank_half),
      .bank_wdata(bank_wdata),
      .bank_ack(bank_ack[L]),
      .bank_rdata(bank_rdata[L*32 +: 32])
    );
  end

  // pair sums at each channel's spine end
  logic [PAIRS*23-1:0] pair_sums;

  for (genvar p = 0; p < PAIRS; p++) begin : gen_pair
    pair_adder u_pair (
      .clk(clk),
      .sum_row_even(lane_sum_row[2*p]),
      .carry_row_even(lane_carry_row[2*p]),
      .sum_row_odd(lane_sum_row[2*p+1]),
      .carry_row_odd(lane_carry_row[2*p+1]),
      .pair_sum(pair_sums[p*23 +: 23])
    );
  end

  // decision-feedback banks
  logic [4:0]  feedback_link;
  logic [37:0] feedback_sum0;
  logic [37:0] feedback_sum1;

  decision_feedback_bank u_dfe0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .rx_strobe(rx_strobe),
    .phase(rx_phase),
    .clear_active(clear_active),
    .clear_word(clear_word),
    .incoming(decision_half),
    .error(error_dfe),
    .link(feedback_link),
    .feedback_sum(feedback_sum0),
    .bank_req(bank_req[BANK_DFE0]),
    .bank_write(bank_write),
    .bank_word(bank_word),
    .bank_half(bank_half),
    .bank_wdata(bank_wdata),
    .bank_ack(bank_ack[BANK_DFE0]),
    .bank_rdata(bank_rdata[BANK_DFE0*32 +: 32])
  );

  decision_feedback_bank u_dfe1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .rx_strobe(rx_strobe),
    .phase(rx_phase),
    .clear_active(clear_active),
    .clear_word(clear_word),
    .incoming(feedback_link),
    .error(error_dfe),
    .link(),
    .feedback_sum(feedback_sum1),
    .bank_req(bank_req[BANK_DFE1]),
    .bank_write(bank_write),
    .bank_word(bank_word),
    .bank_half(bank_half),
    .bank_wdata(bank_wdata),
    .bank_ack(bank_ack[BANK_DFE1]),
    .bank_rdata(bank_rdata[BANK_DFE1*32 +: 32])
  );

  // feed-forward equalizer
  logic [19:0] equalized;
  logic        equalizer_reload;

  feed_forward_equalizer u_ffe (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ready(ready),
    .rx_strobe(rx_strobe),
    .rx_sample(rx_sample),
    .go(go),
    .pass_start(pass_start),
    .after_go(after_go),
    .error(error_ffe),
    .reload(equalizer_reload),
    .equalized(equalized),
    .ffe_req(ffe_req),
    .ffe_write(ffe_write),
    .ffe_index(ffe_index),
    .ffe_wdata(ffe_wdata),
    .ffe_ack(ffe_ack),
    .ffe_rdata(ffe_rdata)
  );

  // combiner and slicer
  logic signed [Z_BITS-1:0] z;
  logic signed [5:0]        decision;
  logic                     modulo;
  logic                     error_small;

  hub #(
    .PAIRS(PAIRS),
    .Z_BITS(Z_BITS)
  ) u_hub (
    .clk(clk),
    .rst_n(rst_n),
    .after_go(after_go),
    .phase(rx_phase),
    .mod_train(mod_train),
    .step_echo(step_echo),
    .step_ffe(step_ffe),
    .step_dfe(step_dfe),
    .pair_sums(pair_sums),
    .feedback_sum0(feedback_sum0),
    .feedback_sum1(feedback_sum1),
    .equalized(equalized),
`ifdef GUARD
    .guard_threshold(guard_threshold),
    .guard_enabled(guard_enabled),
    .impulse(impulse),
`endif
    .z_valid(z_valid),
    .zm(zm),
    .z(z),
    .decision(decision),
    .frame_phase(frame_phase),
    .modulo(modulo),
    .error_echo(error_echo),
    .error_ffe(error_ffe),
    .error_dfe(error_dfe),
    .decision_half(decision_half),
    .equalizer_reload(equalizer_reload),
    .error_small(error_small),
    .error_power(error_power)
  );

  // receive phase and the far end's marker
  marker_detector u_marker (
    .clk(clk),
    .rst_n(rst_n),
    .after_go(after_go),
    .phase(phase),
    .frame_phase(frame_phase),
    .decision(decision),
    .error_small(error_small),
    .rx_phase(rx_phase)
  );

  // timing recovery
  timing_recovery #(
    .Z_BITS(Z_BITS)
  ) u_timing (
    .clk(clk),
    .rst_n(rst_n),
    .after_go(after_go),
    .frame_phase(frame_phase),
    .modulo(modulo),
    .z(z),
    .decision(decision),
    .tr_nominal(tr_nominal),
    .tr_kp(tr_kp),
    .tr_ki(tr_ki),
    .nco_step(nco_step)
  );

endmodule
