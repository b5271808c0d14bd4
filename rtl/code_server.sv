// Code server: takes photons from the four queues in turn and sends the
// 260-chip code segment of each as two beats on the code bus. A photon reads
// three word pairs from the code RAMs, and one shifter makes a beat a cycle
// out of them in three passes. Where the segment runs past chip L - 1, the
// passes that the tail leaves free shift the head out of a register copy of
// chips 0 to 259 and merge it into the beats from the chip where the tail ends.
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

  // A photon taken in cycle 0 is read in cycles 3 to 5, passes the aligner in
  // cycles 6 to 8 and leaves as beats by cycle 9, so D is 7. The sweep control
  // leaves in sweep cycle 6, one cycle ahead of the earliest beat, and the last
  // photon of a sweep clears the next sweep start by five cycles.
  localparam int LAST_START = 120;
  localparam int SWEEP_DELAY = 6;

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

  assign ram0_write_data = {access_wdata, access_wdata};
  assign ram1_write_data = {access_wdata, access_wdata};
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

  // Photon fields for the passes
  // The word order is needed while the three pairs leave the RAM pins, and
  // the rest while the aligner works on the photon. Each set is held for
  // three cycles, which is safe because photons are at least three cycles
  // apart.
  logic        pair_swap;
  logic        photon_wrap;
  logic        photon_split;
  logic [8:0]  photon_tail;
  logic [5:0]  photon_offset;
  logic [4:0]  photon_fraction;
  logic [1:0]  photon_channel;
  logic [3:0]  photon_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_swap <= 1'b0;
    end else if (stage_valid[3]) begin
      pair_swap <= read_rotate[6];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      photon_wrap <= 1'b0;
      photon_split <= 1'b0;
      photon_tail <= '0;
      photon_offset <= '0;
      photon_fraction <= '0;
      photon_channel <= '0;
      photon_slot <= '0;
    end else if (stage_valid[4]) begin
      photon_wrap <= read_wrap;
      photon_split <= read_wrap && (read_tail < 9'd130);
      photon_tail <= read_tail;
      photon_offset <= read_rotate[5:0];
      photon_fraction <= read_fraction;
      photon_channel <= read_channel;
      photon_slot <= read_slot;
    end
  end

  // Pass plan, one pass a cycle in cycles 6 to 8
  // Pass 0 aligns the first beat from the RAM words. Pass 1 aligns the second
  // beat, or merges the head into the first where the tail is shorter than
  // 130 chips. Pass 2 brings the head of a wrapped segment into the second
  // beat. Only bits at or above the threshold take the pass.
  logic       pass_active;
  logic       pass_tail;
  logic       pass_copy_low;
  logic [7:0] pass_shift;
  logic [7:0] pass_threshold;
  logic       pass_beat;
  logic       pass_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      pass_tail <= 1'b0;
      pass_copy_low <= 1'b0;
      pass_shift <= '0;
      pass_threshold <= '0;
      pass_beat <= 1'b0;
      pass_half <= 1'b0;
    end else if (stage_valid[4]) begin
      pass_active <= 1'b1;
      pass_tail <= 1'b1;
      pass_copy_low <= 1'b0;
      pass_shift <= {2'd0, read_rotate[5:0]};
      pass_threshold <= '0;
      pass_beat <= !(read_wrap && (read_tail < 9'd130));
      pass_half <= 1'b0;
    end else if (stage_valid[5]) begin
      pass_active <= 1'b1;
      pass_copy_low <= 1'b0;
      if (photon_split) begin
        pass_tail <= 1'b0;
        pass_shift <= 8'd130 - photon_tail[7:0];
        pass_threshold <= photon_tail[7:0];
        pass_beat <= 1'b1;
        pass_half <= 1'b0;
      end else begin
        pass_tail <= 1'b1;
        pass_shift <= {2'd0, photon_offset} + 8'd2;
        pass_threshold <= '0;
        pass_beat <= !photon_wrap;
        pass_half <= 1'b1;
      end
    end else if (stage_valid[6]) begin
      pass_active <= photon_wrap;
      pass_tail <= 1'b0;
      pass_beat <= photon_wrap;
      pass_half <= 1'b1;
      if (photon_split) begin
        pass_copy_low <= 1'b1;
        pass_shift <= 8'd130 - photon_tail[7:0];
        pass_threshold <= '0;
      end else begin
        pass_copy_low <= 1'b0;
        pass_shift <= 8'(9'd260 - photon_tail);
        pass_threshold <= 8'(photon_tail - 9'd130);
      end
    end else begin
      pass_active <= 1'b0;
      pass_beat <= 1'b0;
    end
  end

  // Words in chip order
  // Bit 6 of B puts the odd word first in every pair.
  logic [127:0] ordered_pair;
  logic [127:0] previous_pair;

  assign ordered_pair = pair_swap ? {raw_pair[63:0], raw_pair[127:64]} : raw_pair;

  always_ff @(posedge clk) begin
    previous_pair <= ordered_pair;
  end

  // Aligner input
  // A tail pass sees the last four words read, in chip order. A head pass
  // sees the copy at bit 130, or at bit 0 for a second beat that is head
  // alone. Tail passes shift by 65 at most and never reach bit 195, and head
  // bits below the threshold are never taken, so the inputs can share bits.
  logic [259:0] source;
  logic [255:0] window;

  assign window = {ordered_pair, previous_pair};

  for (genvar index = 0; index < 130; index++) begin : g_source_low
    assign source[index] = pass_tail ? window[index] : head_copy[index];
  end

  for (genvar index = 130; index < 195; index++) begin : g_source_middle
    assign source[index] = pass_tail ? window[index]
                         : pass_copy_low ? head_copy[index]
                         : head_copy[index - 130];
  end

  for (genvar index = 195; index < 260; index++) begin : g_source_high
    assign source[index] = pass_copy_low ? head_copy[index] : head_copy[index - 130];
  end

  // Shifter, largest step first
  // Each step keeps only the bits that later steps can still reach.
  logic [256:0] shift_128;
  logic [192:0] shift_64;
  logic [160:0] shift_32;
  logic [144:0] shift_16;
  logic [136:0] shift_8;
  logic [132:0] shift_4;
  logic [130:0] shift_2;
  logic [129:0] aligned;

  for (genvar index = 0; index < 257; index++) begin : g_shift_128
    if (index + 128 < 260) begin : g_pair
      assign shift_128[index] = pass_shift[7] ? source[index + 128] : source[index];
    end else begin : g_single
      assign shift_128[index] = source[index];
    end
  end

  for (genvar index = 0; index < 193; index++) begin : g_shift_64
    assign shift_64[index] = pass_shift[6] ? shift_128[index + 64] : shift_128[index];
  end

  for (genvar index = 0; index < 161; index++) begin : g_shift_32
    assign shift_32[index] = pass_shift[5] ? shift_64[index + 32] : shift_64[index];
  end

  for (genvar index = 0; index < 145; index++) begin : g_shift_16
    assign shift_16[index] = pass_shift[4] ? shift_32[index + 16] : shift_32[index];
  end

  for (genvar index = 0; index < 137; index++) begin : g_shift_8
    assign shift_8[index] = pass_shift[3] ? shift_16[index + 8] : shift_16[index];
  end

  for (genvar index = 0; index < 133; index++) begin : g_shift_4
    assign shift_4[index] = pass_shift[2] ? shift_8[index + 4] : shift_8[index];
  end

  for (genvar index = 0; index < 131; index++) begin : g_shift_2
    assign shift_2[index] = pass_shift[1] ? shift_4[index + 2] : shift_4[index];
  end

  for (genvar index = 0; index < 130; index++) begin : g_shift_1
    assign aligned[index] = pass_shift[0] ? shift_2[index + 1] : shift_2[index];
  end

  // Bus output registers
  // A pass writes the bits at or above its threshold and keeps the rest.
  logic [129:0] beat_chips;
  logic         bus_clock;

  for (genvar index = 0; index < 130; index++) begin : g_merge
    assign beat_chips[index] = (8'(index) >= pass_threshold) ? aligned[index] : code_chips[index];
  end

  clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (pass_active),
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
      code_slot <= photon_slot;
      code_half <= pass_half;
      code_fraction <= photon_fraction;
      code_chips <= beat_chips;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid <= '0;
    end else begin
      for (int channel = 0; channel < 4; channel++) begin
        code_valid[channel] <= pass_beat && (photon_channel == 2'(channel));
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
