// Code server with its two code RAMs, whose pins are compared as the memories take them
module code_path (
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

  logic        ram0_enable;
  logic        ram0_write;
  logic        ram0_read;
  logic [7:0]  ram0_address;
  logic [63:0] ram0_write_data;
  logic [63:0] ram0_write_mask;
  logic [63:0] ram0_read_data;
  logic        ram1_enable;
  logic        ram1_write;
  logic        ram1_read;
  logic [7:0]  ram1_address;
  logic [63:0] ram1_write_data;
  logic [63:0] ram1_write_mask;
  logic [63:0] ram1_read_data;

  code_server u_code_server (
    .clk             (clk),
    .rst_n           (rst_n),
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

endmodule

