// Functional mode, frame spacing and APB request timing around the core's access logic
module decoder_environment
  import xcvr_pkg::*;
#(
  parameter int LOW_CYCLES = 24,
  parameter int FRAME_CYCLES = 96
) (
  input logic             clk,
  input logic             rst_n,
  input logic             test_mode,
  input logic             scan_en,
  input logic             core_ready,
  input logic             clear_active,
  input logic             z_valid,
  input logic             request,
  input logic             ffe_ack,
  input logic [BANKS-1:0] bank_ack
);

  // After it falls, the request stays low for LOW_CYCLES clk cycles, the
  // least that a preset_n pulse, the settling count and a new transfer take
  // at 50 MHz.
  logic       request_q;
  logic [4:0] low_count;

  always_ff @(posedge clk) begin
    request_q <= request;
    if (request) begin
      low_count <= '0;
    end else if (low_count != 5'(LOW_CYCLES)) begin
      low_count <= low_count + 5'd1;
    end
  end

  // frames at least FRAME_CYCLES apart
  logic [6:0] frame_count;

  always_ff @(posedge clk) begin
    if (z_valid) begin
      frame_count <= 7'd1;
    end else if (frame_count != 7'd0 && frame_count != 7'(FRAME_CYCLES)) begin
      frame_count <= frame_count + 7'd1;
    end
  end

  // one core reset, after which the clearing pass is over and the core stays
  // ready
  logic started;
  logic ready_seen;

  always_ff @(posedge clk) begin
    started <= started || rst_n;
    ready_seen <= ready_seen || core_ready;
  end

  // Only the Viterbi bank is used, so no other unit acknowledges.
  always_comb begin
    assume (!test_mode && !scan_en);
    assume (!ffe_ack && bank_ack[BANKS-2:0] == '0);
    assume (!clear_active);
    if (started) begin
      assume (rst_n);
    end
    if (ready_seen) begin
      assume (core_ready);
    end
    if (z_valid && frame_count != 7'd0) begin
      assume (frame_count == 7'(FRAME_CYCLES));
    end
    if (request && !request_q) begin
      assume (low_count == 5'(LOW_CYCLES));
    end
  end

endmodule

bind xcvr decoder_environment u_decoder_environment (.*);
