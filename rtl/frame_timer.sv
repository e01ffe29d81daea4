// Receive frame timer, one copy in each loop bank engine and one in the spine
module frame_timer #(
  parameter int HOLD = 88
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       core_ready,
  input  logic       rx_strobe,
  output logic       ready,
  output logic       strobe,
  output logic       go,
  output logic       pass_start,
  output logic       pass_load,
  output logic [3:0] after_go,
  output logic       go_distant
);

  // Every copy sees the same registered strobe and ready level, so all of them
  // step in lockstep and the banks need no frame broadcast from the hub. The
  // flops are marked keep because synthesis would otherwise merge the copies
  // into one far from most of the banks.
  logic       started;
  logic       pass_started;
  logic [6:0] hold_count;
  logic       pending;
  logic       holding;
  logic       armed;
  logic       next_holding;
  logic       next_strobe;

  assign go = holding && (strobe || pending);

  // no go in this cycle or the next
  assign next_holding = holding ? !go : hold_count == 7'd1;
  assign next_strobe = rx_strobe && armed;
  assign go_distant = !go && !(next_holding && (next_strobe || pending || strobe));

  // Strobes count only once the first pass after the clearing pass has
  // reached the hold. A strobe taken earlier would be held for the rest of
  // that pass, and every later frame at 96-cycle spacing would start as late.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
      armed <= 1'b0;
      strobe <= 1'b0;
      pending <= 1'b0;
    end else begin
      ready <= core_ready;
      armed <= armed || hold_count == 7'd1;
      strobe <= next_strobe;
      pending <= (pending || strobe) && !go;
    end
  end

  // pass start, the load of the incoming sample two cycles later, and the
  // hold HOLD cycles after the start
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      pass_start <= 1'b0;
      pass_started <= 1'b0;
      pass_load <= 1'b0;
      hold_count <= '0;
      holding <= 1'b0;
    end else begin
      started <= started || ready;
      pass_start <= (ready && !started) || after_go == 4'd7;
      pass_started <= pass_start;
      pass_load <= pass_started;
      if (pass_start) begin
        hold_count <= 7'(HOLD - 1);
      end else if (hold_count != 7'd0) begin
        hold_count <= hold_count - 7'd1;
      end
      if (hold_count == 7'd1) begin
        holding <= 1'b1;
      end else if (go) begin
        holding <= 1'b0;
      end
    end
  end

  // cycles since go
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_go <= '0;
    end else if (go) begin
      after_go <= 4'd1;
    end else if (after_go != 4'd0 && after_go != 4'd15) begin
      after_go <= after_go + 4'd1;
    end
  end

endmodule
