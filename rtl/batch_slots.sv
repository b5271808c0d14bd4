// Batch slots: two banks of photon slots, one loading while the other is swept.
// The code bus writes the loading bank. At sweep_start the loading bank is swept
// and the other one is emptied. The swept bank shifts its code up by two chips a
// cycle, so the window of the sweep cycle always stands at bits 257:254.
module batch_slots #(
  parameter int PHOTONS_PER_SWEEP = 5
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               write_valid,
  input  logic [3:0]                         write_slot,
  input  logic                               write_half,
  input  logic [4:0]                         write_fraction,
  input  logic [129:0]                       write_chips,
  input  logic                               sweep_start,
  input  logic                               sweep_running,
  output logic [PHOTONS_PER_SWEEP-1:0][3:0]  window,
  output logic [PHOTONS_PER_SWEEP-1:0]       slot_valid,
  output logic [PHOTONS_PER_SWEEP-1:0][4:0]  slot_fraction
);

  // Bank roles
  // The start cycle already presents sweep cycle 0 of the bank that the swap
  // makes current, so the weights can be formed one cycle earlier.
  logic current_bank;
  logic swept_bank;
  logic loading_bank;
  logic shifting;
  logic emptying;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_bank <= 1'b0;
    end else if (sweep_start) begin
      current_bank <= ~current_bank;
    end
  end

  assign swept_bank = current_bank ^ sweep_start;
  assign loading_bank = ~swept_bank;
  assign shifting = sweep_start | sweep_running;

  // The loading bank is also emptied while no sweep runs, so a batch loaded
  // during the final sweep before a stop is not swept after the restart.
  assign emptying = sweep_start | ~sweep_running;

  for (genvar k = 0; k < PHOTONS_PER_SWEEP; k++) begin : g_slot
    logic [1:0]      valid;
    logic [1:0][4:0] fraction;
    logic [1:0][3:0] head;

    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic         swept;
      logic         selected;
      logic         load_low;
      logic         load_high;
      logic         shift;
      logic         clock_low;
      logic         clock_high;
      logic [129:0] code_low;
      logic [127:0] code_high;
      logic         bank_valid;
      logic [4:0]   bank_fraction;

      assign swept = swept_bank == 1'(b);
      assign selected = write_valid && (write_slot == 4'(k)) && (loading_bank == 1'(b));
      assign load_low = selected && !write_half;
      assign load_high = selected && write_half;
      assign shift = shifting && swept && bank_valid;

      // Slot flags
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          bank_valid <= 1'b0;
          bank_fraction <= 5'd0;
        end else if (load_low) begin
          bank_valid <= 1'b1;
          bank_fraction <= write_fraction;
        end else if (emptying && (loading_bank == 1'(b))) begin
          bank_valid <= 1'b0;
        end
      end

      // Code halves
      // The code bits have no reset: they only count once a beat has made the
      // slot valid.
      clock_gate u_gate_low (
        .clk         (clk),
        .enable      (load_low || shift),
        .test_enable (scan_en),
        .gated_clk   (clock_low)
      );

      clock_gate u_gate_high (
        .clk         (clk),
        .enable      (load_high || shift),
        .test_enable (scan_en),
        .gated_clk   (clock_high)
      );

      // The gate opens only for a write to the loading bank or a shift of the
      // swept bank, so the bank role alone picks the data. This keeps the
      // select of the 258 data muxes to one gate after the flops.
      always_ff @(posedge clock_low) begin
        if (swept) begin
          code_low <= {code_low[127:0], 2'b00};
        end else begin
          code_low <= write_chips;
        end
      end

      // Chips 258 and 259 of the segment are never used and are not stored
      always_ff @(posedge clock_high) begin
        if (swept) begin
          code_high <= {code_high[125:0], code_low[129:128]};
        end else begin
          code_high <= write_chips[127:0];
        end
      end

      assign valid[b] = bank_valid;
      assign fraction[b] = bank_fraction;
      assign head[b] = code_high[127:124];
    end

    // Swept bank
    assign window[k] = head[swept_bank];
    assign slot_valid[k] = valid[swept_bank];
    assign slot_fraction[k] = fraction[swept_bank];
  end

endmodule
