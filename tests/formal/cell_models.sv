// Clock gate cell and bank macro as the miter proofs see them

// The enable is latched while CLK is low, as in the cell.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic open;

  always_latch begin
    if (!CLK) begin
      open = GATE | SCE;
    end
  end

  assign GCLK = CLK & open;

endmodule

// The bank keeps no contents. A read returns read_source, which the proof
// makes an input shared by both copies, and the output then holds until the
// next read, as the macro's does. Every operation is logged in flops that the
// proof compares, so both copies must issue the same operations at the same
// edges for that shared data to stand in for the array.
module sram_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);

  logic [63:0] read_source;
  logic        operation_toggle;
  logic        operation_write;
  logic [5:0]  operation_address;
  logic [63:0] operation_data;
  logic [63:0] operation_mask;

  assign read_source = '0;

  always_ff @(posedge clk) begin
    if (enable && !scan_en) begin
      operation_toggle <= !operation_toggle;
      operation_write <= write;
      operation_address <= address;
      operation_data <= write ? write_data & write_mask : '0;
      operation_mask <= write ? write_mask : '0;
      if (!write) begin
        read_data <= read_source;
      end
    end
  end

endmodule
