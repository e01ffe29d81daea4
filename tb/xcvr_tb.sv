// Top-level testbench of the transceiver core
module xcvr_tb;
  import xcvr_tb_pkg::*;

  localparam int LANES = xcvr_pkg::ECHO_LANES;
  localparam int BANK_DFE = LANES;
  localparam int BANK_PRECODER = LANES + 2;
  localparam int BANK_VITERBI = LANES + 4;
  localparam int RING = 256;

  // latencies in symbol periods
  localparam int RX_LATENCY = 36;
  localparam int TX_LATENCY = 2;

  // z[n] refers to x[n - 4], and fr_rx_valid stays low for the first 32
  // frames of receive phase 3
  localparam int DECISION_DELAY = 4;
  localparam int DECODER_HOLD = 32;

  // The far end's signal reaches our receiver this many symbols after it
  // leaves the far end.
  localparam int FAR_DELAY = 36;

  localparam longint NEVER = 1 << 40;

  // Both strobes are taken from the 161st cycle after rst_n rises. A strobe
  // within a cycle of that may or may not start a frame, because the bench
  // counts cycles from its own process and not from the pin.
  localparam int TAKE_FIRST = 160;
  localparam int TAKE_LAST = 162;

  // ---------------------------------------------------------------------
  // clocks and ports

  real clk_period = 7.272;
  real pclk_period = 20.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  logic        rst_n = 1'b0;
  logic        preset_n = 1'b0;
  logic [15:0] fe_rx_sample = '0;
  logic        fe_rx_strobe = 1'b0;
  logic        fe_tx_strobe = 1'b0;
  logic [13:0] fe_tx_sample;
  logic [19:0] fe_nco_step;
  logic [3:0]  fr_tx_data = '0;
  logic        fr_tx_valid = 1'b0;
  logic        fr_tx_ready;
  logic [3:0]  fr_rx_data;
  logic        fr_rx_valid;
  logic        fr_rx_ready = 1'b0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [15:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  xcvr dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .preset_n(preset_n),
    .fe_rx_sample(fe_rx_sample),
    .fe_rx_strobe(fe_rx_strobe),
    .fe_tx_strobe(fe_tx_strobe),
    .fe_tx_sample(fe_tx_sample),
    .fe_nco_step(fe_nco_step),
    .fr_tx_data(fr_tx_data),
    .fr_tx_valid(fr_tx_valid),
    .fr_tx_ready(fr_tx_ready),
    .fr_rx_data(fr_rx_data),
    .fr_rx_valid(fr_rx_valid),
    .fr_rx_ready(fr_rx_ready),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // pclk starts at an offset unrelated to clk
  initial begin
    #(3.137);
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  // ---------------------------------------------------------------------
  // bookkeeping

  string test_name = "workload";
  int watchdog_us = 6000;
  int errors = 0;
  bit checking = 1'b0;
  longint cycle = 0;
  Random random = new(64'd1);

  int reported[string];
  bit print_all = 1'b0;

  // every failure counts; each kind is printed a few times
  function automatic void fail(string text);
    string kind = text.substr(0, 15);
    errors++;
    if (!reported.exists(kind)) reported[kind] = 0;
    reported[kind]++;
    if (reported[kind] <= 4 || print_all) $display("ERROR at %t, cycle %0d: %s", $realtime, cycle, text);
  endfunction

  function automatic void note(string text);
    $display("[%t] %s", $realtime, text);
  endfunction

  // ---------------------------------------------------------------------
  // line model

  real echo_path[9] = '{1.5, 3.5, 3.5, 3.0, -2.0, 1.5, -1.0, 0.5, 0.25};
  real far_channel[4] = '{0.6, 0.3, -0.12, 0.06};
  real noise_level = 0.05;
  real far_gain = 1.0;
  localparam int FFE_GAIN = 873813;

  Transmitter far_end = new();
  int taken[RING];
  longint tx_taken_count = 0;
  bit far_counting = 1'b0;
  logic [3:0] far_count = '0;
  int clipped = 0;

  // The far end sends frame f with our receive strobe f, and x[n] carries
  // its frame n - FAR_DELAY at the main cursor.
  int far_sent[RING];
  logic [3:0] far_sent_bits[RING];
  bit far_sent_data[RING];

  // far-end phase changes, each taking effect with the far frame given
  longint far_change_at[$];
  int far_change_phase[$];
  int far_coefficient[1:128];

  // A stretch of far frames that the line does not carry, and received
  // samples moved by a number of levels.
  longint far_mute_from = NEVER;
  longint far_mute_until = NEVER;
  longint disturbed_sample[$];
  real disturbance[$];

  // A marker element, 1 to 51, whose received sample is pushed across the
  // slicer threshold, and one pushed away from it so that its error fails
  // the detector's test; 0 for none. The wrong decision upsets the feedback
  // sum of the next two frames too, so it costs three misses, the most that
  // the detector allows.
  int marker_error_element = 0;
  int marker_miss_element = 0;

`ifdef GUARD
  // Received samples that the guard run sets in place of the line's, and
  // strobes at planned cycles with the line stopped.
  bit forcing = 1'b0;
  int forced_base = 1024;
  int forced_next[$];
  longint rx_plan[$];
  longint tx_plan[$];
`endif

  // strobe schedule: grid point k at grid[k], receive strobe at grid plus
  // jitter, transmit strobe at grid plus tx_phase
  bit line_running = 1'b0;
  real rx_period = 96.0;
  real rx_jitter = 0.0;
  real tx_phase = 37.0;
  real tx_phase_step = 0.0;
  real tx_phase_limit = 0.0;
  real grid[RING];
  longint grid_top = -1;
  longint rx_index = 0;
  longint tx_index = 0;
  longint next_rx = -1;
  longint next_tx = -1;
  int rx_pull = 0;
  int tx_skip = 0;
  int rx_skip = 0;
  longint extra_tx = -1;
  longint extra_rx = -1;
  real line_origin = 0.0;

  function automatic real grid_time(longint k);
    while (grid_top < k) begin
      grid_top++;
      grid[grid_top % RING] = (grid_top == 0) ? line_origin : grid[(grid_top - 1) % RING] + rx_period;
    end
    return grid[k % RING];
  endfunction

  function automatic void schedule_rx();
    real jitter = rx_jitter * random.uniform();
    next_rx = longint'($floor(grid_time(rx_index) + jitter)) - rx_pull;
    rx_pull = 0;
  endfunction

  function automatic void schedule_tx();
    next_tx = longint'($floor(grid_time(tx_index) + tx_phase));
    if (tx_phase_step != 0.0 && tx_phase < tx_phase_limit) tx_phase += tx_phase_step;
  endfunction

  function automatic void start_line_now(real phase);
    line_origin = real'(cycle + 4) + (phase < 0.0 ? -phase : 0.0);
    grid_top = -1;
    rx_index = 0;
    tx_index = 0;
    tx_phase = phase;
    schedule_rx();
    schedule_tx();
    line_running = 1'b1;
  endfunction

  // Far-end frame and received sample for receive strobe n. The echo takes
  // the samples by time: strobe n hears every transmit sample taken up to
  // its own cycle, echo path tap 0 on the newest.
  function automatic logic [15:0] line_sample(longint n);
    logic [3:0] bits;
    int v;
    real far = 0.0;
    real echo = 0.0;
    real x;
    longint value;
    while (far_change_at.size() > 0 && far_change_at[0] <= n) begin
      if (far_change_phase[0] == 3) far_end.coefficient = far_coefficient;
      far_end.set_phase(far_change_phase[0]);
      void'(far_change_at.pop_front());
      void'(far_change_phase.pop_front());
    end
    bits = far_counting ? far_count : 4'(random.below(16));
    far_count++;
    v = far_end.frame(bits);
    far_sent[n % RING] = (n >= far_mute_from && n < far_mute_until) ? 0 : v;
    far_sent_bits[n % RING] = bits;
    far_sent_data[n % RING] = far_end.data;
    if (n >= FAR_DELAY) begin
      far_bits[n % RING] = far_sent_bits[(n - FAR_DELAY) % RING];
      far_check[n % RING] = far_sent_data[(n - FAR_DELAY) % RING];
    end
    for (int i = 0; i < 4; i++)
      if (n - FAR_DELAY - i >= 0) far += far_channel[i] * real'(far_sent[(n - FAR_DELAY - i) % RING]) / 256.0;
    for (int k = 0; k < 9; k++) begin
      longint m = tx_taken_count - 1 - k;
      if (m >= 0) echo += echo_path[k] * real'(taken[m % RING]) / 256.0;
    end
    x = 64.0 * (far_gain * far + echo + noise_level * random.normal());
    foreach (disturbed_sample[i])
      if (n == disturbed_sample[i]) x += 64.0 * disturbance[i];
    value = longint'($floor(x + 0.5));
    if (value > 32767 || value < -32768) begin
      clipped++;
      value = value > 0 ? 32767 : -32768;
    end
    return 16'(value);
  endfunction

  // ---------------------------------------------------------------------
  // core state as the bench knows it

  longint release_cycle = -1000000;
  bit core_in_reset = 1'b1;
  int phase_now = 0;
  bit mod_now = 1'b0;
  logic [31:0] tr_nominal_now = TR_NOMINAL_RESET;
  longint nco_settled_frame = 0;

  // 0 no frame, 1 frame, 2 either
  function automatic int core_accepts();
    if (core_in_reset) return 0;
    if (cycle < release_cycle + TAKE_FIRST) return 0;
    if (cycle <= release_cycle + TAKE_LAST) return 2;
    return 1;
  endfunction

  // ---------------------------------------------------------------------
  // transmit side: framer, reference transmitter, checks

  bit framer_valid = 1'b1;
  bit framer_counting = 1'b0;
  logic [3:0] framer_count = '0;
  int framer_gap_every = 0;
  longint tx_transfers = 0;
  longint tx_first_transfer = -1;
  longint tx_last_transfer = -1;
  bit precoder_in_training = 1'b0;

  int our_precoder[1:128];
  Transmitter candidates[$];
  longint tx_frames = 0;
  longint tx_last_accepted = -1000000;
  logic [3:0] tx_bits[RING];
  bit tx_ready_seen[RING];
  longint ready_due = -1;
  logic [13:0] previous_tx_sample = '0;

  // Phase changes, each with the first frame that may and the first frame
  // that must use the new phase; hi is -1 until the write has completed.
  int change_phase[$];
  longint tx_change_lo[$];
  longint tx_change_hi[$];

  // transmit frames in which CTRL.TX_DATA may and must read 1
  longint tx_data_from_lo = NEVER;
  longint tx_data_from_hi = NEVER;
  longint tx_data_until_lo = NEVER;
  longint tx_data_until_hi = NEVER;

  longint status_must = 0;
  longint status_may = 0;

  function automatic void reset_transmit_model();
    Transmitter fresh = new();
    fresh.coefficient = our_precoder;
    candidates.delete();
    candidates.push_back(fresh);
    change_phase.delete();
    tx_change_lo.delete();
    tx_change_hi.delete();
    tx_frames = 0;
    tx_last_accepted = -1000000;
    ready_due = -1;
  endfunction

  // Every candidate's value for frame k. A candidate that has not taken a
  // pending phase change forks into one that takes it now and one that waits.
  function automatic void transmit_frame(longint k, ref int values[$]);
    Transmitter next[$];
    values.delete();
    foreach (candidates[c]) begin
      Transmitter t = candidates[c];
      int pending = t.switched;
      if (pending < change_phase.size() && k >= tx_change_lo[pending]) begin
        Transmitter moved = t.copy();
        moved.set_phase(change_phase[pending]);
        moved.switched = pending + 1;
        next.push_back(moved);
        if (tx_change_hi[pending] < 0 || k < tx_change_hi[pending]) next.push_back(t);
      end else begin
        next.push_back(t);
      end
    end
    candidates = next;
    foreach (candidates[c]) values.push_back(candidates[c].frame(tx_bits[k % RING]));
  endfunction

  // A candidate stays when its value matches and fr_tx_ready came in
  // exactly its data frames.
  function automatic void check_transmit_output(longint k, logic [13:0] now, logic [13:0] earlier);
    int values[$];
    Transmitter kept[$];
    string list = "";
    bit ready = tx_ready_seen[(k - TX_LATENCY) % RING];
    bit value_matched = 1'b0;
    if (k < TX_LATENCY) begin
      if (now != 0 || earlier != 0) fail($sformatf("transmit frame %0d after reset: fe_tx_sample %0d, expected 0", k, $signed(now)));
      return;
    end
    transmit_frame(k - TX_LATENCY, values);
    foreach (candidates[c]) begin
      bit matched = 14'(values[c]) == now && 14'(values[c]) == earlier;
      value_matched |= matched;
      if (matched && candidates[c].data == ready) kept.push_back(candidates[c]);
      list = {list, $sformatf(" %0d%s", values[c], candidates[c].data ? " (data)" : "")};
    end
    if (kept.size() == 0) begin
      if (value_matched)
        fail($sformatf("fr_tx_ready %0s in transmit frame %0d, which %0s data", ready ? "high" : "low",
                       k - TX_LATENCY, ready ? "carries no" : "carries"));
      else
        fail($sformatf("transmit strobe of frame %0d: fe_tx_sample %0d (the cycle before: %0d), expected v[%0d] =%s",
                       k, $signed(now), $signed(earlier), k - TX_LATENCY, list));
      kept.push_back(candidates[0]);
    end
    if (kept.size() > 8) kept = kept[0:7];
    candidates = kept;
  endfunction

  function automatic void transmit_strobe();
    int accepts = core_accepts();
    bit early = cycle - tx_last_accepted < 96;
    taken[tx_taken_count % RING] = $signed(fe_tx_sample);
    tx_taken_count++;
    if (!checking) return;
    if (accepts == 0 || early) begin
      if (early && accepts != 0) status_must |= 1 << TX_EARLY;
      return;
    end
    // The frame starts here unless the clearing pass still runs. Frames
    // after a reset are idle, so a strobe that may start one is counted.
    ready_due = cycle + READY_CYCLE;
    tx_ready_seen[tx_frames % RING] = 1'b0;
    if (accepts == 1) check_transmit_output(tx_frames, fe_tx_sample, previous_tx_sample);
    else if (fe_tx_sample != 0)
      fail($sformatf("fe_tx_sample %0d at the first transmit strobe after a core reset, expected 0", $signed(fe_tx_sample)));
    tx_frames++;
    tx_last_accepted = cycle;
  endfunction

  // The framer offers its symbol in every cycle and moves to the next one
  // after the ready cycle, taken or not.
  bit framer_advance = 1'b0;

  function automatic void framer_transmit();
    if (framer_advance) begin
      framer_advance = 1'b0;
      if (framer_counting) framer_count++;
      fr_tx_data = framer_counting ? framer_count : 4'(random.below(16));
      if (framer_gap_every > 0) framer_valid = random.below(framer_gap_every) != 0;
    end
    fr_tx_valid = framer_valid;
    if (framer_counting) fr_tx_data = framer_count;
    if (!checking) return;
    if (fr_tx_ready !== 1'b0 && cycle != ready_due) fail("fr_tx_ready outside cycle 4 of a transmit frame");
    if (cycle != ready_due) return;
    if (fr_tx_ready !== 1'b1 && fr_tx_ready !== 1'b0) fail("fr_tx_ready unknown in cycle 4 of a transmit frame");
    if (fr_tx_ready !== 1'b1) return;
    tx_ready_seen[(tx_frames - 1) % RING] = 1'b1;
    framer_advance = 1'b1;
    if (framer_valid) begin
      tx_bits[(tx_frames - 1) % RING] = fr_tx_data;
      tx_transfers++;
      if (tx_first_transfer < 0) tx_first_transfer = cycle;
      tx_last_transfer = cycle;
    end else begin
      tx_bits[(tx_frames - 1) % RING] = 4'b0000;
      status_must |= 1 << TX_IDLE;
    end
  endfunction

  // ---------------------------------------------------------------------
  // receive side checks

  longint rx_frames = 0;
  longint rx_strobe_at[RING];
  longint rx_start_at[RING];
  logic [3:0] far_bits[RING];
  bit far_check[RING];
  bit valid_seen[RING];
  bit rx_ready_low = 1'b0;
  int rx_drop_every = 0;
  longint rx_delivered = 0;
  longint rx_first_delivery = -1;
  longint rx_last_delivery = -1;
  longint rx_checked = 0;
  longint rx_wrong = 0;
  longint core_frames = 0;
  longint core_frames_unsure = 0;

  // Receive phase 3 starts exactly with frame rx_data_first, which the far
  // end's marker sets, and ends with a CTRL write in a window of frames.
  // Decoded symbols come from DECODER_HOLD frames after its start.
  longint rx_data_first = NEVER;
  longint rx_data_until_lo = NEVER;
  longint rx_data_until_hi = NEVER;
  longint rx_change_lo = -1;
  longint rx_change_hi = -1;
  bit rx_compare = 1'b1;
  bit rx_first_valid_seen = 1'b0;

  function automatic bit data_possible(longint n);
    return n >= rx_data_first + DECODER_HOLD && n <= rx_data_until_hi;
  endfunction

  function automatic bit data_certain(longint n);
    return n >= rx_data_first + DECODER_HOLD && n < rx_data_until_lo;
  endfunction

  function automatic longint current_frame();
    longint n = rx_frames - 1;
    while (n > 0 && rx_start_at[n % RING] > cycle) n--;
    return n;
  endfunction

  longint rx_last_start = -1000000;
  int nco_changes = 0;
  logic [19:0] nco_last = '0;

  // Received samples that a test sets in place of the line's: a list, or a
  // level whose sign alternates frame by frame. Every sample as the core
  // took it is kept.
  int chosen_samples[$];
  int alternating_level = 0;
  logic [15:0] rx_taken[RING];

  function automatic void receive_strobe();
    longint n = rx_frames;
    longint start = cycle;
    int accepts = core_accepts();
    if (accepts != 0) begin
      if (rx_last_start + 96 > start) begin
        start = rx_last_start + 96;
        if (checking && accepts == 1) status_must |= 1 << RX_EARLY;
      end
      rx_last_start = start;
    end
    if (checking && phase_now >= 2 && n >= nco_settled_frame && nco_changes > 1)
      fail($sformatf("fe_nco_step changed %0d times in receive frame %0d", nco_changes, n - 1));
    nco_changes = 0;
    rx_strobe_at[n % RING] = cycle;
    rx_start_at[n % RING] = start;
    valid_seen[n % RING] = 1'b0;
    rx_frames++;
    if (accepts == 1) core_frames++;
    if (accepts == 2) core_frames_unsure++;
    fe_rx_sample = line_sample(n);
    if (alternating_level != 0) fe_rx_sample = 16'(n % 2 ? alternating_level : -alternating_level);
    if (chosen_samples.size() > 0) fe_rx_sample = 16'(chosen_samples.pop_front());
`ifdef GUARD
    if (forcing) fe_rx_sample = 16'(forced_next.size() > 0 ? forced_next.pop_front() : forced_base);
`endif
    rx_taken[n % RING] = fe_rx_sample;
    if (!checking) return;

    // fe_nco_step is TR_NOMINAL below phase 2
    if (phase_now < 2 && n >= nco_settled_frame && accepts == 1 && fe_nco_step !== tr_nominal_now[19:0])
      fail($sformatf("fe_nco_step %05h in phase %0d, expected TR_NOMINAL %05h", fe_nco_step, phase_now, tr_nominal_now[19:0]));
  endfunction

  function automatic void framer_receive();
    longint n;
    longint position;
    longint symbol;
    fr_rx_ready = !rx_ready_low;
    if (!checking || rx_frames == 0) return;
    n = current_frame();
    position = cycle - rx_start_at[n % RING];
    symbol = n - RX_LATENCY;

    if (fr_rx_valid === 1'b1) begin
      if (position != VALID_CYCLE)
        fail($sformatf("fr_rx_valid in cycle %0d of receive frame %0d, expected cycle %0d", position, n, VALID_CYCLE));
      if (valid_seen[n % RING]) begin
        fail($sformatf("second fr_rx_valid in receive frame %0d", n));
      end else if (!data_possible(n)) begin
        fail($sformatf("fr_rx_valid in receive frame %0d, outside frames %0d to %0d of receive phase 3", n,
                       rx_data_first + DECODER_HOLD, rx_data_until_hi));
      end else begin
        valid_seen[n % RING] = 1'b1;
        if (!fr_rx_ready) status_must |= 1 << RX_DROP;
        else begin
          rx_delivered++;
          if (rx_first_delivery < 0) rx_first_delivery = cycle;
          rx_last_delivery = cycle;
        end
        if (n == rx_data_first + DECODER_HOLD) begin
          rx_first_valid_seen = 1'b1;
          note($sformatf("first fr_rx_valid in receive frame %0d with %04b, the far end's first data symbol, main cursor in x[%0d]",
                         n, fr_rx_data, symbol));
          if (!far_check[symbol % RING] || (symbol >= 1 && far_check[(symbol - 1) % RING]))
            fail($sformatf("x[%0d] does not carry the far end's first data symbol", symbol));
        end
        if (rx_compare && far_check[symbol % RING]) begin
          rx_checked++;
          if (fr_rx_data !== far_bits[symbol % RING]) begin
            rx_wrong++;
            fail($sformatf("fr_rx_data %04b in receive frame %0d, expected %04b, the bits of the symbol in x[%0d]",
                           fr_rx_data, n, far_bits[symbol % RING], symbol));
          end
        end
      end
    end else if (fr_rx_valid !== 1'b0) begin
      fail("fr_rx_valid unknown");
    end

    if (position == VALID_CYCLE + 1 && !valid_seen[n % RING] && data_certain(n))
      fail($sformatf("fr_rx_valid missing in cycle %0d of receive frame %0d in receive phase 3", VALID_CYCLE, n));

    if (rx_drop_every > 0) rx_ready_low = random.below(rx_drop_every) == 0;
  endfunction

  // ---------------------------------------------------------------------
  // per-cycle process in the clk domain, a quarter period after the edge

  // The model's scripts drive the pins themselves.
  bit scripted = 1'b0;

  always @(posedge clk) begin
    #(clk_period / 4.0);
    cycle++;
    if (!scripted) line_cycle();
  end

  function automatic void line_cycle();
    fe_rx_strobe = 1'b0;
    fe_tx_strobe = 1'b0;
    fe_rx_sample = 16'(random.next());

    // A transmit strobe in the same cycle as a receive strobe is heard by
    // it, so transmit strobes go first.
    if (line_running && cycle == next_tx) begin
      if (tx_skip > 0) tx_skip--;
      else begin
        fe_tx_strobe = 1'b1;
        transmit_strobe();
      end
      tx_index++;
      schedule_tx();
    end
    if (cycle == extra_tx) begin
      fe_tx_strobe = 1'b1;
      transmit_strobe();
    end
`ifdef GUARD
    if (tx_plan.size() > 0 && cycle == tx_plan[0]) begin
      void'(tx_plan.pop_front());
      fe_tx_strobe = 1'b1;
      transmit_strobe();
    end
`endif
    if (line_running && cycle == next_rx) begin
      if (rx_skip > 0) rx_skip--;
      else begin
        fe_rx_strobe = 1'b1;
        receive_strobe();
      end
      rx_index++;
      schedule_rx();
    end
    if (cycle == extra_rx) begin
      fe_rx_strobe = 1'b1;
      receive_strobe();
    end
`ifdef GUARD
    if (rx_plan.size() > 0 && cycle == rx_plan[0]) begin
      void'(rx_plan.pop_front());
      fe_rx_strobe = 1'b1;
      receive_strobe();
    end
`endif

    framer_transmit();
    framer_receive();
    if (checking && core_in_reset && (fr_tx_ready !== 1'b0 || fr_rx_valid !== 1'b0))
      fail("fr_tx_ready or fr_rx_valid high during a core reset");
    previous_tx_sample = fe_tx_sample;
    if (fe_nco_step !== nco_last) nco_changes++;
    nco_last = fe_nco_step;
  endfunction

  // ---------------------------------------------------------------------
  // APB master

  int apb_wait_limit = 6000;

  task automatic pclk_tick();
    @(posedge pclk);
    #(pclk_period / 4.0);
  endtask

  task automatic clk_tick();
    @(posedge clk);
    #(clk_period / 4.0 + 0.01);
  endtask

  // APB reset alone: preset_n falls just before a quarter period after the
  // edges-th rising pclk edge and rises at the same phase width edges later
  task automatic pulse_preset(int edges, int width);
    repeat (edges) @(posedge pclk);
    #(pclk_period / 4.0 - 0.01);
    preset_n = 1'b0;
    repeat (width) @(posedge pclk);
    #(pclk_period / 4.0 - 0.01);
    preset_n = 1'b1;
    preset_rose = $realtime;
  endtask

  // one access from the setup cycle; returns after the cycle with apb_ready
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit error, output int waited, output bit abandoned);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    waited = 0;
    abandoned = 1'b0;
    rdata = '0;
    error = 1'b0;
    pclk_tick();
    apb_enable = 1'b1;
    while (apb_ready !== 1'b1) begin
      if (!preset_n) begin
        abandoned = 1'b1;
        break;
      end
      if (waited >= apb_wait_limit) begin
        fail($sformatf("APB access to %04h had no apb_ready after %0d pclk cycles", address, waited));
        abandoned = 1'b1;
        break;
      end
      pclk_tick();
      waited++;
    end
    if (!abandoned) begin
      rdata = apb_rdata;
      error = apb_slverr;
    end
    pclk_tick();
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = 16'(random.next());
    apb_wdata = 32'(random.next());
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    bit error;
    bit abandoned;
    int waited;
    pclk_tick();
    apb_access(1'b0, address, 32'(random.next()), data, error, waited, abandoned);
    if (error) fail($sformatf("apb_slverr on a read of %04h", address));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit abandoned;
    int waited;
    pclk_tick();
    apb_access(1'b1, address, data, rdata, error, waited, abandoned);
    if (error) fail($sformatf("apb_slverr on a write of %04h", address));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected) fail($sformatf("%s: %04h reads %08h, expected %08h", what, address, data, expected));
  endtask

  // read and write that must complete at once with apb_slverr and no data
  task automatic refused_access(input bit write, input logic [15:0] address, input logic [31:0] data, input string what);
    logic [31:0] rdata;
    bit error;
    bit abandoned;
    int waited;
    apb_access(write, address, data, rdata, error, waited, abandoned);
    if (abandoned || waited != 0 || error !== 1'b1 || rdata !== '0)
      fail($sformatf("%s: access to %04h ended after %0d wait cycles with apb_slverr %b and data %08h, expected a refusal in the first access cycle",
                     what, address, waited, error, rdata));
  endtask

  // An access whose setup cycle starts as preset_n rises. The APB side holds
  // its request low for at least five pclk cycles after preset_n rises, so
  // the request rises at the sixth rising pclk edge after the release at the
  // earliest. A request comes back as apb_ready three rising pclk edges later
  // at the earliest: the core sees it through a two-flop synchronizer, so its
  // acknowledge rises after the request's edge, the APB side's two-flop
  // synchronizer takes the acknowledge at the next edge and passes it at the
  // one after, and apb_ready is a flop set at the third. So apb_ready is high
  // after the ninth rising pclk edge after the release at the earliest,
  // whatever the core then does. An access that starts in the pclk cycle of
  // the release sees apb_ready after edge waited + 1 of apb_access.
  localparam int PRESET_FIRST_READY = 9;
  int preset_ready_earliest = 0;
  realtime preset_rose = 0;

  task automatic access_after_preset(input bit write, input logic [15:0] address, input logic [31:0] data,
                                     output logic [31:0] rdata, output bit error, output int waited,
                                     output bit abandoned, input string what);
    int edges;
    if (!preset_n || $realtime - preset_rose > pclk_period / 4.0)
      fail($sformatf("%s: access to %04h started %.2f ns after preset_n rose, not as it rose", what, address,
                     $realtime - preset_rose));
    apb_access(write, address, data, rdata, error, waited, abandoned);
    edges = waited + 1;
    if (!abandoned && (preset_ready_earliest == 0 || edges < preset_ready_earliest)) preset_ready_earliest = edges;
    if (!abandoned && edges < PRESET_FIRST_READY)
      fail($sformatf("%s: apb_ready for %04h high after rising pclk edge %0d from preset_n's rise, at the earliest after edge %0d",
                     what, address, edges, PRESET_FIRST_READY));
  endtask

  // ---------------------------------------------------------------------
  // firmware

  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_frames(input longint count);
    longint target = rx_frames + count;
    while (rx_frames < target) @(posedge clk);
  endtask

  // Close to the far end's switch CTRL is read back to back, so RX_PHASE
  // is seen to change in the frame that decides marker element 51.
  task automatic watch_frames(input longint count);
    logic [31:0] data;
    longint target = rx_frames + count;
    while (rx_frames < target) begin
      if (rx_data_first != NEVER && rx_frames >= rx_data_first - 5 && rx_frames <= rx_data_first + 1)
        expect_control("around the far end's marker", data);
      else
        @(posedge clk);
    end
  endtask

  task automatic read_status(output logic [31:0] data);
    read_register(STATUS, data);
    if ((data & ~status_may & ~status_must) != 0 || (data & status_must) != status_must)
      fail($sformatf("STATUS reads %02h, expected the bits %02h set and no other but %02h", data, status_must, status_may));
  endtask

  task automatic clear_status(input logic [31:0] bits);
    write_register(STATUS, bits);
    status_must &= ~longint'(bits);
  endtask

  // CTRL writes open a window of frames in which the new phase may start.
  // A write that lowers the phase ends receive phase 3.
  task automatic write_control(input int phase, input bit mod_train);
    bit change = phase != phase_now;
    bit ends_receive = rx_data_first != NEVER && rx_data_until_lo == NEVER && (phase < 2 || (phase == 2 && phase_now == 3));
    if (change) begin
      nco_settled_frame = NEVER;
      change_phase.push_back(phase);
      tx_change_lo.push_back(tx_frames - 2);
      tx_change_hi.push_back(-1);
      rx_change_lo = rx_frames - 1;
      if (phase == 3) begin
        tx_data_from_lo = tx_change_lo[$] + MARKER_LENGTH;
        tx_data_from_hi = NEVER;
        tx_data_until_lo = NEVER;
        tx_data_until_hi = NEVER;
      end else if (phase_now == 3) begin
        tx_data_until_lo = tx_change_lo[$];
      end
      if (ends_receive) rx_data_until_lo = rx_change_lo;
    end
    mod_now = mod_train;
    write_register(CTRL, 32'(phase) | (32'(mod_train) << 4));
    if (change) begin
      tx_change_hi[$] = tx_frames;
      rx_change_hi = rx_frames;
      if (phase == 3) tx_data_from_hi = tx_frames + MARKER_LENGTH;
      if (phase_now == 3) tx_data_until_hi = tx_frames;
      if (ends_receive) rx_data_until_hi = rx_change_hi;
      phase_now = phase;
      nco_settled_frame = rx_frames + 2;
    end
  endtask

  // CTRL.RX_PHASE while receive frame m runs, and CTRL.TX_DATA while
  // transmit frame k runs; -1 where either value may show
  function automatic int rx_phase_expected(longint m);
    if (m >= rx_change_lo && m <= rx_change_hi + 1) return -1;
    if (rx_data_first != NEVER) begin
      if (m == rx_data_first - 2) return -1;
      if (m > rx_data_first - 2 && m < rx_data_until_lo) return 3;
    end
    return phase_now < 2 ? phase_now : 2;
  endfunction

  function automatic int tx_data_expected(longint k);
    if (k >= tx_data_from_hi && k < tx_data_until_lo) return 1;
    if (k < tx_data_from_lo || k >= tx_data_until_hi) return 0;
    return -1;
  endfunction

  // Every field of CTRL. RX_PHASE and TX_DATA are checked where they
  // cannot change while the read crosses into the core.
  task automatic expect_control(input string what, output logic [31:0] data);
    longint rx_start = current_frame();
    longint tx_start = tx_frames - 1;
    int rx_phase;
    int tx_data;
    read_register(CTRL, data);
    rx_phase = rx_phase_expected(rx_start);
    if (rx_phase_expected(current_frame()) != rx_phase) rx_phase = -1;
    tx_data = tx_data_expected(tx_start);
    if (tx_data_expected(tx_frames - 1) != tx_data) tx_data = -1;
    if (data[1:0] != 2'(phase_now) || data[4] != mod_now || (data & ~32'h0000_0D13) != 0)
      fail($sformatf("%s: CTRL reads %08h, expected PHASE %0d and MOD_TRAIN %0d", what, data, phase_now, mod_now));
    if (rx_phase >= 0 && data[11:10] != 2'(rx_phase))
      fail($sformatf("%s: CTRL.RX_PHASE reads %0d in receive frame %0d, expected %0d", what, data[11:10], rx_start, rx_phase));
    if (tx_data >= 0 && data[8] != tx_data[0])
      fail($sformatf("%s: CTRL.TX_DATA reads %0d in transmit frame %0d, expected %0d", what, data[8], tx_start, tx_data));
  endtask

  task automatic write_bank(input int bank, input int word, input int half, input logic [31:0] data);
    write_register(bank_address(bank, word, half), data);
  endtask

  task automatic read_bank(input int bank, input int word, input int half, output logic [31:0] data);
    read_register(bank_address(bank, word, half), data);
  endtask

  task automatic write_echo_tap(input int tap, input int coefficient);
    write_bank(tap / 90, (tap % 90) / 2, tap % 2, {21'(coefficient), 11'd0});
  endtask

  task automatic read_echo_tap(input int tap, output int coefficient);
    logic [31:0] data;
    read_bank(tap / 90, (tap % 90) / 2, tap % 2, data);
    coefficient = $signed(data[31:11]);
  endtask

  task automatic write_dfe_tap(input int j, input int coefficient);
    write_bank(BANK_DFE + (j - 1) / 64, ((j - 1) % 64) / 2, (j - 1) % 2, {27'(coefficient), 5'd0});
  endtask

  task automatic read_dfe_tap(input int j, output int coefficient);
    logic [31:0] data;
    read_bank(BANK_DFE + (j - 1) / 64, ((j - 1) % 64) / 2, (j - 1) % 2, data);
    coefficient = $signed(data[31:5]);
  endtask

  // Our precoder. In idle its history is zero and only the taps in use are
  // written. In training all 128 are written while the history fills, with
  // junk in the past-output field, which a write must not change.
  task automatic load_precoder(input bit in_training);
    longint started = rx_frames;
    foreach (candidates[c]) candidates[c].coefficient = our_precoder;
    for (int j = 1; j <= 128; j++) begin
      logic [13:0] junk = in_training ? 14'(random.next()) : 14'd0;
      if (in_training || our_precoder[j] != 0)
        write_bank(BANK_PRECODER + (j - 1) / 64, ((j - 1) % 64) / 2, (j - 1) % 2, {18'(our_precoder[j]), junk});
    end
    if (in_training) note($sformatf("128 precoder coefficients written in %0d receive frames", rx_frames - started));
  endtask

  function automatic void default_precoder();
    foreach (our_precoder[j]) our_precoder[j] = 0;
    our_precoder[1] = 16384;
    our_precoder[2] = -6554;
    our_precoder[3] = 3277;
    our_precoder[64] = 1200;
    our_precoder[65] = -977;
    our_precoder[128] = 131071;
  endfunction

  // what the bench expects of the core after a core reset
  function automatic void forget_core();
    phase_now = 0;
    mod_now = 1'b0;
    tr_nominal_now = TR_NOMINAL_RESET;
    status_must = 0;
    status_may = 0;
    rx_data_first = NEVER;
    rx_data_until_lo = NEVER;
    rx_data_until_hi = NEVER;
    tx_data_from_lo = NEVER;
    tx_data_from_hi = NEVER;
    tx_data_until_lo = NEVER;
    tx_data_until_hi = NEVER;
    reset_transmit_model();
  endfunction

  task automatic reset_core(input int cycles);
    clk_tick();
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    forget_core();
    wait_cycles(cycles);
    clk_tick();
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    release_cycle = cycle;
    core_frames = 0;
    core_frames_unsure = 0;
  endtask

  // wait for the core to take accesses again
  task automatic wait_core_ready();
    wait_cycles(TAKE_LAST + 20);
    repeat (4) pclk_tick();
  endtask

  // Two pulses on each reset: the second gives every flop behind a closed
  // clock gate a falling reset edge, whatever the simulator started with.
  task automatic power_up();
    rst_n = 1'b0;
    preset_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    preset_n = 1'b1;
    wait_cycles(6);
    rst_n = 1'b0;
    preset_n = 1'b0;
    wait_cycles(8);
    reset_transmit_model();
    clk_tick();
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    release_cycle = cycle;
    pclk_tick();
    preset_n = 1'b1;
    checking = 1'b1;
    wait_core_ready();
  endtask

  // Echo canceller tap that takes echo path tap 0 through FFE_COEF[2].
  // Frame n reads the FIFO entry of transmit strobe n - 2 into tap 0, and
  // z[n] refers to x[n - 4], which hears transmit strobe n - 4 when the
  // transmit strobe comes at or before the receive strobe, else n - 5.
  function automatic int echo_align(real phase);
    return phase <= 0.0 ? 2 : 3;
  endfunction

  function automatic int echo_preset(int k);
    return int'($floor(echo_path[k] * real'(FFE_GAIN) / 4.0 + 0.5));
  endfunction

  // Preload the taps that a trained session would leave, so that startup
  // takes a few hundred frames instead of the canceller's full convergence.
  // Entering echo training reloads the equalizer, so this runs after it.
  task automatic preload_taps(input int align);
    for (int k = 0; k < 9; k++) write_echo_tap(align + k, echo_preset(k));
    for (int j = 1; j < 4; j++)
      write_dfe_tap(j, int'($floor(far_channel[j] / far_channel[0] * 16777216.0 + 0.5)));
    write_register(FFE_COEF + 8, FFE_GAIN);
  endtask

  // The far end takes a new phase from its frame at on. Entering data sends
  // its marker, which fixes our first receive phase 3 frame unless the line
  // breaks it.
  function automatic void far_phase(input longint at, input int phase, input bit broken = 1'b0);
    far_change_at.push_back(at);
    far_change_phase.push_back(phase);
    if (phase == 3 && marker_error_element > 0) begin
      disturbed_sample.push_back(at + FAR_DELAY + marker_error_element - 1);
      disturbance.push_back(-1.25 * real'(marker_level(marker_error_element)));
    end
    if (phase == 3 && marker_miss_element > 0) begin
      disturbed_sample.push_back(at + FAR_DELAY + marker_miss_element - 1);
      disturbance.push_back(0.5 * real'(marker_level(marker_miss_element)));
    end
    if (phase == 3 && !broken) begin
      rx_data_first = at + FAR_DELAY + MARKER_LENGTH + DECISION_DELAY;
      rx_data_until_lo = NEVER;
      rx_data_until_hi = NEVER;
      rx_first_valid_seen = 1'b0;
      note($sformatf("far end enters data with frame %0d, so receive phase 3 starts with frame %0d", at, rx_data_first));
    end
  endfunction

  // Send b >> 9 of the decision feedback taps to the far end and enter data.
  // The far end enters data far_after frames after our CTRL write, or
  // before it where far_after is below zero. The feedback step is zero from
  // here, so the taps hold still while they are read, and the banks keep
  // shifting their decisions until receive phase 3. Where our precoder is
  // loaded in training, data starts right after its last coefficient write.
  task automatic enter_data(input logic [31:0] data_steps, input int far_after);
    logic [31:0] data;
    int b;
    write_register(STEP, data_steps & ~32'h000F_0000);
    for (int j = 1; j <= 128; j++) begin
      read_dfe_tap(j, b);
      far_coefficient[j] = b >>> 9;
    end
    if (far_after < 0) begin
      far_phase(rx_frames, 3);
      watch_frames(-far_after);
      expect_control("far end in data first", data);
      if (rx_frames > rx_data_first + 2 && data !== (32'(phase_now) | 32'h0000_0C00))
        fail($sformatf("CTRL reads %08h with the far end in data first, expected %08h", data, 32'(phase_now) | 32'h0000_0C00));
    end
    if (precoder_in_training) load_precoder(1'b1);
    write_control(3, 1'b0);
    if (far_after >= 0) far_phase(rx_frames + far_after, 3);
    write_register(STEP, data_steps);
  endtask

  // We leave data first, and the far end far_after frames later.
  task automatic leave_data(input int phase, input int far_phase_next, input int far_after);
    write_control(phase, 1'b0);
    far_phase(rx_frames + far_after, far_phase_next);
  endtask

  // Waits for the far end's first data symbol on fr_rx_data.
  task automatic wait_receive_data();
    if (rx_data_first == NEVER) begin
      fail("no far-end marker to wait for");
      return;
    end
    watch_frames(rx_data_first + DECODER_HOLD + 2 - rx_frames);
    if (!rx_first_valid_seen) fail($sformatf("no fr_rx_valid in receive frame %0d", rx_data_first + DECODER_HOLD));
  endtask

  // warm start: idle, echo training, equalizer training, then data
  task automatic warm_start(input real phase, input int train_frames, input int far_after);
    train_start(phase, train_frames);
    enter_data(step_word(6, 6, 0, 8, 0), far_after);
    wait_receive_data();
  endtask

  task automatic train_start(input real phase, input int train_frames);
    start_line_now(phase);
    wait_frames(2);
    default_precoder();
    if (!precoder_in_training) load_precoder(1'b0);
    write_register(STEP, step_word(0, 6, 0, 8, 11));
    write_control(1, 1'b0);
    wait_frames(3);
    preload_taps(echo_align(phase));
    write_register(STEP, step_word(6, 6, 0, 8, 11));
    wait_frames(40);
    write_control(2, 1'b0);
    wait_frames(train_frames);
  endtask

  task automatic expect_error_power_below(input longint limit, input string what);
    logic [31:0] data;
    read_register(ERROR_POWER, data);
    note($sformatf("%s: ERROR_POWER %0d", what, data));
    if (longint'(data) > limit) fail($sformatf("%s: ERROR_POWER %0d, expected at most %0d", what, data, limit));
  endtask

  task automatic read_equalizer(output int taps[32]);
    logic [31:0] data;
    for (int j = 0; j < 32; j++) begin
      read_register(FFE_COEF + 16'(4 * j), data);
      taps[j] = $signed(data);
    end
  endtask

  // the main tap stays FFE_COEF[2]
  task automatic expect_main_tap(input string what, output int taps[32]);
    int largest = 0;
    read_equalizer(taps);
    for (int j = 1; j < 32; j++)
      if ((taps[j] < 0 ? -taps[j] : taps[j]) > (taps[largest] < 0 ? -taps[largest] : taps[largest])) largest = j;
    if (largest != 2)
      fail($sformatf("%s: the largest equalizer tap is c[%0d] = %0d, expected c[2] (%0d)", what, largest, taps[largest], taps[2]));
  endtask

  // ---------------------------------------------------------------------
  // runs

  task automatic run_workload();
    logic [31:0] data;
    real per_symbol_tx;
    real per_symbol_rx;
    power_up();
    clear_status(32'h3F);
    precoder_in_training = 1'b1;
    warm_start(37.0, 200, 20);
    tx_transfers = 0;
    tx_first_transfer = -1;
    rx_delivered = 0;
    rx_first_delivery = -1;
    wait_frames(2000);
    read_status(data);
    expect_error_power_below(6400, "data mode");
    per_symbol_tx = real'(tx_last_transfer - tx_first_transfer) / real'(tx_transfers - 1);
    per_symbol_rx = real'(rx_last_delivery - rx_first_delivery) / real'(rx_delivered - 1);
    note($sformatf("%0d symbols sent, %0d delivered, %0d checked, %0d wrong", tx_transfers, rx_delivered, rx_checked, rx_wrong));
    if (rx_checked < 1900) fail($sformatf("only %0d decoded symbols checked", rx_checked));
    $display("FIGURE cycles_per_symbol %0.2f", per_symbol_tx > per_symbol_rx ? per_symbol_tx : per_symbol_rx);
  endtask

  // every register at its reset value; FRAMES and ERROR_POWER only where
  // no frame has run yet
  task automatic expect_reset_registers(input bit idle_line, input string what);
    logic [31:0] data;
    expect_register(ID, ID_VALUE, what);
    expect_register(CTRL, 0, what);
    expect_register(STEP, STEP_RESET, what);
    expect_register(GUARD, 0, what);
    expect_register(TR_NOMINAL, TR_NOMINAL_RESET, what);
    expect_register(TR_GAIN, TR_GAIN_RESET, what);
    for (int j = 0; j < 32; j++) expect_register(FFE_COEF + 16'(4 * j), j == 2 ? 32'h0008_0000 : 32'h0, what);
    read_status(data);
    if (idle_line) begin
      expect_register(ERROR_POWER, 0, what);
      expect_register(FRAMES, 0, what);
    end else begin
      read_register(FRAMES, data);
      if (longint'(data) < core_frames - 1 || longint'(data) > core_frames + core_frames_unsure)
        fail($sformatf("%s: FRAMES reads %0d, expected %0d to %0d", what, data, core_frames - 1, core_frames + core_frames_unsure));
    end
  endtask

  // some words of every bank read zero after the clearing pass
  task automatic expect_banks_clear(input string what);
    logic [31:0] data;
    for (int bank = 0; bank < LANES + 5; bank++) begin
      for (int word = 0; word < 4; word++) begin
        read_bank(bank, word, word % 2, data);
        if (data !== 0) fail($sformatf("%s: bank %0d word %0d half %0d reads %08h, expected 0", what, bank, word, word % 2, data));
      end
    end
  endtask

  // A core reset alone, asserted while a bank read waits for its slot; an
  // access in the first cycle after it ends.
  task automatic core_reset_in_traffic(input int cycles, input string what);
    logic [31:0] data;
    bit error;
    bit abandoned;
    int waited;
    fork
      begin
        pclk_tick();
        apb_access(1'b0, bank_address(BANK_DFE, 0, 0), 0, data, error, waited, abandoned);
      end
      begin
        repeat (2) @(posedge pclk);
        @(posedge clk);
        #(clk_period / 4.0 + 0.01);
        rst_n = 1'b0;
        core_in_reset = 1'b1;
        forget_core();
      end
    join
    if (abandoned) fail($sformatf("%s: the bank read pending at rst_n did not complete", what));

    // accesses while rst_n is held, once the ready level has crossed
    repeat (4) pclk_tick();
    refused_access(1'b0, STEP, 0, {what, ", read under rst_n"});
    pclk_tick();
    refused_access(1'b1, STEP, 32'h0000_1234, {what, ", write under rst_n"});
    wait_cycles(cycles);

    // release, strobes and a transfer in the first cycle after it
    @(posedge clk);
    #(clk_period / 4.0 - 0.01);
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    release_cycle = cycle + 1;
    core_frames = 0;
    core_frames_unsure = 0;
    nco_settled_frame = rx_frames + 3;
    extra_tx = cycle + 1;
    extra_rx = cycle + 1;

    // an APB access in the first pclk cycle after the release
    @(posedge pclk);
    #(pclk_period / 4.0);
    apb_access(1'b1, STEP, 32'h0000_4321, data, error, waited, abandoned);
    if (error !== 1'b1 || waited != 0)
      fail($sformatf("%s: write in the first pclk cycle after rst_n rose: apb_slverr %b after %0d wait cycles, expected a refusal", what, error, waited));

    // during the clearing pass
    wait_cycles(30);
    pclk_tick();
    refused_access(1'b0, bank_address(0, 1, 0), 0, {what, ", read in the clearing pass"});
    wait_core_ready();
    expect_reset_registers(1'b0, what);
    expect_banks_clear(what);
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [31:0] previous;
    bit error;
    bit abandoned;
    int waited;
    power_up();
    warm_start(37.0, 200, 0);
    wait_frames(80);
`ifdef GUARD
    // The threshold and IMPULSE belong to the core, so preset_n alone keeps
    // them and each core reset below clears them.
    guard_in_data(1, 4);
    wait_frames(100);
    expect_impulse(1, "threshold 1 in data mode");
`endif

    // APB reset alone, in the middle of a bank write; the core carries on
    write_bank(0, 60, 0, 32'h1111_1000);
    read_register(STEP, previous);
    fork
      begin
        pclk_tick();
        apb_access(1'b1, bank_address(0, 60, 0), 32'h2222_2000, data, error, waited, abandoned);
      end
      pulse_preset(3, 3);
    join
    // the access in the first pclk cycle after release is served
    apb_access(1'b0, STEP, 0, data, error, waited, abandoned);
    if (error || abandoned || data !== previous)
      fail($sformatf("read in the first pclk cycle after preset_n rose: %08h, apb_slverr %b, expected %08h", data, error, previous));
    read_bank(0, 60, 0, data);
    if (data !== 32'h1111_1000 && data !== 32'h2222_2000)
      fail($sformatf("bank word written across preset_n reads %08h, expected the old or the new value", data));
    expect_control("after preset_n alone", data);
    if (data !== 32'h0000_0D03) fail($sformatf("CTRL reads %08h in data at both ends, expected 00000D03", data));
`ifdef GUARD
    expect_register(GUARD, 1, "after preset_n alone");
    expect_impulse(1, "after preset_n alone");
`endif

    // APB reset alone while a Viterbi bank write waits for the decoder, which
    // takes bank accesses only after the traceback of a data frame. Started
    // 18 cycles into a receive frame, the write reaches the core early in
    // that frame's pass and preset_n drops it there, so the read released
    // behind it is already waiting when the abandoned write finishes. The
    // read must be served by an access of its own.
    write_bank(BANK_VITERBI, 17, 1, 32'h1E5B_C704);
    while (cycle - rx_start_at[current_frame() % RING] != 18) clk_tick();
    fork
      begin
        pclk_tick();
        apb_access(1'b1, bank_address(BANK_VITERBI, 17, 1), 32'h6C3A_95E1, data, error, waited, abandoned);
      end
      pulse_preset(5, 1);
    join
    apb_access(1'b0, bank_address(BANK_VITERBI, 17, 1), 0, data, error, waited, abandoned);
    if (error || abandoned || (data !== 32'h1E5B_C704 && data !== 32'h6C3A_95E1))
      fail($sformatf("Viterbi bank read in the first pclk cycle after preset_n abandoned a waiting write: %08h, apb_slverr %b, expected the old value 1E5BC704 or the new 6C3A95E1",
                     data, error));
    wait_frames(60);
    expect_error_power_below(6400, "data mode after preset_n alone");

    // a core reset alone with a bank read pending
    core_reset_in_traffic(40, "rst_n alone");
    wait_frames(20);
    expect_register(FFE_COEF + 8, 32'h0008_0000, "after rst_n alone");

    // The FIFO comes out of rst_n with two zero entries, so the idle
    // transmitter has put nothing but zeros into the echo delay lines. The
    // line stops after a transmit strobe, so that it restarts in step.
    @(posedge fe_tx_strobe);
    line_running = 1'b0;
    wait_cycles(300);
    for (int tap = 0; tap < 90 * LANES; tap++)
      expect_register(bank_address(tap / 90, (tap % 90) / 2, tap % 2), 0, "echo tap after rst_n in traffic");
    start_line_now(37.0);
    wait_frames(4);
`ifdef GUARD
    // in idle the far end's data gives errors of several levels
    guard_in_data(5, 0);
    wait_frames(4);
    expect_impulse(1, "threshold 5 in idle");
`endif

    // both resets
    write_register(STEP, 32'h0000_0011);
    clk_tick();
    rst_n = 1'b0;
    preset_n = 1'b0;
    core_in_reset = 1'b1;
    forget_core();
    wait_cycles(20);
    clk_tick();
    rst_n = 1'b1;
    preset_n = 1'b1;
    core_in_reset = 1'b0;
    release_cycle = cycle;
    core_frames = 0;
    core_frames_unsure = 0;
    apb_access(1'b0, STEP, 0, data, error, waited, abandoned);
    if (error !== 1'b1 && data !== STEP_RESET) fail("read in the first pclk cycle after both resets neither refused nor at the reset value");
    wait_core_ready();
    expect_reset_registers(1'b0, "both resets");
    expect_banks_clear("both resets");
  endtask

  task automatic run_handshake();
    logic [31:0] data;
    bit error;
    bit abandoned;
    int waited;
    int waiting = 0;
    power_up();

    // accesses under a held rst_n complete at once with no effect
    clk_tick();
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    forget_core();
    repeat (4) pclk_tick();
    for (int i = 0; i < 5; i++) begin
      pclk_tick();
      refused_access(1'b1, i % 2 ? TR_NOMINAL : STEP, 32'h0003_0303 * i, "write under rst_n");
      pclk_tick();
      refused_access(1'b0, i % 2 ? bank_address(i, i, 0) : ID, 0, "read under rst_n");
    end
    clk_tick();
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    release_cycle = cycle;
    core_frames = 0;
    core_frames_unsure = 0;
    wait_core_ready();
    expect_reset_registers(1'b0, "after accesses under rst_n");

    // an odd number of writes, then rst_n alone: nothing is replayed
    for (int odd = 1; odd <= 3; odd += 2) begin
      write_register(STEP, 32'h0001_2345);
      if (odd > 1) begin
        write_register(TR_NOMINAL, 32'h0007_0000);
        write_register(TR_GAIN, 32'h0000_0303);
      end
      reset_core(12);
      wait_core_ready();
      expect_reset_registers(1'b0, $sformatf("rst_n after %0d writes", odd));
    end

    // From here frames run, so a bank access waits for its bank's free cycle.
    start_line_now(37.0);
    wait_frames(3);

    // preset_n while a bank access waits for its slot, then an access in the
    // first pclk cycle after release: a register write, a bank write or a
    // read. An abandoned bank write still lands.
    write_bank(0, 50, 0, 32'hA5A5_6800);
    write_bank(1, 51, 1, 32'h5A5A_9000);
    write_register(TR_NOMINAL, 32'h0008_1234);
    tr_nominal_now = 32'h0008_1234;
    nco_settled_frame = rx_frames + 3;
    for (int delay = 1; delay <= 12; delay++) begin
      bit pending_write = delay == 8 || delay == 11;
      logic [15:0] pending_address = pending_write ? bank_address(0, 49, delay % 2) : bank_address(0, 50, 0);
      logic [31:0] pending_data = {21'(delay * 40503), 11'd0};
      logic [15:0] address;
      logic [31:0] expected;
      fork
        begin
          pclk_tick();
          apb_access(pending_write, pending_address, pending_data, data, error, waited, abandoned);
        end
        pulse_preset(delay, 1 + delay % 2);
      join
      if (abandoned) waiting++;
      if (!pending_write && !abandoned && data !== 32'hA5A5_6800)
        fail($sformatf("bank read across preset_n completed with %08h, expected %08h", data, 32'hA5A5_6800));

      case (delay % 3)
        0: begin
          address = STEP;
          expected = 32'h000F_0000 | 32'(delay * 4111);
        end
        1: begin
          address = bank_address(1, 52, delay % 2);
          expected = {21'(delay * 77773), 11'd0};
        end
        default: begin
          address = delay % 2 ? TR_NOMINAL : bank_address(1, 51, 1);
          expected = delay % 2 ? 32'h0008_1234 : 32'h5A5A_9000;
        end
      endcase
      if (delay % 3 != 2) begin
        access_after_preset(1'b1, address, expected, data, error, waited, abandoned, "write in the first pclk cycle after preset_n");
        if (error || abandoned)
          fail($sformatf("write of %04h in the first pclk cycle after preset_n (pulse %0d cycles into a bank access): apb_slverr %b, abandoned %b",
                         address, delay, error, abandoned));
        expect_register(address, expected, "write in the first pclk cycle after preset_n");
      end else begin
        access_after_preset(1'b0, address, 0, data, error, waited, abandoned, "read in the first pclk cycle after preset_n");
        if (error || abandoned || data !== expected)
          fail($sformatf("read of %04h in the first pclk cycle after preset_n (pulse %0d cycles into a bank access): %08h, apb_slverr %b, expected %08h",
                         address, delay, data, error, expected));
      end
      if (pending_write) expect_register(pending_address, pending_data, "bank write abandoned at preset_n");
      expect_register(bank_address(0, 50, 0), 32'hA5A5_6800, "bank read after preset_n");
      wait_cycles(random.below(200));
    end
    note($sformatf("%0d of 12 bank accesses were still waiting when preset_n fell", waiting));
    if (waiting < 4) fail($sformatf("only %0d of 12 bank accesses were still waiting when preset_n fell", waiting));

    // preset_n with no access pending, then a register access in the first
    // pclk cycle after release, which nothing in the core holds up
    for (int pulse = 0; pulse < 6; pulse++) begin
      logic [15:0] address = pulse % 2 ? ID : TR_NOMINAL;
      logic [31:0] expected = pulse % 2 ? ID_VALUE : 32'h0008_1234;
      wait_cycles(random.below(200));
      pulse_preset(1, 1 + pulse % 3);
      if (pulse % 3 == 2) begin
        access_after_preset(1'b1, STEP, 32'h0000_2100 + 32'(pulse), data, error, waited, abandoned,
                            "register write in the first pclk cycle after preset_n");
        if (error || abandoned)
          fail($sformatf("register write in the first pclk cycle after a %0d-cycle preset_n: apb_slverr %b, abandoned %b",
                         1 + pulse % 3, error, abandoned));
        expect_register(STEP, 32'h0000_2100 + 32'(pulse), "register write in the first pclk cycle after preset_n");
      end else begin
        access_after_preset(1'b0, address, 0, data, error, waited, abandoned,
                            "register read in the first pclk cycle after preset_n");
        if (error || abandoned || data !== expected)
          fail($sformatf("read of %04h in the first pclk cycle after a %0d-cycle preset_n: %08h, apb_slverr %b, expected %08h",
                         address, 1 + pulse % 3, data, error, expected));
      end
    end
    note($sformatf("the earliest apb_ready of an access in the first pclk cycle after preset_n was after rising pclk edge %0d",
                   preset_ready_earliest));

    // With test_mode high and scan_en low the reset synchronizers pass both
    // resets straight through, so a register access still completes.
    read_register(TR_NOMINAL, data);
    test_mode = 1'b1;
    repeat (4) pclk_tick();
    write_register(TR_NOMINAL, data);
    expect_register(TR_NOMINAL, data, "register write and read with test_mode high");
    test_mode = 1'b0;
    repeat (4) pclk_tick();
  endtask

  // Bits of a bank half that an APB write changes. The rest of an echo,
  // decision feedback or precoder tap keeps what its engine wrote.
  function automatic logic [31:0] written_bits(int bank);
    if (bank < LANES) return 32'hFFFF_F800;
    if (bank < BANK_PRECODER) return 32'hFFFF_FFE0;
    if (bank < BANK_VITERBI) return 32'hFFFF_C000;
    return 32'hFFFF_FFFF;
  endfunction

  // a word pattern for bank B, word w, half h
  function automatic logic [31:0] pattern(int bank, int word, int half);
    return {8'(bank), 8'(word), 8'(half), 8'(bank + word)} ^ 32'hA5C3_3C5A;
  endfunction

  // registers, STATUS, the bank window and the write-back order
  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] previous;
    int coefficient;
    power_up();
    expect_register(ID, ID_VALUE, "reset values");
    expect_register(CTRL, 0, "reset values");
    expect_register(STATUS, 0, "reset values");
    expect_register(STEP, STEP_RESET, "reset values");
    expect_register(GUARD, 0, "reset values");
    expect_register(TR_NOMINAL, TR_NOMINAL_RESET, "reset values");
    expect_register(TR_GAIN, TR_GAIN_RESET, "reset values");
    expect_register(ERROR_POWER, 0, "reset values");
    expect_register(FRAMES, 0, "reset values");
    expect_register(16'h0024, 0, "unlisted address");
    expect_register(16'h0080, 0, "unlisted address");
    expect_register(16'h00FC, 0, "unlisted address");
    expect_register(16'h0180, 0, "unlisted address");
    expect_register(16'h0FFC, 0, "unlisted address");

    // fields
    write_register(CTRL, 32'hFFFF_FFEC);
    expect_register(CTRL, 0, "CTRL fields");
    write_register(CTRL, 32'h0000_0010);
    expect_register(CTRL, 32'h10, "CTRL.MOD_TRAIN");
    write_register(CTRL, 0);
    write_register(STEP, 32'hFFFF_FFFF);
    expect_register(STEP, 32'h000F_FFFF, "STEP fields");
    write_register(STEP, 32'h0001_2345);
    expect_register(STEP, 32'h0001_2345, "STEP");
    write_register(TR_GAIN, 32'hFFFF_FFFF);
    expect_register(TR_GAIN, 32'h0000_1F1F, "TR_GAIN fields");
    write_register(TR_GAIN, TR_GAIN_RESET);
`ifdef GUARD
    write_register(GUARD, 32'hFFFF_FFFF);
    expect_register(GUARD, 32'h0000_003F, "GUARD.THRESHOLD field");
    write_register(GUARD, 0);
    expect_register(GUARD, 0, "GUARD.THRESHOLD written to 0");
`else
    write_register(GUARD, 32'h0000_003F);
    expect_register(GUARD, 0, "GUARD reserved");
`endif
    write_register(ID, 0);
    expect_register(ID, ID_VALUE, "ID read only");
    write_register(TR_NOMINAL, 32'hFFFF_FFFF);
    expect_register(TR_NOMINAL, 32'h000F_FFFF, "TR_NOMINAL fields");
    tr_nominal_now = 32'h000F_FFFF;
    nco_settled_frame = rx_frames + 2;

    // frames run from here; FRAMES counts them; fe_nco_step is TR_NOMINAL
    start_line_now(11.0);
    wait_frames(30);
    read_register(FRAMES, data);
    if (longint'(data) < core_frames - 1 || longint'(data) > core_frames)
      fail($sformatf("FRAMES reads %0d after %0d frames", data, core_frames));
    write_register(FRAMES, 32'h0001_2345);
    read_register(FRAMES, previous);
    if (previous < data || previous > data + 2) fail($sformatf("FRAMES reads %0d after a write, expected %0d to %0d", previous, data, data + 2));
    write_register(ERROR_POWER, 32'h1234_5678);
    read_register(ERROR_POWER, data);
    if (data == 32'h1234_5678) fail("ERROR_POWER took a write");
    write_register(TR_NOMINAL, TR_NOMINAL_RESET);
    tr_nominal_now = TR_NOMINAL_RESET;
    nco_settled_frame = rx_frames + 2;
    for (int j = 0; j < 32; j++) expect_register(FFE_COEF + 16'(4 * j), j == 2 ? 32'h0008_0000 : 32'h0, "reset values");
    write_register(FFE_COEF + 4 * 7, 32'h000F_FFFF);
    write_register(FFE_COEF + 4 * 31, 32'h0010_0000);
    write_register(FFE_COEF + 4 * 0, 32'hFFFF_FFFF);
    expect_register(FFE_COEF + 4 * 7, 32'h000F_FFFF, "FFE_COEF positive");
    expect_register(FFE_COEF + 4 * 31, 32'hFFF0_0000, "FFE_COEF sign extension");
    expect_register(FFE_COEF + 4 * 0, 32'hFFFF_FFFF, "FFE_COEF minus one");
    write_register(FFE_COEF + 4 * 7, 0);
    write_register(FFE_COEF + 4 * 31, 0);
    write_register(FFE_COEF + 4 * 0, 0);

    // The bank window in idle. A write changes only the coefficient of a
    // tap, in words past those in use too, and in idle the samples, past
    // outputs and decisions beside them are zero.
    for (int bank = 0; bank < LANES + 5; bank++) begin
      for (int half = 0; half < 2; half++) begin
        write_bank(bank, 63 - bank, half, pattern(bank, 63 - bank, half));
        write_bank(bank, bank, half, pattern(bank, bank, half));
      end
    end
    for (int bank = 0; bank < LANES + 5; bank++) begin
      for (int half = 0; half < 2; half++) begin
        expect_register(bank_address(bank, 63 - bank, half), pattern(bank, 63 - bank, half) & written_bits(bank), "bank window, word past use");
        expect_register(bank_address(bank, bank, half), pattern(bank, bank, half) & written_bits(bank), "bank window, word in use");
      end
    end

    // an APB write lands after the engine's write-back: idle keeps it as written
    for (int tap = 0; tap < 90 * LANES; tap += 83) begin
      write_echo_tap(tap, 1000 + tap);
      read_echo_tap(tap, coefficient);
      if (coefficient != 1000 + tap) fail($sformatf("echo tap %0d written in idle reads %0d, expected %0d", tap, coefficient, 1000 + tap));
    end
    write_dfe_tap(5, 123456);
    read_dfe_tap(5, coefficient);
    if (coefficient != 123456) fail($sformatf("decision feedback tap 5 written in idle reads %0d", coefficient));
    for (int bank = 0; bank < LANES + 5; bank++) write_bank(bank, bank, 0, 0);

    // sticky STATUS, write 1 to clear
    status_may = 32'h0C;
    framer_valid = 1'b0;
    wait_frames(3);
    framer_valid = 1'b1;
    rx_pull = 5;
    wait_frames(3);
    extra_tx = next_tx + 40;
    wait_frames(3);
    tx_skip = 3;
    wait_frames(6);
    rx_skip = 4;
    wait_frames(8);
    tx_skip = 2;
    wait_frames(6);
    read_status(data);
    if (data[5:0] !== 6'b001111) fail($sformatf("STATUS reads %02h after early strobes, an idle framer and FIFO runs, expected 0F", data));
    clear_status(32'h0000_0011);
    status_may = 32'h0E;
    read_status(data);
    clear_status(32'h0000_0002);
    read_status(data);
    clear_status(32'hFFFF_FFFF);
    status_may = 0;
    wait_frames(4);
    read_status(data);

    // ERROR_POWER clears on a phase change
    read_register(ERROR_POWER, previous);
    write_control(1, 1'b0);
    wait_frames(2);
    read_register(ERROR_POWER, data);
    if (previous < 32'd100000 || data > previous / 4)
      fail($sformatf("ERROR_POWER %0d before and %0d right after a phase change, expected a large value cleared", previous, data));
    expect_control("echo training", data);
    if (data !== 32'h0000_0401) fail($sformatf("CTRL reads %08h in echo training, expected 00000401", data));

    // in echo training an APB write is kept and adapted on top
    write_register(STEP, step_word(9, 0, 0, 0, 0));
    wait_frames(10);
    write_echo_tap(5, 262144);
    wait_frames(3);
    read_echo_tap(5, coefficient);
    if (coefficient == 262144 || coefficient < 262144 - 30000 || coefficient > 262144 + 30000)
      fail($sformatf("echo tap 5 written to 262144 in training reads %0d three frames later", coefficient));

    // the Viterbi bank wakes for an access in training
    write_bank(BANK_VITERBI, 5, 1, 32'hCAFE_0005);
    expect_register(bank_address(BANK_VITERBI, 5, 1), 32'hCAFE_0005, "Viterbi bank in training");

    // With the strobes stopped the passes stand still, and a coefficient
    // write keeps the transmit sample or past output that training left
    // beside it, whatever the write carries in those bits.
    line_running = 1'b0;
    wait_cycles(300);
    read_bank(0, 3, 1, previous);
    if (previous[10:0] == 0) fail("echo tap 7 holds no transmit sample after training");
    write_bank(0, 3, 1, {21'(-70001), ~previous[10:0]});
    expect_register(bank_address(0, 3, 1), {21'(-70001), previous[10:0]}, "echo tap written in training");
    read_bank(BANK_PRECODER, 5, 0, previous);
    if (previous[13:0] == 0) fail("precoder tap 11 holds no past output after training");
    write_bank(BANK_PRECODER, 5, 0, {18'(-1234), ~previous[13:0]});
    expect_register(bank_address(BANK_PRECODER, 5, 0), {18'(-1234), previous[13:0]}, "precoder tap written in training");
    write_control(0, 1'b0);

    // APB during the clearing pass
    reset_core(4);
    wait_cycles(20);
    pclk_tick();
    refused_access(1'b1, STEP, 32'h0000_0077, "write in the clearing pass");
    wait_core_ready();
    expect_register(STEP, STEP_RESET, "write in the clearing pass has no effect");
    expect_banks_clear("after rst_n");

    // Without receive strobes the banks sit in their hold, which is free,
    // and registers need no frame at all.
    line_running = 1'b0;
    wait_cycles(300);
    apb_wait_limit = 200;
    expect_register(FFE_COEF + 8, 32'h0008_0000, "FFE_COEF with no receive strobes");
    for (int bank = 0; bank < LANES + 5; bank += 3) begin
      write_bank(bank, 20, 1, pattern(bank, 20, 1));
      expect_register(bank_address(bank, 20, 1), pattern(bank, 20, 1) & written_bits(bank), "bank access with no receive strobes");
    end
`ifdef GUARD
    run_guard();
`endif
  endtask

  task automatic run_latency();
    logic [31:0] data;
    power_up();
    framer_counting = 1'b1;
    far_counting = 1'b1;
    warm_start(-60.0, 200, -150);
`ifdef GUARD
    guard_in_data(2, 15);
`endif
    wait_frames(120);

    // Longer frames, then the transmit strobe moved late. It stays before
    // the receive strobe, so the echo keeps its alignment.
    rx_period = 131.0;
    wait_frames(80);
    tx_phase = -5.0;
    wait_frames(80);
    rx_period = 96.0;
    wait_frames(80);
    read_status(data);
    note($sformatf("%0d transmit frames, %0d decoded symbols checked at latency 36", tx_frames, rx_checked));
    if (rx_checked < 300) fail($sformatf("only %0d decoded symbols checked", rx_checked));
`ifdef GUARD
    expect_impulse(1, "impulses in data mode");
`endif
  endtask

  task automatic run_loop();
    logic [31:0] data;
    power_up();
    warm_start(29.0, 200, 5);
`ifdef GUARD
    guard_in_data(1, 30);
`endif
    wait_frames(50);
    clear_status(32'h3F);

    rx_period = 96.559;
    wait_frames(300);
    rx_period = 268.5;
    wait_frames(120);
    rx_period = 98.0;
    rx_jitter = 2.0;
    wait_frames(200);
    read_status(data);
    expect_error_power_below(6400, "strobe spacings 96/97, 268/269 and jitter");

    rx_jitter = 0.0;
    rx_period = 97.0;
    wait_frames(20);
    rx_pull = 7;
    wait_frames(40);
    read_status(data);
    if (!data[RX_EARLY]) fail("STATUS.RX_EARLY not set after an early receive strobe");
    clear_status(32'h1);
    rx_pull = 1;
    wait_frames(60);
    read_status(data);
    expect_error_power_below(6400, "early strobes");
    note($sformatf("%0d decoded symbols checked", rx_checked));
`ifdef GUARD
    expect_impulse(1, "impulses in data mode");
    set_guard(0);
`endif

    // Back to equalizer training at both ends, with adaptation stopped,
    // which re-arms the marker detector. Our own marker is cut short once.
    // The far end's marker comes back with one decision error in it, and
    // receive phase 3 still starts on the frame after element 52.
    write_register(STEP, 0);
    leave_data(2, 2, 10);
    wait_frames(FAR_DELAY + 20);
    write_control(3, 1'b0);
    wait_frames(20);
    write_control(2, 1'b0);
    wait_frames(5);
    write_control(3, 1'b0);
    marker_error_element = 2;
    far_phase(rx_frames + 10, 3);
    marker_error_element = 0;
    wait_receive_data();
    wait_frames(40);

    // With one more miss the marker is not found.
    leave_data(2, 2, 10);
    wait_frames(FAR_DELAY + 20);
    write_control(3, 1'b0);
    marker_error_element = 2;
    marker_miss_element = 30;
    far_phase(rx_frames, 3, 1'b1);
    marker_error_element = 0;
    marker_miss_element = 0;
    wait_frames(FAR_DELAY + MARKER_LENGTH + DECISION_DELAY + 10);
    expect_control("after a far-end marker with four misses", data);
    if (data !== 32'h0000_0903) fail($sformatf("CTRL reads %08h after a far-end marker with four misses, expected 00000903", data));

    // A far end whose marker loses ten elements on the line is not
    // received as data either, and its data shows in ERROR_POWER.
    far_phase(rx_frames, 2);
    wait_frames(FAR_DELAY + 20);
    far_mute_from = rx_frames + 20;
    far_mute_until = rx_frames + 30;
    far_phase(rx_frames, 3, 1'b1);
    wait_frames(FAR_DELAY + MARKER_LENGTH + DECISION_DELAY + DECODER_HOLD + 20);
    expect_control("after a broken far-end marker", data);
    if (data !== 32'h0000_0903) fail($sformatf("CTRL reads %08h after a broken far-end marker, expected 00000903", data));
    read_register(ERROR_POWER, data);
    note($sformatf("far end in data after a broken marker: ERROR_POWER %0d", data));
    if (data < 32'd1000000) fail($sformatf("ERROR_POWER %0d with the far end's data missed, expected over 1000000", data));
  endtask

  localparam int SHIFTED_TAPS = 48;

  task automatic run_phase_sweep();
    logic [31:0] data;
    longint before_checked;
    int equalizer[32];
    int canceller[SHIFTED_TAPS];
    power_up();
    framer_counting = 1'b1;
    rx_period = 96.559;
    warm_start(-2.0, 200, 40);
    wait_frames(40);
    clear_status(32'h3F);

    // transmit strobe before the receive strobe, up to its cycle
    tx_phase_step = 0.01;
    tx_phase_limit = -0.015;
    for (int i = 0; i < 4; i++) begin
      wait_frames(50);
      expect_error_power_below(6400, $sformatf("transmit phase %0.2f", tx_phase));
    end
    before_checked = rx_checked;
    read_equalizer(equalizer);

    // Once the transmit strobe passes the receive strobe, every receive
    // sample hears one transmit sample less, so the echo moves by one tap.
    // The canceller stands still in echo training while the strobe crosses,
    // and then its trained taps move up by one, as far as the equalizer's
    // span reaches. The equalizer gets back the taps that echo training
    // reloaded, and equalizer training settles the rest.
    for (int i = 0; i < SHIFTED_TAPS; i++) read_echo_tap(i, canceller[i]);
    write_register(STEP, step_word(0, 6, 0, 8, 11));
    leave_data(1, 2, 10);
    tx_phase_limit = 1.005;
    while (tx_phase < 1.0) wait_frames(1);
    wait_frames(2);
    read_status(data);
    for (int i = 0; i <= SHIFTED_TAPS; i++) write_echo_tap(i, i == 0 ? 0 : canceller[i - 1]);
    for (int j = 0; j < 32; j++) write_register(FFE_COEF + 16'(4 * j), 32'(equalizer[j]));
    write_register(STEP, step_word(6, 6, 0, 8, 11));
    write_control(2, 1'b0);
    wait_frames(200);
    enter_data(step_word(6, 6, 0, 8, 0), -30);
    wait_receive_data();
    wait_frames(40);

    // transmit strobe after the receive strobe
    tx_phase_limit = 2.0;
    for (int i = 0; i < 4; i++) begin
      wait_frames(50);
      expect_error_power_below(6400, $sformatf("transmit phase %0.2f", tx_phase));
    end
    read_status(data);
    note($sformatf("transmit phase swept to %0.2f; %0d decoded symbols checked before the receive strobe, %0d after",
                   tx_phase, before_checked, rx_checked - before_checked));
    if (before_checked < 150 || rx_checked - before_checked < 100)
      fail($sformatf("%0d and %0d decoded symbols checked before and after the receive strobe", before_checked, rx_checked - before_checked));
  endtask

  // Echo training from zero taps against an echo 20 dB over the far end.
  // The transmit strobe comes before the receive strobe, so each sample
  // hears the newest transmit sample at echo path tap 0, and FFE_COEF[0]
  // passes that lag-zero echo on to z two frames later, where only echo
  // canceller tap 0 can meet it.
  localparam longint FAR_POWER = 21_800_000;
  localparam real ECHO_TRAIN_PHASE = -3.0;
  // FFE_COEF[0] at a quarter of FFE_COEF[2] keeps the largest canceller tap
  // (tap 3, 928,426) inside its 21 bits.
  localparam int FFE_PRECURSOR = FFE_GAIN / 4;

  task automatic echo_training(input bit mod_train, output logic [31:0] trained, output logic [31:0] residual);
    power_up();
    start_line_now(ECHO_TRAIN_PHASE);
    wait_frames(2);
    write_register(STEP, step_word(10, 0, 0, 0, 0));
    write_control(1, mod_train);
    wait_frames(3);
    write_register(FFE_COEF + 0, FFE_PRECURSOR);
    write_register(FFE_COEF + 8, FFE_GAIN);
    wait_frames(2000);
    write_register(STEP, step_word(9, 0, 0, 0, 0));
    wait_frames(2000);
    read_register(ERROR_POWER, trained);

    // residual with every step at zero and the training slicer
    write_register(STEP, 0);
    write_control(2, 1'b0);
    wait_frames(300);
    read_register(ERROR_POWER, residual);
    note($sformatf("ERROR_POWER %0d after echo training, %0d with the training slicer and adaptation stopped", trained, residual));
  endtask

  // Tap i meets echo path tap i - j through FFE_COEF[j], for j = 0 and 2.
  function automatic int echo_expected(int tap);
    real sum = 0.0;
    if (tap < 9) sum += echo_path[tap] * real'(FFE_PRECURSOR);
    if (tap >= 2 && tap < 11) sum += echo_path[tap - 2] * real'(FFE_GAIN);
    return int'($floor(sum / 4.0 + 0.5));
  endfunction

  task automatic run_echo_startup();
    logic [31:0] trained;
    logic [31:0] residual;
    int coefficient;
    string taps = "";
    echo_training(1'b0, trained, residual);
    if (longint'(trained) > FAR_POWER * 3 / 2) fail($sformatf("ERROR_POWER %0d after echo training, expected at most %0d", trained, FAR_POWER * 3 / 2));
    if (longint'(residual) > FAR_POWER) fail($sformatf("residual ERROR_POWER %0d, expected at most %0d", residual, FAR_POWER));
    // within 5% of the largest tap
    for (int tap = 0; tap < 14; tap++) begin
      read_echo_tap(tap, coefficient);
      taps = {taps, $sformatf(" %0d", coefficient)};
      if (coefficient < echo_expected(tap) - 46000 || coefficient > echo_expected(tap) + 46000)
        fail($sformatf("echo canceller tap %0d is %0d after training, expected %0d", tap, coefficient, echo_expected(tap)));
    end
    note($sformatf("echo canceller taps 0 to 13:%s", taps));
  endtask

  task automatic run_echo_modulo();
    logic [31:0] trained;
    logic [31:0] residual;
    echo_training(1'b1, trained, residual);
    if (longint'(residual) < FAR_POWER * 10)
      fail($sformatf("residual ERROR_POWER %0d after training with CTRL.MOD_TRAIN, expected over %0d", residual, FAR_POWER * 10));
  endtask

  task automatic run_retrain();
    logic [31:0] data;
    int first[1:4];
    int again[1:4];
    int second[1:4];
    int equalizer[32];
    int reloaded[32];
    longint first_checked;
    power_up();

    // We enter data first and the far end 300 frames later. Once our marker
    // is out, we send data while our receiver still trains.
    train_start(53.0, 200);
    enter_data(step_word(6, 6, 0, 8, 0), 300);
    expect_main_tap("first training", equalizer);
    wait_frames(250);
    expect_control("waiting for the far end's marker", data);
    if (data !== 32'h0000_0903) fail($sformatf("CTRL reads %08h while we wait for the far end's marker, expected 00000903", data));
    read_register(ERROR_POWER, data);
    note($sformatf("waiting for the far end's marker: ERROR_POWER %0d", data));
    if (data == 0 || data > 6400) fail($sformatf("ERROR_POWER %0d while we wait for the far end's marker, expected 1 to 6400", data));
    wait_receive_data();
    wait_frames(250);
    expect_error_power_below(6400, "first data period");

    // The taps stand still in data mode and read over a woken clock. The
    // value sent to the far end was read in training, and the last training
    // update may still land after that read, so two data-mode reads are
    // compared with each other.
    for (int j = 1; j <= 4; j++) read_dfe_tap(j, first[j]);
    wait_frames(50);
    for (int j = 1; j <= 4; j++) begin
      read_dfe_tap(j, again[j]);
      if (again[j] != first[j])
        fail($sformatf("decision feedback tap %0d changed in data mode: %0d, then %0d", j, first[j], again[j]));
    end
    expect_main_tap("first data period", equalizer);
    first_checked = rx_checked;

    // Echo training reloads the equalizer, and we put back the taps it had.
    // The canceller stands still until then, because every tap would take
    // the equalizer's missing gain as error. Echo training sees the far
    // end's intersymbol interference as noise, so the canceller then takes
    // a small step until decision feedback is back. The far end follows us
    // into echo training 30 frames later, and into equalizer training 60
    // frames after us.
    write_register(STEP, step_word(0, 6, 0, 8, 11));
    leave_data(1, 1, 30);
    wait_frames(2);
    read_equalizer(reloaded);
    for (int j = 0; j < 32; j++)
      if (reloaded[j] != (j == 2 ? 524288 : 0))
        fail($sformatf("FFE_COEF[%0d] reads %0d after entering echo training, expected %0d", j, reloaded[j], j == 2 ? 524288 : 0));
    expect_control("echo training after data", data);
    if (data !== 32'h0000_0401) fail($sformatf("CTRL reads %08h in echo training after data, expected 00000401", data));
    for (int j = 0; j < 32; j++) write_register(FFE_COEF + 16'(4 * j), 32'(equalizer[j]));
    write_register(STEP, step_word(4, 6, 0, 8, 11));
    wait_frames(40);
    write_register(STEP, step_word(6, 6, 0, 8, 11));
    write_control(2, 1'b0);
    far_phase(rx_frames + 60, 2);

    // After the small echo steps the canceller needs about 700 frames of
    // training to settle again; 250 left the second data period's error
    // power near 7,100. This time the far end enters data 200 frames before
    // us, and our receiver goes on adapting in data mode.
    wait_frames(500);
    enter_data(step_word(6, 6, 0, 8, 0), -200);
    wait_receive_data();
    expect_main_tap("second training", equalizer);
    wait_frames(250);
    expect_error_power_below(6400, "second data period");
    expect_control("second data period", data);
    if (data !== 32'h0000_0D03) fail($sformatf("CTRL reads %08h in data at both ends, expected 00000D03", data));
    expect_main_tap("second data period", equalizer);
    for (int j = 1; j <= 4; j++) read_dfe_tap(j, second[j]);
    read_status(data);
    note($sformatf("decision feedback taps 1 to 3: %0d %0d %0d, then %0d %0d %0d", first[1], first[2], first[3], second[1], second[2], second[3]));
    note($sformatf("decoded symbols checked at latency 36: %0d in the first data period, %0d in the second", first_checked, rx_checked - first_checked));
    if (first_checked < 150 || rx_checked - first_checked < 150)
      fail($sformatf("%0d and %0d decoded symbols checked in the two data periods, expected at least 150 each", first_checked, rx_checked - first_checked));
  endtask

  // The equalizer follows gain drift with a time constant of about 10^5
  // symbols at FFE_DATA 8, and a faster step loses lock through the echo on
  // its input. A run this short therefore drops the far-end gain by 0.1 dB,
  // which keeps lock, and checks that FFE_COEF[2] moves up to meet it.
  task automatic run_gain_track();
    logic [31:0] data;
    int previous;
    int after;
    power_up();
    warm_start(41.0, 200, 10);
    wait_frames(500);
    read_register(FFE_COEF + 8, data);
    previous = $signed(data[20:0]);
    for (int i = 1; i <= 1000; i++) begin
      far_gain = 10.0 ** (-0.1 * real'(i) / 1000.0 / 20.0);
      wait_frames(1);
    end
    wait_frames(2000);
    read_register(FFE_COEF + 8, data);
    after = $signed(data[20:0]);
    note($sformatf("FFE_COEF[2] %0d before and %0d after a 0.1 dB gain drop; %0d decoded symbols checked", previous, after, rx_checked));
    if (after < previous + 60) fail($sformatf("FFE_COEF[2] moved from %0d to %0d, expected a rise of at least 60", previous, after));
    expect_error_power_below(16000, "after the gain drop");
  endtask

  task automatic run_fifo_framer();
    logic [31:0] data;
    logic [31:0] tap_word;
    power_up();
    warm_start(45.0, 200, -10);
    wait_frames(50);
    clear_status(32'h3F);

    // framer without a symbol
    framer_gap_every = 4;
    wait_frames(60);
    framer_gap_every = 0;
    framer_valid = 1'b1;
    wait_frames(3);
    read_status(data);
    if (!data[TX_IDLE]) fail("STATUS.TX_IDLE not set after ready cycles without fr_tx_valid");
    clear_status(32'h10);

    // framer not ready
    rx_drop_every = 4;
    wait_frames(60);
    rx_drop_every = 0;
    rx_ready_low = 1'b0;
    wait_frames(3);
    read_status(data);
    if (!data[RX_DROP]) fail("STATUS.RX_DROP not set after fr_rx_valid with fr_rx_ready low");
    clear_status(32'h20);

    // decision feedback bank in data mode; the tap keeps its decision
    read_bank(BANK_DFE + 1, 17, 1, tap_word);
    if (tap_word[4:0] == 0) fail("decision feedback tap 100 holds no decision after training");
    write_dfe_tap(100, 4242);
    read_status(data);
    expect_register(bank_address(BANK_DFE + 1, 17, 1), {27'(4242), tap_word[4:0]}, "decision feedback bank in data mode");
    read_status(data);
    note($sformatf("%0d decoded symbols checked before the FIFO runs", rx_checked));

    // FIFO empty and full; the echo path loses its alignment from here on,
    // and z reaches four frames back, so the last samples are not checked
    rx_compare = 1'b0;
    for (longint n = rx_frames - 6; n < rx_frames; n++) far_check[n % RING] = 1'b0;
    tx_skip = 3;
    wait_frames(6);
    status_must |= 1 << FIFO_EMPTY;
    read_status(data);
    rx_skip = 5;
    wait_frames(8);
    status_must |= 1 << FIFO_FULL;
    read_status(data);
    tx_skip = 2;
    wait_frames(6);
    clear_status(32'h0C);
    status_may = 0;
    wait_frames(20);
    read_status(data);

    // an early transmit strobe is ignored
    extra_tx = next_tx + 30;
    wait_frames(4);
    read_status(data);
  endtask

  // ---------------------------------------------------------------------
  // comparison with the reference model

`include "model_match.svh"

  // The model's sessions one after another, each from both resets: the
  // base session at 96 and at the mixed spacing, which holds 96, 97, 268
  // and 269 cycles a frame, and in the guard revision the guard session
  // with its impulses and thresholds.
  task automatic run_match();
    scripted = 1'b1;
    watchdog_us = int'($realtime / 1000.0) + 20000;
    play_script("tests/cases/match_session.hex", 96);
    play_script("tests/cases/match_session.hex", MIXED_SPACING);
`ifdef GUARD
    play_script("tests/cases/match_guard.hex", MIXED_SPACING);
`endif
    scripted = 1'b0;
  endtask

`ifdef GUARD
  // ---------------------------------------------------------------------
  // impulse-noise guard

  task automatic set_guard(input int threshold);
    write_register(GUARD, 32'(threshold));
  endtask

  task automatic expect_impulse(input bit expected, input string what);
    logic [31:0] data;
    read_register(STATUS, data);
    if (data[IMPULSE] !== expected) fail($sformatf("%s: STATUS.IMPULSE reads %b, expected %b", what, data[IMPULSE], expected));
  endtask

  // The guard on in data mode, with impulses of half a level on the line.
  // The data-mode slicer keeps the error within a level, so only
  // thresholds 1 and 2 guard there, and the decoder rides through.
  task automatic guard_in_data(input int threshold, input int impulses);
    status_may |= 32'h1 << IMPULSE;
    set_guard(threshold);
    for (int k = 0; k < impulses; k++) begin
      disturbed_sample.push_back(rx_frames + 20 + 23 * k);
      disturbance.push_back(k % 2 ? 0.5 : -0.5);
    end
  endtask

  // size of a 16-bit error in quarter levels, and the guard's decision
  function automatic int error_quarters(int error);
    return error >= 0 ? error >>> 4 : (-error - 1) >>> 4;
  endfunction

  function automatic bit guarded(int error, int threshold);
    return threshold != 0 && error_quarters(error) > threshold;
  endfunction

  // With zero echo and feedback taps and FFE_COEF[2] at 1.0, z[n] is
  // x[n - 4] exactly. The training slicer's error is then x - 1024 for
  // x >= 0 and x + 1024 below, and the data-mode slicer's is x - 64 for x
  // from 0 to 127.
  function automatic int sample_for(int error, bit modulo);
    if (modulo) return 64 + error;
    return error >= -1024 ? error + 1024 : error - 1024;
  endfunction

  // Frames one at a time with the line stopped. Each forced sample carries
  // the error that it gives four frames later and the threshold to hold
  // then, which is written just before that frame. After every frame
  // STATUS.IMPULSE must show whether that frame was guarded, and while
  // guard_clearing is set it is cleared for the next.
  localparam int NOT_CHECKED = 1 << 20;
  int guard_errors[$];
  int guard_thresholds[$];
  int threshold_now = 0;
  bit guard_clearing = 1'b1;
  bit impulse_held = 1'b0;
  int guard_frames = 0;
  int guard_hits = 0;

  task automatic guard_frame(input int sample, input int error, input int threshold);
    logic [31:0] data;
    int sliced = NOT_CHECKED;
    int due;
    bit expected;
    forced_next.push_back(sample);
    guard_errors.push_back(error);
    guard_thresholds.push_back(threshold);
    if (guard_errors.size() > DECISION_DELAY) begin
      sliced = guard_errors.pop_front();
      due = guard_thresholds.pop_front();
      if (due != threshold_now) begin
        set_guard(due);
        threshold_now = due;
      end
    end

    rx_plan.push_back(cycle + 20);
    tx_plan.push_back(cycle + 57);
    while (rx_plan.size() > 0 || tx_plan.size() > 0) @(posedge clk);
    wait_cycles(40);
    read_status(data);
    if (sliced != NOT_CHECKED) begin
      expected = guarded(sliced, threshold_now);
      impulse_held |= expected;
      guard_frames++;
      if (expected) guard_hits++;
      if (data[IMPULSE] !== impulse_held)
        fail($sformatf("receive frame %0d, error %0d (%0d quarter levels) against THRESHOLD %0d: STATUS.IMPULSE reads %b, expected %b",
                       rx_frames - 1, sliced, error_quarters(sliced), threshold_now, data[IMPULSE], impulse_held));
    end else begin
      impulse_held = data[IMPULSE];
    end
    if (guard_clearing && data[IMPULSE]) begin
      clear_status(32'h1 << IMPULSE);
      impulse_held = 1'b0;
    end
  endtask

  task automatic guard_error(input int error, input int threshold, input bit modulo);
    guard_frame(sample_for(error, modulo), error, threshold);
  endtask

  // every error in the list against one threshold
  task automatic guard_errors_at(input int threshold, input bit modulo, input int errors[$]);
    foreach (errors[i]) guard_error(errors[i], threshold, modulo);
  endtask

  // training slicer, quarter levels equal to the threshold and one more
  task automatic guard_edges(input int threshold);
    guard_errors_at(threshold, 1'b0, '{16 * threshold + 15, 16 * threshold + 16, -16 * threshold - 16, -16 * threshold - 17, 0});
  endtask

  // Both sides of the compare at each sign: quarter levels equal to the
  // threshold do not guard, one more does. Thresholds 21 and 42 between
  // them hold every bit at 0 and at 1, and errors of 64 and more quarter
  // levels reach the compare's upper bits.
  task automatic guard_boundaries();
    logic [31:0] data;
    line_running = 1'b0;
    forcing = 1'b1;
    forced_base = 1024;
    wait_cycles(300);
    guard_frames = 0;
    guard_hits = 0;
    repeat (DECISION_DELAY) guard_frame(1024, NOT_CHECKED, 0);

    // idle: off at 0, and a silent line (-1024, 63 quarter levels)
    guard_errors_at(0, 1'b0, '{0, 31743, -31744, -1024, 1024});
    guard_errors_at(62, 1'b0, '{-1024, 0, -1024});
    guard_errors_at(63, 1'b0, '{-1024, 1023, 1024, -1025, 16384, 31743, -31744, 0});
    guard_errors_at(1, 1'b0, '{0, 15, 16, 31, 32, -16, -17, -32, -33, 1024, -1040});

    // With FFE_COEF[2] just under 2.0, samples of -32768 and 32767 give
    // errors beyond 16 bits, which the slicer clips. The samples in flight
    // across each coefficient write are not checked.
    repeat (DECISION_DELAY) guard_frame(1024, NOT_CHECKED, 63);
    write_register(FFE_COEF + 8, 32'h000F_FFFF);
    guard_frame(512, 0, 63);
    guard_frame(-32768, -32768, 63);
    guard_frame(512, 0, 63);
    guard_frame(32767, 32767, 63);
    guard_frame(512, 0, 63);
    repeat (DECISION_DELAY) guard_frame(512, NOT_CHECKED, 63);
    write_register(FFE_COEF + 8, 32'h0008_0000);

    // echo and equalizer training, every step at 0
    write_register(STEP, 0);
    write_control(1, 1'b0);
    guard_edges(40);
    guard_edges(21);
    write_control(2, 1'b0);
    guard_edges(42);

    // A marker at the slicer takes the receiver into data mode, where every
    // frame's sample is known too. Frame s, the first of receive phase 3,
    // slices the sample after element 52, and the bits stay undelivered
    // until frame s + 32, long before which the phase is left again.
    for (int i = 1; i <= MARKER_LENGTH; i++) guard_frame(64 * marker_level(i), 0, 2);
    guard_errors_at(2, 1'b1, '{0, 47, 48, -48, -49, 63, -64});
    guard_errors_at(1, 1'b1, '{31, 32, -32, -33, 0});
    guard_errors_at(3, 1'b1, '{63, -64});
    read_register(CTRL, data);
    if (data[11:10] != 2'd3) fail($sformatf("CTRL reads %08h after a marker at the slicer, expected RX_PHASE 3", data));
    guard_errors_at(0, 1'b1, '{-64, 0, 0, 0, 0});
    write_control(0, 1'b0);
    repeat (DECISION_DELAY) guard_frame(1024, 0, 0);
    note($sformatf("guard compare: %0d frames checked, %0d guarded", guard_frames, guard_hits));
  endtask

  // IMPULSE is sticky and only a 1 in bit 6 clears it
  task automatic guard_sticky();
    guard_clearing = 1'b0;
    guard_errors_at(8, 1'b0, '{400, 0, 0, 0, 0, 0, 0, 0, 0});
    clear_status(~(32'h1 << IMPULSE));
    guard_errors_at(8, 1'b0, '{0, 0});
    clear_status(32'h1 << IMPULSE);
    impulse_held = 1'b0;
    guard_errors_at(8, 1'b0, '{0, 0, 0, 0, 0, 0, 0, 0});
    guard_clearing = 1'b1;
  endtask

  // The same-cycle rule, from the pins. Every trial starts in the same
  // phase of clk against pclk, so its STATUS access reaches the core in the
  // same cycle, and the strobe that makes the event moves one cycle at a
  // time against it. With the event k cycles after its strobe, the last
  // offset at which a read still sees a bit is S - k - 1, and the first at
  // which the bit outlasts a clear in cycle L is L - k, or L - k + 1 where
  // the clear wins a tie. The difference of the two offsets is free of k,
  // so IMPULSE must show the same difference as RX_EARLY. Both bits are
  // taken to be read and cleared through the same register.
  longint trial_period = 0;
  longint trial_start = 0;

  task automatic sticky_trial(input int bit_index, input bit clearing, input int offset, output bit set);
    logic [31:0] data;
    longint at;
    trial_start += trial_period;
    at = trial_start + offset;
    if (cycle + 10 > at - 400) fail($sformatf("sticky trial at cycle %0d planned too late", trial_start));

    // five frames, the first sample guarded in the last, or an early strobe
    if (bit_index == IMPULSE) begin
      forced_next.push_back(1024 + 400);
      for (int k = 4; k >= 0; k--) begin
        rx_plan.push_back(at - 100 * k);
        tx_plan.push_back(at - 100 * k + 37);
      end
    end else begin
      rx_plan.push_back(at - 60);
      tx_plan.push_back(at - 23);
      rx_plan.push_back(at);
      tx_plan.push_back(at + 77);
    end

    while (cycle < trial_start) @(posedge clk);
    if (clearing) begin
      write_register(STATUS, 32'h1 << bit_index);
    end else begin
      read_register(STATUS, data);
      set = data[bit_index];
    end
    while (rx_plan.size() > 0 || tx_plan.size() > 0 || cycle < at + 200) @(posedge clk);
    if (clearing) begin
      read_register(STATUS, data);
      set = data[bit_index];
    end
    clear_status(32'h1 << bit_index);
  endtask

  // last offset that a read sees, or first that outlasts a clear
  task automatic sticky_edge(input int bit_index, input bit clearing, output int limit, output bit found);
    int lo = -96;
    int hi = 160;
    bit at_lo;
    bit at_hi;
    bit set;
    string name = "RX_EARLY";
    string access = "read";
    string outcome = "last seen by a read";
    if (bit_index == IMPULSE) name = "IMPULSE";
    if (clearing) begin
      access = "across a clear";
      outcome = "first kept across a clear";
    end
    sticky_trial(bit_index, clearing, lo, at_lo);
    sticky_trial(bit_index, clearing, hi, at_hi);
    found = at_lo == !clearing && at_hi == clearing;
    if (!found) begin
      fail($sformatf("STATUS.%s %s: %b with the strobe %0d cycles before the access, %b with it %0d cycles after, expected %b and %b",
                     name, access, at_lo, -lo, at_hi, hi, !clearing, clearing));
      return;
    end
    while (hi - lo > 1) begin
      int middle = (lo + hi) >>> 1;
      sticky_trial(bit_index, clearing, middle, set);
      if (set == at_lo) lo = middle;
      else hi = middle;
    end
    limit = clearing ? hi : lo;
    note($sformatf("STATUS.%s: %s at a strobe offset of %0d", name, outcome, limit));
  endtask

  // with the line stopped and quiet samples
  task automatic guard_same_cycle();
    longint clk_ps = 2 * longint'($floor(clk_period * 500.0 + 0.5));
    longint pclk_ps = longint'($floor(pclk_period * 1000.0 + 0.5));
    longint a = clk_ps;
    longint b = pclk_ps;
    int read_early;
    int clear_early;
    int read_impulse;
    int clear_impulse;
    bit found[4];
    while (b != 0) begin
      longint r = a % b;
      a = b;
      b = r;
    end
    trial_period = pclk_ps / a;
    note($sformatf("sticky trials every %0d clk cycles", trial_period));

    forced_base = 1024;
    set_guard(8);
    threshold_now = 8;
    clear_status(32'h3F | (32'h1 << IMPULSE));
    trial_start = cycle + 600;

    sticky_edge(RX_EARLY, 1'b0, read_early, found[0]);
    sticky_edge(RX_EARLY, 1'b1, clear_early, found[1]);
    sticky_edge(IMPULSE, 1'b0, read_impulse, found[2]);
    sticky_edge(IMPULSE, 1'b1, clear_impulse, found[3]);
    if (found[0] && found[1] && found[2] && found[3]) begin
      if (clear_impulse - read_impulse != clear_early - read_early)
        fail($sformatf("STATUS.IMPULSE lost an event in the cycle of its clear: %0d cycles from the last strobe offset a read sees to the first a clear keeps, against %0d for RX_EARLY",
                       clear_impulse - read_impulse, clear_early - read_early));
    end
    set_guard(0);
    threshold_now = 0;
    forcing = 1'b0;
    status_must = 0;
  endtask

  // Every echo and feedback coefficient, and the equalizer's.
  localparam int ECHO_TAPS = 90 * LANES;

  task automatic read_adaptive(output int echo[ECHO_TAPS], output int feedback[1:128], output int equalizer[32]);
    for (int i = 0; i < ECHO_TAPS; i++) read_echo_tap(i, echo[i]);
    for (int j = 1; j <= 128; j++) read_dfe_tap(j, feedback[j]);
    read_equalizer(equalizer);
  endtask

  // A bank pass holds before its last word, so after frame n every word but
  // the last carries frame n's update and the last word frame n - 1's.
  function automatic bit last_echo_word(int tap);
    return (tap % 90) / 2 == 44;
  endfunction

  function automatic bit last_feedback_word(int j);
    return ((j - 1) % 64) / 2 == 31;
  endfunction

  // How a set of taps moved in one frame: how many moved, and the least and
  // largest size of a move. In training every echo sample is +-512 and
  // every past decision +-8, so a pass that applies the scaled error es
  // moves every echo tap by exactly es and every feedback tap by 16 es.
  typedef struct {
    int moved;
    int total;
    int smallest;
    int largest;
  } moves_t;

  function automatic moves_t add_move(input moves_t moves, input int old_value, input int new_value);
    int size = new_value > old_value ? new_value - old_value : old_value - new_value;
    if (moves.total == 0 || size < moves.smallest) moves.smallest = size;
    if (moves.total == 0 || size > moves.largest) moves.largest = size;
    moves.total++;
    if (size != 0) moves.moved++;
    return moves;
  endfunction

  // all taps moved by one size, or none moved
  function automatic bit one_size(moves_t moves);
    return moves.smallest == moves.largest;
  endfunction

  function automatic string show(moves_t moves);
    if (moves.moved == 0) return $sformatf("0/%0d", moves.total);
    return $sformatf("%0d/%0d by %0d..%0d", moves.moved, moves.total, moves.smallest, moves.largest);
  endfunction

  // Frames one at a time in equalizer training, with impulses of four
  // levels on the samples that some frames take at their main tap, against
  // a threshold of 8 (2 levels). A guarded frame leaves every echo and
  // feedback coefficient as it was, while the equalizer still adapts. The
  // first two frames take a sample pushed down by 0.3 level, which makes
  // their error negative and under the threshold, so that every unit's
  // scaled error is at least one LSB and they must adapt. Two threshold
  // writes land in the middle of a pass, after the frame's decision: from
  // 0 to 8 on an impulse, which must still adapt in full, and from 8 to 0
  // on another, which must stay guarded in full.
  localparam int GUARD_STEPS = 10;
  int step_impulse[GUARD_STEPS] = '{0, 0, 0, 0, 1, 0, 1, 1, 1, 0};
  int step_threshold[GUARD_STEPS] = '{8, 8, 8, 8, 8, 8, 0, 8, 8, 0};
  int step_written[GUARD_STEPS] = '{-1, -1, -1, -1, -1, -1, 8, -1, 0, -1};

  task automatic guard_coefficients();
    int echo_before[ECHO_TAPS];
    int echo_after[ECHO_TAPS];
    int feedback_before[1:128];
    int feedback_after[1:128];
    int equalizer_before[32];
    int equalizer_after[32];
    bit hit[GUARD_STEPS];
    moves_t echo_body[GUARD_STEPS + 1];
    moves_t echo_last[GUARD_STEPS + 1];
    moves_t feedback_body[GUARD_STEPS + 1];
    moves_t feedback_last[GUARD_STEPS + 1];
    int equalizer_moved[GUARD_STEPS];
    logic [31:0] data;
    longint first;
    string line = "";

    // The trials before take a number of cycles that depends on the core's
    // timing, so the line's noise restarts here from its own seed.
    random = new(64'd3);
    reset_core(20);
    wait_core_ready();
    threshold_now = 0;
    status_may = 32'h1 << IMPULSE;
    train_start(37.0, 600);

    // RMS error under a seventh of the threshold
    read_register(ERROR_POWER, data);
    note($sformatf("equalizer training before the steps: ERROR_POWER %0d", data));
    if (data > 7056) fail($sformatf("ERROR_POWER %0d in equalizer training, expected at most 7056 before the guard steps", data));

    // echo, equalizer and feedback steps that move their taps on any error
    // of a few LSB
    write_register(STEP, step_word(9, 6, 8, 8, 11));
    first = rx_frames + DECISION_DELAY;
    for (int k = 0; k < 2; k++) begin
      disturbed_sample.push_back(first + k - DECISION_DELAY);
      disturbance.push_back(-0.3);
    end
    for (int k = 0; k < GUARD_STEPS; k++)
      if (step_impulse[k]) begin
        disturbed_sample.push_back(first + k - DECISION_DELAY);
        disturbance.push_back(4.0);
      end
    wait_frames(DECISION_DELAY);
    wait_cycles(60);
    line_running = 1'b0;
    if (rx_frames != first) fail($sformatf("line stopped after receive frame %0d, expected %0d", rx_frames - 1, first - 1));
    clear_status(32'h1 << IMPULSE);
    read_adaptive(echo_before, feedback_before, equalizer_before);

    for (int k = 0; k <= GUARD_STEPS; k++) begin
      echo_body[k] = '{0, 0, 0, 0};
      echo_last[k] = '{0, 0, 0, 0};
      feedback_body[k] = '{0, 0, 0, 0};
      feedback_last[k] = '{0, 0, 0, 0};
    end
    for (int k = 0; k < GUARD_STEPS; k++) begin
      if (step_threshold[k] != threshold_now) set_guard(step_threshold[k]);
      threshold_now = step_threshold[k];
      rx_plan.push_back(cycle + 20);
      tx_plan.push_back(cycle + 57);

      // a write that starts after the frame's decision and lands in its pass
      if (step_written[k] >= 0) begin
        while (rx_plan.size() > 0) @(posedge clk);
        wait_cycles(20);
        set_guard(step_written[k]);
        threshold_now = step_written[k];
      end
      while (rx_plan.size() > 0 || tx_plan.size() > 0) @(posedge clk);
      wait_cycles(200);

      read_register(STATUS, data);
      hit[k] = data[IMPULSE];
      clear_status(32'h1 << IMPULSE);
      read_adaptive(echo_after, feedback_after, equalizer_after);
      for (int i = 0; i < ECHO_TAPS; i++)
        if (last_echo_word(i)) echo_last[k] = add_move(echo_last[k], echo_before[i], echo_after[i]);
        else echo_body[k] = add_move(echo_body[k], echo_before[i], echo_after[i]);
      for (int j = 1; j <= 128; j++)
        if (last_feedback_word(j)) feedback_last[k] = add_move(feedback_last[k], feedback_before[j], feedback_after[j]);
        else feedback_body[k] = add_move(feedback_body[k], feedback_before[j], feedback_after[j]);
      equalizer_moved[k] = 0;
      for (int j = 0; j < 32; j++)
        if (equalizer_after[j] != equalizer_before[j]) equalizer_moved[k]++;
      echo_before = echo_after;
      feedback_before = feedback_after;
      equalizer_before = equalizer_after;
    end
    for (int k = 0; k < GUARD_STEPS; k++)
      line = {line, $sformatf("\n  frame %0d%s: echo %s, last words %s; feedback %s, last words %s; equalizer %0d/32",
                              first + k, hit[k] ? " guarded" : "", show(echo_body[k]), show(echo_last[k + 1]),
                              show(feedback_body[k]), show(feedback_last[k + 1]), equalizer_moved[k])};
    note($sformatf("taps moved by each frame's error:%s", line));

    for (int k = 0; k < GUARD_STEPS; k++) begin
      bit expected = step_impulse[k] && step_threshold[k] != 0;
      int echo_size = echo_body[k].largest;
      int feedback_size = feedback_body[k].largest / 16;
      if (hit[k] != expected)
        fail($sformatf("receive frame %0d, %0s against a threshold of %0d at its decision: STATUS.IMPULSE %b, expected %b",
                       first + k, step_impulse[k] ? "an impulse of 4 levels" : "no impulse", step_threshold[k], hit[k], expected));

      // a guarded frame moves nothing, in its pass and in its last words
      if (hit[k] && (echo_body[k].moved != 0 || feedback_body[k].moved != 0 || echo_last[k + 1].moved != 0 || feedback_last[k + 1].moved != 0))
        fail($sformatf("guarded receive frame %0d moved echo taps %s and %s in the last words, feedback taps %s and %s",
                       first + k, show(echo_body[k]), show(echo_last[k + 1]), show(feedback_body[k]), show(feedback_last[k + 1])));

      // Any other frame moves every tap of a unit by the same size, or none,
      // and the last words follow a frame later by that size. The feedback
      // step is four times the echo step (a shift of 2), so the echo's
      // scaled error is the feedback one's divided by four, rounded down.
      if (!hit[k]) begin
        if (!one_size(echo_body[k]) || !one_size(feedback_body[k]))
          fail($sformatf("receive frame %0d moved echo taps %s and feedback taps %s, expected every tap of a unit by one size",
                         first + k, show(echo_body[k]), show(feedback_body[k])));
        if (feedback_body[k].largest % 16 != 0 || (echo_size != feedback_size / 4 && echo_size != (feedback_size + 3) / 4))
          fail($sformatf("receive frame %0d moved echo taps by %0d and feedback taps by %0d, which is no common error",
                         first + k, echo_size, feedback_body[k].largest));
      end
      if (!hit[k] && k + 1 < GUARD_STEPS &&
          (echo_last[k + 1].smallest != echo_size || echo_last[k + 1].largest != echo_size ||
           feedback_last[k + 1].smallest != feedback_body[k].largest || feedback_last[k + 1].largest != feedback_body[k].largest))
        fail($sformatf("receive frame %0d moved its last words by %s (echo) and %s (feedback), expected %0d and %0d",
                       first + k, show(echo_last[k + 1]), show(feedback_last[k + 1]), echo_size, feedback_body[k].largest));
      if ((k < 2 || (step_impulse[k] && !expected)) && (echo_body[k].moved != echo_body[k].total || feedback_body[k].moved != feedback_body[k].total))
        fail($sformatf("receive frame %0d, not guarded, moved echo taps %s and feedback taps %s, expected all",
                       first + k, show(echo_body[k]), show(feedback_body[k])));
      if (hit[k] && equalizer_moved[k] == 0)
        fail($sformatf("the equalizer did not adapt on guarded frame %0d", first + k));
    end
    set_guard(0);
    threshold_now = 0;
  endtask

  // STATUS and GUARD after a core reset, then the checks above
  task automatic run_guard();
    reset_core(20);
    wait_core_ready();
    apb_wait_limit = 6000;
    expect_register(GUARD, 0, "reset value");
    expect_register(STATUS, 0, "reset value");
    status_may = 32'h1 << IMPULSE;
    threshold_now = 0;
    guard_boundaries();
    guard_sticky();
    guard_same_cycle();
    guard_coefficients();
  endtask
`endif

  // ---------------------------------------------------------------------
  // accesses with the strobes stopped

  // A register access takes about 8 pclk cycles through the handshake, and a
  // bank or FFE_COEF access up to one frame more, 35 pclk cycles at 96 clk
  // cycles a frame. The bounds double the handshake's part.
  localparam int REGISTER_WAIT = 16;
  localparam int REMOTE_WAIT = REGISTER_WAIT + 35;

  bit access_stuck = 1'b0;
  int longest_wait[2] = '{0, 0};

  function automatic bit remote_address(logic [15:0] address);
    return (address >= FFE_COEF && address < FFE_COEF + 16'h0080) || address >= BANK_BASE;
  endfunction

  function automatic string bank_name(int bank);
    if (bank < LANES) return $sformatf("echo lane %0d", bank);
    if (bank < BANK_PRECODER) return $sformatf("decision-feedback bank %0d", bank - BANK_DFE);
    if (bank < BANK_VITERBI) return $sformatf("precoder bank %0d", bank - BANK_PRECODER);
    return "Viterbi bank";
  endfunction

  function automatic string address_name(logic [15:0] address);
    int offset;
    if (address >= BANK_BASE) begin
      offset = int'(address - BANK_BASE);
      return $sformatf("%s word %0d half %0d", bank_name(offset / 'h200), (offset % 'h200) / 8, (offset / 4) % 2);
    end
    if (address >= FFE_COEF && address < FFE_COEF + 16'h0080) return $sformatf("FFE_COEF[%0d]", (address - FFE_COEF) / 4);
    case (address)
      ID: return "ID";
      CTRL: return "CTRL";
      STATUS: return "STATUS";
      STEP: return "STEP";
      GUARD: return "GUARD";
      TR_NOMINAL: return "TR_NOMINAL";
      TR_GAIN: return "TR_GAIN";
      ERROR_POWER: return "ERROR_POWER";
      FRAMES: return "FRAMES";
      default: return "an unlisted register";
    endcase
  endfunction

  function automatic string access_kind(bit write);
    if (write) return "write";
    return "read";
  endfunction

  // One access within its bound. An access left without an answer stays
  // pending in the core and holds off every later one, so the rest of the
  // section is skipped until a core reset clears it.
  task automatic quiet_access(input bit write, input logic [15:0] address, input logic [31:0] data, input string what,
                              output logic [31:0] rdata, output bit served);
    bit error;
    bit abandoned;
    int waited;
    bit remote = remote_address(address);
    int limit = remote ? REMOTE_WAIT : REGISTER_WAIT;
    rdata = '0;
    served = 1'b0;
    if (access_stuck) return;
    apb_wait_limit = limit;
    pclk_tick();
    apb_access(write, address, data, rdata, error, waited, abandoned);
    apb_wait_limit = 6000;
    if (abandoned) begin
      fail($sformatf("%s: %s of %s (%04h) had no apb_ready within %0d pclk cycles",
                     what, access_kind(write), address_name(address), address, limit));
      access_stuck = 1'b1;
      return;
    end
    if (error) fail($sformatf("%s: apb_slverr on a %s of %s (%04h)", what, access_kind(write), address_name(address), address));
    if (waited > longest_wait[remote]) longest_wait[remote] = waited;
    served = !error;
  endtask

  function automatic void expect_read(input logic [15:0] address, input logic [31:0] data, input logic [31:0] expected, input string what);
    if (data !== expected) fail($sformatf("%s: %s (%04h) reads %08h, expected %08h", what, address_name(address), address, data, expected));
  endfunction

  // Each register is read, written and read back twice, the second write
  // restoring what the first read gave, so the core resumes as it stopped.
  localparam logic [15:0] REGISTER_LIST[13] = '{ID, CTRL, STATUS, STEP, GUARD, TR_NOMINAL, TR_GAIN, ERROR_POWER, FRAMES,
                                                 16'h0024, 16'h00FC, 16'h0180, 16'h0FFC};

  // data of the first or second write and what the register then reads
  function automatic void register_write(input logic [15:0] address, input bit second, input logic [31:0] first,
                                         output logic [31:0] data, output logic [31:0] expected);
    logic [31:0] changes = '0;
    logic [31:0] junk = '0;
    case (address)
      ID: begin
        data = ~first;
        expected = ID_VALUE;
      end
      CTRL: begin
        data = first & 32'h0000_0013;
        expected = first;
      end
      // read only, and constant while no frame runs; a 0 clears no STATUS bit
      STATUS, ERROR_POWER, FRAMES: begin
        data = address == STATUS ? 32'h0 : ~first;
        expected = first;
      end
      GUARD: begin
        data = second ? 32'h0 : 32'hFFFF_FFEA;
`ifdef GUARD
        expected = second ? 32'h0 : 32'h0000_002A;
`else
        expected = 32'h0;
`endif
      end
      STEP, TR_NOMINAL, TR_GAIN: begin
        changes = address == STEP ? 32'h0005_A5A5 : address == TR_NOMINAL ? 32'h0005_5555 : 32'h0000_0A15;
        junk = address == TR_GAIN ? 32'hFFFF_E0E0 : 32'hFFF0_0000;
        data = second ? first : (first ^ changes) | junk;
        expected = second ? first : first ^ changes;
      end
      default: begin
        data = second ? 32'h0 : 32'hFFFF_FFFF;
        expected = 32'h0;
      end
    endcase
  endfunction

  task automatic quiet_registers(input string what);
    logic [31:0] first;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] rdata;
    bit served;
    foreach (REGISTER_LIST[r]) begin
      for (int op = 0; op < 5; op++) begin
        logic [15:0] address = REGISTER_LIST[r];
        bit write = op % 2 == 1;
        data = 32'(random.next());
        if (op > 0) register_write(address, op > 2, first, data, expected);
        quiet_access(write, address, data, what, rdata, served);
        if (access_stuck) return;
        if (!served || write) continue;
        if (op > 0) begin
          expect_read(address, rdata, expected, what);
          continue;
        end
        first = rdata;
        if (address == ID) expect_read(address, rdata, ID_VALUE, what);
        if (address == GUARD || address >= 16'h0024) expect_read(address, rdata, 32'h0, what);
        if (address == CTRL && rdata[1:0] != 2'(phase_now)) fail($sformatf("%s: CTRL reads %08h, expected PHASE %0d", what, rdata, phase_now));
      end
    end
  endtask

  function automatic logic [20:0] equalizer_pattern(int j);
    return 21'(j * 40503 + 7919) ^ 21'h15_5A5A;
  endfunction

  // FFE_COEF program: read every tap, write [31] down to [0] with junk above
  // bit 20, and read them back sign-extended; then, if asked, write back what
  // was read and read that back. The check after the strobes reads the
  // written taps alone.
  localparam int EQUALIZER_WRITE = 0;
  localparam int EQUALIZER_RESTORE = 1;
  localparam int EQUALIZER_CHECK = 2;

  task automatic quiet_equalizer(input string what, input int mode);
    logic [31:0] taps[32];
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] rdata;
    bit served;
    int first = mode == EQUALIZER_CHECK ? 2 : 0;
    int last = mode == EQUALIZER_RESTORE ? 4 : 2;
    for (int i = 32 * first; i < 32 * (last + 1); i++) begin
      int part = i / 32;
      int j = part % 2 == 1 ? 31 - i % 32 : i % 32;
      logic [15:0] address = FFE_COEF + 16'(4 * j);
      data = part == 1 ? {11'(random.next()), equalizer_pattern(j)} : part == 3 ? taps[j] : 32'(random.next());
      expected = part == 2 ? 32'(signed'(equalizer_pattern(j))) : taps[j];
      quiet_access(part % 2 == 1, address, data, what, rdata, served);
      if (access_stuck) return;
      if (!served || part % 2 == 1) continue;
      if (part == 0) taps[j] = rdata;
      else expect_read(address, rdata, expected, what);
    end
  endtask

  // ---------------------------------------------------------------------
  // bank halves watched from hold to hold

  // what each pass does to a half
  localparam int HOLDS = 0;
  localparam int COEFFICIENT_HOLDS = 1;
  localparam int ADAPTS = 2;
  localparam int ADAPTS_LAST = 3;
  localparam int SURVIVES = 4;

  localparam int WATCH_LIMIT = 128;
  localparam int ECHO = 0;
  localparam int FEEDBACK = 1;

  typedef struct {
    int bank;
    int word;
    int half;
    int role;
    bit to_write;
    bit reference;
    bit written;
    bit written_before;
    bit posted;
    bit late;
    logic [31:0] posted_value;
    int holds;
    logic [31:0] now;
    logic [31:0] previous;
    logic [31:0] earlier;
  } watch_t;

  watch_t watched[WATCH_LIMIT];
  int watch_count = 0;
  bit pattern_writes = 1'b0;

  // scaled error of the last pass and of the one before it, echo and feedback
  int error_pass[2];
  int error_previous[2];
  bit error_known[2];
  bit error_previous_known[2];

  function automatic int last_word(int bank);
    if (bank < LANES) return 90 / 2 - 1;
    if (bank < BANK_VITERBI) return 64 / 2 - 1;
    return 63;
  endfunction

  function automatic int history_width(int bank);
    if (bank < LANES) return 11;
    if (bank < BANK_PRECODER) return 5;
    if (bank < BANK_VITERBI) return 14;
    return 0;
  endfunction

  function automatic int coefficient_of(int bank, logic [31:0] value);
    return $signed(value) >>> history_width(bank);
  endfunction

  function automatic int history_of(int bank, logic [31:0] value);
    int shift = 32 - history_width(bank);
    return $signed(value << shift) >>> shift;
  endfunction

  // an echo tap moves by round(es * t, 9), a feedback tap by es * dh * 2
  function automatic longint tap_move(int bank, int es, int history);
    if (bank < LANES) return round_shift(longint'(es) * longint'(history), 9);
    return longint'(es) * longint'(history) * 2;
  endfunction

  function automatic int saturate_coefficient(int bank, longint value);
    longint limit = longint'(1) << (31 - history_width(bank));
    if (value >= limit) return int'(limit - 1);
    if (value < -limit) return int'(-limit);
    return int'(value);
  endfunction

  function automatic void watch(int bank, int word, int half, int role, bit to_write, bit reference = 1'b0);
    watched[watch_count].bank = bank;
    watched[watch_count].word = word;
    watched[watch_count].half = half;
    watched[watch_count].role = role;
    watched[watch_count].to_write = to_write;
    watched[watch_count].reference = reference;
    watched[watch_count].written = 1'b0;
    watched[watch_count].written_before = 1'b0;
    watched[watch_count].posted = 1'b0;
    watched[watch_count].late = 1'b0;
    watched[watch_count].holds = 0;
    watch_count++;
  endfunction

  function automatic void watch_word(int bank, int word, int role, bit to_write);
    watch(bank, word, 0, role, to_write);
    watch(bank, word, 1, role, to_write);
  endfunction

  // Words 0 and 1, the last word in use and the one after it. Every word of
  // the Viterbi bank is in use, so word 31 stands in for the last.
  function automatic void watch_bank(int bank, int role, int last_role, int past_role);
    watch_word(bank, 0, role, 1'b1);
    watch_word(bank, 1, role, 1'b1);
    watch_word(bank, last_word(bank), last_role, 1'b1);
    watch_word(bank, last_word(bank) < 63 ? last_word(bank) + 1 : 31, past_role, 1'b1);
  endfunction

  // The last word of a running engine, with one half left unwritten where
  // only_half is 0 or 1, the tap before it, and words 0, 1 and past use.
  function automatic void watch_running(int bank, int only_half);
    watch(bank, last_word(bank), 0, ADAPTS_LAST, only_half != 1);
    watch(bank, last_word(bank), 1, ADAPTS_LAST, only_half != 0);
    watch(bank, last_word(bank) - 1, 1, ADAPTS, 1'b0);
    watch_word(bank, 0, ADAPTS, 1'b1);
    watch_word(bank, 1, ADAPTS, 1'b1);
    watch_word(bank, last_word(bank) + 1, HOLDS, 1'b1);
  endfunction

  function automatic int find_watched(int bank, int word, int half);
    for (int k = 0; k < watch_count; k++)
      if (watched[k].bank == bank && watched[k].word == word && watched[k].half == half) return k;
    return -1;
  endfunction

  function automatic string half_name(int k);
    return $sformatf("%s word %0d half %0d", bank_name(watched[k].bank), watched[k].word, watched[k].half);
  endfunction

  task automatic read_watched(input string what);
    logic [31:0] data;
    bit served;
    for (int k = 0; k < watch_count; k++) begin
      quiet_access(1'b0, bank_address(watched[k].bank, watched[k].word, watched[k].half), 32'(random.next()), what, data, served);
      if (!served) return;
      watched[k].earlier = watched[k].previous;
      watched[k].previous = watched[k].now;
      watched[k].now = data;
      watched[k].written_before = watched[k].written;
      watched[k].written = 1'b0;
      watched[k].holds++;
    end
  endtask

  // the data of a write: a new coefficient beside the inverse of the history
  function automatic logic [31:0] watch_data(int k);
    int bank = watched[k].bank;
    logic [31:0] mask = written_bits(bank);
    int coefficient;
    if (pattern_writes || bank == BANK_VITERBI) return pattern(bank, watched[k].word, watched[k].half) ^ {8'(k), 24'(random.next())};
    coefficient = saturate_coefficient(bank, longint'(coefficient_of(bank, watched[k].now)) + (k % 2 ? -1 : 1) * (1500 + 97 * k));
    return (32'(coefficient) << history_width(bank)) | (~watched[k].now & ~mask);
  endfunction

  // The halves to write are written first, and then every watched half is
  // read back, the halves beside the written ones too. A write changes the
  // coefficient field alone.
  task automatic write_watched(input string what);
    logic [31:0] expected[WATCH_LIMIT];
    logic [31:0] data;
    logic [31:0] rdata;
    bit served;
    for (int i = 0; i < 2 * watch_count; i++) begin
      int k = i % watch_count;
      bit write = i < watch_count;
      if (write) begin
        expected[k] = watched[k].now;
        if (!watched[k].to_write) continue;
        data = watch_data(k);
        expected[k] = (data & written_bits(watched[k].bank)) | (watched[k].now & ~written_bits(watched[k].bank));
      end else begin
        data = 32'(random.next());
      end
      quiet_access(write, bank_address(watched[k].bank, watched[k].word, watched[k].half), data, what, rdata, served);
      if (access_stuck) return;
      if (write) begin
        watched[k].written = 1'b1;
        continue;
      end
      if (served && rdata !== expected[k])
        fail($sformatf("%s: %s reads %08h after the writes, expected %08h (%s)", what, half_name(k), rdata, expected[k],
                       watched[k].written ? string'("the written coefficient beside the history as it was") : string'("as it was")));
      watched[k].now = rdata;
    end
  endtask

  // The scaled error of the pass between the last two holds, from the
  // reference taps: in training every echo sample is +-512 and every
  // decision +-8, so an echo tap moves by es and a feedback tap by 16 es.
  function automatic void measure_errors(input string what);
    for (int kind = ECHO; kind <= FEEDBACK; kind++) begin
      error_previous[kind] = error_pass[kind];
      error_previous_known[kind] = error_known[kind];
      error_known[kind] = 1'b0;
      for (int k = 0; k < watch_count; k++) begin
        int bank = watched[k].bank;
        int history = history_of(bank, watched[k].previous);
        int move = coefficient_of(bank, watched[k].now) - coefficient_of(bank, watched[k].previous);
        int es;
        if (!watched[k].reference || (bank < LANES) != (kind == ECHO) || watched[k].holds < 2) continue;
        if (kind == ECHO && history != 512 && history != -512) begin
          fail($sformatf("%s: reference %s holds the sample %0d, expected +-512", what, half_name(k), history));
          continue;
        end
        if (kind == FEEDBACK && (history == 0 || move % (2 * history) != 0)) begin
          fail($sformatf("%s: reference %s moved by %0d beside the decision %0d, which is no scaled error", what, half_name(k), move, history));
          continue;
        end
        es = kind == ECHO ? (history > 0 ? move : -move) : move / (2 * history);
        if (error_known[kind] && es != error_pass[kind])
          fail($sformatf("%s: the reference taps give scaled errors %0d and %0d for one pass", what, error_pass[kind], es));
        error_pass[kind] = es;
        error_known[kind] = 1'b1;
      end
    end
  endfunction

  // Every watched half against the hold before. A pass updates every word
  // but the last, which waits in the hold and is updated with the same
  // error after the next strobe, so it lags a frame. A write to the last
  // word in the hold lands with that word's write-back, in place of its
  // update, and the next update applies on top of it. The history field
  // shifts one tap a pass; the last word's half 0 takes that of the tap
  // before it as it stood two holds back.
  function automatic void check_watched(input string what);
    int rewritten[$];
    for (int k = 0; k < watch_count; k++) begin
      int bank = watched[k].bank;
      int kind = bank < LANES ? ECHO : FEEDBACK;
      logic [31:0] now = watched[k].now;
      logic [31:0] previous = watched[k].previous;
      int coefficient = coefficient_of(bank, now);
      int partner = -1;
      int expected = 0;
      bit known = 1'b1;
      if (watched[k].holds < 2) continue;
      case (watched[k].role)
        HOLDS: begin
          if (now !== previous) fail($sformatf("%s: %s changed from %08h to %08h, expected it to stand", what, half_name(k), previous, now));
          known = 1'b0;
        end
        COEFFICIENT_HOLDS: expected = coefficient_of(bank, previous);
        ADAPTS: begin
          known = error_known[kind];
          expected = saturate_coefficient(bank, coefficient_of(bank, previous) + tap_move(bank, error_pass[kind], history_of(bank, previous)));
        end
        ADAPTS_LAST: begin
          known = watched[k].written_before || error_previous_known[kind];
          if (watched[k].written_before) expected = coefficient_of(bank, previous);
          else expected = saturate_coefficient(bank, coefficient_of(bank, previous) + tap_move(bank, error_previous[kind], history_of(bank, previous)));
        end
        default: begin
          if (now !== previous && !(watched[k].word inside {rewritten})) rewritten.push_back(watched[k].word);
          known = 1'b0;
        end
      endcase
      if (watched[k].posted) begin
        known = 1'b1;
        expected = coefficient_of(bank, watched[k].posted_value);
      end
      if (known && coefficient != expected)
        fail($sformatf("%s: %s holds the coefficient %0d, expected %0d (%s)", what, half_name(k), coefficient, expected,
                       watched[k].posted ? string'("as written while the strobe came") :
                       watched[k].written_before ? string'("as written in the hold") : string'("the last update applied")));
      watched[k].posted = 1'b0;
      watched[k].written = watched[k].late;
      watched[k].late = 1'b0;

      // history shifts
      if (watched[k].role != ADAPTS && watched[k].role != ADAPTS_LAST) continue;
      if (watched[k].half == 1) begin
        partner = find_watched(bank, watched[k].word, 0);
        if (partner >= 0 && history_of(bank, now) != history_of(bank, watched[partner].previous))
          fail($sformatf("%s: %s holds the history %0d, expected %0d from half 0 before the pass", what, half_name(k),
                         history_of(bank, now), history_of(bank, watched[partner].previous)));
      end else if (watched[k].role == ADAPTS_LAST) begin
        partner = find_watched(bank, watched[k].word - 1, 1);
        if (partner >= 0 && watched[partner].holds >= 3 && history_of(bank, now) != history_of(bank, watched[partner].earlier))
          fail($sformatf("%s: %s holds the history %0d, expected %0d from word %0d half 1 two holds back", what, half_name(k),
                         history_of(bank, now), history_of(bank, watched[partner].earlier), watched[k].word - 1));
      end
    end
    if (rewritten.size() > 1)
      fail($sformatf("%s: %0d watched Viterbi words changed in one frame, expected at most the one of its survivor write", what, rewritten.size()));
  endfunction

  // ---------------------------------------------------------------------
  // sections of the hold_access test

  // One frame with the line stopped: the receive strobe, the transmit
  // strobe 37 cycles after it as on the line, and the pass into its hold.
  //
  // A watched half can be written as the strobe comes, offset cycles from
  // it. Depending on where it meets the bank, such a write lands in the hold
  // before the strobe, in the one free cycle between the last write-back and
  // the next pass, or, if the pass has started, in the next hold. Only the
  // last kind waits for the pass, so it completes late, and it lands with
  // the write-back after the next strobe. The others take the next update.
  int posted_early = 0;
  int posted_late = 0;

  task automatic step_frame(input int posted = -1, input int offset = 0, input string what = "");
    longint strobe = cycle + 20;
    logic [31:0] data;
    logic [31:0] rdata;
    bit served;
    extra_rx = strobe;
    extra_tx = strobe + 37;
    if (posted >= 0) begin
      data = watch_data(posted);
      while (cycle < strobe + offset) @(posedge clk);
      quiet_access(1'b1, bank_address(watched[posted].bank, watched[posted].word, watched[posted].half), data, what, rdata, served);
      watched[posted].posted = 1'b1;
      watched[posted].posted_value = data;
      watched[posted].late = cycle > strobe + 60;
      if (watched[posted].late) posted_late++;
      else posted_early++;
    end
    while (cycle <= extra_tx) @(posedge clk);
    wait_cycles(200);
  endtask

  // The line stops after a transmit strobe, so that both strobes have
  // taken the same number of frames.
  task automatic stop_line();
    @(posedge fe_tx_strobe);
    line_running = 1'b0;
    wait_cycles(400);
  endtask

  task automatic start_section();
    line_running = 1'b0;
    reset_core(20);
    wait_core_ready();
  endtask

  localparam int AFTER_RESETS = 0;
  localparam int AFTER_CORE_RESET = 1;
  localparam int ECHO_TRAINING = 2;
  localparam int EQUALIZER_TRAINING = 3;
  localparam int DATA = 4;

  localparam int POSTED_TRIALS = 24;

  localparam int BANKS = 0;
  localparam int EQUALIZER = 1;
  localparam int REGISTERS = 2;

  function automatic string section_name(int section);
    case (section)
      AFTER_RESETS: return "after both resets, no strobe yet";
      AFTER_CORE_RESET: return "after rst_n alone, no strobe yet";
      ECHO_TRAINING: return "echo training, strobes stopped";
      EQUALIZER_TRAINING: return "equalizer training, strobes stopped";
      default: return "data, strobes stopped";
    endcase
  endfunction

  // In idle every bank stands still. Echo training runs long enough that
  // echo lanes 0 to 2 hold training samples in every tap, and equalizer
  // training, with the feedback step alone, that both feedback banks hold
  // decisions in every tap. Lanes 1 and 3, and feedback bank 1, keep one
  // half of their last word unwritten.
  //
  // Two training samples side by side are often equal, so equalizer training
  // takes samples of +-250 levels with alternating signs. The echo and
  // equalizer taps stay at their reset values and the small feedback step
  // keeps the feedback sum far below the samples, so every decision
  // alternates and the two halves of a feedback word always hold opposite
  // decisions.
  function automatic void watch_section(int section);
    watch_count = 0;
    pattern_writes = section == AFTER_RESETS || section == AFTER_CORE_RESET || section == DATA;
    case (section)
      ECHO_TRAINING: begin
        for (int lane = 0; lane < LANES; lane++) watch_running(lane, lane == 1 ? 1 : lane == 3 ? 0 : -1);
        watch(0, 10, 0, ADAPTS, 1'b0, 1'b1);
        watch(0, 10, 1, ADAPTS, 1'b0, 1'b1);
        for (int bank = BANK_DFE; bank < BANK_PRECODER; bank++) watch_bank(bank, HOLDS, HOLDS, HOLDS);
      end
      EQUALIZER_TRAINING: begin
        watch_running(BANK_DFE, -1);
        watch_running(BANK_DFE + 1, 0);
        watch(BANK_DFE, 10, 0, ADAPTS, 1'b0, 1'b1);
        watch(BANK_DFE, 10, 1, ADAPTS, 1'b0, 1'b1);
        for (int lane = 0; lane < LANES; lane++) watch_bank(lane, COEFFICIENT_HOLDS, COEFFICIENT_HOLDS, HOLDS);
      end
      DATA: begin
        watch_bank(BANK_VITERBI, SURVIVES, SURVIVES, SURVIVES);
        for (int bank = BANK_DFE; bank < BANK_PRECODER; bank++) watch_bank(bank, HOLDS, HOLDS, HOLDS);
      end
      default: for (int bank = 0; bank < LANES + 5; bank++) watch_bank(bank, HOLDS, HOLDS, HOLDS);
    endcase
    if (section == ECHO_TRAINING || section == EQUALIZER_TRAINING) begin
      for (int bank = BANK_PRECODER; bank < BANK_VITERBI; bank++) watch_bank(bank, COEFFICIENT_HOLDS, COEFFICIENT_HOLDS, HOLDS);
      watch_bank(BANK_VITERBI, HOLDS, HOLDS, HOLDS);
    end
    error_known = '{1'b0, 1'b0};
    error_previous_known = '{1'b0, 1'b0};
  endfunction

  // Every section reaches its hold from a core reset, which also clears an
  // access left pending by the section before. In training the watched
  // halves are read in one hold and written in the next, so that the
  // errors of both passes around the writes are known. After the writes
  // the strobes resume, one frame at a time.
  task automatic hold_sections();
    for (int section = AFTER_RESETS; section <= DATA; section++) begin
      string what = section_name(section);
      bit training = section == ECHO_TRAINING || section == EQUALIZER_TRAINING;
      int write_hold = training ? 1 : 0;
      int parts[3] = section == AFTER_RESETS ? '{REGISTERS, EQUALIZER, BANKS} : '{BANKS, EQUALIZER, REGISTERS};
      if (section == AFTER_RESETS) power_up();
      else start_section();
      access_stuck = 1'b0;
      if (training) begin
        alternating_level = section == EQUALIZER_TRAINING ? 16000 : 0;
        start_line_now(37.0);
        wait_frames(2);
        write_register(STEP, section == ECHO_TRAINING ? step_word(10, 0, 0, 0, 0) : step_word(0, 0, 0, 0, 4));
        write_control(section == ECHO_TRAINING ? 1 : 2, 1'b0);
        wait_frames(section == ECHO_TRAINING ? 300 : 140);
      end
      if (section == DATA) begin
        warm_start(37.0, 200, 0);
        wait_frames(40);
      end
      if (section >= ECHO_TRAINING) stop_line();
      else wait_cycles(400);

      // A Viterbi bank write can change the decoded bits of the next 32
      // frames, so they are no longer compared.
      if (section == DATA) rx_compare = 1'b0;

      // In training the hold-to-hold checks go on while the last word of the
      // first engine is written as each strobe comes, from 16 cycles before
      // it to 7 after.
      watch_section(section);
      posted_early = 0;
      posted_late = 0;
      for (int hold = 0; hold <= write_hold + 2 + (training ? POSTED_TRIALS : 0); hold++) begin
        int trial = hold - write_hold - 3;
        int posted = trial < 0 ? -1 : find_watched(section == ECHO_TRAINING ? 0 : BANK_DFE, last_word(section == ECHO_TRAINING ? 0 : BANK_DFE), trial % 2);
        if (hold > write_hold) what = {section_name(section), ", then strobes"};
        if (trial >= 0) what = $sformatf("%s, a last-word write %0d cycles from the strobe", section_name(section), trial - 16);
        if (hold > 0) step_frame(posted, trial - 16, what);
        read_watched(what);
        if (access_stuck) break;
        measure_errors(what);
        check_watched(what);
        if (hold == write_hold) begin
          foreach (parts[p]) begin
            case (parts[p])
              BANKS: write_watched(what);
              EQUALIZER: quiet_equalizer(what, training || section == DATA ? EQUALIZER_RESTORE : EQUALIZER_WRITE);
              default: quiet_registers(what);
            endcase
          end
          if (access_stuck) break;
        end
        if (hold == write_hold + 2 && !training && section != DATA) quiet_equalizer(what, EQUALIZER_CHECK);
      end
      if (training && !access_stuck)
        note($sformatf("%s: %0d last-word writes as the strobe came took the next update, %0d waited for the next hold",
                       section_name(section), posted_early, posted_late));
      alternating_level = 0;
    end
  endtask

  // ---------------------------------------------------------------------
  // the equalizer against its specification

  // With the echo and feedback taps at zero from a core reset and their
  // steps at zero, z[n] is the equalizer's output alone, so the bench
  // follows the taps and ERROR_POWER exactly.
  localparam int MODEL_STEP = 8;
  longint line_first_frame = 0;

  function automatic longint sample_at(longint m);
    if (m < line_first_frame) return 0;
    return longint'($signed(rx_taken[m % RING]));
  endfunction

  function automatic int equalizer_output(int taps[32], longint n);
    longint sum = 0;
    for (int j = 0; j < 32; j++) sum += longint'(taps[j]) * sample_at(n - 2 - j);
    sum = round_shift(sum, 19);
    if (sum > 524287) return 524287;
    if (sum < -524288) return -524288;
    return int'(sum);
  endfunction

  function automatic int training_error(longint z);
    if (z > 33791) return 32767;
    if (z < -33792) return -32768;
    return int'(z >= 0 ? z - 1024 : z + 1024);
  endfunction

  function automatic int scaled_error(int error, int step);
    longint shifted;
    if (step == 0) return 0;
    shifted = step > 12 ? longint'(error) <<< (step - 12) : longint'(error) >>> (12 - step);
    if (shifted > 2047) return 2047;
    if (shifted < -2048) return -2048;
    return int'(shifted);
  endfunction

  function automatic int equalizer_update(int coefficient, int es, longint x);
    longint value = longint'(coefficient) - round_shift(longint'(es) * x, 12);
    if (value > 1048575) return 1048575;
    if (value < -1048576) return -1048576;
    return int'(value);
  endfunction

  function automatic logic [31:0] power_update(logic [31:0] power, int error);
    longint value = longint'(power) - longint'(power >> 8) + ((longint'(error) * longint'(error)) >>> 4);
    if (value > 64'hFFFF_FFFF) return 32'hFFFF_FFFF;
    return 32'(value);
  endfunction

  // Frame n: its sum takes the taps that its products used, and its pass
  // updates the taps as they stand.
  function automatic int model_frame(longint n, int product_taps[32], ref int taps[32], ref logic [31:0] power);
    int error = training_error(longint'(equalizer_output(product_taps, n)));
    int es = scaled_error(error, MODEL_STEP);
    for (int j = 0; j < 32; j++) taps[j] = equalizer_update(taps[j], es, sample_at(n - 2 - j));
    power = power_update(power, error);
    return error;
  endfunction

  // The pass before a hold has formed every product of the next frame but
  // tap 0's, which is multiplied at the strobe with the value that the
  // pass wrote. A write in the hold, to tap 0 as to any other, is therefore
  // first multiplied in the frame after next, and the next pass updates on
  // top of it. Item 0 of each stage is ERROR_POWER, items 1 to 32 the taps.
  task automatic hold_equalizer_model();
    string what = "equalizer training, FFE_COEF against the model";
    int read_taps[32];
    int taps[32];
    int product[32];
    int error = 0;
    logic [31:0] power;
    logic [31:0] rdata;
    bit served;
    start_section();
    access_stuck = 1'b0;
    write_register(STEP, 0);
    write_control(2, 1'b0);
    line_first_frame = rx_frames;
    start_line_now(37.0);
    wait_frames(30);
    write_register(STEP, step_word(0, 0, MODEL_STEP, 0, 0));
    wait_frames(3);
    chosen_samples = '{3000, -2600, 4000};
    wait_frames(3);
    stop_line();

    for (int stage = 0; stage < 6; stage++) begin
      string when = what;
      if (stage >= 3) begin
        chosen_samples.push_back(stage % 2 ? 2500 : -3100);
        step_frame();
        error = model_frame(rx_frames - 1, product, taps, power);
        product = taps;
        when = $sformatf("%s, frame %0d after the writes (error %0d)", what, stage - 2, error);
      end
      for (int item = stage == 1 ? 1 : 0; item <= 32; item++) begin
        int j = stage == 1 ? 32 - item : item - 1;
        logic [15:0] address = item == 0 ? ERROR_POWER : FFE_COEF + 16'(4 * j);
        if (stage == 1) taps[j] = j == 0 ? read_taps[0] + 300000 : read_taps[j] + (j % 2 ? -1 : 1) * (2000 + 311 * j);
        quiet_access(stage == 1, address, item == 0 ? 32'h0 : 32'(taps[j]), when, rdata, served);
        if (access_stuck) return;
        if (!served || stage == 1) continue;
        if (stage == 0 && item == 0) power = rdata;
        else if (stage == 0) read_taps[j] = $signed(rdata);
        else expect_read(address, rdata, item == 0 ? power : 32'(taps[j]), when);
      end
      if (stage == 0) product = read_taps;
    end
  endtask

  task automatic run_hold_access();
    watchdog_us = int'($realtime / 1000.0) + 5000;
    hold_sections();
    hold_equalizer_model();
    note($sformatf("longest waits beyond the first access cycle: %0d pclk cycles for a register, %0d for a bank or FFE_COEF",
                   longest_wait[0], longest_wait[1]));
  endtask

  // ---------------------------------------------------------------------
  // fe_nco_step across core resets

  function automatic void expect_nominal_step(string when);
    if (fe_nco_step !== TR_NOMINAL_RESET[19:0])
      fail($sformatf("fe_nco_step %05h %s, expected TR_NOMINAL %05h", fe_nco_step, when, TR_NOMINAL_RESET[19:0]));
  endfunction

  // In receive phase 2 with a large proportional gain the step moves every
  // frame. A core reset of 2 to 40 cycles then starts at some cycle of a
  // frame, and the step must read TR_NOMINAL from the edge of rst_n, through
  // the reset and the clearing pass.
  task automatic run_nco_reset();
    watchdog_us = int'($realtime / 1000.0) + 2000;
    power_up();
    start_line_now(37.0);
    wait_frames(2);
    for (int width = 2; width <= 40; width++) begin
      int moved = 0;
      write_register(TR_GAIN, 32'h0000_1404);
      write_control(2, 1'b0);
      for (int k = 0; k < 6; k++) begin
        wait_frames(1);
        wait_cycles(60);
        if (fe_nco_step !== TR_NOMINAL_RESET[19:0]) moved++;
      end
      if (moved == 0) fail($sformatf("fe_nco_step stayed at TR_NOMINAL for 6 frames of receive phase 2 before a %0d-cycle core reset", width));
      wait_cycles(random.below(96));

      clk_tick();
      rst_n = 1'b0;
      core_in_reset = 1'b1;
      forget_core();
      #(0.01);
      expect_nominal_step($sformatf("as rst_n falls for %0d cycles", width));
      for (int k = 1; k <= width; k++) begin
        clk_tick();
        expect_nominal_step($sformatf("in cycle %0d of a %0d-cycle core reset", k, width));
      end
      rst_n = 1'b1;
      core_in_reset = 1'b0;
      release_cycle = cycle;
      core_frames = 0;
      core_frames_unsure = 0;
      for (int k = 1; k <= TAKE_LAST + 20; k++) begin
        clk_tick();
        expect_nominal_step($sformatf("in cycle %0d after a %0d-cycle core reset", k, width));
      end
      repeat (4) pclk_tick();
    end
  endtask

  // ---------------------------------------------------------------------
  // main

  task automatic run_test(input string name);
    case (name)
      "workload": run_workload();
      "resets": run_resets();
      "handshake": run_handshake();
      "registers": run_registers();
      "latency": run_latency();
      "loop": run_loop();
      "phase_sweep": run_phase_sweep();
      "echo_startup": run_echo_startup();
      "echo_modulo": run_echo_modulo();
      "retrain": run_retrain();
      "gain_track": run_gain_track();
      "fifo_framer": run_fifo_framer();
      "match": run_match();
      "hold_access": run_hold_access();
      "nco_reset": run_nco_reset();
`ifdef GUARD
      "guard": begin
        power_up();
        run_guard();
      end
`endif
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Between two tests of one run the line stops, the core is taken as
  // unknown until the next test resets it, and the traffic starts again
  // from the run's seed.
  task automatic restart(input longint seed);
    line_running = 1'b0;
    wait_cycles(300);
    checking = 1'b0;
    core_in_reset = 1'b1;
    forget_core();
    random = new(word64'(seed));
  endtask

  initial begin
    longint seed = 1;
    string tests[$];
    int from = 0;
    $timeformat(-9, 1, " ns", 0);
    print_all = $test$plusargs("all_errors");
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random = new(word64'(seed));

    // tests named in one run, comma-separated
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end

    default_precoder();
    reset_transmit_model();
    for (int i = 0; i < RING; i++) begin
      taken[i] = 0;
      far_bits[i] = '0;
      far_check[i] = 1'b0;
      valid_seen[i] = 1'b0;
      rx_start_at[i] = 0;
      rx_strobe_at[i] = 0;
      tx_bits[i] = '0;
      tx_ready_seen[i] = 1'b0;
      far_sent[i] = 0;
      far_sent_bits[i] = '0;
      far_sent_data[i] = 1'b0;
    end

    // the far end runs its training sequence far from ours
    far_end.set_phase(2);
    for (int i = 0; i < 12345; i++) far_end.lfsr = lfsr_step(far_end.lfsr);

    foreach (tests[t]) begin
      if (t > 0) restart(seed);
      run_test(tests[t]);
    end
    finish();
  end

  // A test may move the limit as it starts.
  initial begin
    while ($realtime < real'(watchdog_us) * 1000.0) #(1000.0);
    fail("watchdog: the run did not finish");
    finish();
  end

  function automatic void finish();
    if (clipped > 0) note($sformatf("%0d received samples clipped", clipped));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endfunction

endmodule
