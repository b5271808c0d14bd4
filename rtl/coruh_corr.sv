// Coruh-CORR four-channel correlator, top level
module coruh_corr #(
  parameter int PHOTONS_PER_SWEEP = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  spad_hit,
  input  logic        strobe_window_close,
  input  logic        strobe_code_start,

  output logic        echo_valid,
  output logic [63:0] echo_data,
  input  logic        echo_ready,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  if (PHOTONS_PER_SWEEP < 4 || PHOTONS_PER_SWEEP > 10) begin : g_bad_size
    $error("PHOTONS_PER_SWEEP must be 4 to 10");
  end

  // Resets
  logic rst_sync_n;
  logic reg_rst_sync_n;

  reset_sync u_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .rst_sync_n (rst_sync_n)
  );

  reset_sync u_reg_rst_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .scan_en    (scan_en),
    .rst_sync_n (reg_rst_sync_n)
  );

  // TDC and capture
  logic [3:0]  tdc_valid;
  logic [4:0]  tdc_fraction0;
  logic [4:0]  tdc_fraction1;
  logic [4:0]  tdc_fraction2;
  logic [4:0]  tdc_fraction3;
  logic [14:0] chip_count;
  logic [3:0]  cap_valid;
  logic [19:0] cap_fraction;
  logic [14:0] cap_chip;

  tdc_4ch u_tdc (
    .hit       (spad_hit),
    .clk       (clk),
    .valid     (tdc_valid),
    .fraction0 (tdc_fraction0),
    .fraction1 (tdc_fraction1),
    .fraction2 (tdc_fraction2),
    .fraction3 (tdc_fraction3)
  );

  tdc_capture u_tdc_capture (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .valid        (tdc_valid),
    .fraction0    (tdc_fraction0),
    .fraction1    (tdc_fraction1),
    .fraction2    (tdc_fraction2),
    .fraction3    (tdc_fraction3),
    .chip_count   (chip_count),
    .cap_valid    (cap_valid),
    .cap_fraction (cap_fraction),
    .cap_chip     (cap_chip)
  );

  // Chip count, sweeps and windows
  logic [14:0] code_length;
  logic        close_sample;
  logic        code_restart;
  logic        run;
  logic        running;
  logic        status_running;
  logic [2:0]  photon_tag;
  logic [15:0] window_open;
  logic [2:0]  fill_tag;
  logic [6:0]  sweep_cycle;
  logic        sweep_start;
  logic        sweep_first;
  logic        sweep_last;
  logic        sweep_bank;
  logic        last_bank;
  logic        close_ignored;
  logic        window_done;
  logic [15:0] done_window;
  logic        done_empty_follows;

  chip_counter u_chip_counter (
    .clk                 (clk),
    .rst_n               (rst_sync_n),
    .strobe_window_close (strobe_window_close),
    .strobe_code_start   (strobe_code_start),
    .code_length         (code_length),
    .chip_count          (chip_count),
    .close_sample        (close_sample),
    .code_restart        (code_restart)
  );

  sweep_control u_sweep_control (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .close_sample       (close_sample),
    .run                (run),
    .running            (running),
    .status_running     (status_running),
    .photon_tag         (photon_tag),
    .window_open        (window_open),
    .fill_tag           (fill_tag),
    .sweep_cycle        (sweep_cycle),
    .sweep_start        (sweep_start),
    .sweep_first        (sweep_first),
    .sweep_last         (sweep_last),
    .sweep_bank         (sweep_bank),
    .last_bank          (last_bank),
    .close_ignored      (close_ignored),
    .window_done        (window_done),
    .done_window        (done_window),
    .done_empty_follows (done_empty_follows)
  );

  // Gate and queues
  logic [14:0] near_gate;
  logic [3:0]  queue_full;
  logic [3:0]  push;
  logic [59:0] push_chip;
  logic [19:0] push_fraction;
  logic [11:0] push_tag;
  logic [3:0]  near_drop;
  logic [3:0]  queue_drop;
  logic [3:0]  pop;
  logic [3:0]  head_valid;
  logic [59:0] head_chip;
  logic [19:0] head_fraction;
  logic [3:0]  stale_drop;

  // The gate and the queues follow the sweeps, not the later fall of
  // STATUS.RUNNING, so a stop empties the queues at once and a restart in
  // the status tail never loads photons of the abandoned window.
  photon_gate u_photon_gate (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .cap_valid     (cap_valid),
    .cap_fraction  (cap_fraction),
    .cap_chip      (cap_chip),
    .photon_tag    (photon_tag),
    .running       (running),
    .near_gate     (near_gate),
    .queue_full    (queue_full),
    .push          (push),
    .push_chip     (push_chip),
    .push_fraction (push_fraction),
    .push_tag      (push_tag),
    .near_drop     (near_drop),
    .queue_drop    (queue_drop)
  );

  // The head tag is only used inside the queue, which holds back a head of
  // a later window itself.
  photon_queue u_photon_queue0 (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .running       (running),
    .fill_tag      (fill_tag),
    .push          (push[0]),
    .push_chip     (push_chip[14:0]),
    .push_fraction (push_fraction[4:0]),
    .push_tag      (push_tag[2:0]),
    .pop           (pop[0]),
    .queue_full    (queue_full[0]),
    .head_valid    (head_valid[0]),
    .head_chip     (head_chip[14:0]),
    .head_fraction (head_fraction[4:0]),
    .head_tag      (),
    .stale_drop    (stale_drop[0])
  );

  photon_queue u_photon_queue1 (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .running       (running),
    .fill_tag      (fill_tag),
    .push          (push[1]),
    .push_chip     (push_chip[29:15]),
    .push_fraction (push_fraction[9:5]),
    .push_tag      (push_tag[5:3]),
    .pop           (pop[1]),
    .queue_full    (queue_full[1]),
    .head_valid    (head_valid[1]),
    .head_chip     (head_chip[29:15]),
    .head_fraction (head_fraction[9:5]),
    .head_tag      (),
    .stale_drop    (stale_drop[1])
  );

  photon_queue u_photon_queue2 (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .running       (running),
    .fill_tag      (fill_tag),
    .push          (push[2]),
    .push_chip     (push_chip[44:30]),
    .push_fraction (push_fraction[14:10]),
    .push_tag      (push_tag[8:6]),
    .pop           (pop[2]),
    .queue_full    (queue_full[2]),
    .head_valid    (head_valid[2]),
    .head_chip     (head_chip[44:30]),
    .head_fraction (head_fraction[14:10]),
    .head_tag      (),
    .stale_drop    (stale_drop[2])
  );

  photon_queue u_photon_queue3 (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .running       (running),
    .fill_tag      (fill_tag),
    .push          (push[3]),
    .push_chip     (push_chip[59:45]),
    .push_fraction (push_fraction[19:15]),
    .push_tag      (push_tag[11:9]),
    .pop           (pop[3]),
    .queue_full    (queue_full[3]),
    .head_valid    (head_valid[3]),
    .head_chip     (head_chip[59:45]),
    .head_fraction (head_fraction[19:15]),
    .head_tag      (),
    .stale_drop    (stale_drop[3])
  );

  // Code server and code RAMs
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
  logic         cfg_code_req;
  logic         cfg_code_write;
  logic [9:0]   cfg_code_addr;
  logic [31:0]  cfg_code_wdata;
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
    .PHOTONS_PER_SWEEP (PHOTONS_PER_SWEEP)
  ) u_code_server (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .code_length     (code_length),
    .sweep_cycle     (sweep_cycle),
    .sweep_start     (sweep_start),
    .sweep_first     (sweep_first),
    .sweep_last      (sweep_last),
    .sweep_bank      (sweep_bank),
    .head_valid      (head_valid),
    .head_chip       (head_chip),
    .head_fraction   (head_fraction),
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

  code_ram u_code_ram0 (
    .clk        (clk),
    .enable     (ram0_enable),
    .write      (ram0_write),
    .read       (ram0_read),
    .address    (ram0_address),
    .write_data (ram0_write_data),
    .write_mask (ram0_write_mask),
    .read_data  (ram0_read_data)
  );

  code_ram u_code_ram1 (
    .clk        (clk),
    .enable     (ram1_enable),
    .write      (ram1_write),
    .read       (ram1_read),
    .address    (ram1_address),
    .write_data (ram1_write_data),
    .write_mask (ram1_write_mask),
    .read_data  (ram1_read_data)
  );

  // Bus repeaters, west for channels 0 and 2, east for 1 and 3
  logic [63:0] peak_threshold;
  logic [10:0] peak_min_lag;
  logic        readback_enable;
  logic [9:0]  readback_addr;
  logic [1:0]  readback_channel;

  logic [3:0]   channel_code_valid;
  logic [15:0]  channel_peak_threshold [4];
  logic [3:0]   channel_readback_enable;
  logic [3:0]   west_code_slot;
  logic         west_code_half;
  logic [4:0]   west_code_fraction;
  logic [129:0] west_code_chips;
  logic         west_sweep_start;
  logic         west_sweep_first;
  logic         west_sweep_last;
  logic         west_sweep_bank;
  logic [10:0]  west_peak_min_lag;
  logic [9:0]   west_readback_addr;
  logic [3:0]   east_code_slot;
  logic         east_code_half;
  logic [4:0]   east_code_fraction;
  logic [129:0] east_code_chips;
  logic         east_sweep_start;
  logic         east_sweep_first;
  logic         east_sweep_last;
  logic         east_sweep_bank;
  logic [10:0]  east_peak_min_lag;
  logic [9:0]   east_readback_addr;

  bus_repeater #(
    .CHANNEL_A (0),
    .CHANNEL_B (2)
  ) u_bus_west (
    .clk                       (clk),
    .rst_n                     (rst_sync_n),
    .code_valid                (code_valid),
    .code_slot                 (code_slot),
    .code_half                 (code_half),
    .code_fraction             (code_fraction),
    .code_chips                (code_chips),
    .sweep_start               (bus_sweep_start),
    .sweep_first               (bus_sweep_first),
    .sweep_last                (bus_sweep_last),
    .sweep_bank                (bus_sweep_bank),
    .peak_threshold            (peak_threshold),
    .peak_min_lag              (peak_min_lag),
    .readback_enable           (readback_enable),
    .readback_addr             (readback_addr),
    .readback_channel          (readback_channel),
    .channel_a_code_valid      (channel_code_valid[0]),
    .channel_a_peak_threshold  (channel_peak_threshold[0]),
    .channel_a_readback_enable (channel_readback_enable[0]),
    .channel_b_code_valid      (channel_code_valid[2]),
    .channel_b_peak_threshold  (channel_peak_threshold[2]),
    .channel_b_readback_enable (channel_readback_enable[2]),
    .out_code_slot             (west_code_slot),
    .out_code_half             (west_code_half),
    .out_code_fraction         (west_code_fraction),
    .out_code_chips            (west_code_chips),
    .out_sweep_start           (west_sweep_start),
    .out_sweep_first           (west_sweep_first),
    .out_sweep_last            (west_sweep_last),
    .out_sweep_bank            (west_sweep_bank),
    .out_peak_min_lag          (west_peak_min_lag),
    .out_readback_addr         (west_readback_addr)
  );

  bus_repeater #(
    .CHANNEL_A (1),
    .CHANNEL_B (3)
  ) u_bus_east (
    .clk                       (clk),
    .rst_n                     (rst_sync_n),
    .code_valid                (code_valid),
    .code_slot                 (code_slot),
    .code_half                 (code_half),
    .code_fraction             (code_fraction),
    .code_chips                (code_chips),
    .sweep_start               (bus_sweep_start),
    .sweep_first               (bus_sweep_first),
    .sweep_last                (bus_sweep_last),
    .sweep_bank                (bus_sweep_bank),
    .peak_threshold            (peak_threshold),
    .peak_min_lag              (peak_min_lag),
    .readback_enable           (readback_enable),
    .readback_addr             (readback_addr),
    .readback_channel          (readback_channel),
    .channel_a_code_valid      (channel_code_valid[1]),
    .channel_a_peak_threshold  (channel_peak_threshold[1]),
    .channel_a_readback_enable (channel_readback_enable[1]),
    .channel_b_code_valid      (channel_code_valid[3]),
    .channel_b_peak_threshold  (channel_peak_threshold[3]),
    .channel_b_readback_enable (channel_readback_enable[3]),
    .out_code_slot             (east_code_slot),
    .out_code_half             (east_code_half),
    .out_code_fraction         (east_code_fraction),
    .out_code_chips            (east_code_chips),
    .out_sweep_start           (east_sweep_start),
    .out_sweep_first           (east_sweep_first),
    .out_sweep_last            (east_sweep_last),
    .out_sweep_bank            (east_sweep_bank),
    .out_peak_min_lag          (east_peak_min_lag),
    .out_readback_addr         (east_readback_addr)
  );

  // Partitions
  // Top scan chain k runs through chains 2(k mod 2) and 2(k mod 2) + 1 of
  // partition k / 2. The top segments are inserted by the flow.
  logic [3:0]  peak_valid;
  logic [3:0]  peak_rank;
  logic [3:0]  peak_found;
  logic [3:0]  peak_saturated;
  logic [39:0] peak_lag;
  logic [63:0] peak_center;
  logic [63:0] peak_left;
  logic [63:0] peak_right;
  logic [3:0]  channel_scan_out [4];

  // The partitions are hardened with their own default size, which must equal
  // this one; no override may reach them.
  corr_channel u_channel0 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .code_valid      (channel_code_valid[0]),
    .code_slot       (west_code_slot),
    .code_half       (west_code_half),
    .code_fraction   (west_code_fraction),
    .code_chips      (west_code_chips),
    .sweep_start     (west_sweep_start),
    .sweep_first     (west_sweep_first),
    .sweep_last      (west_sweep_last),
    .sweep_bank      (west_sweep_bank),
    .peak_threshold  (channel_peak_threshold[0]),
    .peak_min_lag    (west_peak_min_lag),
    .readback_enable (channel_readback_enable[0]),
    .readback_addr   (west_readback_addr),
    .peak_valid      (peak_valid[0]),
    .peak_rank       (peak_rank[0]),
    .peak_found      (peak_found[0]),
    .peak_saturated  (peak_saturated[0]),
    .peak_lag        (peak_lag[9:0]),
    .peak_center     (peak_center[15:0]),
    .peak_left       (peak_left[15:0]),
    .peak_right      (peak_right[15:0]),
    .scan_en         (scan_en),
    .scan_in         ({channel_scan_out[0][2], scan_in[1], channel_scan_out[0][0], scan_in[0]}),
    .scan_out        (channel_scan_out[0])
  );

  corr_channel u_channel1 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .code_valid      (channel_code_valid[1]),
    .code_slot       (east_code_slot),
    .code_half       (east_code_half),
    .code_fraction   (east_code_fraction),
    .code_chips      (east_code_chips),
    .sweep_start     (east_sweep_start),
    .sweep_first     (east_sweep_first),
    .sweep_last      (east_sweep_last),
    .sweep_bank      (east_sweep_bank),
    .peak_threshold  (channel_peak_threshold[1]),
    .peak_min_lag    (east_peak_min_lag),
    .readback_enable (channel_readback_enable[1]),
    .readback_addr   (east_readback_addr),
    .peak_valid      (peak_valid[1]),
    .peak_rank       (peak_rank[1]),
    .peak_found      (peak_found[1]),
    .peak_saturated  (peak_saturated[1]),
    .peak_lag        (peak_lag[19:10]),
    .peak_center     (peak_center[31:16]),
    .peak_left       (peak_left[31:16]),
    .peak_right      (peak_right[31:16]),
    .scan_en         (scan_en),
    .scan_in         ({channel_scan_out[1][2], scan_in[3], channel_scan_out[1][0], scan_in[2]}),
    .scan_out        (channel_scan_out[1])
  );

  corr_channel u_channel2 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .code_valid      (channel_code_valid[2]),
    .code_slot       (west_code_slot),
    .code_half       (west_code_half),
    .code_fraction   (west_code_fraction),
    .code_chips      (west_code_chips),
    .sweep_start     (west_sweep_start),
    .sweep_first     (west_sweep_first),
    .sweep_last      (west_sweep_last),
    .sweep_bank      (west_sweep_bank),
    .peak_threshold  (channel_peak_threshold[2]),
    .peak_min_lag    (west_peak_min_lag),
    .readback_enable (channel_readback_enable[2]),
    .readback_addr   (west_readback_addr),
    .peak_valid      (peak_valid[2]),
    .peak_rank       (peak_rank[2]),
    .peak_found      (peak_found[2]),
    .peak_saturated  (peak_saturated[2]),
    .peak_lag        (peak_lag[29:20]),
    .peak_center     (peak_center[47:32]),
    .peak_left       (peak_left[47:32]),
    .peak_right      (peak_right[47:32]),
    .scan_en         (scan_en),
    .scan_in         ({channel_scan_out[2][2], scan_in[5], channel_scan_out[2][0], scan_in[4]}),
    .scan_out        (channel_scan_out[2])
  );

  corr_channel u_channel3 (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .code_valid      (channel_code_valid[3]),
    .code_slot       (east_code_slot),
    .code_half       (east_code_half),
    .code_fraction   (east_code_fraction),
    .code_chips      (east_code_chips),
    .sweep_start     (east_sweep_start),
    .sweep_first     (east_sweep_first),
    .sweep_last      (east_sweep_last),
    .sweep_bank      (east_sweep_bank),
    .peak_threshold  (channel_peak_threshold[3]),
    .peak_min_lag    (east_peak_min_lag),
    .readback_enable (channel_readback_enable[3]),
    .readback_addr   (east_readback_addr),
    .peak_valid      (peak_valid[3]),
    .peak_rank       (peak_rank[3]),
    .peak_found      (peak_found[3]),
    .peak_saturated  (peak_saturated[3]),
    .peak_lag        (peak_lag[39:30]),
    .peak_center     (peak_center[63:48]),
    .peak_left       (peak_left[63:48]),
    .peak_right      (peak_right[63:48]),
    .scan_en         (scan_en),
    .scan_in         ({channel_scan_out[3][2], scan_in[7], channel_scan_out[3][0], scan_in[6]}),
    .scan_out        (channel_scan_out[3])
  );

  for (genvar channel = 0; channel < 4; channel++) begin : g_scan_out
    assign scan_out[2 * channel] = channel_scan_out[channel][1];
    assign scan_out[2 * channel + 1] = channel_scan_out[channel][3];
  end

  // Refinement and echo port
  logic [25:0] range_offset;
  logic [4:0]  free_count;
  logic        rec_push;
  logic [63:0] rec_data;
  logic        window_dropped;

  peak_refine u_peak_refine (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .scan_en            (scan_en),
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

  echo_out u_echo_out (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .rec_push   (rec_push),
    .rec_data   (rec_data),
    .free_count (free_count),
    .echo_valid (echo_valid),
    .echo_data  (echo_data),
    .echo_ready (echo_ready)
  );

  // Register port
  logic        req_level;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack_level;
  logic [31:0] ack_rdata;
  logic        acc_valid;
  logic        acc_write;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;

  reg_port u_reg_port (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_sync_n),
    .core_rst_n (rst_n),
    .scan_en    (scan_en),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .req_level  (req_level),
    .write      (req_write),
    .addr       (req_addr),
    .wdata      (req_wdata),
    .ack_level  (ack_level),
    .rdata      (ack_rdata)
  );

  reg_bridge u_reg_bridge (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .req_level (req_level),
    .write     (req_write),
    .addr      (req_addr),
    .wdata     (req_wdata),
    .ack_level (ack_level),
    .rdata     (ack_rdata),
    .acc_valid (acc_valid),
    .acc_write (acc_write),
    .acc_addr  (acc_addr),
    .acc_wdata (acc_wdata),
    .acc_done  (acc_done),
    .acc_rdata (acc_rdata)
  );

  config_regs u_config_regs (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .acc_valid        (acc_valid),
    .acc_write        (acc_write),
    .acc_addr         (acc_addr),
    .acc_wdata        (acc_wdata),
    .acc_done         (acc_done),
    .acc_rdata        (acc_rdata),
    .run              (run),
    .running          (status_running),
    .last_bank        (last_bank),
    .window_open      (window_open),
    .code_length      (code_length),
    .near_gate        (near_gate),
    .range_offset     (range_offset),
    .peak_threshold   (peak_threshold),
    .peak_min_lag     (peak_min_lag),
    .readback_enable  (readback_enable),
    .readback_addr    (readback_addr),
    .readback_channel (readback_channel),
    .peak_center      (peak_center),
    .peak_left        (peak_left),
    .code_restart     (code_restart),
    .close_ignored    (close_ignored),
    .window_dropped   (window_dropped),
    .near_drop        (near_drop),
    .queue_drop       (queue_drop),
    .stale_drop       (stale_drop),
    .photon_loaded    (photon_loaded),
    .cfg_code_req     (cfg_code_req),
    .cfg_code_write   (cfg_code_write),
    .cfg_code_addr    (cfg_code_addr),
    .cfg_code_wdata   (cfg_code_wdata),
    .cfg_code_ack     (cfg_code_ack),
    .cfg_code_rdata   (cfg_code_rdata)
  );

endmodule
