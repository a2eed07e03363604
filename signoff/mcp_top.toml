include = ["signoff/mcp_top.limits.toml", "signoff/mcp_top.power.toml"]
design = "design.json"
# each timing audit at the slow corner needs about five hours at the top, and 240 minutes (patience 4) stopped them
patience = 8
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

[files]
synth = "build/mcp_top/synth.v"
def = "build/mcp_top/5_eco.def"
gds = "build/mcp_top/mcp_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcp_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcp_top/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mcp_top/mbist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "mcp_channel"
lef = "build/mcp_channel/mcp_channel.lef"
lib = { slow = "build/mcp_channel/mcp_channel_slow.lib", typical = "build/mcp_channel/mcp_channel_typical.lib", fast = "build/mcp_channel/mcp_channel_fast.lib" }
gds = "build/mcp_channel/mcp_channel.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched during placement"

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]",
         "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]"]
reason = "every request is one 64-byte line, so the byte address bits [5:0] are ignored (Arcadel-MCP interface, AXI4 slave)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "both resets assert asynchronously at the pins and are released through one synchronizer each"

[[crossing]]
scheme = "synchroniser"
from = ["u_top_ring.mbist_ctrl[0]*", "u_top_ring.u_status_sync.req*", "u_top_ring.u_status_sync.ack*",
        "u_top_ring.u_status_sync.want*"]
reason = "single control bits between the ring and core clocks, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_top_ring.u_status_sync.held*"]
reason = "the status word stays stable while its request is high, and the ring side loads it only on the synchronized request"

[[crossing]]
scheme = "static"
from = ["scan_in"]
reason = "the tester holds the scan inputs outside shift mode, where the chains carry no data"
