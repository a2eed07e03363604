# the top in shift mode for its IR drop: the random-pattern shift run, with each memory idle at 0.2 mW
# and each partition at the power of its own shift-mode run (40.465 mW on R28, mcp_channel-shift), in place
# of its functional run's, which a hardened block otherwise brings
include = "signoff/mcp_top.toml"

[power]
mode = "shift"
workload = "test=shift"
macro_mw.fakeram_256x128 = 0.2
macro_mw.fakeram_256x64 = 0.2
macro_mw.mcp_channel = 40.465
