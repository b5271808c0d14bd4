// Core reset at a code RAM or head copy write edge of code_server
`timescale 1ns/1ps

module tb_code_server_reset;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [6:0]   sweep_cycle = '0;
  logic         cfg_code_req = 1'b0;
  logic         cfg_code_write = 1'b0;
  logic [9:0]   cfg_code_addr = '0;
  logic [31:0]  cfg_code_wdata = '0;

  logic [3:0]   pop;
  logic [3:0]   photon_loaded;
  logic         ram0_enable;
  logic         ram0_write;
  logic         ram0_read;
  logic [7:0]   ram0_address;
  logic [63:0]  ram0_write_data;
  logic [63:0]  ram0_write_mask;
  logic [63:0]  ram0_read_data;
  logic         ram1_enable;
  logic         ram1_write;
  logic         ram1_read;
  logic [7:0]   ram1_address;
  logic [63:0]  ram1_write_data;
  logic [63:0]  ram1_write_mask;
  logic [63:0]  ram1_read_data;
  logic         cfg_code_ack;
  logic [31:0]  cfg_code_rdata;
  logic [3:0]   code_valid;
  logic [3:0]   code_slot;
  logic         code_half;
  logic [4:0]   code_fraction;
  logic [129:0] code_chips;
  logic         bus_sweep_start;
  logic         bus_sweep_first;
  logic         bus_sweep_last;
  logic         bus_sweep_bank;

  code_server #(
    .PHOTONS_PER_SWEEP (8)
  ) u_server (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .code_length     (15'd1023),
    .sweep_cycle     (sweep_cycle),
    .sweep_start     (1'b0),
    .sweep_first     (1'b0),
    .sweep_last      (1'b0),
    .sweep_bank      (1'b0),
    .head_valid      (4'd0),
    .head_chip       (60'd0),
    .head_fraction   (20'd0),
    .pop             (pop),
    .photon_loaded   (photon_loaded),
    .ram0_enable     (ram0_enable),
    .ram0_write      (ram0_write),
    .ram0_read       (ram0_read),
    .ram0_address    (ram0_address),
    .ram0_write_data (ram0_write_data),
    .ram0_write_mask (ram0_write_mask),
    .ram0_read_data  (ram0_read_data),
    .ram1_enable     (ram1_enable),
    .ram1_write      (ram1_write),
    .ram1_read       (ram1_read),
    .ram1_address    (ram1_address),
    .ram1_write_data (ram1_write_data),
    .ram1_write_mask (ram1_write_mask),
    .ram1_read_data  (ram1_read_data),
    .cfg_code_req    (cfg_code_req),
    .cfg_code_write  (cfg_code_write),
    .cfg_code_addr   (cfg_code_addr),
    .cfg_code_wdata  (cfg_code_wdata),
    .cfg_code_ack    (cfg_code_ack),
    .cfg_code_rdata  (cfg_code_rdata),
    .code_valid      (code_valid),
    .code_slot       (code_slot),
    .code_half       (code_half),
    .code_fraction   (code_fraction),
    .code_chips      (code_chips),
    .bus_sweep_start (bus_sweep_start),
    .bus_sweep_first (bus_sweep_first),
    .bus_sweep_last  (bus_sweep_last),
    .bus_sweep_bank  (bus_sweep_bank)
  );

  always #3.75 clk = !clk;

  always @(posedge clk) begin
    sweep_cycle <= sweep_cycle + 7'd1;
  end

  // Code RAM models
  // Both RAMs take the free-running clock, as at the top. Every word starts at a value of its own,
  // so that a write of reset values to any other word shows.
  logic [63:0] ram0 [256];
  logic [63:0] ram1 [256];
  int          unknown_pins = 0;
  int          ram_writes = 0;
  bit          pins_watched = 1'b0;

  function automatic void preload();
    for (int row = 0; row < 256; row++) begin
      ram0[row] = {32'ha000_0000 | 32'(4 * row + 1), 32'ha000_0000 | 32'(4 * row)};
      ram1[row] = {32'hb000_0000 | 32'(4 * row + 3), 32'hb000_0000 | 32'(4 * row + 2)};
    end
  endfunction

  initial preload();

  always @(posedge clk) begin
    if (pins_watched && ($isunknown({ram0_enable, ram0_write, ram1_enable, ram1_write})
        || (ram0_enable && $isunknown({ram0_address, ram0_write_mask, ram0_read}))
        || (ram1_enable && $isunknown({ram1_address, ram1_write_mask, ram1_read}))))
      unknown_pins++;
    if (ram0_enable === 1'b1 && ram0_write === 1'b1 && !$isunknown(ram0_address)) begin
      ram0[ram0_address] = (ram0[ram0_address] & ~ram0_write_mask) | (ram0_write_data & ram0_write_mask);
      ram_writes++;
    end else if (ram0_enable === 1'b1 && ram0_read === 1'b1)
      ram0_read_data <= ram0[ram0_address];
    if (ram1_enable === 1'b1 && ram1_write === 1'b1 && !$isunknown(ram1_address)) begin
      ram1[ram1_address] = (ram1[ram1_address] & ~ram1_write_mask) | (ram1_write_data & ram1_write_mask);
      ram_writes++;
    end else if (ram1_enable === 1'b1 && ram1_read === 1'b1)
      ram1_read_data <= ram1[ram1_address];
  end

  // CODE words of the normal writes: the head copy's nine groups and a few others in both RAMs
  logic [9:0]  setup_address [12] = '{10'd0, 10'd1, 10'd2, 10'd3, 10'd4, 10'd5, 10'd6, 10'd7,
                                      10'd8, 10'd21, 10'd310, 10'd1023};

  function automatic logic [31:0] setup_data(int index);
    return 32'h5eed_0000 | 32'(index * 32'h0101 + 1);
  endfunction

  // Word of a CODE address as the RAMs hold it
  function automatic logic [31:0] ram_half(logic [9:0] address);
    logic [63:0] word;
    word = address[1] ? ram1[address[9:2]] : ram0[address[9:2]];
    return address[0] ? word[63:32] : word[31:0];
  endfunction

  function automatic logic [31:0] copy_group(int group);
    return group < 8 ? u_server.head_copy[32 * group +: 32] : 32'(u_server.head_copy[259:256]);
  endfunction

  int          errors = 0;
  int          case_errors = 0;

  function automatic void fail(string label, string message);
    errors++;
    case_errors++;
    $display("FAIL reset_writes: %s: %s", label, message);
  endfunction

  // One register-port access, held until the acknowledge as config_regs holds it
  task automatic code_access(string label, logic write, logic [9:0] address, logic [31:0] data,
                             output logic [31:0] read_data);
    int wait_cycles;
    @(negedge clk);
    cfg_code_write = write;
    cfg_code_addr = address;
    cfg_code_wdata = data;
    cfg_code_req = 1'b1;
    wait_cycles = 0;
    do begin
      @(negedge clk);
      wait_cycles++;
    end while (cfg_code_ack !== 1'b1 && wait_cycles < 40);
    if (cfg_code_ack !== 1'b1)
      fail(label, $sformatf("no acknowledge for CODE %0d", address));
    read_data = cfg_code_rdata;
    cfg_code_req = 1'b0;
    @(negedge clk);
  endtask

  task automatic code_write(string label, logic [9:0] address, logic [31:0] data);
    logic [31:0] unused;
    code_access(label, 1'b1, address, data, unused);
  endtask

  task automatic code_read_check(string label, logic [9:0] address);
    logic [31:0] value;
    code_access(label, 1'b0, address, '0, value);
    if (value !== ram_half(address))
      fail(label, $sformatf("CODE %0d reads %h, the RAM holds %h", address, value, ram_half(address)));
  endtask

  // Forced flops
  // The flops that keep their reset in release 1.7 are held over the write edge, as if the reset
  // reached them after it, and then forced to their reset value. With late_write_side the mask
  // flops and access_write are held as well and released afterwards, since they have no reset in
  // release 1.7 and must keep their value there.
  logic hold_request_pending;
  logic hold_ram0_enable;
  logic hold_ram0_write;
  logic hold_ram0_read;
  logic hold_ram1_enable;
  logic hold_ram1_write;
  logic hold_ram1_read;
  logic hold_mask_high;
  logic hold_mask_low;
  logic hold_access_write;

  task automatic hold_flops(bit late_write_side);
    hold_request_pending = u_server.request_pending;
    hold_ram0_enable = u_server.ram0_enable;
    hold_ram0_write = u_server.ram0_write;
    hold_ram0_read = u_server.ram0_read;
    hold_ram1_enable = u_server.ram1_enable;
    hold_ram1_write = u_server.ram1_write;
    hold_ram1_read = u_server.ram1_read;
    force u_server.request_pending = hold_request_pending;
    force u_server.ram0_enable = hold_ram0_enable;
    force u_server.ram0_write = hold_ram0_write;
    force u_server.ram0_read = hold_ram0_read;
    force u_server.ram1_enable = hold_ram1_enable;
    force u_server.ram1_write = hold_ram1_write;
    force u_server.ram1_read = hold_ram1_read;
    if (late_write_side) begin
      hold_mask_high = u_server.mask_high;
      hold_mask_low = u_server.mask_low;
      hold_access_write = u_server.access_write;
      force u_server.mask_high = hold_mask_high;
      force u_server.mask_low = hold_mask_low;
      force u_server.access_write = hold_access_write;
    end
  endtask

  task automatic reset_held_flops(bit late_write_side);
    hold_request_pending = 1'b0;
    hold_ram0_enable = 1'b0;
    hold_ram0_write = 1'b0;
    hold_ram0_read = 1'b0;
    hold_ram1_enable = 1'b0;
    hold_ram1_write = 1'b0;
    hold_ram1_read = 1'b0;

    // The forces follow the hold variables, so one delta lets them take the reset values before
    // the release, and the flops keep those values.
    #0;
    release u_server.request_pending;
    release u_server.ram0_enable;
    release u_server.ram0_write;
    release u_server.ram0_read;
    release u_server.ram1_enable;
    release u_server.ram1_write;
    release u_server.ram1_read;
    if (late_write_side) begin
      release u_server.mask_high;
      release u_server.mask_low;
      release u_server.access_write;
    end
  endtask

  // Reset cases
  // The CODE write of the case is requested, and the core reset is asserted 1 ns before the
  // head copy's write edge (the edge at which access_issue is high) or before the RAM's (the
  // next one). It stays low for four more cycles and is released at a falling clock edge.
  task automatic reset_at_write(string label, logic [9:0] address, logic [31:0] data,
                                bit at_copy_edge, bit late_write_side);
    logic [63:0] ram0_before [256];
    logic [63:0] ram1_before [256];
    logic [31:0] copy_before [9];
    logic [63:0] own_old;
    logic [63:0] own_new;
    logic [63:0] own_now;
    logic [63:0] other_now;
    int          wait_cycles;
    int          writes_at_cut;

    // Fresh RAM and copy contents, so that an earlier case's damage can't hide this one's
    case_errors = 0;
    preload();
    for (int index = 0; index < 9; index++)
      code_write(label, setup_address[index], setup_data(index));
    unknown_pins = 0;
    ram0_before = ram0;
    ram1_before = ram1;
    for (int group = 0; group < 9; group++)
      copy_before[group] = copy_group(group);

    // Request, then the cycle before the copy's edge
    @(negedge clk);
    cfg_code_write = 1'b1;
    cfg_code_addr = address;
    cfg_code_wdata = data;
    cfg_code_req = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge clk);
      #1;
      wait_cycles++;
    end while (u_server.access_issue !== 1'b1 && wait_cycles < 10);
    if (u_server.access_issue !== 1'b1)
      fail(label, "the access was never issued");

    // The cycle before the RAM's edge
    if (!at_copy_edge) begin
      @(posedge clk);
      #1;
      if ((address[1] ? {ram1_enable, ram1_write} : {ram0_enable, ram0_write}) !== 2'b11)
        fail(label, "the RAM pins were not loaded for the write");
    end

    hold_flops(late_write_side);
    @(negedge clk);
    #2.75;
    rst_n = 1'b0;
    @(posedge clk);
    #1;
    reset_held_flops(late_write_side);
    cfg_code_req = 1'b0;
    writes_at_cut = ram_writes;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    if (ram_writes != writes_at_cut)
      fail(label, "a RAM was written again after the cut");

    // Every other word as it was, the own word old or new
    own_old = address[1] ? ram1_before[address[9:2]] : ram0_before[address[9:2]];
    own_new = address[0] ? {data, own_old[31:0]} : {own_old[63:32], data};
    for (int row = 0; row < 256; row++) begin
      for (int ram = 0; ram < 2; ram++) begin
        other_now = ram ? ram1[row] : ram0[row];
        if (ram == int'(address[1]) && row == int'(address[9:2])) begin
          own_now = other_now;
          if (own_now !== own_old && own_now !== own_new)
            fail(label, $sformatf("own word code_ram%0d row %0d is %h, neither old %h nor new %h",
                                  ram, row, own_now, own_old, own_new));
        end else if (other_now !== (ram ? ram1_before[row] : ram0_before[row])) begin
          fail(label, $sformatf("code_ram%0d row %0d changed from %h to %h", ram, row,
                                ram ? ram1_before[row] : ram0_before[row], other_now));
        end
      end
    end
    for (int group = 0; group < 9; group++) begin
      if (group == int'(address)) begin
        if (copy_group(group) !== copy_before[group]
            && copy_group(group) !== (group < 8 ? data : 32'(data[3:0])))
          fail(label, $sformatf("own copy group %0d is %h, neither old %h nor new", group,
                                copy_group(group), copy_before[group]));
      end else if (copy_group(group) !== copy_before[group]) begin
        fail(label, $sformatf("head copy group %0d changed from %h to %h", group,
                              copy_before[group], copy_group(group)));
      end
    end
    if (unknown_pins != 0)
      fail(label, $sformatf("RAM pins unknown at %0d edges", unknown_pins));

    $display("reset_writes: %s: own RAM word %s", label,
             own_now === own_new ? "new" : own_now === own_old ? "old" : "neither");

    // An access right after the reset
    code_read_check(label, address);
    if (address < 10'd9 && copy_group(int'(address)) !== ram_half(address) && case_errors == 0)
      $display("reset_writes: %s: head copy group %0d holds %h and the RAM %h", label,
               address, copy_group(int'(address)), ram_half(address));
    if (case_errors == 0)
      $display("PASS reset_writes: %s", label);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    pins_watched = 1'b1;

    // Normal writes and reads
    case_errors = 0;
    for (int index = 0; index < 12; index++)
      code_write("normal_writes", setup_address[index], setup_data(index));
    for (int index = 0; index < 12; index++) begin
      if (ram_half(setup_address[index]) !== setup_data(index))
        fail("normal_writes", $sformatf("RAM holds %h at CODE %0d, not %h",
                                        ram_half(setup_address[index]), setup_address[index],
                                        setup_data(index)));
      if (setup_address[index] < 10'd9
          && copy_group(int'(setup_address[index])) !== (setup_address[index] < 10'd8
                                                         ? setup_data(index)
                                                         : 32'(setup_data(index) & 32'hf)))
        fail("normal_writes", $sformatf("head copy group %0d holds %h", setup_address[index],
                                        copy_group(int'(setup_address[index]))));
      code_read_check("normal_writes", setup_address[index]);
    end
    code_read_check("normal_writes", 10'd600);
    if (unknown_pins != 0)
      fail("normal_writes", $sformatf("RAM pins unknown at %0d edges", unknown_pins));
    if (case_errors == 0)
      $display("PASS reset_writes: normal_writes");

    // Reset at each write edge, the enables late alone, then with the write side
    reset_at_write("ram0_edge_enables_late", 10'd21, 32'h1234_5678, 1'b0, 1'b0);
    reset_at_write("ram1_edge_enables_late", 10'd310, 32'h2345_6789, 1'b0, 1'b0);
    reset_at_write("copy_edge_enables_late", 10'd5, 32'h3456_789a, 1'b1, 1'b0);
    reset_at_write("ram0_edge_write_side_late", 10'd21, 32'h4567_89ab, 1'b0, 1'b1);
    reset_at_write("ram1_edge_write_side_late", 10'd310, 32'h5678_9abc, 1'b0, 1'b1);
    reset_at_write("copy_edge_write_side_late", 10'd5, 32'h6789_abcd, 1'b1, 1'b1);

    $display("reset_writes: code_server %0d errors", errors);
    if (errors != 0)
      $fatal(1, "code_server: %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "FAIL reset_writes: code_server watchdog");
  end

endmodule
