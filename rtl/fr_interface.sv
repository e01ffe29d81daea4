// Framer port registers, east edge
module fr_interface (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] fr_tx_data,
  input  logic       fr_tx_valid,
  input  logic       fr_rx_ready,
  output logic       fr_tx_ready,
  output logic [3:0] fr_rx_data,
  output logic       fr_rx_valid,
  output logic [3:0] tx_data,
  output logic       tx_valid,
  output logic       rx_ready,
  input  logic       tx_ready,
  input  logic [3:0] rx_data,
  input  logic       rx_valid
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_data <= '0;
      tx_valid <= 1'b0;
      rx_ready <= 1'b0;
      fr_tx_ready <= 1'b0;
      fr_rx_data <= '0;
      fr_rx_valid <= 1'b0;
    end else begin
      tx_data <= fr_tx_data;
      tx_valid <= fr_tx_valid;
      rx_ready <= fr_rx_ready;
      fr_tx_ready <= tx_ready;
      fr_rx_data <= rx_data;
      fr_rx_valid <= rx_valid;
    end
  end

endmodule
