design = "design.json"

# The four shift clocks come from one test clock controller at a fixed phase.
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

# layout folder; another layout is judged with -D layout=build/OTHER
[vars]
layout = "build/pnr"

[files]
synth = "build/synth/onager_dte.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched and scan_out is gated by scan_en after placement; the RTL leaves scan_in unread and ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
reason = "both resets are asserted asynchronously by the NIC and each enters its own reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_registers.request_toggle*", "u_register_block.acknowledge_toggle*", "u_register_block.interrupt_level*", "u_ahb_registers.u_link_control.reset_request*", "u_register_block.u_link_control.reset_request*", "u_ahb_registers.u_link_control.reset_acknowledge*", "u_register_block.u_link_control.reset_acknowledge*"]
reason = "handshake toggles, the interrupt and the link levels, each into a sync_2ff of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_registers.request_address*", "u_ahb_registers.request_write*", "u_ahb_registers.request_data*", "u_register_block.response_data*"]
reason = "request and response fields, held in their registers while the toggle that announces them crosses"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "the slave carries out bursts as single transfers and gives no protection, and NONSEQ and SEQ are told from IDLE and BUSY by htrans[1] alone"
