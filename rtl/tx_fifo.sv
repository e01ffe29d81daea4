// Four-entry FIFO carrying transmit samples to the echo lanes
module tx_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [13:0] push_data,
  input  logic        pop,
  output logic [13:0] pop_data,
  output logic        empty_error,
  output logic        full_error
);

  logic [13:0] entries [4];
  logic [1:0]  read_pointer;
  logic [1:0]  write_pointer;
  logic [2:0]  count;
  logic        empty;
  logic        full;
  logic        push_taken;
  logic        pop_taken;

  // Both checks use the count at the start of the cycle, so a push to a full
  // FIFO is dropped even when a pop comes in the same cycle, and likewise a
  // pop from an empty one.
  assign empty = count == 3'd0;
  assign full = count == 3'd4;
  assign push_taken = push & ~full;
  assign pop_taken = pop & ~empty;

  assign pop_data = empty ? 14'd0 : entries[read_pointer];

  // The entry at the write pointer is free unless the FIFO is full, so it
  // takes the push data in every such cycle and a push only moves the pointer.
  // This keeps the push strobe, which arrives late from the transmit path, off
  // the enables of the entries.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        entries[i] <= 14'd0;
      end
    end else if (!full) begin
      entries[write_pointer] <= push_data;
    end
  end

  // A reset leaves two zero entries, the transmit latency in samples.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd2;
      count <= 3'd2;
      empty_error <= 1'b0;
      full_error <= 1'b0;
    end else begin
      if (push_taken) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop_taken) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'd0, push_taken} - {2'd0, pop_taken};
      empty_error <= pop & empty;
      full_error <= push & full;
    end
  end

endmodule
