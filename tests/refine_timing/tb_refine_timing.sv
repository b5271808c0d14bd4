// Refinement timing of peak_refine with echo_out: empty windows, offset and judging time
`timescale 1ns/1ps

module tb_refine_timing;

  localparam int TAKE_TO_LAST_PUSH = 55;
  localparam int EMPTY_AFTER_LAST_PUSH = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [3:0]  peak_valid = '0;
  logic [3:0]  peak_rank = '0;
  logic [3:0]  peak_found = '0;
  logic [3:0]  peak_saturated = '0;
  logic [39:0] peak_lag = '0;
  logic [63:0] peak_center = '0;
  logic [63:0] peak_left = '0;
  logic [63:0] peak_right = '0;
  logic        window_done = 1'b0;
  logic [15:0] done_window = '0;
  logic        done_empty_follows = 1'b0;
  logic [25:0] range_offset = '0;
  logic        echo_ready = 1'b1;

  logic [4:0]  free_count;
  logic        rec_push;
  logic [63:0] rec_data;
  logic        window_dropped;
  logic        echo_valid;
  logic [63:0] echo_data;

  peak_refine u_refine (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .peak_valid         (peak_valid),
    .peak_rank          (peak_rank),
    .peak_found         (peak_found),
    .peak_saturated     (peak_saturated),
    .peak_lag           (peak_lag),
    .peak_center        (peak_center),
    .peak_left          (peak_left),
    .peak_right         (peak_right),
    .window_done        (window_done),
    .done_window        (done_window),
    .done_empty_follows (done_empty_follows),
    .range_offset       (range_offset),
    .free_count         (free_count),
    .rec_push           (rec_push),
    .rec_data           (rec_data),
    .window_dropped     (window_dropped)
  );

  echo_out u_echo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .rec_push   (rec_push),
    .rec_data   (rec_data),
    .free_count (free_count),
    .echo_valid (echo_valid),
    .echo_data  (echo_data),
    .echo_ready (echo_ready)
  );

  always #3.75 clk = !clk;

  // Cycle count and event log
  int          errors = 0;
  longint      cycle = 0;
  longint      take_cycle = -1;
  longint      push_cycles [$];
  logic [63:0] pushed [$];
  logic [63:0] sent [$];
  int          drops = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && u_refine.take)
      take_cycle <= cycle;
    if (rst_n && rec_push) begin
      push_cycles.push_back(cycle);
      pushed.push_back(rec_data);
    end
    if (rst_n && echo_valid && echo_ready)
      sent.push_back(echo_data);
    if (rst_n && window_dropped)
      drops++;
  end

  function automatic void fail(string message);
    errors++;
    $display("FAIL refine_timing: %s", message);
  endfunction

  // Found peak of lag 40 + entry with (L, C, R) = (100, 200, 150): fine lag 64 lag + 10
  function automatic logic [25:0] expected_range(int entry, logic [25:0] offset);
    longint fine;
    fine = 64 * (40 + entry) + 10;
    return 26'((fine * 1125) / 256) + offset;
  endfunction

  task automatic send_peaks();
    for (int rank = 0; rank < 2; rank++) begin
      @(negedge clk);
      for (int channel = 0; channel < 4; channel++) begin
        peak_valid[channel] = 1'b1;
        peak_rank[channel] = 1'(rank);
        peak_found[channel] = 1'b1;
        peak_saturated[channel] = 1'b0;
        peak_lag[10 * channel +: 10] = 10'(40 + 2 * channel + rank);
        peak_center[16 * channel +: 16] = 16'd200;
        peak_left[16 * channel +: 16] = 16'd100;
        peak_right[16 * channel +: 16] = 16'd150;
      end
    end
    @(negedge clk);
    peak_valid = '0;
  endtask

  task automatic close_window(int window, bit empty_follows);
    @(negedge clk);
    window_done = 1'b1;
    done_window = 16'(window);
    done_empty_follows = empty_follows;
    @(negedge clk);
    window_done = 1'b0;
    repeat (16) @(negedge clk);
    send_peaks();
  endtask

  task automatic clear_log();
    push_cycles.delete();
    pushed.delete();
    sent.delete();
    drops = 0;
    take_cycle = -1;
  endtask

  task automatic check_window(logic [63:0] records [$], int first, int window, bit found,
                              logic [25:0] offset, string label);
    logic [63:0] record;
    for (int place = 0; place < 8; place++) begin
      record = records[first + place];
      if (record[57:42] != 16'(window) || record[59:58] != 2'(place / 2)
          || record[60] != 1'(place % 2) || record[63] != (place == 7))
        fail($sformatf("%s record %0d out of place: %h", label, place, record));
      if (found && (!record[62] || record[41:26] != 16'd200
                    || record[25:0] != expected_range(place, offset)))
        fail($sformatf("%s record %0d range %0d, expected %0d", label, place,
                       $signed(record[25:0]), $signed(expected_range(place, offset))));
      if (!found && (record[62] || record[41:0] != '0))
        fail($sformatf("%s record %0d is not empty: %h", label, place, record));
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Case 1: window 10 with an empty window after it, offset written during the refinement
    clear_log();
    range_offset = 26'd1000;
    close_window(10, 1'b1);
    wait (take_cycle >= 0);
    repeat (20) @(negedge clk);
    range_offset = 26'd5000;
    repeat (100) @(negedge clk);
    if (push_cycles.size() != 16) begin
      fail($sformatf("window 10 and its empty window pushed %0d records, not 16",
                     push_cycles.size()));
    end else begin
      check_window(pushed, 0, 10, 1'b1, 26'd1000, "window 10");
      check_window(pushed, 8, 11, 1'b0, '0, "empty window 11");
      if (push_cycles[7] - take_cycle != TAKE_TO_LAST_PUSH)
        fail($sformatf("last record of window 10 pushed %0d cycles after the take, not %0d",
                       push_cycles[7] - take_cycle, TAKE_TO_LAST_PUSH));
      if (push_cycles[15] - push_cycles[7] != EMPTY_AFTER_LAST_PUSH)
        fail($sformatf("empty window's last record pushed %0d cycles after window 10's, not %0d",
                       push_cycles[15] - push_cycles[7], EMPTY_AFTER_LAST_PUSH));
      for (int place = 9; place < 16; place++)
        if (push_cycles[place] != push_cycles[place - 1] + 1)
          fail($sformatf("empty record %0d pushed %0d cycles after the one before", place - 8,
                         push_cycles[place] - push_cycles[place - 1]));
    end
    if (sent.size() != 16)
      fail($sformatf("%0d records sent, not 16", sent.size()));
    $display("refine_timing: take to last push %0d cycles, empty window's last push %0d after",
             push_cycles.size() == 16 ? push_cycles[7] - take_cycle : -1,
             push_cycles.size() == 16 ? push_cycles[15] - push_cycles[7] : -1);

    // Case 2: the next window takes the new offset
    clear_log();
    close_window(12, 1'b0);
    repeat (80) @(negedge clk);
    if (pushed.size() != 8)
      fail($sformatf("window 12 pushed %0d records, not 8", pushed.size()));
    else
      check_window(pushed, 0, 12, 1'b1, 26'd5000, "window 12");

    // Case 3: echo_ready low with window 13 held; window 14 is taken and fills echo_out, and
    // echo_ready rises for ten cycles during its refinement, so the empty window 15 is sent.
    clear_log();
    echo_ready = 1'b0;
    close_window(13, 1'b0);
    repeat (80) @(negedge clk);
    take_cycle = -1;
    close_window(14, 1'b1);
    wait (take_cycle >= 0);
    repeat (20) @(negedge clk);
    echo_ready = 1'b1;
    repeat (10) @(negedge clk);
    echo_ready = 1'b0;
    repeat (100) @(negedge clk);
    if (drops != 0)
      fail($sformatf("%0d windows dropped where the empty window 15 had room", drops));
    if (pushed.size() != 24)
      fail($sformatf("windows 13 to 15 pushed %0d records, not 24", pushed.size()));
    else
      check_window(pushed, 16, 15, 1'b0, '0, "empty window 15");

    // Case 4: the same with echo_ready held low drops the empty window 17 whole
    echo_ready = 1'b1;
    repeat (40) @(negedge clk);
    clear_log();
    echo_ready = 1'b0;
    close_window(16, 1'b0);
    repeat (80) @(negedge clk);
    close_window(18, 1'b1);
    repeat (100) @(negedge clk);
    if (drops != 1)
      fail($sformatf("%0d windows dropped, expected the empty window 19 alone", drops));
    if (pushed.size() != 16)
      fail($sformatf("windows 16 and 18 pushed %0d records, not 16", pushed.size()));

    if (errors == 0)
      $display("PASS refine_timing");
    $finish;
  end

  initial begin
    #100000;
    fail("watchdog");
    $finish;
  end

endmodule
