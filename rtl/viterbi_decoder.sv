// 64-state Viterbi decoder with its survivor bank
//
// In cycles 2 to 17 of a data frame two butterfly units update the 64 path
// metrics, four states a cycle. They take the old metrics from the bottom of a
// 64-entry shift array and push the new ones in at its top in state order,
// and cycle 18 puts the array back into the order of reading. The state with
// the smallest metric is found as the new metrics arrive, and the traceback
// reads the last 32 survivor words one a cycle from that state, decoding the
// frame 31 before this one. Bank accesses are served from cycle 52 to the next
// frame. The controls that fan out over the metric array are decoded a cycle
// ahead into flops, and the decisions are registered before they travel to
// the survivor register at the bank.
module viterbi_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ready,
  input  logic        z_valid,
  input  logic        frame_start,
  input  logic        start,
  input  logic        frame_data,
  input  logic        entering,
  input  logic [6:0]  frame_cycle,
  input  logic [11:0] zm,
  input  logic        clearing,
  input  logic [5:0]  clearing_word,
  input  logic        bank_req,
  input  logic        bank_write,
  input  logic [5:0]  bank_word,
  input  logic        bank_half,
  input  logic [31:0] bank_wdata,
  output logic        bank_ack,
  output logic [31:0] bank_rdata,
  output logic        memory_busy,
  output logic [3:0]  decoded
);

  // Frame schedule, in cycles after z_valid. Butterfly step k runs in cycle
  // k + 2, its decisions enter the survivor register in cycle k + 3, and its
  // four new metrics are searched in cycles k + 3 and k + 4. The survivor word
  // is written in cycle 19, the traceback reads go out in cycles 20 to 51, the
  // last one is used in cycle 53 and the decoded bits follow a cycle later.
  localparam logic [6:0] STEP_FIRST = 7'd2;
  localparam logic [6:0] STEP_LAST = 7'd17;
  localparam logic [6:0] REORDER = 7'd18;
  localparam logic [6:0] SURVIVOR_WRITE = 7'd18;
  localparam logic [6:0] SEARCH_FIRST = 7'd3;
  localparam logic [6:0] SEARCH_LAST = 7'd19;
  localparam logic [6:0] TRACE_START = 7'd21;
  localparam logic [6:0] TRACE_FIRST_READ = 7'd19;
  localparam logic [6:0] TRACE_LAST_READ = 7'd50;
  localparam logic [6:0] TRACE_LAST_STEP = 7'd52;
  localparam logic [6:0] DECODE = 7'd53;

  // coded bits of the branch from a state with input bit u
  function automatic logic [1:0] branch_subset(input logic [5:0] state, input logic bit_in);
    branch_subset[1] = bit_in ^ state[0] ^ state[1] ^ state[2] ^ state[5];
    branch_subset[0] = bit_in ^ state[1] ^ state[2] ^ state[4] ^ state[5];
  endfunction

  // Metrics are kept modulo 2^12. Their spread stays under 6 * 256, so the
  // sign of the wrapped difference orders any two of them.
  function automatic logic metric_below(input logic [11:0] first, input logic [11:0] second);
    logic [11:0] difference;
    difference = first - second;
    metric_below = difference[11];
  endfunction

  // branch distances and points
  logic [3:0][8:0] distance_next;
  logic [3:0][2:0] point;
  logic [3:0][2:0] point_next;

  // zm - 64 (2s - 31) + 256, modulo 64 levels
  for (genvar s = 0; s < 4; s++) begin : g_subset
    logic [11:0] shifted;

    assign shifted = zm + 12'(2240 - 128 * s);
    assign distance_next[s] = shifted[8] ? {1'b0, shifted[7:0]} : 9'd256 - {1'b0, shifted[7:0]};
    assign point_next[s] = shifted[11:9];
  end

  // Step k serves butterflies j = 2k and 2k + 1. The straight branches of a
  // butterfly, from j with input 0 and from j + 32 with input 1, take the
  // distance of one subset s, and the crossing ones that of s ^ 3. Both are
  // registered a cycle ahead of the step.
  logic [3:0]      next_step;
  logic [1:0][8:0] straight_distance;
  logic [1:0][8:0] cross_distance;
  logic [1:0][8:0] straight_next;
  logic [1:0][8:0] cross_next;

  assign next_step = 4'(frame_cycle - STEP_FIRST + 7'd1);

  for (genvar b = 0; b < 2; b++) begin : g_branch_distance
    logic [1:0] subset;

    assign subset = branch_subset({1'b0, next_step, 1'(b)}, 1'b0);
    assign straight_next[b] = distance_next[subset];
    assign cross_next[b] = distance_next[subset ^ 2'd3];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      straight_distance <= '0;
      cross_distance <= '0;
      point <= '0;
    end else begin
      straight_distance <= straight_next;
      cross_distance <= cross_next;
      point <= point_next;
    end
  end

  // schedule flags, decoded a cycle ahead
  // The frame cycle counts on by one except at z_valid, which restarts it at
  // 1, and frame_data changes only then.
  logic next_data;
  logic step_active;
  logic last_step;
  logic reorder;
  logic survivor_shift;
  logic survivor_write;
  logic trace_read;
  logic trace_first;

  assign next_data = ~z_valid & frame_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_active <= 1'b0;
      last_step <= 1'b0;
      reorder <= 1'b0;
      survivor_shift <= 1'b0;
      survivor_write <= 1'b0;
      trace_read <= 1'b0;
      trace_first <= 1'b0;
    end else begin
      step_active <= next_data & (frame_cycle >= STEP_FIRST - 7'd1) & (frame_cycle <= STEP_LAST - 7'd1);
      last_step <= next_data & (frame_cycle == STEP_LAST - 7'd1);
      reorder <= next_data & (frame_cycle == REORDER - 7'd1);
      survivor_shift <= step_active;
      survivor_write <= next_data & (frame_cycle == SURVIVOR_WRITE - 7'd1);
      trace_read <= next_data & (frame_cycle >= TRACE_FIRST_READ - 7'd1) & (frame_cycle <= TRACE_LAST_READ - 7'd1);
      trace_first <= next_data & (frame_cycle == TRACE_FIRST_READ - 7'd1);
    end
  end

  // butterfly steps
  logic first_step;
  logic metric_enable;
  logic metric_clk;
  logic point_clk;

  // In the first frame of data mode the array also shifts in cycle 1, which
  // brings zeros into the bottom entries before the first step.
  logic first_shift;

  assign first_shift = entering & (frame_cycle == 7'd1);
  assign metric_enable = step_active | reorder | first_shift;

  clock_gate u_metric_gate (
    .clk(clk),
    .enable(metric_enable),
    .test_enable(scan_en),
    .gated_clk(metric_clk)
  );

  clock_gate u_point_gate (
    .clk(clk),
    .enable(first_step),
    .test_enable(scan_en),
    .gated_clk(point_clk)
  );

  // add, compare, select
  // At step k the bottom entries hold states 2k, 2k + 1, 2k + 32 and 2k + 33,
  // and new states 4k to 4k + 3 go in at the top. A tie goes to the
  // predecessor whose oldest bit is 0. In the first frame of data mode the old
  // metrics read as zero, so zeros are shifted into the bottom entries in
  // their place up to the last step, which brings in the first new metrics.
  // What the extra shift of cycle 1 pushes in at the top has left the array
  // by then.
  logic [63:0][11:0] path_metric;
  logic [63:0][11:0] reordered;
  logic [3:0][11:0]  old_metric;
  logic [3:0][11:0]  new_metric;
  logic [3:0]        decision;

  assign old_metric = path_metric[3:0];

  // The decision is the sign of the candidates' difference, formed from the
  // four terms at once beside the candidate adds, so that no carry chain
  // waits for another. Written apart like this, synthesis cannot share it
  // with the candidates.
  for (genvar b = 0; b < 2; b++) begin : g_butterfly
    for (genvar u = 0; u < 2; u++) begin : g_branch
      logic [11:0] low_distance;
      logic [11:0] high_distance;
      logic [11:0] candidate_low;
      logic [11:0] candidate_high;
      logic [11:0] difference;

      assign low_distance = 12'(u == 0 ? straight_distance[b] : cross_distance[b]);
      assign high_distance = 12'(u == 0 ? cross_distance[b] : straight_distance[b]);
      assign candidate_low = old_metric[b] + low_distance;
      assign candidate_high = old_metric[2 + b] + high_distance;
      assign difference = (old_metric[2 + b] - old_metric[b]) + (high_distance - low_distance);
      assign decision[2 * b + u] = difference[11];
      assign new_metric[2 * b + u] = decision[2 * b + u] ? candidate_high : candidate_low;
    end
  end

  // Entry 4d + 2h + o of the reading order holds state 32h + 2d + o.
  for (genvar x = 0; x < 64; x++) begin : g_reorder
    assign reordered[x] = path_metric[32 * ((x / 2) % 2) + 2 * (x / 4) + x % 2];
  end

  always_ff @(posedge metric_clk or negedge rst_n) begin
    if (!rst_n) begin
      path_metric <= '0;
    end else if (reorder) begin
      path_metric <= reordered;
    end else begin
      path_metric[63:4] <= {new_metric, path_metric[63:8]};
      path_metric[3:0] <= (entering & ~last_step) ? '0 : path_metric[7:4];
    end
  end

  // points of the last 32 frames, newest first
  logic [11:0] point_line [32];

  always_ff @(posedge point_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int f = 0; f < 32; f++) begin
        point_line[f] <= 12'd0;
      end
    end else begin
      point_line[0] <= point;
      for (int f = 1; f < 32; f++) begin
        point_line[f] <= point_line[f - 1];
      end
    end
  end

  // survivor bank
  logic        memory_enable;
  logic        memory_write;
  logic [5:0]  memory_address;
  logic        mask_low;
  logic        mask_high;
  logic [63:0] survivor;
  logic [63:0] memory_out;
  logic [63:0] read_word;
  logic [5:0]  frame_address;

  sram_64x64 u_bank (
    .clk(clk),
    .scan_en(scan_en),
    .enable(memory_enable),
    .write(memory_write),
    .address(memory_address),
    .write_data(survivor),
    .write_mask({{32{mask_high}}, {32{mask_low}}}),
    .read_data(memory_out)
  );

  // bank access handshake
  logic        access_window;
  logic        access_accept;
  logic        access_op;
  logic        access_wait;
  logic        access_ack;
  logic        access_done;
  logic        select_high;
  logic        select_low;

  // Accesses wait for the traceback's last read, so that a write lands after
  // the frame's survivor write and a read sees the frame's complete pass.
  assign access_window = ~frame_start & ~(frame_data & (frame_cycle <= TRACE_LAST_READ));
  assign access_accept = ready & access_window & bank_req
                         & ~(access_op | access_wait | access_ack | access_done);

  // The half to return is selected by flops that are high only in the
  // acknowledge cycle, so the read data leaves through one gate. A write
  // acknowledges with zero data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_high <= 1'b0;
      select_low <= 1'b0;
    end else begin
      select_high <= access_wait & ~bank_write & bank_half;
      select_low <= access_wait & ~bank_write & ~bank_half;
    end
  end

  assign bank_rdata = ({32{select_high}} & read_word[63:32]) | ({32{select_low}} & read_word[31:0]);
  assign bank_ack = access_ack;
  assign memory_busy = memory_enable | access_wait | access_ack | access_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_step <= 1'b0;
      frame_address <= 6'd0;
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_address <= 6'd0;
      mask_low <= 1'b0;
      mask_high <= 1'b0;
      read_word <= 64'd0;
      access_op <= 1'b0;
      access_wait <= 1'b0;
      access_ack <= 1'b0;
      access_done <= 1'b0;
    end else begin
      first_step <= start;
      if (start) begin
        frame_address <= frame_address + 6'd1;
      end

      memory_enable <= clearing | survivor_write | trace_read | access_accept;
      memory_write <= clearing | survivor_write | (access_accept & bank_write);
      mask_low <= clearing | survivor_write | (access_accept & ~bank_half);
      mask_high <= clearing | survivor_write | (access_accept & bank_half);

      if (clearing) begin
        memory_address <= clearing_word;
      end else if (survivor_write) begin
        memory_address <= frame_address;
      end else if (trace_read) begin
        memory_address <= trace_first ? frame_address : memory_address - 6'd1;
      end else begin
        memory_address <= bank_word;
      end

      read_word <= memory_out;

      access_op <= access_accept;
      access_wait <= access_op;
      access_ack <= access_wait;
      access_done <= access_ack;
    end
  end

  // The survivor bits move down four places a step, a cycle after the step,
  // so that state n's bit ends in bit n. Outside the steps the register
  // follows the access data, which is stable behind the request, so an
  // accepted write finds it there without a select from the accept. It holds
  // zero for the clearing pass.
  logic [3:0] decision_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_q <= 4'd0;
    end else begin
      decision_q <= decision;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      survivor <= 64'd0;
    end else if (clearing) begin
      survivor <= 64'd0;
    end else if (survivor_shift) begin
      survivor <= {decision_q, survivor[63:4]};
    end else begin
      survivor <= {bank_wdata, bank_wdata};
    end
  end

  // best state, four metrics a cycle from the top of the array, lowest state
  // on a tie
  logic [3:0]       group;
  logic [1:0][11:0] pair_metric;
  logic [1:0][5:0]  pair_state;
  logic [1:0][11:0] pair_metric_next;
  logic [1:0][5:0]  pair_state_next;
  logic             pair_pick;
  logic [11:0]      group_metric;
  logic [5:0]       group_state;
  logic [11:0]      best_metric;
  logic [5:0]       best_state;
  logic             search_first;
  logic             search_update;

  assign group = 4'(frame_cycle - SEARCH_FIRST);

  // pairs in the first cycle, then the group and the running best
  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic [11:0] even_metric;
    logic [11:0] odd_metric;
    logic        odd_pick;

    assign even_metric = path_metric[60 + 2 * p];
    assign odd_metric = path_metric[61 + 2 * p];
    assign odd_pick = metric_below(odd_metric, even_metric);
    assign pair_metric_next[p] = odd_pick ? odd_metric : even_metric;
    assign pair_state_next[p] = {group, 1'(p), odd_pick};
  end

  assign pair_pick = metric_below(pair_metric[1], pair_metric[0]);
  assign group_metric = pair_pick ? pair_metric[1] : pair_metric[0];
  assign group_state = pair_pick ? pair_state[1] : pair_state[0];

  assign search_first = frame_data & (frame_cycle == SEARCH_FIRST + 7'd1);
  assign search_update = frame_data & (frame_cycle > SEARCH_FIRST + 7'd1) & (frame_cycle <= SEARCH_LAST)
                         & metric_below(group_metric, best_metric);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_metric <= '0;
      pair_state <= '0;
      best_metric <= 12'd0;
      best_state <= 6'd0;
    end else begin
      pair_metric <= pair_metric_next;
      pair_state <= pair_state_next;
      if (search_first | search_update) begin
        best_metric <= group_metric;
        best_state <= group_state;
      end
    end
  end

  // traceback
  logic [5:0]  trace_state;
  logic [5:0]  predecessor;
  logic [1:0]  trace_subset;
  logic [1:0]  decode_subset;
  logic [11:0] oldest_points;

  assign predecessor = {read_word[trace_state], trace_state[5:1]};
  assign trace_subset = branch_subset(predecessor, trace_state[0]);
  assign oldest_points = point_line[31];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_state <= 6'd0;
      decode_subset <= 2'd0;
      decoded <= 4'd0;
    end else begin
      if (frame_data & (frame_cycle == TRACE_START)) begin
        trace_state <= best_state;
      end else if (frame_data & (frame_cycle > TRACE_START) & (frame_cycle <= TRACE_LAST_STEP)) begin
        trace_state <= predecessor;
      end

      if (frame_data & (frame_cycle == DECODE)) begin
        decode_subset <= trace_subset;
      end

      if (frame_data & (frame_cycle == DECODE + 7'd1)) begin
        decoded <= {oldest_points[3 * decode_subset +: 3], trace_state[0]};
      end
    end
  end

endmodule
