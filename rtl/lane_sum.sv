// Lane sums: adds the slot weights of each lane in two registered stages,
// groups of four slots first and then the groups
module lane_sum #(
  parameter int PHOTONS_PER_SWEEP = 5
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic [PHOTONS_PER_SWEEP-1:0][7:0][6:0] weight,
  output logic [7:0][9:0]                        lane_total
);

  localparam int GROUPS = (PHOTONS_PER_SWEEP + 3) / 4;

  // Slots and groups beyond the size read as zero
  logic [4*GROUPS-1:0][7:0][6:0] slot_weight;
  logic [2:0][7:0][8:0]          group_value;

  for (genvar k = 0; k < 4 * GROUPS; k++) begin : g_pad
    if (k < PHOTONS_PER_SWEEP) begin : g_used
      assign slot_weight[k] = weight[k];
    end else begin : g_empty
      assign slot_weight[k] = '0;
    end
  end

  // Groups of four slots
  for (genvar g = 0; g < 3; g++) begin : g_group
    if (g < GROUPS) begin : g_used
      for (genvar l = 0; l < 8; l++) begin : g_lane
        logic [8:0] sum;
        logic [8:0] sum_q;

        assign sum = {{2{slot_weight[4*g][l][6]}}, slot_weight[4*g][l]}
                   + {{2{slot_weight[4*g+1][l][6]}}, slot_weight[4*g+1][l]}
                   + {{2{slot_weight[4*g+2][l][6]}}, slot_weight[4*g+2][l]}
                   + {{2{slot_weight[4*g+3][l][6]}}, slot_weight[4*g+3][l]};

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            sum_q <= 9'd0;
          end else begin
            sum_q <= sum;
          end
        end

        assign group_value[g][l] = sum_q;
      end
    end else begin : g_empty
      assign group_value[g] = '0;
    end
  end

  // All groups
  for (genvar l = 0; l < 8; l++) begin : g_total
    logic [9:0] sum;
    logic [9:0] sum_q;

    assign sum = {group_value[0][l][8], group_value[0][l]}
               + {group_value[1][l][8], group_value[1][l]}
               + {group_value[2][l][8], group_value[2][l]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_q <= 10'd0;
      end else begin
        sum_q <= sum;
      end
    end

    assign lane_total[l] = sum_q;
  end

endmodule
