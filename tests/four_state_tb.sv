// Four-state check: no control output unknown after reset
`timescale 1ns/1ps
module four_state_tb;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        preset_n = 1'b0;
  logic [15:0] fe_rx_sample = 16'd0;
  logic        fe_rx_strobe = 1'b0;
  logic        fe_tx_strobe = 1'b0;
  logic [13:0] fe_tx_sample;
  logic [19:0] fe_nco_step;
  logic [3:0]  fr_tx_data = 4'd0;
  logic        fr_tx_valid = 1'b0;
  logic        fr_tx_ready;
  logic [3:0]  fr_rx_data;
  logic        fr_rx_valid;
  logic        fr_rx_ready = 1'b1;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [15:0] apb_addr = 16'd0;
  logic [31:0] apb_wdata = 32'd0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  always #3.636 clk = ~clk;
  always #10.0 pclk = ~pclk;

  // front end and framer traffic
  integer frame_cycle = 0;
  integer seed = 7;

  always @(posedge clk) begin
    frame_cycle <= (frame_cycle == 96) ? 0 : frame_cycle + 1;
    fe_rx_strobe <= (frame_cycle == 0);
    fe_tx_strobe <= (frame_cycle == 40);
    fr_tx_valid <= 1'b1;
    fr_tx_data <= $random(seed);
    if (frame_cycle == 0)
      fe_rx_sample <= $random(seed) % 2048;
  end

  task automatic apb_access(input logic write, input logic [15:0] address, input logic [31:0] data);
    @(posedge pclk);
    apb_sel <= 1'b1;
    apb_write <= write;
    apb_addr <= address;
    apb_wdata <= data;
    @(posedge pclk);
    apb_enable <= 1'b1;
    do @(posedge pclk); while (apb_ready !== 1'b1);
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
  endtask

  // control outputs, judged once reset has acted
  logic checking = 1'b0;
  integer unknowns = 0;

  always @(negedge clk) begin
    if (checking && ($isunknown(fr_tx_ready) || $isunknown(fr_rx_valid) || $isunknown(fr_rx_data)
                     || $isunknown(fe_tx_sample) || $isunknown(fe_nco_step))) begin
      if (unknowns < 10)
        $display("unknown clk-side output at %0t: fr_tx_ready=%b fr_rx_valid=%b fr_rx_data=%b fe_tx_sample=%b fe_nco_step=%b",
                 $time, fr_tx_ready, fr_rx_valid, fr_rx_data, fe_tx_sample, fe_nco_step);
      unknowns = unknowns + 1;
    end
  end

  always @(negedge pclk) begin
    if (checking && ($isunknown(apb_ready) || $isunknown(apb_slverr)
                     || (apb_ready === 1'b1 && $isunknown(apb_rdata)))) begin
      if (unknowns < 10)
        $display("unknown APB output at %0t: apb_ready=%b apb_slverr=%b apb_rdata=%h", $time, apb_ready, apb_slverr, apb_rdata);
      unknowns = unknowns + 1;
    end
  end

  initial begin
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    preset_n = 1'b1;
    repeat (4) @(posedge pclk);
    checking = 1'b1;

    // clearing pass, then echo training, equalizer training and data
    repeat (200) @(posedge clk);
    apb_access(1'b1, 16'h0004, 32'd1);
    repeat (60 * 97) @(posedge clk);
    apb_access(1'b1, 16'h0004, 32'd2);
    repeat (60 * 97) @(posedge clk);
    apb_access(1'b1, 16'h0004, 32'd3);
`ifdef GUARD
    // guard on in data mode, as firmware sets it
    apb_access(1'b1, 16'h0010, 32'd2);
`endif
    repeat (80 * 97) @(posedge clk);
    apb_access(1'b0, 16'h1000, 32'd0);
    apb_access(1'b0, 16'h0008, 32'd0);
`ifdef GUARD
    apb_access(1'b0, 16'h0010, 32'd0);
    apb_access(1'b1, 16'h0008, 32'h40);
`endif

    if (unknowns == 0)
      $display("FOUR-STATE PASS: no unknown control output over 200 frames");
    else
      $display("FOUR-STATE FAIL: %0d samples with an unknown control output", unknowns);
    $finish;
  end

endmodule
