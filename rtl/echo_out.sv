// Echo record queue and valid/ready output port
//
// Records wait in a 15-entry queue behind the echo_data output register, so
// the port holds 16 records in all. echo_ready arrives late in the cycle, so
// it only selects between hold and load in front of the output register and
// the queue pointers, with no other logic ahead of them.
module echo_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rec_push,
  input  logic [63:0] rec_data,
  output logic [4:0]  free_count,

  output logic        echo_valid,
  output logic [63:0] echo_data,
  input  logic        echo_ready
);

  localparam int DEPTH = 15;

  logic [63:0] storage [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  stored;
  logic        stored_any;
  logic        hold;
  logic        take;
  logic [3:0]  write_next;
  logic [3:0]  read_next;
  logic [3:0]  stored_kept;
  logic [3:0]  stored_taken;

  assign stored_any = (stored != 4'd0);
  assign hold = echo_valid && !echo_ready;
  assign take = stored_any && !hold;
  assign write_next = (write_pointer == 4'(DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
  assign read_next = (read_pointer == 4'(DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;

  // Both occupancy updates are formed ahead, so echo_ready only selects one
  assign stored_kept = rec_push ? stored + 4'd1 : stored;
  assign stored_taken = rec_push ? stored : stored - 4'd1;

  // Queue storage has no reset: an entry reaches echo_data only after it
  // was written.
  always_ff @(posedge clk) begin
    if (rec_push) begin
      storage[write_pointer] <= rec_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      echo_valid <= 1'b0;
      echo_data <= '0;
    end else begin
      if (rec_push) begin
        write_pointer <= write_next;
      end
      if (take) begin
        read_pointer <= read_next;
        echo_data <= storage[read_pointer];
      end
      stored <= take ? stored_taken : stored_kept;
      echo_valid <= hold || stored_any;
    end
  end

  assign free_count = 5'd16 - {1'b0, stored} - {4'd0, echo_valid};

endmodule
