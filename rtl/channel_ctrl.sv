// Channel control: runs the 128 cycles of each sweep from sweep_start, issues
// the accumulator reads and writes, feeds the values of a last sweep to
// peak_pick and sends its two records, or the readback word, to the peak port.
// Sweep cycle 0 is the start cycle itself, which takes its flags straight from
// the inputs, and later cycles use the copies latched at the start.
module channel_ctrl (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             sweep_start,
  input  logic             sweep_first,
  input  logic             sweep_last,
  input  logic             sweep_bank,
  input  logic [15:0]      peak_threshold,
  input  logic [10:0]      peak_min_lag,
  input  logic             readback_enable,
  input  logic [9:0]       readback_addr,
  output logic             sweep_running,
  output logic             read_request,
  output logic [7:0]       read_address,
  output logic             rmw_clear,
  output logic             write_request,
  output logic [7:0]       write_address,
  input  logic [3:0][31:0] read_value,
  output logic             block_valid,
  output logic [6:0]       block_index,
  output logic [15:0]      pick_threshold,
  output logic [10:0]      pick_min_lag,
  input  logic             result_valid,
  input  logic             rank0_found,
  input  logic             rank0_saturated,
  input  logic [9:0]       rank0_lag,
  input  logic [15:0]      rank0_center,
  input  logic [15:0]      rank0_left,
  input  logic [15:0]      rank0_right,
  input  logic             rank1_found,
  input  logic             rank1_saturated,
  input  logic [9:0]       rank1_lag,
  input  logic [15:0]      rank1_center,
  input  logic [15:0]      rank1_left,
  input  logic [15:0]      rank1_right,
  output logic             next_valid,
  output logic             next_rank,
  output logic             next_found,
  output logic             next_saturated,
  output logic [9:0]       next_lag,
  output logic [15:0]      next_center,
  output logic [15:0]      next_left,
  output logic [15:0]      next_right
);

  // Sweep counter
  logic [6:0]  sweep_cycle;
  logic        held_first;
  logic        held_last;
  logic        held_bank;
  logic [15:0] sweep_threshold;
  logic [10:0] sweep_min_lag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_running <= 1'b0;
      sweep_cycle <= 7'd0;
      held_first <= 1'b0;
      held_last <= 1'b0;
      held_bank <= 1'b0;
      sweep_threshold <= 16'd0;
      sweep_min_lag <= 11'd0;
    end else if (sweep_start) begin
      sweep_running <= 1'b1;
      sweep_cycle <= 7'd1;
      held_first <= sweep_first;
      held_last <= sweep_last;
      held_bank <= sweep_bank;
      sweep_threshold <= peak_threshold;
      sweep_min_lag <= peak_min_lag;
    end else if (sweep_running) begin
      sweep_cycle <= sweep_cycle + 7'd1;
      if (sweep_cycle == 7'd127) begin
        sweep_running <= 1'b0;
      end
    end
  end

  // Read request of this cycle
  logic       accumulate;
  logic       request_first;
  logic       request_last;
  logic [7:0] request_address;
  logic       readback;

  assign accumulate = sweep_start || sweep_running;
  assign request_first = sweep_start ? sweep_first : held_first;
  assign request_last = sweep_start ? sweep_last : held_last;
  assign request_address = sweep_start ? {sweep_bank, 7'd0} : {held_bank, sweep_cycle};
  assign readback = readback_enable && !accumulate;

  assign read_request = accumulate || readback_enable;
  assign read_address = accumulate ? request_address : {readback_addr[9], readback_addr[6:0]};

  // Request pipeline, stage 0 at the RAM pins, 2 at the add, 3 at the sum register
  logic [3:0]      accumulate_pipe;
  logic [3:0]      last_pipe;
  logic [3:0][7:0] address_pipe;
  logic [2:0]      clear_pipe;
  logic [2:0]      readback_pipe;
  logic [2:0][1:0] ram_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_pipe <= '0;
      last_pipe <= '0;
      address_pipe <= '0;
      clear_pipe <= '0;
      readback_pipe <= '0;
      ram_pipe <= '0;
    end else begin
      accumulate_pipe <= {accumulate_pipe[2:0], accumulate};
      last_pipe <= {last_pipe[2:0], request_last};
      address_pipe <= {address_pipe[2:0], request_address};
      clear_pipe <= {clear_pipe[1:0], request_first};
      readback_pipe <= {readback_pipe[1:0], readback};
      ram_pipe <= {ram_pipe[1:0], readback_addr[8:7]};
    end
  end

  assign rmw_clear = clear_pipe[2];
  assign write_request = accumulate_pipe[3];
  assign write_address = address_pipe[3];
  assign block_valid = accumulate_pipe[3] && last_pipe[3];
  assign block_index = address_pipe[3][6:0];

  // Threshold and minimum lag for peak_pick
  // They move over at block 0, because the last blocks of a sweep are still
  // on their way after the next sweep has sampled new values.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_threshold <= 16'd0;
      pick_min_lag <= 11'd0;
    end else if (accumulate_pipe[2] && (address_pipe[2][6:0] == 7'd0)) begin
      pick_threshold <= sweep_threshold;
      pick_min_lag <= sweep_min_lag;
    end
  end

  // Rank 1 waits one cycle behind rank 0
  logic        second_pending;
  logic        second_found;
  logic        second_saturated;
  logic [9:0]  second_lag;
  logic [15:0] second_center;
  logic [15:0] second_left;
  logic [15:0] second_right;
  logic        send_first;

  // No record starts while a readback is set or still on its way out
  assign send_first = result_valid && !readback_enable && !(|readback_pipe) && !second_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
      second_found <= 1'b0;
      second_saturated <= 1'b0;
      second_lag <= 10'd0;
      second_center <= 16'd0;
      second_left <= 16'd0;
      second_right <= 16'd0;
    end else if (send_first) begin
      second_pending <= 1'b1;
      second_found <= rank1_found;
      second_saturated <= rank1_found && rank1_saturated;
      second_lag <= rank1_found ? rank1_lag : 10'd0;
      second_center <= rank1_found ? rank1_center : 16'd0;
      second_left <= rank1_found ? rank1_left : 16'd0;
      second_right <= rank1_found ? rank1_right : 16'd0;
    end else begin
      second_pending <= 1'b0;
    end
  end

  // Peak port
  // An empty record carries zeros, and so does the port between records.
  logic [31:0] readback_word;

  assign readback_word = read_value[ram_pipe[2]];

  always_comb begin
    next_valid = 1'b0;
    next_rank = 1'b0;
    next_found = 1'b0;
    next_saturated = 1'b0;
    next_lag = 10'd0;
    next_center = 16'd0;
    next_left = 16'd0;
    next_right = 16'd0;
    if (readback_pipe[2]) begin
      next_center = readback_word[15:0];
      next_left = readback_word[31:16];
    end else if (second_pending) begin
      next_valid = 1'b1;
      next_rank = 1'b1;
      next_found = second_found;
      next_saturated = second_saturated;
      next_lag = second_lag;
      next_center = second_center;
      next_left = second_left;
      next_right = second_right;
    end else if (send_first) begin
      next_valid = 1'b1;
      next_found = rank0_found;
      if (rank0_found) begin
        next_saturated = rank0_saturated;
        next_lag = rank0_lag;
        next_center = rank0_center;
        next_left = rank0_left;
        next_right = rank0_right;
      end
    end
  end

endmodule
