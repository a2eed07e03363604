include = "signoff/mcp_channel.limits.toml"
design = "designs/mcp_channel.json"

[files]
synth = "build/mcp_channel/synth.v"
def = "build/mcp_channel/5_eco.def"
gds = "build/mcp_channel/mcp_channel.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcp_channel/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcp_channel/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mcp_channel/mbist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# the top's header queue, which the top-level bench instantiates around the partition
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched during placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.mbist_ctrl*", "u_ring.u_settings_sync.req*", "u_ring.u_settings_sync.ack*", "u_ring.u_settings_sync.want*",
        "u_ring.u_status_sync.req*", "u_ring.u_status_sync.ack*", "u_ring.u_status_sync.want*"]
reason = "single control bits between the ring and core clocks, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_settings_sync.held*", "u_ring.u_status_sync.held*"]
reason = "each word stays stable while its request is high, and the other side loads it only on the synchronized request"

[[crossing]]
scheme = "static"
from = ["chan_id"]
reason = "strap tied at the top, constant once power is up"

[[crossing]]
scheme = "static"
from = ["scan_in"]
reason = "the tester holds the scan inputs outside shift mode, where the chains carry no data"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["up_*", "dn_*", "rst_n"]
modes = ["func", "mbist"]
input_ns = [-0.025, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["up_*", "dn_*", "rst_n"]
modes = ["shift"]
input_ns = [-0.025, 4.574]
output_ns = [0.0, 4.574]

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_rst_n"]
modes = ["func", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_rst_n"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [5.0, 5.0]
output_ns = [5.0, 5.0]
