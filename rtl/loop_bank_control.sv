// Bank port schedule of one loop bank engine: pass reads and write-backs,
// the clearing pass and APB accesses.
//
// A pass reads all its words every second cycle from pass_start. Each word
// comes back as two taps on tap_load, three and four cycles after its read
// was decided, except the last word: its taps wait for go and then follow
// RELEASE and RELEASE + 1 cycles after it, while the macro's output keeps the
// word. Reads are decided in even cycles of a pass and write-backs in odd
// ones, one cycle after the datapath has loaded the word. An access is served
// between passes, and in the hold once every word but the last is written
// back. An access write changes only the coefficient field of its tap, the
// upper COEFFICIENT_BITS of the half; a write to the last word in the hold is
// kept and lands with that word's write-back.
module loop_bank_control #(
  parameter int WORDS = 45,
  parameter int RELEASE = 3,
  parameter int COEFFICIENT_BITS = 21
) (
  input  logic        clk,
  input  logic        rst_n,

  // frame events
  input  logic        pass_start,
  input  logic        go,
  input  logic        go_distant,

  // clearing pass
  input  logic        clear_active,
  input  logic [5:0]  clear_word,

  // datapath
  input  logic        word_ready,
  input  logic [63:0] word_data,
  output logic        tap_load,
  output logic        tap_odd,
  output logic        tap_first,
  output logic        tap_last,
  output logic [63:0] read_word,
  output logic        busy,

  // bank pins
  output logic        mem_enable,
  output logic        mem_write,
  output logic [5:0]  mem_address,
  output logic [63:0] mem_write_data,
  output logic [63:0] mem_mask,
  input  logic [63:0] mem_read_data,

  // access port
  input  logic        bank_req,
  input  logic        bank_write,
  input  logic [5:0]  bank_word,
  input  logic        bank_half,
  input  logic [31:0] bank_wdata,
  output logic        bank_ack,
  output logic [31:0] bank_rdata
);

  localparam logic [5:0] LAST_WORD = 6'(WORDS - 1);
  localparam int HISTORY_BITS = 32 - COEFFICIENT_BITS;

  logic       clear_pending;
  logic [5:0] clear_address;
  logic       reading;
  logic       read_wait;
  logic [5:0] read_pointer;
  logic [5:0] read_index;
  logic       read_now;
  logic [3:0] read_valid;
  logic [2:0] read_first;
  logic       holding;
  logic       release_now;
  logic [3:0] release_valid;
  logic [5:0] write_pointer;
  logic       write_last;
  logic       write_waiting;
  logic       write_now;
  logic       in_pass;
  logic       hold_free;
  logic       restore_now;
  logic       ack_seen;
  logic       access_now;
  logic [2:0] access_valid;
  logic       access_read;
  logic       access_upper;
  logic       access_kept;
  logic       keep_now;
  logic       kept_low;
  logic       kept_high;
  logic [COEFFICIENT_BITS-1:0] kept_low_coef;
  logic [COEFFICIENT_BITS-1:0] kept_high_coef;
  logic [63:0] write_back_data;

  // Read data is registered at the macro pins with no logic in front.
  always_ff @(posedge clk) begin
    read_word <= mem_read_data;
  end

  // clearing broadcast, registered here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
      clear_address <= '0;
    end else begin
      clear_pending <= clear_active;
      clear_address <= clear_word;
    end
  end

  // pass reads, every second cycle
  assign read_index = pass_start ? 6'd0 : read_pointer;
  assign read_now = pass_start || (reading && !read_wait);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_wait <= 1'b0;
      read_pointer <= '0;
    end else if (read_now) begin
      reading <= read_index != LAST_WORD;
      read_wait <= 1'b1;
      read_pointer <= read_index + 6'd1;
    end else begin
      read_wait <= 1'b0;
    end
  end

  // taps three and four cycles after the read, or after go for the last word,
  // which may come in the cycle its read is decided when RELEASE is 3
  assign release_now = go && (holding || (read_now && read_index == LAST_WORD));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_first <= '0;
      holding <= 1'b0;
      release_valid <= '0;
    end else begin
      read_valid <= {read_valid[2:0], read_now && read_index != LAST_WORD};
      read_first <= {read_first[1:0], read_index == 6'd0};
      if (go) begin
        holding <= 1'b0;
      end else if (read_now && read_index == LAST_WORD) begin
        holding <= 1'b1;
      end
      release_valid <= {release_valid[2:0], release_now};
    end
  end

  assign tap_load = read_valid[2] || read_valid[3] || release_valid[RELEASE-1] || release_valid[RELEASE];
  assign tap_odd = read_valid[3] || release_valid[RELEASE];
  assign tap_first = read_valid[2] && read_first[2];
  assign tap_last = release_valid[RELEASE];

  // write-backs, in the odd cycle after the word is loaded, the last at once
  assign write_last = write_pointer == LAST_WORD;
  assign write_now = (word_ready && write_last) || write_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_waiting <= 1'b0;
      write_pointer <= '0;
    end else begin
      write_waiting <= word_ready && !write_last;
      if (pass_start) begin
        write_pointer <= '0;
      end else if (write_now) begin
        write_pointer <= write_pointer + 6'd1;
      end
    end
  end

  // pass in progress, from its start to the last write-back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_pass <= 1'b0;
    end else if (pass_start) begin
      in_pass <= 1'b1;
    end else if (write_now && write_last) begin
      in_pass <= 1'b0;
    end
  end

  // An access read in the hold overwrites the macro output that keeps the
  // last word, so the next cycle reads that word again, and go must then
  // stay at least two cycles away.
  assign hold_free = holding && go_distant && write_pointer == LAST_WORD && !word_ready;

  // The pass still holds the last word's old copy in the hold, so a write to
  // that word does not reach the macro there: its coefficient field is kept,
  // a read of that half returns it, and the pass writes it back in place of
  // the updated one.
  assign keep_now = access_now && holding && bank_write && bank_word == LAST_WORD;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_low <= 1'b0;
      kept_high <= 1'b0;
    end else if (write_now && write_last) begin
      kept_low <= 1'b0;
      kept_high <= 1'b0;
    end else if (keep_now) begin
      kept_low <= kept_low || !bank_half;
      kept_high <= kept_high || bank_half;
    end
  end

  always_ff @(posedge clk) begin
    if (keep_now && !bank_half) begin
      kept_low_coef <= bank_wdata[31 -: COEFFICIENT_BITS];
    end
    if (keep_now && bank_half) begin
      kept_high_coef <= bank_wdata[31 -: COEFFICIENT_BITS];
    end
  end

  assign write_back_data = {kept_high ? kept_high_coef : word_data[63 -: COEFFICIENT_BITS],
                            word_data[32 +: HISTORY_BITS],
                            kept_low ? kept_low_coef : word_data[31 -: COEFFICIENT_BITS],
                            word_data[0 +: HISTORY_BITS]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restore_now <= 1'b0;
    end else begin
      restore_now <= access_now && holding && !bank_write;
    end
  end

  // The request stays high until the cycle after the acknowledge, so it is
  // ignored until then.
  assign access_now = bank_req && !clear_pending && !read_now && !write_now && !restore_now
                   && !(|access_valid) && !bank_ack && !ack_seen && (!in_pass || hold_free);

  // bank pins, all driven from flops
  logic mem_mask_low;
  logic mem_mask_high;
  logic mem_mask_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
      mem_address <= '0;
      mem_mask_low <= 1'b0;
      mem_mask_high <= 1'b0;
      mem_mask_history <= 1'b0;
    end else if (clear_pending) begin
      mem_enable <= 1'b1;
      mem_write <= 1'b1;
      mem_address <= clear_address;
      mem_mask_low <= 1'b1;
      mem_mask_high <= 1'b1;
      mem_mask_history <= 1'b1;
    end else if (read_now) begin
      mem_enable <= 1'b1;
      mem_write <= 1'b0;
      mem_address <= read_index;
    end else if (write_now) begin
      mem_enable <= 1'b1;
      mem_write <= 1'b1;
      mem_address <= write_pointer;
      mem_mask_low <= 1'b1;
      mem_mask_high <= 1'b1;
      mem_mask_history <= 1'b1;
    end else if (restore_now) begin
      mem_enable <= 1'b1;
      mem_write <= 1'b0;
      mem_address <= LAST_WORD;
    end else if (access_now && !keep_now) begin
      mem_enable <= 1'b1;
      mem_write <= bank_write;
      mem_address <= bank_word;
      mem_mask_low <= !bank_half;
      mem_mask_high <= bank_half;
      mem_mask_history <= 1'b0;
    end else begin
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
    end
  end

  assign mem_mask = {{COEFFICIENT_BITS{mem_mask_high}}, {HISTORY_BITS{mem_mask_history}},
                     {COEFFICIENT_BITS{mem_mask_low}}, {HISTORY_BITS{mem_mask_history}}};

  // write data
  always_ff @(posedge clk) begin
    if (word_ready) begin
      mem_write_data <= write_back_data;
    end else if (clear_pending) begin
      mem_write_data <= '0;
    end else if (access_now) begin
      mem_write_data <= {bank_wdata, bank_wdata};
    end
  end

  // access read data two cycles after the bank read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= '0;
      ack_seen <= 1'b0;
      access_read <= 1'b0;
      access_upper <= 1'b0;
      access_kept <= 1'b0;
      bank_ack <= 1'b0;
      bank_rdata <= '0;
    end else begin
      access_valid <= {access_valid[1:0], access_now};
      if (access_now) begin
        access_read <= !bank_write;
        access_upper <= bank_half;
        access_kept <= bank_word == LAST_WORD && (bank_half ? kept_high : kept_low);
      end
      bank_ack <= access_valid[2];
      ack_seen <= bank_ack;
      if (access_valid[2] && access_read && access_kept) begin
        bank_rdata <= access_upper ? {kept_high_coef, read_word[32 +: HISTORY_BITS]}
                                   : {kept_low_coef, read_word[0 +: HISTORY_BITS]};
      end else if (access_valid[2] && access_read) begin
        bank_rdata <= access_upper ? read_word[63:32] : read_word[31:0];
      end else begin
        bank_rdata <= '0;
      end
    end
  end

  assign busy = clear_pending || reading || holding || (|read_valid) || (|release_valid)
             || write_waiting || mem_enable || restore_now || (|access_valid) || bank_ack || ack_seen;

  // The frame timer lets go come no earlier than the last read, or a cycle
  // later when the last word is released two cycles after go.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(go && reading && !(read_now && read_index == LAST_WORD)));
      assert (!(go && read_now && RELEASE < 3));
      assert (!(access_now && (read_now || write_now || word_ready)));
      assert (!(read_now && write_now));
      assert (!(restore_now && (read_now || write_now || go)));
    end
  end

endmodule
