// Testbench arithmetic: transmitter reference, pseudo-random source
package xcvr_tb_pkg;

  typedef longint unsigned word64;

  // register map
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CTRL = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] STEP = 16'h000C;
  localparam logic [15:0] GUARD = 16'h0010;
  localparam logic [15:0] TR_NOMINAL = 16'h0014;
  localparam logic [15:0] TR_GAIN = 16'h0018;
  localparam logic [15:0] ERROR_POWER = 16'h001C;
  localparam logic [15:0] FRAMES = 16'h0020;
  localparam logic [15:0] FFE_COEF = 16'h0100;
  localparam logic [15:0] BANK_BASE = 16'h1000;

  localparam logic [31:0] ID_VALUE = 32'h4C58_0100;
  localparam logic [31:0] STEP_RESET = 32'h000C_8468;
  localparam logic [31:0] TR_NOMINAL_RESET = 32'h0008_0000;
  localparam logic [31:0] TR_GAIN_RESET = 32'h0000_1410;

  // frame timing at the pins
  localparam int READY_CYCLE = 4;
  localparam int VALID_CYCLE = 40;

  // STATUS bits
  localparam int RX_EARLY = 0;
  localparam int TX_EARLY = 1;
  localparam int FIFO_EMPTY = 2;
  localparam int FIFO_FULL = 3;
  localparam int TX_IDLE = 4;
  localparam int RX_DROP = 5;
  localparam int IMPULSE = 6;

  // STEP fields
  function automatic logic [31:0] step_word(int echo_train, int echo_data, int ffe, int ffe_data, int dfe);
    return 32'(echo_train) | (32'(echo_data) << 4) | (32'(ffe) << 8) | (32'(ffe_data) << 12) | (32'(dfe) << 16);
  endfunction

  function automatic logic [15:0] bank_address(int bank, int word, int half);
    return BANK_BASE + 16'(bank * 'h200 + word * 8 + half * 4);
  endfunction

  function automatic longint round_shift(longint value, int bits);
    return (value + (longint'(1) << (bits - 1))) >>> bits;
  endfunction

  function automatic int wrap14(longint value);
    logic [13:0] low;
    low = value[13:0];
    return int'($signed(low));
  endfunction

  function automatic logic [14:0] lfsr_step(logic [14:0] q);
    return {q[13:0], q[14] ^ q[13]};
  endfunction

  // data marker: Barker 13 under the outer code (+, +, -, +)
  localparam int MARKER_LENGTH = 52;
  localparam logic [12:0] BARKER = 13'b1111100110101;
  localparam logic [3:0] MARKER_OUTER = 4'b1101;

  // element i, 1 to 52, as a training level
  function automatic int marker_level(int i);
    bit inner = BARKER[12 - (i - 1) % 13];
    bit outer = MARKER_OUTER[3 - (i - 1) / 13];
    return (inner == outer) ? 16 : -16;
  endfunction

  // Trellis encoder, training source, data marker and Tomlinson-Harashima
  // precoder of one transmitter. Our transmit check and the far end both use it.
  class Transmitter;
    int phase;
    logic [14:0] lfsr;
    logic [5:0] state;
    int coefficient[1:128];
    int history[1:128];
    int switched;
    int marker;
    bit data;

    function new();
      phase = 0;
      lfsr = 15'h7FFF;
      state = '0;
      switched = 0;
      marker = MARKER_LENGTH;
      data = 1'b0;
      foreach (coefficient[j]) coefficient[j] = 0;
      foreach (history[j]) history[j] = 0;
    endfunction

    function Transmitter copy();
      Transmitter other = new();
      other.phase = phase;
      other.lfsr = lfsr;
      other.state = state;
      other.switched = switched;
      other.marker = marker;
      other.data = data;
      other.coefficient = coefficient;
      other.history = history;
      return other;
    endfunction

    // Entering data starts the marker. The trellis encoder does not step
    // during it, so clearing it here clears it for the first data frame.
    function void set_phase(int next);
      if (next == 1 && phase != 1) lfsr = 15'h7FFF;
      if (next == 3 && phase != 3) begin
        state = '0;
        marker = 0;
      end
      phase = next;
    endfunction

    function int level(logic [3:0] bits);
      logic y1;
      logic y0;
      logic u;
      logic [4:0] index;
      data = 1'b0;
      if (phase == 0) return 0;
      if (phase == 3 && marker < MARKER_LENGTH) begin
        marker++;
        return marker_level(marker);
      end
      lfsr = lfsr_step(lfsr);
      if (phase != 3) return lfsr[0] ? 16 : -16;
      data = 1'b1;
      u = bits[0];
      y1 = u ^ state[0] ^ state[1] ^ state[2] ^ state[5];
      y0 = u ^ state[1] ^ state[2] ^ state[4] ^ state[5];
      state = {state[4:0], u};
      index = {bits[3:1], y1, y0};
      return 2 * int'(index) - 31;
    endfunction

    // One frame: the transmit value v (256 LSB a level) for the frame's bits.
    function int frame(logic [3:0] bits);
      longint sum = 0;
      int a;
      int v;
      a = level(bits);
      if (data) begin
        for (int j = 1; j <= 128; j++) sum += longint'(coefficient[j]) * longint'(history[j]);
        v = wrap14(longint'(256 * a) - round_shift(sum, 15));
      end else begin
        v = wrap14(longint'(256 * a));
      end
      for (int j = 128; j > 1; j--) history[j] = history[j - 1];
      history[1] = v;
      return v;
    endfunction
  endclass

  // xorshift64*, so that a run gives the same traffic from any simulator seed
  class Random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      return int'((next() >> 16) % word64'(limit));
    endfunction

    function real uniform();
      return real'(next() >> 11) / 9007199254740992.0;
    endfunction

    // about normal, unit variance
    function real normal();
      real sum = 0.0;
      for (int i = 0; i < 4; i++) sum += uniform() - 0.5;
      return sum * 1.7320508;
    endfunction
  endclass

endpackage
