# coruh_corr: what drives and loads the chip pins
# spad_hit is left out, since the SPAD lines go straight to the TDC and are no digital inputs.

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk rst_n strobe_* echo_ready reg_clk reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*] scan_en scan_in[*]}]
set_load 0.010 [all_outputs]
