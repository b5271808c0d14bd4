// Two largest peaks of a last sweep, picked while the values are written.
// peak_detect turns each block into at most four candidate records in lag order. The ranking
// keeps rank 0 so far and rank 1 so far (best candidate more than six lags from rank 0). A block
// whose best candidate beats rank 0 takes rank 0, and rank 1 is then rebuilt from rank 0 as it
// stood two blocks back (the best at least nine lags before the block), the previous block and
// the block itself.
module peak_pick (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         block_valid,
  input  logic [6:0]   block_index,
  input  logic [127:0] block_values,
  input  logic [15:0]  threshold,
  input  logic [10:0]  min_lag,
  output logic         result_valid,
  output logic         rank0_found,
  output logic         rank0_saturated,
  output logic [9:0]   rank0_lag,
  output logic [15:0]  rank0_center,
  output logic [15:0]  rank0_left,
  output logic [15:0]  rank0_right,
  output logic         rank1_found,
  output logic         rank1_saturated,
  output logic [9:0]   rank1_lag,
  output logic [15:0]  rank1_center,
  output logic [15:0]  rank1_left,
  output logic [15:0]  rank1_right
);

  localparam logic [15:0] SATURATED = 16'h7fff;

  typedef struct packed {
    logic        valid;
    logic        saturated;
    logic [9:0]  lag;
    logic [15:0] left;
    logic [15:0] center;
    logic [15:0] right;
  } peak_record_t;

  function automatic logic greater(input logic [15:0] a, input logic [15:0] b);
    greater = $signed(a) > $signed(b);
  endfunction

  function automatic int couple_slot(input int earlier, input int later);
    couple_slot = earlier * (7 - earlier) / 2 + later - earlier - 1;
  endfunction

  // order[a][b]: pair a ranks before pair b of the same block
  function automatic logic [3:0][3:0] pair_order(input logic [5:0] later_wins);
    logic [3:0][3:0] order;
    order = '0;
    for (int a = 0; a < 4; a++) begin
      for (int b = a + 1; b < 4; b++) begin
        order[a][b] = !later_wins[couple_slot(a, b)];
        order[b][a] = later_wins[couple_slot(a, b)];
      end
    end
    return order;
  endfunction

  // One-hot best pair among those in the mask
  function automatic logic [3:0] best_of(input logic [3:0] mask, input logic [3:0][3:0] order);
    logic [3:0] pick;
    for (int a = 0; a < 4; a++) begin
      pick[a] = mask[a];
      for (int b = 0; b < 4; b++) begin
        if (b != a) begin
          pick[a] = pick[a] & (!mask[b] | order[a][b]);
        end
      end
    end
    return pick;
  endfunction

  // Block candidates
  logic             pair_block_valid;
  logic [6:0]       pair_block_index;
  logic [3:0]       pair_valid;
  logic [3:0]       pair_odd;
  logic [3:0]       pair_saturated;
  logic [3:0][9:0]  pair_lag;
  logic [3:0][15:0] pair_center;
  logic [3:0][15:0] pair_left;
  logic [3:0]       pair_left_missing;
  logic [3:0][15:0] pair_right;
  logic [3:0]       pair_right_missing;

  peak_detect u_detect (
    .clk                 (clk),
    .rst_n               (rst_n),
    .block_valid         (block_valid),
    .block_index         (block_index),
    .block_values        (block_values),
    .threshold           (threshold),
    .min_lag             (min_lag),
    .pair_block_valid    (pair_block_valid),
    .pair_block_index    (pair_block_index),
    .pair_valid          (pair_valid),
    .pair_odd            (pair_odd),
    .pair_saturated      (pair_saturated),
    .pair_lag            (pair_lag),
    .pair_center         (pair_center),
    .pair_left           (pair_left),
    .pair_left_missing   (pair_left_missing),
    .pair_right          (pair_right),
    .pair_right_missing  (pair_right_missing)
  );

  // Records with the missing neighbour of lag 0 or 1023 filled in
  peak_record_t current [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      current[i].valid = pair_valid[i];
      current[i].saturated = pair_saturated[i];
      current[i].lag = pair_lag[i];
      current[i].center = pair_center[i];
      current[i].left = pair_left[i];
      if (pair_left_missing[i]) begin
        current[i].left = pair_right_missing[i] ? SATURATED : pair_right[i];
      end
      current[i].right = pair_right_missing[i] ? current[i].left : pair_right[i];
    end
  end

  // Pair values compared within the block. Pair value is the larger lag of the
  // pair, whether or not it holds a candidate.
  logic [5:0] pair_later_wins;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        pair_later_wins[couple_slot(i, j)] = greater(pair_center[j], pair_center[i]);
      end
    end
  end

  // Previous block
  peak_record_t previous [4];
  logic [3:0]   previous_odd;
  logic [5:0]   previous_later_wins;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        previous[i] <= '0;
      end
      previous_odd        <= '0;
      previous_later_wins <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        previous[i] <= current[i];
      end
      previous_odd        <= pair_odd;
      previous_later_wins <= pair_later_wins;
    end
  end

  // Selection stage
  logic         selected_valid;
  logic         selected_first;
  logic         selected_last;
  peak_record_t block_best;
  logic [2:0]   block_best_lane;
  peak_record_t block_tail;
  peak_record_t block_apart;

  logic         first_block;
  logic [3:0]   best_pick;
  logic [2:0]   best_lane;
  logic [2:0]   tail_from;
  logic [3:0]   in_tail;
  logic [3:0]   tail_pick;
  logic [3:0]   previous_live;
  logic [3:0]   in_apart;
  logic [3:0]   apart_previous;
  logic [3:0]   apart_pick;
  logic [3:0]   first_over_previous;
  logic         last_over_previous;
  logic         first_extra;
  logic         last_extra;
  logic         first_wins;
  logic         last_wins;
  logic         apart_first;
  logic         apart_last;
  peak_record_t best_record;
  peak_record_t tail_record;
  peak_record_t apart_record;

  logic [3:0][3:0] current_order;
  logic [3:0][3:0] previous_order;

  assign first_block    = pair_block_index == 7'd0;
  assign current_order  = pair_order(pair_later_wins);
  assign previous_order = pair_order(previous_later_wins);

  // Best of the block
  always_comb begin
    best_pick = best_of(pair_valid, current_order);
    best_lane = '0;
    best_record = '0;
    for (int i = 0; i < 4; i++) begin
      best_lane = best_lane | ({3{best_pick[i]}} & {2'(i), pair_odd[i]});
      best_record = best_record | ({$bits(peak_record_t){best_pick[i]}} & current[i]);
    end
  end

  // Best of the block more than six lags after the previous block's best,
  // used when that best has just taken rank 0
  always_comb begin
    tail_from = (block_best_lane == 3'd0) ? 3'd0 : block_best_lane - 3'd1;
    for (int i = 0; i < 4; i++) begin
      in_tail[i] = pair_valid[i] & ({2'(i), pair_odd[i]} >= tail_from);
    end
    tail_pick = best_of(in_tail, current_order);
    tail_record = '0;
    for (int i = 0; i < 4; i++) begin
      tail_record = tail_record | ({$bits(peak_record_t){tail_pick[i]}} & current[i]);
    end
  end

  // Best candidate more than six lags from the block's best, among the previous
  // block and the block itself. Each pair is tried as the block's best, and the
  // true best picks one of the four answers at the end.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      previous_live[j] = previous[j].valid & !first_block;
      first_over_previous[j] = greater(pair_center[0], previous[j].center);
    end
    last_over_previous = greater(pair_center[3], previous[0].center);
    first_extra = pair_valid[0] & !pair_odd[0] & pair_odd[3];
    last_extra  = pair_valid[3] & pair_odd[3] & !pair_odd[0];
    apart_pick  = '0;
    apart_first = 1'b0;
    apart_last  = 1'b0;
    for (int h = 0; h < 4; h++) begin
      for (int j = 0; j < 4; j++) begin
        in_apart[j] = previous_live[j]
                    & ((j <= h) | ((j == h + 1) & pair_odd[h] & !previous_odd[j]));
      end
      apart_previous = best_of(in_apart, previous_order);
      first_wins = 1'b0;
      last_wins = 1'b0;
      if (h == 3) begin
        first_wins = first_extra & (&(~in_apart | first_over_previous));
        apart_previous = apart_previous & ~({4{first_extra}} & first_over_previous);
      end
      if (h == 0) begin
        last_wins = last_extra & (!in_apart[0] | last_over_previous);
        apart_previous[0] = apart_previous[0] & !(last_extra & last_over_previous);
      end
      apart_pick  = apart_pick | ({4{best_pick[h]}} & apart_previous);
      apart_first = apart_first | (best_pick[h] & first_wins);
      apart_last  = apart_last | (best_pick[h] & last_wins);
    end
    apart_record = ({$bits(peak_record_t){apart_first}} & current[0])
                 | ({$bits(peak_record_t){apart_last}} & current[3]);
    for (int j = 0; j < 4; j++) begin
      apart_record = apart_record | ({$bits(peak_record_t){apart_pick[j]}} & previous[j]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      selected_valid      <= 1'b0;
      selected_first      <= 1'b0;
      selected_last       <= 1'b0;
      block_best          <= '0;
      block_best_lane     <= '0;
      block_tail          <= '0;
      block_apart         <= '0;
    end else begin
      selected_valid      <= pair_block_valid;
      selected_first      <= first_block;
      selected_last       <= pair_block_index == 7'd127;
      block_best          <= best_record;
      block_best_lane     <= best_lane;
      block_tail          <= tail_record;
      block_apart         <= apart_record;
    end
  end

  // Rank state
  peak_record_t rank0;
  peak_record_t rank1;
  peak_record_t rank0_before;
  logic         rank0_from_previous;

  peak_record_t rank0_held;
  peak_record_t rank1_held;
  peak_record_t prior_held;
  logic         block_takes_rank0;
  peak_record_t tail_choice;
  logic         tail_above_rank1;
  logic         tail_takes_rank1;
  logic         apart_takes;
  peak_record_t apart_choice;
  peak_record_t rank0_next;
  peak_record_t rank1_next;

  // The first block starts from empty state, so its update ignores what the
  // registers still hold. This lets the state run free between sweeps.
  always_comb begin
    rank0_held = rank0;
    rank1_held = rank1;
    prior_held = rank0_before;
    rank0_held.valid = rank0.valid & !selected_first;
    rank1_held.valid = rank1.valid & !selected_first;
    prior_held.valid = rank0_before.valid & !selected_first;

    block_takes_rank0 = block_best.valid
                      & (!rank0_held.valid | greater(block_best.center, rank0.center));

    tail_choice = rank0_from_previous ? block_tail : block_best;
    tail_above_rank1 = rank0_from_previous ? greater(block_tail.center, rank1.center)
                                           : greater(block_best.center, rank1.center);
    tail_takes_rank1 = tail_choice.valid & (!rank1_held.valid | tail_above_rank1);

    apart_takes = block_apart.valid
                & (!prior_held.valid | greater(block_apart.center, rank0_before.center));
    apart_choice = apart_takes ? block_apart : prior_held;

    rank0_next = block_takes_rank0 ? block_best : rank0_held;
    if (block_takes_rank0) begin
      rank1_next = apart_choice;
    end else if (tail_takes_rank1) begin
      rank1_next = tail_choice;
    end else begin
      rank1_next = rank1_held;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rank0               <= '0;
      rank1               <= '0;
      rank0_before        <= '0;
      rank0_from_previous <= 1'b0;
    end else begin
      rank0               <= rank0_next;
      rank1               <= rank1_next;
      rank0_before        <= rank0_held;
      rank0_from_previous <= block_takes_rank0;
    end
  end

  // Results, zero for an empty rank
  peak_record_t rank0_result;
  peak_record_t rank1_result;

  assign rank0_result = {$bits(peak_record_t){rank0_next.valid}} & rank0_next;
  assign rank1_result = {$bits(peak_record_t){rank1_next.valid}} & rank1_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid    <= 1'b0;
      rank0_found     <= 1'b0;
      rank0_saturated <= 1'b0;
      rank0_lag       <= '0;
      rank0_center    <= '0;
      rank0_left      <= '0;
      rank0_right     <= '0;
      rank1_found     <= 1'b0;
      rank1_saturated <= 1'b0;
      rank1_lag       <= '0;
      rank1_center    <= '0;
      rank1_left      <= '0;
      rank1_right     <= '0;
    end else begin
      result_valid <= selected_valid & selected_last;
      if (selected_valid && selected_last) begin
        rank0_found     <= rank0_result.valid;
        rank0_saturated <= rank0_result.saturated;
        rank0_lag       <= rank0_result.lag;
        rank0_center    <= rank0_result.center;
        rank0_left      <= rank0_result.left;
        rank0_right     <= rank0_result.right;
        rank1_found     <= rank1_result.valid;
        rank1_saturated <= rank1_result.saturated;
        rank1_lag       <= rank1_result.lag;
        rank1_center    <= rank1_result.center;
        rank1_left      <= rank1_result.left;
        rank1_right     <= rank1_result.right;
      end
    end
  end

endmodule
