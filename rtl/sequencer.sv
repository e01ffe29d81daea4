// After every core reset the sequencer runs the clearing pass, in which each
// engine writes zero to word clear_word of its bank while clear_active is
// high, and raises core_ready a few cycles after the pass. It also hands each
// adaptive unit its step for the current phase, and zero where the unit does
// not adapt.
module sequencer
  import xcvr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  phase,
  input  logic [19:0] step,
  output logic [3:0]  step_echo,
  output logic [3:0]  step_ffe,
  output logic [3:0]  step_dfe,
  output logic        clear_active,
  output logic [5:0]  clear_word,
  output logic        core_ready
);

  // The engines copy clear_active and clear_word into their channels before
  // the bank pins, so their last zero write lands a few cycles after the
  // pass ends here. core_ready waits that long.
  localparam logic [5:0] MARGIN_CYCLES = 6'd4;

  // clearing pass
  logic pass_pending;
  logic margin;

  assign margin = ~pass_pending & ~clear_active & ~core_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_pending <= 1'b1;
      clear_active <= 1'b0;
      clear_word <= '0;
      core_ready <= 1'b0;
    end else begin
      pass_pending <= 1'b0;

      if (pass_pending) begin
        clear_active <= 1'b1;
      end else if (clear_word == 6'd63) begin
        clear_active <= 1'b0;
      end

      // The word counter wraps to zero at the end of the pass and then counts the margin.
      if (clear_active || margin) begin
        clear_word <= clear_word + 6'd1;
      end

      if (margin && clear_word == MARGIN_CYCLES - 6'd1) begin
        core_ready <= 1'b1;
      end
    end
  end

  // step by phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_echo <= '0;
      step_ffe <= '0;
      step_dfe <= '0;
    end else begin
      case (phase)
        PHASE_ECHO: begin
          step_echo <= step[3:0];
          step_ffe <= '0;
          step_dfe <= '0;
        end
        PHASE_EQUALIZE: begin
          step_echo <= step[3:0];
          step_ffe <= step[11:8];
          step_dfe <= step[19:16];
        end
        PHASE_DATA: begin
          step_echo <= step[7:4];
          step_ffe <= step[15:12];
          step_dfe <= '0;
        end
        default: begin
          step_echo <= '0;
          step_ffe <= '0;
          step_dfe <= '0;
        end
      endcase
    end
  end

endmodule
