// Core reset at a port A write edge of acc_rmw
`timescale 1ns/1ps

module tb_acc_rmw_reset;

  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic            read_request = 1'b0;
  logic [7:0]      read_address = '0;
  logic [1:0][9:0] lanes = '0;

  logic            write_request;
  logic [7:0]      write_address;
  logic [1:0][9:0] lane_total;
  logic            ram_read_enable;
  logic [7:0]      ram_read_address;
  logic [31:0]     ram_read_data;
  logic            ram_write_enable;
  logic [7:0]      ram_write_address;
  logic [31:0]     ram_write_data;
  logic [31:0]     read_value;
  logic [31:0]     sum_value;

  acc_rmw u_rmw (
    .clk               (clk),
    .rst_n             (rst_n),
    .read_request      (read_request),
    .read_address      (read_address),
    .clear             (1'b0),
    .lane_total        (lane_total),
    .write_request     (write_request),
    .write_address     (write_address),
    .ram_read_enable   (ram_read_enable),
    .ram_read_address  (ram_read_address),
    .ram_read_data     (ram_read_data),
    .ram_write_enable  (ram_write_enable),
    .ram_write_address (ram_write_address),
    .ram_write_data    (ram_write_data),
    .read_value        (read_value),
    .sum_value         (sum_value)
  );

  always #3.75 clk = !clk;

  // Request pipeline as channel_ctrl keeps it
  // The lane totals meet the add in cycle 3 after the request, and the write request and
  // address reach port A's flops in cycle 4.
  logic [3:0]            request_pipe;
  logic [3:0][7:0]       address_pipe;
  logic [2:0][1:0][9:0]  lane_pipe;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pipe <= '0;
      address_pipe <= '0;
      lane_pipe <= '0;
    end else begin
      request_pipe <= {request_pipe[2:0], read_request};
      address_pipe <= {address_pipe[2:0], read_address};
      lane_pipe <= {lane_pipe[1:0], lanes};
    end
  end

  assign write_request = request_pipe[3];
  assign write_address = address_pipe[3];
  assign lane_total = lane_pipe[2];

  // Accumulator RAM model, port A writes and port B reads. Bank b holds rows 128 b to 128 b + 127,
  // and every word starts at a value of its own.
  logic [31:0] ram [256];
  int          unknown_pins = 0;
  int          ram_writes = 0;
  bit          pins_watched = 1'b0;

  function automatic void preload();
    for (int row = 0; row < 256; row++)
      ram[row] = {16'(3 * row + 7), 16'(5 * row + 11)};
  endfunction

  initial preload();

  always @(posedge clk) begin
    if (pins_watched && ($isunknown({ram_write_enable, ram_read_enable})
        || (ram_write_enable && $isunknown({ram_write_address, ram_write_data}))
        || (ram_read_enable && $isunknown(ram_read_address))))
      unknown_pins++;
    if (ram_write_enable === 1'b1 && !$isunknown(ram_write_address)) begin
      ram[ram_write_address] = ram_write_data;
      ram_writes++;
    end
    if (ram_read_enable === 1'b1)
      ram_read_data <= ram[ram_read_address];
  end

  function automatic logic [15:0] saturated(logic [15:0] value, logic [9:0] increment);
    int total;
    total = int'($signed(value)) + int'($signed(increment));
    if (total > 32767)
      return 16'h7fff;
    if (total < -32768)
      return 16'h8000;
    return 16'(total);
  endfunction

  function automatic logic [31:0] accumulated(logic [31:0] value, logic [1:0][9:0] increments);
    return {saturated(value[31:16], increments[1]), saturated(value[15:0], increments[0])};
  endfunction

  int errors = 0;
  int case_errors = 0;

  function automatic void fail(string label, string message);
    errors++;
    case_errors++;
    $display("FAIL reset_writes: %s: %s", label, message);
  endfunction

  // One read-modify-write, requested for one cycle
  task automatic request_word(logic [7:0] address, logic [1:0][9:0] increments);
    @(negedge clk);
    read_request = 1'b1;
    read_address = address;
    lanes = increments;
    @(negedge clk);
    read_request = 1'b0;
    read_address = '0;
    lanes = '0;
  endtask

  // Reset case
  // The flop that keeps its reset in release 1.7, ram_write_enable, is held over the write edge
  // and then forced to 0, as if the reset reached it after the edge. The reset is asserted 1 ns
  // before the edge, stays low four more cycles and is released at a falling clock edge.
  logic hold_write_enable;

  task automatic reset_at_write(string label, logic [7:0] address, logic [1:0][9:0] increments);
    logic [31:0] old_words [256];
    logic [31:0] own_new;
    int          wait_cycles;
    int          writes_at_cut;

    // Fresh RAM contents, so that an earlier case's damage can't hide this one's
    case_errors = 0;
    unknown_pins = 0;
    preload();
    old_words = ram;
    own_new = accumulated(old_words[address], increments);

    request_word(address, increments);
    wait_cycles = 0;
    do begin
      @(posedge clk);
      #1;
      wait_cycles++;
    end while (ram_write_enable !== 1'b1 && wait_cycles < 10);
    if (ram_write_enable !== 1'b1 || ram_write_address !== address)
      fail(label, "port A was not loaded for the write");

    hold_write_enable = u_rmw.ram_write_enable;
    force u_rmw.ram_write_enable = hold_write_enable;
    @(negedge clk);
    #2.75;
    rst_n = 1'b0;
    @(posedge clk);
    #1;
    hold_write_enable = 1'b0;
    #0;
    release u_rmw.ram_write_enable;
    writes_at_cut = ram_writes;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    if (ram_writes != writes_at_cut)
      fail(label, "the RAM was written again after the cut");

    for (int row = 0; row < 256; row++) begin
      if (row == int'(address)) begin
        if (ram[row] !== old_words[row] && ram[row] !== own_new)
          fail(label, $sformatf("own word %0d is %h, neither old %h nor new %h", row, ram[row],
                                old_words[row], own_new));
      end else if (ram[row] !== old_words[row]) begin
        fail(label, $sformatf("bank %0d row %0d changed from %h to %h", row / 128, row % 128,
                              old_words[row], ram[row]));
      end
    end
    if (unknown_pins != 0)
      fail(label, $sformatf("RAM pins unknown at %0d edges", unknown_pins));
    $display("reset_writes: %s: own word %s", label, ram[address] === own_new ? "new"
             : ram[address] === old_words[address] ? "old" : "neither");
    if (case_errors == 0)
      $display("PASS reset_writes: %s", label);
  endtask

  logic [7:0] normal_address [6] = '{8'd0, 8'd3, 8'd90, 8'd128, 8'd165, 8'd250};

  initial begin
    logic [31:0] expected [256];

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    pins_watched = 1'b1;

    // Normal read-modify-writes in both banks, one with a saturating add
    case_errors = 0;
    expected = ram;
    for (int index = 0; index < 6; index++) begin
      request_word(normal_address[index], {10'(index + 3), -10'(index + 5)});
      expected[normal_address[index]] = accumulated(expected[normal_address[index]],
                                                    {10'(index + 3), -10'(index + 5)});
      repeat (8) @(negedge clk);
    end
    ram[200] = {16'h7ffe, 16'h8003};
    expected[200] = {16'h7fff, 16'h8000};
    request_word(8'd200, {10'd100, -10'd100});
    repeat (8) @(negedge clk);
    for (int row = 0; row < 256; row++)
      if (ram[row] !== expected[row])
        fail("rmw_normal", $sformatf("row %0d holds %h, not %h", row, ram[row], expected[row]));
    if (unknown_pins != 0)
      fail("rmw_normal", $sformatf("RAM pins unknown at %0d edges", unknown_pins));
    if (case_errors == 0)
      $display("PASS reset_writes: rmw_normal");

    reset_at_write("rmw_bank1_row37_edge", 8'd165, {10'd21, 10'd9});
    reset_at_write("rmw_bank0_row90_edge", 8'd90, {10'd17, -10'd4});

    $display("reset_writes: acc_rmw %0d errors", errors);
    if (errors != 0)
      $fatal(1, "acc_rmw: %0d errors", errors);
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "FAIL reset_writes: acc_rmw watchdog");
  end

endmodule
