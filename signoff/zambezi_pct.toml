include = ["signoff/zambezi_pct.limits.toml", "signoff/zambezi_pct.power.toml"]
design = "design.json"

# each check on the routed block's 40,000 instances and 12 macros takes several minutes
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

# functional power over the workload's steady window, with each macro at its specified power or above
# (feed points in signoff/zambezi_pct.power.toml)
# macro_mw is added to an instance's Liberty power and must be above zero. in this workload the views give
# 3.592 mW for each fakeregfile_64x64, 0.157 mW for each fakeregfile_128x64 and 0.137 mW for the
# fakeregfile_32x46 (run signoff-12, mean per instance at TT). the 128x64 and 32x46 entries are the specified
# 1.5 and 0.8 mW less that; the 64x64 has none and counts its view's power, above the specified 1.5 mW
[power]
mode = "func"
workload = "test=workload,seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
macro_mw.fakeregfile_128x64 = 1.343
macro_mw.fakeregfile_32x46 = 0.663

# ports that the slave does not need
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "only word accesses at word offsets are served, so the byte address is ignored, and a sequential transfer is taken like a non-sequential one (Zambezi-PCT interface, section Registers)"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset, taken in functional mode only by u_core_reset_sync (core clock) and u_core_port_reset_sync (fabric clock, which tells the AHB slave to answer ERROR)"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses u_core_reset_sync and u_core_port_reset_sync, so the tester drives core_rst_n as the synchronous reset of every core register and of the AHB slave's ERROR decision"

[[crossing]]
scheme = "other"
from = ["ahb_hresetn"]
reason = "released synchronously to ahb_hclk as AHB-Lite requires and timed against it; the address capture, hreadyout and hresp take it directly, the rest of the fabric domain through u_fabric_reset_sync"

# request and acknowledge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.req"]
to = ["u_cdc.u_req_sync.stage1"]
reason = "four-phase request from the fabric domain, held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.ack"]
to = ["u_cdc.u_ack_sync.stage1"]
reason = "four-phase acknowledge from the core domain, held until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2"]
to = ["u_cdc.u_core_reset_sync.stage1"]
reason = "core reset state seen by the fabric domain, which holds a new request while it is high"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.req_addr", "u_ahb_regs.req_write", "u_ahb_regs.req_wdata", "u_reg_file.ack_rdata"]
reason = "request bundle held while the request is high, and read data held while the acknowledge is high; each side takes it only after its synchronizer has passed the handshake"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis; functional mode holds scan_en and test_mode low"
