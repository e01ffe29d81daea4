// Frame-by-frame bit-exact comparison of the core with the reference model
module xcvr_match_tb;

  localparam int SCRIPT_WORDS = 4096;
  localparam int MAX_FRAMES = 4096;
  localparam int ERROR_LIMIT = 20;

  // script word kinds
  localparam logic [3:0] FRAME = 4'd1;
  localparam logic [3:0] WRITE = 4'd2;
  localparam logic [3:0] READ = 4'd3;

  // frame timing at the pins
  localparam int TX_OFFSET = 37;
  localparam int READY_CYCLE = 4;
  localparam int VALID_CYCLE = 40;
  localparam int NCO_FIRST = 12;
  localparam int NCO_SETTLED = 40;
  localparam int PAUSE_CYCLES = 300;
  localparam int RESUME_CYCLES = 60;
  localparam logic [19:0] TR_NOMINAL_RESET = 20'h80000;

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
  logic        fr_rx_ready = 1'b1;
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

  initial begin
    #(3.137);
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  // ---------------------------------------------------------------------
  // bookkeeping

  int errors = 0;
  bit checking = 1'b0;
  longint cycle = 0;
  longint watchdog_cycles = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d mismatches", errors);
      $finish;
    end
  endfunction

  logic [63:0] script [SCRIPT_WORDS];

  // expectations by frame number
  logic [13:0] expected_tx [MAX_FRAMES];
  logic        expected_tx_ready [MAX_FRAMES];
  logic [19:0] expected_nco [MAX_FRAMES];
  logic        expected_rx_valid [MAX_FRAMES];
  logic [3:0]  expected_rx_data [MAX_FRAMES];

  // ---------------------------------------------------------------------
  // output checks, a quarter period after each clk edge

  longint rx_frames = 0;
  longint tx_frames = 0;
  longint rx_position = 1000;
  longint tx_position = 1000;
  logic [19:0] nco_expected = TR_NOMINAL_RESET;
  logic [13:0] tx_sample_before = '0;
  logic [13:0] tx_sample_earlier = '0;

  always @(posedge clk) begin
    longint n;
    #(clk_period / 4.0);
    cycle++;
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      $display("ERROR watchdog: no end after %0d cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end

    // The strobe went high at the falling edge before, so this sample is cycle 1.
    if (fe_rx_strobe) begin
      rx_position = 1;
      rx_frames++;
    end else begin
      rx_position++;
    end
    if (fe_tx_strobe) begin
      tx_position = 1;
      tx_frames++;
    end else begin
      tx_position++;
    end

    if (checking) begin
      n = rx_frames - 1;

      // fe_nco_step once a frame, between z and the settled cycle
      if (rx_frames > 0 && rx_position == NCO_SETTLED) nco_expected = expected_nco[n];
      if ((rx_position < NCO_FIRST || rx_position >= NCO_SETTLED) && fe_nco_step !== nco_expected)
        fail($sformatf("receive frame %0d cycle %0d: fe_nco_step %05h, model %05h", n, rx_position, fe_nco_step, nco_expected));

      // decoded bits
      if (rx_frames > 0 && rx_position == VALID_CYCLE && expected_rx_valid[n]) begin
        if (fr_rx_valid !== 1'b1)
          fail($sformatf("receive frame %0d: fr_rx_valid low in cycle %0d, model delivers %04b", n, VALID_CYCLE, expected_rx_data[n]));
        else if (fr_rx_data !== expected_rx_data[n])
          fail($sformatf("receive frame %0d: fr_rx_data %04b, model %04b", n, fr_rx_data, expected_rx_data[n]));
      end else if (fr_rx_valid !== 1'b0) begin
        fail($sformatf("receive frame %0d cycle %0d: fr_rx_valid %b, model delivers nothing", n, rx_position, fr_rx_valid));
      end

      // transmit sample and framer handshake
      if (fe_tx_strobe) begin
        if (tx_sample_before !== expected_tx[tx_frames - 1] || tx_sample_earlier !== expected_tx[tx_frames - 1])
          fail($sformatf("transmit frame %0d: fe_tx_sample %04h (the cycle before %04h), model %04h",
                         tx_frames - 1, tx_sample_before, tx_sample_earlier, expected_tx[tx_frames - 1]));
      end
      // fr_tx_ready only in data frames, after the marker
      if (fr_tx_ready !== (tx_frames > 0 && tx_position == READY_CYCLE && expected_tx_ready[tx_frames - 1]))
        fail($sformatf("transmit frame %0d cycle %0d: fr_tx_ready %b", tx_frames - 1, tx_position, fr_tx_ready));
    end
    tx_sample_earlier = tx_sample_before;
    tx_sample_before = fe_tx_sample;
  end

  // ---------------------------------------------------------------------
  // APB master

  task automatic pclk_tick();
    @(posedge pclk);
    #(pclk_period / 4.0);
  endtask

  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] data,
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
        fail($sformatf("APB access to %04h had no apb_ready", address));
        break;
      end
      pclk_tick();
      waited++;
    end
    rdata = apb_rdata;
    if (apb_slverr !== 1'b0) fail($sformatf("apb_slverr on an access to %04h", address));
    pclk_tick();
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = 16'($urandom());
    apb_wdata = $urandom();
  endtask

  // ---------------------------------------------------------------------
  // strobes and script

  int spacing = 96;

  task automatic clk_tick();
    @(negedge clk);
    fe_rx_strobe = 1'b0;
    fe_tx_strobe = 1'b0;
    fe_rx_sample = 16'($urandom());
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) clk_tick();
  endtask

  // 96 on its own; 97 alternates 97 and 96, 268 alternates 268 and 269
  function automatic int frame_spacing(longint n);
    if (spacing == 97) return n % 2 == 0 ? 97 : 96;
    if (spacing == 268) return n % 2 == 0 ? 268 : 269;
    return spacing;
  endfunction

  task automatic run_frame(input logic [63:0] word, input longint n);
    expected_tx[n] = word[29:16];
    expected_tx_ready[n] = word[59];
    expected_nco[n] = word[49:30];
    expected_rx_data[n] = word[57:54];
    expected_rx_valid[n] = word[58];
    clk_tick();
    fe_rx_strobe = 1'b1;
    fe_rx_sample = word[15:0];
    wait_cycles(TX_OFFSET - 1);
    clk_tick();
    fe_tx_strobe = 1'b1;
    fr_tx_data = word[53:50];
    fr_tx_valid = 1'b1;
    wait_cycles(frame_spacing(n) - TX_OFFSET - 1);
  endtask

  initial begin
    string name;
    logic [63:0] word;
    logic [31:0] rdata;
    longint frames = 0;
    longint script_frames = 0;
    longint script_accesses = 0;
    bit paused;

    if (!$value$plusargs("spacing=%d", spacing)) spacing = 96;
    if (!$value$plusargs("vectors=%s", name)) name = "tests/cases/match_session.hex";
    foreach (script[i]) script[i] = '0;
    $readmemh(name, script);
    foreach (script[i]) begin
      if (script[i][63:60] == FRAME) script_frames++;
      if (script[i][63:60] == WRITE || script[i][63:60] == READ) script_accesses++;
    end
    if (script_frames == 0 || script_frames > MAX_FRAMES) begin
      $display("ERROR %s holds %0d frames", name, script_frames);
      $display("BENCH FAIL");
      $finish;
    end
    watchdog_cycles = 20000 + script_frames * 300 + script_accesses * 1000;

    // Two pulses on each reset: the second gives flops behind a closed clock
    // gate a falling reset edge, whatever state they started in.
    wait_cycles(2);
    rst_n = 1'b1;
    preset_n = 1'b1;
    wait_cycles(6);
    rst_n = 1'b0;
    preset_n = 1'b0;
    wait_cycles(8);
    rst_n = 1'b1;
    preset_n = 1'b1;
    wait_cycles(200);
    checking = 1'b1;
    paused = 1'b1;

    foreach (script[i]) begin
      word = script[i];
      case (word[63:60])
        FRAME: begin
          if (paused) wait_cycles(RESUME_CYCLES);
          paused = 1'b0;
          run_frame(word, frames);
          frames++;
        end
        WRITE, READ: begin
          if (!paused) wait_cycles(PAUSE_CYCLES);
          paused = 1'b1;
          apb_access(word[63:60] == WRITE, word[47:32], word[31:0], rdata);
          if (word[63:60] == READ && rdata !== word[31:0])
            fail($sformatf("after receive frame %0d: %04h reads %08h, model %08h", frames - 1, word[47:32], rdata, word[31:0]));
        end
        default: ;
      endcase
    end
    wait_cycles(PAUSE_CYCLES);

    $display("%0d frames at spacing %0d compared with the model", frames, spacing);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d mismatches", errors);
    $finish;
  end

endmodule
