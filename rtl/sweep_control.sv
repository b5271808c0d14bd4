// Sweep timer, window numbers and run control shared by the four channels.
// The 7-bit timer runs from reset whether or not the correlator runs, and
// every sweep boundary decides whether the next sweep runs, which window it
// belongs to and whether it is a first or last sweep. Closes are counted per
// sweep, at most two are accepted, and the fill window F moves to W at each
// boundary. The bank follows F and changes only when F moves on after a
// window that had a sweep.
module sweep_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        close_sample,
  input  logic        run,
  output logic        running,
  output logic        status_running,
  output logic [2:0]  photon_tag,
  output logic [15:0] window_open,
  output logic [2:0]  fill_tag,
  output logic [6:0]  sweep_cycle,
  output logic        sweep_start,
  output logic        sweep_first,
  output logic        sweep_last,
  output logic        sweep_bank,
  output logic        last_bank,
  output logic        close_ignored,
  output logic        window_done,
  output logic [15:0] done_window,
  output logic        done_empty_follows
);

  logic        run_sample;
  logic [15:0] fill_window;
  logic [15:0] sweep_window;
  logic [1:0]  close_count;
  logic        accept_open;
  logic        accepted;
  logic [1:0]  close_total;
  logic [15:0] window_next;
  logic        boundary;
  logic        running_next;
  logic        fill_bank;
  logic        running_after;
  logic [4:0]  tail_count;
  logic [4:0]  tail_after;

  // CONTROL.RUN is registered here because it comes from across the spine.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_sample <= 1'b0;
    end else begin
      run_sample <= run;
    end
  end

  // Sweep timer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_cycle <= '0;
    end else begin
      sweep_cycle <= sweep_cycle + 7'd1;
    end
  end

  assign boundary = sweep_cycle == 7'd127;

  // Close acceptance
  assign accept_open = running && run_sample;
  assign accepted = close_sample && accept_open && (close_count != 2'd2);
  assign close_total = close_count + {1'b0, accepted};
  assign window_next = window_open + {15'd0, accepted};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_count <= '0;
      window_open <= '0;
      close_ignored <= 1'b0;
    end else begin
      close_count <= boundary ? 2'd0 : close_total;
      window_open <= window_next;
      close_ignored <= close_sample && accept_open && (close_count == 2'd2);
    end
  end

  // A photon captured at the edge that samples a close belongs to the new
  // window.
  assign photon_tag = window_next[2:0];
  assign fill_tag = fill_window[2:0];

  // Boundary decisions
  // A stopping correlator still runs a pending last sweep.
  assign running_next = run_sample || (running && (close_total != 2'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      fill_window <= '0;
      sweep_window <= '0;
      sweep_first <= 1'b0;
      sweep_last <= 1'b0;
      done_empty_follows <= 1'b0;
    end else if (boundary) begin
      running <= running_next;
      fill_window <= window_next;
      sweep_window <= running ? fill_window : window_next;
      sweep_first <= !running || sweep_last;
      sweep_last <= running && (close_total != 2'd0);
      done_empty_follows <= running && (close_total == 2'd2);
    end
  end

  assign done_window = sweep_window;

  // Banks
  // fill_bank is the bank of window F. A restarted window keeps its bank,
  // and an empty window between two others takes none.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_bank <= 1'b0;
      sweep_bank <= 1'b0;
    end else if (boundary) begin
      if (close_total != 2'd0) begin
        fill_bank <= !fill_bank;
      end
      if (running_next) begin
        sweep_bank <= fill_bank;
      end
    end
  end

  // The first close of a sweep closes F, which always gets its last sweep;
  // the second closes an empty window.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_bank <= 1'b0;
    end else if (accepted && (close_count == 2'd0)) begin
      last_bank <= fill_bank;
    end
  end

  // STATUS.RUNNING holds 24 cycles past the last sweep, so the register file
  // refuses readback until the partitions, which run behind the top, have
  // finished that sweep and sent its records.
  assign running_after = boundary ? running_next : running;
  assign tail_after = (boundary && running && !running_next) ? 5'd24
                    : (tail_count != 5'd0) ? tail_count - 5'd1
                    : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_count <= '0;
      status_running <= 1'b0;
    end else begin
      tail_count <= tail_after;
      status_running <= running_after || (tail_after != 5'd0);
    end
  end

  // Sweep start and window end pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_start <= 1'b0;
      window_done <= 1'b0;
    end else begin
      sweep_start <= boundary && running_next;
      window_done <= running && sweep_last && (sweep_cycle == 7'd126);
    end
  end

endmodule
