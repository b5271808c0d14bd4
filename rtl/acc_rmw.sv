// Read-modify-write of one accumulator RAM. Port B reads the word, the read
// data is registered at the RAM pins, the next cycle adds the two lane sums
// with signed saturation, and the result is registered again in front of
// port A, so a word is written four cycles after its read.
module acc_rmw (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            read_request,
  input  logic [7:0]      read_address,
  input  logic            clear,
  input  logic [1:0][9:0] lane_total,
  input  logic            write_request,
  input  logic [7:0]      write_address,
  output logic            ram_read_enable,
  output logic [7:0]      ram_read_address,
  input  logic [31:0]     ram_read_data,
  output logic            ram_write_enable,
  output logic [7:0]      ram_write_address,
  output logic [31:0]     ram_write_data,
  output logic [31:0]     read_value,
  output logic [31:0]     sum_value
);

  function automatic logic [15:0] saturate_add(input logic [15:0] value, input logic [9:0] increment);
    logic [16:0] total;
    total = {value[15], value} + {{7{increment[9]}}, increment};
    if (total[16] != total[15]) begin
      return total[16] ? 16'h8000 : 16'h7fff;
    end
    return total[15:0];
  endfunction

  logic [31:0] previous;

  // Port B pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_read_enable <= 1'b0;
      ram_read_address <= 8'd0;
    end else begin
      ram_read_enable <= read_request;
      ram_read_address <= read_address;
    end
  end

  // The read data arrives late in the cycle, so it goes straight into a flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_value <= 32'd0;
    end else begin
      read_value <= ram_read_data;
    end
  end

  // Add and saturate
  assign previous = clear ? 32'd0 : read_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_value <= 32'd0;
    end else begin
      sum_value[15:0] <= saturate_add(previous[15:0], lane_total[0]);
      sum_value[31:16] <= saturate_add(previous[31:16], lane_total[1]);
    end
  end

  // Port A pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_write_enable <= 1'b0;
      ram_write_address <= 8'd0;
      ram_write_data <= 32'd0;
    end else begin
      ram_write_enable <= write_request;
      ram_write_address <= write_address;
      ram_write_data <= sum_value;
    end
  end

endmodule
