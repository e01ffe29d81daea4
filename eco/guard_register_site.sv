// Guard threshold, its read-back and the IMPULSE status bit, on the spare
// cells beside the register file
//
// The acknowledge holder loads the register value whenever local_done is
// high, so OR-ing the new fields into its D side under local_done reads them
// back exactly as a wider register_value would.
module guard_register_site
  import xcvr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        decode,
  input  logic        access_write,
  input  logic [15:2] access_address,
  input  logic [6:0]  access_data,
  input  logic        local_done,
  input  logic        status_select,
  input  logic        impulse,
  input  logic [6:0]  read_in,
  output logic [6:0]  read_out,
  output logic [5:0]  threshold
);

  // writes
  logic write;
  logic guard_address;
  logic status_address;

  assign write = decode && access_write;
  assign guard_address = access_address == ADDR_GUARD[15:2];
  assign status_address = access_address == ADDR_STATUS[15:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= '0;
    end else if (write && guard_address) begin
      threshold <= access_data[5:0];
    end
  end

  // sticky status, set winning over a clear in the same cycle
  logic impulse_status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      impulse_status <= 1'b0;
    end else begin
      impulse_status <= (impulse_status && !(write && status_address && access_data[STATUS_IMPULSE])) || impulse;
    end
  end

  // read-back
  logic guard_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_select <= 1'b0;
    end else begin
      guard_select <= guard_address;
    end
  end

  assign read_out[5:0] = read_in[5:0] | ({6{local_done && guard_select}} & threshold);
  assign read_out[6] = read_in[6] | (local_done && status_select && impulse_status);

endmodule
