# The top's modes, macros, scan, port budgets, crossings and structure, for both revisions

# modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/mirid_rsc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mirid_rsc/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mirid_rsc/mbist.sdc"]

# macros
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "rsc_lane"
lef = "$lane_views/rsc_lane.lef"
gds = "build/rsc_lane/final.gds"
lib = { slow = "$lane_views/rsc_lane_slow.lib", typical = "$lane_views/rsc_lane_typical.lib", fast = "$lane_views/rsc_lane_fast.lib" }

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and the chains are stitched in the layout flow, so the netlist gains the chain wiring there"

# Shift mode keeps the interface budgets of the functional modes.
[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "dma_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Test port budgets, which the specification's every-port entry leaves to us. The JTAG probe gets 2 ns each way
# at 10 ns, and the tester 4 ns each way on the chains in shift mode.
[[timing.port]]
name = "tms"
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tdi"
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "tdo"
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through the two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["shift", "mbist"]
reason = "the reset synchronizers stay off the scan chains and have no test bypass, so the test modes keep the functional structure"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 resets the TAP and its BIST status asynchronously from trst_n. The probe releases it with tck stopped or tms high, which keeps the TAP in Test-Logic-Reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl_fab.cfg_req", "u_ctrl_core.cfg_ack", "u_ctrl_fab.snap_req", "u_ctrl_core.snap_ack", "u_ctrl_core.core_active", "u_tap.bist_run_request", "u_lane*.bist_done", "u_staging.u_bist.done"]
reason = "request and acknowledge levels of the configuration and snapshot handshakes, the core reset state towards fab_clk, the BIST run request into core_clk and each engine's done towards tck"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl_fab.cfg_held_*"]
to = ["u_ctrl_core.core_*"]
reason = "the configuration is held in fab_clk flops from the request until the acknowledge, and core_clk loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl_core.snap_counters"]
to = ["u_ctrl_fab.counters"]
reason = "the counter snapshot is held in core_clk flops until the handshake ends, and fab_clk loads it only on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.bist_fail", "u_staging.u_bist.fail"]
to = ["u_bist_ctrl.status_fail"]
reason = "each engine's fail bit is final when its done rises, and tck samples it only on the synchronized done"

# structure
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the slave always answers OKAY, as the register map says"

[[allow]]
what = "unread_input"
names = ["ahb_hsize", "ahb_haddr[0]", "ahb_haddr[1]"]
reason = "every register access is taken as a 32-bit word access whatever the transfer size, as the register map says"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats sequential and nonsequential transfers alike, since it waits only in its own reset"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a writable bit above bit 15"
