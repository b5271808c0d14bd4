// Register file, event counters and register-port access to code and correlogram
//
// Each access from reg_bridge is decoded on arrival. Plain registers answer
// in the next cycle. CODE accesses go through code_server, and CORRELOGRAM
// reads drive the readback port of the addressed partition and take its
// word after a fixed wait. Code and correlogram accesses, and CODE_LENGTH
// writes, are refused while the sweeps run or are about to start
// (CONTROL.RUN or STATUS.RUNNING): they complete with read data 0 and set
// STATUS.ACCESS_ERROR.
module config_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [15:0] acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_done,
  output logic [31:0] acc_rdata,

  output logic        run,
  input  logic        running,
  input  logic        last_bank,
  input  logic [15:0] window_open,
  output logic [14:0] code_length,
  output logic [14:0] near_gate,
  output logic [25:0] range_offset,
  output logic [63:0] peak_threshold,
  output logic [10:0] peak_min_lag,

  output logic        readback_enable,
  output logic [9:0]  readback_addr,
  output logic [1:0]  readback_channel,
  input  logic [63:0] peak_center,
  input  logic [63:0] peak_left,

  input  logic        code_restart,
  input  logic        close_ignored,
  input  logic        window_dropped,
  input  logic [3:0]  near_drop,
  input  logic [3:0]  queue_drop,
  input  logic [3:0]  stale_drop,
  input  logic [3:0]  photon_loaded,

  output logic        cfg_code_req,
  output logic        cfg_code_write,
  output logic [9:0]  cfg_code_addr,
  output logic [31:0] cfg_code_wdata,
  input  logic        cfg_code_ack,
  input  logic [31:0] cfg_code_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h434F5252;

  // The word reaches the select register 8 cycles after the address leaves
  // here (repeater stage, partition doorway in and out, four cycles inside
  // the partition). The wait keeps a margin of four cycles over that.
  localparam int READBACK_WAIT = 12;

  typedef enum logic [1:0] {
    IDLE,
    CODE_WAIT,
    READBACK
  } state_t;

  // Address decode
  logic code_space;
  logic correlogram_space;
  logic busy;
  logic refused;
  logic plain_write;

  assign code_space = (acc_addr[15:10] == 6'b000100);
  assign correlogram_space = (acc_addr[15:13] == 3'b010);
  assign busy = run || running;
  assign refused = busy && (code_space || correlogram_space || (acc_write && (acc_addr == 16'h0003)));
  assign plain_write = acc_valid && acc_write && !code_space && !correlogram_space && !refused;

  // Event counters
  logic [15:0] code_restarts;
  logic [15:0] windows_dropped;
  logic [15:0] closes_ignored;
  logic [15:0] near_drops [4];
  logic [15:0] queue_drops [4];
  logic [15:0] stale_drops [4];
  logic [31:0] photons_loaded [4];

  function automatic logic [15:0] count_up(input logic [15:0] value, input logic event_pulse);
    if (event_pulse && (value != 16'hFFFF)) begin
      return value + 16'd1;
    end
    return value;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_restarts <= '0;
      windows_dropped <= '0;
      closes_ignored <= '0;
      for (int channel = 0; channel < 4; channel++) begin
        near_drops[channel] <= '0;
        queue_drops[channel] <= '0;
        stale_drops[channel] <= '0;
        photons_loaded[channel] <= '0;
      end
    end else begin
      code_restarts <= count_up(code_restarts, code_restart);
      windows_dropped <= count_up(windows_dropped, window_dropped);
      closes_ignored <= count_up(closes_ignored, close_ignored);
      for (int channel = 0; channel < 4; channel++) begin
        near_drops[channel] <= count_up(near_drops[channel], near_drop[channel]);
        queue_drops[channel] <= count_up(queue_drops[channel], queue_drop[channel]);
        stale_drops[channel] <= count_up(stale_drops[channel], stale_drop[channel]);
        if (photon_loaded[channel]) begin
          photons_loaded[channel] <= photons_loaded[channel] + 32'd1;
        end
      end
    end
  end

  // Control registers
  logic access_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      access_error <= 1'b0;
      code_length <= 15'd1023;
      near_gate <= '0;
      peak_min_lag <= '0;
      range_offset <= '0;
      peak_threshold <= '0;
    end else begin
      if (acc_valid && refused) begin
        access_error <= 1'b1;
      end
      if (plain_write) begin
        case (acc_addr)
          16'h0001: begin
            run <= acc_wdata[0];
          end
          16'h0002: begin
            if (acc_wdata[1]) begin
              access_error <= 1'b0;
            end
          end
          16'h0003: begin
            code_length <= (acc_wdata[14:0] < 15'd260) ? 15'd260 : acc_wdata[14:0];
          end
          16'h0004: begin
            near_gate <= acc_wdata[14:0];
          end
          16'h0005: begin
            range_offset <= acc_wdata[25:0];
          end
          16'h000A: begin
            peak_min_lag <= (acc_wdata[10:0] > 11'd1024) ? 11'd1024 : acc_wdata[10:0];
          end
          16'h0010: begin
            peak_threshold[15:0] <= acc_wdata[15:0];
          end
          16'h0011: begin
            peak_threshold[31:16] <= acc_wdata[15:0];
          end
          16'h0012: begin
            peak_threshold[47:32] <= acc_wdata[15:0];
          end
          16'h0013: begin
            peak_threshold[63:48] <= acc_wdata[15:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Read values of the plain registers
  logic [31:0] register_value;

  always_comb begin
    register_value = '0;
    case (acc_addr[15:2])
      14'h0000: begin
        case (acc_addr[1:0])
          2'd0: register_value = ID_VALUE;
          2'd1: register_value = {31'd0, run};
          2'd2: register_value = {29'd0, last_bank, access_error, running};
          default: register_value = {17'd0, code_length};
        endcase
      end
      14'h0001: begin
        case (acc_addr[1:0])
          2'd0: register_value = {17'd0, near_gate};
          2'd1: register_value = {{6{range_offset[25]}}, range_offset};
          2'd2: register_value = {16'd0, window_open};
          default: register_value = {16'd0, code_restarts};
        endcase
      end
      14'h0002: begin
        case (acc_addr[1:0])
          2'd0: register_value = {16'd0, windows_dropped};
          2'd1: register_value = {16'd0, closes_ignored};
          2'd2: register_value = {21'd0, peak_min_lag};
          default: register_value = '0;
        endcase
      end
      14'h0004: begin
        register_value = {{16{peak_threshold[16 * acc_addr[1:0] + 15]}}, peak_threshold[16 * acc_addr[1:0] +: 16]};
      end
      14'h0005: register_value = {16'd0, near_drops[acc_addr[1:0]]};
      14'h0006: register_value = {16'd0, queue_drops[acc_addr[1:0]]};
      14'h0007: register_value = {16'd0, stale_drops[acc_addr[1:0]]};
      14'h0008: register_value = photons_loaded[acc_addr[1:0]];
      default: register_value = '0;
    endcase
  end

  // Readback word of the addressed channel
  logic [15:0] readback_word;
  logic        readback_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_word <= '0;
    end else if (readback_half) begin
      readback_word <= peak_left[16 * readback_channel +: 16];
    end else begin
      readback_word <= peak_center[16 * readback_channel +: 16];
    end
  end

  // Access sequencing
  state_t     state;
  logic [3:0] wait_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      acc_done <= 1'b0;
      acc_rdata <= '0;
      cfg_code_req <= 1'b0;
      cfg_code_write <= 1'b0;
      cfg_code_addr <= '0;
      cfg_code_wdata <= '0;
      readback_enable <= 1'b0;
      readback_addr <= '0;
      readback_channel <= '0;
      readback_half <= 1'b0;
    end else begin
      acc_done <= 1'b0;
      case (state)
        IDLE: begin
          if (acc_valid) begin
            if (refused || (correlogram_space && acc_write)) begin
              acc_done <= 1'b1;
              acc_rdata <= '0;
            end else if (code_space) begin
              cfg_code_req <= 1'b1;
              cfg_code_write <= acc_write;
              cfg_code_addr <= acc_addr[9:0];
              cfg_code_wdata <= acc_wdata;
              state <= CODE_WAIT;
            end else if (correlogram_space) begin
              readback_enable <= 1'b1;
              readback_addr <= {acc_addr[10], acc_addr[2:1], acc_addr[9:3]};
              readback_channel <= acc_addr[12:11];
              readback_half <= acc_addr[0];
              wait_count <= '0;
              state <= READBACK;
            end else begin
              acc_done <= 1'b1;
              acc_rdata <= acc_write ? 32'd0 : register_value;
            end
          end
        end
        CODE_WAIT: begin
          if (cfg_code_ack) begin
            cfg_code_req <= 1'b0;
            acc_done <= 1'b1;
            acc_rdata <= cfg_code_write ? 32'd0 : cfg_code_rdata;
            state <= IDLE;
          end
        end
        READBACK: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == 4'(READBACK_WAIT - 1)) begin
            readback_enable <= 1'b0;
            acc_done <= 1'b1;
            acc_rdata <= {{16{readback_word[15]}}, readback_word};
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
