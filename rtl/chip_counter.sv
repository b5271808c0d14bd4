// Chip count of the code period and the registered west-edge strobes
module chip_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        strobe_window_close,
  input  logic        strobe_code_start,
  input  logic [14:0] code_length,
  output logic [14:0] chip_count,
  output logic        close_sample,
  output logic        code_restart
);

  logic        start_sample;
  logic [14:0] last_chip;
  logic        at_last;
  logic        past_last;

  // Strobe input registers
  // The strobes arrive 3.4 ns into the cycle, so nothing sits in front of
  // these flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_sample <= 1'b0;
      close_sample <= 1'b0;
    end else begin
      start_sample <= strobe_code_start;
      close_sample <= strobe_window_close;
    end
  end

  // L - 1 is kept in a register to take the subtraction off the count path.
  // CODE_LENGTH only changes while stopped, so the extra cycle is not seen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_chip <= 15'd1022;
    end else begin
      last_chip <= code_length - 15'd1;
    end
  end

  assign at_last = chip_count == last_chip;
  assign past_last = chip_count >= last_chip;

  // Count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_count <= '0;
    end else if (start_sample || past_last) begin
      chip_count <= '0;
    end else begin
      chip_count <= chip_count + 15'd1;
    end
  end

  // Restart off the wrap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_restart <= 1'b0;
    end else begin
      code_restart <= start_sample && !at_last;
    end
  end

endmodule
