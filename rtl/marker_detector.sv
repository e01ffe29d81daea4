// Receive phase and the far end's data marker detector, at the hub.
//
// RX_PHASE follows CTRL.PHASE in idle and echo training, and is 2 in
// equalizer training and data until the far end's marker has been seen. We
// keep the sign of the last 51 decisions and whether each error was under 4
// levels in a frame of RX_PHASE 2, and compare them with marker elements 1 to
// 51 once a frame. When at most three miss, RX_PHASE goes to 3. The hub takes
// it at its next phase sample, so the frame after next, which decides the far
// end's first data symbol, is the first in RX_PHASE 3.
module marker_detector
  import xcvr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [3:0]        after_go,
  input  logic [1:0]        phase,
  input  logic [1:0]        frame_phase,
  input  logic signed [5:0] decision,
  input  logic              error_small,
  output logic [1:0]        rx_phase
);

  localparam int CHECKED = MARKER_LENGTH - 1;
  localparam int GROUPS = (CHECKED + 7) / 8;

  // The hub's squared error settles at frame cycle 13, and the decision and
  // frame phase hold from before it until the next frame's.
  logic               shift_now;
  logic [CHECKED-1:0] negative_window;
  logic [CHECKED-1:0] close_window;
  logic               clear_window;

  assign shift_now = after_go == 4'd13;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      negative_window <= '0;
      close_window <= '0;
    end else if (shift_now) begin
      negative_window <= {negative_window[CHECKED-2:0], decision[5]};
      close_window <= {close_window[CHECKED-2:0], error_small && frame_phase == PHASE_EQUALIZE};
    end else if (clear_window) begin
      close_window <= '0;
    end
  end

  // misses against the marker, the newest decision against element 51
  logic [8*GROUPS-1:0] misses;

  always_comb begin
    misses = '0;
    for (int i = 0; i < CHECKED; i++) begin
      misses[i] = !close_window[i] || (negative_window[i] != MARKER_NEGATIVE[CHECKED-1-i]);
    end
  end

  // Misses are counted in groups of eight, each saturating at four, in the
  // cycle after the shift, and totalled in the next.
  logic             count_now;
  logic             total_now;
  logic [2:0]       group_misses [GROUPS];
  logic [5:0]       total_misses;
  logic             found;
  logic             found_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_now <= 1'b0;
      total_now <= 1'b0;
      found_now <= 1'b0;
    end else begin
      count_now <= shift_now;
      total_now <= count_now;
      found_now <= total_now;
    end
  end

  function automatic logic [2:0] saturated_count(input logic [7:0] bits);
    logic [3:0] count;
    count = '0;
    for (int b = 0; b < 8; b++) begin
      count = count + 4'(bits[b]);
    end
    return (count > 4'd4) ? 3'd4 : count[2:0];
  endfunction

  always_ff @(posedge clk) begin
    if (count_now) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_misses[g] <= saturated_count(misses[8*g +: 8]);
      end
    end
  end

  always_comb begin
    total_misses = '0;
    for (int g = 0; g < GROUPS; g++) begin
      total_misses = total_misses + 6'(group_misses[g]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found <= 1'b0;
    end else if (total_now) begin
      found <= total_misses <= 6'(MARKER_MISSES);
    end
  end

  // receive phase
  // A CTRL.PHASE write that lowers the phase from data re-arms the detector,
  // and a write that keeps training or data keeps RX_PHASE where it is.
  logic [1:0] phase_q;
  logic       lowered;
  logic       switch_now;

  assign lowered = phase < phase_q;
  assign switch_now = found_now && found && rx_phase == PHASE_EQUALIZE;
  assign clear_window = switch_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= PHASE_IDLE;
      rx_phase <= PHASE_IDLE;
    end else begin
      phase_q <= phase;
      if (phase == PHASE_IDLE || phase == PHASE_ECHO) begin
        rx_phase <= phase;
      end else if (rx_phase == PHASE_IDLE || rx_phase == PHASE_ECHO || lowered) begin
        rx_phase <= PHASE_EQUALIZE;
      end else if (switch_now) begin
        rx_phase <= PHASE_DATA;
      end
    end
  end

endmodule
