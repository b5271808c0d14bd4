// Peak refinement and echo record assembly
//
// The eight peak records of a window (two ranks of four channels) are
// collected in a small store. When the window is complete and echo_out has
// room for all eight records, they are refined one after another, a new
// record every three cycles: a radix-4 divider gives the parabola vertex to
// 1/64 lag and a short adder pipeline turns the fine lag into range. A window
// without room is dropped whole, and an empty window that follows is judged
// on its own after the first one.
module peak_refine (
  input  logic         clk,
  input  logic         rst_n,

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

  // Peak port input registers
  logic [3:0]  in_valid;
  logic [3:0]  in_rank;
  logic [3:0]  in_found;
  logic [3:0]  in_saturated;
  logic [39:0] in_lag;
  logic [63:0] in_center;
  logic [63:0] in_left;
  logic [63:0] in_right;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= '0;
      in_rank <= '0;
      in_found <= '0;
      in_saturated <= '0;
      in_lag <= '0;
      in_center <= '0;
      in_left <= '0;
      in_right <= '0;
    end else begin
      in_valid <= peak_valid;
      in_rank <= peak_rank;
      in_found <= peak_found;
      in_saturated <= peak_saturated;
      in_lag <= peak_lag;
      in_center <= peak_center;
      in_left <= peak_left;
      in_right <= peak_right;
    end
  end

  // Record store, entry 2 * channel + rank
  logic [7:0]  have;
  logic [7:0]  store_found;
  logic [7:0]  store_saturated;
  logic [9:0]  store_lag [8];
  logic [15:0] store_center [8];
  logic [15:0] store_left [8];
  logic [15:0] store_right [8];
  logic        store_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have <= '0;
      store_found <= '0;
      store_saturated <= '0;
      for (int entry = 0; entry < 8; entry++) begin
        store_lag[entry] <= '0;
        store_center[entry] <= '0;
        store_left[entry] <= '0;
        store_right[entry] <= '0;
      end
    end else begin
      if (store_clear) begin
        have <= '0;
      end
      for (int channel = 0; channel < 4; channel++) begin
        for (int rank = 0; rank < 2; rank++) begin
          if (in_valid[channel] && (in_rank[channel] == rank[0])) begin
            have[2 * channel + rank] <= 1'b1;
            store_found[2 * channel + rank] <= in_found[channel];
            store_saturated[2 * channel + rank] <= in_saturated[channel];
            store_lag[2 * channel + rank] <= in_lag[10 * channel +: 10];
            store_center[2 * channel + rank] <= in_center[16 * channel +: 16];
            store_left[2 * channel + rank] <= in_left[16 * channel +: 16];
            store_right[2 * channel + rank] <= in_right[16 * channel +: 16];
          end
        end
      end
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
  logic [1:0] issue_phase;
  logic [2:0] empty_count;
  logic       room;
  logic       issue;
  logic       last_refined;

  assign room = (free_count >= 5'd8);
  assign issue = (state == REFINE) && (issue_phase == 2'd0) && !issue_count[3];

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
          issue_phase <= (issue_phase == 2'd2) ? 2'd0 : issue_phase + 2'd1;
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

  // Stage A: selected record
  logic        a_token;
  logic [2:0]  a_index;
  logic [15:0] a_center;
  logic [15:0] a_left;
  logic [15:0] a_right;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_token <= 1'b0;
      a_index <= '0;
      a_center <= '0;
      a_left <= '0;
      a_right <= '0;
    end else begin
      a_token <= issue;
      if (issue) begin
        a_index <= issue_count[2:0];
        a_center <= store_center[issue_count[2:0]];
        a_left <= store_left[issue_count[2:0]];
        a_right <= store_right[issue_count[2:0]];
      end
    end
  end

  // Stage B: a - b = R - L and a + b = 2C - L - R
  logic               b_token;
  logic [2:0]         b_index;
  logic signed [16:0] b_difference;
  logic [16:0]        b_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_token <= 1'b0;
      b_index <= '0;
      b_difference <= '0;
      b_sum <= '0;
    end else begin
      b_token <= a_token;
      b_index <= a_index;
      b_difference <= 17'(signed'(a_right)) - 17'(signed'(a_left));
      b_sum <= {a_center, 1'b0} - 17'(signed'(a_left)) - 17'(signed'(a_right));
    end
  end

  // Stage C: divider operands x = |a - b|, y = a + b and 3y
  logic        c_token;
  logic [2:0]  c_index;
  logic        c_negative;
  logic [16:0] c_dividend;
  logic [16:0] c_divisor;
  logic [18:0] c_divisor3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_token <= 1'b0;
      c_index <= '0;
      c_negative <= 1'b0;
      c_dividend <= '0;
      c_divisor <= '0;
      c_divisor3 <= '0;
    end else begin
      c_token <= b_token;
      c_index <= b_index;
      c_negative <= b_difference[16];
      c_dividend <= b_difference[16] ? 17'(-b_difference) : 17'(b_difference);
      c_divisor <= b_sum;
      c_divisor3 <= {2'b00, b_sum} + {1'b0, b_sum, 1'b0};
    end
  end

  // Divider: three radix-4 steps give floor(64 x / y) for x < y. The stage C
  // registers hold y and 3y for the three steps, because the next record
  // reaches stage C only after the third step.
  logic        d_first;
  logic        d_second;
  logic        d_third;
  logic [2:0]  d_index;
  logic        d_negative;
  logic        d_equal;
  logic [16:0] d_remainder;
  logic [5:0]  d_quotient;
  logic [16:0] step_remainder;
  logic [18:0] step_shifted;
  // Bits 18:17 of a non-negative difference are zero, because the new
  // remainder is below y.
  // verilator lint_off UNUSEDSIGNAL
  logic [19:0] step_minus1;
  logic [19:0] step_minus2;
  logic [19:0] step_minus3;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0]  step_digit;
  logic [16:0] step_next;

  assign step_remainder = c_token ? c_dividend : d_remainder;
  assign step_shifted = {step_remainder, 2'b00};
  assign step_minus1 = {1'b0, step_shifted} - {3'b000, c_divisor};
  assign step_minus2 = {1'b0, step_shifted} - {2'b00, c_divisor, 1'b0};
  assign step_minus3 = {1'b0, step_shifted} - {1'b0, c_divisor3};

  always_comb begin
    if (!step_minus3[19]) begin
      step_digit = 2'd3;
      step_next = step_minus3[16:0];
    end else if (!step_minus2[19]) begin
      step_digit = 2'd2;
      step_next = step_minus2[16:0];
    end else if (!step_minus1[19]) begin
      step_digit = 2'd1;
      step_next = step_minus1[16:0];
    end else begin
      step_digit = 2'd0;
      step_next = step_shifted[16:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_first <= 1'b0;
      d_second <= 1'b0;
      d_third <= 1'b0;
      d_index <= '0;
      d_negative <= 1'b0;
      d_equal <= 1'b0;
      d_remainder <= '0;
      d_quotient <= '0;
    end else begin
      d_first <= c_token;
      d_second <= d_first;
      d_third <= d_second;
      if (c_token) begin
        d_index <= c_index;
        d_negative <= c_negative;
        d_equal <= (c_dividend == c_divisor);
      end
      if (c_token || d_first || d_second) begin
        d_remainder <= step_next;
        d_quotient <= {d_quotient[3:0], step_digit};
      end
    end
  end

  // Stage E: fine lag. With x <= y the offset lies within -32 .. 32 by
  // construction: x = y gives 32, anything else at most 31.
  logic               e_token;
  logic [2:0]         e_index;
  logic signed [16:0] e_fine;
  logic [5:0]         fit_magnitude;
  logic [16:0]        lag_scaled;

  assign fit_magnitude = d_equal ? 6'd32 : {1'b0, d_quotient[5:1]};
  assign lag_scaled = {1'b0, store_lag[d_index], 6'b000000};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_token <= 1'b0;
      e_index <= '0;
      e_fine <= '0;
    end else begin
      e_token <= d_third;
      if (d_third) begin
        e_index <= d_index;
        if (store_saturated[d_index]) begin
          e_fine <= signed'(lag_scaled);
        end else if (d_negative) begin
          e_fine <= signed'(lag_scaled - {11'd0, fit_magnitude});
        end else begin
          e_fine <= signed'(lag_scaled + {11'd0, fit_magnitude});
        end
      end
    end
  end

  // Stages F and G: fine * 1125 = fine * (1024 + 64 + 32 + 4 + 1)
  logic               f_token;
  logic [2:0]         f_index;
  logic signed [27:0] f_upper;
  logic signed [27:0] f_lower;
  logic               g_token;
  logic [2:0]         g_index;
  logic signed [27:0] g_product;
  logic signed [27:0] fine_wide;

  assign fine_wide = 28'(e_fine);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_token <= 1'b0;
      f_index <= '0;
      f_upper <= '0;
      f_lower <= '0;
      g_token <= 1'b0;
      g_index <= '0;
      g_product <= '0;
    end else begin
      f_token <= e_token;
      f_index <= e_index;
      f_upper <= (fine_wide <<< 10) + (fine_wide <<< 6) + (fine_wide <<< 5);
      f_lower <= (fine_wide <<< 2) + fine_wide;
      g_token <= f_token;
      g_index <= f_index;
      g_product <= f_upper + f_lower;
    end
  end

  // Stage H: range = floor(product / 256) + RANGE_OFFSET modulo 2^26
  logic [25:0] range_mm;
  logic [63:0] refined_record;
  logic [63:0] empty_record;
  logic [15:0] empty_window;

  assign range_mm = 26'(g_product >>> 8) + range_offset;

  always_comb begin
    refined_record[63] = (g_index == 3'd7);
    refined_record[62] = store_found[g_index];
    refined_record[61] = store_found[g_index] && store_saturated[g_index];
    refined_record[60] = g_index[0];
    refined_record[59:58] = g_index[2:1];
    refined_record[57:42] = pending_window;
    refined_record[41:26] = store_found[g_index] ? store_center[g_index] : 16'd0;
    refined_record[25:0] = store_found[g_index] ? range_mm : 26'd0;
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
      rec_push <= g_token || (state == EMPTY);
      if (g_token) begin
        rec_data <= refined_record;
      end else if (state == EMPTY) begin
        rec_data <= empty_record;
      end
    end
  end

  assign last_refined = rec_push && rec_data[63] && (state == REFINE);

endmodule
