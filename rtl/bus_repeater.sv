// One register stage of the code bus and partition settings for two channels
module bus_repeater #(
  parameter int CHANNEL_A = 0,
  parameter int CHANNEL_B = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  // Each repeater serves two of the four channels and leaves the other
  // bits of code_valid and peak_threshold unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   code_valid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]   code_slot,
  input  logic         code_half,
  input  logic [4:0]   code_fraction,
  input  logic [129:0] code_chips,
  input  logic         sweep_start,
  input  logic         sweep_first,
  input  logic         sweep_last,
  input  logic         sweep_bank,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  peak_threshold,
  /* verilator lint_on UNUSEDSIGNAL */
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

  // Per-channel settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_a_code_valid <= 1'b0;
      channel_a_peak_threshold <= '0;
      channel_a_readback_enable <= 1'b0;
      channel_b_code_valid <= 1'b0;
      channel_b_peak_threshold <= '0;
      channel_b_readback_enable <= 1'b0;
    end else begin
      channel_a_code_valid <= code_valid[CHANNEL_A];
      channel_a_peak_threshold <= peak_threshold[16*CHANNEL_A +: 16];
      channel_a_readback_enable <= readback_enable && (readback_channel == 2'(CHANNEL_A));
      channel_b_code_valid <= code_valid[CHANNEL_B];
      channel_b_peak_threshold <= peak_threshold[16*CHANNEL_B +: 16];
      channel_b_readback_enable <= readback_enable && (readback_channel == 2'(CHANNEL_B));
    end
  end

  // Shared bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_code_slot <= '0;
      out_code_half <= 1'b0;
      out_code_fraction <= '0;
      out_code_chips <= '0;
      out_sweep_start <= 1'b0;
      out_sweep_first <= 1'b0;
      out_sweep_last <= 1'b0;
      out_sweep_bank <= 1'b0;
      out_peak_min_lag <= '0;
      out_readback_addr <= '0;
    end else begin
      out_code_slot <= code_slot;
      out_code_half <= code_half;
      out_code_fraction <= code_fraction;
      out_code_chips <= code_chips;
      out_sweep_start <= sweep_start;
      out_sweep_first <= sweep_first;
      out_sweep_last <= sweep_last;
      out_sweep_bank <= sweep_bank;
      out_peak_min_lag <= peak_min_lag;
      out_readback_addr <= readback_addr;
    end
  end

endmodule
