// Code server: takes photons from the four queues in turn and sends the
// 260-chip code segment of each as two beats on the code bus. A photon reads
// three word pairs from the code RAMs, which are rotated by B & 127 in two
// registered steps and merged into beats. Where the segment runs past chip
// L - 1, its head comes from a register copy of chips 0 to 259 that a second
// pipeline shifts into place beside the RAM reads.
module code_server #(
  parameter int PHOTONS_PER_SWEEP = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [14:0]  code_length,
  input  logic [6:0]   sweep_cycle,
  input  logic         sweep_start,
  input  logic         sweep_first,
  input  logic         sweep_last,
  input  logic         sweep_bank,
  input  logic [3:0]   head_valid,
  input  logic [59:0]  head_chip,
  input  logic [19:0]  head_fraction,
  output logic [3:0]   pop,
  output logic [3:0]   photon_loaded,
  output logic         ram0_enable,
  output logic         ram0_write,
  output logic         ram0_read,
  output logic [7:0]   ram0_address,
  output logic [63:0]  ram0_write_data,
  output logic [63:0]  ram0_write_mask,
  input  logic [63:0]  ram0_read_data,
  output logic         ram1_enable,
  output logic         ram1_write,
  output logic         ram1_read,
  output logic [7:0]   ram1_address,
  output logic [63:0]  ram1_write_data,
  output logic [63:0]  ram1_write_mask,
  input  logic [63:0]  ram1_read_data,
  input  logic         cfg_code_req,
  input  logic         cfg_code_write,
  input  logic [9:0]   cfg_code_addr,
  input  logic [31:0]  cfg_code_wdata,
  output logic         cfg_code_ack,
  output logic [31:0]  cfg_code_rdata,
  output logic [3:0]   code_valid,
  output logic [3:0]   code_slot,
  output logic         code_half,
  output logic [4:0]   code_fraction,
  output logic [129:0] code_chips,
  output logic         bus_sweep_start,
  output logic         bus_sweep_first,
  output logic         bus_sweep_last,
  output logic         bus_sweep_bank
);

  if (PHOTONS_PER_SWEEP < 4 || PHOTONS_PER_SWEEP > 10) begin : g_bad_size
    $error("PHOTONS_PER_SWEEP must be 4 to 10");
  end

  // A photon taken in cycle 0 is read in cycles 3 to 5 and leaves as beats in
  // cycles 8 and 9, so D is 7. The sweep control leaves in sweep cycle 7, one
  // cycle ahead of the earliest beat, and the last photon of a sweep clears
  // the next sweep start by six cycles.
  localparam int LAST_START = 120;
  localparam int SWEEP_DELAY = 7;

  // Code length constants
  logic [8:0]  length_low;
  logic [14:0] length_minus_257;
  logic [14:0] length_minus_259;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_low <= 9'h1ff;
      length_minus_257 <= 15'd766;
      length_minus_259 <= 15'd764;
    end else begin
      length_low <= code_length[8:0];
      length_minus_257 <= code_length - 15'd257;
      length_minus_259 <= code_length - 15'd259;
    end
  end

  // Request from the register port
  // A rising edge of cfg_code_req starts one access, so a pulse and a level
  // held until the acknowledge both work.
  logic       request_previous;
  logic       request_pending;
  logic       access_write;
  logic [9:0] access_addr;
  logic [31:0] access_wdata;
  logic       access_issue;
  logic [2:0] access_stage;
  logic [7:0] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_previous <= 1'b0;
      request_pending <= 1'b0;
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
    end else begin
      request_previous <= cfg_code_req;
      if (cfg_code_req && !request_previous) begin
        request_pending <= 1'b1;
        access_write <= cfg_code_write;
        access_addr <= cfg_code_addr;
        access_wdata <= cfg_code_wdata;
      end else if (access_issue) begin
        request_pending <= 1'b0;
      end
    end
  end

  // The access waits until the photon reads have left the RAMs.
  assign access_issue = request_pending && (stage_valid[4:0] == 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_stage <= '0;
    end else begin
      access_stage <= {access_stage[1:0], access_issue};
    end
  end

  // Cycle 0: round robin over the queues
  // stage_valid[k] marks a photon in cycle k + 1 after its pop.
  logic [3:0] slot_count [4];
  logic [3:0] eligible;
  logic [3:0] grant;
  logic [1:0] grant_channel;
  logic [1:0] last_channel;
  logic       start_open;
  logic       found;
  logic [1:0] candidate;

  for (genvar channel = 0; channel < 4; channel++) begin : g_eligible
    assign eligible[channel] = head_valid[channel] && (slot_count[channel] < 4'(PHOTONS_PER_SWEEP));
  end

  assign start_open = (sweep_cycle <= 7'(LAST_START)) && (stage_valid[1:0] == 2'd0) && !request_pending && (access_stage == 3'd0);

  always_comb begin
    grant = '0;
    grant_channel = last_channel;
    found = 1'b0;
    for (int offset = 1; offset <= 4; offset++) begin
      candidate = last_channel + 2'(offset);
      if (!found && eligible[candidate]) begin
        found = 1'b1;
        grant[candidate] = 1'b1;
        grant_channel = candidate;
      end
    end
    if (!start_open) begin
      grant = '0;
    end
  end

  assign pop = grant;

  // Slot numbers restart with every sweep.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int channel = 0; channel < 4; channel++) begin
        slot_count[channel] <= '0;
      end
      last_channel <= 2'd3;
      photon_loaded <= '0;
    end else begin
      for (int channel = 0; channel < 4; channel++) begin
        if (sweep_cycle == 7'd127) begin
          slot_count[channel] <= '0;
        end else if (grant[channel]) begin
          slot_count[channel] <= slot_count[channel] + 4'd1;
        end
      end
      if (grant != 4'd0) begin
        last_channel <= grant_channel;
      end
      photon_loaded <= grant;
    end
  end

  // Taken photon
  logic [14:0] first_chip;
  logic [4:0]  first_fraction;
  logic [1:0]  first_channel;
  logic [3:0]  first_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      first_chip <= '0;
      first_fraction <= '0;
      first_channel <= '0;
      first_slot <= '0;
    end else begin
      stage_valid <= {stage_valid[6:0], grant != 4'd0};
      first_chip <= head_chip[15*grant_channel +: 15];
      first_fraction <= head_fraction[5*grant_channel +: 5];
      first_channel <= grant_channel;
      first_slot <= slot_count[grant_channel];
    end
  end

  // Cycle 1: segment start B = (c - 257 + f[4]) mod L
  logic        below_start;
  logic [14:0] base_direct;
  logic [14:0] base_wrapped;
  logic [14:0] base;
  logic [4:0]  base_fraction;
  logic [1:0]  base_channel;
  logic [3:0]  base_slot;

  assign below_start = first_fraction[4] ? (first_chip < 15'd256) : (first_chip < 15'd257);
  assign base_direct = first_chip - 15'd257 + {14'd0, first_fraction[4]};
  assign base_wrapped = first_chip + length_minus_257 + {14'd0, first_fraction[4]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= '0;
      base_fraction <= '0;
      base_channel <= '0;
      base_slot <= '0;
    end else begin
      base <= below_start ? base_wrapped : base_direct;
      base_fraction <= first_fraction;
      base_channel <= first_channel;
      base_slot <= first_slot;
    end
  end

  // Cycle 2: RAM addresses, tail length m = L - B and the wrap test
  // Word w = B >> 6 and the five after it: code_ram0 holds the even words,
  // code_ram1 the odd ones, one of each per read.
  logic [8:0]  tail_length;
  logic        read_wrap;
  logic [8:0]  read_tail;
  logic [6:0]  read_rotate;
  logic [4:0]  read_fraction;
  logic [1:0]  read_channel;
  logic [3:0]  read_slot;
  logic        read_next;
  logic [31:0] write_word;
  logic        mask_high;
  logic        mask_low;
  logic        access_ram1;

  // Only the low nine bits of L - B matter, since a wrapped tail is at most
  // 259 chips.
  assign tail_length = length_low - base[8:0];
  assign read_next = stage_valid[2] || stage_valid[3];
  assign access_ram1 = access_addr[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wrap <= 1'b0;
      read_tail <= '0;
      read_rotate <= '0;
      read_fraction <= '0;
      read_channel <= '0;
      read_slot <= '0;
    end else if (stage_valid[1]) begin
      read_wrap <= base >= length_minus_259;
      read_tail <= tail_length;
      read_rotate <= base[6:0];
      read_fraction <= base_fraction;
      read_channel <= base_channel;
      read_slot <= base_slot;
    end
  end

  // RAM pins, straight from these flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram0_enable <= 1'b0;
      ram0_write <= 1'b0;
      ram0_read <= 1'b0;
      ram0_address <= '0;
      ram1_enable <= 1'b0;
      ram1_write <= 1'b0;
      ram1_read <= 1'b0;
      ram1_address <= '0;
      write_word <= '0;
      mask_high <= 1'b0;
      mask_low <= 1'b0;
    end else if (stage_valid[1]) begin
      ram0_enable <= 1'b1;
      ram0_write <= 1'b0;
      ram0_read <= 1'b1;
      ram0_address <= base[14:7] + {7'd0, base[6]};
      ram1_enable <= 1'b1;
      ram1_write <= 1'b0;
      ram1_read <= 1'b1;
      ram1_address <= base[14:7];
    end else if (read_next) begin
      ram0_address <= ram0_address + 8'd1;
      ram1_address <= ram1_address + 8'd1;
    end else if (access_issue) begin
      ram0_enable <= !access_ram1;
      ram0_write <= access_write;
      ram0_read <= !access_write;
      ram0_address <= access_addr[9:2];
      ram1_enable <= access_ram1;
      ram1_write <= access_write;
      ram1_read <= !access_write;
      ram1_address <= access_addr[9:2];
      write_word <= access_wdata;
      mask_high <= access_addr[0];
      mask_low <= !access_addr[0];
    end else begin
      ram0_enable <= 1'b0;
      ram0_write <= 1'b0;
      ram0_read <= 1'b0;
      ram1_enable <= 1'b0;
      ram1_write <= 1'b0;
      ram1_read <= 1'b0;
    end
  end

  assign ram0_write_data = {write_word, write_word};
  assign ram1_write_data = {write_word, write_word};
  assign ram0_write_mask = {{32{mask_high}}, {32{mask_low}}};
  assign ram1_write_mask = {{32{mask_high}}, {32{mask_low}}};

  // Head copy of chips 0 to 259, written with the RAM
  // Groups 0 to 7 are the 32-bit halves of words 0 to 3, group 8 chips
  // 256 to 259. The copy has no reset, like the RAMs.
  logic [3:0]   copy_top;
  logic [259:0] head_copy;
  logic [8:0]   copy_clock;

  for (genvar group = 0; group < 9; group++) begin : g_copy
    clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (access_issue && access_write && (access_addr == 10'(group))),
      .test_enable (scan_en),
      .gated_clk   (copy_clock[group])
    );
  end

  for (genvar group = 0; group < 8; group++) begin : g_copy_word
    logic [31:0] word;

    always_ff @(posedge copy_clock[group]) begin
      word <= access_wdata;
    end

    assign head_copy[32*group +: 32] = word;
  end

  always_ff @(posedge copy_clock[8]) begin
    copy_top <= access_wdata[3:0];
  end

  assign head_copy[259:256] = copy_top;

  // Cycle 3 onwards: read data registered at the RAM pins
  logic [127:0] raw_pair;

  always_ff @(posedge clk) begin
    raw_pair <= {ram1_read_data, ram0_read_data};
  end

  // Per-photon fields for the two rotation steps
  // Each set is held for the three cycles in which its step works on the
  // photon, which is safe because photons are at least three cycles apart.
  logic [8:0]  coarse_tail;
  logic [6:0]  coarse_rotate;
  logic [4:0]  coarse_fraction;
  logic [1:0]  coarse_channel;
  logic [3:0]  coarse_slot;
  logic [2:0]  fine_rotate;
  logic [4:0]  fine_fraction;
  logic [1:0]  fine_channel;
  logic [3:0]  fine_slot;
  logic [127:0] tail_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coarse_tail <= '0;
      coarse_rotate <= '0;
      coarse_fraction <= '0;
      coarse_channel <= '0;
      coarse_slot <= '0;
    end else if (stage_valid[3]) begin
      coarse_tail <= read_tail;
      coarse_rotate <= read_rotate;
      coarse_fraction <= read_fraction;
      coarse_channel <= read_channel;
      coarse_slot <= read_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fine_rotate <= '0;
      fine_fraction <= '0;
      fine_channel <= '0;
      fine_slot <= '0;
      tail_mask <= '0;
    end else if (stage_valid[4]) begin
      fine_rotate <= coarse_rotate[2:0];
      fine_fraction <= coarse_fraction;
      fine_channel <= coarse_channel;
      fine_slot <= coarse_slot;
      for (int index = 0; index < 128; index++) begin
        tail_mask[index] <= (8'(index) + {2'd0, coarse_rotate[5:0]}) < 8'd128;
      end
    end
  end

  // Coarse rotation by 8 * B[6:3]
  // Bit 6 of B swaps the two words, which puts the even or odd word first.
  logic [255:0] raw_double;
  logic [127:0] coarse_pair;

  assign raw_double = {raw_pair, raw_pair};

  always_ff @(posedge clk) begin
    coarse_pair <= raw_double[8*coarse_rotate[6:3] +: 128];
  end

  // Fine rotation by B[2:0]
  logic [255:0] coarse_double;
  logic [127:0] fine_pair;
  logic [127:0] previous_pair;

  assign coarse_double = {coarse_pair, coarse_pair};
  assign fine_pair = coarse_double[8'(fine_rotate) +: 128];

  always_ff @(posedge clk) begin
    previous_pair <= fine_pair;
  end

  // Head pipeline: copy shifted to segment position, one beat a cycle
  // Beat b needs copy[130b + i - m] at bit i. The copy sits above 130 zero
  // bits, so the shift is 130(b + 1) - m, and bit i is head where
  // i >= m - 130b. Beat 0 enters in cycle 5 and beat 1 in cycle 6.
  logic [8:0]   head_shift;
  logic [9:0]   head_limit;
  logic         head_enable;
  logic [647:0] copy_source;
  logic [136:0] head_coarse;
  logic [2:0]   head_fine;
  logic [9:0]   head_threshold;
  logic         head_wrap;
  logic [129:0] head_bits;
  logic [129:0] head_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_shift <= '0;
      head_limit <= '0;
      head_enable <= 1'b0;
    end else if (stage_valid[3]) begin
      head_shift <= 9'd130 - read_tail;
      head_limit <= {1'b0, read_tail};
      head_enable <= read_wrap;
    end else if (stage_valid[4]) begin
      head_shift <= 9'd260 - coarse_tail;
      head_limit <= {1'b0, coarse_tail} - 10'd130;
    end
  end

  assign copy_source = {258'd0, head_copy, 130'd0};

  always_ff @(posedge clk) begin
    head_coarse <= copy_source[8*head_shift[8:3] +: 137];
    head_fine <= head_shift[2:0];
    head_threshold <= head_limit;
    head_wrap <= head_enable;
  end

  always_ff @(posedge clk) begin
    head_bits <= head_coarse[8'(head_fine) +: 130];
    for (int index = 0; index < 130; index++) begin
      head_mask[index] <= head_wrap && ($signed(10'(index)) >= $signed(head_threshold));
    end
  end

  // Beats: the tail from two rotated pairs, the head where the segment wraps
  logic [127:0] merged;
  logic [129:0] tail_beat;
  logic [129:0] beat_chips;
  logic         beat;
  logic         second_beat;
  logic         bus_clock;

  assign second_beat = stage_valid[7];
  assign beat = stage_valid[6] || stage_valid[7];

  for (genvar index = 0; index < 128; index++) begin : g_merge
    assign merged[index] = tail_mask[index] ? previous_pair[index] : fine_pair[index];
  end

  assign tail_beat = second_beat ? {fine_pair[3:0], merged[127:2]} : {fine_pair[1:0], merged};

  for (genvar index = 0; index < 130; index++) begin : g_head_merge
    assign beat_chips[index] = head_mask[index] ? head_bits[index] : tail_beat[index];
  end

  // Bus output registers
  clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (beat),
    .test_enable (scan_en),
    .gated_clk   (bus_clock)
  );

  always_ff @(posedge bus_clock or negedge rst_n) begin
    if (!rst_n) begin
      code_slot <= '0;
      code_half <= 1'b0;
      code_fraction <= '0;
      code_chips <= '0;
    end else begin
      code_slot <= fine_slot;
      code_half <= second_beat;
      code_fraction <= fine_fraction;
      code_chips <= beat_chips;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid <= '0;
    end else begin
      for (int channel = 0; channel < 4; channel++) begin
        code_valid[channel] <= beat && (fine_channel == 2'(channel));
      end
    end
  end

  // Sweep control, aligned with the bus
  logic [3:0] sweep_delay [SWEEP_DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < SWEEP_DELAY; stage++) begin
        sweep_delay[stage] <= '0;
      end
    end else begin
      sweep_delay[0] <= {sweep_start, sweep_first, sweep_last, sweep_bank};
      for (int stage = 1; stage < SWEEP_DELAY; stage++) begin
        sweep_delay[stage] <= sweep_delay[stage-1];
      end
    end
  end

  assign {bus_sweep_start, bus_sweep_first, bus_sweep_last, bus_sweep_bank} = sweep_delay[SWEEP_DELAY-1];

  // Register-port read data
  // The access reads the RAM one cycle after the issue, and the pins are
  // registered a cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_code_ack <= 1'b0;
      cfg_code_rdata <= '0;
    end else begin
      cfg_code_ack <= access_stage[2];
      if (access_stage[2]) begin
        case (access_addr[1:0])
          2'd0: cfg_code_rdata <= raw_pair[31:0];
          2'd1: cfg_code_rdata <= raw_pair[63:32];
          2'd2: cfg_code_rdata <= raw_pair[95:64];
          default: cfg_code_rdata <= raw_pair[127:96];
        endcase
      end
    end
  end

endmodule
