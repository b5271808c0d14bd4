// Near-range gate and window tag for the photons of one capture edge
module photon_gate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  cap_valid,
  input  logic [19:0] cap_fraction,
  input  logic [14:0] cap_chip,
  input  logic [2:0]  photon_tag,
  input  logic        running,
  input  logic [14:0] near_gate,
  input  logic [3:0]  queue_full,
  output logic [3:0]  push,
  output logic [59:0] push_chip,
  output logic [19:0] push_fraction,
  output logic [11:0] push_tag,
  output logic [3:0]  near_drop,
  output logic [3:0]  queue_drop
);

  logic [14:0] gate_chip;
  logic        inside_gate;
  logic [3:0]  offered;

  // Local copy of NEAR_GATE, so that the long wire from the register file
  // stays off the push path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_chip <= '0;
    end else begin
      gate_chip <= near_gate;
    end
  end

  // Photons are discarded uncounted while stopped.
  assign inside_gate = cap_chip < gate_chip;
  assign offered = cap_valid & {4{running}};
  assign push = offered & {4{!inside_gate}} & ~queue_full;

  assign push_chip = {4{cap_chip}};
  assign push_fraction = cap_fraction;
  assign push_tag = {4{photon_tag}};

  // Drop pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_drop <= '0;
      queue_drop <= '0;
    end else begin
      near_drop <= offered & {4{inside_gate}};
      queue_drop <= offered & {4{!inside_gate}} & queue_full;
    end
  end

endmodule
