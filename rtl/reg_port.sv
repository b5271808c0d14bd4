// Register port front end (reg_clk domain)
//
// A request from the pins is loaded into held flops and signalled to the core
// on req_level; the core answers on ack_level with the read data held beside
// it. Both levels cross through sync_2ff. A core reset forces reg_ack low at
// once; the request stays up, so the core performs it again after its reset
// and the master gets a fresh acknowledge unless it had already seen one.
module reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        req_level,
  output logic        write,
  output logic [15:0] addr,
  output logic [31:0] wdata,
  input  logic        ack_level,
  input  logic [31:0] rdata
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    ACK,
    LOST,
    DROP,
    DONE
  } state_t;

  state_t state;
  logic   req_sample;
  logic   ack_sync;
  logic   core_up;
  logic   ack_rst_n;
  logic   start;
  logic   acknowledge;
  logic   release_ack;

  sync_2ff u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (ack_level),
    .q     (ack_sync)
  );

  // Core reset seen in the reg_clk domain
  reset_sync u_core_reset_sync (
    .clk        (reg_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .rst_sync_n (core_up)
  );

  assign ack_rst_n = reg_rst_n && core_up;

  assign start = (state == IDLE) && req_sample && core_up;
  assign acknowledge = ((state == WAIT) || ((state == LOST) && req_sample)) && ack_sync && core_up;
  assign release_ack = (state == ACK) && core_up && !req_sample;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      state <= IDLE;
      req_sample <= 1'b0;
      req_level <= 1'b0;
      reg_rdata <= '0;
    end else begin
      req_sample <= reg_req;
      if (acknowledge) begin
        reg_rdata <= rdata;
      end
      case (state)
        IDLE: begin
          if (start) begin
            req_level <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (acknowledge) begin
            state <= ACK;
          end
        end
        ACK: begin
          if (!core_up) begin
            state <= LOST;
          end else if (release_ack) begin
            req_level <= 1'b0;
            state <= DONE;
          end
        end
        LOST: begin
          if (!req_sample) begin
            state <= DROP;
          end else if (acknowledge) begin
            state <= ACK;
          end
        end
        DROP: begin
          // The master has seen the acknowledge that the reset cut short.
          // The request stays up until the core has performed it again, so
          // that core never picks up a stale request later.
          if (ack_sync && core_up) begin
            req_level <= 1'b0;
            state <= DONE;
          end
        end
        DONE: begin
          if (!ack_sync) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Held request, without reset so that a reg_rst_n never changes it while
  // the core may be sampling it
  always_ff @(posedge reg_clk) begin
    if (start) begin
      write <= reg_write;
      addr <= reg_addr;
      wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk or negedge ack_rst_n) begin
    if (!ack_rst_n) begin
      reg_ack <= 1'b0;
    end else if (acknowledge) begin
      reg_ack <= 1'b1;
    end else if (release_ack) begin
      reg_ack <= 1'b0;
    end
  end

endmodule
