// Reduces ROWS addends to a sum row and a carry row with levels of 3:2 counters
module carry_save_tree #(
  parameter int ROWS = 8,
  parameter int WIDTH = 32
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  function automatic int reduced(input int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int count_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = reduced(count);
    end
    return count;
  endfunction

  function automatic int levels();
    int count;
    int level;
    count = ROWS;
    level = 0;
    while (count > 2) begin
      count = reduced(count);
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = levels();

  for (genvar l = 0; l <= LEVELS; l++) begin : gen_level
    localparam int COUNT = count_at(l);

    logic [COUNT*WIDTH-1:0] level_rows;

    if (l == 0) begin : gen_input
      assign level_rows = rows;
    end else begin : gen_reduce
      localparam int PREVIOUS = count_at(l - 1);
      localparam int GROUPS = PREVIOUS / 3;

      logic [PREVIOUS*WIDTH-1:0] previous_rows;

      assign previous_rows = gen_level[l-1].level_rows;

      for (genvar g = 0; g < GROUPS; g++) begin : gen_counter
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = previous_rows[(3*g)*WIDTH +: WIDTH];
        assign b = previous_rows[(3*g+1)*WIDTH +: WIDTH];
        assign c = previous_rows[(3*g+2)*WIDTH +: WIDTH];
        assign level_rows[(2*g)*WIDTH +: WIDTH] = a ^ b ^ c;
        assign level_rows[(2*g+1)*WIDTH +: WIDTH] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 0; r < PREVIOUS % 3; r++) begin : gen_pass
        assign level_rows[(2*GROUPS+r)*WIDTH +: WIDTH] = previous_rows[(3*GROUPS+r)*WIDTH +: WIDTH];
      end
    end
  end

  assign sum = gen_level[LEVELS].level_rows[WIDTH-1:0];
  assign carry = gen_level[LEVELS].level_rows[2*WIDTH-1:WIDTH];

endmodule
