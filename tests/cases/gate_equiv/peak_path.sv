// Sweep control and peak picking of one partition, with the summed block values as inputs
module peak_path (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             sweep_start,
  input  logic             sweep_first,
  input  logic             sweep_last,
  input  logic             sweep_bank,
  input  logic             batch_empty,
  input  logic [15:0]      peak_threshold,
  input  logic [10:0]      peak_min_lag,
  input  logic             readback_enable,
  input  logic [9:0]       readback_addr,
  input  logic [3:0][31:0] read_value,
  input  logic [3:0][31:0] sum_value,
  output logic             sweep_running,
  output logic [7:0]       read_address,
  output logic             rmw_clear,
  output logic [7:0]       write_address,
  output logic             next_valid,
  output logic             next_rank,
  output logic             next_found,
  output logic             next_saturated,
  output logic [9:0]       next_lag,
  output logic [15:0]      next_center,
  output logic [15:0]      next_left,
  output logic [15:0]      next_right
);

  logic        block_valid;
  logic [6:0]  block_index;
  logic [15:0] pick_threshold;
  logic [10:0] pick_min_lag;
  logic        result_valid;
  logic        rank0_found;
  logic        rank0_saturated;
  logic [9:0]  rank0_lag;
  logic [15:0] rank0_center;
  logic [15:0] rank0_left;
  logic [15:0] rank0_right;
  logic        rank1_found;
  logic        rank1_saturated;
  logic [9:0]  rank1_lag;
  logic [15:0] rank1_center;
  logic [15:0] rank1_left;
  logic [15:0] rank1_right;

  // The read and write requests are left out, since the skip of an empty sweep changes them
  /* verilator lint_off PINCONNECTEMPTY */
  channel_ctrl u_channel_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .sweep_start     (sweep_start),
    .sweep_first     (sweep_first),
    .sweep_last      (sweep_last),
    .sweep_bank      (sweep_bank),
`ifdef GATED_UNITS
    .batch_empty     (batch_empty),
`endif
    .peak_threshold  (peak_threshold),
    .peak_min_lag    (peak_min_lag),
    .readback_enable (readback_enable),
    .readback_addr   (readback_addr),
    .sweep_running   (sweep_running),
    .read_request    (),
    .read_address    (read_address),
    .rmw_clear       (rmw_clear),
    .write_request   (),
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
  /* verilator lint_on PINCONNECTEMPTY */

  peak_pick u_peak_pick (
    .clk             (clk),
    .rst_n           (rst_n),
`ifdef GATED_UNITS
    .scan_en         (scan_en),
`endif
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

endmodule
