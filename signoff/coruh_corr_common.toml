# The top's modes, port budgets, macros, crossings and scan, shared by release 1.1, ECO 1 and
# speed grade 8. Each configuration names its own partition.

[[mode]]
name = "func"
sdc = ["constraints/coruh_corr_drive.sdc", "constraints/coruh_corr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/coruh_corr_drive.sdc", "constraints/coruh_corr_shift.sdc"]

# Register-port budgets: the master on reg_clk and the port logic get half the period each.
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan port budgets: half the core period on each side.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

# Shift keeps the functional budgets, so the loosest of them binds every port.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.analog_port]]
name = ["spad_hit*"]
reason = "the SPAD hit lines go straight to the TDC hit pins, whose rising edge is the photon; no clock times them"

# Memories and macros
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "tdc_4ch"
lef = "views/tdc_4ch.lef"
lib = { slow = "views/tdc_4ch_slow.lib", typical = "views/tdc_4ch_typ.lib", fast = "views/tdc_4ch_fast.lib" }
model = ["tb/tdc_4ch_model.sv"]

# Register-port crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_level", "u_reg_bridge.ack_level"]
reason = "four-phase request and acknowledge, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.write", "u_reg_port.addr", "u_reg_port.wdata", "u_reg_bridge.rdata"]
reason = "held by the four-phase handshake and loaded only once the synchronized request or acknowledge that follows them has risen"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through a reset_sync of the clock it resets"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
to = ["u_rst_sync.stage1", "u_rst_sync.stage2", "u_reg_rst_sync.stage1", "u_reg_rst_sync.stage2",
      "u_reg_port.u_core_reset_sync.stage1", "u_reg_port.u_core_reset_sync.stage2"]
modes = ["shift"]
reason = "the reset inputs clear only the two stages of the three reset synchronizers, which are scan flops of the chains, and both resets are held high through a shift (integration notes, section Scan), so these flops shift like every other"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops become scan flip-flops after the floorplan and are stitched into eight chains through the partitions after the first placement, so the RTL ties scan_out low"

# The kit's clock-gate model routes its clock and enable through the timing checks' delayed
# signals, which are lost when the RTL is read without delays, so the wrapper runs as written.
[[mutants.keep]]
module = "clock_gate"
reason = "the kit cell's model needs its timing checks to pass the clock"

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_clk"]
reason = "lockup latch where scan chain 0 passes from clk flops to reg_clk flops, so that shift holds across the two clock trees"
