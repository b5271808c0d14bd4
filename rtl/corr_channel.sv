// Correlator partition: one channel's batch slots, lane adders, accumulator RAMs and peak picking.
// Every port goes through a register at the doorway.
module corr_channel #(
  parameter int PHOTONS_PER_SWEEP = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         code_valid,
  input  logic [3:0]   code_slot,
  input  logic         code_half,
  input  logic [4:0]   code_fraction,
  input  logic [129:0] code_chips,
  input  logic         sweep_start,
  input  logic         sweep_first,
  input  logic         sweep_last,
  input  logic         sweep_bank,
  input  logic [15:0]  peak_threshold,
  input  logic [10:0]  peak_min_lag,
  input  logic         readback_enable,
  input  logic [9:0]   readback_addr,
  output logic         peak_valid,
  output logic         peak_rank,
  output logic         peak_found,
  output logic         peak_saturated,
  output logic [9:0]   peak_lag,
  output logic [15:0]  peak_center,
  output logic [15:0]  peak_left,
  output logic [15:0]  peak_right,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  if (PHOTONS_PER_SWEEP < 4 || PHOTONS_PER_SWEEP > 10) begin : g_bad_size
    $error("PHOTONS_PER_SWEEP must be 4 to 10");
  end

  // The chains are stitched after synthesis
  assign scan_out = '0;

  // Input doorway
  logic         code_valid_q;
  logic [3:0]   code_slot_q;
  logic         code_half_q;
  logic [4:0]   code_fraction_q;
  logic [129:0] code_chips_q;
  logic         sweep_start_q;
  logic         sweep_first_q;
  logic         sweep_last_q;
  logic         sweep_bank_q;
  logic [15:0]  peak_threshold_q;
  logic [10:0]  peak_min_lag_q;
  logic         readback_enable_q;
  logic [9:0]   readback_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid_q <= 1'b0;
      code_slot_q <= 4'd0;
      code_half_q <= 1'b0;
      code_fraction_q <= 5'd0;
      code_chips_q <= '0;
      sweep_start_q <= 1'b0;
      sweep_first_q <= 1'b0;
      sweep_last_q <= 1'b0;
      sweep_bank_q <= 1'b0;
      peak_threshold_q <= 16'd0;
      peak_min_lag_q <= 11'd0;
      readback_enable_q <= 1'b0;
      readback_addr_q <= 10'd0;
    end else begin
      code_valid_q <= code_valid;
      code_slot_q <= code_slot;
      code_half_q <= code_half;
      code_fraction_q <= code_fraction;
      code_chips_q <= code_chips;
      sweep_start_q <= sweep_start;
      sweep_first_q <= sweep_first;
      sweep_last_q <= sweep_last;
      sweep_bank_q <= sweep_bank;
      peak_threshold_q <= peak_threshold;
      peak_min_lag_q <= peak_min_lag;
      readback_enable_q <= readback_enable;
      readback_addr_q <= readback_addr;
    end
  end

  // Slots, weights and lane sums
  logic                                   sweep_running;
  logic [PHOTONS_PER_SWEEP-1:0][3:0]      window;
  logic [PHOTONS_PER_SWEEP-1:0]           slot_valid;
  logic [PHOTONS_PER_SWEEP-1:0][4:0]      slot_fraction;
  logic [PHOTONS_PER_SWEEP-1:0][7:0][6:0] weight;
  logic [7:0][9:0]                        lane_total;

  batch_slots #(
    .PHOTONS_PER_SWEEP (PHOTONS_PER_SWEEP)
  ) u_batch_slots (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write_valid    (code_valid_q),
    .write_slot     (code_slot_q),
    .write_half     (code_half_q),
    .write_fraction (code_fraction_q),
    .write_chips    (code_chips_q),
    .sweep_start    (sweep_start_q),
    .sweep_running  (sweep_running),
    .window         (window),
    .slot_valid     (slot_valid),
    .slot_fraction  (slot_fraction)
  );

  lane_weights #(
    .PHOTONS_PER_SWEEP (PHOTONS_PER_SWEEP)
  ) u_lane_weights (
    .clk           (clk),
    .rst_n         (rst_n),
    .window        (window),
    .slot_valid    (slot_valid),
    .slot_fraction (slot_fraction),
    .weight        (weight)
  );

  lane_sum #(
    .PHOTONS_PER_SWEEP (PHOTONS_PER_SWEEP)
  ) u_lane_sum (
    .clk        (clk),
    .rst_n      (rst_n),
    .weight     (weight),
    .lane_total (lane_total)
  );

  // Sequencing
  logic               read_request;
  logic [7:0]         read_address;
  logic               rmw_clear;
  logic               write_request;
  logic [7:0]         write_address;
  logic [3:0][31:0]   read_value;
  logic [3:0][31:0]   sum_value;
  logic               block_valid;
  logic [6:0]         block_index;
  logic [15:0]        pick_threshold;
  logic [10:0]        pick_min_lag;
  logic               result_valid;
  logic               rank0_found;
  logic               rank0_saturated;
  logic [9:0]         rank0_lag;
  logic [15:0]        rank0_center;
  logic [15:0]        rank0_left;
  logic [15:0]        rank0_right;
  logic               rank1_found;
  logic               rank1_saturated;
  logic [9:0]         rank1_lag;
  logic [15:0]        rank1_center;
  logic [15:0]        rank1_left;
  logic [15:0]        rank1_right;
  logic               next_valid;
  logic               next_rank;
  logic               next_found;
  logic               next_saturated;
  logic [9:0]         next_lag;
  logic [15:0]        next_center;
  logic [15:0]        next_left;
  logic [15:0]        next_right;

  channel_ctrl u_channel_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .sweep_start     (sweep_start_q),
    .sweep_first     (sweep_first_q),
    .sweep_last      (sweep_last_q),
    .sweep_bank      (sweep_bank_q),
    .peak_threshold  (peak_threshold_q),
    .peak_min_lag    (peak_min_lag_q),
    .readback_enable (readback_enable_q),
    .readback_addr   (readback_addr_q),
    .sweep_running   (sweep_running),
    .read_request    (read_request),
    .read_address    (read_address),
    .rmw_clear       (rmw_clear),
    .write_request   (write_request),
    .write_address   (write_address),
    .read_value      (read_value),
    .block_valid     (block_valid),
    .block_index     (block_index),
    .pick_threshold  (pick_threshold),
    .pick_min_lag    (pick_min_lag),
    .result_valid    (result_valid),
    .rank0_found     (rank0_found),
    .rank0_saturated (rank0_saturated),
    .rank0_lag       (rank0_lag),
    .rank0_center    (rank0_center),
    .rank0_left      (rank0_left),
    .rank0_right     (rank0_right),
    .rank1_found     (rank1_found),
    .rank1_saturated (rank1_saturated),
    .rank1_lag       (rank1_lag),
    .rank1_center    (rank1_center),
    .rank1_left      (rank1_left),
    .rank1_right     (rank1_right),
    .next_valid      (next_valid),
    .next_rank       (next_rank),
    .next_found      (next_found),
    .next_saturated  (next_saturated),
    .next_lag        (next_lag),
    .next_center     (next_center),
    .next_left       (next_left),
    .next_right      (next_right)
  );

  // Accumulators, RAM s holds lanes 2s and 2s + 1
  logic [3:0]       ram_read_enable;
  logic [3:0][7:0]  ram_read_address;
  logic [3:0][31:0] ram_read_data;
  logic [3:0]       ram_write_enable;
  logic [3:0][7:0]  ram_write_address;
  logic [3:0][31:0] ram_write_data;

  for (genvar s = 0; s < 4; s++) begin : g_rmw
    acc_rmw u_acc_rmw (
      .clk               (clk),
      .rst_n             (rst_n),
      .read_request      (read_request),
      .read_address      (read_address),
      .clear             (rmw_clear),
      .lane_total        (lane_total[2 * s +: 2]),
      .write_request     (write_request),
      .write_address     (write_address),
      .ram_read_enable   (ram_read_enable[s]),
      .ram_read_address  (ram_read_address[s]),
      .ram_read_data     (ram_read_data[s]),
      .ram_write_enable  (ram_write_enable[s]),
      .ram_write_address (ram_write_address[s]),
      .ram_write_data    (ram_write_data[s]),
      .read_value        (read_value[s]),
      .sum_value         (sum_value[s])
    );
  end

  acc_ram u_acc_ram0 (
    .clk           (clk),
    .write_enable  (ram_write_enable[0]),
    .write_address (ram_write_address[0]),
    .write_data    (ram_write_data[0]),
    .read_enable   (ram_read_enable[0]),
    .read_address  (ram_read_address[0]),
    .read_data     (ram_read_data[0])
  );

  acc_ram u_acc_ram1 (
    .clk           (clk),
    .write_enable  (ram_write_enable[1]),
    .write_address (ram_write_address[1]),
    .write_data    (ram_write_data[1]),
    .read_enable   (ram_read_enable[1]),
    .read_address  (ram_read_address[1]),
    .read_data     (ram_read_data[1])
  );

  acc_ram u_acc_ram2 (
    .clk           (clk),
    .write_enable  (ram_write_enable[2]),
    .write_address (ram_write_address[2]),
    .write_data    (ram_write_data[2]),
    .read_enable   (ram_read_enable[2]),
    .read_address  (ram_read_address[2]),
    .read_data     (ram_read_data[2])
  );

  acc_ram u_acc_ram3 (
    .clk           (clk),
    .write_enable  (ram_write_enable[3]),
    .write_address (ram_write_address[3]),
    .write_data    (ram_write_data[3]),
    .read_enable   (ram_read_enable[3]),
    .read_address  (ram_read_address[3]),
    .read_data     (ram_read_data[3])
  );

  // Peak picking on the values of a last sweep as they are written
  peak_pick u_peak_pick (
    .clk             (clk),
    .rst_n           (rst_n),
    .block_valid     (block_valid),
    .block_index     (block_index),
    .block_values    (sum_value),
    .threshold       (pick_threshold),
    .min_lag         (pick_min_lag),
    .result_valid    (result_valid),
    .rank0_found     (rank0_found),
    .rank0_saturated (rank0_saturated),
    .rank0_lag       (rank0_lag),
    .rank0_center    (rank0_center),
    .rank0_left      (rank0_left),
    .rank0_right     (rank0_right),
    .rank1_found     (rank1_found),
    .rank1_saturated (rank1_saturated),
    .rank1_lag       (rank1_lag),
    .rank1_center    (rank1_center),
    .rank1_left      (rank1_left),
    .rank1_right     (rank1_right)
  );

  // Output doorway
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
      peak_rank <= 1'b0;
      peak_found <= 1'b0;
      peak_saturated <= 1'b0;
      peak_lag <= 10'd0;
      peak_center <= 16'd0;
      peak_left <= 16'd0;
      peak_right <= 16'd0;
    end else begin
      peak_valid <= next_valid;
      peak_rank <= next_rank;
      peak_found <= next_found;
      peak_saturated <= next_saturated;
      peak_lag <= next_lag;
      peak_center <= next_center;
      peak_left <= next_left;
      peak_right <= next_right;
    end
  end

endmodule
