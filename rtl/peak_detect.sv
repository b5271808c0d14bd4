// Peak candidates of one block of eight lags.
// A block is held for one cycle and judged while lane 0 of the next block is on the input, so
// every lag sees both neighbours. Two neighbouring lags can never both be candidates, so each
// pair of lanes yields at most one record, valued at the pair's larger lag. The start of a
// saturated run that is still open at the block's end is carried into the next block.
module peak_detect (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              block_valid,
  input  logic [6:0]        block_index,
  input  logic [127:0]      block_values,
  input  logic [15:0]       threshold,
  input  logic [10:0]       min_lag,
  output logic              pair_block_valid,
  output logic [6:0]        pair_block_index,
  output logic [3:0]        pair_valid,
  output logic [3:0]        pair_odd,
  output logic [3:0]        pair_saturated,
  output logic [3:0][9:0]   pair_lag,
  output logic [3:0][15:0]  pair_center,
  output logic [3:0][15:0]  pair_left,
  output logic [3:0]        pair_left_missing,
  output logic [3:0][15:0]  pair_right,
  output logic [3:0]        pair_right_missing
);

  localparam logic [15:0] SATURATED = 16'h7fff;

  function automatic logic greater(input logic [15:0] a, input logic [15:0] b);
    greater = $signed(a) > $signed(b);
  endfunction

  // Held block, with the threshold and minimum lag taken at block 0 because the
  // last blocks of a sweep arrive after the next sweep has started
  logic         held_valid;
  logic [6:0]   held_index;
  logic [127:0] held_values;
  logic [15:0]  held_threshold;
  logic [10:0]  held_min_lag;
  logic [15:0]  before_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid     <= 1'b0;
      held_index     <= '0;
      held_values    <= '0;
      held_threshold <= '0;
      held_min_lag   <= '0;
      before_value   <= '0;
    end else begin
      held_valid     <= block_valid;
      held_index     <= block_index;
      held_values    <= block_values;
      before_value   <= held_values[127:112];
      if (block_valid && block_index == 7'd0) begin
        held_threshold <= threshold;
        held_min_lag   <= min_lag;
      end
    end
  end

  // Lag window: window[n] is lag 8k - 1 + n
  logic [15:0] window [10];
  logic [9:0]  saturated;
  logic [8:0]  descending;
  logic        first_block;
  logic        last_block;

  always_comb begin
    window[0] = before_value;
    for (int l = 0; l < 8; l++) begin
      window[l + 1] = held_values[16 * l +: 16];
    end
    window[9] = block_values[15:0];
    for (int n = 0; n < 10; n++) begin
      saturated[n] = window[n] == SATURATED;
    end
    for (int n = 0; n < 9; n++) begin
      descending[n] = greater(window[n], window[n + 1]);
    end
  end

  assign first_block = held_index == 7'd0;
  assign last_block  = held_index == 7'd127;

  // Minimum lag test for lag 8k + h. A floor of 1024 lies above block 127,
  // so it admits no lag.
  logic [7:0] lag_ok;
  logic       block_above_min;
  logic       block_at_min;

  assign block_above_min = {1'b0, held_index} > held_min_lag[10:3];
  assign block_at_min    = {1'b0, held_index} == held_min_lag[10:3];

  always_comb begin
    for (int h = 0; h < 8; h++) begin
      lag_ok[h] = block_above_min | (block_at_min & (3'(h) >= held_min_lag[2:0]));
    end
  end

  // Local maxima
  logic [7:0] local_max;
  logic       left_ok;
  logic       right_ok;
  logic       last_lag_rises;

  assign last_lag_rises = greater(window[8], window[7]);

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      left_ok = !descending[l];
      right_ok = descending[l + 1];
      if (l == 0 && first_block) begin
        left_ok = 1'b1;
      end
      if (l == 7 && last_block) begin
        right_ok = last_lag_rises;
      end
      local_max[l] = !saturated[l + 1]
                   & left_ok
                   & right_ok
                   & greater(window[l + 1], held_threshold)
                   & lag_ok[l];
    end
  end

  // Saturated runs: starts, ends and the latest start at or below each lane
  logic [7:0]      run_start;
  logic [7:0]      run_end;
  logic [7:0][7:0] latest_start;
  logic [7:0]      has_start;
  logic            later_start;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      run_start[l] = saturated[l + 1] & !saturated[l];
      run_end[l] = saturated[l + 1] & !saturated[l + 2];
    end
    run_start[0] = saturated[1] & (first_block | !saturated[0]);
    run_end[7] = saturated[8] & (last_block | !saturated[9]);

    for (int l = 0; l < 8; l++) begin
      later_start = 1'b0;
      for (int s = 7; s >= 0; s--) begin
        latest_start[l][s] = (s <= l) & run_start[s] & !later_start;
        if (s <= l) begin
          later_start = later_start | run_start[s];
        end
      end
      has_start[l] = later_start;
    end
  end

  // Run carried in from earlier blocks, started at lag a. Its end b passes the
  // minimum lag when a + b >= 2M, so the carry keeps a + 8k and a + 8k - 2M for
  // the held block k and each lane needs only a small add or compare.
  logic [10:0]        carry_sum;
  logic signed [12:0] carry_excess;
  logic [15:0]        carry_left;
  logic               carry_left_missing;
  logic [2:0]         block_last_start;
  logic [15:0]        block_start_left;
  logic signed [11:0] start_excess_by_lane [4];
  logic signed [11:0] start_excess;

  // Selects below are AND-OR on the one-hot latest start
  always_comb begin
    block_last_start = '0;
    block_start_left = '0;
    for (int s = 0; s < 8; s++) begin
      block_last_start = block_last_start | ({3{latest_start[7][s]}} & 3'(s));
      block_start_left = block_start_left | ({16{latest_start[7][s]}} & window[s]);
    end
  end

  // A run that starts at lane s of block k reaches the next block with
  // a + 8(k + 1) = 16k + 8 + s, so the sum is a concatenation and the excess
  // needs one subtraction of M at half weight. The start lane settles late, so
  // the four differences are formed beforehand and selected by it.
  always_comb begin
    for (int x = 0; x < 4; x++) begin
      start_excess_by_lane[x] = $signed({2'b0, held_index, 1'b1, 2'(x)})
                              - $signed({1'b0, held_min_lag});
    end
  end

  assign start_excess = start_excess_by_lane[block_last_start[2:1]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_sum          <= '0;
      carry_excess       <= '0;
      carry_left         <= '0;
      carry_left_missing <= 1'b0;
    end else if (saturated[8] && !last_block) begin
      if (has_start[7]) begin
        carry_sum          <= {held_index, 1'b1, block_last_start};
        carry_excess       <= {start_excess, block_last_start[0]};
        carry_left         <= block_start_left;
        carry_left_missing <= first_block && latest_start[7][0];
      end else begin
        carry_sum          <= carry_sum + 11'd8;
        carry_excess       <= carry_excess + 13'sd8;
      end
    end
  end

  // Saturated candidates per lane
  logic [7:0]         run_ok;
  logic [7:0][9:0]    run_lag;
  logic [7:0][15:0]   run_left;
  logic [7:0]         run_left_missing;
  logic               inner_lag_ok;
  logic [2:0]         inner_offset;
  logic [15:0]        inner_left;
  logic               inner_left_missing;
  logic signed [12:0] lane_floor;
  logic               threshold_below_max;

  assign threshold_below_max = held_threshold != SATURATED;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      inner_lag_ok = 1'b0;
      inner_offset = '0;
      inner_left = '0;
      inner_left_missing = 1'b0;
      for (int s = 0; s <= l; s++) begin
        inner_lag_ok = inner_lag_ok | (latest_start[l][s] & lag_ok[(s + l) / 2]);
        inner_offset = inner_offset | ({3{latest_start[l][s]}} & 3'((s + l) / 2));
        inner_left = inner_left | ({16{latest_start[l][s]}} & window[s]);
      end
      inner_left_missing = first_block & latest_start[l][0];
      lane_floor = 13'sd0 - 13'(l);

      if (has_start[l]) begin
        run_ok[l] = inner_lag_ok;
        run_lag[l] = {held_index, inner_offset};
        run_left[l] = inner_left;
        run_left_missing[l] = inner_left_missing;
      end else begin
        run_ok[l] = carry_excess >= lane_floor;
        run_lag[l] = 10'((carry_sum + 11'(l)) >> 1);
        run_left[l] = carry_left;
        run_left_missing[l] = carry_left_missing;
      end
      run_ok[l] = run_ok[l] & run_end[l] & threshold_below_max;
    end
  end

  // One record per lane pair
  logic [3:0]       next_valid;
  logic [3:0]       next_odd;
  logic [3:0]       next_saturated;
  logic [3:0][9:0]  next_lag;
  logic [3:0][15:0] next_center;
  logic [3:0][15:0] next_left;
  logic [3:0]       next_left_missing;
  logic [3:0][15:0] next_right;
  logic [3:0]       next_right_missing;
  logic [2:0]       lane;
  logic             top_lag;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      next_odd[i] = !descending[2 * i + 1];
      lane = {2'(i), next_odd[i]};
      top_lag = last_block && (lane == 3'd7);
      next_valid[i] = local_max[2 * i] | local_max[2 * i + 1] | run_ok[2 * i] | run_ok[2 * i + 1];
      next_saturated[i] = saturated[lane + 1];
      next_center[i] = window[lane + 1];
      next_right[i] = window[lane + 2];
      if (next_saturated[i]) begin
        next_lag[i] = run_lag[lane];
        next_left[i] = run_left[lane];
        next_left_missing[i] = run_left_missing[lane];
        next_right_missing[i] = top_lag;
      end else begin
        next_lag[i] = {held_index, lane};
        next_left[i] = window[{1'b0, lane}];
        next_left_missing[i] = 1'b0;
        next_right_missing[i] = 1'b0;
        if (first_block && lane == 3'd0) begin
          next_left[i] = window[2];
        end
        if (top_lag) begin
          next_right[i] = window[7];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_block_valid    <= 1'b0;
      pair_block_index    <= '0;
      pair_valid          <= '0;
      pair_odd            <= '0;
      pair_saturated      <= '0;
      pair_lag            <= '0;
      pair_center         <= '0;
      pair_left           <= '0;
      pair_left_missing   <= '0;
      pair_right          <= '0;
      pair_right_missing  <= '0;
    end else begin
      pair_block_valid    <= held_valid;
      pair_block_index    <= held_index;
      pair_valid          <= next_valid;
      pair_odd            <= next_odd;
      pair_saturated      <= next_saturated;
      pair_lag            <= next_lag;
      pair_center         <= next_center;
      pair_left           <= next_left;
      pair_left_missing   <= next_left_missing;
      pair_right          <= next_right;
      pair_right_missing  <= next_right_missing;
    end
  end

endmodule
