// Frame-by-frame bit-exact comparison of the core with the reference model
module xcvr_match_tb;
  import xcvr_tb_pkg::*;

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

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", script_cycle, text);
  endfunction

  function automatic void finish();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d mismatches", errors);
    $finish;
  endfunction

  task automatic pclk_tick();
    @(posedge pclk);
    #(pclk_period / 4.0);
  endtask

`include "model_match.svh"

  initial begin
    string name;
    int spacing;
    if (!$value$plusargs("spacing=%d", spacing)) spacing = 96;
    if (!$value$plusargs("vectors=%s", name)) name = "tests/cases/match_session.hex";
    play_script(name, spacing);
    finish();
  end

endmodule
