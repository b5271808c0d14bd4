// Photon queue of one channel, 16 entries of chip count, fraction and window
// tag. The head is kept in its own register, loaded from the storage or
// from the incoming photon, so that head_valid and the head fields come
// straight from flops. A head of an earlier window is dropped here, one a
// cycle, and a head of a later window waits.
module photon_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        running,
  input  logic [2:0]  fill_tag,
  input  logic        push,
  input  logic [14:0] push_chip,
  input  logic [4:0]  push_fraction,
  input  logic [2:0]  push_tag,
  input  logic        pop,
  output logic        queue_full,
  output logic        head_valid,
  output logic [14:0] head_chip,
  output logic [4:0]  head_fraction,
  output logic [2:0]  head_tag,
  output logic        stale_drop
);

  localparam int DEPTH = 16;

  logic [22:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_clock;
  logic [22:0] push_entry;
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  next_pointer;
  logic [4:0]  count;
  logic        head_present;
  logic [22:0] next_entry;
  logic [2:0]  distance;
  logic        stale;
  logic        take;

  assign push_entry = {push_tag, push_fraction, push_chip};

  // Storage, one gated clock per entry
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == 4'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[index])
    );

    logic [22:0] stored;

    always_ff @(posedge entry_clock[index]) begin
      stored <= push_entry;
    end

    assign entry[index] = stored;
  end

  // Head state
  // d = tag - F mod 8: 0 is loadable, 1 to 3 waits, 4 to 7 is stale.
  assign distance = head_tag - fill_tag;
  assign head_valid = head_present && running && (distance == 3'd0);
  assign stale = head_present && running && distance[2];
  assign take = pop || stale;
  assign queue_full = count[4];

  assign next_pointer = read_pointer + 4'd1;
  assign next_entry = entry[next_pointer];

  // Pointers and count; the queue empties while stopped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      head_present <= 1'b0;
    end else if (!running) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      head_present <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {3'd0, push};
      read_pointer <= read_pointer + {3'd0, take};
      count <= count + {4'd0, push} - {4'd0, take};
      head_present <= push || (take ? (count[4:1] != 4'd0) : head_present);
    end
  end

  // Head register
  // With one entry left, the new head is the photon written in this cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {head_tag, head_fraction, head_chip} <= '0;
    end else if (take) begin
      {head_tag, head_fraction, head_chip} <= (count[4:1] == 4'd0) ? push_entry : next_entry;
    end else if (!head_present && push) begin
      {head_tag, head_fraction, head_chip} <= push_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_drop <= 1'b0;
    end else begin
      stale_drop <= stale;
    end
  end

endmodule
