// Scan shift through every chain of the netlist
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int MARGIN = 32;
  localparam realtime HALF_PERIOD = 20ns;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic [13:0] fe_tx_sample;
  logic [19:0] fe_nco_step;
  logic        fr_tx_ready;
  logic [3:0]  fr_rx_data;
  logic        fr_rx_valid;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  xcvr dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(pclk),
    .preset_n(1'b1),
    .fe_rx_sample(16'd0),
    .fe_rx_strobe(1'b0),
    .fe_tx_strobe(1'b0),
    .fe_tx_sample(fe_tx_sample),
    .fe_nco_step(fe_nco_step),
    .fr_tx_data(4'd0),
    .fr_tx_valid(1'b0),
    .fr_tx_ready(fr_tx_ready),
    .fr_rx_data(fr_rx_data),
    .fr_rx_valid(fr_rx_valid),
    .fr_rx_ready(1'b0),
    .apb_sel(1'b0),
    .apb_enable(1'b0),
    .apb_write(1'b0),
    .apb_addr(16'd0),
    .apb_wdata(32'd0),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // 25 MHz on both clocks, in phase
  always #HALF_PERIOD clk = ~clk;
  always #HALF_PERIOD pclk = ~pclk;

  // stimulus
  // Each phase lasts the longest chain plus the margin: a flush of zeros,
  // then 1010, then 0011, then zeros again until the last pattern is out.
  // The step from the flush into 1010 fixes the delay exactly, which the
  // periodic patterns alone would leave open by a multiple of their period.
  int phase_length;

  function automatic logic stimulus(int cycle);
    int offset;
    offset = cycle % phase_length;
    case (cycle / phase_length)
      1: return offset % 2 == 0;
      2: return offset % 4 >= 2;
      default: return 1'b0;
    endcase
  endfunction

  function automatic string phase_name(int cycle);
    case (cycle / phase_length)
      1: return "1010";
      2: return "0011";
      default: return "flush";
    endcase
  endfunction

  int length [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int arrival [CHAINS];

  initial begin
    int longest;
    int failures;
    int value;

    // chain lengths from the trace
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value <= 0) begin
        $display("SCAN SHIFT FAIL: no length given for chain %0d (+length%0d=N)", chain, chain);
        $finish;
      end
      length[chain] = value;
      longest = value > longest ? value : longest;
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      arrival[chain] = -1;
    end
    phase_length = longest + MARGIN;

    // shift
    // Inputs change and outputs are read at the falling edge, so the bit
    // applied in cycle c is expected on scan_out in cycle c + length.
    for (int cycle = 0; cycle < 4 * phase_length; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== stimulus(cycle - length[chain])) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = cycle;
            end
            mismatches[chain]++;
          end
        end
        if (arrival[chain] < 0 && cycle >= phase_length && scan_out[chain] === 1'b1) begin
          arrival[chain] = cycle - phase_length;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus(cycle);
      end
    end

    // results
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("chain %0d: %0d bits of flush, 1010 and 0011 returned after exactly %0d cycles",
                 chain, compared[chain], length[chain]);
      end else begin
        failures++;
        $display("chain %0d: %0d of %0d bits wrong, the first in cycle %0d (%s, bit %0d); length %0d, the first 1 of 1010 came out after %0d cycles",
                 chain, mismatches[chain], compared[chain], first_mismatch[chain],
                 phase_name(first_mismatch[chain] - length[chain]),
                 (first_mismatch[chain] - length[chain]) % phase_length,
                 length[chain], arrival[chain]);
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles at 40 ns", CHAINS, 4 * phase_length);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains wrong", failures, CHAINS);
    end
    $finish;
  end

endmodule
