// Lamproite-XCVR, one SHDSL TC-PAM32 transceiver core
module xcvr
  import xcvr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        preset_n,

  // front end, west
  input  logic [15:0] fe_rx_sample,
  input  logic        fe_rx_strobe,
  input  logic        fe_tx_strobe,
  output logic [13:0] fe_tx_sample,
  output logic [19:0] fe_nco_step,

  // framer, east
  input  logic [3:0]  fr_tx_data,
  input  logic        fr_tx_valid,
  output logic        fr_tx_ready,
  output logic [3:0]  fr_rx_data,
  output logic        fr_rx_valid,
  input  logic        fr_rx_ready,

  // APB, north
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [15:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Chains are stitched after placement.
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic apb_rst_n;

  reset_synchronizer u_core_reset (
    .clk(clk),
    .async_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n(core_rst_n)
  );

  reset_synchronizer u_apb_reset (
    .clk(pclk),
    .async_rst_n(preset_n),
    .test_mode(test_mode),
    .rst_n(apb_rst_n)
  );

  // port registers
  logic [15:0] rx_sample;
  logic        rx_strobe;
  logic        tx_strobe;
  logic [13:0] tx_sample;
  logic [19:0] nco_step;
  logic [3:0]  framer_tx_data;
  logic        framer_tx_valid;
  logic        framer_rx_ready;
  logic        framer_tx_ready;
  logic [3:0]  framer_rx_data;
  logic        framer_rx_valid;

  fe_interface u_fe (
    .clk(clk),
    .rst_n(core_rst_n),
    .fe_rx_sample(fe_rx_sample),
    .fe_rx_strobe(fe_rx_strobe),
    .fe_tx_strobe(fe_tx_strobe),
    .fe_tx_sample(fe_tx_sample),
    .fe_nco_step(fe_nco_step),
    .rx_sample(rx_sample),
    .rx_strobe(rx_strobe),
    .tx_strobe(tx_strobe),
    .tx_sample(tx_sample),
    .nco_step(nco_step)
  );

  fr_interface u_fr (
    .clk(clk),
    .rst_n(core_rst_n),
    .fr_tx_data(fr_tx_data),
    .fr_tx_valid(fr_tx_valid),
    .fr_rx_ready(fr_rx_ready),
    .fr_tx_ready(fr_tx_ready),
    .fr_rx_data(fr_rx_data),
    .fr_rx_valid(fr_rx_valid),
    .tx_data(framer_tx_data),
    .tx_valid(framer_tx_valid),
    .rx_ready(framer_rx_ready),
    .tx_ready(framer_tx_ready),
    .rx_data(framer_rx_data),
    .rx_valid(framer_rx_valid)
  );

  // APB handshake
  logic        request;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        request_write;
  logic        acknowledge;
  logic [31:0] acknowledge_data;
  logic        core_ready;

  apb_interface u_apb (
    .pclk(pclk),
    .rst_n(apb_rst_n),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .request(request),
    .request_address(request_address),
    .request_data(request_data),
    .request_write(request_write),
    .acknowledge(acknowledge),
    .acknowledge_data(acknowledge_data),
    .core_ready(core_ready)
  );

  // registers and bank access
  logic [1:0]            phase;
  logic                  mod_train;
  logic [19:0]           step;
  logic [19:0]           tr_nominal;
  logic [4:0]            tr_kp;
  logic [4:0]            tr_ki;
  logic [31:0]           error_power;
  logic [1:0]            rx_phase;
  logic [1:0]            frame_phase;
  logic                  tx_data;
  logic                  z_valid;
  logic [11:0]           zm;
  logic [STATUS_BITS-1:0] status_events;
`ifdef GUARD
  logic [5:0]            guard_threshold;
  logic                  guard_enabled;
  logic                  impulse;
`endif
  logic                  ffe_req;
  logic                  ffe_write;
  logic [4:0]            ffe_index;
  logic [20:0]           ffe_wdata;
  logic                  ffe_ack;
  logic [20:0]           ffe_rdata;
  logic [BANKS-1:0]      bank_req;
  logic                  bank_write;
  logic [5:0]            bank_word;
  logic                  bank_half;
  logic [31:0]           bank_wdata;
  logic [BANKS-1:0]      bank_ack;
  logic [BANKS*32-1:0]   bank_rdata;

  core_access u_access (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .request(request),
    .request_address(request_address),
    .request_data(request_data),
    .request_write(request_write),
    .acknowledge(acknowledge),
    .acknowledge_data(acknowledge_data),
    .phase(phase),
    .rx_phase(rx_phase),
    .tx_data(tx_data),
    .mod_train(mod_train),
    .step(step),
    .tr_nominal(tr_nominal),
    .tr_kp(tr_kp),
    .tr_ki(tr_ki),
`ifdef GUARD
    .guard_threshold(guard_threshold),
    .guard_enabled(guard_enabled),
`endif
    .error_power(error_power),
    .frame_pulse(z_valid),
    .status_events(status_events),
    .ffe_req(ffe_req),
    .ffe_write(ffe_write),
    .ffe_index(ffe_index),
    .ffe_wdata(ffe_wdata),
    .ffe_ack(ffe_ack),
    .ffe_rdata(ffe_rdata),
    .bank_req(bank_req),
    .bank_write(bank_write),
    .bank_word(bank_word),
    .bank_half(bank_half),
    .bank_wdata(bank_wdata),
    .bank_ack(bank_ack),
    .bank_rdata(bank_rdata)
  );

  // training sequencer and clearing pass
  logic [3:0] step_echo;
  logic [3:0] step_ffe;
  logic [3:0] step_dfe;
  logic       clear_active;
  logic [5:0] clear_word;

  sequencer u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .phase(rx_phase),
    .step(step),
    .step_echo(step_echo),
    .step_ffe(step_ffe),
    .step_dfe(step_dfe),
    .clear_active(clear_active),
    .clear_word(clear_word),
    .core_ready(core_ready)
  );

  // receive loop: echo lanes, equalizers, hub, timing recovery
  logic        fifo_pop;
  logic [13:0] fifo_sample;
  logic        rx_early;

  receive_loop u_receive (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .rx_strobe(rx_strobe),
    .rx_sample(rx_sample),
    .phase(phase),
    .mod_train(mod_train),
    .step_echo(step_echo),
    .step_ffe(step_ffe),
    .step_dfe(step_dfe),
    .tr_nominal(tr_nominal),
    .tr_kp(tr_kp),
    .tr_ki(tr_ki),
    .clear_active(clear_active),
    .clear_word(clear_word),
    .fifo_pop(fifo_pop),
    .fifo_sample(fifo_sample),
    .z_valid(z_valid),
    .zm(zm),
    .nco_step(nco_step),
    .error_power(error_power),
    .rx_phase(rx_phase),
    .frame_phase(frame_phase),
    .rx_early(rx_early),
`ifdef GUARD
    .guard_threshold(guard_threshold),
    .guard_enabled(guard_enabled),
    .impulse(impulse),
`endif
    .ffe_req(ffe_req),
    .ffe_write(ffe_write),
    .ffe_index(ffe_index),
    .ffe_wdata(ffe_wdata),
    .ffe_ack(ffe_ack),
    .ffe_rdata(ffe_rdata),
    .bank_req(bank_req[LOOP_BANKS-1:0]),
    .bank_write(bank_write),
    .bank_word(bank_word),
    .bank_half(bank_half),
    .bank_wdata(bank_wdata),
    .bank_ack(bank_ack[LOOP_BANKS-1:0]),
    .bank_rdata(bank_rdata[LOOP_BANKS*32-1:0])
  );

  // transmit path: framer transfer, trellis encoder, precoder
  logic        fifo_push;
  logic [13:0] fifo_data;
  logic        tx_early;
  logic        tx_idle;

  transmit_path u_transmit (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .tx_strobe(tx_strobe),
    .phase(phase),
    .framer_data(framer_tx_data),
    .framer_valid(framer_tx_valid),
    .framer_ready(framer_tx_ready),
    .tx_sample(tx_sample),
    .tx_data(tx_data),
    .fifo_push(fifo_push),
    .fifo_data(fifo_data),
    .tx_early(tx_early),
    .tx_idle(tx_idle),
    .clear_active(clear_active),
    .clear_word(clear_word),
    .bank_req(bank_req[BANK_PRE1:BANK_PRE0]),
    .bank_write(bank_write),
    .bank_word(bank_word),
    .bank_half(bank_half),
    .bank_wdata(bank_wdata),
    .bank_ack(bank_ack[BANK_PRE1:BANK_PRE0]),
    .bank_rdata(bank_rdata[BANK_PRE1*32+31:BANK_PRE0*32])
  );

  // precoded samples toward the echo lanes
  logic fifo_empty;
  logic fifo_full;

  tx_fifo u_fifo (
    .clk(clk),
    .rst_n(core_rst_n),
    .push(fifo_push),
    .push_data(fifo_data),
    .pop(fifo_pop),
    .pop_data(fifo_sample),
    .empty_error(fifo_empty),
    .full_error(fifo_full)
  );

  // Viterbi decoder and receive latency
  logic rx_drop;

  receive_decoder u_decoder (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .frame_phase(frame_phase),
    .z_valid(z_valid),
    .zm(zm),
    .framer_ready(framer_rx_ready),
    .framer_valid(framer_rx_valid),
    .framer_data(framer_rx_data),
    .rx_drop(rx_drop),
    .clear_active(clear_active),
    .clear_word(clear_word),
    .bank_req(bank_req[BANK_VIT]),
    .bank_write(bank_write),
    .bank_word(bank_word),
    .bank_half(bank_half),
    .bank_wdata(bank_wdata),
    .bank_ack(bank_ack[BANK_VIT]),
    .bank_rdata(bank_rdata[BANK_VIT*32+31:BANK_VIT*32])
  );

  // sticky status sources
  assign status_events[STATUS_RX_EARLY] = rx_early;
  assign status_events[STATUS_TX_EARLY] = tx_early;
  assign status_events[STATUS_FIFO_EMPTY] = fifo_empty;
  assign status_events[STATUS_FIFO_FULL] = fifo_full;
  assign status_events[STATUS_TX_IDLE] = tx_idle;
  assign status_events[STATUS_RX_DROP] = rx_drop;
`ifdef GUARD
  assign status_events[STATUS_IMPULSE] = impulse;
`endif

endmodule
