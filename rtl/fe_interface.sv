// Front-end port registers, west edge
module fe_interface
  import xcvr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] fe_rx_sample,
  input  logic        fe_rx_strobe,
  input  logic        fe_tx_strobe,
  output logic [13:0] fe_tx_sample,
  output logic [19:0] fe_nco_step,
  output logic [15:0] rx_sample,
  output logic        rx_strobe,
  output logic        tx_strobe,
  input  logic [13:0] tx_sample,
  input  logic [19:0] nco_step
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_sample <= '0;
      rx_strobe <= 1'b0;
      tx_strobe <= 1'b0;
      fe_tx_sample <= '0;
      fe_nco_step <= TR_NOMINAL_RESET;
    end else begin
      rx_sample <= fe_rx_sample;
      rx_strobe <= fe_rx_strobe;
      tx_strobe <= fe_tx_strobe;
      fe_tx_sample <= tx_sample;
      fe_nco_step <= nco_step;
    end
  end

endmodule
