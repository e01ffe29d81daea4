// Script player and frame checks of the bit-exact comparison with the reference model.
// Included in a bench module, which supplies the ports, clocks, fail, finish and pclk_tick.

  localparam int SCRIPT_WORDS = 4096;
  localparam int SCRIPT_FRAMES = 4096;
  localparam int SCRIPT_ERROR_LIMIT = 20;

  // script word kinds
  localparam logic [3:0] SCRIPT_FRAME = 4'd1;
  localparam logic [3:0] SCRIPT_WRITE = 4'd2;
  localparam logic [3:0] SCRIPT_READ = 4'd3;

  // frame timing of the script
  localparam int SCRIPT_TX_OFFSET = 37;
  localparam int NCO_FIRST = 12;
  localparam int NCO_SETTLED = 40;
  localparam int PAUSE_CYCLES = 300;
  localparam int RESUME_CYCLES = 60;

  logic [63:0] script [SCRIPT_WORDS];
  int script_spacing = 96;
  bit script_checking = 1'b0;
  int script_errors = 0;
  longint script_cycle = 0;
  longint script_watchdog = 0;

  // expectations by frame number
  logic [13:0] script_tx [SCRIPT_FRAMES];
  logic        script_tx_ready [SCRIPT_FRAMES];
  logic [19:0] script_nco [SCRIPT_FRAMES];
  logic        script_rx_valid [SCRIPT_FRAMES];
  logic [3:0]  script_rx_data [SCRIPT_FRAMES];

  // A long run of mismatches says no more than its first few.
  function automatic void script_fail(string text);
    script_errors++;
    fail(text);
    if (script_errors >= SCRIPT_ERROR_LIMIT) begin
      $display("%0d mismatches with the model, the comparison stops", script_errors);
      finish();
    end
  endfunction

  // ---------------------------------------------------------------------
  // output checks, a quarter period after each clk edge

  longint script_rx_frames = 0;
  longint script_tx_frames = 0;
  longint script_rx_position = 1000;
  longint script_tx_position = 1000;
  logic [19:0] script_nco_now = '0;
  logic [13:0] script_tx_before = '0;
  logic [13:0] script_tx_earlier = '0;

  always @(posedge clk) begin
    longint n;
    #(clk_period / 4.0);
    script_cycle++;
    if (script_watchdog > 0 && script_cycle > script_watchdog) begin
      fail($sformatf("watchdog: the script did not end after %0d cycles", script_cycle));
      finish();
    end

    // The strobe went high at the falling edge before, so this sample is cycle 1.
    if (fe_rx_strobe) begin
      script_rx_position = 1;
      script_rx_frames++;
    end else begin
      script_rx_position++;
    end
    if (fe_tx_strobe) begin
      script_tx_position = 1;
      script_tx_frames++;
    end else begin
      script_tx_position++;
    end

    if (script_checking) begin
      n = script_rx_frames - 1;

      // fe_nco_step once a frame, between z and the settled cycle
      if (script_rx_frames > 0 && script_rx_position == NCO_SETTLED) script_nco_now = script_nco[n];
      if ((script_rx_position < NCO_FIRST || script_rx_position >= NCO_SETTLED) && fe_nco_step !== script_nco_now)
        script_fail($sformatf("receive frame %0d cycle %0d: fe_nco_step %05h, model %05h", n, script_rx_position, fe_nco_step, script_nco_now));

      // decoded bits
      if (script_rx_frames > 0 && script_rx_position == VALID_CYCLE && script_rx_valid[n]) begin
        if (fr_rx_valid !== 1'b1)
          script_fail($sformatf("receive frame %0d: fr_rx_valid low in cycle %0d, model delivers %04b", n, VALID_CYCLE, script_rx_data[n]));
        else if (fr_rx_data !== script_rx_data[n])
          script_fail($sformatf("receive frame %0d: fr_rx_data %04b, model %04b", n, fr_rx_data, script_rx_data[n]));
      end else if (fr_rx_valid !== 1'b0) begin
        script_fail($sformatf("receive frame %0d cycle %0d: fr_rx_valid %b, model delivers nothing", n, script_rx_position, fr_rx_valid));
      end

      // transmit sample and framer handshake
      if (fe_tx_strobe) begin
        if (script_tx_before !== script_tx[script_tx_frames - 1] || script_tx_earlier !== script_tx[script_tx_frames - 1])
          script_fail($sformatf("transmit frame %0d: fe_tx_sample %04h (the cycle before %04h), model %04h",
                                script_tx_frames - 1, script_tx_before, script_tx_earlier, script_tx[script_tx_frames - 1]));
      end
      // fr_tx_ready only in data frames, after the marker
      if (fr_tx_ready !== (script_tx_frames > 0 && script_tx_position == READY_CYCLE && script_tx_ready[script_tx_frames - 1]))
        script_fail($sformatf("transmit frame %0d cycle %0d: fr_tx_ready %b", script_tx_frames - 1, script_tx_position, fr_tx_ready));
    end
    script_tx_earlier = script_tx_before;
    script_tx_before = fe_tx_sample;
  end

  // ---------------------------------------------------------------------
  // APB accesses of the script

  task automatic script_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                               output logic [31:0] rdata);
    int waited = 0;
    pclk_tick();
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    pclk_tick();
    apb_enable = 1'b1;
    while (apb_ready !== 1'b1) begin
      if (waited >= 2000) begin
        script_fail($sformatf("APB access to %04h had no apb_ready", address));
        break;
      end
      pclk_tick();
      waited++;
    end
    rdata = apb_rdata;
    if (apb_slverr !== 1'b0) script_fail($sformatf("apb_slverr on an access to %04h", address));
    pclk_tick();
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = 16'($urandom());
    apb_wdata = $urandom();
  endtask

  // ---------------------------------------------------------------------
  // strobes and script

  task automatic script_tick();
    @(negedge clk);
    fe_rx_strobe = 1'b0;
    fe_tx_strobe = 1'b0;
    fe_rx_sample = 16'($urandom());
  endtask

  task automatic script_wait(input int count);
    repeat (count) script_tick();
  endtask

  // Cycles from each receive strobe to the next: 96 on its own; 97
  // alternates 97 and 96, 268 alternates 268 and 269. MIXED_SPACING puts
  // short frames back to back, and long frames of either parity between
  // them, in 1,115 cycles for eight frames against 2,148 at 268 and 269.
  localparam int MIXED_SPACING = 0;
  localparam int MIXED_PATTERN[8] = '{96, 96, 97, 96, 268, 97, 96, 269};

  function automatic int script_frame_spacing(longint n);
    if (script_spacing == MIXED_SPACING) return MIXED_PATTERN[n % 8];
    if (script_spacing == 97) return n % 2 == 0 ? 97 : 96;
    if (script_spacing == 268) return n % 2 == 0 ? 268 : 269;
    return script_spacing;
  endfunction

  task automatic script_frame(input logic [63:0] word, input longint n);
    script_tx[n] = word[29:16];
    script_tx_ready[n] = word[59];
    script_nco[n] = word[49:30];
    script_rx_data[n] = word[57:54];
    script_rx_valid[n] = word[58];
    script_tick();
    fe_rx_strobe = 1'b1;
    fe_rx_sample = word[15:0];
    script_wait(SCRIPT_TX_OFFSET - 1);
    script_tick();
    fe_tx_strobe = 1'b1;
    fr_tx_data = word[53:50];
    fr_tx_valid = 1'b1;
    script_wait(script_frame_spacing(n) - SCRIPT_TX_OFFSET - 1);
  endtask

  // One session from both resets: frames, with the line paused around
  // each register access.
  task automatic play_script(input string name, input int spacing);
    logic [63:0] word;
    logic [31:0] rdata;
    longint frames = 0;
    longint script_frames = 0;
    longint script_accesses = 0;
    bit paused;

    foreach (script[i]) script[i] = '0;
    $readmemh(name, script);
    foreach (script[i]) begin
      if (script[i][63:60] == SCRIPT_FRAME) script_frames++;
      if (script[i][63:60] == SCRIPT_WRITE || script[i][63:60] == SCRIPT_READ) script_accesses++;
    end
    if (script_frames == 0 || script_frames > SCRIPT_FRAMES) begin
      fail($sformatf("%s holds %0d frames", name, script_frames));
      finish();
    end
    script_spacing = spacing;
    script_watchdog = script_cycle + 20000 + script_frames * 300 + script_accesses * 1000;

    // Two pulses on each reset: the second gives flops behind a closed clock
    // gate a falling reset edge, whatever state they started in.
    rst_n = 1'b0;
    preset_n = 1'b0;
    fr_rx_ready = 1'b1;
    script_wait(2);
    rst_n = 1'b1;
    preset_n = 1'b1;
    script_wait(6);
    rst_n = 1'b0;
    preset_n = 1'b0;
    script_wait(8);
    rst_n = 1'b1;
    preset_n = 1'b1;
    script_wait(200);
    script_rx_frames = 0;
    script_tx_frames = 0;
    script_rx_position = 1000;
    script_tx_position = 1000;
    script_nco_now = TR_NOMINAL_RESET[19:0];
    script_checking = 1'b1;
    paused = 1'b1;

    foreach (script[i]) begin
      word = script[i];
      case (word[63:60])
        SCRIPT_FRAME: begin
          if (paused) script_wait(RESUME_CYCLES);
          paused = 1'b0;
          script_frame(word, frames);
          frames++;
        end
        SCRIPT_WRITE, SCRIPT_READ: begin
          if (!paused) script_wait(PAUSE_CYCLES);
          paused = 1'b1;
          script_access(word[63:60] == SCRIPT_WRITE, word[47:32], word[31:0], rdata);
          if (word[63:60] == SCRIPT_READ && rdata !== word[31:0])
            script_fail($sformatf("after receive frame %0d: %04h reads %08h, model %08h", frames - 1, word[47:32], rdata, word[31:0]));
        end
        default: ;
      endcase
    end
    script_wait(PAUSE_CYCLES);
    script_checking = 1'b0;
    script_watchdog = 0;
    $display("%0d frames of %s at spacing %0s compared with the model", frames, name,
             spacing == MIXED_SPACING ? "mixed" : $sformatf("%0d", spacing));
  endtask
