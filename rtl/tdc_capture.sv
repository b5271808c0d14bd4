// TDC timestamp registers, placed just east of the TDC keep-out ring
module tdc_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  valid,
  input  logic [4:0]  fraction0,
  input  logic [4:0]  fraction1,
  input  logic [4:0]  fraction2,
  input  logic [4:0]  fraction3,
  input  logic [14:0] chip_count,
  output logic [3:0]  cap_valid,
  output logic [19:0] cap_fraction,
  output logic [14:0] cap_chip
);

  // The TDC outputs settle up to 2.4 ns after its clock pin, so they go
  // straight into these flops with no logic in front.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_valid <= '0;
      cap_fraction <= '0;
      cap_chip <= '0;
    end else begin
      cap_valid <= valid;
      cap_fraction <= {fraction3, fraction2, fraction1, fraction0};
      cap_chip <= chip_count;
    end
  end

endmodule
