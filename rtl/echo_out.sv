// Echo record queue and valid/ready output port
//
// Records wait in a 15-entry ring behind the echo_data output register, 16
// records in all, and an entry keeps only the fields that vary within a
// window. Channel, rank and the last flag come back from the record's place
// in its window, and the window number from one of two slots. echo_ready
// arrives late in the cycle, so it only selects between hold and load in
// front of the output register and the queue pointers.
module echo_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        rec_push,
  // Channel, rank and last are rebuilt from the record's place in its window.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] rec_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic [4:0]  free_count,

  output logic        echo_valid,
  output logic [63:0] echo_data,
  input  logic        echo_ready
);

  localparam int DEPTH = 15;

  logic [43:0] entry [DEPTH];
  logic [15:0] window_slot [2];
  logic [43:0] push_entry;
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  write_place;
  logic [3:0]  read_place;
  logic [3:0]  stored;
  logic        stored_any;
  logic        hold;
  logic        take;
  logic [3:0]  write_next;
  logic [3:0]  read_next;
  logic [3:0]  stored_kept;
  logic [3:0]  stored_taken;
  logic [43:0] head_entry;
  logic [63:0] head_record;

  // found, saturated, amplitude and range
  assign push_entry = {rec_data[62:61], rec_data[41:0]};

  // Storage, one gated clock per entry and per window slot
  // Neither has a reset: an entry reaches echo_data only after it was written.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clock;
    logic [43:0] stored_entry;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (rec_push && (write_pointer == 4'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_entry <= push_entry;
    end

    assign entry[index] = stored_entry;
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_window
    logic window_clock;
    logic [15:0] stored_window;

    clock_gate u_window_gate (
      .clk         (clk),
      .enable      (rec_push && (write_place == 4'(8 * slot))),
      .test_enable (scan_en),
      .gated_clk   (window_clock)
    );

    always_ff @(posedge window_clock) begin
      stored_window <= rec_data[57:42];
    end

    assign window_slot[slot] = stored_window;
  end

  // Head record rebuilt from its entry and its place
  assign head_entry = entry[read_pointer];

  always_comb begin
    head_record[63] = (read_place[2:0] == 3'd7);
    head_record[62:61] = head_entry[43:42];
    head_record[60] = read_place[0];
    head_record[59:58] = read_place[2:1];
    head_record[57:42] = window_slot[read_place[3]];
    head_record[41:0] = head_entry[41:0];
  end

  assign stored_any = (stored != 4'd0);
  assign hold = echo_valid && !echo_ready;
  assign take = stored_any && !hold;
  assign write_next = (write_pointer == 4'(DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
  assign read_next = (read_pointer == 4'(DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;

  // Both occupancy updates are formed ahead, so echo_ready only selects one
  assign stored_kept = rec_push ? stored + 4'd1 : stored;
  assign stored_taken = rec_push ? stored : stored - 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      write_place <= '0;
      read_place <= '0;
      stored <= '0;
      echo_valid <= 1'b0;
      echo_data <= '0;
    end else begin
      if (rec_push) begin
        write_pointer <= write_next;
        write_place <= write_place + 4'd1;
      end
      if (take) begin
        read_pointer <= read_next;
        read_place <= read_place + 4'd1;
        echo_data <= head_record;
      end
      stored <= take ? stored_taken : stored_kept;
      echo_valid <= hold || stored_any;
    end
  end

  assign free_count = 5'd16 - {1'b0, stored} - {4'd0, echo_valid};

endmodule
