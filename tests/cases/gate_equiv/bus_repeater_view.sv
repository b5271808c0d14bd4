// West bus repeater with its code bus outputs as a partition takes them
// A partition stores the code bus only in a cycle of its own code_valid, so the bus is shown
// masked by the code_valid of either channel.
module bus_repeater_view (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   code_valid,
  input  logic [3:0]   code_slot,
  input  logic         code_half,
  input  logic [4:0]   code_fraction,
  input  logic [129:0] code_chips,
  input  logic         sweep_start,
  input  logic         sweep_first,
  input  logic         sweep_last,
  input  logic         sweep_bank,
  input  logic [63:0]  peak_threshold,
  input  logic [10:0]  peak_min_lag,
  input  logic         readback_enable,
  input  logic [9:0]   readback_addr,
  input  logic [1:0]   readback_channel,
  output logic         channel_a_code_valid,
  output logic [15:0]  channel_a_peak_threshold,
  output logic         channel_a_readback_enable,
  output logic         channel_b_code_valid,
  output logic [15:0]  channel_b_peak_threshold,
  output logic         channel_b_readback_enable,
  output logic [3:0]   out_code_slot,
  output logic         out_code_half,
  output logic [4:0]   out_code_fraction,
  output logic [129:0] out_code_chips,
  output logic         out_sweep_start,
  output logic         out_sweep_first,
  output logic         out_sweep_last,
  output logic         out_sweep_bank,
  output logic [10:0]  out_peak_min_lag,
  output logic [9:0]   out_readback_addr
);

  logic [3:0]   bus_slot;
  logic         bus_half;
  logic [4:0]   bus_fraction;
  logic [129:0] bus_chips;
  logic         taken;

  bus_repeater #(
    .CHANNEL_A (0),
    .CHANNEL_B (2)
  ) u_bus (
    .clk                       (clk),
    .rst_n                     (rst_n),
`ifdef GATED_UNITS
    .scan_en                   (scan_en),
`endif
    .code_valid                (code_valid),
    .code_slot                 (code_slot),
    .code_half                 (code_half),
    .code_fraction             (code_fraction),
    .code_chips                (code_chips),
    .sweep_start               (sweep_start),
    .sweep_first               (sweep_first),
    .sweep_last                (sweep_last),
    .sweep_bank                (sweep_bank),
    .peak_threshold            (peak_threshold),
    .peak_min_lag              (peak_min_lag),
    .readback_enable           (readback_enable),
    .readback_addr             (readback_addr),
    .readback_channel          (readback_channel),
    .channel_a_code_valid      (channel_a_code_valid),
    .channel_a_peak_threshold  (channel_a_peak_threshold),
    .channel_a_readback_enable (channel_a_readback_enable),
    .channel_b_code_valid      (channel_b_code_valid),
    .channel_b_peak_threshold  (channel_b_peak_threshold),
    .channel_b_readback_enable (channel_b_readback_enable),
    .out_code_slot             (bus_slot),
    .out_code_half             (bus_half),
    .out_code_fraction         (bus_fraction),
    .out_code_chips            (bus_chips),
    .out_sweep_start           (out_sweep_start),
    .out_sweep_first           (out_sweep_first),
    .out_sweep_last            (out_sweep_last),
    .out_sweep_bank            (out_sweep_bank),
    .out_peak_min_lag          (out_peak_min_lag),
    .out_readback_addr         (out_readback_addr)
  );

  assign taken = channel_a_code_valid || channel_b_code_valid;
  assign out_code_slot = bus_slot & {4{taken}};
  assign out_code_half = bus_half & taken;
  assign out_code_fraction = bus_fraction & {5{taken}};
  assign out_code_chips = bus_chips & {130{taken}};

endmodule
