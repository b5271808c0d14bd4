// Register port crossing, core side
//
// A rising synchronized request captures the held address and data and
// starts one access on config_regs. Its read data is held for reg_port and
// ack_level is raised, and it falls again once the request has fallen. An
// access whose request fell before it finished is not acknowledged, so an
// access cut off by a reg_clk reset can never answer the next request.
module reg_bridge (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_level,
  input  logic        write,
  input  logic [15:0] addr,
  input  logic [31:0] wdata,
  output logic        ack_level,
  output logic [31:0] rdata,

  output logic        acc_valid,
  output logic        acc_write,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    ACKED
  } state_t;

  state_t state;
  logic   req_sync;
  logic   abandoned;
  logic   start;
  logic   answer;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_level),
    .q     (req_sync)
  );

  assign start = (state == IDLE) && req_sync;
  assign answer = (state == BUSY) && acc_done && req_sync && !abandoned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      abandoned <= 1'b0;
      ack_level <= 1'b0;
      acc_valid <= 1'b0;
      acc_write <= 1'b0;
      acc_addr <= '0;
      acc_wdata <= '0;
    end else begin
      acc_valid <= start;
      if (start) begin
        acc_write <= write;
        acc_addr <= addr;
        acc_wdata <= wdata;
      end
      case (state)
        IDLE: begin
          abandoned <= 1'b0;
          if (start) begin
            state <= BUSY;
          end
        end
        BUSY: begin
          if (!req_sync) begin
            abandoned <= 1'b1;
          end
          if (answer) begin
            ack_level <= 1'b1;
            state <= ACKED;
          end else if (acc_done) begin
            state <= IDLE;
          end
        end
        ACKED: begin
          if (!req_sync) begin
            ack_level <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Held read data, without reset so that a core reset never changes it
  // while reg_port may be sampling it
  always_ff @(posedge clk) begin
    if (answer) begin
      rdata <= acc_rdata;
    end
  end

endmodule
