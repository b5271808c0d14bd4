// Peak refinement and echo record assembly
//
// The eight peak records of a window (two ranks of four channels) are written
// into a small store straight from the peak ports. When the window is
// complete and echo_out has room for all eight records, they are refined one
// after another, a new record every six cycles: a radix-2 divider gives the
// parabola vertex to 1/64 lag and a base-4 multiplier turns the fine lag into
// range. A window without room is dropped whole, and an empty window that
// follows is judged on its own after the first one.
module peak_refine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   peak_valid,
  input  logic [3:0]   peak_rank,
  input  logic [3:0]   peak_found,
  input  logic [3:0]   peak_saturated,
  input  logic [39:0]  peak_lag,
  input  logic [63:0]  peak_center,
  input  logic [63:0]  peak_left,
  input  logic [63:0]  peak_right,

  input  logic         window_done,
  input  logic [15:0]  done_window,
  input  logic         done_empty_follows,

  input  logic [25:0]  range_offset,
  input  logic [4:0]   free_count,

  output logic         rec_push,
  output logic [63:0]  rec_data,
  output logic         window_dropped
);

  typedef enum logic [1:0] {
    IDLE,
    REFINE,
    EMPTY_CHECK,
    EMPTY
  } state_t;

  // Record store, entry 2 * channel + rank
  // The peak ports come from the partitions' output registers, so each entry
  // takes them directly through a gated clock of its own. No entry has a
  // reset, because a window is refined only once all eight were written.
  logic [7:0]  have;
  logic [7:0]  store_write;
  logic [7:0]  store_found;
  logic [7:0]  store_saturated;
  logic [9:0]  store_lag [8];
  logic [15:0] store_center [8];
  logic [15:0] store_left [8];
  logic [15:0] store_right [8];
  logic        store_clear;

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    for (genvar rank = 0; rank < 2; rank++) begin : g_rank
      localparam int ENTRY = 2 * channel + rank;

      logic entry_clock;

      assign store_write[ENTRY] = peak_valid[channel] && (peak_rank[channel] == 1'(rank));

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (store_write[ENTRY]),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      logic        found;
      logic        saturated;
      logic [9:0]  lag;
      logic [15:0] center;
      logic [15:0] left;
      logic [15:0] right;

      always_ff @(posedge entry_clock) begin
        found <= peak_found[channel];
        saturated <= peak_saturated[channel];
        lag <= peak_lag[10 * channel +: 10];
        center <= peak_center[16 * channel +: 16];
        left <= peak_left[16 * channel +: 16];
        right <= peak_right[16 * channel +: 16];
      end

      assign store_found[ENTRY] = found;
      assign store_saturated[ENTRY] = saturated;
      assign store_lag[ENTRY] = lag;
      assign store_center[ENTRY] = center;
      assign store_left[ENTRY] = left;
      assign store_right[ENTRY] = right;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have <= '0;
    end else begin
      have <= (store_clear ? 8'd0 : have) | store_write;
    end
  end

  // Window waiting for its records
  logic        pending;
  logic [15:0] pending_window;
  logic        pending_empty;
  logic        pending_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_window <= '0;
      pending_empty <= 1'b0;
    end else if (window_done && (!pending || pending_clear)) begin
      pending <= 1'b1;
      pending_window <= done_window;
      pending_empty <= done_empty_follows;
    end else if (pending_clear) begin
      pending <= 1'b0;
    end
  end

  // Sequencer
  state_t     state;
  logic [3:0] issue_count;
  logic [2:0] issue_phase;
  logic [2:0] empty_count;
  logic       room;
  logic       issue;
  logic       last_refined;

  assign room = (free_count >= 5'd8);
  assign issue = (state == REFINE) && (issue_phase == 3'd0) && !issue_count[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      issue_count <= '0;
      issue_phase <= '0;
      empty_count <= '0;
      window_dropped <= 1'b0;
    end else begin
      window_dropped <= 1'b0;
      case (state)
        IDLE: begin
          if (pending && (have == 8'hFF)) begin
            issue_count <= '0;
            issue_phase <= '0;
            if (room) begin
              state <= REFINE;
            end else begin
              window_dropped <= 1'b1;
              if (pending_empty) begin
                state <= EMPTY_CHECK;
              end
            end
          end
        end
        REFINE: begin
          issue_phase <= (issue_phase == 3'd5) ? 3'd0 : issue_phase + 3'd1;
          if (issue) begin
            issue_count <= issue_count + 4'd1;
          end
          if (last_refined) begin
            if (pending_empty) begin
              state <= EMPTY_CHECK;
            end else begin
              state <= IDLE;
            end
          end
        end
        EMPTY_CHECK: begin
          empty_count <= '0;
          if (room) begin
            state <= EMPTY;
          end else begin
            window_dropped <= 1'b1;
            state <= IDLE;
          end
        end
        EMPTY: begin
          empty_count <= empty_count + 3'd1;
          if (empty_count == 3'd7) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // The store is released once a window is refined or dropped, and the
  // pending window once its empty follower (if any) is done as well.
  assign store_clear = ((state == IDLE) && pending && (have == 8'hFF) && !room) || last_refined;
  assign pending_clear = ((state == IDLE) && pending && (have == 8'hFF) && !room && !pending_empty)
                       || (last_refined && !pending_empty)
                       || ((state == EMPTY_CHECK) && !room)
                       || ((state == EMPTY) && (empty_count == 3'd7));

  // Divider operands x = |a - b| = |R - L| and y = a + b = 2C - L - R
  logic [2:0]         issue_index;
  logic [15:0]        issue_center;
  logic [15:0]        issue_left;
  logic [15:0]        issue_right;
  logic signed [16:0] issue_difference;
  logic [16:0]        issue_sum;
  logic [16:0]        issue_magnitude;

  assign issue_index = issue_count[2:0];
  assign issue_center = store_center[issue_index];
  assign issue_left = store_left[issue_index];
  assign issue_right = store_right[issue_index];
  assign issue_difference = 17'(signed'(issue_right)) - 17'(signed'(issue_left));
  assign issue_sum = {issue_center, 1'b0} - 17'(signed'(issue_left)) - 17'(signed'(issue_right));
  assign issue_magnitude = issue_difference[16] ? 17'(-issue_difference) : 17'(issue_difference);

  // Divider: five radix-2 steps give floor(32 x / y) for x < y
  logic [2:0]  divide_steps;
  logic        divide_done;
  logic [2:0]  divide_index;
  logic        divide_negative;
  logic        divide_equal;
  logic [16:0] divide_remainder;
  logic [16:0] divide_divisor;
  logic [4:0]  divide_quotient;
  logic [17:0] step_shifted;
  // Bit 17 of a non-negative difference is zero, because the new remainder
  // is below y.
  // verilator lint_off UNUSEDSIGNAL
  logic [18:0] step_trial;
  // verilator lint_on UNUSEDSIGNAL

  assign step_shifted = {divide_remainder, 1'b0};
  assign step_trial = {1'b0, step_shifted} - {2'b00, divide_divisor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_steps <= '0;
      divide_done <= 1'b0;
      divide_index <= '0;
      divide_negative <= 1'b0;
      divide_equal <= 1'b0;
      divide_remainder <= '0;
      divide_divisor <= '0;
      divide_quotient <= '0;
    end else begin
      divide_done <= (divide_steps == 3'd1);
      if (issue) begin
        divide_steps <= 3'd5;
        divide_index <= issue_index;
        divide_negative <= issue_difference[16];
        divide_remainder <= issue_magnitude;
        divide_divisor <= issue_sum;
      end else if (divide_steps != 3'd0) begin
        if (divide_steps == 3'd5) begin
          divide_equal <= (divide_remainder == divide_divisor);
        end
        divide_steps <= divide_steps - 3'd1;
        divide_remainder <= step_trial[18] ? step_shifted[16:0] : step_trial[16:0];
        divide_quotient <= {divide_quotient[3:0], !step_trial[18]};
      end
    end
  end

  // Fine lag. With x <= y the offset lies within -32 .. 32 by construction:
  // x = y gives 32, anything else at most 31.
  logic [5:0]         fit_magnitude;
  logic [16:0]        lag_scaled;
  logic signed [16:0] fine_lag;

  assign fit_magnitude = divide_equal ? 6'd32 : {1'b0, divide_quotient};
  assign lag_scaled = {1'b0, store_lag[divide_index], 6'b000000};

  always_comb begin
    if (store_saturated[divide_index]) begin
      fine_lag = signed'(lag_scaled);
    end else if (divide_negative) begin
      fine_lag = signed'(lag_scaled - {11'd0, fit_magnitude});
    end else begin
      fine_lag = signed'(lag_scaled + {11'd0, fit_magnitude});
    end
  end

  // Multiplier: 1125 has the base-4 digits 1 0 1 2 1 1, so the product
  // starts at 4 * fine and four steps p = 4p + digit * fine finish it.
  logic [2:0]         multiply_steps;
  logic               multiply_done;
  logic [2:0]         multiply_index;
  logic signed [16:0] multiply_fine;
  logic signed [27:0] multiply_product;
  logic signed [27:0] step_addend;

  assign step_addend = (multiply_steps == 3'd3) ? 28'(multiply_fine) <<< 1 : 28'(multiply_fine);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_steps <= '0;
      multiply_done <= 1'b0;
      multiply_index <= '0;
      multiply_fine <= '0;
      multiply_product <= '0;
    end else begin
      multiply_done <= (multiply_steps == 3'd1);
      if (divide_done) begin
        multiply_steps <= 3'd4;
        multiply_index <= divide_index;
        multiply_fine <= fine_lag;
        multiply_product <= 28'(fine_lag) <<< 2;
      end else if (multiply_steps != 3'd0) begin
        multiply_steps <= multiply_steps - 3'd1;
        multiply_product <= (multiply_product <<< 2) + step_addend;
      end
    end
  end

  // Offset of the window, sampled at the take
  // A register write may land during the refinement, and the records of one
  // window must not mix the old and the new value.
  logic        take;
  logic        offset_clock;
  logic [25:0] window_offset;

  assign take = (state == IDLE) && pending && (have == 8'hFF) && room;

  clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (offset_clock)
  );

  always_ff @(posedge offset_clock) begin
    window_offset <= range_offset;
  end

  // Record: range = floor(product / 256) + RANGE_OFFSET modulo 2^26
  logic [25:0] range_mm;
  logic [63:0] refined_record;
  logic [63:0] empty_record;
  logic [15:0] empty_window;

  assign range_mm = 26'(multiply_product >>> 8) + window_offset;

  always_comb begin
    refined_record[63] = (multiply_index == 3'd7);
    refined_record[62] = store_found[multiply_index];
    refined_record[61] = store_found[multiply_index] && store_saturated[multiply_index];
    refined_record[60] = multiply_index[0];
    refined_record[59:58] = multiply_index[2:1];
    refined_record[57:42] = pending_window;
    refined_record[41:26] = store_found[multiply_index] ? store_center[multiply_index] : 16'd0;
    refined_record[25:0] = store_found[multiply_index] ? range_mm : 26'd0;
  end

  assign empty_window = pending_window + 16'd1;

  always_comb begin
    empty_record = '0;
    empty_record[63] = (empty_count == 3'd7);
    empty_record[60] = empty_count[0];
    empty_record[59:58] = empty_count[2:1];
    empty_record[57:42] = empty_window;
  end

  // Record output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_push <= 1'b0;
      rec_data <= '0;
    end else begin
      rec_push <= multiply_done || (state == EMPTY);
      if (multiply_done) begin
        rec_data <= refined_record;
      end else if (state == EMPTY) begin
        rec_data <= empty_record;
      end
    end
  end

  assign last_refined = rec_push && rec_data[63] && (state == REFINE);

endmodule
