include = "signoff/mcp_channel.limits.toml"
design = "designs/mcp_channel.json"
# the timing audits of a 130,000-cell layout outrun the default time-outs
patience = 3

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

# Architecture, section Partition chains: a side has two partitions, so only the near one forwards the far
# one's traffic, which arrives in the lower command slots and credit bits; the bus keeps one width on both sides
[[allow]]
what = "unread_input"
names = [
         "dn_cmd[48]", "dn_cmd[49]", "dn_cmd[50]", "dn_cmd[51]", "dn_cmd[52]", "dn_cmd[53]",
         "dn_cmd[54]", "dn_cmd[55]", "dn_cmd[56]", "dn_cmd[57]", "dn_cmd[58]", "dn_cmd[59]",
         "dn_cmd[60]", "dn_cmd[61]", "dn_cmd[62]", "dn_cmd[63]", "dn_cmd[64]", "dn_cmd[65]",
         "dn_cmd[66]", "dn_cmd[67]", "dn_cmd[68]", "dn_cmd[69]", "dn_cmd[70]", "dn_cmd[71]",
         "dn_cmd[72]", "dn_cmd[73]", "dn_cmd[74]", "dn_cmd[75]", "dn_cmd[76]", "dn_cmd[77]",
         "dn_cmd[78]", "dn_cmd[79]", "dn_cmd[80]", "dn_cmd[81]", "dn_cmd[82]", "dn_cmd[83]",
         "dn_cmd[84]", "dn_cmd[85]", "dn_cmd[86]", "dn_cmd[87]", "dn_cmd[88]", "dn_cmd[89]",
         "dn_cmd[90]", "dn_cmd[91]", "dn_cmd[92]", "dn_cmd[93]", "dn_cmd[94]", "dn_cmd[95]",
         "dn_req_credit[2]", "dn_req_credit[3]", "dn_rd_credit[2]", "dn_rd_credit[3]", "dn_wr_credit[2]", "dn_wr_credit[3]",
         "dn_pc_ready[2]", "dn_pc_ready[3]"
]
reason = "the downstream bus keeps the upstream width, and the far partition fills only its lower command slots and credit bits, since a side has two partitions"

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
