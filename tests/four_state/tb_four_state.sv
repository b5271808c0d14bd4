// Four-state start of coruh_corr: no port output may be unknown once both resets are released
module tb_four_state;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_HALF_NS = 3.75;
  localparam real REG_CLK_HALF_NS = 10.0;
  localparam real REG_CLK_PHASE_NS = 3.1;
  localparam real DRIVE_NS = 1.0;
  localparam int POWER_UP_CYCLES = 3;
  localparam int RESET_CYCLES = 4;
  localparam int RELEASE_CYCLES = 3;
  localparam int CHECK_CYCLES = 400;
  localparam int READ_AT_CYCLE = 100;
  localparam int READ_TIMEOUT = 100;
  localparam int REPORTS_PER_PORT = 5;
  localparam logic [31:0] ID = 32'h434F5252;

  // Every input but the clocks and scan_en starts unknown
  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n;
  logic        reg_rst_n;
  logic [3:0]  spad_hit;
  logic        strobe_window_close;
  logic        strobe_code_start;
  logic        echo_ready;
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in;

  wire         echo_valid;
  wire  [63:0] echo_data;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire  [7:0]  scan_out;

  coruh_corr dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .spad_hit            (spad_hit),
    .strobe_window_close (strobe_window_close),
    .strobe_code_start   (strobe_code_start),
    .echo_valid          (echo_valid),
    .echo_data           (echo_data),
    .echo_ready          (echo_ready),
    .reg_clk             (reg_clk),
    .reg_rst_n           (reg_rst_n),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // Clocks
  always #(CLK_HALF_NS) clk = !clk;

  initial begin
    #(REG_CLK_PHASE_NS);
    forever #(REG_CLK_HALF_NS) reg_clk = !reg_clk;
  end

  // Checks, at the falling edge of each port's own clock
  bit checking = 1'b0;
  int clk_samples = 0;
  int reg_clk_samples = 0;
  int unknown_echo_valid = 0;
  int unknown_echo_data = 0;
  int unknown_scan_out = 0;
  int unknown_reg_ack = 0;
  int unknown_reg_rdata = 0;

  always @(negedge clk) begin
    if (checking) begin
      clk_samples++;
      if ($isunknown(echo_valid)) begin
        unknown_echo_valid++;
        if (unknown_echo_valid <= REPORTS_PER_PORT)
          $error("echo_valid is %b at %.2f ns", echo_valid, $realtime);
      end
      if ($isunknown(echo_data)) begin
        unknown_echo_data++;
        if (unknown_echo_data <= REPORTS_PER_PORT)
          $error("echo_data is %h at %.2f ns", echo_data, $realtime);
      end
      if ($isunknown(scan_out)) begin
        unknown_scan_out++;
        if (unknown_scan_out <= REPORTS_PER_PORT)
          $error("scan_out is %b at %.2f ns", scan_out, $realtime);
      end
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      reg_clk_samples++;
      if ($isunknown(reg_ack)) begin
        unknown_reg_ack++;
        if (unknown_reg_ack <= REPORTS_PER_PORT)
          $error("reg_ack is %b at %.2f ns", reg_ack, $realtime);
      end
      if ($isunknown(reg_rdata)) begin
        unknown_reg_rdata++;
        if (unknown_reg_rdata <= REPORTS_PER_PORT)
          $error("reg_rdata is %h at %.2f ns", reg_rdata, $realtime);
      end
    end
  end

  // Resets at their minimum length
  // Each reset starts unknown, as at power-up, and is held low for exactly four periods of its
  // own clock, the reg_clk one around the rst_n one. The handshake and strobe inputs go idle
  // in the last cycle of their reset, so that the reset itself, not a known input, clears the
  // state. echo_ready, the request's address, data and direction and scan_in stay unknown,
  // since the ports must ignore them while idle.
  task automatic apply_resets();
    fork
      begin
        repeat (POWER_UP_CYCLES) @(posedge clk);
        #(DRIVE_NS);
        rst_n = 1'b0;
        $display("four_state: rst_n low at %.2f ns", $realtime);
        repeat (RESET_CYCLES - 1) @(posedge clk);
        #(DRIVE_NS);
        spad_hit = '0;
        strobe_window_close = 1'b0;
        strobe_code_start = 1'b0;
        @(posedge clk);
        #(DRIVE_NS);
        rst_n = 1'b1;
        $display("four_state: rst_n high at %.2f ns", $realtime);
      end
      begin
        @(posedge reg_clk);
        #(DRIVE_NS);
        reg_rst_n = 1'b0;
        $display("four_state: reg_rst_n low at %.2f ns", $realtime);
        repeat (RESET_CYCLES - 1) @(posedge reg_clk);
        #(DRIVE_NS);
        reg_req = 1'b0;
        @(posedge reg_clk);
        #(DRIVE_NS);
        reg_rst_n = 1'b1;
        $display("four_state: reg_rst_n high at %.2f ns", $realtime);
      end
    join
  endtask

  // One line for each output that was ever unknown
  function automatic void report_unknown(string name, int count, int samples);
    if (count > 0)
      $display("FAIL four_state: %s unknown in %0d of %0d samples", name, count, samples);
  endfunction

  // Four-phase read, then the request's qualifiers go back to unknown
  bit read_done = 1'b0;

  task automatic read_id();
    int waited;
    @(posedge reg_clk);
    #(DRIVE_NS);
    reg_write = 1'b0;
    reg_addr = 16'h0000;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < READ_TIMEOUT);
    if (reg_ack !== 1'b1) begin
      $error("no acknowledge of the ID read within %0d reg_clk cycles", READ_TIMEOUT);
      return;
    end
    if (reg_rdata !== ID)
      $error("ID read returned %h, expected %h", reg_rdata, ID);
    #(DRIVE_NS);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < READ_TIMEOUT);
    if (reg_ack !== 1'b0) begin
      $error("reg_ack still high %0d reg_clk cycles after the request fell", READ_TIMEOUT);
      return;
    end
    #(DRIVE_NS);
    reg_write = 1'bx;
    reg_addr = 'x;
    read_done = 1'b1;
  endtask

  initial begin
    int unknown;
    apply_resets();

    // Synchronizers release
    fork
      repeat (RELEASE_CYCLES) @(posedge clk);
      repeat (RELEASE_CYCLES) @(posedge reg_clk);
    join
    checking = 1'b1;
    $display("four_state: checking from %.2f ns", $realtime);

    fork
      repeat (CHECK_CYCLES) @(posedge clk);
      begin
        repeat (READ_AT_CYCLE) @(posedge clk);
        read_id();
      end
    join
    checking = 1'b0;

    unknown = unknown_echo_valid + unknown_echo_data + unknown_scan_out + unknown_reg_ack + unknown_reg_rdata;
    $display("four_state: %0d clk and %0d reg_clk samples", clk_samples, reg_clk_samples);
    $display("four_state: unknown samples echo_valid %0d, echo_data %0d, scan_out %0d, reg_ack %0d, reg_rdata %0d",
             unknown_echo_valid, unknown_echo_data, unknown_scan_out, unknown_reg_ack, unknown_reg_rdata);
    if (unknown == 0 && read_done)
      $display("PASS four_state: no port output unknown after reset, ID read completed");
    else begin
      report_unknown("echo_valid", unknown_echo_valid, clk_samples);
      report_unknown("echo_data", unknown_echo_data, clk_samples);
      report_unknown("scan_out", unknown_scan_out, clk_samples);
      report_unknown("reg_ack", unknown_reg_ack, reg_clk_samples);
      report_unknown("reg_rdata", unknown_reg_rdata, reg_clk_samples);
      if (!read_done)
        $display("FAIL four_state: no completed ID read");
      $error("unknown outputs after reset or no completed read");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20us;
    $error("four_state: watchdog expired");
    $display("FAIL four_state: watchdog expired");
    $finish;
  end

endmodule
