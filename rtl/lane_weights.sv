// Lane weights: registers the swept window of every slot and forms the weight
// of each slot for the eight lanes. Lane l interpolates between window chips idx
// and idx + 1 with the phase p of its lag, both of which follow from the fraction
// alone. An empty slot weighs zero.
module lane_weights #(
  parameter int PHOTONS_PER_SWEEP = 5
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic [PHOTONS_PER_SWEEP-1:0][3:0]      window,
  input  logic [PHOTONS_PER_SWEEP-1:0]           slot_valid,
  input  logic [PHOTONS_PER_SWEEP-1:0][4:0]      slot_fraction,
  output logic [PHOTONS_PER_SWEEP-1:0][7:0][6:0] weight
);

  logic [PHOTONS_PER_SWEEP-1:0][3:0] window_q;
  logic [PHOTONS_PER_SWEEP-1:0]      valid_q;
  logic [PHOTONS_PER_SWEEP-1:0][4:0] fraction_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_q <= '0;
      valid_q <= '0;
      fraction_q <= '0;
    end else begin
      window_q <= window;
      valid_q <= slot_valid;
      fraction_q <= slot_fraction;
    end
  end

  for (genvar k = 0; k < PHOTONS_PER_SWEEP; k++) begin : g_slot
    for (genvar l = 0; l < 8; l++) begin : g_lane
      logic [6:0] emission;
      logic [1:0] index;
      logic [4:0] phase;
      logic       early;
      logic       late;

      // Emission time g = f - 8l - 16 in 1/32 chip, window chip floor(g/32) + 3 - f[4]
      assign emission = {2'b00, fraction_q[k]} - 7'(8 * l + 16);
      assign index = emission[6:5] + 2'd3 - {1'b0, fraction_q[k][4]};
      assign phase = emission[4:0];
      assign early = window_q[k][index];
      assign late = window_q[k][index + 2'd1];

      always_comb begin
        if (!valid_q[k]) begin
          weight[k][l] = 7'd0;
        end else if (early == late) begin
          weight[k][l] = early ? 7'sd32 : -7'sd32;
        end else if (early) begin
          weight[k][l] = 7'sd32 - {1'b0, phase, 1'b0};
        end else begin
          weight[k][l] = {1'b0, phase, 1'b0} - 7'sd32;
        end
      end
    end
  end

endmodule
